module ksf_hit_writer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         enable,
  input  wire         hit_valid,
  output wire         hit_ready,
  input  wire [63:0]  hit_data,
  output reg  [15:0]  slot_closed,
  input  wire         sf_take,
  input  wire [3:0]   sf_slot,
  output wire [15:0]  sf_map,
  input  wire         sf_release,
  input  wire [3:0]   sf_release_slot,
  input  wire         fd_release,
  input  wire [3:0]   fd_release_slot,
  input  wire [3:0]   map_slot,
  output wire [95:0]  map_bits,
  output wire [127:0] slot_bx,
  output reg  [1:0]   cnt_hit_drop,
  output reg  [1:0]   cnt_missing_end,
  output reg  [1:0]   cnt_illegal,
  output wire [5:0]   h_a_en,
  output wire [47:0]  h_a_addr,
  output wire [191:0] h_a_wdata,
  output wire [191:0] h_a_mask
);

  function [2:0] macro_of;
    input [3:0] layer;
    begin
      if (layer == 4'd0 || layer == 4'd11) begin
        macro_of = 3'd0;
      end else begin
        macro_of = layer[3:1] + {2'b00, layer[0]};
      end
    end
  endfunction

  function pair_of;
    input [3:0] layer;
    begin
      if (layer == 4'd11) begin
        pair_of = 1'b1;
      end else if (layer == 4'd0) begin
        pair_of = 1'b0;
      end else begin
        pair_of = ~layer[0];
      end
    end
  endfunction

  function [1:0] count_up;
    input [1:0] count;
    begin
      count_up = (count == 2'd2) ? 2'd2 : count + 2'd1;
    end
  endfunction

  function lane_hit;
    input [5:0] lane;
    begin
      lane_hit = (lane[1:0] == 2'd1) & (lane[5:2] < 4'd12);
    end
  endfunction

  function lane_end;
    input [5:0] lane;
    begin
      lane_end = (lane[1:0] == 2'd2) & (lane[5:2] < 4'd12);
    end
  endfunction

  function lane_illegal;
    input [5:0] lane;
    begin
      lane_illegal = (lane[1:0] == 2'd3) | ((lane[1:0] != 2'd0) & (lane[5:2] >= 4'd12));
    end
  endfunction

  // count of the word that a one-hot layer and group select
  function [1:0] fill_of;
    input [191:0] counts;
    input [11:0]  layer_hot;
    input [7:0]   group_hot;
    integer       layer;
    integer       group;
    begin
      fill_of = 2'd0;
      for (layer = 0; layer < 12; layer = layer + 1) begin
        for (group = 0; group < 8; group = group + 1) begin
          fill_of = fill_of | (counts[16*layer+2*group +: 2] & {2{layer_hot[layer] & group_hot[group]}});
        end
      end
    end
  endfunction

  genvar i;
  genvar m;

  // input buffer
  reg         head_valid;
  wire [63:0] head_data;
  wire        beat_ready;
  wire        head_load;
  wire [63:0] load_data;
  wire        head_pop;

  ksf_hit_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (enable),
    .hit_valid  (hit_valid),
    .hit_ready  (hit_ready),
    .hit_data   (hit_data),
    .head_valid (),
    .head_data  (head_data),
    .beat_ready (beat_ready),
    .load_data  (load_data),
    .head_pop   (head_pop)
  );

  // crossing state
  reg        open_valid;
  reg [7:0]  open_bx;
  reg [3:0]  open_slot;
  reg [3:0]  ring_pointer;
  reg        lane0_done;
  reg [15:0] busy;
  reg [15:0] ending;

  // lane decode and the word of each lane as one-hot layer and group,
  // registered as the beat enters the head
  reg        head_hit0;
  reg        head_end0;
  reg        head_illegal0;
  reg        head_hit1;
  reg        head_end1;
  reg        head_illegal1;
  reg        head_same_bx;
  reg        head_same_index;
  reg [11:0] head_layer_hot0;
  reg [11:0] head_layer_hot1;
  reg [7:0]  head_group_hot0;
  reg [7:0]  head_group_hot1;

  wire decode_clk;

  ksf_clock_gate u_decode_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (decode_clk)
  );

  always @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_hit0 <= 1'b0;
      head_end0 <= 1'b0;
      head_illegal0 <= 1'b0;
      head_hit1 <= 1'b0;
      head_end1 <= 1'b0;
      head_illegal1 <= 1'b0;
      head_same_bx <= 1'b0;
      head_same_index <= 1'b0;
      head_layer_hot0 <= 12'h000;
      head_layer_hot1 <= 12'h000;
      head_group_hot0 <= 8'h00;
      head_group_hot1 <= 8'h00;
    end else begin
      head_layer_hot0 <= 12'h001 << load_data[5:2];
      head_layer_hot1 <= 12'h001 << load_data[37:34];
      head_group_hot0 <= 8'h01 << load_data[11:9];
      head_group_hot1 <= 8'h01 << load_data[43:41];
      head_hit0 <= lane_hit(load_data[5:0]);
      head_end0 <= lane_end(load_data[5:0]);
      head_illegal0 <= lane_illegal(load_data[5:0]);
      head_hit1 <= lane_hit(load_data[37:32]);
      head_end1 <= lane_end(load_data[37:32]);
      head_illegal1 <= lane_illegal(load_data[37:32]);
      head_same_bx <= (load_data[31:24] == load_data[63:56]);
      head_same_index <= ({load_data[5:2], load_data[11:9]} == {load_data[37:34], load_data[43:41]});
    end
  end

  wire [3:0]  layer0;
  wire [7:0]  bx0;
  wire        active0;
  wire        legal0;
  wire        hit0;
  wire        end0;
  wire        illegal0;
  wire [3:0]  layer1;
  wire [7:0]  bx1;
  wire        legal1;
  wire        hit1;
  wire        end1;
  wire        illegal1;

  assign layer0 = head_data[5:2];
  assign bx0 = head_data[31:24];
  assign active0 = head_valid & ~lane0_done;
  assign hit0 = active0 & head_hit0;
  assign end0 = active0 & head_end0;
  assign legal0 = hit0 | end0;
  assign illegal0 = active0 & head_illegal0;

  assign layer1 = head_data[37:34];
  assign bx1 = head_data[63:56];
  assign hit1 = head_valid & head_hit1;
  assign end1 = head_valid & head_end1;
  assign legal1 = hit1 | end1;
  assign illegal1 = head_valid & head_illegal1;

  // bx compares of the head against the open crossing, made a cycle ahead
  // with the open bx that the step of that cycle leaves
  reg bx_match0;
  reg bx_match1;

  // crossing rules, lane 0
  wire       match0;
  wire       open0;
  wire       close_open0;
  wire       missing0;
  wire       valid_after0;
  wire [7:0] bx_after0;
  wire [3:0] slot_after0;
  wire [3:0] ring_after0;

  assign match0 = open_valid & bx_match0;
  assign open0 = legal0 & ~match0;
  assign close_open0 = open_valid & (end0 | open0);
  assign missing0 = open_valid & open0;
  assign valid_after0 = hit0 | (open_valid & ~end0 & ~open0);
  assign bx_after0 = open0 ? bx0 : open_bx;
  assign slot_after0 = open0 ? ring_pointer : open_slot;
  assign ring_after0 = ring_pointer + {3'b000, open0};

  // crossing rules, lane 1 after lane 0
  wire       match1;
  wire       open1;
  wire       close_open1;
  wire       missing1;
  wire       valid_after1;
  wire [7:0] bx_after1;
  wire [3:0] slot_after1;
  wire [3:0] ring_after1;

  assign match1 = valid_after0 & (open0 ? head_same_bx : bx_match1);
  assign open1 = legal1 & ~match1;
  assign close_open1 = valid_after0 & (end1 | open1);
  assign missing1 = valid_after0 & open1;
  assign valid_after1 = hit1 | (valid_after0 & ~end1 & ~open1);
  assign bx_after1 = open1 ? bx1 : bx_after0;
  assign slot_after1 = open1 ? ring_after0 : slot_after0;
  assign ring_after1 = ring_after0 + {3'b000, open1};

  // room in the write queues: a beat may go when every queue, after the
  // beat now in stage B, still has room for two writes
  wire       go;
  wire       go1;
  wire       lane1_goes;
  wire [2:0] macro0;
  wire [2:0] macro1;
  wire [2:0] queue_count [0:5];
  wire [1:0] queue_pushes [0:5];
  reg  [5:0] room;

  assign macro0 = macro_of(layer0);
  assign macro1 = macro_of(layer1);

  generate
    for (m = 0; m < 6; m = m + 1) begin : g_room
      wire       target0;
      wire       target1;
      wire [2:0] count_left;
      wire       left_none;
      wire       left_one;
      wire       left_two;
      wire       fits_none;
      wire       fits_one;
      wire       fits_two;

      assign target0 = hit0 & (macro0 == m);
      assign target1 = lane1_goes & hit1 & (macro1 == m);

      // The queue sits at its macro, far from here, so its count after the
      // pop is compared first and the pushes of stage B only select.
      assign count_left = queue_count[m] - {2'b00, queue_count[m] != 3'd0};
      assign left_none = (count_left == 3'd0);
      assign left_one = (count_left <= 3'd1);
      assign left_two = (count_left <= 3'd2);
      assign fits_none = (queue_pushes[m] == 2'd0) ? left_two :
                         (queue_pushes[m] == 2'd1) ? left_one :
                                                     left_none;
      assign fits_one = (queue_pushes[m] == 2'd0) ? left_one :
                        (queue_pushes[m] == 2'd1) ? left_none :
                                                    1'b0;
      assign fits_two = (queue_pushes[m] == 2'd0) & left_none;

      // go selects last, as it arrives late
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          room[m] <= 1'b0;
        end else if (!go) begin
          room[m] <= fits_none;
        end else begin
          room[m] <= (target0 & target1) ? fits_two :
                     (target0 | target1) ? fits_one :
                                           fits_none;
        end
      end
    end
  endgenerate

  // step decision: one slot opens per cycle at most, so a beat whose lanes
  // both open a slot takes two cycles, lane 0 first
  reg slot_free;
  assign go = head_valid & (&room) & ~(open0 & ~slot_free);
  assign lane1_goes = ~(open1 & (open0 | ~slot_free));
  assign go1 = go & lane1_goes;
  assign head_pop = go1;

  // The head's valid bit is kept here as well as in the input buffer, each
  // beside the logic that reads it, because the buffer sits at the hit pins
  // far from this decision. Both copies take the same next state.
  wire head_free;

  assign head_free = ~head_valid | go1;
  assign head_load = head_free & beat_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= beat_ready;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane0_done <= 1'b0;
      open_valid <= 1'b0;
      open_slot <= 4'd0;
      ring_pointer <= 4'd0;
    end else begin
      if (go1) begin
        lane0_done <= 1'b0;
        open_valid <= valid_after1;
        open_slot <= slot_after1;
        ring_pointer <= ring_after1;
      end else if (go) begin
        lane0_done <= 1'b1;
        open_valid <= valid_after0;
        open_slot <= slot_after0;
        ring_pointer <= ring_after0;
      end
    end
  end

  always @(posedge clk) begin
    if (go1) begin
      open_bx <= bx_after1;
    end else if (go) begin
      open_bx <= bx_after0;
    end
  end

  // A step that takes the whole beat leaves the bx of its last legal lane
  // open, and lane 0 alone leaves its own. Only lane 1 is compared after
  // lane 0 alone, as lane 0 has then gone.
  wire [7:0] load_bx0;
  wire [7:0] load_bx1;
  wire       last_lane1;
  wire       last_lane0;

  assign load_bx0 = load_data[31:24];
  assign load_bx1 = load_data[63:56];
  assign last_lane1 = go1 & legal1;
  assign last_lane0 = go1 & legal0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bx_match0 <= 1'b0;
      bx_match1 <= 1'b0;
    end else if (head_load) begin
      bx_match0 <= last_lane1 ? (bx1 == load_bx0) :
                   last_lane0 ? (bx0 == load_bx0) :
                                (open_bx == load_bx0);
      bx_match1 <= last_lane1 ? (bx1 == load_bx1) :
                   last_lane0 ? (bx0 == load_bx1) :
                                (open_bx == load_bx1);
    end else if (go & legal0) begin
      bx_match1 <= head_same_bx;
    end
  end

  // slot events of this step
  wire [15:0] end_set;
  wire        opened;
  wire [3:0]  opened_slot;
  wire [7:0]  opened_bx;

  assign opened = (go & open0) | (go1 & open1);
  assign opened_slot = open0 ? ring_pointer : ring_after0;
  assign opened_bx = open0 ? bx0 : bx1;
  assign end_set = ((go & close_open0) ? (16'h0001 << open_slot) : 16'h0000)
                 | ((go & open0 & end0) ? (16'h0001 << ring_pointer) : 16'h0000)
                 | ((go1 & close_open1) ? (16'h0001 << slot_after0) : 16'h0000)
                 | ((go1 & open1 & end1) ? (16'h0001 << ring_after0) : 16'h0000);

  // stage B registers, slots and word index also as one-hot selects
  reg        stage_open;
  reg        stage_open_between;
  reg [15:0] stage_open_hot;
  reg [15:0] stage_slot0_hot;
  reg [15:0] stage_slot1_hot;
  reg [7:0]  stage_open_bx;
  reg [11:0] stage_layer_hot0;
  reg [11:0] stage_layer_hot1;
  reg [7:0]  stage_group_hot0;
  reg [7:0]  stage_group_hot1;
  reg        stage_store0;
  reg        stage_store1;
  reg [3:0]  stage_slot0;
  reg [3:0]  stage_slot1;
  reg [3:0]  stage_layer0;
  reg [3:0]  stage_layer1;
  reg [2:0]  stage_group0;
  reg [2:0]  stage_group1;
  reg [2:0]  stage_macro0;
  reg [2:0]  stage_macro1;
  reg [14:0] stage_entry0;
  reg [14:0] stage_entry1;
  reg [1:0]  stage_fill0;
  reg [1:0]  stage_fill1;
  reg        stage_same;
  reg  [191:0] fill;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_open <= 1'b0;
      stage_open_between <= 1'b0;
      stage_open_hot <= 16'h0000;
      stage_store0 <= 1'b0;
      stage_store1 <= 1'b0;
      stage_slot0 <= 4'd0;
      stage_slot1 <= 4'd0;
      stage_slot0_hot <= 16'h0000;
      stage_slot1_hot <= 16'h0000;
    end else begin
      stage_open <= opened;
      stage_open_between <= ~(go & open0);
      stage_open_hot <= opened ? (16'h0001 << opened_slot) : 16'h0000;
      stage_store0 <= go & hit0;
      stage_store1 <= go1 & hit1;
      stage_slot0 <= slot_after0;
      stage_slot1 <= slot_after1;
      stage_slot0_hot <= 16'h0001 << slot_after0;
      stage_slot1_hot <= 16'h0001 << slot_after1;
    end
  end

  // stage B: fill counts of the open slot
  wire         open_before0;
  wire         open_before1;
  wire [1:0]   count0;
  wire [1:0]   count1;
  wire         same_word;
  wire         write0;
  wire         write1;
  wire         drop0;
  wire         drop1;
  wire         merge;

  assign open_before0 = stage_open & ~stage_open_between;
  assign open_before1 = stage_open & stage_open_between;

  // the open flags are arguments so that every caller is sensitive to them
  function [1:0] step_count;
    input [1:0] count;
    input       clear0;
    input       touch0;
    input       clear1;
    input       touch1;
    reg   [1:0] between;
    begin
      between = clear0 ? 2'd0 : count;
      between = touch0 ? count_up(between) : between;
      between = clear1 ? 2'd0 : between;
      step_count = touch1 ? count_up(between) : between;
    end
  endfunction

  // both counts and the same-word test come from stage A
  assign same_word = stage_store0 & stage_store1 & stage_same;
  assign count0 = stage_fill0;
  assign count1 = stage_fill1;
  assign write0 = stage_store0 & (count0 != 2'd2);
  assign write1 = stage_store1 & (count1 != 2'd2);
  assign drop0 = stage_store0 & (count0 == 2'd2);
  assign drop1 = stage_store1 & (count1 == 2'd2);
  assign merge = same_word & (count0 == 2'd0);

  // word of each lane as a one-hot over layer and group
  wire [95:0] word_hot0;
  wire [95:0] word_hot1;

  generate
    for (i = 0; i < 96; i = i + 1) begin : g_word
      assign word_hot0[i] = stage_layer_hot0[i / 8] & stage_group_hot0[i % 8];
      assign word_hot1[i] = stage_layer_hot1[i / 8] & stage_group_hot1[i % 8];
    end
  endgenerate

  // stage A reads the counts from the fill register and applies the step
  // now in stage B, as that step leaves them. Whether that step writes the
  // word of a head lane is registered with the step itself, from the index
  // compares of the beat that stepped and the beat that follows it. A beat
  // that stays in the head after its lane 0 has gone reads no count, because
  // its lane 1 then opens a slot, so the flags need not follow it.
  wire [6:0] read_index0;
  wire [6:0] read_index1;
  wire [1:0] read_fill0;
  wire [1:0] read_fill1;
  wire [6:0] load_index0;
  wire [6:0] load_index1;
  reg        stage0_at0;
  reg        stage0_at1;
  reg        stage1_at0;
  reg        stage1_at1;

  assign read_index0 = {layer0, head_data[11:9]};
  assign read_index1 = {layer1, head_data[43:41]};
  assign load_index0 = {load_data[5:2], load_data[11:9]};
  assign load_index1 = {load_data[37:34], load_data[43:41]};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_at0 <= 1'b0;
      stage0_at1 <= 1'b0;
      stage1_at0 <= 1'b0;
      stage1_at1 <= 1'b0;
    end else begin
      stage0_at0 <= go & hit0 & (read_index0 == load_index0);
      stage0_at1 <= go & hit0 & (read_index0 == load_index1);
      stage1_at0 <= go1 & hit1 & (read_index1 == load_index0);
      stage1_at1 <= go1 & hit1 & (read_index1 == load_index1);
    end
  end

  // The step is applied to every count that the lookup can return, from
  // registers alone, and the count looked up late only selects. A count of
  // 3 never occurs.
  wire [1:0] stored0;
  wire [1:0] stored1;
  wire [1:0] stepped0 [0:2];
  wire [1:0] stepped1 [0:2];

  assign stored0 = fill_of(fill, head_layer_hot0, head_group_hot0);
  assign stored1 = fill_of(fill, head_layer_hot1, head_group_hot1);

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_step
      assign stepped0[i] = step_count(i, open_before0, stage0_at0, open_before1, stage1_at0);
      assign stepped1[i] = step_count(i, open_before0, stage0_at1, open_before1, stage1_at1);
    end
  endgenerate

  assign read_fill0 = (stored0 == 2'd0) ? stepped0[0] :
                      (stored0 == 2'd1) ? stepped0[1] :
                                          stepped0[2];
  assign read_fill1 = (stored1 == 2'd0) ? stepped1[0] :
                      (stored1 == 2'd1) ? stepped1[1] :
                                          stepped1[2];

  // lane 0's count after lane 1 has stepped it in one word, taken for every
  // count the lookup can return, so that the late lookup only selects (the
  // step after the lookup missed 0.94 ns at placement in run T3)
  wire [1:0] read_fill0_up;

  assign read_fill0_up = (stored0 == 2'd0) ? count_up(stepped0[0]) :
                         (stored0 == 2'd1) ? count_up(stepped0[1]) :
                                             count_up(stepped0[2]);

  // counts that the lanes of this beat meet, with a slot that the beat
  // opens starting from zero and lane 1 after lane 0 in one word
  wire [1:0] first_count;
  wire [1:0] second_count;
  wire       same_index;

  assign same_index = hit0 & hit1 & head_same_index & ~open1;
  assign first_count = open0 ? 2'd0 : read_fill0;
  assign second_count = open1      ? 2'd0 :
                        same_index ? (open0 ? 2'd1 : read_fill0_up) :
                        open0      ? 2'd0 :
                                     read_fill1;

  wire stage_clk;

  ksf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always @(posedge stage_clk) begin
    stage_layer0 <= layer0;
    stage_layer1 <= layer1;
    stage_group0 <= head_data[11:9];
    stage_group1 <= head_data[43:41];
    stage_macro0 <= macro0;
    stage_macro1 <= macro1;
    stage_entry0 <= {head_data[8:6], head_data[23:12]};
    stage_entry1 <= {head_data[40:38], head_data[55:44]};
    stage_layer_hot0 <= head_layer_hot0;
    stage_layer_hot1 <= head_layer_hot1;
    stage_group_hot0 <= head_group_hot0;
    stage_group_hot1 <= head_group_hot1;
    stage_open_bx <= opened_bx;
    stage_fill0 <= first_count;
    stage_fill1 <= second_count;
    stage_same <= same_index;
  end

  wire fill_clk;

  ksf_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (stage_open | stage_store0 | stage_store1),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  generate
    for (i = 0; i < 96; i = i + 1) begin : g_fill
      wire [1:0] after1;

      assign after1 = step_count(fill[2*i+1:2*i], open_before0, stage_store0 & word_hot0[i], open_before1, stage_store1 & word_hot1[i]);

      always @(posedge fill_clk or negedge rst_n) begin
        if (!rst_n) begin
          fill[2*i+1:2*i] <= 2'd0;
        end else begin
          fill[2*i+1:2*i] <= after1;
        end
      end
    end
  endgenerate

  // stage B: written map, one gated row per slot
  wire [95:0] map_row [0:15];
  wire [15:0] row_clear;
  wire [15:0] row_set0;
  wire [15:0] row_set1;

  generate
    for (i = 0; i < 16; i = i + 1) begin : g_map
      wire        clear;
      wire        set0;
      wire        set1;
      wire        row_clk;
      wire [95:0] row_next;
      reg  [95:0] row;

      assign clear = stage_open_hot[i];
      assign set0 = stage_store0 & stage_slot0_hot[i];
      assign set1 = stage_store1 & stage_slot1_hot[i];
      assign row_next = (row & {96{~clear}})
                      | (word_hot0 & {96{set0}})
                      | (word_hot1 & {96{set1}});
      assign row_clear[i] = clear;
      assign row_set0[i] = set0;
      assign row_set1[i] = set1;

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (clear | set0 | set1),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always @(posedge row_clk or negedge rst_n) begin
        if (!rst_n) begin
          row <= 96'd0;
        end else begin
          row <= row_next;
        end
      end

      assign map_row[i] = row;
    end
  endgenerate

  // bx of each slot, written as the slot opens
  generate
    for (i = 0; i < 16; i = i + 1) begin : g_bx
      reg [7:0] bx;
      always @(posedge clk) begin
        if (row_clear[i]) begin
          bx <= stage_open_bx;
        end
      end
      assign slot_bx[8*i+7:8*i] = bx;
    end
  endgenerate

  // map reads: the feeder's slot and its row are both registered here, and
  // the map reaches the feeder two cycles after the slot. the seed former
  // gives the slot that it holds from the next cycle on.
  reg [3:0]  map_select;
  reg [95:0] map_read;
  reg [3:0]  sf_select;

  always @(posedge clk) begin
    map_select <= map_slot;
    map_read <= map_row[map_select];
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sf_select <= 4'd0;
    end else begin
      sf_select <= sf_slot;
    end
  end

  assign map_bits = map_read;
  assign sf_map = {map_row[sf_select][95:88], map_row[sf_select][7:0]};

  // stage B: word writes
  wire [41:0] word0;
  wire [41:0] word1;
  wire        push0;
  wire        push1;

  // The valid bit of an entry is set here and not held in the stage
  // registers, which have no reset. Held there as a constant, it was removed
  // by synthesis and the netlist differed from the RTL before their first load.
  wire [15:0] entry0;
  wire [15:0] entry1;

  assign entry0 = {1'b1, stage_entry0};
  assign entry1 = {1'b1, stage_entry1};

  // the first hit of a word writes both halves so that the other half of a
  // reused slot reads as empty
  assign word0 = merge ?
                   {2'b11, pair_of(stage_layer0), stage_slot0, stage_group0, entry1, entry0} :
                 (count0 == 2'd0) ?
                   {2'b11, pair_of(stage_layer0), stage_slot0, stage_group0, 16'h0000, entry0} :
                   {2'b10, pair_of(stage_layer0), stage_slot0, stage_group0, entry0, entry0};
  assign word1 = (count1 == 2'd0) ?
                   {2'b11, pair_of(stage_layer1), stage_slot1, stage_group1, 16'h0000, entry1} :
                   {2'b10, pair_of(stage_layer1), stage_slot1, stage_group1, entry1, entry1};
  assign push0 = write0;
  assign push1 = write1 & ~merge;

  wire [15:0] queue_pending [0:5];

  generate
    for (m = 0; m < 6; m = m + 1) begin : g_queue
      wire        to0;
      wire        to1;
      wire [31:0] queue_wdata;

      assign to0 = push0 & (stage_macro0 == m);
      assign to1 = push1 & (stage_macro1 == m);
      assign queue_pushes[m] = {1'b0, to0} + {1'b0, to1};

      ksf_hit_write_queue u_queue (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .push_first    (to0 | to1),
        .data_first    (to0 ? word0 : word1),
        .push_second   (to0 & to1),
        .data_second   (word1),
        .count         (queue_count[m]),
        .pending_slots (queue_pending[m]),
        .a_en          (h_a_en[m]),
        .a_addr        (h_a_addr[8*m+7:8*m]),
        .a_wdata       (queue_wdata),
        .a_mask        (h_a_mask[32*m+31:32*m])
      );

      // The low half of every queued word is a valid entry, so its bit 15 is
      // tied at the macro input. The queue's unreset register for that bit
      // holds a constant after its first load and is removed by synthesis.
      assign h_a_wdata[32*m+31:32*m] = {queue_wdata[31:16], 1'b1, queue_wdata[14:0]};
    end
  endgenerate

  // slot ring
  wire [15:0] stage_pending;
  wire [15:0] queue_slots;
  wire [15:0] now_closed;
  wire [15:0] release_mask;
  wire [15:0] take_mask;

  // a write in a queue entry or pushed by stage B is still in an entry or at
  // the macro port one cycle later, which lets the queues' pending slots
  // come from a register
  reg  [15:0] pending_seen;

  assign stage_pending = row_clear | row_set0 | row_set1;
  assign queue_slots = queue_pending[0] | queue_pending[1] | queue_pending[2]
                     | queue_pending[3] | queue_pending[4] | queue_pending[5];
  assign now_closed = ending & ~pending_seen & ~stage_pending;
  assign release_mask = (sf_release ? (16'h0001 << sf_release_slot) : 16'h0000)
                      | (fd_release ? (16'h0001 << fd_release_slot) : 16'h0000);
  assign take_mask = sf_take ? (16'h0001 << sf_select) : 16'h0000;

  // the ring pointer's slot is looked up a cycle ahead, for the pointer
  // that this step leaves
  wire [15:0] busy_next;
  wire [3:0]  ring_following;

  assign busy_next = (busy & ~release_mask) | row_clear;
  assign ring_following = ring_pointer + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_free <= 1'b1;
    end else begin
      slot_free <= opened ? ~busy_next[ring_following] : ~busy_next[ring_pointer];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 16'h0000;
      pending_seen <= 16'h0000;
      ending <= 16'h0000;
      slot_closed <= 16'h0000;
    end else begin
      busy <= busy_next;
      pending_seen <= queue_slots | row_set0 | row_set1;
      ending <= (ending & ~now_closed) | end_set;
      slot_closed <= (slot_closed & ~take_mask) | now_closed;
    end
  end

  // counter increments. lane events are registered here first because the
  // counters sit at the register file.
  reg [1:0] drop_lanes;
  reg [1:0] missing_lanes;
  reg [1:0] illegal_lanes;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_lanes <= 2'b00;
      missing_lanes <= 2'b00;
      illegal_lanes <= 2'b00;
      cnt_hit_drop <= 2'd0;
      cnt_missing_end <= 2'd0;
      cnt_illegal <= 2'd0;
    end else begin
      drop_lanes <= {drop1, drop0};
      missing_lanes <= {go1 & missing1, go & missing0};
      illegal_lanes <= {go1 & illegal1, go & illegal0};
      cnt_hit_drop <= {1'b0, drop_lanes[0]} + {1'b0, drop_lanes[1]};
      cnt_missing_end <= {1'b0, missing_lanes[0]} + {1'b0, missing_lanes[1]};
      cnt_illegal <= {1'b0, illegal_lanes[0]} + {1'b0, illegal_lanes[1]};
    end
  end

endmodule
