module ksf_feeder_drift (
  input  wire        clk,
  input  wire [11:0] dt,
  input  wire [15:0] vdrift,
  input  wire [17:0] vdrift_three,
  output reg  [7:0]  distance
);

  function [27:0] carry_of;
    input [27:0] a;
    input [27:0] b;
    input [27:0] c;
    begin
      carry_of = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  // stage 1: dt * VDRIFT as six radix-4 rows of 0, 1, 2 or 3 VDRIFT,
  // reduced to two, and the carry out of their low twelve bits
  wire [17:0] multiple [0:3];
  wire [27:0] rows [0:5];

  assign multiple[0] = 18'd0;
  assign multiple[1] = {2'b00, vdrift};
  assign multiple[2] = {1'b0, vdrift, 1'b0};
  assign multiple[3] = vdrift_three;

  genvar r;
  generate
    for (r = 0; r < 6; r = r + 1) begin : g_row
      assign rows[r] = {10'd0, multiple[dt[2*r+1:2*r]]} << (2 * r);
    end
  endgenerate

  wire [27:0] sum_a = rows[0] ^ rows[1] ^ rows[2];
  wire [27:0] carry_a = carry_of(rows[0], rows[1], rows[2]);
  wire [27:0] sum_b = rows[3] ^ rows[4] ^ rows[5];
  wire [27:0] carry_b = carry_of(rows[3], rows[4], rows[5]);

  wire [27:0] sum_c = sum_a ^ carry_a ^ sum_b;
  wire [27:0] carry_c = carry_of(sum_a, carry_a, sum_b);

  wire [27:0] sum_d = sum_c ^ carry_c ^ carry_b;
  wire [27:0] carry_d = carry_of(sum_c, carry_c, carry_b);

  wire [12:0] low_sum;

  assign low_sum = {1'b0, sum_d[11:0]} + {1'b0, carry_d[11:0]};

  reg [15:0] high_sum;
  reg [15:0] high_carry;
  reg        low_carry;

  always @(posedge clk) begin
    high_sum <= sum_d[27:12];
    high_carry <= carry_d[27:12];
    low_carry <= low_sum[12];
  end

  // Stage 2: (dt * VDRIFT) >> 12, limited to 255. Only the low eight bits
  // are summed. The upper sum is tested for zero without carries, since
  // a + b + c is zero modulo 2^8 exactly when a ^ b equals {(a | b) << 1, c}.
  wire [8:0] low_product;
  wire       saturated;

  assign low_product = {1'b0, high_sum[7:0]} + {1'b0, high_carry[7:0]} + {8'd0, low_carry};
  assign saturated = (high_sum[15:8] ^ high_carry[15:8]) != {high_sum[14:8] | high_carry[14:8], low_product[8]};

  always @(posedge clk) begin
    distance <= saturated ? 8'hFF : low_product[7:0];
  end

endmodule
