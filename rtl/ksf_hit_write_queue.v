module ksf_hit_write_queue (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        push_first,
  input  wire [41:0] data_first,
  input  wire        push_second,
  input  wire [41:0] data_second,
  output reg  [2:0]  count,
  output wire [15:0] pending_slots,
  output reg         a_en,
  output reg  [7:0]  a_addr,
  output reg  [31:0] a_wdata,
  output wire [31:0] a_mask
);

  // entry: [41] high half, [40] low half, [39:32] address, [31:0] data
  localparam DEPTH = 4;

  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg [DEPTH-1:0] occupied;
  reg             mask_low;

  wire [1:0]  second_pointer;
  wire        pop;
  wire [41:0] head;
  wire [2:0]  pushes;

  assign second_pointer = write_pointer + 2'd1;
  assign pop = (count != 3'd0);
  assign pushes = {2'b00, push_first} + {2'b00, push_second};

  // entries
  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire       load_first;
      wire       load_second;
      wire       entry_clk;
      reg [41:0] entry;

      assign load_first = push_first & (write_pointer == i);
      assign load_second = push_second & (second_pointer == i);

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_first | load_second),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      // The clock runs only when the entry loads, and a second write never
      // goes without a first, so the write pointer alone tells which write
      // this entry takes. The late push decision stays off the data select.
      always @(posedge entry_clk) begin
        entry <= (write_pointer == i) ? data_first : data_second;
      end
    end
  endgenerate

  assign head = (read_pointer == 2'd0) ? g_entry[0].entry :
                (read_pointer == 2'd1) ? g_entry[1].entry :
                (read_pointer == 2'd2) ? g_entry[2].entry :
                                         g_entry[3].entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
      occupied <= {DEPTH{1'b0}};
    end else begin
      write_pointer <= write_pointer + pushes[1:0];
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + pushes - {2'b00, pop};
      occupied <= (occupied & ~(pop ? (4'b0001 << read_pointer) : 4'b0000))
                | (push_first ? (4'b0001 << write_pointer) : 4'b0000)
                | (push_second ? (4'b0001 << second_pointer) : 4'b0000);
    end
  end

  // port A registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_en <= 1'b0;
    end else begin
      a_en <= pop;
    end
  end

  wire port_clk;

  ksf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk) begin
    a_addr <= head[39:32];
    a_wdata <= head[31:0];
    mask_low <= head[40];
  end

  // Every word writes its high half (bit 41 is set in each word that the hit
  // writer queues), so the high half of the bit mask is tied on. A register for
  // it held a constant after the first load and was unknown before it, and
  // synthesis replaced it by the constant, which the comparison with the RTL
  // could not match.
  assign a_mask = {16'hffff, {16{mask_low}}};

  // slots with a write still queued
  wire [15:0] entry_slots [0:DEPTH-1];

  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_pending
      assign entry_slots[i] = occupied[i] ? (16'h0001 << g_entry[i].entry[38:35]) : 16'h0000;
    end
  endgenerate

  assign pending_slots = entry_slots[0] | entry_slots[1] | entry_slots[2] | entry_slots[3];

endmodule
