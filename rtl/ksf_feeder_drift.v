module ksf_feeder_drift (
  input  wire        clk,
  input  wire [11:0] dt,
  input  wire [15:0] vdrift,
  output wire [7:0]  distance
);

  // stage 1: two 12x8 partial products
  reg [19:0] product_low;
  reg [19:0] product_high;

  always @(posedge clk) begin
    product_low <= dt * vdrift[7:0];
    product_high <= dt * vdrift[15:8];
  end

  // stage 2: (dt * VDRIFT) >> 12, limited to 255
  wire [27:0] product;

  assign product = {product_high, 8'd0} + {8'd0, product_low};
  assign distance = (product[27:20] != 8'd0) ? 8'hFF : product[19:12];

endmodule
