module ksf_seed_former (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [17:0]  offset_0,
  input  wire [17:0]  offset_11,
  input  wire [17:0]  window,
  input  wire [15:0]  inv_lever,
  input  wire [15:0]  slot_closed,
  output wire         sf_take,
  output wire [3:0]   sf_slot,
  input  wire [15:0]  sf_map,
  input  wire [127:0] slot_bx,
  output reg          sf_release,
  output reg  [3:0]   sf_release_slot,
  output reg          h0_b_en,
  output reg  [7:0]   h0_b_addr,
  input  wire [31:0]  h0_b_rdata,
  input  wire [8:0]   queue_level,
  output reg          push_valid,
  output wire [63:0]  push_data
);

  function [2:0] lowest;
    input [7:0] bits;
    begin
      lowest = bits[0] ? 3'd0 :
               bits[1] ? 3'd1 :
               bits[2] ? 3'd2 :
               bits[3] ? 3'd3 :
               bits[4] ? 3'd4 :
               bits[5] ? 3'd5 :
               bits[6] ? 3'd6 :
                         3'd7;
    end
  endfunction

  function signed [20:0] wrap_step;
    input [5:0] wire_index;
    input [6:0] wrap_wire;
    begin
      wrap_step = ({1'b0, wire_index} >= wrap_wire) ? 21'sd262144 : 21'sd0;
    end
  endfunction

  // The former works on its own copy of the seed constants and takes the
  // active copy only between crossings, once no seed is in formation, so every
  // seed is formed with one set. A commit stops the start of the next
  // crossing until then.
  reg  [17:0] set_offset_0;
  reg  [17:0] set_offset_11;
  reg  [17:0] set_window;
  reg  [15:0] set_inv_lever;
  reg         set_stale;
  wire        set_load;
  wire        forming;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_stale <= 1'b0;
    end else begin
      set_stale <= {set_offset_0, set_offset_11, set_window, set_inv_lever}
                != {offset_0, offset_11, window, inv_lever};
    end
  end

  assign set_load = set_stale & ~forming;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_offset_0 <= 18'd0;
      set_offset_11 <= 18'd0;
      set_window <= 18'd0;
      set_inv_lever <= 16'd0;
    end else if (set_load) begin
      set_offset_0 <= offset_0;
      set_offset_11 <= offset_11;
      set_window <= window;
      set_inv_lever <= inv_lever;
    end
  end

  // window constants in wire pitches: a layer-11 wire w pairs with the
  // layer-0 wire w0 when w0 + low_pitch <= w <= w0 + high_pitch
  reg signed [14:0] low_pitch;
  reg signed [14:0] high_pitch;
  reg signed [20:0] offset_step;
  reg signed [18:0] window_low;
  reg        [6:0]  wrap_wire_0;
  reg        [6:0]  wrap_wire_11;

  wire signed [21:0] low_sum;
  wire signed [21:0] high_sum;
  wire               window_holds_wire;
  wire               position_wraps;
  wire        [18:0] wrap_distance_0;
  wire        [18:0] wrap_distance_11;

  // offset_step = OFFSET_11 - OFFSET_0 in two halves, then the pitches from
  // offset_step and 127 - WINDOW
  reg  [11:0] step_low;
  reg  [6:0]  step_offset_11;
  reg  [6:0]  step_offset_0;
  wire [9:0]  step_high;

  always @(posedge clk) begin
    step_low <= {1'b0, set_offset_11[10:0]} - {1'b0, set_offset_0[10:0]};
    step_offset_11 <= set_offset_11[17:11];
    step_offset_0 <= set_offset_0[17:11];
  end

  assign step_high = {{3{step_offset_11[6]}}, step_offset_11} - {{3{step_offset_0[6]}}, step_offset_0}
                   - {9'd0, step_low[11]};

  assign low_sum = $signed({{3{window_low[18]}}, window_low}) - $signed({offset_step[20], offset_step});
  assign high_sum = $signed({4'b0000, set_window}) - $signed({offset_step[20], offset_step});

  // positions are 18-bit and wrap: wire wrap_wire_k and above of layer k lie
  // 2^18 lower than the offset suggests (64 when no wire wraps)
  assign wrap_distance_0 = 19'd131199 - {set_offset_0[17], set_offset_0};
  assign wrap_distance_11 = 19'd131199 - {set_offset_11[17], set_offset_11};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      low_pitch <= 15'sd0;
      high_pitch <= 15'sd0;
      offset_step <= 21'sd0;
      window_low <= 19'sd0;
      wrap_wire_0 <= 7'd64;
      wrap_wire_11 <= 7'd64;
    end else begin
      wrap_wire_0 <= (wrap_distance_0[18:7] >= 12'd64) ? 7'd64 : wrap_distance_0[13:7];
      wrap_wire_11 <= (wrap_distance_11[18:7] >= 12'd64) ? 7'd64 : wrap_distance_11[13:7];
      low_pitch <= low_sum[21:7];
      high_pitch <= high_sum[21:7];
      offset_step <= {step_high, step_low[10:0]};
      window_low <= 19'sd127 - $signed({1'b0, set_window});
    end
  end

  assign window_holds_wire = (low_pitch <= high_pitch);

  // the group test assumes positions that rise with the wire, so with a
  // wrapping offset every written layer-11 group is read
  assign position_wraps = (wrap_wire_0 != 7'd64) | (wrap_wire_11 != 7'd64);

  // front: layer-0 reads of each closed slot in ring order
  // read_slot repeats the slot for the read address, apart from the slot's
  // fan-out into the hit writer
  reg       front_active;
  reg [3:0] front_slot;
  reg [3:0] read_slot;
  reg [7:0] front_map0;
  reg [7:0] front_map11;

  reg       front_tag_valid [1:3];
  reg       front_tag_end [1:3];
  reg [3:0] front_tag_slot [1:3];
  reg [2:0] front_tag_group [1:3];
  reg [7:0] front_tag_map11 [1:3];

  wire [2:0] item_count;
  wire [2:0] front_group;
  wire [2:0] front_inflight;
  wire       front_credit;
  wire       front_read;
  wire       front_end;
  wire       back_read;

  // the hit writer registers its map select and takes the slot that
  // front_slot holds from the next cycle on
  assign sf_slot = front_end ? front_slot + 4'd1 : front_slot;
  assign sf_take = ~front_active & slot_closed[front_slot] & ~set_stale;
  assign front_group = lowest(front_map0);
  assign front_inflight = {2'b00, front_tag_valid[1]} + {2'b00, front_tag_valid[2]} + {2'b00, front_tag_valid[3]};
  assign front_credit = (item_count + front_inflight) <= 3'd3;
  assign front_read = front_active & (front_map0 != 8'd0) & front_credit & ~back_read;
  assign front_end = front_active & (front_map0 == 8'd0) & front_credit;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      front_slot <= 4'd0;
      read_slot <= 4'd0;
      front_map0 <= 8'd0;
      front_map11 <= 8'd0;
    end else begin
      if (sf_take) begin
        front_active <= 1'b1;
        read_slot <= front_slot;
        front_map0 <= sf_map[7:0];
        front_map11 <= sf_map[15:8];
      end else if (front_end) begin
        front_active <= 1'b0;
        front_slot <= front_slot + 4'd1;
      end else if (front_read) begin
        front_map0 <= front_map0 & ~(8'd1 << front_group);
      end
    end
  end

  // the tag follows the read to the wrapper register, three edges later
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_tag_valid[1] <= 1'b0;
      front_tag_valid[2] <= 1'b0;
      front_tag_valid[3] <= 1'b0;
    end else begin
      front_tag_valid[1] <= front_read | front_end;
      front_tag_valid[2] <= front_tag_valid[1];
      front_tag_valid[3] <= front_tag_valid[2];
    end
  end

  always @(posedge clk) begin
    front_tag_end[1] <= front_end;
    front_tag_slot[1] <= read_slot;
    front_tag_group[1] <= front_group;
    front_tag_map11[1] <= front_map11;
    front_tag_end[2] <= front_tag_end[1];
    front_tag_slot[2] <= front_tag_slot[1];
    front_tag_group[2] <= front_tag_group[1];
    front_tag_map11[2] <= front_tag_map11[1];
    front_tag_end[3] <= front_tag_end[2];
    front_tag_slot[3] <= front_tag_slot[2];
    front_tag_group[3] <= front_tag_group[2];
    front_tag_map11[3] <= front_tag_map11[2];
  end

  // window groups of both layer-0 entries, found as the word arrives
  wire [7:0] groups_first;
  wire [7:0] groups_second;

  ksf_seed_window u_window_first (
    .low_pitch  (low_pitch),
    .high_pitch (high_pitch),
    .holds_wire (window_holds_wire),
    .every_group (position_wraps),
    .written    (front_tag_map11[3]),
    .wire0      ({front_tag_group[3], h0_b_rdata[14:12]}),
    .groups     (groups_first)
  );

  ksf_seed_window u_window_second (
    .low_pitch  (low_pitch),
    .high_pitch (high_pitch),
    .holds_wire (window_holds_wire),
    .every_group (position_wraps),
    .written    (front_tag_map11[3]),
    .wire0      ({front_tag_group[3], h0_b_rdata[30:28]}),
    .groups     (groups_second)
  );

  // layer-0 words and slot ends: [31] end, [30:27] slot, [26:19] groups of
  // entry 1, [18:11] groups of entry 0, [10:8] group, [7] entry 1 valid,
  // [6:4] its wire, [3] entry 0 valid, [2:0] its wire
  wire [31:0] item_head;
  wire        item_pop;

  ksf_seed_fifo #(
    .WIDTH      (32),
    .DEPTH_BITS (2)
  ) u_items (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  (front_tag_valid[3]),
    .data_first  ({front_tag_end[3], front_tag_slot[3], groups_second, groups_first, front_tag_group[3],
                   h0_b_rdata[31:28], h0_b_rdata[15:12]}),
    .push_second (1'b0),
    .data_second (32'd0),
    .pop         (item_pop),
    .count       (item_count),
    .head        (item_head)
  );

  // layer-0 entries become pairing jobs, entry 0 before entry 1
  reg       item_second;
  reg       job_valid;
  reg       job_end;
  reg [3:0] job_slot;
  reg [5:0] job_wire;
  reg [7:0] job_mask;

  wire       item_valid;
  wire       item_end;
  wire       first_valid;
  wire       second_valid;
  wire       use_second;
  wire [5:0] item_wire;
  wire [7:0] window_mask;
  wire       job_free;
  wire       job_done;
  wire       job_load;
  wire       item_finished;

  assign item_valid = (item_count != 3'd0);
  assign item_end = item_head[31];
  assign first_valid = item_head[3];
  assign second_valid = item_head[7];
  assign use_second = item_second | ~first_valid;
  assign item_wire = use_second ? {item_head[10:8], item_head[6:4]} : {item_head[10:8], item_head[2:0]};
  assign window_mask = use_second ? item_head[26:19] : item_head[18:11];

  assign job_free = ~job_valid | job_done;
  assign item_finished = item_end | item_second | ~first_valid | ~second_valid;
  assign item_pop = item_valid & job_free & item_finished;
  assign job_load = item_valid & job_free & (item_end | first_valid | second_valid);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      item_second <= 1'b0;
      job_valid <= 1'b0;
    end else begin
      if (item_valid & job_free) begin
        item_second <= ~item_finished;
      end
      if (job_free) begin
        job_valid <= job_load;
      end
    end
  end

  // pairing jobs: one layer-11 read per cycle, lowest group first
  wire [2:0] job_group;
  wire [7:0] job_remaining;
  wire [3:0] pair_count;
  wire [2:0] back_inflight;
  reg        test_valid;
  wire       pair_credit;
  wire       back_end;

  reg       back_tag_valid [1:3];
  reg       back_tag_end [1:3];
  reg [3:0] back_tag_slot [1:3];
  reg [5:0] back_tag_wire [1:3];
  reg [2:0] back_tag_group [1:3];

  assign job_group = lowest(job_mask);
  assign job_remaining = job_mask & ~(8'd1 << job_group);
  assign back_inflight = {2'b00, back_tag_valid[1]} + {2'b00, back_tag_valid[2]} + {2'b00, back_tag_valid[3]}
                       + {2'b00, test_valid};
  assign pair_credit = ({1'b0, pair_count} + {1'b0, back_inflight, 1'b0}) <= 5'd6;
  assign back_read = job_valid & ~job_end & (job_mask != 8'd0) & pair_credit;
  assign back_end = job_valid & job_end & pair_credit;
  assign job_done = back_end | (job_valid & ~job_end & (job_mask == 8'd0))
                  | (back_read & (job_remaining == 8'd0));

  wire job_clk;

  ksf_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_load | back_read),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always @(posedge job_clk) begin
    if (job_load & job_free) begin
      job_end <= item_end;
      job_slot <= item_head[30:27];
      job_wire <= item_wire;
      job_mask <= window_mask;
    end else begin
      job_mask <= job_remaining;
    end
  end

  // port B of H0, pairing reads first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h0_b_en <= 1'b0;
    end else begin
      h0_b_en <= back_read | front_read;
    end
  end

  always @(posedge clk) begin
    if (back_read) begin
      h0_b_addr <= {1'b1, job_slot, job_group};
    end else if (front_read) begin
      h0_b_addr <= {1'b0, read_slot, front_group};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      back_tag_valid[1] <= 1'b0;
      back_tag_valid[2] <= 1'b0;
      back_tag_valid[3] <= 1'b0;
    end else begin
      back_tag_valid[1] <= back_read | back_end;
      back_tag_valid[2] <= back_tag_valid[1];
      back_tag_valid[3] <= back_tag_valid[2];
    end
  end

  always @(posedge clk) begin
    back_tag_end[1] <= back_end;
    back_tag_slot[1] <= job_slot;
    back_tag_wire[1] <= job_wire;
    back_tag_group[1] <= job_group;
    back_tag_end[2] <= back_tag_end[1];
    back_tag_slot[2] <= back_tag_slot[1];
    back_tag_wire[2] <= back_tag_wire[1];
    back_tag_group[2] <= back_tag_group[1];
    back_tag_end[3] <= back_tag_end[2];
    back_tag_slot[3] <= back_tag_slot[2];
    back_tag_wire[3] <= back_tag_wire[2];
    back_tag_group[3] <= back_tag_group[2];
  end

  // window test on both layer-11 entries
  wire [5:0]         wire11_0;
  wire [5:0]         wire11_1;
  wire signed [20:0] dx0;
  wire signed [20:0] dx1;
  wire               pair0;
  wire               pair1;

  assign wire11_0 = {back_tag_group[3], h0_b_rdata[14:12]};
  assign wire11_1 = {back_tag_group[3], h0_b_rdata[30:28]};
  assign dx0 = offset_step + $signed({7'd0, wire11_0, 7'd0}) - $signed({7'd0, back_tag_wire[3], 7'd0})
             - wrap_step(wire11_0, wrap_wire_11) + wrap_step(back_tag_wire[3], wrap_wire_0);
  assign dx1 = offset_step + $signed({7'd0, wire11_1, 7'd0}) - $signed({7'd0, back_tag_wire[3], 7'd0})
             - wrap_step(wire11_1, wrap_wire_11) + wrap_step(back_tag_wire[3], wrap_wire_0);
  // window bounds, registered from the former's set
  reg signed [20:0] window_high;
  reg signed [20:0] window_low_bound;

  always @(posedge clk) begin
    window_high <= $signed({3'b000, set_window});
    window_low_bound <= -$signed({3'b000, set_window});
  end

  // the window test runs a cycle after the word, on registered differences
  reg               test_end;
  reg               test_entry0;
  reg               test_entry1;
  reg        [3:0]  test_slot;
  reg        [5:0]  test_wire0;
  reg        [5:0]  test_wire11_0;
  reg        [5:0]  test_wire11_1;
  reg signed [20:0] test_dx0;
  reg signed [20:0] test_dx1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= back_tag_valid[3];
    end
  end

  always @(posedge clk) begin
    test_end <= back_tag_end[3];
    test_entry0 <= h0_b_rdata[15];
    test_entry1 <= h0_b_rdata[31];
    test_slot <= back_tag_slot[3];
    test_wire0 <= back_tag_wire[3];
    test_wire11_0 <= wire11_0;
    test_wire11_1 <= wire11_1;
    test_dx0 <= dx0;
    test_dx1 <= dx1;
  end

  assign pair0 = test_valid & ~test_end & test_entry0
               & (test_dx0 <= window_high) & (test_dx0 >= window_low_bound);
  assign pair1 = test_valid & ~test_end & test_entry1
               & (test_dx1 <= window_high) & (test_dx1 >= window_low_bound);

  // pairs and slot ends in order: [16] end, [15:12] slot, [11:6] layer-0
  // wire, [5:0] layer-11 wire
  wire [16:0] pair_head;
  wire        pair_pop;
  wire [16:0] pair_data0;
  wire [16:0] pair_data1;

  assign pair_data0 = {test_end, test_slot, test_wire0, test_wire11_0};
  assign pair_data1 = {1'b0, test_slot, test_wire0, test_wire11_1};

  ksf_seed_fifo #(
    .WIDTH      (17),
    .DEPTH_BITS (3)
  ) u_pairs (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push_first  ((test_valid & test_end) | pair0 | pair1),
    .data_first  (pair0 | test_end ? pair_data0 : pair_data1),
    .push_second (pair0 & pair1),
    .data_second (pair_data1),
    .pop         (pair_pop),
    .count       (pair_count),
    .head        (pair_head)
  );

  // the latest pair of a slot waits until the next pair or the slot end
  // shows whether it carries the last flag
  reg        held_valid;
  reg [15:0] held;
  reg        emit_valid;
  reg        emit_last;
  reg [15:0] emit;
  reg        mul_valid;
  reg [3:0]  product_slot;
  reg [17:0] product_x0;
  reg        product_last;
  reg        product_valid;
  reg        rows_valid;
  reg        half_valid;
  reg        slope_valid;
  reg [3:0]  slope_slot;
  reg [17:0] slope_x0;
  reg        slope_last;
  reg signed [26:0] slope;
  reg signed [18:0] mul_dx;
  reg signed [22:0] product [0:3];

  wire [2:0] push_inflight;
  wire       pair_end;

  assign push_inflight = {2'b00, emit_valid} + {2'b00, mul_valid} + {2'b00, product_valid}
                       + {2'b00, rows_valid} + {2'b00, half_valid} + {2'b00, slope_valid}
                       + {2'b00, push_valid};
  // The room is judged a cycle late with one entry in hand for the pop of
  // that cycle, so the queue level and the seeds in flight stay local.
  reg queue_room;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_room <= 1'b0;
    end else begin
      queue_room <= ({1'b0, queue_level} + {7'd0, push_inflight}) <= 10'd254;
    end
  end
  assign pair_pop = (pair_count != 4'd0) & queue_room;
  assign pair_end = pair_head[16];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      emit_valid <= 1'b0;
      sf_release <= 1'b0;
    end else begin
      emit_valid <= pair_pop & held_valid;
      sf_release <= pair_pop & pair_end & ~held_valid;
      if (pair_pop) begin
        held_valid <= ~pair_end;
      end
    end
  end

  always @(posedge clk) begin
    if (pair_pop) begin
      held <= pair_head[15:0];
      emit <= held;
      emit_last <= pair_end;
      sf_release_slot <= pair_head[15:12];
    end
  end

  // the constants are last read at the product stage
  assign forming = front_active | front_tag_valid[1] | front_tag_valid[2] | front_tag_valid[3]
                 | (item_count != 3'd0) | job_valid | back_tag_valid[1] | back_tag_valid[2]
                 | back_tag_valid[3] | test_valid | (pair_count != 4'd0) | held_valid | emit_valid
                 | mul_valid;

  // x0 and dx of the seed
  reg [3:0]         mul_slot;
  reg [17:0]        mul_x0;
  reg               mul_last;
  wire signed [20:0] x0_full;
  wire signed [20:0] dx_full;

  assign x0_full = $signed({{3{set_offset_0[17]}}, set_offset_0}) + $signed({8'd0, emit[11:6], 7'd0});
  assign dx_full = offset_step + $signed({8'd0, emit[5:0], 7'd0}) - $signed({8'd0, emit[11:6], 7'd0})
                 - wrap_step(emit[5:0], wrap_wire_11) + wrap_step(emit[11:6], wrap_wire_0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
      product_valid <= 1'b0;
      rows_valid <= 1'b0;
      half_valid <= 1'b0;
      slope_valid <= 1'b0;
      push_valid <= 1'b0;
    end else begin
      mul_valid <= emit_valid;
      product_valid <= mul_valid;
      rows_valid <= product_valid;
      half_valid <= rows_valid;
      slope_valid <= half_valid;
      push_valid <= slope_valid;
    end
  end

  always @(posedge clk) begin
    mul_slot <= emit[15:12];
    mul_x0 <= x0_full[17:0];
    mul_last <= emit_last;
    mul_dx <= dx_full[18:0];
  end

  // tx = sat16((dx * INV_LEVER + 512) >>> 10) over five stages: partial
  // products, two rows, two halves of the sum, saturation
  wire [15:0]        tx;
  wire [7:0]         seed_bx;

  genvar n;
  generate
    for (n = 0; n < 4; n = n + 1) begin : g_product
      wire signed [4:0] nibble;

      assign nibble = $signed({1'b0, set_inv_lever[4*n+3:4*n]});

      always @(posedge clk) begin
        product[n] <= mul_dx * nibble;
      end
    end
  endgenerate

  always @(posedge clk) begin
    product_slot <= mul_slot;
    product_x0 <= mul_x0;
    product_last <= mul_last;
  end

  // the four partial products and the rounding constant to two rows
  wire [36:0] rows [0:4];
  wire [36:0] first_sum;
  wire [36:0] first_carry;
  wire [36:0] second_sum;
  wire [36:0] second_carry;
  wire [36:0] third_sum;
  wire [36:0] third_carry;

  assign rows[0] = {{14{product[0][22]}}, product[0]};
  assign rows[1] = {{10{product[1][22]}}, product[1], 4'd0};
  assign rows[2] = {{6{product[2][22]}}, product[2], 8'd0};
  assign rows[3] = {{2{product[3][22]}}, product[3], 12'd0};
  assign rows[4] = 37'd512;
  assign first_sum = rows[0] ^ rows[1] ^ rows[2];
  assign first_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign second_sum = first_sum ^ first_carry ^ rows[3];
  assign second_carry = ((first_sum & first_carry) | (first_sum & rows[3]) | (first_carry & rows[3])) << 1;
  assign third_sum = second_sum ^ second_carry ^ rows[4];
  assign third_carry = ((second_sum & second_carry) | (second_sum & rows[4]) | (second_carry & rows[4])) << 1;

  reg [36:0] rows_sum;
  reg [36:0] rows_carry;
  reg [3:0]  rows_slot;
  reg [17:0] rows_x0;
  reg        rows_last;

  always @(posedge clk) begin
    rows_sum <= third_sum;
    rows_carry <= third_carry;
    rows_slot <= product_slot;
    rows_x0 <= product_x0;
    rows_last <= product_last;
  end

  // then the sum in two halves
  wire [19:0] low_half;
  reg  [8:0]  half_low;
  reg         half_carry;
  reg  [17:0] half_sum;
  reg  [17:0] half_carry_row;
  reg  [3:0]  half_slot;
  reg  [17:0] half_x0;
  reg        half_last;

  assign low_half = {1'b0, rows_sum[18:0]} + {1'b0, rows_carry[18:0]};

  always @(posedge clk) begin
    half_low <= low_half[18:10];
    half_carry <= low_half[19];
    half_sum <= rows_sum[36:19];
    half_carry_row <= rows_carry[36:19];
    half_slot <= rows_slot;
    half_x0 <= rows_x0;
    half_last <= rows_last;
  end

  always @(posedge clk) begin
    slope <= {half_sum + half_carry_row + {17'd0, half_carry}, half_low};
    slope_slot <= half_slot;
    slope_x0 <= half_x0;
    slope_last <= half_last;
  end

  assign tx = (slope > 27'sd32767) ? 16'h7fff :
              (slope < -27'sd32768) ? 16'h8000 :
                                      slope[15:0];
  assign seed_bx = slot_bx[8*slope_slot +: 8];

  // seed queue entry
  reg [46:0] seed;

  always @(posedge clk) begin
    seed <= {slope_last, seed_bx, tx, slope_x0, slope_slot};
  end

  assign push_data = {17'd0, seed};

endmodule
