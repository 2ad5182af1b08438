`timescale 1ns / 1ps

module ksf_reset_sync_tb;

  localparam real PERIOD = 7.5;

  reg  clk = 1'b0;
  reg  rst_in_n = 1'b1;
  reg  test_mode = 1'b0;
  wire rst_out_n;

  integer errors = 0;
  integer edges;
  integer trial;

  always #(PERIOD / 2.0) clk = ~clk;

  ksf_reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  task fail(input [8*80-1:0] text);
    begin
      $display("ERROR %0.1f ns: %0s", $realtime, text);
      errors = errors + 1;
    end
  endtask

  // assertion reaches the output at once, with or without a clock edge
  task assert_reset(input real offset);
    begin
      @(posedge clk);
      #(offset);
      rst_in_n = 1'b0;
      #0.01;
      if (rst_out_n !== 1'b0) begin
        fail("rst_out_n did not fall with rst_in_n");
      end
    end
  endtask

  // release is seen on the second rising edge after the pin rises, never on the first
  task release_reset(input real offset);
    begin
      @(posedge clk);
      #(offset);
      rst_in_n = 1'b1;
      #0.01;
      if (rst_out_n !== 1'b0) begin
        fail("rst_out_n rose with rst_in_n");
      end
      edges = 0;
      while (rst_out_n !== 1'b1 && edges < 6) begin
        @(posedge clk);
        #0.01;
        edges = edges + 1;
      end
      if (edges != 2) begin
        $display("ERROR %0.1f ns: release seen after %0d rising edges, expected 2 (release %0.2f ns after an edge)",
                 $realtime, edges, offset);
        errors = errors + 1;
      end
    end
  endtask

  // the output holds low for every edge of a long reset
  task hold_reset(input integer cycles);
    integer index;
    begin
      for (index = 0; index < cycles; index = index + 1) begin
        @(posedge clk);
        #0.01;
        if (rst_out_n !== 1'b0) begin
          fail("rst_out_n rose while rst_in_n is low");
        end
      end
    end
  endtask

  // glitch-free high output between resets
  always @(negedge rst_out_n) begin
    if (rst_in_n === 1'b1 && test_mode === 1'b0 && $time > 0) begin
      fail("rst_out_n fell without a reset");
    end
  end

  initial begin
    // power-on with the pin released first, so that the stages shift in ones
    repeat (3) @(posedge clk);
    assert_reset(1.3);
    hold_reset(4);
    release_reset(1.3);

    // releases at several phases of the clock, short and long resets
    for (trial = 0; trial < 12; trial = trial + 1) begin
      repeat (trial % 4 + 1) @(posedge clk);
      assert_reset(0.4 + 0.55 * trial);
      hold_reset(trial % 3);
      release_reset(0.2 + 0.6 * trial);
      repeat (3) @(posedge clk);
      #0.01;
      if (rst_out_n !== 1'b1) begin
        fail("rst_out_n fell again after the release");
      end
    end

    // a reset pulse that ends before the next edge still takes two edges to release
    @(posedge clk);
    #1.0;
    rst_in_n = 1'b0;
    #0.01;
    if (rst_out_n !== 1'b0) begin
      fail("a short pulse did not reach rst_out_n");
    end
    #2.0;
    rst_in_n = 1'b1;
    edges = 0;
    while (rst_out_n !== 1'b1 && edges < 6) begin
      @(posedge clk);
      #0.01;
      edges = edges + 1;
    end
    if (edges != 2) begin
      $display("ERROR %0.1f ns: release after a short pulse seen after %0d edges, expected 2", $realtime, edges);
      errors = errors + 1;
    end

    // shift mode passes the pin straight through
    @(negedge clk);
    test_mode = 1'b1;
    #1.0;
    rst_in_n = 1'b0;
    #0.01;
    if (rst_out_n !== 1'b0) begin
      fail("test_mode: rst_out_n did not follow the falling pin");
    end
    #2.0;
    rst_in_n = 1'b1;
    #0.01;
    if (rst_out_n !== 1'b1) begin
      fail("test_mode: rst_out_n did not follow the rising pin");
    end
    repeat (2) @(posedge clk);
    @(negedge clk);
    test_mode = 1'b0;
    #0.01;
    if (rst_out_n !== 1'b1) begin
      fail("rst_out_n fell when test_mode dropped");
    end

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("%0d errors", errors);
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
