module ksf_recip (
  input  wire [32:0]       denominator,
  output wire [14:0]       mantissa,
  output wire signed [5:0] exponent,
  output wire [14:0]       seed
);

  function [14:0] seed_value;
    input integer index;
    integer middle;
    begin
      middle = 16384 + 128 * index + 64;
      seed_value = (32'h4000_0000 + middle) / (2 * middle);
    end
  endfunction

  // leading one, at bit 7 or above because S >= 128
  reg [5:0] lead;
  integer n;

  always @* begin
    lead = 6'd0;
    for (n = 0; n < 33; n = n + 1) begin
      if (denominator[n]) begin
        lead = n[5:0];
      end
    end
  end

  assign exponent = $signed({1'b0, lead}) - 6'sd14;

  // bits below the leading one are picked one-hot instead of shifted by the
  // encoded position, which shortens the path to the table index
  wire [32:0] above;
  wire [32:0] first;

  assign above[32] = 1'b0;

  genvar i;
  generate
    for (i = 0; i < 32; i = i + 1) begin : g_above
      assign above[i] = |denominator[32:i+1];
    end
    for (i = 0; i < 33; i = i + 1) begin : g_first
      assign first[i] = denominator[i] & ~above[i];
    end
  endgenerate

  // normalized[32:18] and normalized[31:25] of denominator << (32 - lead)
  reg [14:0] picked;
  reg [6:0]  index;
  integer    position;
  integer    bit_index;

  always @* begin
    picked = 15'd0;
    index = 7'd0;
    for (position = 0; position < 33; position = position + 1) begin
      for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin
        if (position - 14 + bit_index >= 0) begin
          picked[bit_index] = picked[bit_index] | (first[position] & denominator[position - 14 + bit_index]);
        end
      end
      for (bit_index = 0; bit_index < 7; bit_index = bit_index + 1) begin
        if (position - 7 + bit_index >= 0) begin
          index[bit_index] = index[bit_index] | (first[position] & denominator[position - 7 + bit_index]);
        end
      end
    end
  end

  assign mantissa = picked;

  // seed table, 2^29 over the middle of each interval of s
  wire [14:0] seeds [0:127];

  generate
    for (i = 0; i < 128; i = i + 1) begin : g_seed
      assign seeds[i] = seed_value(i);
    end
  endgenerate

  assign seed = seeds[index];

endmodule
