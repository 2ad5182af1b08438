module ksf_mul16 (
  input  wire        clk,
  input  wire [15:0] a,
  input  wire [15:0] b,
  output wire [31:0] p,
  output wire [31:0] p_early
);

  // radix-4 booth rows
  wire [16:0] b_ext = {b, 1'b0};
  wire [31:0] a_ext = {{16{a[15]}}, a};
  wire [31:0] rows [0:8];
  wire [31:0] negs;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : g_booth
      wire [2:0]  group = b_ext[2*i+2:2*i];
      wire        one = group[1] ^ group[0];
      wire        two = (group == 3'b011) | (group == 3'b100);
      wire        negative = group[2];
      wire [31:0] magnitude = ({32{one}} & a_ext) | ({32{two}} & {a_ext[30:0], 1'b0});
      wire [31:0] term = magnitude ^ {32{negative}};

      assign rows[i] = term << (2 * i);
      assign negs[2*i] = negative;
      assign negs[2*i+1] = 1'b0;
    end
  endgenerate

  assign negs[31:16] = 16'd0;
  assign rows[8] = negs;

  // carry-save tree, nine rows to two
  wire [31:0] l1_sum0 = rows[0] ^ rows[1] ^ rows[2];
  wire [31:0] l1_car0 = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  wire [31:0] l1_sum1 = rows[3] ^ rows[4] ^ rows[5];
  wire [31:0] l1_car1 = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  wire [31:0] l1_sum2 = rows[6] ^ rows[7] ^ rows[8];
  wire [31:0] l1_car2 = ((rows[6] & rows[7]) | (rows[6] & rows[8]) | (rows[7] & rows[8])) << 1;

  wire [31:0] l2_sum0 = l1_sum0 ^ l1_car0 ^ l1_sum1;
  wire [31:0] l2_car0 = ((l1_sum0 & l1_car0) | (l1_sum0 & l1_sum1) | (l1_car0 & l1_sum1)) << 1;
  wire [31:0] l2_sum1 = l1_car1 ^ l1_sum2 ^ l1_car2;
  wire [31:0] l2_car1 = ((l1_car1 & l1_sum2) | (l1_car1 & l1_car2) | (l1_sum2 & l1_car2)) << 1;

  wire [31:0] l3_sum = l2_sum0 ^ l2_car0 ^ l2_sum1;
  wire [31:0] l3_car = ((l2_sum0 & l2_car0) | (l2_sum0 & l2_sum1) | (l2_car0 & l2_sum1)) << 1;

  wire [31:0] l4_sum = l3_sum ^ l3_car ^ l2_car1;
  wire [31:0] l4_car = ((l3_sum & l3_car) | (l3_sum & l2_car1) | (l3_car & l2_car1)) << 1;

  // stage 1 holds the tree output, stage 2 the product
  reg [31:0] sum_q;
  reg [31:0] carry_q;
  reg [31:0] product_q;

  // final adder as a Kogge-Stone prefix tree
  wire [31:0] generate_bits [0:5];
  wire [31:0] propagate_bits [0:5];

  assign generate_bits[0] = sum_q & carry_q;
  assign propagate_bits[0] = sum_q ^ carry_q;

  genvar level;
  generate
    for (level = 0; level < 5; level = level + 1) begin : g_prefix
      localparam SPAN = 1 << level;
      wire [31:0] generate_shifted = generate_bits[level] << SPAN;
      wire [31:0] propagate_shifted = (propagate_bits[level] << SPAN) | ((32'd1 << SPAN) - 32'd1);

      assign generate_bits[level+1] = generate_bits[level] | (propagate_bits[level] & generate_shifted);
      assign propagate_bits[level+1] = propagate_bits[level] & propagate_shifted;
    end
  endgenerate

  wire [31:0] total = propagate_bits[0] ^ {generate_bits[5][30:0], 1'b0};

  always @(posedge clk) begin
    sum_q <= l4_sum;
    carry_q <= l4_car;
    product_q <= total;
  end

  assign p = product_q;
  assign p_early = total;

endmodule
