--- a/tb/ksf_tb.sv
+++ b/tb/ksf_tb.sv
@@ -16,10 +16,19 @@
   localparam integer RING_FULL_CYCLES = 500;
   localparam integer SEED_QUEUE_DEPTH = 256;
   localparam integer RECORD_LEAD_CYCLES = 8;
+  localparam integer EPOCH_DEPTH = 64;
+  localparam integer CHANGE_CHUNKS = 13;
+  localparam integer CHANGE_TAIL = 8;
+  localparam integer ALL_OFF_HIT_PERCENT = 30;
+  localparam integer RESET_HIT_PERCENT = 40;
+  localparam integer NO_DISPATCH_CYCLES = 4000;
+  localparam real RATE_MARGIN = 1.01;
+  localparam integer STRICT_TRACKS_PER_TILE = 4;
 
   localparam [11:0] ADDR_ID = 12'h000;
   localparam [11:0] ADDR_CTRL = 12'h004;
   localparam [11:0] ADDR_STATUS = 12'h008;
+  localparam [11:0] ADDR_TILE_OFF = 12'h00C;
   localparam [11:0] ADDR_HIT_DROPS = 12'h010;
   localparam [11:0] ADDR_SEEDS = 12'h01C;
   localparam [11:0] ADDR_TRACKS = 12'h020;
@@ -85,6 +94,10 @@
   reg [95:0] track_mem [0:TRACK_DEPTH];
   reg [95:0] track_b_mem [0:TRACK_DEPTH];
   reg [31:0] count_mem [0:6];
+  reg [31:0] close_mem [0:TRACK_DEPTH];
+  reg [31:0] close_b_mem [0:TRACK_DEPTH];
+  string case_name;
+  bit closes_loaded;
   integer config_total;
   integer config_b_total;
   integer hit_total;
@@ -104,6 +117,33 @@
   integer first_track_tile;
   bit tracks_lost;
 
+  // Tile windows. The road of a track is chosen after the beat that closes
+  // its crossing is taken and before the track leaves, and a TILE_OFF value
+  // holds from the start of the bench's write to the apb_ready of the next
+  // write (for a write cut by an APB reset, of the write after it). Field
+  // [95:94] must name a tile in service under some value that may have held
+  // in that window. The window is built from port events only, so the check
+  // also runs on a netlist.
+  longint beat_cycle [0:HIT_DEPTH];
+  int unsigned close_of [bit [95:0]];
+  reg [3:0] epoch_mask [0:EPOCH_DEPTH - 1];
+  longint epoch_from [0:EPOCH_DEPTH - 1];
+  longint epoch_until [0:EPOCH_DEPTH - 1];
+  reg [3:0] epoch_seen [0:EPOCH_DEPTH - 1];
+  integer epoch_strict [0:EPOCH_DEPTH - 1];
+  integer epoch_late [0:EPOCH_DEPTH - 1];
+  integer epoch_total;
+  integer tracks_strict;
+  integer tracks_spanning;
+
+  // The commit completes after the last read that shows it pending, and then
+  // no road is in flight. A track that leaves 64 cycles after the final read
+  // was therefore chosen after that last pending read began, because the
+  // collector queue drains well within that time with trk_ready high.
+  longint fence_choice;
+  longint fence_arrival;
+  bit measure_done;
+
   // run state
   integer errors;
   longint cycle;
@@ -114,6 +154,7 @@
   integer beats_accepted;
   integer hit_next;
   bit hits_active;
+  integer hit_stop;
   integer hit_valid_percent;
   integer trk_mode;
   integer trk_ready_percent;
@@ -126,8 +167,16 @@
   bit core_checks_on;
   bit apb_checks_on;
   bit [31:0] random_state;
+  integer random_seed;
   longint watchdog_cycles;
 
+  // tests of the run in order, with the failures and cycles of those done
+  string test_list [$];
+  integer test_index;
+  bit test_open;
+  string failed_tests;
+  longint run_cycles;
+
   // apb master results
   reg [31:0] apb_result_data;
   bit apb_result_error;
@@ -142,12 +191,46 @@
     end
   endtask
 
+  task automatic close_test;
+    if (!test_open) begin
+      return;
+    end
+    test_open = 1'b0;
+    run_cycles = run_cycles + cycle;
+    if (errors > 0) begin
+      failed_tests = {failed_tests, (failed_tests == "") ? "" : ", ", $sformatf("%s (%0d errors)", test_name, errors)};
+    end
+    if (test_list.size() > 1) begin
+      $display("test %s: %0d errors in %0d cycles", test_name, errors, cycle);
+    end
+  endtask
+
+  // A run of several tests passes only when every one of them ran and
+  // passed. A test that ends the run early leaves the rest unrun.
   task automatic finish_run;
-    $display("FIGURE cycles %0d", cycle);
-    if (errors == 0) begin
-      $display("BENCH PASS");
+    string skipped;
+    integer index;
+    if (test_list.size() <= 1) begin
+      $display("FIGURE cycles %0d", cycle);
+      if (errors == 0) begin
+        $display("BENCH PASS");
+      end else begin
+        $display("BENCH FAIL %0d errors in test %s", errors, test_name);
+      end
     end else begin
-      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
+      close_test();
+      skipped = "";
+      for (index = test_index + 1; index < test_list.size(); index++) begin
+        skipped = {skipped, (skipped == "") ? "" : ", ", test_list[index]};
+      end
+      $display("FIGURE cycles %0d", run_cycles);
+      if (failed_tests == "" && skipped == "") begin
+        $display("BENCH PASS");
+      end else if (skipped == "") begin
+        $display("BENCH FAIL in tests %s", failed_tests);
+      end else begin
+        $display("BENCH FAIL in tests %s, not run: %s", failed_tests, skipped);
+      end
     end
     $finish;
     #1;
@@ -241,7 +324,7 @@
     integer entries;
     integer index;
 
-    path = {case_dir, "/", test_name, "/config.hex"};
+    path = {case_dir, "/", case_name, "/config.hex"};
     entries = count_entries(path);
     config_total = 0;
     if (entries > 0) begin
@@ -250,7 +333,7 @@
     end
     check_count(path, entries, config_total, CONFIG_DEPTH);
 
-    path = {case_dir, "/", test_name, "/hits.hex"};
+    path = {case_dir, "/", case_name, "/hits.hex"};
     entries = count_entries(path);
     hit_total = 0;
     if (entries > 0) begin
@@ -259,7 +342,7 @@
     end
     check_count(path, entries, hit_total, HIT_DEPTH);
 
-    path = {case_dir, "/", test_name, "/tracks.hex"};
+    path = {case_dir, "/", case_name, "/tracks.hex"};
     entries = count_entries(path);
     track_total = 0;
     if (entries > 0) begin
@@ -268,7 +351,7 @@
     end
     check_count(path, entries, track_total, TRACK_DEPTH);
 
-    path = {case_dir, "/", test_name, "/counts.hex"};
+    path = {case_dir, "/", case_name, "/counts.hex"};
     entries = count_entries(path);
     if (entries > 0) begin
       $readmemh(path, count_mem);
@@ -285,14 +368,14 @@
     config_b_total = 0;
     track_b_total = 0;
     if (with_b) begin
-      path = {case_dir, "/", test_name, "/config_b.hex"};
+      path = {case_dir, "/", case_name, "/config_b.hex"};
       entries = count_entries(path);
       if (entries > 0) begin
         $readmemh(path, config_b_mem);
         config_b_total = integer'(config_b_mem[0][31:0]);
       end
       check_count(path, entries, config_b_total, CONFIG_DEPTH);
-      path = {case_dir, "/", test_name, "/tracks_b.hex"};
+      path = {case_dir, "/", case_name, "/tracks_b.hex"};
       entries = count_entries(path);
       if (entries > 0) begin
         $readmemh(path, track_b_mem);
@@ -301,15 +384,54 @@
       check_count(path, entries, track_b_total, TRACK_DEPTH);
     end
 
+    if (closes_loaded) begin
+      load_closes(1'b0);
+      if (with_b) begin
+        load_closes(1'b1);
+      end
+    end
+
     for (index = 1; index <= track_total; index++) begin
       if (track_mem[index][95:94] != 2'b00) begin
         fail($sformatf("tracks.hex entry %0d has its tile field set", index));
       end
     end
-    $display("case %s/%s: %0d writes, %0d beats, %0d tracks, %0d seeds", case_dir, test_name,
+    $display("case %s/%s: %0d writes, %0d beats, %0d tracks, %0d seeds", case_dir, case_name,
              config_total, hit_total, track_total, count_mem[4]);
   endtask
 
+  task automatic load_closes(input bit use_b);
+    string path;
+    integer entries;
+    integer total;
+    integer tracks;
+    integer index;
+    reg [31:0] beat;
+    path = {case_dir, "/", case_name, use_b ? "/closes_b.hex" : "/closes.hex"};
+    entries = count_entries(path);
+    total = 0;
+    if (entries > 0) begin
+      if (use_b) begin
+        $readmemh(path, close_b_mem);
+        total = integer'(close_b_mem[0]);
+      end else begin
+        $readmemh(path, close_mem);
+        total = integer'(close_mem[0]);
+      end
+    end
+    check_count(path, entries, total, TRACK_DEPTH);
+    tracks = use_b ? track_b_total : track_total;
+    if (total != tracks) begin
+      abort_run($sformatf("case file %s holds %0d closing beats for %0d tracks", path, total, tracks));
+    end
+    for (index = 1; index <= total; index++) begin
+      beat = use_b ? close_b_mem[index] : close_mem[index];
+      if (beat == 0 || beat > hit_total) begin
+        abort_run($sformatf("case file %s entry %0d names beat %0d of %0d", path, index, beat, hit_total));
+      end
+    end
+  endtask
+
   task automatic reset_scoreboard;
     integer index;
     bit [95:0] key;
@@ -331,6 +453,24 @@
         expected_b_left[key] = 1;
       end
     end
+    close_of.delete();
+    if (closes_loaded) begin
+      for (index = 1; index <= track_total; index++) begin
+        key = track_mem[index];
+        if (!close_of.exists(key) || close_mem[index] < close_of[key]) begin
+          close_of[key] = close_mem[index];
+        end
+      end
+      for (index = 1; index <= track_b_total; index++) begin
+        key = track_b_mem[index];
+        if (!close_of.exists(key) || close_b_mem[index] < close_of[key]) begin
+          close_of[key] = close_b_mem[index];
+        end
+      end
+    end
+    for (index = 0; index <= HIT_DEPTH; index++) begin
+      beat_cycle[index] = -1;
+    end
     tracks_received = 0;
     tracks_a = 0;
     tracks_b = 0;
@@ -359,6 +499,78 @@
     return 0;
   endfunction
 
+  // TILE_OFF values the bench wrote, each open until a later write ends it
+  function automatic integer open_epoch(input [3:0] mask, input longint from);
+    if (epoch_total >= EPOCH_DEPTH) begin
+      $fatal(1, "more than %0d TILE_OFF values in one run", EPOCH_DEPTH);
+    end
+    epoch_mask[epoch_total] = mask;
+    epoch_from[epoch_total] = from;
+    epoch_until[epoch_total] = -1;
+    epoch_seen[epoch_total] = 4'b0000;
+    epoch_strict[epoch_total] = 0;
+    epoch_late[epoch_total] = 0;
+    epoch_total = epoch_total + 1;
+    return epoch_total - 1;
+  endfunction
+
+  // every value but the one that a completed write left ends here
+  function automatic void settle_epochs(input integer kept, input longint at);
+    integer index;
+    for (index = 0; index < epoch_total; index++) begin
+      if (index != kept && epoch_until[index] < 0) begin
+        epoch_until[index] = at;
+      end
+    end
+  endfunction
+
+  function automatic bit epoch_overlaps(input integer index, input longint low, input longint high);
+    return epoch_from[index] <= high && (epoch_until[index] < 0 || epoch_until[index] >= low);
+  endfunction
+
+  task automatic check_tile(input [95:0] key, input [1:0] tile);
+    longint low;
+    integer index;
+    integer overlapping;
+    integer only;
+    reg [3:0] allowed;
+    low = first_beat_cycle;
+    if (close_of.exists(key)) begin
+      if (beat_cycle[close_of[key]] < 0) begin
+        fail($sformatf("track %h left before beat %0d, which closes its crossing, was taken", key, close_of[key]));
+        return;
+      end
+      low = beat_cycle[close_of[key]];
+    end
+    if (cycle >= fence_arrival && fence_choice > low) begin
+      low = fence_choice;
+    end
+    allowed = 4'b0000;
+    overlapping = 0;
+    only = -1;
+    for (index = 0; index < epoch_total; index++) begin
+      if (epoch_overlaps(index, low, cycle)) begin
+        allowed = allowed | ~epoch_mask[index];
+        overlapping = overlapping + 1;
+        only = index;
+      end
+    end
+    if (!allowed[tile]) begin
+      fail($sformatf("track %h came from tile %0d, out of dispatch since cycle %0d (tiles in service %b)", key, tile,
+                     low, allowed));
+    end
+    if (overlapping == 1) begin
+      tracks_strict = tracks_strict + 1;
+      epoch_seen[only][tile] = 1'b1;
+      epoch_strict[only] = epoch_strict[only] + 1;
+    end else begin
+      tracks_spanning = tracks_spanning + 1;
+    end
+    if (epoch_mask[epoch_total - 1][tile]) begin
+      epoch_late[epoch_total - 1] = epoch_late[epoch_total - 1] + 1;
+    end
+  endtask
+
   task automatic receive_track(input [95:0] data);
     bit [95:0] key;
     bit taken;
@@ -382,7 +594,9 @@
     if (!taken && track_phase != 0) begin
       taken = take_expected(key, 1'b1);
     end
-    if (!taken) begin
+    if (taken) begin
+      check_tile(key, data[95:94]);
+    end else begin
       if (track_phase == 0 && expected_b_left.exists(key)) begin
         fail($sformatf("track %h of the second configuration arrived before its commit was written", key));
       end else if (track_phase == 2 && expected_left.exists(key)) begin
@@ -444,6 +658,7 @@
           first_beat_seen = 1'b1;
           first_beat_cycle = cycle;
         end
+        beat_cycle[hit_next] = cycle;
         hit_next = hit_next + 1;
       end
       if (hit_valid && hit_ready !== 1'b1) begin
@@ -454,7 +669,7 @@
     end
 
     // next beat, held until taken
-    if (!hits_active || hit_next > hit_total) begin
+    if (!hits_active || hit_next > hit_total || hit_next > hit_stop) begin
       hit_valid <= 1'b0;
     end else if (hit_valid && !transferred) begin
       hit_valid <= 1'b1;
@@ -773,8 +988,9 @@
     if (value[5:0] !== 6'b111110) begin
       fail($sformatf("STATUS after reset reads 0x%08h, expected every tile ready, idle, no commit", value));
     end
-    apb_expect_error(1'b0, 12'h00C);
-    apb_expect_error(1'b1, 12'h00C);
+    apb_expect(ADDR_TILE_OFF, 32'd0, "TILE_OFF after reset");
+    apb_expect_error(1'b0, 12'h028);
+    apb_expect_error(1'b1, 12'h03C);
     apb_expect_error(1'b1, 12'h041);
     apb_expect_error(1'b0, 12'h042);
     apb_expect_error(1'b1, 12'h11C);
@@ -1294,18 +1510,424 @@
     $display("%0d tracks of the first configuration, %0d of the second", tracks_a, tracks_b);
   endtask
 
+  // TILE_OFF written with its unused bits set
+  task automatic write_tile_off(input [3:0] mask);
+    integer index;
+    index = open_epoch(mask, cycle);
+    apb_write_register(ADDR_TILE_OFF, {28'hFFF_FFFF, mask});
+    settle_epochs(index, cycle + 1);
+  endtask
+
+  task automatic set_tile_off(input [3:0] mask);
+    write_tile_off(mask);
+    apb_expect(ADDR_TILE_OFF, {28'd0, mask}, "TILE_OFF read back");
+  endtask
+
+  task automatic note_core_reset;
+    integer index;
+    index = open_epoch(4'h0, cycle);
+    settle_epochs(index, cycle);
+  endtask
+
+  task automatic expect_tiles_ready(input string what);
+    reg [31:0] status;
+    apb_read_register(ADDR_STATUS, status);
+    if (status[5:2] !== 4'b1111) begin
+      fail($sformatf("%s: STATUS reads 0x%08h, expected every tile ready", what, status));
+    end
+  endtask
+
+  // core reset with traffic stopped, then a clean scoreboard
+  task automatic restart_core;
+    @(negedge core_clk);
+    hits_active = 1'b0;
+    assert_core_reset();
+    note_core_reset();
+    repeat (8) @(posedge core_clk);
+    release_core_reset();
+    @(negedge core_clk);
+    track_phase = 0;
+    reset_scoreboard();
+    tracks_lost = 1'b0;
+  endtask
+
+  task automatic run_tile_off_single;
+    integer tile;
+    reg [3:0] mask;
+    for (tile = 0; tile < 4; tile++) begin
+      if (tile > 0) begin
+        restart_core();
+      end
+      mask = ~(4'b0001 << tile);
+      program_config();
+      set_tile_off(mask);
+      expect_tiles_ready("tile alone");
+      enable_core();
+      start_hits(100);
+      drain_and_check("", 0.0);
+      if (tiles_seen != ~mask) begin
+        fail($sformatf("with tile %0d alone in service tracks came from tiles %b", tile, tiles_seen));
+      end
+    end
+  endtask
+
+  // n tiles finish a seed in 4 / n times the time of four, and the margin
+  // covers where the two samples of the record count fall
+  task automatic run_tile_off_rate(input real limit);
+    integer tiles;
+    reg [3:0] mask;
+    string figure;
+    for (tiles = 1; tiles <= 4; tiles++) begin
+      if (tiles > 1) begin
+        restart_core();
+      end
+      mask = 4'b1111 >> tiles;
+      program_config();
+      set_tile_off(mask);
+      enable_core();
+      start_hits(100);
+      figure = $sformatf("cycles_per_seed_tiles_%0d", tiles);
+      measure_done = 1'b0;
+      fork
+        begin
+          measure_sustained(figure, limit * 4.0 / real'(tiles) * RATE_MARGIN);
+          measure_done = 1'b1;
+        end
+      join_none
+      drain_and_check(figure, 0.0);
+      wait (measure_done);
+      if (tiles_seen != ~mask) begin
+        fail($sformatf("with tiles %b in service tracks came from tiles %b", ~mask, tiles_seen));
+      end
+    end
+  endtask
+
+  function automatic integer tracks_closed_by(input integer beat);
+    integer index;
+    integer total;
+    total = 0;
+    for (index = 1; index <= track_total; index++) begin
+      if (close_mem[index] <= beat) begin
+        total = total + 1;
+      end
+    end
+    return total;
+  endfunction
+
+  // The beats are offered in chunks. TILE_OFF changes once a chunk has been
+  // taken and all but the last CHANGE_TAIL of its tracks have left, so that
+  // roads are in flight, and the next chunk waits for the write, so that
+  // most of its tracks fall in the window of one value.
+  task automatic run_tile_off_change;
+    reg [3:0] masks [0:CHANGE_CHUNKS - 2];
+    reg [31:0] status;
+    integer chunk;
+    integer index;
+    integer first_change;
+    masks = '{4'h1, 4'h3, 4'h7, 4'h6, 4'hC, 4'h8, 4'h0, 4'hA, 4'h5, 4'hE, 4'h9, 4'h0};
+    program_config();
+    enable_core();
+    hit_stop = hit_total / CHANGE_CHUNKS;
+    start_hits(100);
+    first_change = epoch_total - 1;
+    for (chunk = 1; chunk < CHANGE_CHUNKS; chunk++) begin
+      wait_beats(hit_stop);
+      wait_tracks(tracks_closed_by(hit_stop) - CHANGE_TAIL);
+      write_tile_off(masks[chunk - 1]);
+      apb_read_register(ADDR_STATUS, status);
+      if (status[1]) begin
+        fail($sformatf("nothing in flight after TILE_OFF became 0x%h: the case does not change it with roads in flight",
+                       masks[chunk - 1]));
+      end
+      if (status[5:2] !== 4'b1111) begin
+        fail($sformatf("STATUS reads 0x%08h with TILE_OFF 0x%h, expected every tile ready", status, masks[chunk - 1]));
+      end
+      apb_expect(ADDR_TILE_OFF, {28'd0, masks[chunk - 1]}, "TILE_OFF read back");
+      $display("TILE_OFF 0x%h after %0d beats and %0d tracks", masks[chunk - 1], beats_accepted, tracks_received);
+      @(negedge core_clk);
+      hit_stop = hit_total * (chunk + 1) / CHANGE_CHUNKS;
+    end
+    drain_and_check("", 0.0);
+
+    // A value that held over a whole chunk of sustained traffic uses every
+    // tile in service, and every write that takes a tile out is followed by
+    // a track of a tile that it took out.
+    for (index = first_change; index < epoch_total; index++) begin
+      $display("TILE_OFF 0x%h: %0d tracks in its window alone, from tiles %b, and %0d from tiles out of dispatch",
+               epoch_mask[index], epoch_strict[index], epoch_seen[index], epoch_late[index]);
+      if (epoch_strict[index] >= STRICT_TRACKS_PER_TILE * $countones(~epoch_mask[index])
+          && epoch_seen[index] != ~epoch_mask[index]) begin
+        fail($sformatf("TILE_OFF 0x%h: tracks in its window alone came from tiles %b", epoch_mask[index],
+                       epoch_seen[index]));
+      end
+      if (index > first_change && (epoch_mask[index] & ~epoch_mask[index - 1]) != 4'b0000 && epoch_late[index] == 0) begin
+        fail($sformatf("no track of a tile out of dispatch left after TILE_OFF became 0x%h: the case does not take a tile out with roads in flight",
+                       epoch_mask[index]));
+      end
+    end
+  endtask
+
+  // with every tile out STATUS stays idle, no record arrives and seeds wait
+  task automatic expect_no_dispatch(input string what);
+    reg [31:0] tracks;
+    reg [31:0] drops;
+    reg [31:0] status;
+    reg [31:0] seeds;
+    integer received;
+    longint quiet_end;
+    apb_read_register(ADDR_TRACKS, tracks);
+    apb_read_register(ADDR_DROPS, drops);
+    received = tracks_received;
+    quiet_end = cycle + NO_DISPATCH_CYCLES;
+    while (cycle < quiet_end) begin
+      apb_read_register(ADDR_STATUS, status);
+      if (status[5:0] !== 6'b111110) begin
+        fail($sformatf("STATUS reads 0x%08h %s, expected 0x0000003e", status, what));
+        break;
+      end
+    end
+    apb_expect(ADDR_TRACKS, tracks, {"TRACKS ", what});
+    apb_expect(ADDR_DROPS, drops, {"DROPS ", what});
+    if (tracks_received != received || tracks_received != tracks) begin
+      fail($sformatf("%0d tracks received %s, TRACKS reads %0d", tracks_received, what, tracks));
+    end
+    apb_read_register(ADDR_SEEDS, seeds);
+    if (seeds <= tracks + drops) begin
+      fail($sformatf("no seed waits %s: SEEDS %0d, TRACKS %0d, DROPS %0d", what, seeds, tracks, drops));
+    end
+    $display("%0d seeds wait %s, %0d records", seeds - tracks - drops, what, tracks + drops);
+  endtask
+
+  task automatic run_tile_off_all;
+    reg [31:0] status;
+    reg [31:0] seeds;
+    reg [31:0] previous;
+    integer beats_at_off;
+    integer polls;
+    program_config();
+    enable_core();
+    start_hits(ALL_OFF_HIT_PERCENT);
+    wait_tracks(track_total / 6);
+
+    write_tile_off(4'hF);
+    beats_at_off = beats_accepted;
+    apb_read_register(ADDR_STATUS, status);
+    if (status[1]) begin
+      fail("nothing in flight when every tile went out: the case does not take them out with roads in flight");
+    end
+    if (status[5:2] !== 4'b1111) begin
+      fail($sformatf("STATUS reads 0x%08h with every tile out, expected every tile ready", status));
+    end
+    apb_expect(ADDR_TILE_OFF, 32'h0000_000F, "TILE_OFF read back");
+    $display("every tile out after %0d beats and %0d tracks", beats_accepted, tracks_received);
+
+    // roads in flight finish
+    polls = 0;
+    do begin
+      apb_read_register(ADDR_STATUS, status);
+      polls = polls + 1;
+      if (polls > 2000) begin
+        abort_run("roads in flight never finished with every tile out");
+      end
+    end while (!status[1]);
+
+    // hits are taken until every slot holds waiting seeds
+    last_progress_cycle = cycle;
+    while (hit_blocked_run < RING_FULL_CYCLES) begin
+      @(negedge core_clk);
+      if (hit_next > hit_total) begin
+        abort_run("every beat was taken with every tile out: the case does not fill the ring");
+      end
+      check_progress("hit_ready to fall with every tile out");
+    end
+    if (beats_accepted <= beats_at_off) begin
+      fail("no beat was taken after every tile went out");
+    end
+    $display("hit_ready low for %0d cycles after %0d beats, %0d after every tile went out", hit_blocked_run,
+             beats_accepted, beats_accepted - beats_at_off);
+
+    // nothing is dispatched and the seeds wait
+    apb_read_register(ADDR_SEEDS, seeds);
+    do begin
+      previous = seeds;
+      wait_cycles(RING_FULL_CYCLES);
+      apb_read_register(ADDR_SEEDS, seeds);
+    end while (seeds != previous);
+    expect_no_dispatch("with every tile out");
+    if (hit_ready !== 1'b0) begin
+      fail("hit_ready rose with every tile out and every slot in use");
+    end
+
+    set_tile_off(4'h0);
+    drain_and_check("", 0.0);
+  endtask
+
+  // every tile out, or some, while a commit is pending
+  task automatic commit_with_tile_off(input [3:0] mask);
+    longint read_start;
+    longint pending_seen;
+    reg [31:0] value;
+    integer polls;
+    apb_write_register(ADDR_CTRL, 32'd3);
+    write_tile_off(mask);
+    pending_seen = -1;
+    polls = 0;
+    forever begin
+      read_start = cycle;
+      apb_read_register(ADDR_CTRL, value);
+      if (!value[1]) begin
+        break;
+      end
+      if (pending_seen < 0) begin
+        apb_expect(ADDR_TILE_OFF, {28'd0, mask}, "TILE_OFF while a commit is pending");
+      end
+      pending_seen = read_start;
+      polls = polls + 1;
+      if (polls > 2000) begin
+        abort_run("CTRL.COMMIT never cleared");
+      end
+    end
+    if (pending_seen < 0) begin
+      fail($sformatf("the commit was no longer pending after TILE_OFF became 0x%h: the case does not meet it", mask));
+    end else begin
+      fence_choice = pending_seen;
+      fence_arrival = cycle + 64;
+    end
+    apb_read_register(ADDR_STATUS, value);
+    if (value[0]) begin
+      fail($sformatf("STATUS 0x%08h shows a commit pending after CTRL.COMMIT cleared", value));
+    end
+    $display("commit with TILE_OFF 0x%h complete after %0d tracks (%0d of the first configuration)", mask,
+             tracks_received, tracks_a);
+  endtask
+
+  task automatic run_tile_off_commit;
+    bit committed;
+    program_config();
+    write_config(1'b1, 1'b0, committed);
+    set_tile_off(4'h5);
+    enable_core();
+    start_hits(100);
+    wait_tracks(track_total / 4);
+    @(negedge core_clk);
+    track_phase = 1;
+    commit_with_tile_off(4'hF);
+
+    // no seed is dispatched after the commit
+    wait_cycles(64);
+    track_phase = 2;
+    expect_no_dispatch("with every tile out after the commit");
+    read_back_staged("staged value read back");
+
+    set_tile_off(4'h9);
+    wait_tracks(track_total * 3 / 4);
+    @(negedge core_clk);
+    commit_with_tile_off(4'h6);
+    drain_and_check("", 0.0);
+    if (tracks_b == 0) begin
+      fail("no track of the second configuration arrived");
+    end
+    $display("%0d tracks of the first configuration, %0d of the second", tracks_a, tracks_b);
+  endtask
+
+  task automatic run_tile_off_reset;
+    reg [31:0] value;
+    integer index;
+    program_config();
+    set_tile_off(4'h9);
+    enable_core();
+    start_hits(RESET_HIT_PERCENT);
+    wait_beats(hit_total / 4);
+    wait_tracks(1);
+
+    // APB reset alone, cutting a TILE_OFF write, then a write in the first cycle after it
+    index = open_epoch(4'h3, cycle);
+    fork
+      apb_transfer(1'b1, ADDR_TILE_OFF, 32'h0000_0003, 1'b0);
+    join_none
+    wait (apb_enable === 1'b1);
+    @(posedge apb_clk);
+    #(1.3);
+    apb_rst_n = 1'b0;
+    $display("APB reset cutting a TILE_OFF write after %0d beats and %0d tracks", beats_accepted, tracks_received);
+    wait (apb_busy == 1'b0);
+    if (!apb_result_aborted) begin
+      fail("the TILE_OFF write completed although the APB reset cut it");
+    end
+    repeat (6) @(posedge apb_clk);
+    #(1.3);
+    apb_rst_n = 1'b1;
+    index = open_epoch(4'hC, cycle);
+    apb_transfer(1'b1, ADDR_TILE_OFF, 32'hFFFF_FFFC, 1'b1);
+    if (apb_result_error || apb_result_aborted) begin
+      fail("TILE_OFF write in the first cycle after APB reset did not complete cleanly");
+    end
+    settle_epochs(index, cycle + 1);
+    apb_expect(ADDR_TILE_OFF, 32'h0000_000C, "TILE_OFF written in the first cycle after APB reset");
+    apb_expect(ADDR_ID, ID_VALUE, "ID after APB reset");
+    wait_beats(hit_total / 2);
+
+    // APB reset alone with no transfer open, then a read in the first cycle after it
+    @(posedge apb_clk);
+    #(1.3);
+    apb_rst_n = 1'b0;
+    $display("APB reset after %0d beats and %0d tracks", beats_accepted, tracks_received);
+    repeat (6) @(posedge apb_clk);
+    #(1.3);
+    apb_rst_n = 1'b1;
+    apb_transfer(1'b0, ADDR_TILE_OFF, 32'd0, 1'b1);
+    if (apb_result_error || apb_result_aborted) begin
+      fail("TILE_OFF read in the first cycle after APB reset did not complete cleanly");
+    end else if (apb_result_data !== 32'h0000_000C) begin
+      fail($sformatf("TILE_OFF reads 0x%08h in the first cycle after APB reset, expected 0x0000000c", apb_result_data));
+    end
+    wait_beats(hit_total * 3 / 4);
+
+    // core reset alone, then a read in the first cycle after it
+    assert_core_reset();
+    note_core_reset();
+    tracks_lost = 1'b1;
+    $display("core reset with TILE_OFF 0xc after %0d beats and %0d tracks", beats_accepted, tracks_received);
+    if (beats_accepted >= hit_total) begin
+      fail("traffic had ended before the core reset");
+    end
+    repeat (16) @(posedge core_clk);
+    release_core_reset();
+    apb_transfer(1'b0, ADDR_TILE_OFF, 32'd0, 1'b1);
+    if (apb_result_error || apb_result_aborted) begin
+      fail("TILE_OFF read in the first cycle after core reset did not complete cleanly");
+    end else if (apb_result_data !== 32'd0) begin
+      fail($sformatf("TILE_OFF reads 0x%08h in the first cycle after core reset, expected 0", apb_result_data));
+    end
+    apb_expect(ADDR_CTRL, 32'd0, "CTRL after core reset");
+    for (index = 0; index < 6; index++) begin
+      apb_expect(ADDR_HIT_DROPS + 12'(4 * index), 32'd0, "counter after core reset");
+    end
+    expect_tiles_ready("after core reset");
+
+    // the whole case again, with TILE_OFF at its reset value
+    @(negedge core_clk);
+    hits_active = 1'b0;
+    track_phase = 0;
+    reset_scoreboard();
+    tracks_lost = 1'b0;
+    program_config();
+    enable_core();
+    start_hits(100);
+    drain_and_check("", 0.0);
+    if (tiles_seen != 4'b1111) begin
+      fail($sformatf("after the core reset tracks came only from tiles %b", tiles_seen));
+    end
+  endtask
+
   task automatic watchdog;
     #(1.0);
     #(real'(watchdog_cycles) * core_period);
     abort_run($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
   endtask
 
-  // main sequence
-  initial begin
-    real limit;
-    integer seed;
-    longint cycles;
-
+  // bench state that every test starts from
+  task automatic reset_bench_state;
     $assertoff;
     errors = 0;
     cycle = 0;
@@ -1340,25 +1962,61 @@
     last_progress_cycle = 0;
     track_phase = 0;
     tracks_lost = 1'b0;
+    hit_stop = HIT_DEPTH + 1;
+    epoch_total = 0;
+    void'(open_epoch(4'h0, 0));
+    tracks_strict = 0;
+    tracks_spanning = 0;
+    fence_choice = 0;
+    fence_arrival = 64'h7FFF_FFFF_FFFF_FFFF;
+    measure_done = 1'b0;
+    staged_shadow.delete();
+  endtask
 
-    if (!$value$plusargs("test=%s", test_name)) begin
-      test_name = "workload";
-    end
-    if (!$value$plusargs("cases=%s", case_dir)) begin
-      case_dir = "tests/cases";
-    end
-    if (!$value$plusargs("seed=%d", seed)) begin
-      seed = 1;
-    end
-    random_state = 32'h9E37_79B9 ^ seed;
+  // A later test of the run starts at a time at which both clocks have the
+  // phase of time 0, so that it meets the same edges as it does alone.
+  task automatic align_clocks;
+    longint core_step;
+    longint apb_step;
+    longint divisor;
+    longint remainder;
+    longint common;
+    longint now;
+    core_step = 2 * longint'(core_period * 500.0);
+    apb_step = longint'(APB_PERIOD * 1000.0);
+    divisor = core_step;
+    remainder = apb_step;
+    while (remainder != 0) begin
+      now = divisor % remainder;
+      divisor = remainder;
+      remainder = now;
+    end
+    common = core_step / divisor * apb_step;
+    now = longint'($realtime * 1000.0);
+    #(real'((common - now % common) % common) / 1000.0);
+  endtask
+
+  task automatic run_test;
+    real limit;
+    longint cycles;
+
+    reset_bench_state();
+
+    // the rate run replays the workload, and the other TILE_OFF runs give
+    // the beat that closes the crossing of each track
+    case_name = (test_name == "tile_off_rate") ? "workload" : test_name;
+    closes_loaded = test_name.len() > 9 && test_name.substr(0, 8) == "tile_off_" && test_name != "tile_off_rate";
+    random_state = 32'h9E37_79B9 ^ random_seed;
     if (random_state == 0) begin
       random_state = 32'h1;
     end
 
-    load_case(test_name == "commit");
+    load_case(test_name == "commit" || test_name == "tile_off_commit");
     reset_scoreboard();
     if ($value$plusargs("watchdog_cycles=%d", cycles)) begin
       watchdog_cycles = cycles;
+    end else if (test_name.len() > 9 && test_name.substr(0, 8) == "tile_off_") begin
+      watchdog_cycles = 60000 + 80 * hit_total + 200 * count_mem[4];
     end else begin
       watchdog_cycles = 60000 + 20 * hit_total + 40 * count_mem[4];
     end
@@ -1411,6 +2069,21 @@
       "core_reset": run_core_reset();
       "apb_reset": run_apb_reset();
       "commit": run_commit();
+      "tile_off_single": begin
+        trk_ready_percent = 70;
+        trk_mode = 2;
+        run_tile_off_single();
+      end
+      "tile_off_rate": begin
+        if (!$value$plusargs("max_cycles_per_seed=%f", limit)) begin
+          limit = 10.0;
+        end
+        run_tile_off_rate(limit);
+      end
+      "tile_off_change": run_tile_off_change();
+      "tile_off_all": run_tile_off_all();
+      "tile_off_commit": run_tile_off_commit();
+      "tile_off_reset": run_tile_off_reset();
       "random": begin
         hit_valid_percent = 60;
         trk_ready_percent = 70;
@@ -1423,6 +2096,60 @@
     if ($test$plusargs("require_all_tiles") && tiles_seen != 4'b1111) begin
       fail($sformatf("tracks came only from tiles %b", tiles_seen));
     end
+    if (epoch_total > 1) begin
+      $display("tile windows: %0d tracks checked against one TILE_OFF value, %0d against several", tracks_strict,
+               tracks_spanning);
+    end
+  endtask
+
+  // main sequence, +test= naming one test or several separated by commas
+  initial begin
+    string tests;
+    integer start;
+    integer position;
+
+    if (!$value$plusargs("test=%s", tests)) begin
+      tests = "workload";
+    end
+    start = 0;
+    for (position = 0; position <= tests.len(); position++) begin
+      if (position == tests.len() || tests[position] == ",") begin
+        test_list.push_back(tests.substr(start, position - 1));
+        start = position + 1;
+      end
+    end
+    foreach (test_list[index]) begin
+      if (test_list[index] == "") begin
+        $display("BENCH FAIL: +test=%s names an empty test", tests);
+        $finish;
+      end
+    end
+    if (!$value$plusargs("cases=%s", case_dir)) begin
+      case_dir = "tests/cases";
+    end
+    if (!$value$plusargs("seed=%d", random_seed)) begin
+      random_seed = 1;
+    end
+
+    // Each test starts from both resets with the bench state of time 0, and
+    // its own processes end with it. Storage that the design does not reset
+    // keeps what the test before left.
+    run_cycles = 0;
+    failed_tests = "";
+    for (test_index = 0; test_index < test_list.size(); test_index++) begin
+      if (test_index > 0) begin
+        align_clocks();
+      end
+      test_name = test_list[test_index];
+      test_open = 1'b1;
+      run_test();
+      disable fork;
+      close_test();
+      if (test_index + 1 < test_list.size()) begin
+        reset_bench_state();
+      end
+    end
+    test_index = test_list.size() - 1;
     finish_run();
   end
 
