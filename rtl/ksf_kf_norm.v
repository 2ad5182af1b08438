module ksf_kf_norm #(
  parameter WIDTH = 32,
  parameter SIGNED = 1
) (
  input  wire [WIDTH-1:0] value,
  output wire [15:0]      mantissa,
  output wire [4:0]       exponent
);

  // highest bit that differs from the sign (signed) or is set (unsigned)
  wire             sign = SIGNED ? value[WIDTH-1] : 1'b0;
  wire [WIDTH-1:0] differs = value ^ {WIDTH{sign}};
  wire [WIDTH:0]   extended = {sign, value};
  wire [WIDTH-1:0] first;

  genvar i;
  generate
    for (i = 0; i < WIDTH - 1; i = i + 1) begin : g_first
      assign first[i] = differs[i] & ~|differs[WIDTH-1:i+1];
    end
  endgenerate

  assign first[WIDTH-1] = differs[WIDTH-1];

  // a highest bit n of 15 or more shifts right by n - 14, picked one-hot
  wire high = |differs[WIDTH-1:15];

  reg [15:0] picked;
  reg [4:0]  shift;
  reg [4:0]  amount;
  integer    n;
  integer    bit_index;

  always @* begin
    picked = 16'd0;
    shift = 5'd0;
    for (n = 15; n < WIDTH; n = n + 1) begin
      for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
        picked[bit_index] = picked[bit_index] | (first[n] & extended[n - 14 + bit_index]);
      end
      amount = n - 14;
      shift = shift | ({5{first[n]}} & amount);
    end
  end

  assign mantissa = high ? picked : value[15:0];
  assign exponent = shift;

endmodule
