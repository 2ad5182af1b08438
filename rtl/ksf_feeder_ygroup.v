module ksf_feeder_ygroup (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        load,
  input  wire [31:0] map,
  input  wire [2:0]  y_road,
  output reg  [2:0]  group
);

  // layers written per group, map bits {layer 8, layer 7, layer 4, layer 3}
  reg [2:0] layers_hit [0:7];
  integer   g;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (g = 0; g < 8; g = g + 1) begin
        layers_hit[g] <= 3'd0;
      end
    end else begin
      for (g = 0; g < 8; g = g + 1) begin
        layers_hit[g] <= {2'b00, map[g]} + {2'b00, map[8 + g]} + {2'b00, map[16 + g]} + {2'b00, map[24 + g]};
      end
    end
  end

  // most layers, lowest group on ties
  reg [2:0] best_group;
  reg [2:0] best_count;

  always @(*) begin
    best_group = y_road;
    best_count = 3'd0;
    for (g = 0; g < 8; g = g + 1) begin
      if (layers_hit[g] > best_count) begin
        best_group = g[2:0];
        best_count = layers_hit[g];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 3'd0;
    end else if (load) begin
      group <= best_group;
    end
  end

endmodule
