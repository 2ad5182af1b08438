`timescale 1ns/10ps

module check_xprop_bench;

  localparam CONTROLS = 16;
  localparam SETTLE = 8;
  localparam CYCLES = 120;

  reg core_clk = 0;
  reg apb_clk = 0;
  reg core_rst_n = 0;
  reg apb_rst_n = 0;
  reg apb_sel = 0;
  reg apb_enable = 0;
  reg apb_write = 0;
  reg [11:0] apb_addr = 0;
  reg [31:0] apb_wdata = 0;
  wire [31:0] apb_rdata;
  wire apb_ready;
  wire apb_slverr;
  wire hit_ready;
  wire trk_valid;
  wire [95:0] trk_data;
  wire [32:0] scan_out;
  integer cycle;
  integer k;
  integer unknown [0:CONTROLS-1];
  integer checked;
  integer transfers = 0;

  always #3.75 core_clk = !core_clk;
  always #10 apb_clk = !apb_clk;

  ksf_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .hit_data(64'd0),
    .trk_valid(trk_valid),
    .trk_ready(1'b1),
    .trk_data(trk_data),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(33'd0),
    .scan_out(scan_out)
  );

  wire [CONTROLS-1:0] controls = {
    dut.u_tile3.up_out_valid, dut.u_tile3.down_out_valid,
    dut.u_tile2.up_out_valid, dut.u_tile2.down_out_valid,
    dut.u_tile1.up_out_valid, dut.u_tile1.down_out_valid,
    dut.u_tile0.up_out_valid, dut.u_tile0.down_out_valid,
    apb_slverr, apb_ready, trk_valid, hit_ready};

  // reset for ten core cycles, then idle ports, with one APB read of ID while the checks run
  initial begin
    for (k = 0; k < CONTROLS; k = k + 1)
      unknown[k] = 0;
    checked = 0;
    repeat (10) @(posedge core_clk);
    core_rst_n = 1;
    apb_rst_n = 1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge core_clk);
      if (cycle >= SETTLE) begin
        checked = checked + 1;
        for (k = 0; k < CONTROLS; k = k + 1)
          if (controls[k] !== 1'b0 && controls[k] !== 1'b1)
            unknown[k] = unknown[k] + 1;
      end
    end
    for (k = 0; k < CONTROLS; k = k + 1)
      $display("control %0d: %0d cycles checked, %0d unknown", k, checked, unknown[k]);
    $display("apb transfers %0d", transfers);
    $display("xprop done");
    $finish;
  end

  initial begin
    repeat (4) @(posedge apb_clk);
    wait (apb_rst_n);
    @(posedge apb_clk);
    apb_sel <= 1;
    @(posedge apb_clk);
    apb_enable <= 1;
    @(posedge apb_clk);
    while (apb_ready !== 1'b1 && transfers == 0)
      @(posedge apb_clk);
    transfers = transfers + 1;
    apb_sel <= 0;
    apb_enable <= 0;
  end

endmodule
