module ksf_reg_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        req,
  input  wire        held_write,
  input  wire [11:0] held_addr,
  input  wire [17:0] held_wdata,
  input  wire [31:0] file_data,
  input  wire        file_err,
  output reg         access,
  output reg         access_write,
  output reg  [11:0] access_addr,
  output reg  [17:0] access_wdata,
  output reg         ack_n,
  output reg  [31:0] read_data,
  output reg         read_err
);

  wire req_seen;
  reg  selecting;
  reg  reading;
  wire capture;
  wire capture_clk;
  wire read_clk;

  ksf_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  // The held address and data are copied into this domain when the request
  // is seen, and the access runs one cycle later on the copy, so that the
  // decode and the read multiplexer never start from the APB domain.
  assign capture = req_seen && ack_n && !access && !selecting && !reading;

  ksf_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always @(posedge capture_clk) begin
    access_write <= held_write;
    access_addr <= held_addr;
    access_wdata <= held_wdata;
  end

  // the register file decodes the read at the access and returns its data two cycles later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= 1'b0;
      selecting <= 1'b0;
      reading <= 1'b0;
    end else begin
      access <= capture;
      selecting <= access;
      reading <= selecting;
    end
  end

  // the acknowledge is sent inverted, so the slave's synchronizer reset value reads as raised
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_n <= 1'b1;
    end else if (reading) begin
      ack_n <= 1'b0;
    end else if (!req_seen) begin
      ack_n <= 1'b1;
    end
  end

  ksf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reading),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= file_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_err <= 1'b0;
    end else if (reading) begin
      read_err <= file_err;
    end
  end

endmodule
