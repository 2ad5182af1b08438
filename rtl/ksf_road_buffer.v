module ksf_road_buffer #(
  parameter LANES = 2,
  parameter NBUF = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 scan_en,

  input  wire [LANES-1:0]     take_valid,
  input  wire [128*LANES-1:0] take_data,

  output wire                 road_ready,
  output wire [2:0]           road_head,
  output wire [89:0]          road_seed,
  output wire [97:0]          road_init,
  input  wire                 road_take,

  input  wire                 rd_en,
  input  wire [2:0]           rd_id,
  input  wire [3:0]           rd_layer,
  input  wire [2:0]           rd_next_id,
  input  wire [3:0]           rd_next_layer,
  output wire [114:0]         rd_data,

  output wire                 own_free
);

  // lanes of a road come in the order seed, init, layer 1 to 10, LANES to a beat
  function integer lane_of;
    input integer index;
    begin
      if (index == 0) begin
        lane_of = 0;
      end else if (index == 11) begin
        lane_of = 1 % LANES;
      end else begin
        lane_of = (index + 1) % LANES;
      end
    end
  endfunction

  localparam SEED_LANE = lane_of(0);
  localparam INIT_LANE = lane_of(11);

  // lane arrival by index
  wire [11:0] field_arrive;

  genvar f;
  generate
    for (f = 0; f < 12; f = f + 1) begin : g_arrive
      localparam LANE = lane_of(f);
      localparam [3:0] INDEX = f;
      assign field_arrive[f] = take_valid[LANE] & (take_data[128*LANE+2 +: 4] == INDEX);
    end
  endgenerate

  // fill state
  reg  [NBUF-1:0] used_q;
  reg  [2:0]      fill_id_q;
  reg             fill_valid_q;
  reg             fill_open_q;

  // a lane is written only into an open fill, which a seed lane opens
  wire        accept = fill_valid_q & (fill_open_q | field_arrive[0]);
  wire [11:0] field_write = field_arrive & {12{accept}};
  wire        last_write = field_write[10];

  reg         free_found;
  reg  [2:0]  free_id;

  always @* begin : lowest_free
    integer n;
    free_found = 1'b0;
    free_id = 3'd0;
    for (n = NBUF - 1; n >= 0; n = n - 1) begin
      if (!used_q[n]) begin
        free_found = 1'b1;
        free_id = n[2:0];
      end
    end
  end


  // buffer and layer selects
  wire [NBUF-1:0] free_select;
  wire [NBUF-1:0] fill_select;
  wire [NBUF-1:0] read_select;
  wire [NBUF-1:0] head_select;
  wire [9:0]      layer_select;

  genvar b;
  genvar k;
  generate
    for (b = 0; b < NBUF; b = b + 1) begin : g_select
      localparam [2:0] ID = b;
      assign free_select[b] = (free_id == ID);
      assign fill_select[b] = (fill_id_q == ID);
      assign read_select[b] = (rd_id == ID);
      assign head_select[b] = (road_head == ID);
    end
    for (k = 1; k <= 10; k = k + 1) begin : g_layer_select
      localparam [3:0] LAYER = k;
      assign layer_select[k-1] = (rd_layer == LAYER);
    end
  endgenerate

  wire reserve = (~fill_valid_q | last_write) & free_found;
  wire free_road = rd_en & layer_select[9] & |(read_select & used_q);

  wire [NBUF-1:0] reserve_mask = free_select & {NBUF{reserve}};
  wire [NBUF-1:0] release_mask = read_select & {NBUF{free_road}};

  reg own_free_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_q <= {NBUF{1'b0}};
      fill_id_q <= 3'd0;
      fill_valid_q <= 1'b0;
      fill_open_q <= 1'b0;
      own_free_q <= 1'b0;
    end else begin
      used_q <= (used_q | reserve_mask) & ~release_mask;
      if (~fill_valid_q | last_write) begin
        fill_valid_q <= free_found;
        fill_id_q <= free_id;
      end
      if (last_write) begin
        fill_open_q <= 1'b0;
      end else if (field_write[0]) begin
        fill_open_q <= 1'b1;
      end
      own_free_q <= free_road;
    end
  end

  assign own_free = own_free_q;

  // complete roads in arrival order, oldest in entry 0
  reg  [3*NBUF-1:0] ready_ids_q;
  reg  [3:0]        ready_count_q;
  reg               road_ready_q;
  wire [3*NBUF-1:0] ready_ids_next;
  wire [3*NBUF+2:0] ready_shift = {3'd0, ready_ids_q};

  wire       ready_pop = road_take & road_ready;
  wire [3:0] ready_slot = ready_pop ? ready_count_q - 4'd1 : ready_count_q;

  generate
    for (b = 0; b < NBUF; b = b + 1) begin : g_ready
      localparam [3:0] POSITION = b;
      wire [2:0] kept = ready_pop ? ready_shift[3*b+3 +: 3] : ready_ids_q[3*b +: 3];

      assign ready_ids_next[3*b +: 3] = (last_write & (ready_slot == POSITION)) ? fill_id_q : kept;
    end
  endgenerate

  wire [3:0] ready_count_next = ready_slot + {3'd0, last_write};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_ids_q <= {(3*NBUF){1'b0}};
      ready_count_q <= 4'd0;
      road_ready_q <= 1'b0;
    end else begin
      ready_ids_q <= ready_ids_next;
      ready_count_q <= ready_count_next;
      road_ready_q <= (ready_count_next != 4'd0);
    end
  end

  assign road_ready = road_ready_q;
  assign road_head = ready_ids_q[2:0];

  // candidates without the low wire bits, which the layer table keeps, and
  // with an invalid candidate stored as zero
  wire [40*LANES-1:0] candidates;

  generate
    for (f = 0; f < LANES; f = f + 1) begin : g_candidates
      wire [127:0] lane = take_data[128*f +: 128];

      assign candidates[40*f +: 20] = {lane[33:15], lane[7]} & {20{lane[7]}};
      assign candidates[40*f+20 +: 20] = {lane[60:42], lane[34]} & {20{lane[34]}};
    end
  endgenerate

  // per-road fields
  wire [127:0] seed_lane = take_data[128*SEED_LANE +: 128];
  wire [127:0] init_lane = take_data[128*INIT_LANE +: 128];
  wire [42*NBUF-1:0]  seed_fields;
  wire [18*NBUF-1:0]  init_fields;
  wire [400*NBUF-1:0] layer_fields;

  generate
    for (b = 0; b < NBUF; b = b + 1) begin : g_buf
      wire seed_gclk;
      wire init_gclk;
      reg  [41:0] seed_q;
      reg  [17:0] init_q;

      ksf_clock_gate u_seed_gate (
        .clk         (clk),
        .enable      (field_write[0] & fill_select[b]),
        .test_enable (scan_en),
        .gated_clk   (seed_gclk)
      );

      always @(posedge seed_gclk) begin
        seed_q <= seed_lane[47:6];
      end

      ksf_clock_gate u_init_gate (
        .clk         (clk),
        .enable      (field_write[11] & fill_select[b]),
        .test_enable (scan_en),
        .gated_clk   (init_gclk)
      );

      always @(posedge init_gclk) begin
        init_q <= init_lane[23:6];
      end

      assign seed_fields[42*b +: 42] = seed_q;
      assign init_fields[18*b +: 18] = init_q;

      for (k = 1; k <= 10; k = k + 1) begin : g_layer
        localparam LANE = lane_of(k);
        wire         layer_gclk;
        reg  [39:0]  layer_q;

        ksf_clock_gate u_gate (
          .clk         (clk),
          .enable      (field_write[k] & fill_select[b]),
          .test_enable (scan_en),
          .gated_clk   (layer_gclk)
        );

        always @(posedge layer_gclk) begin
          layer_q <= candidates[40*LANE +: 40];
        end

        assign layer_fields[400*b + 40*(k-1) +: 40] = layer_q;
      end
    end
  endgenerate

  // constants shared by every road
  // one copy serves every buffer because the seed and init constants, the layer
  // constants and the low seven bits of each wire position (those of OFFSET_k)
  // change only at a commit, and a commit waits until no road is in flight
  wire        seed_const_gclk;
  wire        init_const_gclk;
  reg  [47:0] seed_const_q;
  reg  [79:0] init_const_q;

  ksf_clock_gate u_seed_const_gate (
    .clk         (clk),
    .enable      (field_write[0]),
    .test_enable (scan_en),
    .gated_clk   (seed_const_gclk)
  );

  always @(posedge seed_const_gclk) begin
    seed_const_q <= seed_lane[95:48];
  end

  ksf_clock_gate u_init_const_gate (
    .clk         (clk),
    .enable      (field_write[11]),
    .test_enable (scan_en),
    .gated_clk   (init_const_gclk)
  );

  always @(posedge init_const_gclk) begin
    init_const_q <= init_lane[103:24];
  end

  wire [609:0] table_fields;
  wire [69:0]  wire_low_fields;

  generate
    for (k = 1; k <= 10; k = k + 1) begin : g_table
      localparam LANE = lane_of(k);
      wire [127:0] lane = take_data[128*LANE +: 128];
      wire         table_gclk;
      reg  [60:0]  table_q;
      reg  [6:0]   wire_low_q;

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (field_write[k]),
        .test_enable (scan_en),
        .gated_clk   (table_gclk)
      );

      always @(posedge table_gclk) begin
        table_q <= {lane[120:61], lane[6]};
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          wire_low_q <= 7'd0;
        end else if (field_write[k] & lane[7]) begin
          wire_low_q <= lane[14:8];
        end else if (field_write[k] & lane[34]) begin
          wire_low_q <= lane[41:35];
        end
      end

      assign table_fields[61*(k-1) +: 61] = table_q;
      assign wire_low_fields[7*(k-1) +: 7] = wire_low_q;
    end
  endgenerate

  // oldest complete road
  reg [41:0] head_seed;
  reg [17:0] head_init;

  always @* begin : head_mux
    integer n;
    head_seed = 42'd0;
    head_init = 18'd0;
    for (n = 0; n < NBUF; n = n + 1) begin
      head_seed = head_seed | (seed_fields[42*n +: 42] & {42{head_select[n]}});
      head_init = head_init | (init_fields[18*n +: 18] & {18{head_select[n]}});
    end
  end

  assign road_seed = {seed_const_q, head_seed};
  assign road_init = {init_const_q, head_init};

  // the read is decoded a cycle early into one select flop per buffer entry,
  // so that no select drives more than one buffer. the selects load the same
  // request as rd_id and rd_layer in every cycle and always match them
  wire [NBUF-1:0] next_buffer_select;
  wire [9:0]      next_layer_select;

  generate
    for (b = 0; b < NBUF; b = b + 1) begin : g_next_select
      localparam [2:0] ID = b;
      assign next_buffer_select[b] = (rd_next_id == ID);
    end
    for (k = 1; k <= 10; k = k + 1) begin : g_next_layer_select
      localparam [3:0] LAYER = k;
      assign next_layer_select[k-1] = (rd_next_layer == LAYER);
    end
  endgenerate

  reg [10*NBUF-1:0] entry_select_q;
  reg [9:0]         table_select_q;

  always @(posedge clk or negedge rst_n) begin : read_select_regs
    integer n;
    if (!rst_n) begin
      entry_select_q <= {(10*NBUF){1'b0}};
      table_select_q <= 10'd0;
    end else begin
      for (n = 0; n < NBUF; n = n + 1) begin
        entry_select_q[10*n +: 10] <= next_layer_select & {10{next_buffer_select[n]}};
      end
      table_select_q <= next_layer_select;
    end
  end

  // layer read
  reg [39:0] read_layer;
  reg [60:0] read_table;
  reg [6:0]  read_wire_low;

  always @* begin : layer_mux
    integer n;
    integer m;
    read_layer = 40'd0;
    for (n = 0; n < NBUF; n = n + 1) begin
      for (m = 0; m < 10; m = m + 1) begin
        read_layer = read_layer | (layer_fields[400*n + 40*m +: 40] & {40{entry_select_q[10*n+m]}});
      end
    end
  end

  always @* begin : table_mux
    integer m;
    read_table = 61'd0;
    read_wire_low = 7'd0;
    for (m = 0; m < 10; m = m + 1) begin
      read_table = read_table | (table_fields[61*m +: 61] & {61{table_select_q[m]}});
      read_wire_low = read_wire_low | (wire_low_fields[7*m +: 7] & {7{table_select_q[m]}});
    end
  end

  wire        cand0_valid = read_layer[0];
  wire [17:0] cand0_wire = {read_layer[11:1], read_wire_low & {7{cand0_valid}}};
  wire [7:0]  cand0_dist = read_layer[19:12];
  wire        cand1_valid = read_layer[20];
  wire [17:0] cand1_wire = {read_layer[31:21], read_wire_low & {7{cand1_valid}}};
  wire [7:0]  cand1_dist = read_layer[39:32];

  wire         read_gclk;
  reg  [114:0] rd_data_q;

  ksf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_gclk)
  );

  always @(posedge read_gclk) begin
    rd_data_q <= {read_table[60:1], cand1_dist, cand1_wire, cand1_valid, cand0_dist, cand0_wire, cand0_valid, read_table[0]};
  end

  assign rd_data = rd_data_q;

endmodule
