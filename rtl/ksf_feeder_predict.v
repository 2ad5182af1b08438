module ksf_feeder_predict (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [5:0]   issue,
  input  wire [17:0]  x0,
  input  wire [15:0]  tx,
  input  wire [215:0] layer_offset,
  input  wire [191:0] layer_zrel,
  output wire [5:0]   done,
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

  // stage 1: two 16x8 partial products and the base position
  reg  [5:0]         tag1;
  reg  signed [24:0] product_low;
  reg  signed [24:0] product_high;
  reg  signed [18:0] base;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1 <= 6'd0;
    end else begin
      tag1 <= issue;
    end
  end

  always @(posedge clk) begin
    product_low <= $signed(tx) * $signed({1'b0, zrel[7:0]});
    product_high <= $signed(tx) * $signed({1'b0, zrel[15:8]});
    base <= $signed({x0[17], x0}) - $signed({offset[17], offset});
  end

  // stage 2: pw = x0 - OFFSET + ((tx * ZREL + 2048) >>> 12), folded into one sum
  reg  [5:0]         tag2;
  reg  signed [21:0] wire_position;
  wire signed [33:0] sum;

  assign sum = ($signed({{3{base[18]}}, base}) <<< 12)
             + ($signed({{9{product_high[24]}}, product_high}) <<< 8)
             + $signed({{9{product_low[24]}}, product_low})
             + 34'sd2048;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag2 <= 6'd0;
    end else begin
      tag2 <= tag1;
    end
  end

  always @(posedge clk) begin
    wire_position <= sum[33:12];
  end

  // stage 3: clamp to the layer and pick the groups
  wire negative;
  wire in_range;

  assign negative = wire_position[21];
  assign in_range = !negative && (wire_position[21:13] == 9'd0);

  // outside the layer the order of wire distances is kept by -1 and 8192
  assign position = negative ? 15'h7FFF : (in_range ? {2'b00, wire_position[12:0]} : 15'h2000);
  assign group = in_range ? wire_position[12:10] : (negative ? 3'd0 : 3'd7);
  assign lower = in_range && (wire_position[12:10] != 3'd0) && (wire_position[9:7] == 3'd0);
  assign upper = in_range && (wire_position[12:10] != 3'd7) && (wire_position[9:7] == 3'd7);
  assign done = tag2;

endmodule
