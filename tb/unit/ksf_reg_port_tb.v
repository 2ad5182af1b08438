`timescale 1ns / 1ps

module ksf_reg_port_tb;

  localparam real CORE_PERIOD = 7.5;
  localparam real APB_PERIOD = 20.0;
  localparam integer TIMEOUT = 200;

  reg         clk = 1'b0;
  reg         rst_n = 1'b1;
  reg         apb_clk = 1'b0;

  // requester side, as the APB slave drives it
  reg         req = 1'b0;
  reg         held_write = 1'b0;
  reg  [11:0] held_addr = 12'd0;
  reg  [17:0] held_wdata = 18'd0;

  // register file side
  reg  [31:0] file_data;
  reg         file_err;
  wire        access;
  wire        access_write;
  wire [11:0] access_addr;
  wire [17:0] access_wdata;
  wire        ack_n;
  wire [31:0] read_data;
  wire        read_err;

  integer errors = 0;
  reg     checks_on = 1'b0;
  reg     abort_window = 1'b0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  ksf_reg_port dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req          (req),
    .held_write   (held_write),
    .held_addr    (held_addr),
    .held_wdata   (held_wdata),
    .file_data    (file_data),
    .file_err     (file_err),
    .access       (access),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .ack_n        (ack_n),
    .read_data    (read_data),
    .read_err     (read_err)
  );

  task fail(input [8*96-1:0] text);
    begin
      if (errors < 20) begin
        $display("ERROR %0.1f ns: %0s", $realtime, text);
      end
      errors = errors + 1;
    end
  endtask

  reg [31:0] random_state = 32'h2545_F491;

  function [31:0] next_random(input [31:0] state);
    reg [31:0] value;
    begin
      value = state ^ (state << 13);
      value = value ^ (value >> 17);
      next_random = value ^ (value << 5);
    end
  endfunction

  // Register file model: writes take effect at the access, and a read returns
  // its data and error in the second cycle after the access. Every other cycle
  // carries noise, so that a capture in the wrong cycle shows.
  reg  [17:0] file_words [0:1023];
  reg  [1:0]  read_pending;
  reg  [31:0] read_value;
  reg         read_fault;
  reg  [31:0] noise = 32'h7F4A_7C15;
  integer     word;
  integer     index;

  function fault_of(input [11:0] address);
    begin
      fault_of = (address[1:0] != 2'b00) || address[11];
    end
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (word = 0; word < 1024; word = word + 1) begin
        file_words[word] <= 18'd0;
      end
      read_pending <= 2'b00;
    end else begin
      read_pending <= {read_pending[0], access};
      if (access) begin
        read_value <= access_write ? 32'hDEAD_0000 :
                      fault_of(access_addr) ? 32'd0 :
                      {14'd0, file_words[access_addr[11:2]]};
        read_fault <= fault_of(access_addr);
        if (access_write && !fault_of(access_addr)) begin
          file_words[access_addr[11:2]] <= access_wdata;
        end
      end
    end
  end

  always @(posedge clk) begin
    noise <= next_random(noise);
  end

  always @(*) begin
    if (read_pending[1]) begin
      file_data = read_value;
      file_err = read_fault;
    end else begin
      file_data = noise;
      file_err = noise[7];
    end
  end

  // reference of what the requester should get back
  reg  [17:0] shadow [0:1023];
  reg  [31:0] expect_data;
  reg         expect_err;
  integer     accesses = 0;

  always @(posedge clk) begin
    if (checks_on && rst_n === 1'b1 && access === 1'b1) begin
      accesses = accesses + 1;
      if (req !== 1'b1 && !abort_window) begin
        fail("access without a request");
      end
      if (access_write !== held_write || access_addr !== held_addr || (held_write && access_wdata !== held_wdata)) begin
        fail("access does not carry the held address and data");
      end
      expect_err = fault_of(held_addr);
      expect_data = held_write ? 32'hDEAD_0000 :
                    expect_err ? 32'd0 :
                    {14'd0, shadow[held_addr[11:2]]};
      if (held_write && !expect_err) begin
        shadow[held_addr[11:2]] = held_wdata;
      end
    end
  end

  // handshake rules at the port
  reg ack_n_last = 1'b1;

  always @(posedge clk) begin
    #0.01;
    if (checks_on && rst_n === 1'b1) begin
      if (ack_n_last === 1'b1 && ack_n === 1'b0) begin
        if (req !== 1'b1 && !abort_window) begin
          fail("acknowledge raised without a request");
        end
        if (read_data !== expect_data || read_err !== expect_err) begin
          fail("read data or error at the acknowledge differs from the file's answer");
        end
      end
      if (ack_n_last === 1'b0 && ack_n === 1'b1 && req !== 1'b0) begin
        fail("acknowledge released while the request is still high");
      end
      if ((^{access, ack_n}) === 1'bx) begin
        fail("access or ack_n unknown out of reset");
      end
    end
    ack_n_last = ack_n;
  end

  // An asynchronous reset must release the acknowledge at once: the
  // requester samples it on its own clock and would otherwise complete a
  // transfer against a port in reset.
  always @(negedge rst_n) begin
    #0.01;
    if (ack_n !== 1'b1 || access !== 1'b0 || read_err !== 1'b0) begin
      fail("ack_n, access or read_err not at its reset value right after the reset asserts");
    end
  end

  always @(ack_n or access) begin
    if (rst_n === 1'b0 && $realtime > 0 && (ack_n !== 1'b1 || access !== 1'b0)) begin
      #0.01;
      if (rst_n === 1'b0 && (ack_n !== 1'b1 || access !== 1'b0)) begin
        fail("ack_n or access changed from its reset value during the reset");
      end
    end
  end

  // requester: two-flop synchronizer on ack_n, reset value reads as raised
  reg ack_n_meta = 1'b0;
  reg ack_n_seen = 1'b0;
  real last_apb_edge = 0.0;

  always @(posedge apb_clk) begin
    last_apb_edge = $realtime;
    if (checks_on && rst_n === 1'b0 && ack_n !== 1'b1) begin
      fail("the requester sampled an acknowledge from a port in reset");
    end
    ack_n_meta <= ack_n;
    ack_n_seen <= ack_n_meta;
  end

  reg [31:0] result_data;
  reg        result_err;
  reg        transfer_busy = 1'b0;
  real       raise_delay = 1.0;
  integer    waited;

  task transfer(input write, input [11:0] address, input [17:0] data);
    begin
      transfer_busy = 1'b1;
      @(posedge apb_clk);
      #(raise_delay);
      held_write = write;
      held_addr = address;
      held_wdata = data;
      req = 1'b1;
      waited = 0;
      while (ack_n_seen !== 1'b0 && waited < TIMEOUT) begin
        @(posedge apb_clk);
        #1.0;
        waited = waited + 1;
      end
      if (waited >= TIMEOUT) begin
        fail("no acknowledge");
      end
      result_data = read_data;
      result_err = read_err;
      req = 1'b0;
      waited = 0;
      while (ack_n_seen !== 1'b1 && waited < TIMEOUT) begin
        @(posedge apb_clk);
        #1.0;
        waited = waited + 1;
      end
      if (waited >= TIMEOUT) begin
        fail("the acknowledge was never released");
      end
      transfer_busy = 1'b0;
    end
  endtask

  task check_result(input [31:0] data, input err, input [8*40-1:0] what);
    begin
      if (result_data !== data || result_err !== err) begin
        $display("ERROR %0.1f ns: %0s returned 0x%08h error %b, expected 0x%08h error %b",
                 $realtime, what, result_data, result_err, data, err);
        errors = errors + 1;
      end
    end
  endtask

  task write_word(input [11:0] address, input [17:0] data);
    begin
      transfer(1'b1, address, data);
      check_result(32'hDEAD_0000, fault_of(address), "write");
    end
  endtask

  task read_word(input [11:0] address, input [31:0] data);
    begin
      transfer(1'b0, address, 18'd0);
      check_result(fault_of(address) ? 32'd0 : data, fault_of(address), "read");
    end
  endtask

  // the core reset asserts just after an edge and is released just after
  // another, as from its synchronizer
  task core_reset(input integer cycles);
    begin
      rst_n = 1'b0;
      for (index = 0; index < 1024; index = index + 1) begin
        shadow[index] = 18'd0;
      end
      repeat (cycles) @(posedge clk);
      #0.3;
      rst_n = 1'b1;
    end
  endtask

  reg     [11:0] address;
  reg     [17:0] value;
  integer        trial;
  integer        count;
  integer        late_resets = 0;
  real           ack_time;
  real           next_edge;

  initial begin
    for (index = 0; index < 1024; index = index + 1) begin
      shadow[index] = 18'd0;
    end

    // power-on reset with both clocks running
    #2.0;
    rst_n = 1'b0;
    checks_on = 1'b1;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);

    // plain traffic
    write_word(12'h040, 18'h2_5A5A);
    write_word(12'h104, 18'h0_1234);
    read_word(12'h040, 32'h0002_5A5A);
    read_word(12'h104, 32'h0000_1234);
    read_word(12'h042, 32'h0000_0000);
    read_word(12'h844, 32'h0000_0000);
    for (count = 0; count < 30; count = count + 1) begin
      random_state = next_random(random_state);
      address = {1'b0, random_state[10:8], 6'd0, random_state[13:12]} | 12'h040;
      value = random_state[31:14];
      if (random_state[0]) begin
        write_word(address, value);
      end else begin
        read_word(address, {14'd0, shadow[address[11:2]]});
      end
    end

    // A core reset just after the acknowledge falls and just before the
    // requester's next edge, which then must see the acknowledge released.
    // The transfer is taken again after the reset, on the reset values.
    trial = 0;
    while (late_resets < 4 && trial < 40) begin
      trial = trial + 1;
      write_word(12'h048, 18'h3_0F0F);
      raise_delay = 1.0 + 2.3 * (trial % 8);
      repeat (trial % 3) @(posedge apb_clk);
      fork
        transfer(1'b0, 12'h048, 18'd0);
      join_none
      @(negedge ack_n);
      ack_time = $realtime;
      next_edge = last_apb_edge + APB_PERIOD;
      if (next_edge - ack_time > 0.6 && next_edge - ack_time < CORE_PERIOD - 0.5) begin
        late_resets = late_resets + 1;
        #(next_edge - ack_time - 0.5);
        core_reset(3);
        wait (transfer_busy == 1'b0);
        check_result(32'd0, 1'b0, "read cut by a core reset");
      end else begin
        wait (transfer_busy == 1'b0);
        check_result(32'h0003_0F0F, 1'b0, "read");
      end
    end
    raise_delay = 1.0;
    if (late_resets < 4) begin
      $display("ERROR only %0d core resets fell between an acknowledge and the requester's next edge", late_resets);
      errors = errors + 1;
    end

    // core reset with the request up and no access yet, then a request
    // raised during a reset
    write_word(12'h050, 18'h1_1111);
    fork
      transfer(1'b1, 12'h054, 18'h2_2222);
    join_none
    @(posedge req);
    #1.0;
    core_reset(2);
    wait (transfer_busy == 1'b0);
    check_result(32'hDEAD_0000, 1'b0, "write held over a core reset");
    read_word(12'h050, 32'd0);
    read_word(12'h054, 32'h0002_2222);

    fork
      transfer(1'b0, 12'h054, 18'd0);
      core_reset(4);
    join
    check_result(32'd0, 1'b0, "read raised during a core reset");

    // the requester drops its request in mid-transfer, as an APB reset does,
    // and the port must end the handshake and take the next one cleanly
    abort_window = 1'b1;
    fork
      transfer(1'b1, 12'h058, 18'h0_7777);
    join_none
    @(posedge clk);
    @(posedge clk);
    #1.0;
    disable transfer;
    req = 1'b0;
    transfer_busy = 1'b0;
    repeat (12) @(posedge clk);
    abort_window = 1'b0;
    if (ack_n !== 1'b1 || access !== 1'b0) begin
      fail("the port did not return to idle after the request was dropped");
    end
    repeat (3) @(posedge apb_clk);
    write_word(12'h05C, 18'h0_5555);
    read_word(12'h05C, 32'h0000_5555);

    $display("%0d accesses, %0d core resets between an acknowledge and the requester's edge", accesses, late_resets);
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
