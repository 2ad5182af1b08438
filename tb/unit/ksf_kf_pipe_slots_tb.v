`timescale 1ns / 1ps

module ksf_kf_pipe_slots_tb;

  parameter MULTS = 6;

  localparam II = (MULTS > 8) ? 2 : (MULTS > 6) ? 3 : 4;
  localparam SLOTS = 12 / II;
  localparam BUFFERS = SLOTS + 2;
  localparam MAX_ROADS = 64;
  localparam LAYER_AT = 188;
  localparam LAYER_BITS = 115;
  localparam KIND_AT = 1338;
  localparam TRACK_AT = 1339;
  localparam BX_AT = TRACK_AT + 86;

  // a road is taken in the read cycle of its layer 1, and a direct record
  // carries rec_valid from the end of cycle 13 of layer 10, nine frames on
  localparam ROUND = 120;
  localparam LATENCY = ROUND + 2;
  localparam WATCHDOG = 400;

  // the second reset falls two cycles after the read cycle of slot 2 and
  // lasts two cycles, as behind the tile's synchronizer. the tags of that
  // slot's idle issue then leave the loop after the slot has taken a road
  localparam SLOT2_OFFSET = (MULTS == 10) ? 4 : 6;
  localparam RESET_FRAME = (SLOT2_OFFSET + 11 + 2) % 12;

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  reg          road_ready;
  reg  [2:0]   road_head;
  reg  [89:0]  road_seed;
  reg  [97:0]  road_init;
  wire         road_take;
  wire         rd_en;
  wire [2:0]   rd_id;
  wire [3:0]   rd_layer;
  wire [2:0]   rd_next_id;
  wire [3:0]   rd_next_layer;
  reg  [114:0] rd_data;
  wire         rec_valid;
  wire         rec_kind;
  wire [95:0]  rec_data;
  reg          rec_ready;

  ksf_kf_pipe #(
    .MULTS (MULTS)
  ) dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .road_ready    (road_ready),
    .road_head     (road_head),
    .road_seed     (road_seed),
    .road_init     (road_init),
    .road_take     (road_take),
    .rd_en         (rd_en),
    .rd_id         (rd_id),
    .rd_layer      (rd_layer),
    .rd_next_id    (rd_next_id),
    .rd_next_layer (rd_next_layer),
    .rd_data       (rd_data),
    .rec_valid     (rec_valid),
    .rec_kind      (rec_kind),
    .rec_data      (rec_data),
    .rec_ready     (rec_ready)
  );

  // vectors
  reg [1439:0] vectors [0:MAX_ROADS];
  reg [1439:0] word;
  string       name;
  string       path;
  string       line;
  integer      file;
  integer      full_roads;
  integer      reset_roads;
  integer      stalled_roads;
  integer      roads;

  // road buffer
  reg [BUFFERS-1:0] used;
  integer           buffer_road [0:BUFFERS-1];
  integer           buffer_layer [0:BUFFERS-1];
  integer           ready_fifo [0:BUFFERS-1];
  integer           ready_count;
  integer           next_road;
  integer           fill_limit;

  // progress
  integer     phase;
  integer     frame;
  integer     cycle;
  integer     last_progress;
  integer     taken;
  integer     take_cycle [0:MAX_ROADS-1];
  reg         record_seen [0:MAX_ROADS-1];
  integer     record_count;
  integer     stall_left;
  integer     seed;
  reg         held_valid;
  reg [96:0]  held_record;
  reg [114:0] noise;
  reg [31:0]  chance;
  integer     road;
  integer     buffer;
  integer     i;

  task fail;
    input [8*64-1:0] message;
    begin
      $display("cycle %0d: %0s", cycle, message);
      $display("TEST FAIL");
      $finish;
    end
  endtask

  always @(posedge core_clk) begin
    if (!rst_n) begin
      frame = 0;
      held_valid = 1'b0;
    end else begin
      cycle = cycle + 1;
      frame = (frame + 1) % 12;
      chance = $random(seed);

      if (rec_valid !== 1'b0 && rec_valid !== 1'b1) begin
        fail("rec_valid unknown");
      end
      if (road_take !== 1'b0 && road_take !== 1'b1 || rd_en !== 1'b0 && rd_en !== 1'b1) begin
        fail("road_take or rd_en unknown");
      end

      // road take
      if (road_take) begin
        if (!road_ready || ready_count == 0) begin
          fail("road_take without road_ready");
        end
        road = buffer_road[ready_fifo[0]];
        if (road != taken) begin
          fail("road taken out of order");
        end
        take_cycle[road] = cycle;
        if (road >= SLOTS && road < full_roads && cycle - take_cycle[road - SLOTS] != ROUND) begin
          $display("road %0d taken %0d cycles after road %0d", road, cycle - take_cycle[road - SLOTS], road - SLOTS);
          fail("slot not restarted in its read cycle");
        end
        for (i = 0; i < BUFFERS - 1; i = i + 1) begin
          ready_fifo[i] = ready_fifo[i+1];
        end
        ready_count = ready_count - 1;
        taken = taken + 1;
        last_progress = cycle;
      end

      // layer read, and other data in every cycle without a read
      if (rd_en) begin
        buffer = rd_id;
        if (buffer >= BUFFERS || !used[buffer] || buffer_road[buffer] >= taken) begin
          fail("read of a road not taken");
        end
        if (rd_layer != buffer_layer[buffer] + 1) begin
          fail("layer read out of order");
        end
        buffer_layer[buffer] = rd_layer;
        word = vectors[buffer_road[buffer] + 1];
        rd_data <= word[LAYER_AT + LAYER_BITS * (rd_layer - 1) +: LAYER_BITS];
        if (rd_layer == 4'd10) begin
          used[buffer] = 1'b0;
        end
      end else begin
        noise = {$random(seed), $random(seed), $random(seed), $random(seed)};

        // idle issues before the reset carry a hit of view 0
        if (phase == 2) begin
          noise[0] = 1'b0;
          noise[1] = 1'b1;
        end
        rd_data <= noise;
      end

      // record
      if (held_valid && (rec_valid !== 1'b1 || {rec_kind, rec_data} !== held_record)) begin
        fail("record changed while held");
      end
      held_valid = rec_valid & ~rec_ready;
      held_record = {rec_kind, rec_data};
      if (rec_valid && rec_ready) begin
        road = -1;
        for (i = 0; i < taken; i = i + 1) begin
          word = vectors[i + 1];
          if (!record_seen[i] && word[BX_AT +: 8] === rec_data[93:86]) begin
            road = i;
          end
        end
        if (road < 0) begin
          fail("record of no road in flight");
        end
        word = vectors[road + 1];
        if (rec_kind !== word[KIND_AT] || rec_data !== word[TRACK_AT +: 96]) begin
          $display("road %0d: got %b %h, expected %b %h", road, rec_kind, rec_data, word[KIND_AT], word[TRACK_AT +: 96]);
          fail("record differs from the model");
        end
        if (road < full_roads + reset_roads && cycle - take_cycle[road] != LATENCY) begin
          $display("road %0d: record %0d cycles after its take", road, cycle - take_cycle[road]);
          fail("record not direct with the port free");
        end
        record_seen[road] = 1'b1;
        record_count = record_count + 1;
        last_progress = cycle;
      end

      // the link lowers rec_ready only in the cycle after it took a record
      if (phase < 4 || (rec_ready && !rec_valid)) begin
        rec_ready <= 1'b1;
      end else if (stall_left > 0) begin
        stall_left = stall_left - 1;
        rec_ready <= 1'b0;
      end else if (rec_ready && chance[3:2] == 2'd0) begin
        stall_left = 90 + chance[10:4];
        rec_ready <= 1'b0;
      end else begin
        rec_ready <= chance[13:11] != 3'd0;
      end

      // fill a free buffer with the next road
      if (next_road < fill_limit && (phase < 4 || chance[16:14] == 3'd0)) begin
        buffer = -1;
        for (i = BUFFERS - 1; i >= 0; i = i - 1) begin
          if (!used[i]) begin
            buffer = i;
          end
        end
        if (buffer >= 0) begin
          used[buffer] = 1'b1;
          buffer_road[buffer] = next_road;
          buffer_layer[buffer] = 0;
          ready_fifo[ready_count] = buffer;
          ready_count = ready_count + 1;
          next_road = next_road + 1;
        end
      end

      road_ready <= (ready_count != 0);
      road_head <= ready_fifo[0];
      word = vectors[buffer_road[ready_fifo[0]] + 1];
      road_seed <= word[89:0];
      road_init <= word[187:90];

      if (cycle - last_progress > WATCHDOG) begin
        $display("%0d of %0d records, %0d roads taken", record_count, roads, taken);
        fail("no progress");
      end
    end
  end

  initial begin
    phase = 1;
    frame = 0;
    cycle = 0;
    last_progress = 0;
    taken = 0;
    record_count = 0;
    next_road = 0;
    fill_limit = 0;
    ready_count = 0;
    used = {BUFFERS{1'b0}};
    stall_left = 0;
    seed = 15;
    held_valid = 1'b0;
    held_record = 97'd0;
    road_ready = 1'b0;
    road_head = 3'd0;
    road_seed = 90'd0;
    road_init = 98'd0;
    rd_data = 115'd0;
    rec_ready = 1'b1;
    for (i = 0; i < BUFFERS; i = i + 1) begin
      buffer_road[i] = 0;
      buffer_layer[i] = 0;
      ready_fifo[i] = 0;
    end
    for (i = 0; i < MAX_ROADS; i = i + 1) begin
      record_seen[i] = 1'b0;
      take_cycle[i] = 0;
    end

    // the vectors are named from the root of the repository that holds the bench
    if (!$value$plusargs("vectors=%s", name)) begin
      name = "tests/cases/mutants/kf_slots/roads.hex";
    end
    path = `__FILE__;
    for (i = path.len() - 8; i >= 0; i = i - 1) begin
      if (path.substr(i, i + 7) == "tb/unit/") begin
        path = {path.substr(0, i - 1), name};
        i = -1;
      end
    end
    if (!$value$plusargs("full=%d", full_roads)) begin
      full_roads = 3 * SLOTS;
    end
    if (!$value$plusargs("reset=%d", reset_roads)) begin
      reset_roads = SLOTS;
    end
    if (!$value$plusargs("stalled=%d", stalled_roads)) begin
      stalled_roads = 15;
    end
    roads = full_roads + reset_roads + stalled_roads;
    for (i = 0; i <= MAX_ROADS; i = i + 1) begin
      vectors[i] = 1440'd0;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("no vectors in %0s", path);
      $display("TEST FAIL");
      $finish;
    end
    i = $fgets(line, file);
    i = $fscanf(file, "%h", vectors[0]);
    if (i != 1 || vectors[0] < roads || roads > MAX_ROADS) begin
      $display("%0d roads in %0s, %0d asked", vectors[0], path, roads);
      $display("TEST FAIL");
      $finish;
    end
    for (road = 1; road <= roads; road = road + 1) begin
      if ($fscanf(file, "%h", vectors[road]) != 1) begin
        $display("road %0d unread in %0s", road - 1, path);
        $display("TEST FAIL");
        $finish;
      end
    end
    $fclose(file);
    $display("MULTS %0d, %0s: %0d roads at full rate, %0d after a reset, %0d with record stalls",
             MULTS, name, full_roads, reset_roads, stalled_roads);

    // the pipeline tags have no reset and fill from the reset values of the
    // read request, so the clock runs through a reset of more than 13 cycles
    repeat (16) @(posedge core_clk);
    #1 rst_n = 1'b1;

    fill_limit = full_roads;
    wait (record_count == full_roads);

    if (reset_roads > 0) begin
      phase = 2;
      repeat (24) @(posedge core_clk);
      #1;
      while (frame != RESET_FRAME) begin
        @(posedge core_clk);
        #1;
      end
      if (used != {BUFFERS{1'b0}} || rec_valid !== 1'b0) begin
        fail("roads in flight at the reset");
      end
      rst_n = 1'b0;
      repeat (2) @(posedge core_clk);
      #1 rst_n = 1'b1;
      last_progress = cycle;
      phase = 3;
      fill_limit = full_roads + reset_roads;
      wait (record_count == full_roads + reset_roads);
    end

    phase = 4;
    fill_limit = roads;
    wait (record_count == roads);
    repeat (30) @(posedge core_clk);
    if (rec_valid !== 1'b0) begin
      fail("record without a road");
    end
    $display("%0d records in %0d cycles", record_count, cycle);
    $display("TEST PASS");
    $finish;
  end

endmodule

module ksf_kf_pipe_slots_mults10_tb;

  ksf_kf_pipe_slots_tb #(
    .MULTS (10)
  ) bench ();

endmodule

// the case runner compiles files of the repository only, so the latch clock
// gate that rtl/ksf_clock_gate.v takes from the kit is modelled here
module ksf_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire test_enable,
  output wire gated_clk
);

  reg open;

  always @* begin
    if (!clk) begin
      open = enable | test_enable;
    end
  end

  assign gated_clk = clk & open;

endmodule
