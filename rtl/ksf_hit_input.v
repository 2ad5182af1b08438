module ksf_hit_input (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        enable,
  input  wire        hit_valid,
  output reg         hit_ready,
  input  wire [63:0] hit_data,
  output reg         head_valid,
  output reg  [63:0] head_data,
  output wire        beat_ready,
  output wire [63:0] load_data,
  input  wire        head_pop
);

  // the head register and three entries behind it hold every beat that can
  // arrive after ready falls
  localparam DEPTH = 4;

  function [1:0] next_index;
    input [1:0] index;
    begin
      next_index = (index == 2'd2) ? 2'd0 : index + 2'd1;
    end
  endfunction

  reg        pin_valid;
  reg        pin_ready;
  reg [63:0] pin_data;
  reg [1:0]  write_pointer;
  reg [1:0]  read_pointer;
  reg [1:0]  count;

  wire       accepted;
  wire [3:0] pending_beats;
  wire       ready_next;
  wire       head_free;
  wire       head_load;
  wire       from_buffer;
  wire       bypass;
  wire       buffer_push;
  wire [63:0] buffer_head;
  wire [1:0]  write_next;
  wire [1:0]  read_next;

  // pin registers
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= hit_valid;
      pin_ready <= hit_ready;
    end
  end

  always @(posedge clk) begin
    pin_data <= hit_data;
  end

  assign accepted = pin_valid & pin_ready;

  // ready looks two beats ahead: the beat now in the pin register and the
  // one that may still arrive at the next edge, before a low ready is seen
  assign pending_beats = {2'b00, count} + {3'b000, head_valid} + {3'b000, accepted} + {3'b000, hit_ready};
  assign ready_next = enable & (pending_beats <= DEPTH - 1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ready_next;
    end
  end

  // head register, loaded from the buffer or straight from the pin register
  assign head_free = ~head_valid | head_pop;
  assign from_buffer = head_free & (count != 2'd0);
  assign bypass = head_free & (count == 2'd0) & accepted;
  assign beat_ready = (count != 2'd0) | accepted;
  assign head_load = from_buffer | bypass;
  assign buffer_push = accepted & ~bypass;

  assign write_next = next_index(write_pointer);
  assign read_next = next_index(read_pointer);

  // buffer entries
  genvar i;
  generate
    for (i = 0; i < DEPTH - 1; i = i + 1) begin : g_entry
      wire       entry_clk;
      reg [63:0] beat;

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (buffer_push & (write_pointer == i)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        beat <= pin_data;
      end
    end
  endgenerate

  assign buffer_head = (read_pointer == 2'd0) ? g_entry[0].beat :
                       (read_pointer == 2'd1) ? g_entry[1].beat :
                                                g_entry[2].beat;
  assign load_data = (count != 2'd0) ? buffer_head : pin_data;

  wire head_clk;

  ksf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // the gate opens only on a free head, where the source does not depend
  // on the pop
  always @(posedge head_clk) begin
    head_data <= load_data;
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid <= head_load;
      end
      if (buffer_push) begin
        write_pointer <= write_next;
      end
      if (from_buffer) begin
        read_pointer <= read_next;
      end
      count <= count + {1'b0, buffer_push} - {1'b0, from_buffer};
    end
  end

endmodule
