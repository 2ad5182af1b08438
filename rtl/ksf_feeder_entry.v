module ksf_feeder_entry (
  input  wire        read,
  input  wire [2:0]  group,
  input  wire [15:0] entry,
  input  wire [14:0] position,
  input  wire [11:0] t0,
  output wire [33:0] fields
);

  wire        valid;
  wire [5:0]  wire_index;
  wire [12:0] dt_raw;
  wire [11:0] dt;
  wire signed [15:0] difference;
  wire [13:0] distance;

  assign valid = read && entry[15];
  assign wire_index = {group, entry[14:12]};

  // drift time before the offset counts as zero
  assign dt_raw = {1'b0, entry[11:0]} - {1'b0, t0};
  assign dt = dt_raw[12] ? 12'd0 : dt_raw[11:0];

  assign difference = $signed({3'b000, wire_index, 7'd0}) - $signed({position[14], position});
  assign distance = difference[15] ? 14'd0 - difference[13:0] : difference[13:0];

  // an empty entry sorts last
  assign fields = {valid ? {1'b0, distance} : 15'h7FFF, valid, wire_index, dt};

endmodule
