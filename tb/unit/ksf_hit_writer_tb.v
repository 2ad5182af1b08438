`timescale 1ns / 1ps

module ksf_hit_writer_tb;

  localparam real PERIOD = 7.5;
  localparam integer CROSSINGS = 160;
  localparam integer MAX_LANES = 4096;
  localparam integer WATCHDOG = 40000;

  reg          clk = 1'b0;
  reg          rst_n = 1'b1;
  reg          hit_valid = 1'b0;
  wire         hit_ready;
  reg  [63:0]  hit_data = 64'd0;
  wire [15:0]  slot_closed;
  reg          sf_take = 1'b0;
  reg  [3:0]   sf_slot = 4'd0;
  wire [15:0]  sf_map;
  reg          sf_release = 1'b0;
  reg  [3:0]   sf_release_slot = 4'd0;
  reg  [3:0]   map_slot = 4'd0;
  wire [95:0]  map_bits;
  wire [127:0] slot_bx;
  wire [1:0]   cnt_hit_drop;
  wire [1:0]   cnt_missing_end;
  wire [1:0]   cnt_illegal;
  wire [5:0]   h_a_en;
  wire [47:0]  h_a_addr;
  wire [191:0] h_a_wdata;
  wire [191:0] h_a_mask;

  integer errors = 0;
  integer cycle = 0;
  reg     reset_done = 1'b0;

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  ksf_hit_writer dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .enable          (1'b1),
    .hit_valid       (hit_valid),
    .hit_ready       (hit_ready),
    .hit_data        (hit_data),
    .slot_closed     (slot_closed),
    .sf_take         (sf_take),
    .sf_slot         (sf_slot),
    .sf_map          (sf_map),
    .sf_release      (sf_release),
    .sf_release_slot (sf_release_slot),
    .fd_release      (1'b0),
    .fd_release_slot (4'd0),
    .map_slot        (map_slot),
    .map_bits        (map_bits),
    .slot_bx         (slot_bx),
    .cnt_hit_drop    (cnt_hit_drop),
    .cnt_missing_end (cnt_missing_end),
    .cnt_illegal     (cnt_illegal),
    .h_a_en          (h_a_en),
    .h_a_addr        (h_a_addr),
    .h_a_wdata       (h_a_wdata),
    .h_a_mask        (h_a_mask)
  );

  reg [31:0] random_state = 32'h3C6E_F372;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  task roll(output [31:0] value);
    begin
      random_state = next_random(random_state);
      value = random_state;
    end
  endtask

  // hit store: macro of a layer and word address of a layer, slot and group
  function [2:0] macro_of(input [3:0] layer);
    begin
      if (layer == 4'd0 || layer == 4'd11) begin
        macro_of = 3'd0;
      end else begin
        macro_of = (layer + 4'd1) >> 1;
      end
    end
  endfunction

  function [7:0] address_of(input [3:0] layer, input [3:0] slot, input [2:0] group);
    reg second;
    begin
      second = (layer == 4'd11) || (layer != 4'd0 && layer[0] == 1'b0);
      address_of = {second, slot, group};
    end
  endfunction

  function [3:0] layer_at(input [2:0] macro, input second);
    begin
      if (macro == 3'd0) begin
        layer_at = second ? 4'd11 : 4'd0;
      end else begin
        layer_at = second ? {macro, 1'b0} : {macro, 1'b0} - 4'd1;
      end
    end
  endfunction

  // SRAM port A as the macro behaves: a write at the clock edge, masked bitwise
  reg [31:0] memory [0:6*256-1];
  integer    written [0:16*96-1];
  integer    index;
  integer    macro;
  reg [7:0]  address;
  reg [3:0]  write_layer;

  always @(posedge clk) begin
    for (macro = 0; macro < 6; macro = macro + 1) begin
      if (h_a_en[macro] === 1'b1) begin
        address = h_a_addr[8*macro +: 8];
        memory[256*macro + address] = (memory[256*macro + address] & ~h_a_mask[32*macro +: 32])
                                    | (h_a_wdata[32*macro +: 32] & h_a_mask[32*macro +: 32]);
        write_layer = layer_at(macro, address[7]);
        written[96*address[6:3] + 8*write_layer + address[2:0]] = written[96*address[6:3] + 8*write_layer + address[2:0]] + 1;
      end
    end
  end

  // Reference of the hit store, applied to each beat as it is accepted. A
  // crossing k is kept under k mod 32 and takes slot k mod 16.
  reg  [1:0]  expect_count [0:32*96-1];
  reg  [15:0] expect_entry0 [0:32*96-1];
  reg  [15:0] expect_entry1 [0:32*96-1];
  integer     expect_writes [0:32*96-1];
  reg  [7:0]  crossing_bx [0:31];
  integer     crossings_opened = 0;
  integer     open_crossing;
  reg         open_valid = 1'b0;
  reg  [7:0]  open_bx;
  integer     drops_expected = 0;
  integer     missing_expected = 0;
  integer     illegal_expected = 0;
  integer     merges = 0;
  integer     third_hits = 0;

  task open_slot(input [7:0] bx);
    integer word;
    begin
      open_crossing = crossings_opened % 32;
      for (word = 0; word < 96; word = word + 1) begin
        expect_count[96*open_crossing + word] = 2'd0;
        expect_writes[96*open_crossing + word] = 0;
      end
      crossing_bx[open_crossing] = bx;
      crossings_opened = crossings_opened + 1;
      open_valid = 1'b1;
      open_bx = bx;
    end
  endtask

  // lane 0's store, for lane 1 of the same beat
  reg         first_stored;
  integer     first_word;
  integer     first_crossing;
  reg  [1:0]  first_count;

  task apply_lane(input [31:0] lane, input second_lane);
    reg  [1:0] kind;
    reg  [3:0] layer;
    reg  [7:0] bx;
    reg  [15:0] entry;
    integer    word;
    reg  [1:0] count;
    begin
      kind = lane[1:0];
      layer = lane[5:2];
      bx = lane[31:24];
      entry = {1'b1, lane[8:6], lane[23:12]};
      if (!second_lane) begin
        first_stored = 1'b0;
      end
      if (kind == 2'd3 || (kind != 2'd0 && layer >= 4'd12)) begin
        illegal_expected = illegal_expected + 1;
      end else if (kind == 2'd1) begin
        if (open_valid && open_bx != bx) begin
          missing_expected = missing_expected + 1;
          open_valid = 1'b0;
        end
        if (!open_valid) begin
          open_slot(bx);
        end
        word = 96 * open_crossing + 8 * layer + lane[11:9];
        count = expect_count[word];
        if (count == 2'd2) begin
          drops_expected = drops_expected + 1;
          third_hits = third_hits + 1;
        end else begin
          if (count == 2'd0) begin
            expect_entry0[word] = entry;
          end else begin
            expect_entry1[word] = entry;
          end
          expect_count[word] = count + 2'd1;
          // both lanes of a beat in one word that was empty take one write
          if (second_lane && first_stored && first_crossing == open_crossing && first_word == word && first_count == 2'd0) begin
            merges = merges + 1;
          end else begin
            expect_writes[word] = expect_writes[word] + 1;
          end
        end
        if (!second_lane) begin
          first_stored = (count != 2'd2);
          first_word = word;
          first_crossing = open_crossing;
          first_count = count;
        end
      end else if (kind == 2'd2) begin
        if (open_valid && open_bx != bx) begin
          missing_expected = missing_expected + 1;
          open_slot(bx);
        end else if (!open_valid) begin
          open_slot(bx);
        end
        open_valid = 1'b0;
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b1 && hit_valid === 1'b1 && hit_ready === 1'b1) begin
      apply_lane(hit_data[31:0], 1'b0);
      apply_lane(hit_data[63:32], 1'b1);
    end
  end

  // At the edge on which a slot closes, every write of its crossing must be
  // in the macro: each word holds its entries in order, entry 1 of a word
  // with one hit reads as empty, and the word took one write per stored hit,
  // less one for two hits of one beat that met an empty word.
  reg  [15:0] closed_last = 16'h0000;
  integer     crossing_of_slot [0:15];
  integer     slot;
  integer     layer;
  integer     group;
  integer     word;
  reg  [31:0] stored;

  // the closures of a slot come in ring order, 16 crossings apart
  integer next_close [0:15];

  always @(posedge clk) begin
    #0.1;
    for (slot = 0; slot < 16; slot = slot + 1) begin
      if (rst_n === 1'b1 && slot_closed[slot] === 1'b1 && closed_last[slot] !== 1'b1) begin
        crossing_of_slot[slot] = next_close[slot] % 32;
        next_close[slot] = next_close[slot] + 16;
        if (slot_bx[8*slot +: 8] !== crossing_bx[crossing_of_slot[slot]]) begin
          $display("ERROR %0.1f ns: slot %0d closed with bx 0x%02h, expected 0x%02h",
                   $realtime, slot, slot_bx[8*slot +: 8], crossing_bx[crossing_of_slot[slot]]);
          errors = errors + 1;
        end
        for (layer = 0; layer < 12; layer = layer + 1) begin
          for (group = 0; group < 8; group = group + 1) begin
            word = 96 * crossing_of_slot[slot] + 8 * layer + group;
            stored = memory[256 * macro_of(layer) + address_of(layer, slot, group)];
            if (expect_count[word] != 2'd0
                && (stored[15:0] !== expect_entry0[word]
                    || (expect_count[word] == 2'd2 && stored[31:16] !== expect_entry1[word])
                    || (expect_count[word] == 2'd1 && stored[31] !== 1'b0))) begin
              if (errors < 20) begin
                $display("ERROR %0.1f ns: slot %0d layer %0d group %0d holds 0x%08h, expected 0x%04h 0x%04h",
                         $realtime, slot, layer, group, stored,
                         expect_count[word] == 2'd2 ? expect_entry1[word] : 16'h0000, expect_entry0[word]);
              end
              errors = errors + 1;
            end
            if (written[96 * slot + 8 * layer + group] !== expect_writes[word]) begin
              if (errors < 20) begin
                $display("ERROR %0.1f ns: slot %0d layer %0d group %0d took %0d writes, expected %0d",
                         $realtime, slot, layer, group, written[96 * slot + 8 * layer + group], expect_writes[word]);
              end
              errors = errors + 1;
            end
            written[96 * slot + 8 * layer + group] = 0;
          end
        end
      end
    end
    closed_last = slot_closed;
  end

  // seed-former side: reads the map of each closed slot in ring order,
  // takes the slot and releases it
  function [95:0] map_of(input integer crossing);
    integer bit_index;
    begin
      for (bit_index = 0; bit_index < 96; bit_index = bit_index + 1) begin
        map_of[bit_index] = (expect_count[96 * crossing + bit_index] != 2'd0);
      end
    end
  endfunction

  integer released = 0;
  integer ring_slot = 0;
  reg [95:0] map_expected;

  initial begin
    wait (rst_n === 1'b0);
    wait (rst_n === 1'b1);
    forever begin
      wait (slot_closed[ring_slot] === 1'b1 && closed_last[ring_slot] === 1'b1);
      @(negedge clk);
      map_slot = ring_slot;
      sf_slot = ring_slot;
      repeat (3) @(negedge clk);
      map_expected = map_of(crossing_of_slot[ring_slot]);
      if (map_bits !== map_expected) begin
        $display("ERROR %0.1f ns: written map of slot %0d is %h, expected %h", $realtime, ring_slot, map_bits, map_expected);
        errors = errors + 1;
      end
      if (sf_map !== {map_expected[95:88], map_expected[7:0]}) begin
        $display("ERROR %0.1f ns: seed-former map of slot %0d is %h, expected %h",
                 $realtime, ring_slot, sf_map, {map_expected[95:88], map_expected[7:0]});
        errors = errors + 1;
      end
      sf_take = 1'b1;
      @(negedge clk);
      sf_take = 1'b0;
      sf_release = 1'b1;
      sf_release_slot = ring_slot;
      @(negedge clk);
      sf_release = 1'b0;
      released = released + 1;
      ring_slot = (ring_slot + 1) % 16;
    end
  end

  // counter increments
  integer drops_counted = 0;
  integer missing_counted = 0;
  integer illegal_counted = 0;

  always @(posedge clk) begin
    if (reset_done) begin
      drops_counted = drops_counted + cnt_hit_drop;
      missing_counted = missing_counted + cnt_missing_end;
      illegal_counted = illegal_counted + cnt_illegal;
    end
  end

  // Lane stream: crossings of a few hits each, with lanes of one beat often
  // in one word, repeated words for third hits, empty and illegal lanes,
  // crossings without their end, ends of another bx and empty crossings.
  reg  [31:0] lanes [0:MAX_LANES-1];
  integer     lane_total = 0;
  reg  [31:0] last_hit;
  reg         last_is_hit;

  task add_lane(input [31:0] lane);
    begin
      lanes[lane_total] = lane;
      lane_total = lane_total + 1;
    end
  endtask

  task make_stream;
    integer    crossing;
    integer    hit;
    integer    hits;
    reg [31:0] pick;
    reg [31:0] extra;
    reg [7:0]  bx;
    reg [3:0]  layer;
    reg [5:0]  wire_number;
    begin
      bx = 8'h20;
      last_is_hit = 1'b0;
      for (crossing = 0; crossing < CROSSINGS; crossing = crossing + 1) begin
        roll(pick);
        bx = bx + 8'd1 + {6'd0, pick[1:0]};
        hits = (pick[4:2] == 3'd0) ? 0 : pick[7:5] + 1;
        for (hit = 0; hit < hits; hit = hit + 1) begin
          roll(pick);
          roll(extra);
          if (last_is_hit && pick[2:0] < 3'd3) begin
            layer = last_hit[5:2];
            wire_number = {last_hit[11:9], extra[2:0]};
          end else begin
            layer = pick[7:4] % 4'd12;
            wire_number = {1'b0, pick[9:8] == 2'd3 ? 2'd0 : pick[9:8], extra[2:0]} | {pick[10], 5'd0};
          end
          last_hit = {bx, extra[14:3], wire_number, layer, 2'd1};
          last_is_hit = 1'b1;
          add_lane(last_hit);
          if (pick[15:12] == 4'd0) begin
            add_lane({bx, 24'd0});
            last_is_hit = 1'b0;
          end else if (pick[15:12] == 4'd1) begin
            add_lane({bx, extra[23:4], 2'd3, 2'd3});
            last_is_hit = 1'b0;
          end else if (pick[15:12] == 4'd2) begin
            add_lane({bx, extra[25:8], 4'd13, 2'd1});
            last_is_hit = 1'b0;
          end
        end
        roll(pick);
        if (pick[3:0] == 4'd0 && hits > 0) begin
          // no end: the next crossing's first lane closes this one
        end else if (pick[3:0] == 4'd1 && hits > 0) begin
          add_lane({bx + 8'h80, 22'd0, 2'd2});
          last_is_hit = 1'b0;
        end else begin
          add_lane({bx, pick[25:8], pick[7:4] % 4'd12, 2'd2});
          last_is_hit = 1'b0;
        end
      end
      if (lane_total % 2 == 1) begin
        add_lane(32'd0);
      end
      add_lane({bx + 8'd7, 22'd0, 2'd2});
      add_lane(32'd0);
    end
  endtask

  // beats are offered at random with hit_valid held until taken
  integer beat = 0;
  reg [31:0] pace;
  reg        hit_ready_taken = 1'b0;

  always @(posedge clk) begin
    hit_ready_taken <= hit_valid && hit_ready;
  end

  initial begin
    for (index = 0; index < 6 * 256; index = index + 1) begin
      memory[index] = 32'hxxxx_xxxx;
    end
    for (index = 0; index < 16 * 96; index = index + 1) begin
      written[index] = 0;
    end
    for (index = 0; index < 16; index = index + 1) begin
      next_close[index] = index;
    end
    make_stream();

    repeat (2) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    reset_done = 1'b1;

    while (beat < lane_total / 2) begin
      @(negedge clk);
      if (hit_valid && hit_ready_taken) begin
        beat = beat + 1;
        hit_valid = 1'b0;
      end
      roll(pace);
      if (!hit_valid && beat < lane_total / 2 && pace[2:0] != 3'd0) begin
        hit_valid = 1'b1;
        hit_data = {lanes[2 * beat + 1], lanes[2 * beat]};
      end
    end

    wait (released == crossings_opened);
    repeat (20) @(posedge clk);

    if (drops_counted !== drops_expected || missing_counted !== missing_expected || illegal_counted !== illegal_expected) begin
      $display("ERROR counters %0d %0d %0d (drops, missing ends, illegal), expected %0d %0d %0d",
               drops_counted, missing_counted, illegal_counted, drops_expected, missing_expected, illegal_expected);
      errors = errors + 1;
    end
    if (merges < 20 || third_hits < 10 || crossings_opened < CROSSINGS) begin
      $display("ERROR the stream met only %0d same-word beats, %0d third hits and %0d crossings",
               merges, third_hits, crossings_opened);
      errors = errors + 1;
    end
    $display("%0d beats, %0d crossings, %0d same-word beats, %0d third hits, %0d missing ends, %0d illegal lanes, %0d cycles",
             beat, crossings_opened, merges, third_hits, missing_expected, illegal_expected, cycle);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * PERIOD);
    $display("ERROR watchdog expired with %0d of %0d beats sent and %0d of %0d slots released",
             beat, lane_total / 2, released, crossings_opened);
    $display("TEST FAIL");
    $finish;
  end

endmodule

// The case runner compiles no kit cell, so the scan clock gate is modelled
// here as a latch on the low phase and an AND.
module ksf_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  reg open;

  always @(clk or enable or test_enable) begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
