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

  // most layers, lowest group on ties, over groups 0 to 3 and 4 to 7 first
  reg [1:0] low_choice;
  reg [2:0] low_count;
  reg [1:0] high_choice;
  reg [2:0] high_count;
  reg [1:0] low_best;
  reg [2:0] low_most;
  reg [1:0] high_best;
  reg [2:0] high_most;

  always @(*) begin
    low_choice = 2'd0;
    low_count = 3'd0;
    high_choice = 2'd0;
    high_count = 3'd0;
    for (g = 0; g < 4; g = g + 1) begin
      if (layers_hit[g] > low_count) begin
        low_choice = g[1:0];
        low_count = layers_hit[g];
      end
      if (layers_hit[4 + g] > high_count) begin
        high_choice = g[1:0];
        high_count = layers_hit[4 + g];
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_best <= 2'd0;
      low_most <= 3'd0;
      high_best <= 2'd0;
      high_most <= 3'd0;
    end else begin
      low_best <= low_choice;
      low_most <= low_count;
      high_best <= high_choice;
      high_most <= high_count;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 3'd0;
    end else if (load) begin
      if (high_most > low_most) begin
        group <= {1'b1, high_best};
      end else if (low_most != 3'd0) begin
        group <= {1'b0, low_best};
      end else begin
        group <= y_road;
      end
    end
  end

endmodule
