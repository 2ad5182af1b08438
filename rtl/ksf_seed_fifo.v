module ksf_seed_fifo #(
  parameter WIDTH = 16,
  parameter DEPTH_BITS = 2
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                push_first,
  input  wire [WIDTH-1:0]    data_first,
  input  wire                push_second,
  input  wire [WIDTH-1:0]    data_second,
  input  wire                pop,
  output reg  [DEPTH_BITS:0] count,
  output wire [WIDTH-1:0]    head
);

  localparam DEPTH = 1 << DEPTH_BITS;

  reg  [DEPTH_BITS-1:0] write_pointer;
  reg  [DEPTH_BITS-1:0] read_pointer;
  wire [DEPTH_BITS-1:0] second_pointer;
  wire [WIDTH-1:0]      entries [0:DEPTH-1];

  assign second_pointer = write_pointer + 1'b1;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      wire             load_first;
      wire             load_second;
      wire             entry_clk;
      reg [WIDTH-1:0]  entry;

      assign load_first = push_first & (write_pointer == i);
      assign load_second = push_second & (second_pointer == i);

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load_first | load_second),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= load_first ? data_first : data_second;
      end

      assign entries[i] = entry;
    end
  endgenerate

  assign head = entries[read_pointer];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= {DEPTH_BITS{1'b0}};
      read_pointer <= {DEPTH_BITS{1'b0}};
      count <= {(DEPTH_BITS+1){1'b0}};
    end else begin
      write_pointer <= write_pointer + {{(DEPTH_BITS-1){1'b0}}, push_first} + {{(DEPTH_BITS-1){1'b0}}, push_second};
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{DEPTH_BITS{1'b0}}, push_first} + {{DEPTH_BITS{1'b0}}, push_second} - {{DEPTH_BITS{1'b0}}, pop};
    end
  end

endmodule
