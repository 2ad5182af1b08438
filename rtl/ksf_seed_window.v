module ksf_seed_window (
  input  wire signed [14:0] low_pitch,
  input  wire signed [14:0] high_pitch,
  input  wire               holds_wire,
  input  wire               every_group,
  input  wire [7:0]         written,
  input  wire [5:0]         wire0,
  output wire [7:0]         groups
);

  // layer-11 wires low_pitch + wire0 .. high_pitch + wire0 lie in the window
  wire signed [14:0] wire_low;
  wire signed [14:0] wire_high;
  wire signed [11:0] group_low;
  wire signed [11:0] group_high;

  assign wire_low = low_pitch + $signed({9'd0, wire0});
  assign wire_high = high_pitch + $signed({9'd0, wire0});
  assign group_low = wire_low[14:3];
  assign group_high = wire_high[14:3];

  genvar g;
  generate
    for (g = 0; g < 8; g = g + 1) begin : g_group
      localparam [11:0] GROUP = g;
      assign groups[g] = written[g]
                       & (every_group | (holds_wire
                                         & (group_low <= $signed(GROUP))
                                         & (group_high >= $signed(GROUP))));
    end
  endgenerate

endmodule
