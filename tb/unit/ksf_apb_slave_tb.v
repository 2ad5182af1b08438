`timescale 1ns / 1ps

module ksf_apb_slave_tb;

  localparam integer TIMEOUT = 200;

  // clock periods in ns, set with +apb_period= and +core_period=
  real apb_period = 20.0;
  real core_period = 7.5;
  real output_delay = 1.0;

  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b1;
  reg         clk = 1'b0;
  reg         core_rst_n = 1'b1;
  wire        slave_rst_n;
  wire        link_rst_n;
  wire        core_side_rst_n;

  reg         apb_sel = 1'b0;
  reg         apb_enable = 1'b0;
  reg         apb_write = 1'b0;
  reg  [11:0] apb_addr = 12'd0;
  reg  [31:0] apb_wdata = 32'd0;
  wire [31:0] apb_rdata;
  wire        apb_ready;
  wire        apb_slverr;

  wire        req;
  reg         ack_n = 1'b1;
  wire        held_write;
  wire [11:0] held_addr;
  wire [31:0] held_wdata;
  reg  [31:0] read_data;
  reg         read_err;

  integer errors = 0;
  reg     checks_on = 1'b0;

  initial begin
    if ($value$plusargs("apb_period=%f", apb_period)) begin
      $display("apb_clk period %0.2f ns", apb_period);
    end
    if ($value$plusargs("core_period=%f", core_period)) begin
      $display("core_clk period %0.2f ns", core_period);
    end
    output_delay = apb_period / 20.0;
    fork
      forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      begin
        #2.1;
        forever #(core_period / 2.0) clk = ~clk;
      end
    join
  end

  // Resets are wired as at the top. Each is asserted at once and released on
  // the second edge of its clock, the slave's bus side also follows the core
  // reset, and link_rst_n is the core reset synchronized into apb_clk.
  ksf_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_side_rst_n)
  );

  ksf_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n & core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (slave_rst_n)
  );

  ksf_reset_sync u_link_reset (
    .clk       (apb_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (link_rst_n)
  );

  ksf_apb_slave dut (
    .clk        (apb_clk),
    .rst_n      (slave_rst_n),
    .link_rst_n (link_rst_n),
    .scan_en    (1'b0),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .ack_n      (ack_n),
    .held_write (held_write),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .read_data  (read_data),
    .read_err   (read_err)
  );

  task fail(input [8*96-1:0] text);
    begin
      if (errors < 20) begin
        $display("ERROR %0.1f ns: %0s", $realtime, text);
      end
      errors = errors + 1;
    end
  endtask

  reg [31:0] random_state = 32'h6A09_E667;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // the transfer the master has open, until its apb_ready is seen
  reg         open_valid = 1'b0;
  reg         open_write;
  reg  [11:0] open_addr;
  reg  [31:0] open_wdata;
  integer     open_takes = 0;
  reg  [31:0] open_answer_data;
  reg         open_answer_err;

  // the last transfer cut by an APB reset, until the next one is taken
  reg         cut_valid = 1'b0;
  reg         cut_write;
  reg  [11:0] cut_addr;
  reg  [31:0] cut_wdata;
  integer     cut_takes = 0;
  reg         cut_request_up;

  localparam [1:0] TAKE_NONE = 2'd0;
  localparam [1:0] TAKE_OPEN = 2'd1;
  localparam [1:0] TAKE_CUT = 2'd2;
  localparam [1:0] TAKE_OTHER = 2'd3;

  reg  [1:0]  last_take = TAKE_NONE;

  function same_bundle(input write, input [11:0] address, input [31:0] data);
    begin
      same_bundle = held_write === write && held_addr === address && (!write || held_wdata === data);
    end
  endfunction

  // Core side, timed as the register port: a two-flop synchronizer on req,
  // the copy of the held bundle when the request is seen and the
  // acknowledge three cycles later. The release follows the request's fall
  // after up to 15 cycles, as from a slower core clock. Read data and error
  // are valid while the acknowledge is up, and noise at any other time.
  reg         req_meta;
  reg         req_seen;
  reg  [2:0]  core_state;
  reg  [3:0]  core_delay;
  reg  [7:0]  serial = 8'd0;
  reg  [31:0] answer_data;
  reg         answer_err;
  reg  [31:0] answer_value;
  reg         answer_flag;
  reg  [31:0] noise = 32'h1F83_D9AB;
  reg         slow_release = 1'b0;

  localparam [2:0] CORE_IDLE = 3'd0;
  localparam [2:0] CORE_WORK = 3'd1;
  localparam [2:0] CORE_ACK = 3'd2;

  always @(posedge clk or negedge core_side_rst_n) begin
    if (!core_side_rst_n) begin
      req_meta <= 1'b0;
      req_seen <= 1'b0;
      ack_n <= 1'b1;
      core_state <= CORE_IDLE;
      core_delay <= 4'd0;
    end else begin
      req_meta <= req;
      req_seen <= req_meta;
      case (core_state)
        CORE_IDLE: begin
          if (req_seen) begin
            serial = serial + 8'd1;
            answer_value = {serial, held_addr[7:0], held_wdata[7:0], held_write, 7'd0} ^ 32'h0000_0055;
            answer_flag = held_addr[1] ^ held_addr[0] ^ held_addr[11];
            if (open_valid && same_bundle(open_write, open_addr, open_wdata)) begin
              open_takes = open_takes + 1;
              open_answer_data = answer_value;
              open_answer_err = answer_flag;
              last_take = TAKE_OPEN;
              cut_valid = 1'b0;
            end else if (cut_valid && same_bundle(cut_write, cut_addr, cut_wdata)) begin
              cut_takes = cut_takes + 1;
              last_take = TAKE_CUT;
              if (cut_takes > 1) begin
                fail("transfer cut by an APB reset taken more than once by the core side");
              end
            end else begin
              last_take = TAKE_OTHER;
              if (checks_on) begin
                fail("held bundle matches neither the open APB transfer nor one cut by a reset");
              end
            end
            answer_data <= answer_value;
            answer_err <= answer_flag;
            core_delay <= 4'd2;
            core_state <= CORE_WORK;
          end
        end
        CORE_WORK: begin
          if (core_delay == 4'd0) begin
            ack_n <= 1'b0;
            core_delay <= noise[3:0] & {4{slow_release}};
            core_state <= CORE_ACK;
          end else begin
            core_delay <= core_delay - 4'd1;
          end
        end
        default: begin
          if (!req_seen && core_delay == 4'd0) begin
            ack_n <= 1'b1;
            core_state <= CORE_IDLE;
          end else if (!req_seen) begin
            core_delay <= core_delay - 4'd1;
          end
        end
      endcase
    end
  end

  always @(posedge clk) begin
    noise <= next_random(noise);
  end

  always @(*) begin
    if (!ack_n) begin
      read_data = answer_data;
      read_err = answer_err;
    end else begin
      read_data = noise;
      read_err = noise[3];
    end
  end

  // handshake rules at the core side of the slave
  reg [11:0] req_addr;
  reg [31:0] req_wdata;
  reg        req_write;
  reg        req_last = 1'b0;
  reg        bundle_held = 1'b0;
  reg        ack_given = 1'b0;

  always @(posedge req) begin
    if (checks_on && ack_n !== 1'b1) begin
      fail("request raised before the acknowledge of the last one was released");
    end
  end

  always @(negedge ack_n) begin
    ack_given = 1'b1;
  end

  always @(negedge link_rst_n) begin
    bundle_held = 1'b0;
  end

  // The bundle is a qualified crossing. It must stay as sent from the
  // request's rise until the acknowledge is released, and only a core reset
  // may end that early. An APB reset alone is no exception.
  always @(posedge apb_clk) begin
    #0.01;
    if (link_rst_n !== 1'b1) begin
      bundle_held = 1'b0;
      if (checks_on && req !== 1'b0) begin
        fail("req not low during a core reset");
      end
    end else if (req === 1'b1 && req_last !== 1'b1) begin
      req_write = held_write;
      req_addr = held_addr;
      req_wdata = held_wdata;
      bundle_held = 1'b1;
      ack_given = 1'b0;
    end else if (bundle_held) begin
      if (checks_on && req !== 1'b1 && req_last === 1'b1 && !ack_given) begin
        fail("request dropped before it was acknowledged");
      end
      if (req !== 1'b1 && ack_given && ack_n === 1'b1) begin
        bundle_held = 1'b0;
      end else if (checks_on && !same_bundle(req_write, req_addr, req_wdata)) begin
        fail(req === 1'b1 ? "held bundle changed while the request is up"
                          : "held bundle changed before the acknowledge was released");
      end
    end
    req_last = req;
  end

  // APB-side rules
  reg request_in_reset = 1'b0;

  always @(posedge apb_clk) begin
    #0.01;
    if (checks_on) begin
      if (slave_rst_n !== 1'b1) begin
        if (apb_ready !== 1'b0 || apb_slverr !== 1'b0) begin
          fail("apb_ready or apb_slverr not low during the APB reset");
        end
        if (link_rst_n === 1'b1 && req === 1'b1) begin
          request_in_reset = 1'b1;
        end
      end else begin
        if ((^{apb_ready, apb_slverr}) === 1'bx) begin
          fail("apb_ready or apb_slverr unknown out of reset");
        end
        if (apb_ready === 1'b1 && !(apb_sel && apb_enable)) begin
          fail("apb_ready high outside an access phase");
        end
        if (apb_ready === 1'b1 && last_take == TAKE_CUT) begin
          fail("apb_ready given for a transfer cut by an APB reset");
        end
        if (apb_slverr === 1'b1 && apb_ready !== 1'b1) begin
          fail("apb_slverr high without apb_ready");
        end
      end
      if (link_rst_n === 1'b1 && req === 1'bx) begin
        fail("req unknown out of the core reset");
      end
    end
  end

  // the reset is asserted between clock edges, so check at once as well
  always @(negedge slave_rst_n) begin
    #0.01;
    if (checks_on && (apb_ready !== 1'b0 || apb_slverr !== 1'b0)) begin
      fail("apb_ready or apb_slverr not low at the assertion of the APB reset");
    end
  end

  // The master shares the APB reset. An open transfer ends at the reset's
  // assertion with apb_sel and apb_enable low at once, and the master sets
  // its other pins to 0 at the next falling edge.
  reg     master_busy = 1'b0;
  integer reset_count = 0;

  always @(negedge apb_rst_n) begin
    reset_count = reset_count + 1;
    if (open_valid) begin
      cut_valid = 1'b1;
      cut_write = open_write;
      cut_addr = open_addr;
      cut_wdata = open_wdata;
      cut_takes = open_takes;
      cut_request_up = req === 1'b1;
      open_valid = 1'b0;
      if (last_take == TAKE_OPEN) begin
        last_take = TAKE_CUT;
      end
    end
    if (master_busy) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
    end
  end

  // APB3 master: inputs change output_delay after the rising edge, the result
  // is taken at the falling edge of the ready cycle
  reg        result_aborted;
  integer    waited;
  integer    transfers = 0;

  task apb_transfer(input write, input [11:0] address, input [31:0] data, input immediate);
    integer resets;
    reg     done;
    begin
      master_busy = 1'b1;
      result_aborted = 1'b0;
      done = 1'b0;
      if (!immediate) begin
        @(posedge apb_clk);
        #(output_delay);
      end
      resets = reset_count;
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = data;
      open_write = write;
      open_addr = address;
      open_wdata = data;
      open_takes = 0;
      open_valid = 1'b1;
      @(posedge apb_clk);
      #(output_delay);
      if (reset_count == resets) begin
        apb_enable = 1'b1;
      end
      waited = 0;
      while (!done && reset_count == resets) begin
        @(negedge apb_clk);
        if (reset_count == resets && apb_ready === 1'b1) begin
          open_valid = 1'b0;
          if (open_takes != 1) begin
            $display("ERROR %0.1f ns: APB transfer to 0x%03h taken %0d times by the core side",
                     $realtime, address, open_takes);
            errors = errors + 1;
          end
          if ((!write && apb_rdata !== open_answer_data) || apb_slverr !== open_answer_err) begin
            $display("ERROR %0.1f ns: APB %0s of 0x%03h returned 0x%08h error %b, expected 0x%08h error %b",
                     $realtime, write ? "write" : "read", address, apb_rdata, apb_slverr,
                     open_answer_data, open_answer_err);
            errors = errors + 1;
          end
          transfers = transfers + 1;
          done = 1'b1;
          @(posedge apb_clk);
          #(output_delay);
        end else if (reset_count == resets) begin
          waited = waited + 1;
          if (waited > TIMEOUT) begin
            fail("APB transfer never completed");
            open_valid = 1'b0;
            done = 1'b1;
          end
        end
      end
      result_aborted = !done;
    end
  endtask

  task master_idle;
    begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = 12'd0;
      apb_wdata = 32'd0;
      master_busy = 1'b0;
    end
  endtask

  task transfer(input write, input [11:0] address, input [31:0] data, input immediate);
    begin
      apb_transfer(write, address, data, immediate);
      if (result_aborted) begin
        fail("APB transfer cut where it must complete");
      end
      master_idle();
    end
  endtask

  // back-to-back transfers start their setup phase in the cycle after ready
  task random_traffic(input integer count, input back_to_back);
    integer index;
    reg     gap;
    begin
      gap = 1'b1;
      for (index = 0; index < count; index = index + 1) begin
        random_state = next_random(random_state);
        apb_transfer(random_state[0], {random_state[11:2], random_state[13:12] & {2{random_state[14]}}},
                     next_random(random_state), !gap);
        gap = !back_to_back || random_state[20:18] == 3'd0;
        if (gap) begin
          master_idle();
          repeat (random_state[17:16]) @(posedge apb_clk);
        end
      end
      master_idle();
    end
  endtask

  task cut_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      apb_transfer(write, address, data, 1'b0);
      master_idle();
    end
  endtask

  // pin resets, released output_delay after an edge or after a width in ns
  task apb_reset(input integer cycles);
    begin
      apb_rst_n = 1'b0;
      repeat (cycles) @(posedge apb_clk);
      #(output_delay);
      apb_rst_n = 1'b1;
    end
  endtask

  task apb_pulse(input real width);
    begin
      apb_rst_n = 1'b0;
      #(width);
      apb_rst_n = 1'b1;
    end
  endtask

  task core_reset(input integer cycles);
    begin
      core_rst_n = 1'b0;
      repeat (cycles) @(posedge clk);
      #0.3;
      core_rst_n = 1'b1;
    end
  endtask

  task core_pulse(input real width);
    begin
      core_rst_n = 1'b0;
      #(width);
      core_rst_n = 1'b1;
    end
  endtask

  // pulses shorter than one apb_clk cycle, as offset after the edge and
  // width in periods, some of them crossing no edge
  real pulse_offset [0:4];
  real pulse_width [0:4];

  initial begin
    pulse_offset[0] = 0.065;
    pulse_width[0] = 0.05;
    pulse_offset[1] = 0.3;
    pulse_width[1] = 0.45;
    pulse_offset[2] = 0.6;
    pulse_width[2] = 0.3;
    pulse_offset[3] = 0.8;
    pulse_width[3] = 0.5;
    pulse_offset[4] = 0.2;
    pulse_width[4] = 0.95;
  end

  integer cuts = 0;
  integer pulse_cuts = 0;
  integer cuts_taken = 0;
  integer cuts_dropped = 0;
  integer taken_without_request = 0;
  integer dropped_with_request = 0;
  integer requests_kept = 0;
  integer core_cuts = 0;

  // An APB reset alone cuts a transfer at the given phase, as a held reset
  // of length cycles or, for length 0, as a pulse of the given shape. The
  // next transfer follows in the first cycle after the reset and must
  // complete alone, once and with its own data.
  task cut_trial(input write, input integer phase, input integer length, input integer shape,
                 input [11:0] address);
    reg was_cut;
    begin
      request_in_reset = 1'b0;
      fork
        cut_transfer(write, address, {20'hA5A5_0, address});
      join_none
      repeat (phase) @(posedge apb_clk);
      if (length > 0) begin
        #(1.3 * output_delay);
        apb_reset(length);
      end else begin
        #(pulse_offset[shape] * apb_period);
        apb_pulse(pulse_width[shape] * apb_period);
      end
      wait (master_busy == 1'b0);
      was_cut = result_aborted;
      transfer(!write, address + 12'h600, {20'h5A5A_0, address}, 1'b1);
      if (was_cut) begin
        cuts = cuts + 1;
        if (length == 0) begin
          pulse_cuts = pulse_cuts + 1;
        end
        if (cut_takes > 0) begin
          cuts_taken = cuts_taken + 1;
          if (!cut_request_up) begin
            taken_without_request = taken_without_request + 1;
          end
        end else begin
          cuts_dropped = cuts_dropped + 1;
          if (cut_request_up) begin
            dropped_with_request = dropped_with_request + 1;
          end
        end
      end
      if (request_in_reset) begin
        requests_kept = requests_kept + 1;
      end
      transfer(1'b0, address + 12'h604, 32'd0, 1'b0);
    end
  endtask

  // apb_clk cycles from a transfer's setup until its handshake is at rest
  integer span;

  task measure_span;
    begin
      fork
        transfer(1'b0, 12'h0F0, 32'd0, 1'b0);
      join_none
      span = 0;
      @(posedge apb_clk);
      while (master_busy || req !== 1'b0 || ack_n !== 1'b1) begin
        @(posedge apb_clk);
        span = span + 1;
      end
      span = span + 3;
    end
  endtask

  integer trial;
  integer phase;
  integer length;
  integer shape;
  integer direction;
  integer slow_span;

  initial begin
    // power-on reset of both domains with the clocks running
    #3.0;
    apb_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (3) @(posedge apb_clk);
    checks_on = 1'b1;
    core_rst_n = 1'b1;
    @(posedge apb_clk);
    #0.3;
    apb_rst_n = 1'b1;

    transfer(1'b1, 12'h040, 32'h0001_2345, 1'b0);
    transfer(1'b0, 12'h040, 32'd0, 1'b0);
    transfer(1'b0, 12'h003, 32'd0, 1'b0);
    random_traffic(40, 1'b0);
    random_traffic(60, 1'b1);
    measure_span();
    $display("a transfer and its handshake span %0d apb_clk cycles", span);

    // APB reset alone at every phase of a read and a write, held for one to
    // three cycles
    trial = 0;
    for (phase = 1; phase <= span; phase = phase + 1) begin
      for (direction = 0; direction < 2; direction = direction + 1) begin
        for (length = 1; length <= 3; length = length + 1) begin
          cut_trial(direction[0], phase, length, 0, 12'h100 + 12'(4 * (trial % 64)));
          trial = trial + 1;
        end
      end
    end

    // the same with pulses shorter than one apb_clk cycle
    for (phase = 1; phase <= span; phase = phase + 1) begin
      for (direction = 0; direction < 2; direction = direction + 1) begin
        for (shape = 0; shape < 5; shape = shape + 1) begin
          cut_trial(direction[0], phase, 0, shape, 12'h200 + 12'(4 * (trial % 64)));
          trial = trial + 1;
        end
      end
    end

    // Core reset with the access phase held through it, which resets both
    // sides of the slave as at the top. The transfer must complete once,
    // after the reset. Odd phases use pulses shorter than one apb_clk cycle.
    for (phase = 1; phase <= span; phase = phase + 1) begin
      fork
        transfer(phase[0], 12'h300 + 12'(4 * phase), 32'h6969_0000 + phase, 1'b0);
      join_none
      repeat (phase) @(posedge apb_clk);
      #(1.3 * output_delay);
      open_takes = 0;
      if (phase % 2 == 1) begin
        core_pulse((0.1 + 0.2 * (phase % 4)) * apb_period);
      end else begin
        core_reset(2 + phase % 3);
      end
      wait (master_busy == 1'b0);
      transfer(1'b0, 12'h380 + 12'(4 * phase), 32'd0, 1'b1);
    end

    // core reset before the acknowledge and with the slave idle, each
    // followed by a transfer at once
    for (trial = 0; trial < 12; trial = trial + 1) begin
      fork
        transfer(trial[0], 12'h400 + 12'(4 * trial), 32'h3C3C_0000 + trial, 1'b0);
      join_none
      wait (req === 1'b1);
      repeat (trial % 4) @(posedge clk);
      #0.4;
      if (ack_n === 1'b1) begin
        open_takes = 0;
        core_cuts = core_cuts + 1;
        core_reset(2 + trial % 3);
      end
      wait (master_busy == 1'b0);
      core_reset(3);
      transfer(1'b0, 12'h440 + 12'(4 * trial), 32'd0, 1'b1);
    end

    // slow release, cut by held resets and by pulses
    slow_release = 1'b1;
    random_traffic(60, 1'b1);
    slow_span = span + $rtoi(15.0 * core_period / apb_period) + 1;
    for (phase = 1; phase <= slow_span; phase = phase + 1) begin
      for (direction = 0; direction < 2; direction = direction + 1) begin
        cut_trial(direction[0], phase, 2 * ((phase + direction) % 2), (phase + direction) % 5,
                  12'h500 + 12'(4 * (trial % 64)));
        trial = trial + 1;
      end
    end

    $display("%0d APB transfers completed, %0d cut by an APB reset (%0d by pulses), %0d core cuts",
             transfers, cuts, pulse_cuts, core_cuts);
    $display("cut transfers taken by the core side %0d (%0d without the request up at the reset), dropped %0d (%0d with it up)",
             cuts_taken, taken_without_request, cuts_dropped, dropped_with_request);
    $display("APB resets with the request kept up %0d", requests_kept);
    if (cuts < 4 * span || pulse_cuts < 2 * span || cuts_taken < span || cuts_dropped < span
        || requests_kept < span || core_cuts < 6) begin
      $display("ERROR too few transfers met a reset");
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #20_000_000;
    $display("ERROR watchdog expired");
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
