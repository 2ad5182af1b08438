module ksf_reg_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        req,
  input  wire [31:0] file_data,
  input  wire        file_err,
  output wire        access,
  output reg         ack_n,
  output reg  [31:0] read_data,
  output reg         read_err
);

  wire req_seen;
  wire read_clk;

  ksf_sync #(.WIDTH(1)) u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (req),
    .sync_out (req_seen)
  );

  // one access per request, on held address and data that are stable once req is seen
  assign access = req_seen && ack_n;

  // the acknowledge is sent inverted, so the slave's synchronizer reset value reads as raised
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_n <= 1'b1;
    end else if (access) begin
      ack_n <= 1'b0;
    end else if (!req_seen) begin
      ack_n <= 1'b1;
    end
  end

  ksf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    read_data <= file_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_err <= 1'b0;
    end else if (access) begin
      read_err <= file_err;
    end
  end

endmodule
