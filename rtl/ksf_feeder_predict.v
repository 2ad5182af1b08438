module ksf_feeder_predict (
  input  wire         clk,
  input  wire [5:0]   issue,
  input  wire [17:0]  x0,
  input  wire [15:0]  tx,
  input  wire [215:0] layer_offset,
  input  wire [191:0] layer_zrel,
  output wire [14:0]  position,
  output wire [2:0]   group,
  output wire         lower,
  output wire         upper
);

  // issue slots 0..5 serve the x layers 1, 2, 5, 6, 9 and 10
  function [3:0] x_layer;
    input integer slot;
    begin
      case (slot)
        0: x_layer = 4'd1;
        1: x_layer = 4'd2;
        2: x_layer = 4'd5;
        3: x_layer = 4'd6;
        4: x_layer = 4'd9;
        default: x_layer = 4'd10;
      endcase
    end
  endfunction

  function [33:0] carry_of;
    input [33:0] a;
    input [33:0] b;
    input [33:0] c;
    begin
      carry_of = ((a & b) | (a & c) | (b & c)) << 1;
    end
  endfunction

  reg [17:0] offset;
  reg [15:0] zrel;
  integer    s;

  always @(*) begin
    offset = 18'd0;
    zrel = 16'd0;
    for (s = 0; s < 6; s = s + 1) begin
      offset = offset | (layer_offset[18*x_layer(s) +: 18] & {18{issue[s]}});
      zrel = zrel | (layer_zrel[16*x_layer(s) +: 16] & {16{issue[s]}});
    end
  end

  // stage 0: the layer's constants, the road's x0 and the multiples of tx.
  // The road registers hold for six cycles only, so x0 and tx are copied
  // every cycle and the issue of layer 10 still finds its own road here.
  reg [17:0] stage_offset;
  reg [15:0] stage_zrel;
  reg [17:0] stage_x0;
  reg [17:0] tx_one;
  reg [17:0] tx_three;

  always @(posedge clk) begin
    stage_offset <= offset;
    stage_zrel <= zrel;
    stage_x0 <= x0;
    tx_one <= {{2{tx[15]}}, tx};
    tx_three <= {{2{tx[15]}}, tx} + {tx[15], tx, 1'b0};
  end

  // stage 1: tx * ZREL as eight radix-4 rows reduced to two. Each row holds
  // its 18-bit multiple with the sign bit inverted, and the constant row
  // takes back the 2^17 this adds per row and adds the 2048 of the rounding.
  localparam [33:0] ROW_CONSTANT = 34'd2048 - (34'h5555 << 17);

  wire [17:0] multiple [0:3];
  wire [33:0] rows [0:8];

  assign multiple[0] = 18'd0;
  assign multiple[1] = tx_one;
  assign multiple[2] = {tx_one[16:0], 1'b0};
  assign multiple[3] = tx_three;

  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_row
      wire [17:0] chosen;

      assign chosen = multiple[stage_zrel[2*r+1:2*r]];
      assign rows[r] = {16'd0, ~chosen[17], chosen[16:0]} << (2 * r);
    end
  endgenerate

  assign rows[8] = ROW_CONSTANT;

  wire [33:0] sum_a = rows[0] ^ rows[1] ^ rows[2];
  wire [33:0] carry_a = carry_of(rows[0], rows[1], rows[2]);
  wire [33:0] sum_b = rows[3] ^ rows[4] ^ rows[5];
  wire [33:0] carry_b = carry_of(rows[3], rows[4], rows[5]);
  wire [33:0] sum_c = rows[6] ^ rows[7] ^ rows[8];
  wire [33:0] carry_c = carry_of(rows[6], rows[7], rows[8]);

  wire [33:0] sum_d = sum_a ^ carry_a ^ sum_b;
  wire [33:0] carry_d = carry_of(sum_a, carry_a, sum_b);
  wire [33:0] sum_e = carry_b ^ sum_c ^ carry_c;
  wire [33:0] carry_e = carry_of(carry_b, sum_c, carry_c);

  wire [33:0] sum_f = sum_d ^ carry_d ^ sum_e;
  wire [33:0] carry_f = carry_of(sum_d, carry_d, sum_e);

  wire [33:0] sum_g = sum_f ^ carry_f ^ carry_e;
  wire [33:0] carry_g = carry_of(sum_f, carry_f, carry_e);

  reg [33:0] product_sum;
  reg [33:0] product_carry;
  reg [17:0] product_x0;
  reg [17:0] product_offset;

  always @(posedge clk) begin
    product_sum <= sum_g;
    product_carry <= carry_g;
    product_x0 <= stage_x0;
    product_offset <= stage_offset;
  end

  // stages 2 and 3: pw = x0 - OFFSET + ((tx * ZREL + 2048) >>> 12), the low
  // twelve product bits entering only as a carry, summed in two halves
  wire [12:0] low_sum;
  wire [21:0] x0_wide;
  wire [21:0] offset_inverse;
  wire [21:0] first_sum;
  wire [21:0] first_carry;
  wire [21:0] high_sum;
  wire [21:0] high_carry;
  wire [11:0] lower_half;
  reg  [10:0] position_low;
  reg         position_carry;
  reg  [10:0] upper_sum;
  reg  [10:0] upper_carry;
  reg  [21:0] wire_position;

  // x0 - OFFSET enters as x0 + ~OFFSET + 1, the 1 in the free low bit of the carry row
  assign low_sum = {1'b0, product_sum[11:0]} + {1'b0, product_carry[11:0]};
  assign x0_wide = {{4{product_x0[17]}}, product_x0};
  assign offset_inverse = ~{{4{product_offset[17]}}, product_offset};
  assign first_sum = product_sum[33:12] ^ product_carry[33:12] ^ x0_wide;
  assign first_carry = {(product_sum[32:12] & product_carry[32:12]) | (product_sum[32:12] & x0_wide[20:0])
                       | (product_carry[32:12] & x0_wide[20:0]), 1'b1};
  assign high_sum = first_sum ^ first_carry ^ offset_inverse;
  assign high_carry = (first_sum & first_carry) | (first_sum & offset_inverse) | (first_carry & offset_inverse);
  assign lower_half = {1'b0, high_sum[10:0]} + {1'b0, high_carry[9:0], 1'b0} + {11'd0, low_sum[12]};

  always @(posedge clk) begin
    position_low <= lower_half[10:0];
    position_carry <= lower_half[11];
    upper_sum <= high_sum[21:11];
    upper_carry <= high_carry[20:10];
  end

  always @(posedge clk) begin
    wire_position <= {upper_sum + upper_carry + {10'd0, position_carry}, position_low};
  end

  // stage 4: clamp to the layer and pick the groups
  wire negative;
  wire in_range;

  assign negative = wire_position[21];
  assign in_range = !negative && (wire_position[21:13] == 9'd0);

  // outside the layer the order of wire distances is kept by -1 and 8192
  assign position = negative ? 15'h7FFF : (in_range ? {2'b00, wire_position[12:0]} : 15'h2000);
  assign group = in_range ? wire_position[12:10] : (negative ? 3'd0 : 3'd7);
  assign lower = in_range && (wire_position[12:10] != 3'd0) && (wire_position[9:7] == 3'd0);
  assign upper = in_range && (wire_position[12:10] != 3'd7) && (wire_position[9:7] == 3'd7);

endmodule
