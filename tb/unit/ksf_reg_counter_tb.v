`timescale 1ns / 1ps

module ksf_reg_counter_tb;

  localparam real PERIOD = 7.5;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg  [1:0]  increment = 2'd0;
  wire [15:0] saturating_count;
  wire [15:0] wrapping_count;

  reg  [15:0] saturating_expect;
  reg  [15:0] wrapping_expect;
  integer     errors = 0;
  integer     cycles = 0;
  integer     top_hits = 0;
  integer     trial;
  reg  [31:0] random_state = 32'h1234_5678;

  always #(PERIOD / 2.0) clk = ~clk;

  ksf_reg_counter #(.SATURATE(1)) dut_saturating (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .increment (increment),
    .count     (saturating_count)
  );

  ksf_reg_counter #(.SATURATE(0)) dut_wrapping (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .increment (increment),
    .count     (wrapping_count)
  );

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // reference counts
  function [15:0] saturated_sum(input [15:0] count, input [1:0] step);
    reg [16:0] sum;
    begin
      sum = {1'b0, count} + {15'd0, step};
      saturated_sum = (sum > 17'h0FFFF) ? 16'hFFFF : sum[15:0];
    end
  endfunction

  // inputs change at the falling edge, results are checked just before the next one
  task step(input [1:0] amount);
    begin
      @(negedge clk);
      increment = amount;
      @(posedge clk);
      saturating_expect = saturated_sum(saturating_expect, amount);
      wrapping_expect = wrapping_expect + {14'd0, amount};
      if (saturating_expect == 16'hFFFF && amount != 2'd0) begin
        top_hits = top_hits + 1;
      end
      #1.0;
      cycles = cycles + 1;
      if (saturating_count !== saturating_expect) begin
        if (errors < 10) begin
          $display("ERROR %0.1f ns: saturating count 0x%04h after +%0d, expected 0x%04h",
                   $realtime, saturating_count, amount, saturating_expect);
        end
        errors = errors + 1;
        saturating_expect = saturating_count;
      end
      if (wrapping_count !== wrapping_expect) begin
        if (errors < 10) begin
          $display("ERROR %0.1f ns: wrapping count 0x%04h after +%0d, expected 0x%04h",
                   $realtime, wrapping_count, amount, wrapping_expect);
        end
        errors = errors + 1;
        wrapping_expect = wrapping_count;
      end
    end
  endtask

  task reset_counters;
    begin
      @(negedge clk);
      increment = 2'd0;
      #1.0;
      rst_n = 1'b0;
      #0.01;
      if (saturating_count !== 16'd0 || wrapping_count !== 16'd0) begin
        $display("ERROR %0.1f ns: counts 0x%04h and 0x%04h in reset", $realtime, saturating_count, wrapping_count);
        errors = errors + 1;
      end
      saturating_expect = 16'd0;
      wrapping_expect = 16'd0;
      @(negedge clk);
      rst_n = 1'b1;
    end
  endtask

  // steps of 3 up to the value given, then single steps
  task climb(input [15:0] target);
    begin
      while (saturating_expect <= target - 16'd3 && saturating_expect < target) begin
        step(2'd3);
      end
      while (saturating_expect < target) begin
        step(2'd1);
      end
    end
  endtask

  task random_steps(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        random_state = next_random(random_state);
        step(random_state[1:0]);
      end
    end
  endtask

  initial begin
    saturating_expect = 16'd0;
    wrapping_expect = 16'd0;
    repeat (2) @(posedge clk);
    reset_counters();
    random_steps(2000);

    // every way of reaching the top of the saturating counter: the last step
    // that fits, each step that overflows, and steps held at the top
    for (trial = 0; trial < 6; trial = trial + 1) begin
      reset_counters();
      case (trial)
        0: begin climb(16'hFFFC); step(2'd3); end
        1: begin climb(16'hFFFD); step(2'd3); end
        2: begin climb(16'hFFFE); step(2'd2); end
        3: begin climb(16'hFFFE); step(2'd3); end
        4: begin climb(16'hFFFF); step(2'd1); step(2'd2); step(2'd3); end
        default: begin climb(16'hFFF0); random_steps(64); end
      endcase
      random_steps(40);
    end

    // a reset at the top returns both counters to 0
    reset_counters();
    random_steps(20);

    if (top_hits < 6) begin
      $display("ERROR only %0d steps met the top of the saturating counter", top_hits);
      errors = errors + 1;
    end
    $display("%0d cycles, %0d steps at or into the top", cycles, top_hits);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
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
