module ksf_seed_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        push_valid,
  input  wire [63:0] push_data,
  output reg  [8:0]  level,
  output reg         head_valid,
  output wire [63:0] head_data,
  input  wire        head_take,
  output wire        cnt_seed
);

  reg [7:0] write_pointer;
  reg [7:0] read_pointer;
  reg       read_enable;
  reg [7:0] read_address;
  reg       read_wait;

  wire take;
  wire read_start;

  // head_take comes from a register of the feeder, and the next read starts
  // only once head_valid has fallen, so no path runs from the feeder's
  // dispatch decision into the pointers
  assign take = head_valid & head_take;
  assign read_start = (level != 9'd0) & ~read_enable & ~read_wait & ~head_valid;

  // the push registers of the seed former drive port A directly
  assign cnt_seed = push_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      level <= 9'd0;
      read_enable <= 1'b0;
      read_wait <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (read_start) begin
        read_pointer <= read_pointer + 8'd1;
      end
      level <= level + {8'd0, push_valid} - {8'd0, read_start};
      read_enable <= read_start;
      read_wait <= read_enable;
      if (read_wait) begin
        head_valid <= 1'b1;
      end else if (take) begin
        head_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_start) begin
      read_address <= read_pointer;
    end
  end

  // Q0 holds bits [31:0], Q1 bits [63:32]
  ksf_sram_2p u_q0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (push_valid),
    .a_addr  (write_pointer),
    .a_wdata (push_data[31:0]),
    .a_mask  (32'hffffffff),
    .b_en    (read_enable),
    .b_addr  (read_address),
    .b_rdata (head_data[31:0])
  );

  ksf_sram_2p u_q1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .a_en    (push_valid),
    .a_addr  (write_pointer),
    .a_wdata (push_data[63:32]),
    .a_mask  (32'hffffffff),
    .b_en    (read_enable),
    .b_addr  (read_address),
    .b_rdata (head_data[63:32])
  );

endmodule
