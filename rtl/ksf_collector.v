module ksf_collector #(
  parameter DEPTH = 24
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire        up_valid,
  input  wire        up_kind,
  input  wire [1:0]  up_hop,
  input  wire [3:0]  up_free,
  input  wire [3:0]  up_ready,
  input  wire [95:0] up_data,

  output reg         trk_valid,
  input  wire        trk_ready,
  output reg  [95:0] trk_data,

  output reg  [3:0]  tile_free,
  output reg  [3:0]  tile_ready,
  output wire        record_seen,
  output wire        free_drop,
  output reg         free_track,
  output wire        cnt_track,
  output wire        cnt_drop
);

  // chain head registers
  reg        in_valid;
  reg        in_kind;
  reg  [1:0] in_hop;
  reg [93:0] in_data;
  wire       in_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_kind <= 1'b0;
      in_hop <= 2'd0;
      tile_free <= 4'd0;
      tile_ready <= 4'd0;
    end else begin
      in_valid <= up_valid;
      in_kind <= up_kind;
      in_hop <= up_hop;
      tile_free <= up_free;
      tile_ready <= up_ready;
    end
  end

  ksf_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (up_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always @(posedge in_clk) begin
    in_data <= up_data[93:0];
  end

  wire write;

  assign write = in_valid && !in_kind;
  assign record_seen = in_valid;
  assign free_drop = in_valid && in_kind;
  assign cnt_track = write;
  assign cnt_drop = free_drop;

  // track queue
  reg  [DEPTH-1:0] write_select;
  reg  [DEPTH-1:0] read_select;
  reg  [5:0]       count;
  wire [95:0]      entry [0:DEPTH-1];
  reg  [95:0]      head;
  wire             load;
  wire             pop;
  integer          i;

  genvar e;

  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : slot
      reg  [95:0] data;
      wire        entry_clk;

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (write && write_select[e]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        data <= {in_hop, in_data};
      end

      assign entry[e] = data;
    end
  endgenerate

  always @(*) begin
    head = 96'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      head = head | (entry[i] & {96{read_select[i]}});
    end
  end

  // trk_ready is the load enable itself, so a taken track is replaced in the same edge
  assign load = trk_ready || !trk_valid;
  assign pop = load && (count != 6'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      read_select <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 6'd0;
      trk_valid <= 1'b0;
      free_track <= 1'b0;
    end else begin
      if (write) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + {5'd0, write} - {5'd0, pop};
      if (load) begin
        trk_valid <= (count != 6'd0);
      end
      free_track <= pop;
    end
  end

  wire out_clk;

  ksf_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      trk_data <= 96'd0;
    end else begin
      trk_data <= head;
    end
  end

endmodule
