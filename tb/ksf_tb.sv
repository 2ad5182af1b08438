`timescale 1ns/1ps

module ksf_tb;

  localparam [31:0] ID_VALUE = 32'h4B534601;
  localparam integer CONFIG_DEPTH = 4096;
  localparam integer HIT_DEPTH = 65536;
  localparam integer TRACK_DEPTH = 16384;
  localparam integer APB_TIMEOUT = 2000;
  localparam longint PROGRESS_TIMEOUT = 30000;
  localparam integer QUIET_CYCLES = 1500;
  localparam integer SUSTAINED_MARGIN = 100;
  localparam longint STALL_LOW_CYCLES = 4000;
  localparam longint STALL_TOGGLE_CYCLES = 3000;
  localparam integer RING_FULL_CYCLES = 500;
  localparam integer SEED_QUEUE_DEPTH = 256;
  localparam integer RECORD_LEAD_CYCLES = 8;
  localparam integer EPOCH_DEPTH = 64;
  localparam integer CHANGE_CHUNKS = 13;
  localparam integer CHANGE_TAIL = 8;
  localparam integer ALL_OFF_HIT_PERCENT = 30;
  localparam integer RESET_HIT_PERCENT = 40;
  localparam integer NO_DISPATCH_CYCLES = 4000;
  localparam real RATE_MARGIN = 1.01;
  localparam integer STRICT_TRACKS_PER_TILE = 4;

  localparam [11:0] ADDR_ID = 12'h000;
  localparam [11:0] ADDR_CTRL = 12'h004;
  localparam [11:0] ADDR_STATUS = 12'h008;
  localparam [11:0] ADDR_TILE_OFF = 12'h00C;
  localparam [11:0] ADDR_HIT_DROPS = 12'h010;
  localparam [11:0] ADDR_SEEDS = 12'h01C;
  localparam [11:0] ADDR_TRACKS = 12'h020;
  localparam [11:0] ADDR_DROPS = 12'h024;
  localparam [11:0] ADDR_WINDOW = 12'h040;

  // clocks and resets
  real core_period;
  real apb_period;
  real apb_stretch;
  realtime apb_rise_time;
  reg core_clk;
  reg apb_clk;
  reg core_rst_n;
  reg apb_rst_n;
  reg test_mode;

  // ports
  reg apb_sel;
  reg apb_enable;
  reg apb_write;
  reg [11:0] apb_addr;
  reg [31:0] apb_wdata;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  reg hit_valid;
  wire hit_ready;
  reg [63:0] hit_data;
  wire trk_valid;
  reg trk_ready;
  wire [95:0] trk_data;
  wire [33:0] scan_out;

  ksf_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .apb_clk    (apb_clk),
    .apb_rst_n  (apb_rst_n),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .trk_valid  (trk_valid),
    .trk_ready  (trk_ready),
    .trk_data   (trk_data),
    .scan_en    (1'b0),
    .test_mode  (test_mode),
    .scan_in    (34'd0),
    .scan_out   (scan_out)
  );

  // case data, entry 0 of each array is the count line
  string test_name;
  string case_dir;
  reg [43:0] config_mem [0:CONFIG_DEPTH];
  reg [43:0] config_b_mem [0:CONFIG_DEPTH];
  reg [63:0] hit_mem [0:HIT_DEPTH];
  reg [95:0] track_mem [0:TRACK_DEPTH];
  reg [95:0] track_b_mem [0:TRACK_DEPTH];
  reg [31:0] count_mem [0:6];
  reg [31:0] close_mem [0:TRACK_DEPTH];
  reg [31:0] close_b_mem [0:TRACK_DEPTH];
  string case_name;
  bit closes_loaded;
  integer config_total;
  integer config_b_total;
  integer hit_total;
  integer track_total;
  integer track_b_total;

  // scoreboard
  int unsigned expected_left [bit [95:0]];
  int unsigned expected_b_left [bit [95:0]];
  bit sorting_by_set;
  int unsigned received_by_set [bit [95:0]];
  bit [31:0] staged_shadow [bit [11:0]];
  integer track_phase;
  integer tracks_received;
  integer tracks_a;
  integer tracks_b;
  reg [3:0] tiles_seen;
  longint first_track_cycle;
  integer first_track_tile;
  bit tracks_lost;

  // Tile windows. The road of a track is chosen after the beat that closes
  // its crossing is taken and before the track leaves, and a TILE_OFF value
  // holds from the start of the bench's write to the apb_ready of the next
  // write (for a write cut by an APB reset, of the write after it). Field
  // [95:94] must name a tile in service under some value that may have held
  // in that window. The window is built from port events only, so the check
  // also runs on a netlist.
  longint beat_cycle [0:HIT_DEPTH];
  int unsigned close_of [bit [95:0]];
  reg [3:0] epoch_mask [0:EPOCH_DEPTH - 1];
  longint epoch_from [0:EPOCH_DEPTH - 1];
  longint epoch_until [0:EPOCH_DEPTH - 1];
  reg [3:0] epoch_seen [0:EPOCH_DEPTH - 1];
  integer epoch_strict [0:EPOCH_DEPTH - 1];
  integer epoch_late [0:EPOCH_DEPTH - 1];
  integer epoch_total;
  integer tracks_strict;
  integer tracks_spanning;

  // The commit completes after the last read that shows it pending, and then
  // no road is in flight. A track that leaves 64 cycles after the final read
  // was therefore chosen after that last pending read began, because the
  // collector queue drains well within that time with trk_ready high.
  longint fence_choice;
  longint fence_arrival;
  bit measure_done;

  // run state
  integer errors;
  longint cycle;
  longint first_beat_cycle;
  longint last_track_cycle;
  longint last_progress_cycle;
  bit first_beat_seen;
  integer beats_accepted;
  integer hit_next;
  bit hits_active;
  integer hit_stop;
  integer hit_valid_percent;
  integer trk_mode;
  integer trk_ready_percent;
  bit stall_pending;
  reg [95:0] stall_data;
  integer hit_blocked_run;
  bit enable_requested;
  bit reset_checks_on;
  bit first_reset_done;
  bit core_checks_on;
  bit apb_checks_on;
  bit [31:0] random_state;
  integer random_seed;
  longint watchdog_cycles;

  // tests of the run in order, with the failures and cycles of those done
  string test_list [$];
  string test_names [$];
  real test_core_periods [$];
  real test_apb_periods [$];
  integer test_index;
  bit test_open;
  string failed_tests;
  longint run_cycles;

  // apb master results
  reg [31:0] apb_result_data;
  bit apb_result_error;
  bit apb_result_aborted;
  bit apb_busy;

  // reporting
  task automatic fail(input string message);
    errors = errors + 1;
    if (errors <= 25) begin
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    end
  endtask

  task automatic close_test;
    if (!test_open) begin
      return;
    end
    test_open = 1'b0;
    run_cycles = run_cycles + cycle;
    if (errors > 0) begin
      failed_tests = {failed_tests, (failed_tests == "") ? "" : ", ",
                      $sformatf("%s (%0d errors)", test_list[test_index], errors)};
    end
    if (test_list.size() > 1) begin
      $display("test %s: %0d errors in %0d cycles", test_list[test_index], errors, cycle);
    end
  endtask

  // A run of several tests passes only when every one of them ran and
  // passed. A test that ends the run early leaves the rest unrun.
  task automatic finish_run;
    string skipped;
    integer index;
    if (test_list.size() <= 1) begin
      $display("FIGURE cycles %0d", cycle);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      end
    end else begin
      close_test();
      skipped = "";
      for (index = test_index + 1; index < test_list.size(); index++) begin
        skipped = {skipped, (skipped == "") ? "" : ", ", test_list[index]};
      end
      $display("FIGURE cycles %0d", run_cycles);
      if (failed_tests == "" && skipped == "") begin
        $display("BENCH PASS");
      end else if (skipped == "") begin
        $display("BENCH FAIL in tests %s", failed_tests);
      end else begin
        $display("BENCH FAIL in tests %s, not run: %s", failed_tests, skipped);
      end
    end
    $finish;
    #1;
  endtask

  // A run that cannot go on ends in a process of its own. abort_run is
  // inlined at every APB transfer, so it must stay small.
  bit abort_requested;

  always @(posedge abort_requested) begin
    finish_run();
  end

  task automatic abort_run(input string message);
    fail(message);
    abort_requested = 1'b1;
    #(1.0);
  endtask

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // clocks, started by each test with its own periods
  task automatic run_core_clock;
    core_clk = 1'b0;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  // A low phase stretched by apb_stretch moves the APB clock against the
  // core clock, as free-running clocks drift apart.
  task automatic run_apb_clock;
    apb_clk = 1'b0;
    apb_stretch = 0.0;
    #(3.1);
    forever begin
      #(apb_period / 2.0);
      apb_clk = ~apb_clk;
      if (apb_clk) begin
        apb_rise_time = $realtime;
      end else if (apb_stretch > 0.0) begin
        #(apb_stretch);
        apb_stretch = 0.0;
      end
    end
  endtask

  // case files
  function automatic integer count_entries(input string path);
    integer fd;
    integer lines;
    integer position;
    string line;
    string text;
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
      text = line;
      for (position = 0; position + 1 < line.len(); position++) begin
        if (line.substr(position, position + 1) == "//") begin
          text = line.substr(0, position - 1);
          break;
        end
      end
      for (position = 0; position < text.len(); position++) begin
        if (text[position] != " " && text[position] != "\t" && text[position] != "\n" && text[position] != "\r") begin
          lines = lines + 1;
          break;
        end
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  task automatic check_count(input string path, input integer entries, input integer total, input integer depth);
    if (entries < 0) begin
      abort_run($sformatf("case file %s is missing", path));
    end
    if (entries == 0) begin
      abort_run($sformatf("case file %s has no count line", path));
    end
    if (total != entries - 1) begin
      abort_run($sformatf("case file %s: count line says %0d entries, the file holds %0d", path, total, entries - 1));
    end
    if (total > depth) begin
      abort_run($sformatf("case file %s: %0d entries exceed the bench's %0d", path, total, depth));
    end
  endtask

  task automatic load_case(input bit with_b);
    string path;
    integer entries;
    integer index;

    path = {case_dir, "/", case_name, "/config.hex"};
    entries = count_entries(path);
    config_total = 0;
    if (entries > 0) begin
      $readmemh(path, config_mem);
      config_total = integer'(config_mem[0][31:0]);
    end
    check_count(path, entries, config_total, CONFIG_DEPTH);

    path = {case_dir, "/", case_name, "/hits.hex"};
    entries = count_entries(path);
    hit_total = 0;
    if (entries > 0) begin
      $readmemh(path, hit_mem);
      hit_total = integer'(hit_mem[0][31:0]);
    end
    check_count(path, entries, hit_total, HIT_DEPTH);

    path = {case_dir, "/", case_name, "/tracks.hex"};
    entries = count_entries(path);
    track_total = 0;
    if (entries > 0) begin
      $readmemh(path, track_mem);
      track_total = integer'(track_mem[0][31:0]);
    end
    check_count(path, entries, track_total, TRACK_DEPTH);

    path = {case_dir, "/", case_name, "/counts.hex"};
    entries = count_entries(path);
    if (entries > 0) begin
      $readmemh(path, count_mem);
    end
    check_count(path, entries, (entries > 0) ? count_mem[0] : 0, 6);
    if (count_mem[0] != 6) begin
      abort_run($sformatf("case file %s must hold six counters", path));
    end
    if (count_mem[5] != track_total) begin
      fail($sformatf("case files disagree: TRACKS %0d, tracks.hex %0d", count_mem[5], track_total));
      finish_run();
    end

    config_b_total = 0;
    track_b_total = 0;
    if (with_b) begin
      path = {case_dir, "/", case_name, "/config_b.hex"};
      entries = count_entries(path);
      if (entries > 0) begin
        $readmemh(path, config_b_mem);
        config_b_total = integer'(config_b_mem[0][31:0]);
      end
      check_count(path, entries, config_b_total, CONFIG_DEPTH);
      path = {case_dir, "/", case_name, "/tracks_b.hex"};
      entries = count_entries(path);
      if (entries > 0) begin
        $readmemh(path, track_b_mem);
        track_b_total = integer'(track_b_mem[0][31:0]);
      end
      check_count(path, entries, track_b_total, TRACK_DEPTH);
    end

    if (closes_loaded) begin
      load_closes(1'b0);
      if (with_b) begin
        load_closes(1'b1);
      end
    end

    for (index = 1; index <= track_total; index++) begin
      if (track_mem[index][95:94] != 2'b00) begin
        fail($sformatf("tracks.hex entry %0d has its tile field set", index));
      end
    end
    $display("case %s/%s: %0d writes, %0d beats, %0d tracks, %0d seeds", case_dir, case_name,
             config_total, hit_total, track_total, count_mem[4]);
  endtask

  task automatic load_closes(input bit use_b);
    string path;
    integer entries;
    integer total;
    integer tracks;
    integer index;
    reg [31:0] beat;
    path = {case_dir, "/", case_name, use_b ? "/closes_b.hex" : "/closes.hex"};
    entries = count_entries(path);
    total = 0;
    if (entries > 0) begin
      if (use_b) begin
        $readmemh(path, close_b_mem);
        total = integer'(close_b_mem[0]);
      end else begin
        $readmemh(path, close_mem);
        total = integer'(close_mem[0]);
      end
    end
    check_count(path, entries, total, TRACK_DEPTH);
    tracks = use_b ? track_b_total : track_total;
    if (total != tracks) begin
      abort_run($sformatf("case file %s holds %0d closing beats for %0d tracks", path, total, tracks));
    end
    for (index = 1; index <= total; index++) begin
      beat = use_b ? close_b_mem[index] : close_mem[index];
      if (beat == 0 || beat > hit_total) begin
        abort_run($sformatf("case file %s entry %0d names beat %0d of %0d", path, index, beat, hit_total));
      end
    end
  endtask

  task automatic reset_scoreboard;
    integer index;
    bit [95:0] key;
    expected_left.delete();
    expected_b_left.delete();
    for (index = 1; index <= track_total; index++) begin
      key = track_mem[index];
      if (expected_left.exists(key)) begin
        expected_left[key] = expected_left[key] + 1;
      end else begin
        expected_left[key] = 1;
      end
    end
    for (index = 1; index <= track_b_total; index++) begin
      key = track_b_mem[index];
      if (expected_b_left.exists(key)) begin
        expected_b_left[key] = expected_b_left[key] + 1;
      end else begin
        expected_b_left[key] = 1;
      end
    end
    close_of.delete();
    if (closes_loaded) begin
      for (index = 1; index <= track_total; index++) begin
        key = track_mem[index];
        if (!close_of.exists(key) || close_mem[index] < close_of[key]) begin
          close_of[key] = close_mem[index];
        end
      end
      for (index = 1; index <= track_b_total; index++) begin
        key = track_b_mem[index];
        if (!close_of.exists(key) || close_b_mem[index] < close_of[key]) begin
          close_of[key] = close_b_mem[index];
        end
      end
    end
    for (index = 0; index <= HIT_DEPTH; index++) begin
      beat_cycle[index] = -1;
    end
    tracks_received = 0;
    tracks_a = 0;
    tracks_b = 0;
    tiles_seen = 4'b0000;
    first_track_cycle = 0;
    first_track_tile = -1;
    first_beat_seen = 1'b0;
    beats_accepted = 0;
  endtask

  // track phase 0 takes set A only, 1 either set, 2 set B only
  function automatic bit take_expected(input bit [95:0] key, input bit from_b);
    if (from_b) begin
      if (expected_b_left.exists(key) && expected_b_left[key] > 0) begin
        expected_b_left[key] = expected_b_left[key] - 1;
        tracks_b = tracks_b + 1;
        return 1;
      end
    end else begin
      if (expected_left.exists(key) && expected_left[key] > 0) begin
        expected_left[key] = expected_left[key] - 1;
        tracks_a = tracks_a + 1;
        return 1;
      end
    end
    return 0;
  endfunction

  // TILE_OFF values the bench wrote, each open until a later write ends it
  function automatic integer open_epoch(input [3:0] mask, input longint from);
    if (epoch_total >= EPOCH_DEPTH) begin
      $fatal(1, "more than %0d TILE_OFF values in one run", EPOCH_DEPTH);
    end
    epoch_mask[epoch_total] = mask;
    epoch_from[epoch_total] = from;
    epoch_until[epoch_total] = -1;
    epoch_seen[epoch_total] = 4'b0000;
    epoch_strict[epoch_total] = 0;
    epoch_late[epoch_total] = 0;
    epoch_total = epoch_total + 1;
    return epoch_total - 1;
  endfunction

  // every value but the one that a completed write left ends here
  function automatic void settle_epochs(input integer kept, input longint at);
    integer index;
    for (index = 0; index < epoch_total; index++) begin
      if (index != kept && epoch_until[index] < 0) begin
        epoch_until[index] = at;
      end
    end
  endfunction

  function automatic bit epoch_overlaps(input integer index, input longint low, input longint high);
    return epoch_from[index] <= high && (epoch_until[index] < 0 || epoch_until[index] >= low);
  endfunction

  task automatic check_tile(input [95:0] key, input [1:0] tile);
    longint low;
    integer index;
    integer overlapping;
    integer only;
    reg [3:0] allowed;
    low = first_beat_cycle;
    if (close_of.exists(key)) begin
      if (beat_cycle[close_of[key]] < 0) begin
        fail($sformatf("track %h left before beat %0d, which closes its crossing, was taken", key, close_of[key]));
        return;
      end
      low = beat_cycle[close_of[key]];
    end
    if (cycle >= fence_arrival && fence_choice > low) begin
      low = fence_choice;
    end
    allowed = 4'b0000;
    overlapping = 0;
    only = -1;
    for (index = 0; index < epoch_total; index++) begin
      if (epoch_overlaps(index, low, cycle)) begin
        allowed = allowed | ~epoch_mask[index];
        overlapping = overlapping + 1;
        only = index;
      end
    end
    if (!allowed[tile]) begin
      fail($sformatf("track %h came from tile %0d, out of dispatch since cycle %0d (tiles in service %b)", key, tile,
                     low, allowed));
    end
    if (overlapping == 1) begin
      tracks_strict = tracks_strict + 1;
      epoch_seen[only][tile] = 1'b1;
      epoch_strict[only] = epoch_strict[only] + 1;
    end else begin
      tracks_spanning = tracks_spanning + 1;
    end
    if (epoch_mask[epoch_total - 1][tile]) begin
      epoch_late[epoch_total - 1] = epoch_late[epoch_total - 1] + 1;
    end
  endtask

  task automatic receive_track(input [95:0] data);
    bit [95:0] key;
    bit taken;
    key = {2'b00, data[93:0]};
    if (tracks_lost) begin
      fail($sformatf("track %h (tile %0d) left after the core reset that cut its traffic", key, data[95:94]));
      return;
    end
    tracks_received = tracks_received + 1;
    if (tracks_received == 1) begin
      first_track_cycle = cycle;
      first_track_tile = data[95:94];
    end
    last_track_cycle = cycle;
    last_progress_cycle = cycle;
    tiles_seen[data[95:94]] = 1'b1;
    if (sorting_by_set) begin
      received_by_set[key] = received_by_set.exists(key) ? received_by_set[key] + 1 : 1;
      check_tile(key, data[95:94]);
      return;
    end
    taken = 1'b0;
    if (track_phase != 2) begin
      taken = take_expected(key, 1'b0);
    end
    if (!taken && track_phase != 0) begin
      taken = take_expected(key, 1'b1);
    end
    if (taken) begin
      check_tile(key, data[95:94]);
    end else begin
      if (track_phase == 0 && expected_b_left.exists(key)) begin
        fail($sformatf("track %h of the second configuration arrived before its commit was written", key));
      end else if (track_phase == 2 && expected_left.exists(key)) begin
        fail($sformatf("track %h of the first configuration arrived after the commit completed", key));
      end else if (expected_left.exists(key) || expected_b_left.exists(key)) begin
        fail($sformatf("track %h (tile %0d) arrived more often than expected", key, data[95:94]));
      end else begin
        fail($sformatf("unexpected track %h (tile %0d)", key, data[95:94]));
      end
    end
  endtask

  // core-domain monitor, hit source and track sink
  always @(posedge core_clk) begin
    bit transferred;
    cycle = cycle + 1;
    transferred = 1'b0;

    if (core_rst_n !== 1'b1) begin
      if (reset_checks_on && hit_ready !== 1'b0) begin
        fail("hit_ready is not low during core reset");
      end
      if (reset_checks_on && trk_valid !== 1'b0) begin
        fail("trk_valid is not low during core reset");
      end
      stall_pending = 1'b0;
      hit_blocked_run = 0;
    end else if (first_reset_done) begin
      if (core_checks_on && ($isunknown(hit_ready) || $isunknown(trk_valid))) begin
        fail($sformatf("unknown value after reset: hit_ready %b trk_valid %b", hit_ready, trk_valid));
      end
      if (trk_valid === 1'b1 && $isunknown(trk_data)) begin
        fail($sformatf("trk_data unknown while trk_valid: %h", trk_data));
      end
      if (!enable_requested && hit_ready === 1'b1) begin
        fail("hit_ready is high while CTRL.ENABLE is 0");
      end

      // track sink checks
      if (stall_pending) begin
        if (trk_valid !== 1'b1) begin
          fail("trk_valid fell while trk_ready was low");
        end else if (trk_data !== stall_data) begin
          fail($sformatf("trk_data changed while trk_ready was low: %h became %h", stall_data, trk_data));
        end
      end
      if (trk_valid === 1'b1 && trk_ready) begin
        receive_track(trk_data);
      end
      stall_pending = (trk_valid === 1'b1) && !trk_ready;
      stall_data = trk_data;

      // hit source accounting
      if (hit_valid && hit_ready === 1'b1) begin
        transferred = 1'b1;
        beats_accepted = beats_accepted + 1;
        last_progress_cycle = cycle;
        if (!first_beat_seen) begin
          first_beat_seen = 1'b1;
          first_beat_cycle = cycle;
        end
        beat_cycle[hit_next] = cycle;
        hit_next = hit_next + 1;
      end
      if (hit_valid && hit_ready !== 1'b1) begin
        hit_blocked_run = hit_blocked_run + 1;
      end else begin
        hit_blocked_run = 0;
      end
    end

    // next beat, held until taken
    if (!hits_active || hit_next > hit_total || hit_next > hit_stop) begin
      hit_valid <= 1'b0;
    end else if (hit_valid && !transferred) begin
      hit_valid <= 1'b1;
    end else if (hit_valid_percent >= 100 || random_below(100) < hit_valid_percent) begin
      hit_valid <= 1'b1;
      hit_data <= hit_mem[hit_next];
    end else begin
      hit_valid <= 1'b0;
    end

    // track sink pacing
    case (trk_mode)
      1: begin
        if (!first_beat_seen || cycle - first_beat_cycle < STALL_LOW_CYCLES) begin
          trk_ready <= 1'b0;
        end else if (cycle - first_beat_cycle < STALL_LOW_CYCLES + STALL_TOGGLE_CYCLES) begin
          trk_ready <= ~trk_ready;
        end else begin
          trk_ready <= random_below(100) < 50;
        end
      end
      2: trk_ready <= random_below(100) < trk_ready_percent;
      3: trk_ready <= 1'b0;
      default: trk_ready <= 1'b1;
    endcase
  end

  // apb-domain monitor
  always @(posedge apb_clk) begin
    if (apb_rst_n !== 1'b1) begin
      if (reset_checks_on && apb_ready !== 1'b0) begin
        fail("apb_ready is not low during APB reset");
      end
    end else if (first_reset_done) begin
      if (apb_checks_on && $isunknown(apb_ready)) begin
        fail("apb_ready unknown after reset");
      end
      if (apb_ready === 1'b1 && !(apb_sel && apb_enable)) begin
        fail($sformatf("apb_ready high outside an access phase (sel %b enable %b)", apb_sel, apb_enable));
      end
    end
    if (reset_checks_on && core_rst_n !== 1'b1 && apb_ready !== 1'b0) begin
      fail("apb_ready is not low during core reset");
    end
  end

  // apb master, APB3 timing
  function automatic string access_name(input bit write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  // inputs change 1 ns after the rising edge and apb_ready is sampled at the
  // falling edge, so the bench never races the design at an edge
  task automatic apb_transfer(input bit write, input [11:0] address, input [31:0] data, input bit immediate);
    integer waited;
    apb_busy = 1'b1;
    apb_result_aborted = 1'b0;
    apb_result_error = 1'b0;
    apb_result_data = 32'd0;
    if (!immediate) begin
      @(posedge apb_clk);
      #(1.0);
    end

    // setup phase
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_addr = address;
    apb_wdata = write ? data : 32'd0;
    @(posedge apb_clk);
    #(1.0);

    // access phase
    apb_enable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_result_aborted = 1'b1;
        break;
      end
      if (apb_ready === 1'b1) begin
        apb_result_data = apb_rdata;
        apb_result_error = apb_slverr;
        @(posedge apb_clk);
        #(1.0);
        break;
      end
      waited = waited + 1;
      if (waited > APB_TIMEOUT) begin
        abort_run($sformatf("APB %s of 0x%03h never completed", access_name(write), address));
      end
    end
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic apb_write_register(input [11:0] address, input [31:0] data);
    apb_transfer(1'b1, address, data, 1'b0);
    if (apb_result_error) begin
      fail($sformatf("APB write of 0x%08h to 0x%03h returned an error", data, address));
    end
  endtask

  task automatic apb_read_register(input [11:0] address, output [31:0] data);
    apb_transfer(1'b0, address, 32'd0, 1'b0);
    if (apb_result_error) begin
      fail($sformatf("APB read of 0x%03h returned an error", address));
    end
    data = apb_result_data;
  endtask

  task automatic apb_expect(input [11:0] address, input [31:0] expected, input string what);
    reg [31:0] value;
    apb_read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
    end
  endtask

  task automatic apb_expect_error(input bit write, input [11:0] address);
    apb_transfer(write, address, 32'h0003_FFFF, 1'b0);
    if (!apb_result_error) begin
      fail($sformatf("APB %s of 0x%03h gave no error", access_name(write), address));
    end
    if (!write && apb_result_data !== 32'd0) begin
      fail($sformatf("APB read of 0x%03h with error returned 0x%08h", address, apb_result_data));
    end
  endtask

  // writable bits of a staged register, 0 for any other address
  function automatic [31:0] staged_mask(input [11:0] address);
    if (address >= 12'h100 && address < 12'h280) begin
      case (address[4:0])
        5'h00: return 32'h0003_FFFF;
        5'h04, 5'h08, 5'h0C, 5'h10: return 32'h0000_FFFF;
        5'h14, 5'h18: return 32'h0000_0FFF;
        default: return 32'd0;
      endcase
    end
    case (address)
      12'h040, 12'h050: return 32'h0003_FFFF;
      12'h044, 12'h048, 12'h054, 12'h058, 12'h05C, 12'h060, 12'h064, 12'h068, 12'h06C: return 32'h0000_FFFF;
      12'h04C: return 32'h0000_0007;
      12'h070: return 32'h0000_0FFF;
      12'h074: return 32'h0000_000F;
      default: return 32'd0;
    endcase
  endfunction

  // apply the writes of a configuration file, CTRL writes only when asked
  task automatic write_config(input bit use_b, input bit with_ctrl, output bit committed);
    integer index;
    integer total;
    reg [43:0] entry;
    reg [11:0] address;
    reg [31:0] data;

    total = use_b ? config_b_total : config_total;
    committed = 1'b0;
    for (index = 1; index <= total; index++) begin
      entry = use_b ? config_b_mem[index] : config_mem[index];
      address = entry[43:32];
      data = entry[31:0];
      if (address == ADDR_CTRL) begin
        if (!with_ctrl) begin
          continue;
        end
        if (data[1]) begin
          committed = 1'b1;
        end
      end
      apb_write_register(address, data);
      if (staged_mask(address) != 32'd0) begin
        staged_shadow[address] = data & staged_mask(address);
      end
    end
  endtask

  task automatic wait_commit;
    reg [31:0] value;
    integer polls;
    polls = 0;
    forever begin
      apb_read_register(ADDR_CTRL, value);
      if (!value[1]) begin
        break;
      end
      polls = polls + 1;
      if (polls > 2000) begin
        abort_run("CTRL.COMMIT never cleared");
      end
    end
    apb_read_register(ADDR_STATUS, value);
    if (value[0]) begin
      fail($sformatf("STATUS 0x%08h shows a commit pending after CTRL.COMMIT cleared", value));
    end
  endtask

  // every staged register, unwritten ones still at their reset value
  task automatic read_back_staged(input string what);
    reg [11:0] address;
    for (address = 12'h040; address < 12'h280; address = address + 12'd4) begin
      if (staged_mask(address) != 32'd0) begin
        apb_expect(address, staged_shadow.exists(address) ? staged_shadow[address] : 32'd0, what);
      end
    end
  endtask

  function automatic string register_name(input [11:0] address);
    string field;
    if (address >= 12'h100 && address < 12'h280) begin
      case (address[4:2])
        3'd0: field = "OFFSET";
        3'd1: field = "ZREL";
        3'd2: field = "DZ";
        3'd3: field = "DZ2";
        3'd4: field = "VAR";
        3'd5: field = "CUT";
        3'd6: field = "T0";
        default: field = "unused";
      endcase
      return $sformatf("%s_%0d", field, (address - 12'h100) >> 5);
    end
    case (address)
      12'h040: return "WINDOW";
      12'h044: return "INV_LEVER";
      12'h048: return "VDRIFT";
      12'h04C: return "Y_ROAD";
      12'h050: return "Y0";
      12'h054: return "TY0";
      12'h058: return "SEED_C00X";
      12'h05C: return "SEED_C01X";
      12'h060: return "SEED_C11X";
      12'h064: return "SEED_C00Y";
      12'h068: return "SEED_C01Y";
      12'h06C: return "SEED_C11Y";
      12'h070: return "CHI2_MAX";
      12'h074: return "MIN_HITS";
      default: return "unnamed";
    endcase
  endfunction

  // The low byte carries address[9:2], so every register of 12 bits or more
  // reads a value of its own and none reads 0. A read that selects another
  // layer or field, or a register at its reset value, then differs.
  function automatic [31:0] register_pattern(input [11:0] address, input bit inverted);
    reg [7:0] index;
    reg [31:0] value;
    index = address[9:2];
    value = {index, ~index, index ^ 8'hA5, index ^ 8'h5A};
    return inverted ? ~value : value;
  endfunction

  // every staged register written first, then every one read back
  task automatic check_register_patterns(input bit inverted);
    reg [11:0] address;
    reg [31:0] expected;
    reg [31:0] value;
    integer checked;
    for (address = 12'h040; address < 12'h280; address = address + 12'd4) begin
      if (staged_mask(address) != 32'd0) begin
        apb_write_register(address, register_pattern(address, inverted));
      end
    end

    checked = 0;
    for (address = 12'h040; address < 12'h280; address = address + 12'd4) begin
      if (staged_mask(address) != 32'd0) begin
        expected = register_pattern(address, inverted) & staged_mask(address);
        apb_read_register(address, value);
        if (value !== expected) begin
          fail($sformatf("pattern readback: %s (0x%03h) reads 0x%08h, expected 0x%08h", register_name(address),
                         address, value, expected));
        end
        checked = checked + 1;
      end
    end
    if (inverted) begin
      $display("inverted pattern readback: %0d staged registers written and read back", checked);
    end else begin
      $display("pattern readback: %0d staged registers written and read back", checked);
    end
  endtask

  // program the case's configuration from reset values, commit it and read it back
  task automatic program_config;
    bit committed;
    staged_shadow.delete();
    write_config(1'b0, 1'b1, committed);
    if (!committed) begin
      fail("the configuration does not end with a commit");
      apb_write_register(ADDR_CTRL, 32'd2);
    end
    wait_commit();
    read_back_staged("staged value read back");
  endtask

  task automatic enable_core;
    enable_requested = 1'b1;
    apb_write_register(ADDR_CTRL, 32'd1);
    apb_expect(ADDR_CTRL, 32'd1, "CTRL after enable");
  endtask

  task automatic register_checks;
    reg [31:0] value;
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after reset");
    apb_read_register(ADDR_STATUS, value);
    if (value[5:0] !== 6'b111110) begin
      fail($sformatf("STATUS after reset reads 0x%08h, expected every tile ready, idle, no commit", value));
    end
    apb_expect(ADDR_TILE_OFF, 32'd0, "TILE_OFF after reset");
    apb_expect_error(1'b0, 12'h028);
    apb_expect_error(1'b1, 12'h03C);
    apb_expect_error(1'b1, 12'h041);
    apb_expect_error(1'b0, 12'h042);
    apb_expect_error(1'b1, 12'h11C);
    apb_expect_error(1'b0, 12'h280);
    apb_expect_error(1'b1, 12'hFFC);
    apb_expect(ADDR_WINDOW, 32'd0, "WINDOW after a rejected write");
    apb_write_register(ADDR_SEEDS, 32'h0000_1234);
    apb_expect(ADDR_SEEDS, 32'd0, "SEEDS after a write to a read-only register");
    apb_write_register(ADDR_ID, 32'd0);
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
  endtask

  // sequencer helpers, run at the falling core edge
  task automatic start_hits(input integer percent);
    @(negedge core_clk);
    hit_valid_percent = percent;
    hit_next = 1;
    hits_active = 1'b1;
  endtask

  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic check_progress(input string what);
    reg [31:0] seeds;
    reg [31:0] tracks;
    reg [31:0] drops;
    reg [31:0] status;
    if (cycle - last_progress_cycle > PROGRESS_TIMEOUT) begin
      apb_read_register(ADDR_SEEDS, seeds);
      apb_read_register(ADDR_TRACKS, tracks);
      apb_read_register(ADDR_DROPS, drops);
      apb_read_register(ADDR_STATUS, status);
      $display("stalled with SEEDS %0d, TRACKS %0d, DROPS %0d, STATUS 0x%08h", seeds, tracks, drops, status);
      abort_run($sformatf("no progress for %0d cycles while waiting for %s (beats %0d of %0d, tracks %0d of %0d, hit_ready %b, trk_valid %b)",
                          PROGRESS_TIMEOUT, what, beats_accepted, hit_total, tracks_received, track_total, hit_ready, trk_valid));
    end
  endtask

  task automatic wait_beats(input integer count);
    last_progress_cycle = cycle;
    while (beats_accepted < count) begin
      @(negedge core_clk);
      check_progress("hit beats");
    end
  endtask

  task automatic wait_tracks(input integer count);
    last_progress_cycle = cycle;
    while (tracks_received < count) begin
      @(negedge core_clk);
      check_progress("tracks");
    end
  endtask

  // wait for the case to finish, then compare the counters and the scoreboard
  task automatic drain_and_check(input string figure, input real limit);
    reg [31:0] seeds;
    reg [31:0] tracks;
    reg [31:0] drops;
    reg [31:0] status;
    reg [31:0] value;
    integer index;
    integer missing;
    longint idle_start;
    real per_seed;

    wait_beats(hit_total);
    if (track_phase == 0) begin
      wait_tracks(track_total);
    end

    idle_start = cycle;
    forever begin
      apb_read_register(ADDR_SEEDS, seeds);
      apb_read_register(ADDR_TRACKS, tracks);
      apb_read_register(ADDR_DROPS, drops);
      apb_read_register(ADDR_STATUS, status);
      if (status[1] && seeds == count_mem[4] && ((tracks + drops) & 32'hFFFF) == seeds) begin
        break;
      end
      if (cycle - idle_start > PROGRESS_TIMEOUT) begin
        abort_run($sformatf("core never went idle: SEEDS %0d (expected %0d), TRACKS %0d, DROPS %0d, STATUS 0x%08h, tracks received %0d",
                            seeds, count_mem[4], tracks, drops, status, tracks_received));
      end
    end
    wait_cycles(QUIET_CYCLES);
    apb_expect(ADDR_STATUS, 32'h0000_003E, "STATUS at the end");
    apb_expect(ADDR_CTRL, 32'd1, "CTRL at the end");

    for (index = 0; index < 6; index++) begin
      apb_expect(ADDR_HIT_DROPS + 12'(4 * index), count_mem[index + 1], "counter");
    end
    apb_read_register(ADDR_TRACKS, value);
    if (value != (tracks_received & 32'hFFFF)) begin
      fail($sformatf("TRACKS reads %0d, %0d tracks were received", value, tracks_received));
    end
    if (tracks_received != track_total) begin
      fail($sformatf("%0d tracks received, %0d expected", tracks_received, track_total));
    end
    if (track_phase == 0) begin
      missing = 0;
      foreach (expected_left[key]) begin
        if (expected_left[key] != 0) begin
          missing = missing + expected_left[key];
          if (missing <= 5) begin
            fail($sformatf("expected track %h never arrived", key));
          end
        end
      end
      if (missing > 0) begin
        fail($sformatf("%0d expected tracks missing", missing));
      end
    end

    if (figure != "") begin
      if (!first_beat_seen || tracks_received == 0 || seeds == 0) begin
        fail($sformatf("%s cannot be measured: no beat, track or seed", figure));
      end else begin
        per_seed = real'(last_track_cycle - first_beat_cycle) / real'(seeds);
        $display("FIGURE %s_end_to_end %0.3f", figure, per_seed);
      end
    end
    $display("%0d beats, %0d tracks received from tiles %b, %0d seeds, cycle %0d", beats_accepted, tracks_received,
             tiles_seen, seeds, cycle);
  endtask

  // resets are released away from the clock edges
  task automatic assert_core_reset;
    @(posedge core_clk);
    #(1.3);
    core_rst_n = 1'b0;
    enable_requested = 1'b0;
  endtask

  task automatic release_core_reset;
    @(posedge core_clk);
    #(1.3);
    core_rst_n = 1'b1;
  endtask

  // test flows
  task automatic run_standard(input string figure, input real limit);
    program_config();
    enable_core();
    start_hits(hit_valid_percent);
    if (figure != "") begin
      fork
        measure_sustained(figure, limit);
      join_none
    end
    drain_and_check(figure, limit);
  endtask

  // The sustained rate counts records (tracks and drops) over the middle of
  // the run, so that the fill and drain of the array do not enter it.
  task automatic read_records(output longint at_cycle, output longint records);
    reg [31:0] tracks;
    reg [31:0] drops;
    longint sample_start;
    sample_start = cycle;
    apb_read_register(ADDR_TRACKS, tracks);
    apb_read_register(ADDR_DROPS, drops);
    at_cycle = (sample_start + cycle) / 2;
    records = longint'(tracks) + longint'(drops);
  endtask

  task automatic measure_sustained(input string figure, input real limit);
    longint start_cycle;
    longint end_cycle;
    longint start_records;
    longint end_records;
    real per_seed;
    wait (tracks_received >= SUSTAINED_MARGIN);
    read_records(start_cycle, start_records);
    wait (tracks_received >= track_total - SUSTAINED_MARGIN);
    read_records(end_cycle, end_records);
    if (end_records <= start_records) begin
      fail($sformatf("%s cannot be measured: no record between the samples", figure));
    end else begin
      per_seed = real'(end_cycle - start_cycle) / real'(end_records - start_records);
      $display("FIGURE %s %0.3f", figure, per_seed);
      if (limit > 0.0 && per_seed > limit) begin
        fail($sformatf("%s %0.3f is above %0.3f", figure, per_seed, limit));
      end
    end
  endtask

  task automatic run_ring_full;
    reg [31:0] seeds;
    reg [31:0] previous;
    trk_mode = 3;
    program_config();
    enable_core();
    start_hits(100);
    last_progress_cycle = cycle;
    while (hit_blocked_run < RING_FULL_CYCLES) begin
      @(negedge core_clk);
      if (hit_next > hit_total) begin
        abort_run("every beat was taken before hit_ready stayed low: the case does not fill the ring");
      end
      check_progress("the ring to fill");
    end
    apb_read_register(ADDR_SEEDS, seeds);
    $display("hit_ready low for %0d cycles after %0d of %0d beats, %0d seeds queued, %0d tracks", hit_blocked_run,
             beats_accepted, hit_total, seeds, tracks_received);

    // the seed former goes on until the seed queue is full and then holds
    // its pairs and items while the ring stays full
    do begin
      previous = seeds;
      wait_cycles(RING_FULL_CYCLES);
      apb_read_register(ADDR_SEEDS, seeds);
    end while (seeds != previous);
    $display("seed count settled at %0d of %0d with hit_ready %b after %0d beats", seeds, count_mem[4], hit_ready,
             beats_accepted);
    if (seeds < SEED_QUEUE_DEPTH || seeds >= count_mem[4]) begin
      fail($sformatf("%0d of %0d seeds formed while trk_ready was low: the case does not fill the seed queue", seeds,
                     count_mem[4]));
    end
    if (hit_ready !== 1'b0 || hit_next > hit_total) begin
      fail("hit_ready rose while the seed queue was full and trk_ready low");
    end
    if (tracks_received != 0) begin
      fail("a track was taken while trk_ready was low");
    end

    // drain in short bursts, so that the records of several tiles meet on the up chain
    @(negedge core_clk);
    trk_ready_percent = 30;
    trk_mode = 2;
    wait_tracks(track_total / 2);
    @(negedge core_clk);
    trk_mode = 0;
    drain_and_check("", 0.0);
  endtask

  task automatic run_core_reset;
    integer index;
    reg [31:0] value;

    program_config();
    enable_core();
    start_hits(100);
    wait_beats((hit_total + 1) / 2);

    // core reset in mid-traffic during an APB write
    fork
      apb_transfer(1'b1, ADDR_WINDOW, 32'h0000_0155, 1'b0);
    join_none
    wait (apb_enable === 1'b1);
    assert_core_reset();
    tracks_lost = 1'b1;
    $display("core reset after %0d beats and %0d tracks", beats_accepted, tracks_received);
    if (!apb_busy) begin
      fail("the APB write completed before the core reset");
    end
    if (beats_accepted >= hit_total) begin
      fail("traffic had ended before the core reset");
    end
    repeat (16) @(posedge core_clk);
    release_core_reset();
    wait (apb_busy == 1'b0);
    if (apb_result_error || apb_result_aborted) begin
      fail("APB write during core reset did not complete cleanly");
    end
    apb_expect(ADDR_WINDOW, 32'h0000_0155, "write held over core reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID after core reset");
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after core reset");
    apb_read_register(ADDR_STATUS, value);
    if (value[5:0] !== 6'b111110) begin
      fail($sformatf("STATUS after core reset reads 0x%08h, expected every tile ready, idle, no commit", value));
    end
    for (index = 0; index < 6; index++) begin
      apb_expect(ADDR_HIT_DROPS + 12'(4 * index), 32'd0, "counter after core reset");
    end

    // every staged register is back at 0 but for the write held over the reset
    staged_shadow.delete();
    staged_shadow[ADDR_WINDOW] = 32'h0000_0155;
    read_back_staged("staged value after core reset");
    if (trk_valid !== 1'b0) begin
      fail("trk_valid high after core reset with traffic stopped");
    end

    // The case is started again and cut by a second reset with no APB
    // transfer open. Its first beat is offered through the reset, and an
    // APB write starts in the first cycle after it.
    @(negedge core_clk);
    hits_active = 1'b0;
    track_phase = 0;
    reset_scoreboard();
    tracks_lost = 1'b0;
    program_config();
    enable_core();
    start_hits(100);
    wait_beats((hit_total + 2) / 3);
    wait_tracks(1);
    assert_core_reset();
    tracks_lost = 1'b1;
    if (beats_accepted >= hit_total) begin
      fail("traffic had ended before the second core reset");
    end
    $display("second core reset after %0d beats and %0d tracks of the replay", beats_accepted, tracks_received);
    @(negedge core_clk);
    track_phase = 0;
    reset_scoreboard();
    hit_next = 1;
    hit_data = hit_mem[1];
    hit_valid = (hit_total > 0);
    hit_valid_percent = 100;
    hits_active = 1'b1;
    repeat (8) @(posedge core_clk);
    release_core_reset();
    apb_transfer(1'b1, ADDR_WINDOW, 32'h0000_02AA, 1'b1);
    if (apb_result_error || apb_result_aborted) begin
      fail("APB write in the first cycle after core reset did not complete cleanly");
    end
    apb_expect(ADDR_WINDOW, 32'h0000_02AA, "write in the first cycle after core reset");
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after the second core reset");
    for (index = 0; index < 6; index++) begin
      apb_expect(ADDR_HIT_DROPS + 12'(4 * index), 32'd0, "counter after the second core reset");
    end
    if (beats_accepted != 0) begin
      fail("a beat was taken before CTRL.ENABLE was set");
    end

    // Fill every staged register with a value of its own, then its
    // complement, so that every bit is read both ways. A third reset
    // clears them, and the replay reads every staged register back against
    // the case's configuration.
    check_register_patterns(1'b0);
    check_register_patterns(1'b1);
    assert_core_reset();
    repeat (8) @(posedge core_clk);
    release_core_reset();
    if (beats_accepted != 0) begin
      fail("a beat was taken before CTRL.ENABLE was set");
    end

    // replay the whole case
    program_config();
    tracks_lost = 1'b0;
    enable_core();
    drain_and_check("", 0.0);
    run_reset_pulse();
  endtask

  // core reset in test mode, then the case's configuration and CTRL.ENABLE
  task automatic restart_in_test_mode(output longint release_cycle);
    bit committed;
    test_mode = 1'b1;
    assert_core_reset();
    hits_active = 1'b0;
    @(negedge core_clk);
    track_phase = 0;
    reset_scoreboard();
    repeat (8) @(posedge core_clk);
    release_core_reset();
    release_cycle = cycle;
    staged_shadow.delete();
    write_config(1'b0, 1'b1, committed);
    wait_commit();
    enable_core();
  endtask

  // Test mode takes the pin reset to every register directly, so a pulse
  // between two clock edges must clear each of them. Two runs in test mode
  // start their beats in the same cycle after the reset, so that the tiles'
  // frames line up. The first finds the edge that takes tile 0's first
  // track, and the second puts the pulse into the cycle in which tile 0
  // decides that record, RECORD_LEAD_CYCLES earlier. Nothing may leave after
  // the pulse.
  task automatic run_reset_pulse;
    longint release_cycle;
    longint start_offset;
    longint track_offset;
    longint pulse_cycle;
    integer index;
    reg [31:0] value;

    restart_in_test_mode(release_cycle);
    start_offset = cycle - release_cycle + 64;
    while (cycle < release_cycle + start_offset) begin
      @(negedge core_clk);
    end
    start_hits(100);
    wait_tracks(1);
    if (first_track_tile != 0) begin
      fail($sformatf("the first track in test mode came from tile %0d, the reset pulse needs one from tile 0",
                     first_track_tile));
      return;
    end
    track_offset = first_track_cycle - release_cycle;

    restart_in_test_mode(release_cycle);
    if (cycle > release_cycle + start_offset) begin
      fail($sformatf("configuration in test mode took %0d cycles, %0d in the run before", cycle - release_cycle,
                     start_offset));
      return;
    end
    while (cycle < release_cycle + start_offset) begin
      @(negedge core_clk);
    end
    start_hits(100);
    pulse_cycle = release_cycle + track_offset - RECORD_LEAD_CYCLES;
    while (cycle < pulse_cycle) begin
      @(negedge core_clk);
    end
    if (cycle != pulse_cycle || tracks_received != 0) begin
      fail($sformatf("the reset pulse meant for cycle %0d comes at cycle %0d after %0d tracks", pulse_cycle, cycle,
                     tracks_received));
    end
    #(0.5);
    core_rst_n = 1'b0;
    enable_requested = 1'b0;
    #(1.5);
    core_rst_n = 1'b1;
    $display("core reset pulse in test mode at cycle %0d, %0d cycles after the reset, %0d beats taken", cycle,
             cycle - release_cycle, beats_accepted);

    wait_cycles(QUIET_CYCLES);
    if (tracks_received != 0) begin
      fail($sformatf("%0d tracks left after the reset pulse", tracks_received));
    end
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after the reset pulse");
    apb_read_register(ADDR_STATUS, value);
    if (value[5:0] !== 6'b111110) begin
      fail($sformatf("STATUS after the reset pulse reads 0x%08h, expected every tile ready, idle, no commit", value));
    end
    for (index = 0; index < 6; index++) begin
      apb_expect(ADDR_HIT_DROPS + 12'(4 * index), 32'd0, "counter after the reset pulse");
    end
  endtask

  // ADDR_CUT and ADDR_NEXT are layer registers of different layers and
  // fields, which the configuration also writes
  localparam [11:0] ADDR_CUT = 12'h130;
  localparam [11:0] ADDR_NEXT = 12'h1B4;

  task automatic run_apb_reset;
    reg [31:0] old_data;
    reg [31:0] cut_data;
    reg [31:0] next_data;
    reg [31:0] value;

    program_config();
    enable_core();
    start_hits(100);
    wait_tracks(track_total >= 8 ? track_total / 8 : 1);

    // The reset cuts a write of a new value, which may or may not take
    // effect. A write to another register in the first cycle after the
    // reset must take effect alone, never merged with the cut one. No
    // commit follows, so neither value reaches the traffic.
    old_data = staged_shadow.exists(ADDR_CUT) ? staged_shadow[ADDR_CUT] : 32'd0;
    cut_data = (old_data ^ 32'h0000_5A5A) & staged_mask(ADDR_CUT);
    next_data = ((staged_shadow.exists(ADDR_NEXT) ? staged_shadow[ADDR_NEXT] : 32'd0) ^ 32'h0000_0A5A) & staged_mask(ADDR_NEXT);
    fork
      apb_transfer(1'b1, ADDR_CUT, cut_data, 1'b0);
    join_none
    wait (apb_enable === 1'b1);
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b0;
    $display("APB reset after %0d beats and %0d tracks", beats_accepted, tracks_received);
    if (beats_accepted >= hit_total) begin
      fail("traffic had ended before the APB reset");
    end
    wait (apb_busy == 1'b0);
    if (!apb_result_aborted) begin
      fail("the APB write completed although the APB reset cut it");
    end
    repeat (6) @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b1;
    apb_transfer(1'b1, ADDR_NEXT, next_data, 1'b1);
    if (apb_result_error || apb_result_aborted) begin
      fail("APB write in the first cycle after APB reset did not complete cleanly");
    end
    staged_shadow[ADDR_NEXT] = next_data;
    apb_expect(ADDR_ID, ID_VALUE, "ID after APB reset");
    apb_read_register(ADDR_CUT, value);
    if (value !== old_data && value !== cut_data) begin
      fail($sformatf("%s reads 0x%08h after the APB reset cut its write of 0x%08h over 0x%08h",
                     register_name(ADDR_CUT), value, cut_data, old_data));
    end
    staged_shadow[ADDR_CUT] = value;
    read_back_staged("staged value after APB reset");
    drain_and_check("", 0.0);
  endtask

  // the second configuration is staged before traffic and committed with tracks in flight
  task automatic run_commit;
    bit committed;
    program_config();
    write_config(1'b1, 1'b0, committed);
    enable_core();
    start_hits(100);
    wait_tracks((track_total + 3) / 4 > 0 ? (track_total + 3) / 4 : 1);
    @(negedge core_clk);
    track_phase = 1;
    $display("commit of the second configuration after %0d beats and %0d tracks", beats_accepted, tracks_received);
    apb_write_register(ADDR_CTRL, 32'd3);
    wait_commit();

    // tracks of the first configuration may still leave the collector queue
    wait_cycles(64);
    track_phase = 2;
    $display("commit complete after %0d tracks (%0d of the first configuration)", tracks_received, tracks_a);
    read_back_staged("staged value read back");
    drain_and_check("", 0.0);
    if (tracks_b == 0) begin
      fail("no track of the second configuration arrived");
    end
    $display("%0d tracks of the first configuration, %0d of the second", tracks_a, tracks_b);
  endtask

  // TILE_OFF written with its unused bits set
  task automatic write_tile_off(input [3:0] mask);
    integer index;
    index = open_epoch(mask, cycle);
    apb_write_register(ADDR_TILE_OFF, {28'hFFF_FFFF, mask});
    settle_epochs(index, cycle + 1);
  endtask

  task automatic set_tile_off(input [3:0] mask);
    write_tile_off(mask);
    apb_expect(ADDR_TILE_OFF, {28'd0, mask}, "TILE_OFF read back");
  endtask

  task automatic note_core_reset;
    integer index;
    index = open_epoch(4'h0, cycle);
    settle_epochs(index, cycle);
  endtask

  task automatic expect_tiles_ready(input string what);
    reg [31:0] status;
    apb_read_register(ADDR_STATUS, status);
    if (status[5:2] !== 4'b1111) begin
      fail($sformatf("%s: STATUS reads 0x%08h, expected every tile ready", what, status));
    end
  endtask

  // core reset with traffic stopped, then a clean scoreboard
  task automatic restart_core;
    @(negedge core_clk);
    hits_active = 1'b0;
    assert_core_reset();
    note_core_reset();
    repeat (8) @(posedge core_clk);
    release_core_reset();
    @(negedge core_clk);
    track_phase = 0;
    reset_scoreboard();
    tracks_lost = 1'b0;
  endtask

  task automatic run_tile_off_single;
    integer tile;
    reg [3:0] mask;
    for (tile = 0; tile < 4; tile++) begin
      if (tile > 0) begin
        restart_core();
      end
      mask = ~(4'b0001 << tile);
      program_config();
      set_tile_off(mask);
      expect_tiles_ready("tile alone");
      enable_core();
      start_hits(100);
      drain_and_check("", 0.0);
      if (tiles_seen != ~mask) begin
        fail($sformatf("with tile %0d alone in service tracks came from tiles %b", tile, tiles_seen));
      end
    end
  endtask

  // n tiles finish a seed in 4 / n times the time of four, and the margin
  // covers where the two samples of the record count fall
  task automatic run_tile_off_rate(input real limit);
    integer tiles;
    reg [3:0] mask;
    string figure;
    for (tiles = 1; tiles <= 4; tiles++) begin
      if (tiles > 1) begin
        restart_core();
      end
      mask = 4'b1111 >> tiles;
      program_config();
      set_tile_off(mask);
      enable_core();
      start_hits(100);
      figure = $sformatf("cycles_per_seed_tiles_%0d", tiles);
      measure_done = 1'b0;
      fork
        begin
          measure_sustained(figure, limit * 4.0 / real'(tiles) * RATE_MARGIN);
          measure_done = 1'b1;
        end
      join_none
      drain_and_check(figure, 0.0);
      wait (measure_done);
      if (tiles_seen != ~mask) begin
        fail($sformatf("with tiles %b in service tracks came from tiles %b", ~mask, tiles_seen));
      end
    end
  endtask

  function automatic integer tracks_closed_by(input integer beat);
    integer index;
    integer total;
    total = 0;
    for (index = 1; index <= track_total; index++) begin
      if (close_mem[index] <= beat) begin
        total = total + 1;
      end
    end
    return total;
  endfunction

  // The beats are offered in chunks. TILE_OFF changes once a chunk has been
  // taken and all but the last CHANGE_TAIL of its tracks have left, so that
  // roads are in flight, and the next chunk waits for the write, so that
  // most of its tracks fall in the window of one value.
  task automatic run_tile_off_change;
    reg [3:0] masks [0:CHANGE_CHUNKS - 2];
    reg [31:0] status;
    integer chunk;
    integer index;
    integer first_change;
    masks = '{4'h1, 4'h3, 4'h7, 4'h6, 4'hC, 4'h8, 4'h0, 4'hA, 4'h5, 4'hE, 4'h9, 4'h0};
    program_config();
    enable_core();
    hit_stop = hit_total / CHANGE_CHUNKS;
    start_hits(100);
    first_change = epoch_total - 1;
    for (chunk = 1; chunk < CHANGE_CHUNKS; chunk++) begin
      wait_beats(hit_stop);
      wait_tracks(tracks_closed_by(hit_stop) - CHANGE_TAIL);
      write_tile_off(masks[chunk - 1]);
      apb_read_register(ADDR_STATUS, status);
      if (status[1]) begin
        fail($sformatf("nothing in flight after TILE_OFF became 0x%h: the case does not change it with roads in flight",
                       masks[chunk - 1]));
      end
      if (status[5:2] !== 4'b1111) begin
        fail($sformatf("STATUS reads 0x%08h with TILE_OFF 0x%h, expected every tile ready", status, masks[chunk - 1]));
      end
      apb_expect(ADDR_TILE_OFF, {28'd0, masks[chunk - 1]}, "TILE_OFF read back");
      $display("TILE_OFF 0x%h after %0d beats and %0d tracks", masks[chunk - 1], beats_accepted, tracks_received);
      @(negedge core_clk);
      hit_stop = hit_total * (chunk + 1) / CHANGE_CHUNKS;
    end
    drain_and_check("", 0.0);

    // A value that held over a whole chunk of sustained traffic uses every
    // tile in service, and every write that takes a tile out is followed by
    // a track of a tile that it took out.
    for (index = first_change; index < epoch_total; index++) begin
      $display("TILE_OFF 0x%h: %0d tracks in its window alone, from tiles %b, and %0d from tiles out of dispatch",
               epoch_mask[index], epoch_strict[index], epoch_seen[index], epoch_late[index]);
      if (epoch_strict[index] >= STRICT_TRACKS_PER_TILE * $countones(~epoch_mask[index])
          && epoch_seen[index] != ~epoch_mask[index]) begin
        fail($sformatf("TILE_OFF 0x%h: tracks in its window alone came from tiles %b", epoch_mask[index],
                       epoch_seen[index]));
      end
      if (index > first_change && (epoch_mask[index] & ~epoch_mask[index - 1]) != 4'b0000 && epoch_late[index] == 0) begin
        fail($sformatf("no track of a tile out of dispatch left after TILE_OFF became 0x%h: the case does not take a tile out with roads in flight",
                       epoch_mask[index]));
      end
    end
  endtask

  // with every tile out STATUS stays idle, no record arrives and seeds wait
  task automatic expect_no_dispatch(input string what);
    reg [31:0] tracks;
    reg [31:0] drops;
    reg [31:0] status;
    reg [31:0] seeds;
    integer received;
    longint quiet_end;
    apb_read_register(ADDR_TRACKS, tracks);
    apb_read_register(ADDR_DROPS, drops);
    received = tracks_received;
    quiet_end = cycle + NO_DISPATCH_CYCLES;
    while (cycle < quiet_end) begin
      apb_read_register(ADDR_STATUS, status);
      if (status[5:0] !== 6'b111110) begin
        fail($sformatf("STATUS reads 0x%08h %s, expected 0x0000003e", status, what));
        break;
      end
    end
    apb_expect(ADDR_TRACKS, tracks, {"TRACKS ", what});
    apb_expect(ADDR_DROPS, drops, {"DROPS ", what});
    if (tracks_received != received || tracks_received != tracks) begin
      fail($sformatf("%0d tracks received %s, TRACKS reads %0d", tracks_received, what, tracks));
    end
    apb_read_register(ADDR_SEEDS, seeds);
    if (seeds <= tracks + drops) begin
      fail($sformatf("no seed waits %s: SEEDS %0d, TRACKS %0d, DROPS %0d", what, seeds, tracks, drops));
    end
    $display("%0d seeds wait %s, %0d records", seeds - tracks - drops, what, tracks + drops);
  endtask

  task automatic run_tile_off_all;
    reg [31:0] status;
    reg [31:0] seeds;
    reg [31:0] previous;
    integer beats_at_off;
    integer polls;
    program_config();
    enable_core();
    start_hits(ALL_OFF_HIT_PERCENT);
    wait_tracks(track_total / 6);

    write_tile_off(4'hF);
    beats_at_off = beats_accepted;
    apb_read_register(ADDR_STATUS, status);
    if (status[1]) begin
      fail("nothing in flight when every tile went out: the case does not take them out with roads in flight");
    end
    if (status[5:2] !== 4'b1111) begin
      fail($sformatf("STATUS reads 0x%08h with every tile out, expected every tile ready", status));
    end
    apb_expect(ADDR_TILE_OFF, 32'h0000_000F, "TILE_OFF read back");
    $display("every tile out after %0d beats and %0d tracks", beats_accepted, tracks_received);

    // roads in flight finish
    polls = 0;
    do begin
      apb_read_register(ADDR_STATUS, status);
      polls = polls + 1;
      if (polls > 2000) begin
        abort_run("roads in flight never finished with every tile out");
      end
    end while (!status[1]);

    // hits are taken until every slot holds waiting seeds
    last_progress_cycle = cycle;
    while (hit_blocked_run < RING_FULL_CYCLES) begin
      @(negedge core_clk);
      if (hit_next > hit_total) begin
        abort_run("every beat was taken with every tile out: the case does not fill the ring");
      end
      check_progress("hit_ready to fall with every tile out");
    end
    if (beats_accepted <= beats_at_off) begin
      fail("no beat was taken after every tile went out");
    end
    $display("hit_ready low for %0d cycles after %0d beats, %0d after every tile went out", hit_blocked_run,
             beats_accepted, beats_accepted - beats_at_off);

    // nothing is dispatched and the seeds wait
    apb_read_register(ADDR_SEEDS, seeds);
    do begin
      previous = seeds;
      wait_cycles(RING_FULL_CYCLES);
      apb_read_register(ADDR_SEEDS, seeds);
    end while (seeds != previous);
    expect_no_dispatch("with every tile out");
    if (hit_ready !== 1'b0) begin
      fail("hit_ready rose with every tile out and every slot in use");
    end

    set_tile_off(4'h0);
    drain_and_check("", 0.0);
  endtask

  // every tile out, or some, while a commit is pending
  task automatic commit_with_tile_off(input [3:0] mask);
    longint read_start;
    longint pending_seen;
    reg [31:0] value;
    integer polls;
    apb_write_register(ADDR_CTRL, 32'd3);
    write_tile_off(mask);
    pending_seen = -1;
    polls = 0;
    forever begin
      read_start = cycle;
      apb_read_register(ADDR_CTRL, value);
      if (!value[1]) begin
        break;
      end
      if (pending_seen < 0) begin
        apb_expect(ADDR_TILE_OFF, {28'd0, mask}, "TILE_OFF while a commit is pending");
      end
      pending_seen = read_start;
      polls = polls + 1;
      if (polls > 2000) begin
        abort_run("CTRL.COMMIT never cleared");
      end
    end
    if (pending_seen < 0) begin
      fail($sformatf("the commit was no longer pending after TILE_OFF became 0x%h: the case does not meet it", mask));
    end else begin
      fence_choice = pending_seen;
      fence_arrival = cycle + 64;
    end
    apb_read_register(ADDR_STATUS, value);
    if (value[0]) begin
      fail($sformatf("STATUS 0x%08h shows a commit pending after CTRL.COMMIT cleared", value));
    end
    $display("commit with TILE_OFF 0x%h complete after %0d tracks (%0d of the first configuration)", mask,
             tracks_received, tracks_a);
  endtask

  task automatic run_tile_off_commit;
    bit committed;
    program_config();
    write_config(1'b1, 1'b0, committed);
    set_tile_off(4'h5);
    enable_core();
    start_hits(100);
    wait_tracks(track_total / 4);
    @(negedge core_clk);
    track_phase = 1;
    commit_with_tile_off(4'hF);

    // no seed is dispatched after the commit
    wait_cycles(64);
    track_phase = 2;
    expect_no_dispatch("with every tile out after the commit");
    read_back_staged("staged value read back");

    set_tile_off(4'h9);
    wait_tracks(track_total * 3 / 4);
    @(negedge core_clk);
    commit_with_tile_off(4'h6);
    drain_and_check("", 0.0);
    if (tracks_b == 0) begin
      fail("no track of the second configuration arrived");
    end
    $display("%0d tracks of the first configuration, %0d of the second", tracks_a, tracks_b);
  endtask

  task automatic run_tile_off_reset;
    reg [31:0] value;
    integer index;
    program_config();
    set_tile_off(4'h9);
    enable_core();
    start_hits(RESET_HIT_PERCENT);
    wait_beats(hit_total / 4);
    wait_tracks(1);

    // APB reset alone, cutting a TILE_OFF write, then a write in the first cycle after it
    index = open_epoch(4'h3, cycle);
    fork
      apb_transfer(1'b1, ADDR_TILE_OFF, 32'h0000_0003, 1'b0);
    join_none
    wait (apb_enable === 1'b1);
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b0;
    $display("APB reset cutting a TILE_OFF write after %0d beats and %0d tracks", beats_accepted, tracks_received);
    wait (apb_busy == 1'b0);
    if (!apb_result_aborted) begin
      fail("the TILE_OFF write completed although the APB reset cut it");
    end
    repeat (6) @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b1;
    index = open_epoch(4'hC, cycle);
    apb_transfer(1'b1, ADDR_TILE_OFF, 32'hFFFF_FFFC, 1'b1);
    if (apb_result_error || apb_result_aborted) begin
      fail("TILE_OFF write in the first cycle after APB reset did not complete cleanly");
    end
    settle_epochs(index, cycle + 1);
    apb_expect(ADDR_TILE_OFF, 32'h0000_000C, "TILE_OFF written in the first cycle after APB reset");
    apb_expect(ADDR_ID, ID_VALUE, "ID after APB reset");
    wait_beats(hit_total / 2);

    // APB reset alone with no transfer open, then a read in the first cycle after it
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b0;
    $display("APB reset after %0d beats and %0d tracks", beats_accepted, tracks_received);
    repeat (6) @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b1;
    apb_transfer(1'b0, ADDR_TILE_OFF, 32'd0, 1'b1);
    if (apb_result_error || apb_result_aborted) begin
      fail("TILE_OFF read in the first cycle after APB reset did not complete cleanly");
    end else if (apb_result_data !== 32'h0000_000C) begin
      fail($sformatf("TILE_OFF reads 0x%08h in the first cycle after APB reset, expected 0x0000000c", apb_result_data));
    end
    wait_beats(hit_total * 3 / 4);

    // core reset alone, then a read in the first cycle after it
    assert_core_reset();
    note_core_reset();
    tracks_lost = 1'b1;
    $display("core reset with TILE_OFF 0xc after %0d beats and %0d tracks", beats_accepted, tracks_received);
    if (beats_accepted >= hit_total) begin
      fail("traffic had ended before the core reset");
    end
    repeat (16) @(posedge core_clk);
    release_core_reset();
    apb_transfer(1'b0, ADDR_TILE_OFF, 32'd0, 1'b1);
    if (apb_result_error || apb_result_aborted) begin
      fail("TILE_OFF read in the first cycle after core reset did not complete cleanly");
    end else if (apb_result_data !== 32'd0) begin
      fail($sformatf("TILE_OFF reads 0x%08h in the first cycle after core reset, expected 0", apb_result_data));
    end
    apb_expect(ADDR_CTRL, 32'd0, "CTRL after core reset");
    for (index = 0; index < 6; index++) begin
      apb_expect(ADDR_HIT_DROPS + 12'(4 * index), 32'd0, "counter after core reset");
    end
    expect_tiles_ready("after core reset");

    // the whole case again, with TILE_OFF at its reset value
    @(negedge core_clk);
    hits_active = 1'b0;
    track_phase = 0;
    reset_scoreboard();
    tracks_lost = 1'b0;
    program_config();
    enable_core();
    start_hits(100);
    drain_and_check("", 0.0);
    if (tiles_seen != 4'b1111) begin
      fail($sformatf("after the core reset tracks came only from tiles %b", tiles_seen));
    end
  endtask

  // APB reset alone cutting a transfer. The reset falls in a sweep of
  // offsets around the edge at which the slave raises its request (three
  // edges after the one that starts the setup phase) up to six core cycles
  // and an APB cycle past it, which covers the cycles in which the core
  // takes the request. Before each cut the APB clock moves against the core
  // clock by a random part of a core cycle. The master, cleared by the same
  // reset, drives another address, direction and data while the reset lasts
  // and for a few edges after it, then starts the next transfer.
  function automatic string cut_register_name(input [11:0] address);
    case (address)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_TILE_OFF: return "TILE_OFF";
      default: return register_name(address);
    endcase
  endfunction

  function automatic string transfer_text(input bit write, input [11:0] address, input [31:0] data);
    if (write) begin
      return $sformatf("write of 0x%08h to %s", data, cut_register_name(address));
    end
    return $sformatf("read of %s", cut_register_name(address));
  endfunction

  // cut transfers: reads of STATUS and ID, and a read and a write of CTRL,
  // TILE_OFF and VAR_1 (ADDR_CUT)
  task automatic cut_kind(input integer kind, output bit write, output [11:0] address, output [31:0] data);
    write = kind >= 2 && kind[0];
    case (kind)
      0: address = ADDR_STATUS;
      1: address = ADDR_ID;
      2, 3: address = ADDR_CTRL;
      4, 5: address = ADDR_TILE_OFF;
      default: address = ADDR_CUT;
    endcase
    case (kind)
      3: data = 32'h0000_0003;
      5: data = 32'hFFFF_FFF5;
      7: data = (staged_shadow[ADDR_CUT] ^ 32'h0000_5A5A) & staged_mask(ADDR_CUT);
      default: data = 32'd0;
    endcase
  endtask

  // the value that a register must read when no transfer has changed it
  function automatic [31:0] held_value(input [11:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CTRL: return 32'd1;
      ADDR_TILE_OFF: return 32'd0;
      default: return staged_shadow.exists(address) ? staged_shadow[address] : 32'd0;
    endcase
  endfunction

  // the master's values while it is idle: a write of 0 to CTRL, of 0x8 to
  // TILE_OFF or of another value to WINDOW, or a read there after a cut write
  task automatic idle_bus(input integer kind, input integer step, input [11:0] cut_address, input bit cut_write,
                          output bit write, output [11:0] address, output [31:0] data);
    integer choice;
    choice = (step + kind) % 3;
    if (choice == 0 && cut_address == ADDR_CTRL || choice == 1 && cut_address == ADDR_TILE_OFF) begin
      choice = 2;
    end
    case (choice)
      0: address = ADDR_CTRL;
      1: address = ADDR_TILE_OFF;
      default: address = ADDR_WINDOW;
    endcase
    case (choice)
      0: data = 32'd0;
      1: data = 32'h0000_0008;
      default: data = (held_value(ADDR_WINDOW) ^ 32'h0001_5555) & staged_mask(ADDR_WINDOW);
    endcase
    write = !cut_write || step[0];
  endtask

  // The next transfer reads TILE_OFF, ID or CUT_5 (ADDR_NEXT), or writes
  // CUT_5. It never meets the cut register, and never writes a staged
  // register while a cut commit may be pending.
  task automatic next_transfer(input integer step, input [11:0] cut_address, input bit cut_write,
                               output bit write, output [11:0] address, output [31:0] data);
    write = 1'b0;
    data = 32'd0;
    case (step % 4)
      0: address = ADDR_TILE_OFF;
      1: address = ADDR_ID;
      2: address = ADDR_NEXT;
      default: begin
        address = ADDR_NEXT;
        write = !(cut_write && cut_address == ADDR_CTRL);
      end
    endcase
    if (address == cut_address) begin
      address = ADDR_NEXT;
    end
    if (write) begin
      data = (held_value(ADDR_NEXT) ^ 32'h0000_0A5A) & staged_mask(ADDR_NEXT);
    end
  endtask

  // an event time moved off the APB clock's rising edges, so that no edge races it
  function automatic real off_apb_edge(input real at);
    real phase;
    phase = at - apb_rise_time;
    phase = phase - apb_period * $floor(phase / apb_period);
    if (phase < 0.05 || phase > apb_period - 0.05) begin
      return at + 0.1;
    end
    return at;
  endfunction

  integer cut_writes_taken;
  integer cut_completions;
  bit cut_open;
  bit cut_completed;

  always @(negedge apb_clk) begin
    if (cut_open && apb_ready === 1'b1) begin
      cut_completed = 1'b1;
    end
  end

  task automatic cut_once(input integer kind, input integer step, input real offset, input real width);
    bit cut_write;
    reg [11:0] cut_address;
    reg [31:0] cut_data;
    bit idle_write;
    reg [11:0] idle_address;
    reg [31:0] idle_data;
    bit follow_write;
    reg [11:0] follow_address;
    reg [31:0] follow_data;
    reg [31:0] value;
    reg [31:0] first;
    reg [31:0] second;
    reg [11:0] address;
    reg [11:0] check_address [0:4];
    integer checks;
    integer index;
    real request_edge;
    real fall;
    string what;
    integer gap;

    cut_kind(kind, cut_write, cut_address, cut_data);
    idle_bus(kind, step, cut_address, cut_write, idle_write, idle_address, idle_data);
    next_transfer(step, cut_address, cut_write, follow_write, follow_address, follow_data);
    gap = step % 3;
    what = $sformatf("%s cut %0.2f ns after the request edge by a %0.2f ns APB reset, idle bus %s, %0d edges to a %s",
                     transfer_text(cut_write, cut_address, cut_data), offset, width,
                     transfer_text(idle_write, idle_address, idle_data), gap,
                     transfer_text(follow_write, follow_address, follow_data));

    // a new phase of the APB clock against the core clock, then the setup
    // and access phases of the cut transfer
    apb_stretch = core_period * real'(random_below(1000)) / 1000.0;
    @(negedge apb_clk);
    @(posedge apb_clk);
    request_edge = $realtime + 3.0 * apb_period;
    #(1.0);
    apb_busy = 1'b1;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = cut_write;
    apb_addr = cut_address;
    apb_wdata = cut_data;
    cut_completed = 1'b0;
    cut_open = 1'b1;
    @(posedge apb_clk);
    #(1.0);
    apb_enable = 1'b1;

    // reset, with the master cleared by it
    fall = off_apb_edge(request_edge + offset);
    #(fall - $realtime);
    apb_rst_n = 1'b0;
    cut_open = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = idle_write;
    apb_addr = idle_address;
    apb_wdata = idle_data;
    if (cut_completed) begin
      cut_completions = cut_completions + 1;
    end
    #(off_apb_edge(fall + width) - $realtime);
    apb_rst_n = 1'b1;
    if (gap > 0) begin
      repeat (gap) @(posedge apb_clk);
      #(1.0);
    end

    // the next transfer completes with its own data
    apb_transfer(follow_write, follow_address, follow_data, 1'b1);
    if (apb_result_aborted || apb_result_error) begin
      fail($sformatf("%s: the next transfer did not complete cleanly", what));
    end else if (!follow_write && apb_result_data !== held_value(follow_address)) begin
      fail($sformatf("%s: the next transfer read 0x%08h from %s, expected 0x%08h", what, apb_result_data,
                     cut_register_name(follow_address), held_value(follow_address)));
    end

    // Only the cut transfer's register may differ. The next transfer's
    // register must hold its data, and a cut write may have taken effect.
    checks = 0;
    if (follow_write) begin
      check_address[checks] = follow_address;
      checks = checks + 1;
    end
    check_address[checks] = ADDR_CTRL;
    check_address[checks + 1] = ADDR_TILE_OFF;
    checks = checks + 2;
    if (cut_address == ADDR_ID || cut_address == ADDR_CUT) begin
      check_address[checks] = cut_address;
      checks = checks + 1;
    end
    if (idle_address == ADDR_WINDOW) begin
      check_address[checks] = ADDR_WINDOW;
      checks = checks + 1;
    end
    for (index = 0; index < checks; index++) begin
      address = check_address[index];
      first = (follow_write && index == 0) ? follow_data : held_value(address);
      second = first;
      if (cut_write && address == cut_address) begin
        second = (address == ADDR_TILE_OFF) ? 32'd5 : cut_data;
      end
      apb_read_register(address, value);
      if (value !== first && value !== second) begin
        fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h%s", what, cut_register_name(address), value, first,
                       (second != first) ? $sformatf(" or 0x%08h", second) : ""));
      end else if (value !== first) begin
        cut_writes_taken = cut_writes_taken + 1;
      end
      if (cut_write && address == ADDR_CTRL && value === 32'd3) begin
        wait_commit();
      end else if (value !== held_value(address)) begin
        apb_write_register(address, held_value(address));
      end
    end
  endtask

  // The case's traffic is offered in step with the sweep, so that hits
  // arrive during every cut. After each kind every staged register is read
  // back, and the traffic must match the model at the end.
  localparam integer CUT_KINDS = 8;
  localparam integer CUT_OFFSETS = 16;

  task automatic run_apb_cut;
    integer kind;
    integer step;
    integer cuts;
    integer total;
    integer writes;
    integer lead;
    bit write;
    reg [11:0] address;
    reg [31:0] data;
    integer pulse;
    real span;
    real offset;
    real width;

    program_config();
    enable_core();
    total = CUT_KINDS * CUT_OFFSETS * 2;
    lead = hit_total / 8;
    hit_stop = lead;
    start_hits(100);
    wait_tracks(1);
    $display("clocks: core %0.2f ns, APB %0.2f ns; %0d cuts", core_period, apb_period, total);
    span = 6.0 * core_period + 1.5 * apb_period;
    cuts = 0;
    cut_writes_taken = 0;
    cut_completions = 0;
    for (kind = 0; kind < CUT_KINDS; kind++) begin
      writes = cut_writes_taken;
      for (step = 0; step < CUT_OFFSETS; step++) begin
        offset = -0.5 * apb_period + span * (real'(step) + real'(random_below(1000)) / 1000.0) / real'(CUT_OFFSETS);
        for (pulse = 0; pulse < 2; pulse++) begin
          width = (pulse == 0) ? 0.45 * apb_period : step[0] ? 2.7 * apb_period : 1.3 * apb_period;
          hit_stop = lead + (hit_total - lead) * (cuts + 1) / total;
          cut_once(kind, step, offset, width);
          cuts = cuts + 1;
        end
      end
      read_back_staged("staged value after the cuts");
      cut_kind(kind, write, address, data);
      if (write) begin
        $display("cut %s read back its value in %0d of %0d cuts", transfer_text(write, address, data),
                 cut_writes_taken - writes, 2 * CUT_OFFSETS);
      end
    end
    if (cut_completions > 0) begin
      fail($sformatf("%0d cut transfers completed before their reset: the sweep reaches past the transfer", cut_completions));
    end
    $display("%0d cuts after %0d beats and %0d tracks", cuts, beats_accepted, tracks_received);
    hit_stop = HIT_DEPTH + 1;
    drain_and_check("", 0.0);
  endtask

  // Seeds formed around a commit. The case's crossings are sent one at a
  // time with every tile out of dispatch, so that the seeds stay queued and
  // a commit completes as soon as its write arrives. Each commit, of a set
  // that changes OFFSET_0, OFFSET_11, WINDOW and INV_LEVER, is written a
  // random number of cycles after the beat that closes its crossing, between
  // two reads of SEEDS that show whether the seeds were being formed, and the
  // next crossing is sent once SEEDS holds still. The queued seeds are then
  // dispatched, and every crossing's tracks must be those of its pairs formed
  // with the old set up to some pair and with the new set from there.
  localparam integer PAIR_DEPTH = 4096;
  localparam integer COMMIT_CROSSINGS = 64;
  localparam integer SETTLE_CYCLES = 64;

  reg [207:0] pair_mem [0:PAIR_DEPTH];
  integer pair_total;
  integer crossing_total;
  integer crossing_first [0:COMMIT_CROSSINGS - 1];
  integer crossing_pairs [0:COMMIT_CROSSINGS - 1];
  integer crossing_close [0:COMMIT_CROSSINGS - 1];
  reg [7:0] crossing_bx [0:COMMIT_CROSSINGS - 1];
  integer commit_next;

  task automatic load_commit_case;
    string path;
    integer entries;
    integer index;
    integer crossing;
    integer beat;
    reg [31:0] lane;
    reg [95:0] track;
    bit bx_known;

    path = {case_dir, "/", case_name, "/commits.hex"};
    entries = count_entries(path);
    config_b_total = 0;
    if (entries > 0) begin
      $readmemh(path, config_b_mem);
      config_b_total = integer'(config_b_mem[0][31:0]);
    end
    check_count(path, entries, config_b_total, CONFIG_DEPTH);
    path = {case_dir, "/", case_name, "/pairs.hex"};
    entries = count_entries(path);
    pair_total = 0;
    if (entries > 0) begin
      $readmemh(path, pair_mem);
      pair_total = integer'(pair_mem[0][31:0]);
    end
    check_count(path, entries, pair_total, PAIR_DEPTH);

    // crossings of the pairs table, with the bx of their tracks
    crossing_total = 0;
    for (index = 1; index <= pair_total; index++) begin
      crossing = integer'(pair_mem[index][207:200]);
      if (crossing == crossing_total) begin
        if (crossing >= COMMIT_CROSSINGS) begin
          abort_run($sformatf("pairs.hex holds more than %0d crossings", COMMIT_CROSSINGS));
        end
        crossing_first[crossing] = index;
        crossing_pairs[crossing] = 0;
        crossing_bx[crossing] = 8'd0;
        crossing_total = crossing_total + 1;
        bx_known = 1'b0;
      end else if (crossing != crossing_total - 1) begin
        abort_run($sformatf("pairs.hex entry %0d names crossing %0d after crossing %0d", index, crossing,
                            crossing_total - 1));
      end
      crossing_pairs[crossing] = crossing_pairs[crossing] + 1;
      if (pair_mem[index][197:196] == 2'b00) begin
        continue;
      end
      track = pair_mem[index][196] ? pair_mem[index][95:0] : pair_mem[index][191:96];
      if (!bx_known) begin
        crossing_bx[crossing] = track[93:86];
        bx_known = 1'b1;
      end
      if ((pair_mem[index][196] && pair_mem[index][93:86] != crossing_bx[crossing])
          || (pair_mem[index][197] && pair_mem[index][189:182] != crossing_bx[crossing])) begin
        abort_run($sformatf("pairs.hex entry %0d has a track of another bx than crossing %0d", index, crossing));
      end
    end

    // the beat that closes each crossing, from its end lane
    crossing = 0;
    for (beat = 1; beat <= hit_total; beat++) begin
      for (index = 0; index < 2; index++) begin
        lane = index == 0 ? hit_mem[beat][31:0] : hit_mem[beat][63:32];
        if (lane[1:0] == 2'd2) begin
          if (crossing >= crossing_total || lane[31:24] != crossing_bx[crossing]) begin
            abort_run($sformatf("hits.hex beat %0d ends bx %0d, which is not crossing %0d of pairs.hex", beat,
                                lane[31:24], crossing));
          end
          crossing_close[crossing] = beat;
          crossing = crossing + 1;
        end
      end
    end
    if (crossing != crossing_total) begin
      abort_run($sformatf("hits.hex ends %0d crossings, pairs.hex holds %0d", crossing, crossing_total));
    end
  endtask

  // seeds of a crossing formed with the old set alone
  function automatic integer crossing_seeds(input integer crossing);
    integer index;
    integer seeds;
    seeds = 0;
    for (index = crossing_first[crossing]; index < crossing_first[crossing] + crossing_pairs[crossing]; index++) begin
      seeds = seeds + pair_mem[index][196];
    end
    return seeds;
  endfunction

  // staged writes of the next set, up to the CTRL write that commits it
  task automatic stage_next_set(output reg [31:0] commit_data);
    reg [11:0] address;
    reg [31:0] data;
    commit_data = 32'd0;
    while (commit_next <= config_b_total) begin
      address = config_b_mem[commit_next][43:32];
      data = config_b_mem[commit_next][31:0];
      commit_next = commit_next + 1;
      if (address == ADDR_CTRL) begin
        commit_data = data;
        return;
      end
      apb_write_register(address, data);
      if (staged_mask(address) != 32'd0) begin
        staged_shadow[address] = data & staged_mask(address);
      end
    end
    abort_run("commits.hex has fewer commits than crossings");
  endtask

  task automatic wait_seeds_settled(output reg [31:0] seeds);
    reg [31:0] previous;
    apb_read_register(ADDR_SEEDS, seeds);
    do begin
      previous = seeds;
      wait_cycles(SETTLE_CYCLES);
      apb_read_register(ADDR_SEEDS, seeds);
    end while (seeds != previous);
  endtask

  // Tracks of a crossing against its pairs: old-set tracks below a
  // threshold pair, new-set tracks from it on. Tracks in the table are
  // distinct, and a seed that takes parts from both sets gives none of them.
  task automatic check_crossing(input integer crossing, output integer seeds, output bit split_found);
    integer first;
    integer pairs;
    integer index;
    integer received;
    integer split;
    integer found_low;
    integer found_high;
    integer last_old;
    integer first_new;
    integer formed_old [$];
    integer formed_new [$];
    integer matched_old [$];
    integer matched_new [$];
    integer expected;
    integer matched;
    int unsigned owner [bit [95:0]];
    reg [207:0] entry;
    bit [95:0] key;

    first = crossing_first[crossing];
    pairs = crossing_pairs[crossing];
    for (index = 0; index < pairs; index++) begin
      entry = pair_mem[first + index];
      formed_old.push_back(entry[196]);
      formed_new.push_back(entry[197]);
      if (entry[196]) begin
        owner[{2'b00, entry[93:0]}] = 2 * index;
      end
      if (entry[197]) begin
        owner[{2'b00, entry[189:96]}] = 2 * index + 1;
      end
      matched_old.push_back(entry[196] && received_by_set.exists({2'b00, entry[93:0]}));
      matched_new.push_back(entry[197] && received_by_set.exists({2'b00, entry[189:96]}));
    end

    received = 0;
    last_old = -1;
    first_new = pairs;
    foreach (received_by_set[track]) begin
      if (track[93:86] != crossing_bx[crossing]) begin
        continue;
      end
      received = received + received_by_set[track];
      if (received_by_set[track] > 1) begin
        fail($sformatf("crossing %0d (bx %0d): track %h arrived %0d times", crossing, crossing_bx[crossing], track,
                       received_by_set[track]));
      end
      if (!owner.exists(track)) begin
        fail($sformatf("crossing %0d (bx %0d): track %h (x %0d, tx %0d) is the track of no pair formed with the old or the new set alone, so its seed was formed with parts of both",
                       crossing, crossing_bx[crossing], track, $signed(track[17:0]), $signed(track[33:18])));
      end else if (owner[track] % 2 == 0) begin
        last_old = owner[track] / 2 > last_old ? owner[track] / 2 : last_old;
      end else begin
        first_new = owner[track] / 2 < first_new ? owner[track] / 2 : first_new;
      end
    end

    // every threshold from pair 0 (all new) to pair `pairs` (all old)
    found_low = -1;
    found_high = -1;
    seeds = 0;
    for (split = 0; split <= pairs; split++) begin
      expected = 0;
      matched = 0;
      for (index = 0; index < pairs; index++) begin
        expected = expected + (index < split ? formed_old[index] : formed_new[index]);
        matched = matched + (index < split ? matched_old[index] : matched_new[index]);
      end
      if (expected == received && matched == received) begin
        if (found_low < 0) begin
          found_low = split;
          seeds = expected;
        end
        found_high = split;
      end
    end

    split_found = found_low >= 0;
    if (found_low < 0) begin
      if (last_old >= first_new) begin
        fail($sformatf("crossing %0d (bx %0d): pair %0d gave the track of the old set after pair %0d gave that of the new set",
                       crossing, crossing_bx[crossing], last_old, first_new));
      end
      fail($sformatf("crossing %0d (bx %0d): %0d tracks, which no split of its %0d pairs between the old and the new set gives",
                     crossing, crossing_bx[crossing], received, pairs));
    end else begin
      $display("crossing %0d (bx %0d): %0d pairs, %0d seeds, old set before pair %0d to %0d, new set from there", crossing,
               crossing_bx[crossing], pairs, seeds, found_low, found_high);
    end
  endtask

  task automatic run_seed_commit;
    integer crossing;
    integer first;
    integer last;
    integer round_pairs;
    integer index;
    integer seeds;
    integer expected_seeds;
    integer during;
    integer splits;
    bit split_found;
    bit commit_during [0:COMMIT_CROSSINGS - 1];
    reg [31:0] commit_data;
    reg [31:0] queued;
    reg [31:0] seeds_before;
    reg [31:0] seeds_after;
    reg [31:0] start;
    reg [31:0] value;
    reg [11:0] address;
    integer delay;
    integer received;

    load_commit_case();
    program_config();
    write_tile_off(4'hF);
    enable_core();
    sorting_by_set = 1'b1;
    received_by_set.delete();
    commit_next = 1;
    expected_seeds = 0;
    during = 0;
    splits = 0;
    queued = 32'd0;
    hit_stop = 0;
    start_hits(100);

    // rounds of crossings whose pairs fit the seed queue
    first = 0;
    while (first < crossing_total) begin
      last = first;
      round_pairs = crossing_pairs[first];
      while (last + 1 < crossing_total && round_pairs + crossing_pairs[last + 1] <= SEED_QUEUE_DEPTH && last - first < 14) begin
        last = last + 1;
        round_pairs = round_pairs + crossing_pairs[last];
      end
      if (first > 0) begin
        write_tile_off(4'hF);
      end
      received = tracks_received;
      for (crossing = first; crossing <= last; crossing++) begin
        stage_next_set(commit_data);
        start = queued;
        hit_stop = crossing_close[crossing];
        wait_beats(crossing_close[crossing]);
        delay = random_below(crossing_seeds(crossing));
        wait_cycles(delay);
        apb_read_register(ADDR_SEEDS, seeds_before);
        apb_write_register(ADDR_CTRL, commit_data);
        apb_read_register(ADDR_SEEDS, seeds_after);
        wait_commit();
        wait_seeds_settled(queued);
        commit_during[crossing] = seeds_before != start && seeds_after != queued;
        $display("crossing %0d: commit written %0d cycles after its closing beat, between %0d and %0d of its %0d seeds",
                 crossing, delay, seeds_before - start, seeds_after - start, queued - start);
      end
      if (tracks_received != received) begin
        fail($sformatf("%0d tracks left while every tile was out of dispatch", tracks_received - received));
      end

      // dispatch the round's seeds
      write_tile_off(4'h0);
      index = 0;
      do begin
        apb_read_register(ADDR_SEEDS, queued);
        apb_read_register(ADDR_STATUS, value);
        index = index + 1;
        if (index > 5000) begin
          abort_run($sformatf("the seeds of crossings %0d to %0d never left: SEEDS %0d, %0d tracks", first, last, queued,
                              tracks_received));
        end
      end while (!value[1] || tracks_received < queued);
      for (crossing = first; crossing <= last; crossing++) begin
        check_crossing(crossing, seeds, split_found);
        expected_seeds = expected_seeds + seeds;
        if (split_found) begin
          splits = splits + 1;
          during = during + commit_during[crossing];
        end
      end
      first = last + 1;
    end

    // STATUS, CTRL and the counters, and how many commits met the formation
    // of their crossing
    wait_cycles(QUIET_CYCLES);
    for (index = 0; index < 8; index++) begin
      case (index)
        0: begin
          address = ADDR_STATUS;
          value = 32'h0000_003E;
        end
        1: begin
          address = ADDR_CTRL;
          value = 32'd1;
        end
        default: begin
          address = ADDR_HIT_DROPS + 12'(4 * (index - 2));
          value = (index == 5 || index == 6) ? expected_seeds : (index == 7) ? 32'd0 : count_mem[index - 1];
        end
      endcase
      apb_expect(address, value, "at the end");
    end
    if (tracks_received != expected_seeds) begin
      fail($sformatf("%0d tracks received, %0d seeds formed", tracks_received, expected_seeds));
    end
    if (commit_next <= config_b_total) begin
      fail("commits.hex holds more commits than crossings");
    end
    read_back_staged("staged value after the commits");
    $display("%0d of %0d crossings split between the old and the new set, %0d of them with the commit written while their seeds were formed",
             splits, crossing_total, during);
    if (3 * during < crossing_total) begin
      fail($sformatf("only %0d of %0d commits were written while their crossing's seeds were formed and gave a split",
                     during, crossing_total));
    end
  endtask

  task automatic watchdog;
    #(1.0);
    #(real'(watchdog_cycles) * core_period);
    abort_run($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
  endtask

  // bench state that every test starts from
  task automatic reset_bench_state;
    $assertoff;
    errors = 0;
    cycle = 0;
    watchdog_cycles = 0;
    reset_checks_on = 1'b0;
    first_reset_done = 1'b0;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    test_mode = 1'b0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = 12'd0;
    apb_wdata = 32'd0;
    apb_busy = 1'b0;
    hit_valid = 1'b0;
    hit_data = 64'd0;
    trk_ready = 1'b1;
    trk_mode = 0;
    trk_ready_percent = 100;
    hits_active = 1'b0;
    hit_next = 1;
    hit_valid_percent = 100;
    hit_blocked_run = 0;
    stall_pending = 1'b0;
    stall_data = 96'd0;
    enable_requested = 1'b0;
    core_checks_on = 1'b0;
    apb_checks_on = 1'b0;
    first_beat_cycle = 0;
    last_track_cycle = 0;
    last_progress_cycle = 0;
    track_phase = 0;
    tracks_lost = 1'b0;
    hit_stop = HIT_DEPTH + 1;
    sorting_by_set = 1'b0;
    epoch_total = 0;
    void'(open_epoch(4'h0, 0));
    tracks_strict = 0;
    tracks_spanning = 0;
    fence_choice = 0;
    fence_arrival = 64'h7FFF_FFFF_FFFF_FFFF;
    measure_done = 1'b0;
    staged_shadow.delete();
  endtask

  task automatic run_test;
    real limit;
    longint cycles;

    reset_bench_state();

    // the rate run replays the workload and the cut run the APB reset's
    // case, and the other TILE_OFF runs give the beat that closes the
    // crossing of each track
    case_name = (test_name == "tile_off_rate") ? "workload" : (test_name == "apb_cut") ? "apb_reset" : test_name;
    closes_loaded = test_name.len() > 9 && test_name.substr(0, 8) == "tile_off_" && test_name != "tile_off_rate";
    random_state = 32'h9E37_79B9 ^ random_seed;
    if (random_state == 0) begin
      random_state = 32'h1;
    end

    load_case(test_name == "commit" || test_name == "tile_off_commit");
    reset_scoreboard();
    if ($value$plusargs("watchdog_cycles=%d", cycles)) begin
      watchdog_cycles = cycles;
    end else if (test_name.len() > 9 && test_name.substr(0, 8) == "tile_off_") begin
      watchdog_cycles = 60000 + 80 * hit_total + 200 * count_mem[4];
    end else if (test_name == "apb_cut") begin
      watchdog_cycles = 60000 + 20 * hit_total + 40 * count_mem[4] + longint'(real'(CUT_KINDS * CUT_OFFSETS * 2 * 400) * apb_period / core_period);
    end else begin
      watchdog_cycles = 60000 + 20 * hit_total + 40 * count_mem[4];
    end
    fork
      watchdog();
    join_none

    // Both domains start with their resets released, so that every reset
    // synchronizer shifts in ones whatever state it starts in. The power-on
    // reset then gives each asynchronous reset a falling edge, which an
    // event-driven simulation needs for a register bank on a stopped gated
    // clock. Monitors and assertions wait until that reset has ended.
    repeat (4) @(posedge apb_clk);
    #(1.3);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    reset_checks_on = 1'b1;
    repeat (4) @(posedge core_clk);
    release_core_reset();
    first_reset_done = 1'b1;
    $asserton;
    @(posedge apb_clk);
    #(1.3);
    apb_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    core_checks_on = 1'b1;
    apb_checks_on = 1'b1;

    register_checks();

    case (test_name)
      "workload": begin
        if (!$value$plusargs("max_cycles_per_seed=%f", limit)) begin
          limit = 10.0;
        end
        run_standard("cycles_per_seed", limit);
      end
      "single_muon": begin
        if (!$value$plusargs("max_cycles_per_seed=%f", limit)) begin
          limit = 0.0;
        end
        run_standard("cycles_per_seed_single", limit);
      end
      "stalls": begin
        trk_mode = 1;
        run_standard("", 0.0);
      end
      "ring_full": run_ring_full();
      "core_reset": run_core_reset();
      "apb_reset": run_apb_reset();
      "apb_cut": run_apb_cut();
      "seed_commit": run_seed_commit();
      "commit": run_commit();
      "tile_off_single": begin
        trk_ready_percent = 70;
        trk_mode = 2;
        run_tile_off_single();
      end
      "tile_off_rate": begin
        if (!$value$plusargs("max_cycles_per_seed=%f", limit)) begin
          limit = 10.0;
        end
        run_tile_off_rate(limit);
      end
      "tile_off_change": run_tile_off_change();
      "tile_off_all": run_tile_off_all();
      "tile_off_commit": run_tile_off_commit();
      "tile_off_reset": run_tile_off_reset();
      "random": begin
        hit_valid_percent = 60;
        trk_ready_percent = 70;
        trk_mode = 2;
        run_standard("", 0.0);
      end
      default: run_standard("", 0.0);
    endcase

    if ($test$plusargs("require_all_tiles") && tiles_seen != 4'b1111) begin
      fail($sformatf("tracks came only from tiles %b", tiles_seen));
    end
    if (epoch_total > 1) begin
      $display("tile windows: %0d tracks checked against one TILE_OFF value, %0d against several", tracks_strict,
               tracks_spanning);
    end
  endtask

  // A test may carry clock periods of its own, as in
  // apb_cut+period_ns=30+apb_period_ns=100, which replace those of the
  // command line for that test alone.
  function automatic bit parse_test(input string token, output string name, inout real core, inout real apb);
    integer start;
    integer position;
    integer equals;
    string setting;
    real value;
    start = -1;
    for (position = 0; position <= token.len(); position++) begin
      if (position < token.len() && token[position] != "+") begin
        continue;
      end
      if (start < 0) begin
        name = token.substr(0, position - 1);
      end else begin
        setting = token.substr(start, position - 1);
        equals = -1;
        for (integer index = 0; index < setting.len(); index++) begin
          if (setting[index] == "=" && equals < 0) begin
            equals = index;
          end
        end
        if (equals <= 0) begin
          return 0;
        end
        value = setting.substr(equals + 1, setting.len() - 1).atoreal();
        if (value <= 0.0) begin
          return 0;
        end
        case (setting.substr(0, equals - 1))
          "period_ns": core = value;
          "apb_period_ns": apb = value;
          default: return 0;
        endcase
      end
      start = position + 1;
    end
    return name != "";
  endfunction

  // main sequence, +test= naming one test or several separated by commas
  initial begin
    string tests;
    string name;
    integer start;
    integer position;
    real core;
    real apb;
    real default_core;
    real default_apb;

    abort_requested = 1'b0;
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "workload";
    end
    if (!$value$plusargs("period_ns=%f", default_core)) begin
      default_core = 7.5;
    end
    if (!$value$plusargs("apb_period_ns=%f", default_apb)) begin
      default_apb = 20.0;
    end
    start = 0;
    for (position = 0; position <= tests.len(); position++) begin
      if (position == tests.len() || tests[position] == ",") begin
        test_list.push_back(tests.substr(start, position - 1));
        start = position + 1;
      end
    end
    foreach (test_list[index]) begin
      core = default_core;
      apb = default_apb;
      if (test_list[index] == "" || !parse_test(test_list[index], name, core, apb)) begin
        $display("BENCH FAIL: +test=%s names an empty test or a setting other than period_ns and apb_period_ns", tests);
        $finish;
      end
      test_names.push_back(name);
      test_core_periods.push_back(core);
      test_apb_periods.push_back(apb);
    end
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if (!$value$plusargs("seed=%d", random_seed)) begin
      random_seed = 1;
    end

    // Each test starts both clocks and both resets with the bench state of
    // time 0, so that it meets the same edges as it does alone, and its own
    // processes end with it. Storage that the design does not reset keeps
    // what the test before left.
    run_cycles = 0;
    failed_tests = "";
    for (test_index = 0; test_index < test_list.size(); test_index++) begin
      test_name = test_names[test_index];
      core_period = test_core_periods[test_index];
      apb_period = test_apb_periods[test_index];
      fork
        run_core_clock();
        run_apb_clock();
      join_none
      test_open = 1'b1;
      run_test();
      disable fork;
      close_test();
      if (test_index + 1 < test_list.size()) begin
        reset_bench_state();
      end
    end
    test_index = test_list.size() - 1;
    finish_run();
  end

endmodule
