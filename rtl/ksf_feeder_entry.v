module ksf_feeder_entry (
  input  wire        read,
  input  wire [2:0]  group,
  input  wire [15:0] entry,
  input  wire [8:0]  near_high,
  input  wire [8:0]  far_high,
  input  wire [6:0]  near_low,
  input  wire [6:0]  far_low,
  input  wire [11:0] t0,
  output wire [33:0] fields
);

  wire        valid;
  wire [5:0]  wire_index;
  wire [12:0] dt_raw;
  wire [11:0] dt;
  wire        above;
  wire [8:0]  pitches;
  wire [13:0] distance;

  assign valid = read && entry[15];
  assign wire_index = {group, entry[14:12]};

  // drift time before the offset counts as zero
  assign dt_raw = {1'b0, entry[11:0]} - {1'b0, t0};
  assign dt = dt_raw[12] ? 12'd0 : dt_raw[11:0];

  // abs(128 wire - position) from the position split at the wire pitch:
  // near_high and near_low are its upper and lower parts, far_high rounds the
  // upper part up and far_low is 128 less the lower part, modulo 128
  assign above = $signed({3'b000, wire_index}) > $signed(near_high);
  assign pitches = above ? {3'b000, wire_index} - far_high : near_high - {3'b000, wire_index};
  assign distance = {pitches[6:0], above ? far_low : near_low};

  // an empty entry sorts last
  assign fields = {valid ? {1'b0, distance} : 15'h7FFF, valid, wire_index, dt};

endmodule
