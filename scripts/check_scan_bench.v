`timescale 1ns/10ps

module check_scan_bench;

  reg clock = 0;
  integer chain_index [0:63];
  integer chain_length [0:63];
  integer chain_parity [0:63];
  integer wrong [0:63];
  integer unknown [0:63];
  integer compared [0:63];
  integer cycle;
  integer k;
  integer shifted;

  `include "scan_dut.vh"

  // a pseudo-random bit for each chain and cycle
  function automatic pattern(input integer chain, input integer position);
    reg [31:0] mixed;
    begin
      mixed = chain * 32'h9e3779b1 + position * 32'h85ebca6b + 32'h1234567;
      mixed = mixed ^ (mixed >> 15);
      mixed = mixed * 32'h2c1b3c6d;
      mixed = mixed ^ (mixed >> 12);
      pattern = mixed[7];
    end
  endfunction

  // shift at 25 MHz, scan_in set 10 ns before the rising edge, scan_out read at the end of the cycle
  initial begin
    scan_in = 0;
    #1;
    for (k = 0; k < CHAINS; k = k + 1) begin
      wrong[k] = 0;
      unknown[k] = 0;
      compared[k] = 0;
    end
    for (cycle = 0; cycle < LONGEST + COMPARED; cycle = cycle + 1) begin
      for (k = 0; k < CHAINS; k = k + 1)
        scan_in[chain_index[k]] = pattern(k, cycle);
      #10 clock = 1;
      #20 clock = 0;
      #9;
      for (k = 0; k < CHAINS; k = k + 1) begin
        shifted = cycle - chain_length[k] + 1;
        if (shifted >= 0 && shifted < COMPARED) begin
          compared[k] = compared[k] + 1;
          if (scan_out[chain_index[k]] !== 1'b0 && scan_out[chain_index[k]] !== 1'b1)
            unknown[k] = unknown[k] + 1;
          else if (scan_out[chain_index[k]] !== (pattern(k, shifted) ^ (chain_parity[k] != 0)))
            wrong[k] = wrong[k] + 1;
        end
      end
      #1;
    end
    for (k = 0; k < CHAINS; k = k + 1)
      $display("shift chain %0d: %0d compared, %0d wrong, %0d unknown", chain_index[k], compared[k], wrong[k], unknown[k]);
    $display("shift done");
    $finish;
  end

endmodule
