`timescale 1ns / 1ps

module ksf_kf_pipe_tb;

  parameter MULTS = 6;

  localparam II = (MULTS > 8) ? 2 : (MULTS > 6) ? 3 : 4;
  localparam SLOTS = 12 / II;
  localparam NBUF = SLOTS + 2;
  localparam MAX_ROADS = 4096;
  localparam WATCHDOG = 5000;

  reg core_clk = 1'b0;
  reg rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  // vectors
  reg [1439:0] vectors [0:MAX_ROADS];
  reg [1023:0] path;
  integer      roads;

  // road buffer model
  reg          road_ready;
  reg  [2:0]   road_head;
  reg  [89:0]  road_seed;
  reg  [97:0]  road_init;
  wire         road_take;
  wire         rd_en;
  wire [2:0]   rd_id;
  wire [3:0]   rd_layer;
  reg  [114:0] rd_data;
  wire         rec_valid;
  wire         rec_kind;
  wire [95:0]  rec_data;
  reg          rec_ready;

  ksf_kf_pipe #(
    .MULTS (MULTS)
  ) dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .road_ready (road_ready),
    .road_head  (road_head),
    .road_seed  (road_seed),
    .road_init  (road_init),
    .road_take  (road_take),
    .rd_en      (rd_en),
    .rd_id      (rd_id),
    .rd_layer   (rd_layer),
    .rd_data    (rd_data),
    .rec_valid  (rec_valid),
    .rec_kind   (rec_kind),
    .rec_data   (rec_data),
    .rec_ready  (rec_ready)
  );

  reg [NBUF-1:0] used;
  integer        buffer_road [0:NBUF-1];
  integer        buffer_layer [0:NBUF-1];
  integer        ready_fifo [0:NBUF-1];
  integer        ready_count;
  integer        next_road;
  integer        record_count;
  reg            record_seen [0:MAX_ROADS-1];
  integer        errors;
  integer        cycle;
  integer        last_progress;
  integer        steady_roads;
  integer        steady_first;
  integer        steady_last;
  integer        steady_count;
  reg [31:0]     lfsr;
  integer        stall_left;
  reg            held_valid;
  reg [96:0]     held_record;
  integer        i;
  integer        road;
  integer        buffer;

  function [31:0] step_lfsr;
    input [31:0] value;
    begin
      step_lfsr = {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
    end
  endfunction

  task fail;
    input [8*80-1:0] message;
    begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("error at cycle %0d: %0s", cycle, message);
      end
    end
  endtask

  // the second half of the roads arrives with gaps and meets record stalls
  wire steady = (next_road < steady_roads);

  always @(posedge core_clk) begin
    if (rst_n) begin
      cycle = cycle + 1;
      lfsr = step_lfsr(lfsr);

      // road take
      if (road_take) begin
        if (!road_ready) begin
          fail("road_take without road_ready");
        end else begin
          for (i = 0; i < NBUF - 1; i = i + 1) begin
            ready_fifo[i] = ready_fifo[i+1];
          end
          ready_count = ready_count - 1;
        end
      end

      // layer read, registered
      if (rd_en) begin
        buffer = rd_id;
        if (buffer >= NBUF || !used[buffer]) begin
          fail("read of a free road buffer");
        end else begin
          if (rd_layer != buffer_layer[buffer] + 1) begin
            fail("layer read out of order");
          end
          buffer_layer[buffer] = rd_layer;
          rd_data <= vectors[buffer_road[buffer] + 1][188 + 115 * (rd_layer - 1) +: 115];
          if (rd_layer == 4'd10) begin
            used[buffer] = 1'b0;
          end
        end
      end

      // record
      if (held_valid && (rec_valid !== 1'b1 || {rec_kind, rec_data} !== held_record)) begin
        fail("record changed while held");
      end
      held_valid = rec_valid & ~rec_ready;
      held_record = {rec_kind, rec_data};
      if (rec_valid === 1'b1 && rec_ready) begin
        road = -1;
        for (i = 0; i < next_road; i = i + 1) begin
          if (!record_seen[i] && vectors[i + 1][1339 + 86 +: 8] == rec_data[93:86]) begin
            road = i;
          end
        end
        if (road < 0) begin
          fail("record of no road in flight");
        end else begin
          record_seen[road] = 1'b1;
          record_count = record_count + 1;
          last_progress = cycle;
          if (rec_kind !== vectors[road + 1][1338] || rec_data !== vectors[road + 1][1339 +: 96]) begin
            fail("record differs from the model");
            if (errors <= 10) begin
              $display("  road %0d: got %0d %h, expected %0d %h", road, rec_kind, rec_data,
                       vectors[road + 1][1338], vectors[road + 1][1339 +: 96]);
            end
          end
          if (road >= SLOTS && road < steady_roads - 2 * NBUF) begin
            if (steady_count == 0) begin
              steady_first = cycle;
            end
            steady_last = cycle;
            steady_count = steady_count + 1;
          end
        end
      end
      // like the link queue, ready falls only after a record was taken
      // a long stall lets every slot finish into its bank and wait there
      if (steady || (rec_ready && rec_valid !== 1'b1)) begin
        rec_ready <= 1'b1;
      end else if (stall_left > 0) begin
        stall_left = stall_left - 1;
        rec_ready <= 1'b0;
      end else if (rec_ready && lfsr[15:14] == 2'd0) begin
        stall_left = 24 + lfsr[22:16];
        rec_ready <= 1'b0;
      end else begin
        rec_ready <= (lfsr[3:0] > 4'd11) | (lfsr[9:4] == 6'd0);
      end

      // fill a free buffer with the next road
      if (next_road < roads && (steady || lfsr[12:10] == 3'd0)) begin
        buffer = -1;
        for (i = NBUF - 1; i >= 0; i = i - 1) begin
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
      road_seed <= vectors[buffer_road[ready_fifo[0]] + 1][89:0];
      road_init <= vectors[buffer_road[ready_fifo[0]] + 1][187:90];

      if (cycle - last_progress > WATCHDOG) begin
        $display("watchdog: no record for %0d cycles, %0d of %0d records", WATCHDOG, record_count, roads);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  initial begin
    errors = 0;
    cycle = 0;
    last_progress = 0;
    record_count = 0;
    next_road = 0;
    ready_count = 0;
    used = {NBUF{1'b0}};
    steady_count = 0;
    steady_first = 0;
    steady_last = 0;
    lfsr = 32'h1234_5678;
    stall_left = 0;
    held_valid = 1'b0;
    held_record = 97'd0;
    road_ready = 1'b0;
    road_head = 3'd0;
    road_seed = 90'd0;
    road_init = 98'd0;
    rd_data = 115'd0;
    rec_ready = 1'b1;
    for (i = 0; i < NBUF; i = i + 1) begin
      buffer_road[i] = 0;
      buffer_layer[i] = 0;
      ready_fifo[i] = 0;
    end
    for (i = 0; i < MAX_ROADS; i = i + 1) begin
      record_seen[i] = 1'b0;
    end

    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/kf/roads.hex";
    end
    for (i = 0; i <= MAX_ROADS; i = i + 1) begin
      vectors[i] = 1440'd0;
    end
    $readmemh(path, vectors);
    roads = vectors[0][31:0];
    steady_roads = roads / 2;
    if (roads == 0 || roads > MAX_ROADS) begin
      $display("no road vectors in %0s", path);
      $display("BENCH FAIL");
      $finish;
    end
    $display("MULTS %0d, %0d roads from %0s", MULTS, roads, path);

    repeat (3) @(posedge core_clk);
    rst_n = 1'b1;

    wait (record_count == roads || errors > 10);
    repeat (20) @(posedge core_clk);
    if (rec_valid === 1'b1) begin
      fail("record without a road");
    end
    for (i = 0; i < roads; i = i + 1) begin
      if (!record_seen[i]) begin
        fail("road without a record");
      end
    end
    if (steady_count > 1) begin
      $display("FIGURE cycles_per_road %0.2f", (steady_last - steady_first) * 1.0 / (steady_count - 1));
      if ((steady_last - steady_first) > (steady_count - 1) * (120 / SLOTS)) begin
        fail("steady rate below one road per 120 / SLOTS cycles");
      end
    end
    $display("%0d records, %0d errors", record_count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
