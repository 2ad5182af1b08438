`timescale 1ns / 1ps

module ksf_apb_slave_tb;

  localparam real APB_PERIOD = 20.0;
  localparam real CORE_PERIOD = 7.5;
  localparam integer TIMEOUT = 100;

  reg         apb_clk = 1'b0;
  reg         apb_rst_n = 1'b1;
  reg         clk = 1'b0;
  reg         core_rst_n = 1'b1;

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

  always #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;

  initial begin
    #2.1;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  ksf_apb_slave dut (
    .clk        (apb_clk),
    .rst_n      (apb_rst_n),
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

  // the transfer the master has open
  reg         open_valid = 1'b0;
  reg         open_write;
  reg  [11:0] open_addr;
  reg  [31:0] open_wdata;
  integer     open_takes = 0;

  // the last transfer cut by an APB reset, which may or may not be taken
  reg         cut_valid = 1'b0;
  reg         cut_write;
  reg  [11:0] cut_addr;
  reg  [31:0] cut_wdata;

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
  reg  [31:0] noise = 32'h1F83_D9AB;
  reg         slow_release = 1'b0;

  localparam [2:0] CORE_IDLE = 3'd0;
  localparam [2:0] CORE_WORK = 3'd1;
  localparam [2:0] CORE_ACK = 3'd2;

  always @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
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
            if (open_valid && same_bundle(open_write, open_addr, open_wdata)) begin
              open_takes = open_takes + 1;
            end else if (checks_on && !(cut_valid && same_bundle(cut_write, cut_addr, cut_wdata))) begin
              fail("held bundle matches neither the open APB transfer nor one cut by a reset");
            end
            serial = serial + 8'd1;
            answer_data <= {serial, held_addr[7:0], held_wdata[7:0], held_write, 7'd0} ^ 32'h0000_0055;
            answer_err <= held_addr[1] ^ held_addr[0] ^ held_addr[11];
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

  always @(posedge req) begin
    if (checks_on && ack_n !== 1'b1) begin
      fail("request raised before the acknowledge of the last one was released");
    end
  end

  // The bundle is a qualified crossing: it must stay as sent from the
  // request's rise until the acknowledge is released, unless an APB reset
  // cuts the transfer.
  reg        bundle_held = 1'b0;

  always @(posedge apb_clk) begin
    #0.01;
    if (apb_rst_n !== 1'b1) begin
      bundle_held = 1'b0;
    end else if (req === 1'b1 && req_last !== 1'b1) begin
      req_write = held_write;
      req_addr = held_addr;
      req_wdata = held_wdata;
      bundle_held = 1'b1;
    end else if (bundle_held && req !== 1'b1 && ack_n === 1'b1) begin
      bundle_held = 1'b0;
    end else if (checks_on && bundle_held && !same_bundle(req_write, req_addr, req_wdata)) begin
      fail(req === 1'b1 ? "held bundle changed while the request is up"
                        : "held bundle changed while the acknowledge is up");
    end
    req_last = req;
  end

  // APB-side rules
  always @(posedge apb_clk) begin
    #0.01;
    if (checks_on) begin
      if (apb_rst_n !== 1'b1) begin
        if (apb_ready !== 1'b0 || req !== 1'b0 || apb_slverr !== 1'b0) begin
          fail("apb_ready, apb_slverr or req not low during the APB reset");
        end
      end else begin
        if ((^{apb_ready, apb_slverr, req}) === 1'bx) begin
          fail("apb_ready, apb_slverr or req unknown out of reset");
        end
        if (apb_ready === 1'b1 && !(apb_sel && apb_enable)) begin
          fail("apb_ready high outside an access phase");
        end
        if (apb_slverr === 1'b1 && apb_ready !== 1'b1) begin
          fail("apb_slverr high without apb_ready");
        end
      end
    end
  end

  // APB3 master: inputs change 1 ns after the rising edge, the result is
  // taken at the falling edge of the ready cycle
  reg [31:0] result_data;
  reg        result_err;
  reg        result_aborted;
  reg [31:0] expect_data;
  reg        expect_err;
  reg        master_busy = 1'b0;
  reg        holding = 1'b0;
  integer    waited;
  integer    transfers = 0;

  task apb_transfer(input write, input [11:0] address, input [31:0] data, input immediate);
    begin
      master_busy = 1'b1;
      result_aborted = 1'b0;
      if (!immediate) begin
        @(posedge apb_clk);
        #1.0;
      end
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = write;
      apb_addr = address;
      apb_wdata = data;
      open_write = write;
      open_addr = address;
      open_wdata = data;
      open_valid = 1'b1;
      open_takes = 0;
      @(posedge apb_clk);
      #1.0;
      apb_enable = 1'b1;
      waited = 0;
      forever begin
        @(negedge apb_clk);
        if (apb_rst_n !== 1'b1 && !holding) begin
          result_aborted = 1'b1;
          cut_valid = 1'b1;
          cut_write = write;
          cut_addr = address;
          cut_wdata = data;
          disable apb_transfer;
        end
        if (apb_ready === 1'b1) begin
          result_data = apb_rdata;
          result_err = apb_slverr;
          expect_data = answer_data;
          expect_err = answer_err;
          if (open_takes != 1) begin
            $display("ERROR %0.1f ns: APB transfer to 0x%03h taken %0d times by the core side",
                     $realtime, address, open_takes);
            errors = errors + 1;
          end
          if ((!write && result_data !== expect_data) || result_err !== expect_err) begin
            $display("ERROR %0.1f ns: APB %0s of 0x%03h returned 0x%08h error %b, expected 0x%08h error %b",
                     $realtime, write ? "write" : "read", address, result_data, result_err, expect_data, expect_err);
            errors = errors + 1;
          end
          transfers = transfers + 1;
          @(posedge apb_clk);
          #1.0;
          disable apb_transfer;
        end
        waited = waited + 1;
        if (waited > TIMEOUT) begin
          fail("APB transfer never completed");
          disable apb_transfer;
        end
      end
    end
  endtask

  task master_idle;
    begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = 1'b0;
      apb_addr = 12'd0;
      apb_wdata = 32'd0;
      open_valid = 1'b0;
      master_busy = 1'b0;
    end
  endtask

  task transfer(input write, input [11:0] address, input [31:0] data, input immediate);
    begin
      apb_transfer(write, address, data, immediate);
      if (result_aborted) begin
        fail("APB transfer aborted without a reset");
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

  task held_transfer(input write, input [11:0] address, input [31:0] data);
    begin
      holding = 1'b1;
      apb_transfer(write, address, data, 1'b0);
      holding = 1'b0;
      if (result_aborted) begin
        fail("APB transfer held over a reset did not complete");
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

  task apb_reset(input integer cycles);
    begin
      apb_rst_n = 1'b0;
      repeat (cycles) @(posedge apb_clk);
      #0.3;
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

  integer trial;
  integer phase;
  integer cuts = 0;
  integer core_cuts = 0;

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

    // APB reset alone, cut at every phase of a transfer, then a transfer in
    // the first cycle after the reset, which must complete normally and
    // alone
    for (trial = 0; trial < 24; trial = trial + 1) begin
      fork
        cut_transfer(trial[0], 12'h100 + 12'(4 * trial), 32'hA5A5_0000 + trial);
      join_none
      phase = 1 + trial % 12;
      repeat (phase) @(posedge apb_clk);
      #1.3;
      apb_reset(2 + trial % 3);
      wait (master_busy == 1'b0);
      if (result_aborted) begin
        cuts = cuts + 1;
      end
      transfer(1'b0, 12'h200 + 12'(4 * trial), 32'd0, 1'b1);
      transfer(1'b1, 12'h204 + 12'(4 * trial), 32'h5A5A_0000 + trial, 1'b0);
    end

    // Both domains reset with the access phase held through it, as a core
    // reset does at the top: the transfer must complete once, after the
    // reset.
    for (trial = 0; trial < 8; trial = trial + 1) begin
      fork
        held_transfer(trial[0], 12'h180 + 12'(4 * trial), 32'h6969_0000 + trial);
      join_none
      repeat (2 + trial) @(posedge apb_clk);
      #1.3;
      open_takes = 0;
      fork
        apb_reset(2 + trial % 2);
        core_reset(4);
      join
      wait (master_busy == 1'b0);
    end

    // core side reset alone before it acknowledges, and with the slave idle,
    // each followed by a transfer at once
    for (trial = 0; trial < 12; trial = trial + 1) begin
      fork
        transfer(trial[0], 12'h300 + 12'(4 * trial), 32'h3C3C_0000 + trial, 1'b0);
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
      transfer(1'b0, 12'h340 + 12'(4 * trial), 32'd0, 1'b0);
    end

    slow_release = 1'b1;
    random_traffic(60, 1'b1);
    for (trial = 0; trial < 16; trial = trial + 1) begin
      fork
        cut_transfer(trial[0], 12'h400 + 12'(4 * trial), 32'h9696_0000 + trial);
      join_none
      repeat (4 + trial % 8) @(posedge apb_clk);
      #1.3;
      apb_reset(2);
      wait (master_busy == 1'b0);
      transfer(1'b0, 12'h440 + 12'(4 * trial), 32'd0, 1'b1);
    end

    $display("%0d APB transfers completed, %0d cut by an APB reset, %0d waited over a core reset", transfers, cuts, core_cuts);
    if (cuts < 12 || core_cuts < 6) begin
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
    #2_000_000;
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
