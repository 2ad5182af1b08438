`timescale 1ns/1ps

module ksf_reset_skew_tb;

  ksf_tb bench ();

  // synchronized resets are forced low from the start, then released
  // tile 3 first, tile 0 last and the top three cycles after tile 0
  initial begin
    force bench.dut.u_tile0.u_reset_sync.rst_out_n = 1'b0;
    force bench.dut.u_tile1.u_reset_sync.rst_out_n = 1'b0;
    force bench.dut.u_tile2.u_reset_sync.rst_out_n = 1'b0;
    force bench.dut.u_tile3.u_reset_sync.rst_out_n = 1'b0;
    force bench.dut.u_core_reset.rst_out_n = 1'b0;

    wait (bench.core_rst_n === 1'b0);
    wait (bench.core_rst_n === 1'b1);
    repeat (3) @(posedge bench.core_clk);

    #(0.5);
    release bench.dut.u_tile3.u_reset_sync.rst_out_n;
    @(posedge bench.core_clk);
    #(0.5);
    release bench.dut.u_tile2.u_reset_sync.rst_out_n;
    @(posedge bench.core_clk);
    #(0.5);
    release bench.dut.u_tile1.u_reset_sync.rst_out_n;
    @(posedge bench.core_clk);
    #(0.5);
    release bench.dut.u_tile0.u_reset_sync.rst_out_n;
    repeat (3) @(posedge bench.core_clk);
    #(0.5);
    release bench.dut.u_core_reset.rst_out_n;
    $display("synchronized resets released: tiles 3 to 0 one cycle apart, the top three cycles after tile 0");
  end

endmodule
