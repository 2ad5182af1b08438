module ksf_kf_scale #(
  parameter WIDTH = 19,
  parameter signed [31:0] LOW = -262144,
  parameter signed [31:0] HIGH = 262142
) (
  input  wire [31:0]       product,
  input  wire signed [6:0] shift,
  output wire [WIDTH-1:0]  scaled
);

  // product * 2^shift, floor, clamped to LOW..HIGH
  wire signed [7:0]  amount_raw = 8'sd19 - shift;
  wire [5:0]         amount = (amount_raw > 8'sd50) ? 6'd50 : amount_raw[5:0];
  wire signed [51:0] aligned = {product[31], product, 19'd0};
  wire signed [51:0] wide = aligned >>> amount;

  wire over = wide > HIGH;
  wire under = wide < LOW;

  assign scaled = over ? HIGH[WIDTH-1:0] : under ? LOW[WIDTH-1:0] : wide[WIDTH-1:0];

endmodule
