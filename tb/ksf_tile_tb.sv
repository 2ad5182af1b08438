`timescale 1ns/1ps

module ksf_tile_tb;

  // the tile's default MULTS of 6 gives two lanes, three slots and five road buffers
  localparam integer LANES = 2;
  localparam integer SLOTS = 3;
  localparam integer BUFFERS = SLOTS + 2;
  localparam integer ROAD_DEPTH = 1024;
  localparam integer WORD_BITS = 1636;
  localparam integer RECORD_AT = 1536;
  localparam integer KIND_AT = 1632;
  localparam integer FENCE_AT = 1633;
  localparam integer RESET_AT = 1634;
  localparam integer PULSE_AT = 1635;
  localparam integer READY_CYCLES = 4;
  localparam integer RESET_CYCLES = 12;
  localparam integer HOLD_CYCLES = 300;
  localparam integer QUIET_CYCLES = 300;
  localparam integer PROGRESS_TIMEOUT = 5000;
  localparam integer RATE_FIRST = 21;
  localparam integer RATE_LAST = 99;
  localparam integer RATE_ROADS = 120;
  localparam integer ALIGN_CYCLES = 234;
  localparam integer PULSE_CYCLES = 115;

  // east traffic
  localparam integer EAST_QUIET = 0;
  localparam integer EAST_LIGHT = 1;
  localparam integer EAST_PATTERNS = 2;
  localparam integer EAST_BLOCK = 3;

  real core_period;
  reg core_clk;
  reg core_rst_n;
  reg test_mode;

  reg  [LANES-1:0]     down_in_valid;
  reg  [128*LANES-1:0] down_in_data;
  wire [LANES-1:0]     down_out_valid;
  wire [128*LANES-1:0] down_out_data;
  reg                  up_in_valid;
  reg                  up_in_kind;
  reg  [1:0]           up_in_hop;
  reg  [3:0]           up_in_free;
  reg  [3:0]           up_in_ready;
  reg  [95:0]          up_in_data;
  wire                 up_out_valid;
  wire                 up_out_kind;
  wire [1:0]           up_out_hop;
  wire [3:0]           up_out_free;
  wire [3:0]           up_out_ready;
  wire [95:0]          up_out_data;
  wire [5:0]           scan_out;

  ksf_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out),
    .down_in_valid  (down_in_valid),
    .down_in_data   (down_in_data),
    .down_out_valid (down_out_valid),
    .down_out_data  (down_out_data),
    .up_in_valid    (up_in_valid),
    .up_in_kind     (up_in_kind),
    .up_in_hop      (up_in_hop),
    .up_in_free     (up_in_free),
    .up_in_ready    (up_in_ready),
    .up_in_data     (up_in_data),
    .up_out_valid   (up_out_valid),
    .up_out_kind    (up_out_kind),
    .up_out_hop     (up_out_hop),
    .up_out_free    (up_out_free),
    .up_out_ready   (up_out_ready),
    .up_out_data    (up_out_data)
  );

  // case data, entry 0 is the count line
  string test_name;
  string case_dir;
  reg [WORD_BITS-1:0] road_mem [0:ROAD_DEPTH];
  integer road_total;

  // inputs of the last edge, for the outputs of the next
  reg                  last_down_valid [0:LANES-1];
  reg [127:0]          last_down_lane [0:LANES-1];
  reg                  last_up_valid;
  reg                  last_up_kind;
  reg [1:0]            last_up_hop;
  reg [3:0]            last_up_free;
  reg [3:0]            last_up_ready;
  reg [95:0]           last_up_data;

  // scoreboard
  int unsigned outstanding [bit [94:0]];
  int unsigned lost [bit [94:0]];
  integer outstanding_total;
  integer credit;
  bit tile_ready;
  integer cycles_since_release;
  bit checks_on;

  // road sender
  integer road_next;
  integer beat_next;
  bit orphan;
  reg [WORD_BITS-1:0] road_word;
  integer hold_left;
  integer reset_left;
  bit reset_request;
  bit release_request;
  bit reset_done_for_next;
  bit reset_cut;
  integer resets;
  integer reset_marks;
  bit first_after_reset;
  integer send_percent;

  // reset pulse in test mode
  integer pulse_road;
  bit pulse_phase;
  integer pulse_wait;
  longint pulse_target;
  bit pulse_request;
  integer pulses;
  integer pulse_marks;

  // east traffic
  integer east_mode;
  integer segment_kind;
  integer segment_left;
  integer gap_left;
  integer open_cycles;
  integer aligned_segments;
  longint aligned_target;
  longint own_record_cycle;

  // counts
  integer errors;
  longint cycle;
  longint last_progress_cycle;
  integer roads_sent;
  integer records;
  integer lost_records;
  integer tracks;
  integer drops;
  integer forwarded_records;
  integer forwarded_lanes;
  integer dropped_in_reset;
  integer own_free_pulses;
  integer east_while_due;
  longint rate_first_cycle;
  longint rate_last_cycle;
  bit [31:0] random_state;

  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 25) begin
      $display("BENCH FAIL at %0.1f ns (cycle %0d): %s", $realtime, cycle, message);
    end
  endtask

  task automatic finish_run;
    $display("roads %0d sent, records %0d (%0d tracks, %0d drops), %0d lost in %0d resets and %0d pulses, %0d forwarded records, %0d forwarded lanes, %0d inputs dropped in reset, %0d free pulses, %0d east records passed while records were due, %0d aligned free cycles",
             roads_sent, records, tracks, drops, lost_records, resets, pulses, forwarded_records, forwarded_lanes, dropped_in_reset,
             own_free_pulses, east_while_due, aligned_segments);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
    #1;
  endtask

  task automatic abort_run(input string message);
    fail(message);
    finish_run();
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  function automatic [31:0] random_word;
    random_word = {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  function automatic [127:0] random_lane;
    random_lane = {random_word(), random_word(), random_word(), random_word()};
  endfunction

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 7.5;
    end
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // case file
  function automatic integer count_entries(input string path);
    integer fd;
    integer lines;
    string line;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return -1;
    end
    lines = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0) begin
        break;
      end
      if (line.len() > 1 && line.substr(0, 1) != "//") begin
        lines = lines + 1;
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic load_case;
    string path;
    integer entries;
    integer index;
    path = {case_dir, "/", test_name, "/roads.hex"};
    entries = count_entries(path);
    if (entries < 0) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    if (entries == 0) begin
      abort_run($sformatf("case file %s has no count line", path));
    end
    $readmemh(path, road_mem);
    road_total = integer'(road_mem[0][31:0]);
    if (road_total != entries - 1) begin
      abort_run($sformatf("case file %s: count line says %0d roads, the file holds %0d", path, road_total, entries - 1));
    end
    if (road_total == 0 || road_total > ROAD_DEPTH) begin
      abort_run($sformatf("case file %s: %0d roads, the bench takes 1 to %0d", path, road_total, ROAD_DEPTH));
    end
    for (index = 1; index <= road_total; index++) begin
      if (road_mem[index][RECORD_AT+94 +: 2] != 2'b00) begin
        abort_run($sformatf("road %0d of %s has bits [95:94] of its record set", index, path));
      end
      reset_marks = reset_marks + road_mem[index][RESET_AT];
      pulse_marks = pulse_marks + road_mem[index][PULSE_AT];
    end
    $display("case %s: %0d roads", path, road_total);
  endtask

  function automatic bit [94:0] record_key(input bit kind, input [95:0] data);
    return {kind, data[93:0]};
  endfunction

  function automatic bit [94:0] road_key(input [WORD_BITS-1:0] word);
    return {word[KIND_AT], word[RECORD_AT +: 94]};
  endfunction

  // reset: the tile forgets every road, and the records still due are lost
  task automatic forget_roads;
    foreach (outstanding[key]) begin
      if (outstanding[key] != 0) begin
        lost[key] = 1;
        lost_records = lost_records + outstanding[key];
      end
    end
    outstanding.delete();
    outstanding_total = 0;
    credit = 0;
    tile_ready = 1'b0;
    beat_next = -1;
    orphan = 1'b0;
  endtask

  // own record: exactly one per road sent
  task automatic receive_record;
    bit [94:0] key;
    key = record_key(up_out_kind, up_out_data);
    if (up_out_hop !== 2'd0) begin
      fail($sformatf("own record with hop count %0d", up_out_hop));
    end
    if (up_out_data[95:94] !== 2'b00) begin
      fail($sformatf("own record with bits [95:94] = %b", up_out_data[95:94]));
    end
    if (outstanding.exists(key) && outstanding[key] > 0) begin
      outstanding[key] = outstanding[key] - 1;
      outstanding_total = outstanding_total - 1;
      records = records + 1;
      own_record_cycle = cycle;
      if (up_out_kind) begin
        drops = drops + 1;
      end else begin
        tracks = tracks + 1;
      end
      if (records == RATE_FIRST) begin
        rate_first_cycle = cycle;
      end
      if (records == RATE_LAST) begin
        rate_last_cycle = cycle;
      end
      last_progress_cycle = cycle;
    end else if (lost.exists(key)) begin
      fail($sformatf("record %0d %h of a road lost in a reset", up_out_kind, up_out_data));
    end else begin
      fail($sformatf("record %0d %h matches no road in the tile", up_out_kind, up_out_data));
    end
  endtask

  // outputs of the last edge against the inputs of that edge
  task automatic check_outputs;
    integer lane;
    bit [127:0] expected;

    if (core_rst_n !== 1'b1 || up_out_ready[0] !== 1'b1) begin
      if (up_out_valid !== 1'b0 || up_out_ready !== 4'd0 || up_out_free !== 4'd0 || down_out_valid !== {LANES{1'b0}}) begin
        fail($sformatf("tile in reset drives up valid %b, ready %b, free %b, down valid %b", up_out_valid, up_out_ready,
                       up_out_free, down_out_valid));
      end
      if (core_rst_n === 1'b1) begin
        if (tile_ready) begin
          fail("ready bit fell without a reset");
          forget_roads();
        end
        cycles_since_release = cycles_since_release + 1;
        if (cycles_since_release > READY_CYCLES) begin
          abort_run($sformatf("ready bit still low %0d cycles after the reset", cycles_since_release));
        end
      end
      if (last_up_valid || last_down_valid[0] || last_down_valid[1]) begin
        dropped_in_reset = dropped_in_reset + 1;
      end
      return;
    end

    if (!tile_ready) begin
      tile_ready = 1'b1;
      credit = BUFFERS;
      $display("ready bit seen at cycle %0d, %0d cycles after the reset", cycle, cycles_since_release);
    end

    // ready and free fields shift one place, own bit at place 0
    if (up_out_ready !== {last_up_ready[2:0], 1'b1}) begin
      fail($sformatf("up_out_ready %b after up_in_ready %b", up_out_ready, last_up_ready));
    end
    if (up_out_free[3:1] !== last_up_free[2:0]) begin
      fail($sformatf("up_out_free %b after up_in_free %b", up_out_free, last_up_free));
    end
    if (up_out_free[0] === 1'b1) begin
      own_free_pulses = own_free_pulses + 1;
      if (credit >= BUFFERS) begin
        fail("free pulse while every road buffer is free");
      end else begin
        credit = credit + 1;
      end
    end

    // records from the east pass first, with the hop count raised
    if (last_up_valid) begin
      forwarded_records = forwarded_records + 1;
      if (up_out_valid !== 1'b1 || up_out_kind !== last_up_kind || up_out_hop !== last_up_hop + 2'd1 ||
          up_out_data !== {2'b00, last_up_data[93:0]}) begin
        fail($sformatf("east record %0d hop %0d %h left as valid %b kind %b hop %0d %h", last_up_kind, last_up_hop,
                       last_up_data, up_out_valid, up_out_kind, up_out_hop, up_out_data));
      end
      if (outstanding_total > 0) begin
        east_while_due = east_while_due + 1;
      end
    end else if (up_out_valid === 1'b1) begin
      receive_record();
    end

    // lanes for other tiles pass with the hop count lowered, this tile's are taken
    for (lane = 0; lane < LANES; lane++) begin
      if (last_down_valid[lane] && last_down_lane[lane][1:0] != 2'd0) begin
        forwarded_lanes = forwarded_lanes + 1;
        expected = {last_down_lane[lane][127:2], last_down_lane[lane][1:0] - 2'd1};
        if (down_out_valid[lane] !== 1'b1 || down_out_data[128*lane +: 128] !== expected) begin
          fail($sformatf("lane %0d %h left as valid %b %h", lane, last_down_lane[lane], down_out_valid[lane],
                         down_out_data[128*lane +: 128]));
        end
      end else if (down_out_valid[lane] !== 1'b0) begin
        fail($sformatf("down_out_valid[%0d] high after valid %b hop %0d", lane, last_down_valid[lane],
                       last_down_lane[lane][1:0]));
      end
    end
  endtask

  // east traffic: whole segments of records, gaps and silence
  function automatic void next_segment;
    segment_kind = random_below(8);
    case (segment_kind)
      0: segment_left = 50 + random_below(350);
      1: segment_left = 300;
      2: segment_left = 200;
      3: segment_left = 1 + random_below(60);
      4: segment_left = 800;
      default: begin
        segment_left = 1000;
        aligned_target = 0;
        open_cycles = 0;
      end
    endcase
    gap_left = next_gap();
  endfunction

  // A slot that finished with the link open finishes again 120 and 240
  // cycles later. Holding the link from its record on fills the queue with
  // the other slots' records and keeps them in their banks, and a single
  // free cycle just before the second finish frees the record register in
  // the cycle in which that slot finishes, beside records waiting in the
  // banks. ALIGN_CYCLES counts from the record at the port to that free
  // cycle, five cycles after the finish, which is the latency of a direct
  // record through the link.
  function automatic bit aligned_valid;
    if (aligned_target == 0) begin
      if (own_record_cycle == cycle && open_cycles > 130) begin
        aligned_target = cycle + ALIGN_CYCLES;
        aligned_segments = aligned_segments + 1;
        segment_left = ALIGN_CYCLES + 40;
        return 1'b1;
      end
      open_cycles = open_cycles + 1;
      return 1'b0;
    end
    return cycle != aligned_target;
  endfunction

  // short gaps drain the link queue a record at a time, long ones let
  // slots finish while others wait in their banks
  function automatic integer next_gap;
    if (segment_kind == 4) begin
      return 30 + random_below(90);
    end
    return 2 + random_below(40);
  endfunction

  function automatic bit east_valid;
    case (east_mode)
      EAST_LIGHT: return random_below(100) < 25;
      EAST_BLOCK: return 1'b1;
      EAST_PATTERNS: begin
        if (segment_left <= 0) begin
          next_segment();
        end
        segment_left = segment_left - 1;
        case (segment_kind)
          0: return 1'b1;
          1, 4: begin
            gap_left = gap_left - 1;
            if (gap_left <= 0) begin
              gap_left = next_gap();
              return 1'b0;
            end
            return 1'b1;
          end
          2: return random_below(100) < 70;
          3: return 1'b0;
          default: return aligned_valid();
        endcase
      end
      default: return 1'b0;
    endcase
  endfunction

  task automatic drive_east;
    up_in_valid <= 1'b0;
    up_in_kind <= 1'(random_below(2));
    up_in_hop <= 2'(random_below(3));
    up_in_data <= {random_word(), random_word(), random_word()};
    up_in_free <= {1'(random_below(8) == 0), 1'(random_below(8) == 0), 1'(random_below(8) == 0), 1'(random_below(8) == 0)};
    if (random_below(64) == 0) begin
      up_in_ready <= 4'(random_below(16));
    end
    if (east_valid()) begin
      up_in_valid <= 1'b1;
    end
  endtask

  // lanes that are not a road beat: other tiles' lanes, or garbage on an invalid lane
  task automatic drive_other_lanes(input integer percent);
    integer lane;
    reg [127:0] data;
    for (lane = 0; lane < LANES; lane++) begin
      data = random_lane();
      if (random_below(100) < percent) begin
        data[1:0] = 2'(1 + random_below(3));
        down_in_valid[lane] <= 1'b1;
      end else begin
        down_in_valid[lane] <= 1'b0;
      end
      down_in_data[128*lane +: 128] <= data;
    end
  endtask

  task automatic drive_road_beat;
    down_in_valid <= {LANES{1'b1}};
    down_in_data <= road_word[256*beat_next +: 256];
    beat_next = beat_next + 1;
    if (beat_next == 6) begin
      beat_next = -1;
      if (!orphan) begin
        if (outstanding.exists(road_key(road_word))) begin
          outstanding[road_key(road_word)] = outstanding[road_key(road_word)] + 1;
        end else begin
          outstanding[road_key(road_word)] = 1;
        end
        outstanding_total = outstanding_total + 1;
        roads_sent = roads_sent + 1;
        road_next = road_next + 1;
        last_progress_cycle = cycle;
        reset_done_for_next = 1'b0;
      end
      orphan = 1'b0;
    end
  endtask

  task automatic start_road;
    road_word = road_mem[road_next];
    beat_next = 0;
    orphan = 1'b0;
    credit = credit - 1;
    drive_road_beat();
  endtask

  // Before a road marked for a reset the east traffic holds every record
  // of the tile, so that slots finish into their banks behind a full link
  // queue. The reset then cuts that road after its third beat, or comes
  // at once when no road buffer is free. The first
  // reset is followed in its first cycle by that road's beats, which the
  // tile in reset must not take, and the second by lanes for other tiles,
  // which it must not pass on. The road is sent again once the ready bit
  // is seen.
  task automatic drive_inputs;
    bit marked;
    bit fenced;
    drive_east();

    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      drive_other_lanes(50);
      if (reset_left == 0) begin
        release_request = 1'b1;
      end
      return;
    end

    if (release_request) begin
      drive_other_lanes(0);
      return;
    end

    if (first_after_reset && core_rst_n === 1'b1 && !tile_ready) begin
      first_after_reset = 1'b0;
      if (resets == 1) begin
        road_word = road_mem[road_next];
        beat_next = 0;
        orphan = 1'b1;
        drive_road_beat();
      end else begin
        drive_other_lanes(100);
      end
      return;
    end

    if (beat_next >= 0) begin
      drive_road_beat();
      if (beat_next == 3 && road_mem[road_next][RESET_AT] && !reset_done_for_next && !orphan) begin
        reset_request = 1'b1;
        reset_done_for_next = 1'b1;
        reset_cut = 1'b1;
        beat_next = -1;
      end
      return;
    end

    drive_other_lanes(0);
    if (!tile_ready || core_rst_n !== 1'b1 || road_next > road_total) begin
      if (random_below(100) < 20) begin
        drive_other_lanes(60);
      end
      return;
    end

    // Test mode takes the pin reset straight to every register, so a pulse
    // between two edges must clear each one. The pulse comes in the cycle
    // after a slot's finish, when its direct record is decided but not yet
    // built: the first record after 130 cycles of an open link left
    // directly, and the same slot finishes again 120 cycles after it.
    if (road_mem[road_next][PULSE_AT] && road_next != pulse_road) begin
      pulse_road = road_next;
      pulse_phase = 1'b1;
      pulse_wait = 0;
      pulse_target = 0;
      test_mode <= 1'b1;
      east_mode = EAST_QUIET;
    end

    marked = road_mem[road_next][RESET_AT] && !reset_done_for_next;
    fenced = road_mem[road_next][FENCE_AT] && (outstanding_total != 0 || credit != BUFFERS);
    if (marked && hold_left < 0) begin
      hold_left = HOLD_CYCLES;
      east_mode = EAST_BLOCK;
    end
    if (hold_left > 0) begin
      hold_left = hold_left - 1;
      return;
    end
    if (marked && hold_left == 0 && credit == 0) begin
      hold_left = -1;
      reset_request = 1'b1;
      reset_done_for_next = 1'b1;
      reset_cut = 1'b0;
      return;
    end

    if (credit > 0 && !fenced && (reset_done_for_next || random_below(100) < send_percent)) begin
      hold_left = -1;
      start_road();
    end else if (random_below(100) < 20) begin
      drive_other_lanes(60);
    end
  endtask

  // resets are asserted and released 1.3 ns after a rising edge, so the
  // next falling edge sees an asynchronous assertion before any edge
  always @(posedge core_clk) begin
    if (reset_request) begin
      reset_request = 1'b0;
      #(1.3);
      core_rst_n = 1'b0;
      resets = resets + 1;
      forget_roads();
      $display("core reset %0d at cycle %0d after %0d roads, %0s", resets, cycle, roads_sent,
               reset_cut ? "cutting a road after three beats" : "with every road buffer in use");
    end else if (pulse_request) begin
      pulse_request = 1'b0;
      #(0.5);
      core_rst_n = 1'b0;
      forget_roads();
      #(1.5);
      core_rst_n = 1'b1;
      cycles_since_release = 0;
      pulses = pulses + 1;
      east_mode = EAST_PATTERNS;
      $display("core reset pulse %0d in test mode at cycle %0d after %0d roads", pulses, cycle, roads_sent);
    end else if (release_request) begin
      release_request = 1'b0;
      #(1.3);
      core_rst_n = 1'b1;
      cycles_since_release = 0;
      first_after_reset = (resets > 0);
      if (east_mode == EAST_BLOCK) begin
        east_mode = EAST_PATTERNS;
      end
    end
  end

  always @(negedge core_clk) begin
    cycle = cycle + 1;
    if (checks_on) begin
      check_outputs();
      if (core_rst_n !== 1'b1 && reset_left == 0 && !release_request) begin
        reset_left = RESET_CYCLES;
      end

      // stream phases
      if (test_name == "tile_stream" && roads_sent >= RATE_ROADS) begin
        east_mode = EAST_LIGHT;
        send_percent = 70;
      end

      if (pulse_phase) begin
        pulse_wait = pulse_wait + 1;
        if (pulse_target == 0 && own_record_cycle == cycle && pulse_wait > 130) begin
          pulse_target = cycle + PULSE_CYCLES;
        end
        if (pulse_target != 0 && cycle == pulse_target) begin
          pulse_request = 1'b1;
          pulse_phase = 1'b0;
        end
      end

      if (cycle - last_progress_cycle > PROGRESS_TIMEOUT) begin
        abort_run($sformatf("no road or record for %0d cycles: %0d of %0d roads sent, %0d records due, credit %0d, ready %b",
                            PROGRESS_TIMEOUT, roads_sent, road_total, outstanding_total, credit, tile_ready));
      end
      drive_inputs();
    end
  end

  // inputs as the tile samples them, for the checks at the next falling edge
  always @(posedge core_clk) begin
    integer lane;
    for (lane = 0; lane < LANES; lane++) begin
      last_down_valid[lane] = down_in_valid[lane];
      last_down_lane[lane] = down_in_data[128*lane +: 128];
    end
    last_up_valid = up_in_valid;
    last_up_kind = up_in_kind;
    last_up_hop = up_in_hop;
    last_up_free = up_in_free;
    last_up_ready = up_in_ready;
    last_up_data = up_in_data;
  end

  task automatic watchdog(input longint cycles);
    #(1.0);
    #(real'(cycles) * core_period);
    abort_run($sformatf("watchdog expired after %0d cycles", cycles));
  endtask

  initial begin
    longint watchdog_cycles;
    integer seed;

    errors = 0;
    cycle = 0;
    checks_on = 1'b0;
    core_rst_n = 1'b1;
    down_in_valid = {LANES{1'b0}};
    down_in_data = {(128*LANES){1'b0}};
    up_in_valid = 1'b0;
    up_in_kind = 1'b0;
    up_in_hop = 2'd0;
    up_in_free = 4'd0;
    up_in_ready = 4'd0;
    up_in_data = 96'd0;
    outstanding_total = 0;
    credit = 0;
    tile_ready = 1'b0;
    cycles_since_release = 0;
    road_next = 1;
    beat_next = -1;
    orphan = 1'b0;
    hold_left = -1;
    reset_left = 0;
    reset_request = 1'b0;
    release_request = 1'b0;
    reset_done_for_next = 1'b0;
    reset_cut = 1'b0;
    resets = 0;
    reset_marks = 0;
    first_after_reset = 1'b0;
    pulse_road = 0;
    pulse_phase = 1'b0;
    pulse_wait = 0;
    pulse_target = 0;
    pulse_request = 1'b0;
    pulses = 0;
    pulse_marks = 0;
    test_mode = 1'b0;
    send_percent = 100;
    east_mode = EAST_QUIET;
    segment_kind = 3;
    segment_left = 0;
    gap_left = 0;
    open_cycles = 0;
    aligned_segments = 0;
    aligned_target = 0;
    own_record_cycle = 0;
    last_progress_cycle = 0;
    roads_sent = 0;
    records = 0;
    lost_records = 0;
    tracks = 0;
    drops = 0;
    forwarded_records = 0;
    forwarded_lanes = 0;
    dropped_in_reset = 0;
    own_free_pulses = 0;
    east_while_due = 0;
    rate_first_cycle = 0;
    rate_last_cycle = 0;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "tile_stream";
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h6A09_E667 ^ seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    case (test_name)
      "tile_stream": east_mode = EAST_QUIET;
      "tile_backpressure": begin
        east_mode = EAST_PATTERNS;
        send_percent = 80;
      end
      "tile_core_reset": begin
        east_mode = EAST_PATTERNS;
        send_percent = 80;
      end
      "tile_hit_groups": begin
        east_mode = EAST_LIGHT;
        send_percent = 90;
      end
      "tile_commit": begin
        east_mode = EAST_PATTERNS;
        send_percent = 80;
      end
      default: abort_run($sformatf("unknown test %s", test_name));
    endcase

    load_case();
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) begin
      watchdog_cycles = 20000 + 150 * road_total;
    end
    fork
      watchdog(watchdog_cycles);
    join_none

    // the reset starts released so that the synchronizer shifts in ones,
    // then falls, which gives every asynchronous reset an edge
    repeat (4) @(posedge core_clk);
    #(1.3);
    core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    checks_on = 1'b1;
    reset_left = 1;
    last_progress_cycle = cycle;

    wait (road_next > road_total && beat_next < 0 && outstanding_total == 0);
    east_mode = EAST_QUIET;
    repeat (QUIET_CYCLES) @(negedge core_clk);
    if (credit != BUFFERS) begin
      fail($sformatf("%0d of %0d road buffers free at the end", credit, BUFFERS));
    end

    if (test_name == "tile_stream") begin
      if (rate_last_cycle == 0) begin
        fail("the rate cannot be measured: too few records");
      end else begin
        $display("FIGURE tile_cycles_per_road %0.2f", real'(rate_last_cycle - rate_first_cycle) / real'(RATE_LAST - RATE_FIRST));
        if (rate_last_cycle - rate_first_cycle > (RATE_LAST - RATE_FIRST) * (120 / SLOTS)) begin
          fail($sformatf("records %0d to %0d took %0d cycles, more than %0d a road", RATE_FIRST, RATE_LAST,
                         rate_last_cycle - rate_first_cycle, 120 / SLOTS));
        end
      end
    end
    if (resets != reset_marks || pulses != pulse_marks) begin
      fail($sformatf("%0d core resets and %0d pulses, the case marks %0d and %0d", resets, pulses, reset_marks,
                     pulse_marks));
    end
    finish_run();
  end

endmodule
