module ksf_reg_counter #(
  parameter SATURATE = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire [1:0]  increment,
  output reg  [15:0] count
);

  wire [16:0] sum;
  wire        advance;
  wire        count_clk;

  assign sum = {1'b0, count} + {15'd0, increment};

  // a saturated counter stops loading
  assign advance = (increment != 2'd0) && !(SATURATE && count == 16'hFFFF);

  ksf_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 16'd0;
    end else if (SATURATE && sum[16]) begin
      count <= 16'hFFFF;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
