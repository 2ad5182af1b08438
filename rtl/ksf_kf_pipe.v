module ksf_kf_pipe #(
  parameter MULTS = 6
) (
  input  wire         core_clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         road_ready,
  input  wire [2:0]   road_head,
  input  wire [89:0]  road_seed,
  input  wire [97:0]  road_init,
  output wire         road_take,

  output wire         rd_en,
  output wire [2:0]   rd_id,
  output wire [3:0]   rd_layer,
  output wire [2:0]   rd_next_id,
  output wire [3:0]   rd_next_layer,
  input  wire [114:0] rd_data,

  output wire         rec_valid,
  output wire         rec_kind,
  output wire [95:0]  rec_data,
  input  wire         rec_ready
);

  localparam II = (MULTS > 8) ? 2 : (MULTS > 6) ? 3 : 4;
  localparam SLOTS = 12 / II;

  // products
  localparam A1 = 0;
  localparam A2 = 1;
  localparam A3 = 2;
  localparam A4 = 3;
  localparam N1 = 4;
  localparam N2 = 5;
  localparam P1 = 6;
  localparam P2 = 7;
  localparam P3 = 8;
  localparam P4 = 9;
  localparam P5 = 10;
  localparam P6 = 11;
  localparam B1 = 12;
  localparam B2 = 13;
  localparam B3 = 14;
  localparam B4 = 15;
  localparam B5 = 16;
  localparam B6 = 17;

  // issue offsets, entry cycles and multiplier binding of the reservation tables
  function integer offset_of;
    input integer slot;
    begin
      offset_of = (MULTS == 10) ? 2 * slot : 3 * slot;
    end
  endfunction

  function integer entry_of;
    input integer product;
    begin
      if (product <= A4) begin
        entry_of = 1;
      end else if (product == N1) begin
        entry_of = 5;
      end else if (product == N2) begin
        entry_of = 7;
      end else if (product <= P6) begin
        if (MULTS == 6) begin
          entry_of = (product == P6) ? 6 : 5;
        end else if (MULTS == 8) begin
          entry_of = (product >= P5) ? 5 : 6;
        end else begin
          entry_of = 6;
        end
      end else if (product == B1) begin
        entry_of = (MULTS == 6) ? 9 : 10;
      end else if (product == B4) begin
        entry_of = 10;
      end else begin
        entry_of = 9;
      end
    end
  endfunction

  function integer mult_of;
    input integer product;
    reg [4*18-1:0] binding;
    begin
      if (MULTS == 6) begin
        binding = {4'd5, 4'd4, 4'd5, 4'd3, 4'd2, 4'd1, 4'd0, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd4, 4'd0, 4'd3, 4'd2, 4'd1, 4'd0};
      end else if (MULTS == 8) begin
        binding = {4'd7, 4'd6, 4'd6, 4'd5, 4'd4, 4'd5, 4'd2, 4'd1, 4'd3, 4'd2, 4'd1, 4'd0, 4'd4, 4'd0, 4'd3, 4'd2, 4'd1, 4'd0};
      end else begin
        binding = {4'd9, 4'd8, 4'd7, 4'd7, 4'd6, 4'd6, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0, 4'd5, 4'd4, 4'd3, 4'd2, 4'd1, 4'd0};
      end
      mult_of = binding[4*product +: 4];
    end
  endfunction

  genvar k;
  genvar m;
  genvar p;

  // frame
  reg [3:0] frame;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= 4'd0;
    end else begin
      frame <= (frame == 4'd11) ? 4'd0 : frame + 4'd1;
    end
  end

  // slot that issues in the next cycle
  wire [SLOTS-1:0] next_hit;

  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_next
      assign next_hit[k] = (frame == (offset_of(k) + 10) % 12);
    end
  endgenerate

  reg [2:0] next_slot;
  integer   next_index;

  always @* begin
    next_slot = 3'd0;
    for (next_index = 0; next_index < SLOTS; next_index = next_index + 1) begin
      if (next_hit[next_index]) begin
        next_slot = next_index[2:0];
      end
    end
  end

  wire next_any = |next_hit;

  // slot control
  reg [SLOTS-1:0]   busy_q;
  reg [SLOTS-1:0]   done_q;
  reg [4*SLOTS-1:0] next_layer_q;
  reg [3*SLOTS-1:0] road_id_q;

  wire [3:0] next_layer = next_layer_q[4*next_slot +: 4];
  wire       next_busy = next_any & busy_q[next_slot];
  wire       next_done = next_any & done_q[next_slot];
  wire       finishing = next_busy & (next_layer == 4'd11);
  wire       continuing = next_busy & (next_layer != 4'd11);

  reg  rec_valid_q;
  reg  rec_build_q;
  wire record_free = (~rec_valid_q | rec_ready) & ~rec_build_q;

  // reads are decided a cycle ahead, so the record port must be free a cycle
  // later. rec_ready falls only after a taken record, so an idle port that
  // is ready now stays ready
  wire record_free_next = record_free | (rec_ready & ~rec_valid_q);

  // a finishing slot restarts only when its record can leave directly
  wire direct = finishing & record_free_next;
  wire start = next_any & road_ready & (finishing ? record_free_next : ~next_busy & ~next_done);
  wire issue = continuing | start;
  wire [2:0] read_id = start ? road_head : road_id_q[3*next_slot +: 3];
  wire [3:0] read_layer = start ? 4'd1 : next_layer;

  // read request, from flops
  reg       rd_en_q;
  reg       start_q;
  reg       direct_q;
  reg       finishing_q;
  reg [2:0] read_slot_q;
  reg [2:0] rd_id_q;
  reg [3:0] rd_layer_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en_q <= 1'b0;
      start_q <= 1'b0;
      direct_q <= 1'b0;
      finishing_q <= 1'b0;
      read_slot_q <= 3'd0;
      rd_id_q <= 3'd0;
      rd_layer_q <= 4'd0;
    end else begin
      rd_en_q <= issue;
      start_q <= start;
      direct_q <= direct;
      finishing_q <= finishing;
      read_slot_q <= next_slot;
      rd_id_q <= read_id;
      rd_layer_q <= read_layer;
    end
  end

  assign road_take = start_q;
  assign rd_en = rd_en_q;
  assign rd_id = rd_id_q;
  assign rd_layer = rd_layer_q;
  assign rd_next_id = read_id;
  assign rd_next_layer = read_layer;

  // record from the bank of a slot that finished while the record port was busy
  reg [2:0] done_slot;
  integer   done_index;

  always @* begin
    done_slot = 3'd0;
    for (done_index = SLOTS - 1; done_index >= 0; done_index = done_index - 1) begin
      if (done_q[done_index]) begin
        done_slot = done_index[2:0];
      end
    end
  end

  // the bank record waits while a direct record is decided or loaded
  wire bank_load = (|done_q) & record_free & ~finishing & ~direct_q;

  // pipeline control
  reg       s0_valid;
  reg [2:0] s0_slot;
  reg [SLOTS-1:0] s0_slot_select;
  reg [3:0] s0_layer;
  reg [12:1] valid_q;
  reg [2:0]  slot_q [1:12];
  reg [3:0]  layer_q [1:12];
  reg        view_q [1:12];
  reg        s12_direct;

  wire view1 = rd_data[0];

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      valid_q <= 12'd0;
    end else begin
      s0_valid <= rd_en_q;
      valid_q <= {valid_q[11:1], s0_valid};
    end
  end

  integer stage;
  integer slot_index;

  always @(posedge core_clk) begin
    s0_slot <= read_slot_q;
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin
      s0_slot_select[slot_index] <= (read_slot_q == slot_index);
    end
    s0_layer <= rd_layer;
    slot_q[1] <= s0_slot;
    layer_q[1] <= s0_layer;
    view_q[1] <= view1;
    for (stage = 2; stage <= 12; stage = stage + 1) begin
      slot_q[stage] <= slot_q[stage-1];
      layer_q[stage] <= layer_q[stage-1];
      view_q[stage] <= view_q[stage-1];
    end
  end

  // valid of the layer in each cycle of the loop
  wire [13:1] stage_valid = {valid_q, s0_valid};

  // state banks, entry 2 * slot + view
  wire [16*2*SLOTS-1:0] bank_t;
  wire [16*2*SLOTS-1:0] bank_c01;
  wire [16*2*SLOTS-1:0] bank_c11;
  wire [18*2*SLOTS-1:0] bank_x;
  wire [16*2*SLOTS-1:0] bank_c00;
  wire [18*SLOTS-1:0]   bank_score;
  wire [24*SLOTS-1:0]   bank_limits;

  // block read for the layer in cycles 1 and 2
  // the slot selects one-hot from a register and the view bit, which comes
  // late from the road buffer, selects last
  reg [47:0] block_x1;
  reg [47:0] block_y1;
  integer    block_index;

  always @* begin
    block_x1 = 48'd0;
    block_y1 = 48'd0;
    for (block_index = 0; block_index < SLOTS; block_index = block_index + 1) begin
      block_x1 = block_x1 | ({48{s0_slot_select[block_index]}} & {bank_t[16*(2*block_index) +: 16], bank_c01[16*(2*block_index) +: 16], bank_c11[16*(2*block_index) +: 16]});
      block_y1 = block_y1 | ({48{s0_slot_select[block_index]}} & {bank_t[16*(2*block_index+1) +: 16], bank_c01[16*(2*block_index+1) +: 16], bank_c11[16*(2*block_index+1) +: 16]});
    end
  end
  wire [15:0] t1;
  wire [15:0] c01_1;
  wire [15:0] c11_1;

  assign {t1, c01_1, c11_1} = view1 ? block_y1 : block_x1;

  wire [3:0]  read_b = {slot_q[1], view_q[1]};
  wire [17:0] x2 = bank_x[18*read_b +: 18];
  wire [15:0] c00_2 = bank_c00[16*read_b +: 16];

  // cycle 1: limits, propagation operands
  wire [15:0] dz = rd_data[70:55];
  wire [15:0] dz2 = rd_data[86:71];
  wire [15:0] variance = rd_data[102:87];
  wire [15:0] dz_limited = dz[15] ? 16'h7fff : dz;
  wire [15:0] dz2_limited = dz2[15] ? 16'h7fff : dz2;
  wire [15:0] v_limited = variance[15] ? 16'h7fff : (variance == 16'd0) ? 16'd1 : variance;
  wire signed [17:0] w0 = rd_data[19:2];
  wire [7:0]         d0 = rd_data[27:20];
  wire signed [17:0] w1 = rd_data[46:29];
  wire [7:0]         d1 = rd_data[54:47];

  reg [15:0] s1_c01;
  reg [1:0]  s1_cand_valid;
  reg [17:0] s1_w0;
  reg [18:0] s1_wplus0;
  reg [18:0] s1_wminus0;
  reg [17:0] s1_w1;
  reg [18:0] s1_wplus1;
  reg [18:0] s1_wminus1;
  reg [15:0] s1_v;
  reg [11:0] s1_cut;

  always @(posedge core_clk) begin
    s1_c01 <= c01_1;
    s1_cand_valid <= {rd_data[28], rd_data[1]};
    s1_w0 <= w0;
    s1_wplus0 <= w0 + $signed({1'b0, d0});
    s1_wminus0 <= w0 - $signed({1'b0, d0});
    s1_w1 <= w1;
    s1_wplus1 <= w1 + $signed({1'b0, d1});
    s1_wminus1 <= w1 - $signed({1'b0, d1});
    s1_v <= v_limited;
    s1_cut <= rd_data[114:103];
  end

  // cycle 2: candidate distances from the old position
  wire signed [17:0] x2_signed = x2;

  wire signed [19:0] near0 = $signed(s1_w0) - x2_signed;
  wire signed [19:0] plus0 = $signed(s1_wplus0) - x2_signed;
  wire signed [19:0] minus0 = $signed(s1_wminus0) - x2_signed;
  wire signed [19:0] near1 = $signed(s1_w1) - x2_signed;
  wire signed [19:0] plus1 = $signed(s1_wplus1) - x2_signed;
  wire signed [19:0] minus1 = $signed(s1_wminus1) - x2_signed;

  reg [17:0] s2_x;
  reg [15:0] s2_c00;
  reg [15:0] s2_c01;
  reg [1:0]  s2_cand_valid;
  reg [19:0] s2_near0;
  reg [19:0] s2_plus0;
  reg [19:0] s2_minus0;
  reg [19:0] s2_near1;
  reg [19:0] s2_plus1;
  reg [19:0] s2_minus1;
  reg [15:0] s2_v;
  reg [11:0] s2_cut;

  always @(posedge core_clk) begin
    s2_x <= x2;
    s2_c00 <= c00_2;
    s2_c01 <= s1_c01;
    s2_cand_valid <= s1_cand_valid;
    s2_near0 <= near0;
    s2_plus0 <= plus0;
    s2_minus0 <= minus0;
    s2_near1 <= near1;
    s2_plus1 <= plus1;
    s2_minus1 <= minus1;
    s2_v <= s1_v;
    s2_cut <= s1_cut;
  end

  // multipliers
  wire [16*18-1:0] op_a;
  wire [16*18-1:0] op_b;
  wire [32*MULTS-1:0] mult_out;
  wire [32*MULTS-1:0] mult_early;
  wire [17:0] op_valid;

  generate
    for (p = 0; p < 18; p = p + 1) begin : g_op_valid
      assign op_valid[p] = stage_valid[entry_of(p)];
    end
  endgenerate

  generate
    for (m = 0; m < MULTS; m = m + 1) begin : g_mult
      wire [17:0] uses;
      reg  [15:0] a_sel;
      reg  [15:0] b_sel;
      integer     i;

      for (p = 0; p < 18; p = p + 1) begin : g_use
        assign uses[p] = (mult_of(p) == m) & op_valid[p];
      end

      always @* begin
        a_sel = 16'd0;
        b_sel = 16'd0;
        for (i = 0; i < 18; i = i + 1) begin
          a_sel = a_sel | (op_a[16*i +: 16] & {16{uses[i]}});
          b_sel = b_sel | (op_b[16*i +: 16] & {16{uses[i]}});
        end
      end

      ksf_mul16 u_mul (
        .clk     (core_clk),
        .a       (a_sel),
        .b       (b_sel),
        .p       (mult_out[32*m +: 32]),
        .p_early (mult_early[32*m +: 32])
      );

      // one operand pair per multiplier and cycle
      always @(posedge core_clk) begin
        if (rst_n) begin
          assert ((uses & (uses - 18'd1)) == 18'd0);
        end
      end
    end
  endgenerate

  // product of each name, valid two cycles after its entry cycle
  wire [32*18-1:0] result;

  generate
    for (p = 0; p < 18; p = p + 1) begin : g_result
      assign result[32*p +: 32] = mult_out[32*mult_of(p) +: 32];
    end
  endgenerate

  assign op_a[16*A1 +: 16] = t1;
  assign op_b[16*A1 +: 16] = dz_limited;
  assign op_a[16*A2 +: 16] = c01_1;
  assign op_b[16*A2 +: 16] = dz_limited;
  assign op_a[16*A3 +: 16] = c11_1;
  assign op_b[16*A3 +: 16] = dz_limited;
  assign op_a[16*A4 +: 16] = c11_1;
  assign op_b[16*A4 +: 16] = dz2_limited;

  // cycle 3: propagation and residuals
  wire signed [31:0] step_product = result[32*A1 +: 32];
  wire signed [19:0] step_whole = step_product[31:12];
  wire               step_high = step_whole > 20'sd131070;
  wire               step_low = step_whole < -20'sd131072;
  wire signed [17:0] step = step_high ? 18'sd131071 : step_low ? -18'sd131072 : step_whole[17:0];
  wire               step_carry = ~step_high & ~step_low & step_product[11];
  wire signed [1:0]  step_round = {1'b0, step_carry};

  // the rounding bit enters each sum as a carry, not through a sum of its own
  wire signed [18:0] x_prop = $signed(s2_x) + step + step_round;
  wire signed [20:0] offset0 = $signed(s2_near0) - step - step_round;
  wire signed [20:0] offset1 = $signed(s2_near1) - step - step_round;
  wire signed [20:0] plus_res0 = $signed(s2_plus0) - step - step_round;
  wire signed [20:0] minus_res0 = $signed(s2_minus0) - step - step_round;
  wire signed [20:0] plus_res1 = $signed(s2_plus1) - step - step_round;
  wire signed [20:0] minus_res1 = $signed(s2_minus1) - step - step_round;

  wire signed [33:0] c00_scaled = {{4{s2_c00[15]}}, s2_c00, 14'd0};
  wire signed [31:0] c01dz = result[32*A2 +: 32];
  wire signed [31:0] c11dz2 = result[32*A4 +: 32];
  wire [33:0]        v_scaled = {11'd0, s2_v, 7'd0};

  // carry-save terms, so each sum takes one carry chain
  wire [33:0] c00_term0 = c00_scaled;
  wire [33:0] c00_term1 = {{2{c01dz[31]}}, c01dz};
  wire [33:0] c00_term2 = {{2{c11dz2[31]}}, c11dz2};
  wire [33:0] c00_save = c00_term0 ^ c00_term1 ^ c00_term2;
  wire [33:0] c00_carry = {(c00_term0[32:0] & c00_term1[32:0]) | (c00_term0[32:0] & c00_term2[32:0]) | (c00_term1[32:0] & c00_term2[32:0]), 1'b0};
  wire [33:0] s_save = c00_save ^ c00_carry ^ v_scaled;
  wire [33:0] s_carry = {(c00_save[32:0] & c00_carry[32:0]) | (c00_save[32:0] & v_scaled[32:0]) | (c00_carry[32:0] & v_scaled[32:0]), 1'b0};
  wire signed [33:0] c00_sum = c00_save + c00_carry;
  wire signed [33:0] s_sum = s_save + s_carry;
  wire               c00_negative = c00_sum[33];
  wire [32:0]        s_total = c00_negative ? {10'd0, s2_v, 7'd0} : s_sum[32:0];

  wire signed [31:0] c11dz = result[32*A3 +: 32];
  wire signed [31:0] c01_prop = $signed({s2_c01, 10'd0}) + c11dz;

  reg [18:0] s3_x;
  reg [1:0]  s3_cand_valid;
  reg [1:0]  s3_minus;
  reg [20:0] s3_plus0;
  reg [20:0] s3_minus0;
  reg [20:0] s3_plus1;
  reg [20:0] s3_minus1;
  reg [31:0] s3_c00;
  reg        s3_c00_negative;
  reg [32:0] s3_s;
  reg [31:0] s3_c01;
  reg [15:0] s3_v;
  reg [11:0] s3_cut;

  always @(posedge core_clk) begin
    s3_x <= x_prop;
    s3_cand_valid <= s2_cand_valid;
    s3_minus <= {offset1 > 21'sd0, offset0 > 21'sd0};
    s3_plus0 <= plus_res0;
    s3_minus0 <= minus_res0;
    s3_plus1 <= plus_res1;
    s3_minus1 <= minus_res1;
    s3_c00 <= c00_sum[31:0];
    s3_c00_negative <= c00_negative;
    s3_s <= s_total;
    s3_c01 <= c01_prop;
    s3_v <= s2_v;
    s3_cut <= s2_cut;
  end

  // cycle 4: residual choice
  // the better sign of one candidate follows from the side of the wire,
  // so only the two candidates are compared
  wire signed [20:0] res0 = s3_minus[0] ? $signed(s3_minus0) : $signed(s3_plus0);
  wire signed [20:0] res1 = s3_minus[1] ? $signed(s3_minus1) : $signed(s3_plus1);
  wire [20:0]        mag0 = res0[20] ? -res0 : res0;
  wire [20:0]        mag1 = res1[20] ? -res1 : res1;
  wire               pick1 = s3_cand_valid[1] & (~s3_cand_valid[0] | (mag1 < mag0));
  wire signed [20:0] res = pick1 ? res1 : res0;
  wire [15:0]        res16 = (res > 21'sd32767) ? 16'h7fff : (res < -21'sd32768) ? 16'h8000 : res[15:0];
  wire               hit = |s3_cand_valid;

  // cycle 4: reciprocal seed and normalized operands
  wire [14:0]       s_mantissa;
  wire signed [5:0] s_exponent;
  wire [14:0]       seed;

  ksf_recip u_recip (
    .denominator (s3_s),
    .mantissa    (s_mantissa),
    .exponent    (s_exponent),
    .seed        (seed)
  );

  wire [15:0] n00_raw;
  wire [4:0]  k00_raw;
  wire [15:0] n01;
  wire [4:0]  k01;

  ksf_kf_norm #(
    .WIDTH  (32),
    .SIGNED (0)
  ) u_norm_c00 (
    .value    (s3_c00),
    .mantissa (n00_raw),
    .exponent (k00_raw)
  );

  // a negative c00' counts as zero, applied here after the normalization
  // to keep the clamp out of the cycle 3 sums
  wire [15:0] n00 = s3_c00_negative ? 16'd0 : n00_raw;
  wire [4:0]  k00 = s3_c00_negative ? 5'd0 : k00_raw;

  ksf_kf_norm #(
    .WIDTH  (32),
    .SIGNED (1)
  ) u_norm_c01 (
    .value    (s3_c01),
    .mantissa (n01),
    .exponent (k01)
  );

  // cycle 4: block as propagated only
  wire [18:0]        c00_round = s3_c00[31:14] + s3_c00[13];
  wire [15:0]        c00_keep = s3_c00_negative ? 16'd0 : (c00_round > 19'd32767) ? 16'h7fff : c00_round[15:0];
  wire signed [22:0] c01_round = $signed(s3_c01[31:10]) + $signed({1'b0, s3_c01[9]});
  wire [15:0]        c01_keep = (c01_round > 23'sd32767) ? 16'h7fff : (c01_round < -23'sd32768) ? 16'h8000 : c01_round[15:0];

  reg [15:0] s4_r;
  reg        s4_hit;
  reg [14:0] s4_s;
  reg [5:0]  s4_ks;
  reg [14:0] s4_y0;
  reg [15:0] s4_n00;
  reg [4:0]  s4_k00;
  reg [15:0] s4_n01;
  reg [4:0]  s4_k01;
  reg [18:0] s4_x;
  reg [15:0] s4_c00_keep;
  reg [15:0] s4_c01_keep;
  reg [15:0] s4_v;
  reg [11:0] s4_cut;

  always @(posedge core_clk) begin
    s4_r <= res16;
    s4_hit <= hit;
    s4_s <= s_mantissa;
    s4_ks <= s_exponent;
    s4_y0 <= seed;
    s4_n00 <= n00;
    s4_k00 <= k00;
    s4_n01 <= n01;
    s4_k01 <= k01;
    s4_x <= s3_x;
    s4_c00_keep <= c00_keep;
    s4_c01_keep <= c01_keep;
    s4_v <= s3_v;
    s4_cut <= s3_cut;
  end

  // cycles 5 and 6: first Newton product and the products that meet the reciprocal
  reg [15:0] s5_y0;
  reg [15:0] s5_n00;
  reg [15:0] s5_n01;
  reg [15:0] s5_r;
  reg [15:0] s5_v;
  reg [15:0] s6_y0;

  always @(posedge core_clk) begin
    s5_y0 <= {1'b0, s4_y0};
    s5_n00 <= s4_n00;
    s5_n01 <= s4_n01;
    s5_r <= s4_r;
    s5_v <= s4_v;
    s6_y0 <= s5_y0;
  end

  assign op_a[16*N1 +: 16] = {1'b0, s4_s};
  assign op_b[16*N1 +: 16] = {1'b0, s4_y0};

  wire [16*6-1:0] early_a = {s4_n01, s4_n01, s4_n00, s4_r, s4_n01, s4_n00};
  wire [16*6-1:0] early_b = {s4_n01, s4_v, s4_v, s4_r, s4_r, s4_r};
  wire [16*6-1:0] late_a = {s5_n01, s5_n01, s5_n00, s5_r, s5_n01, s5_n00};
  wire [16*6-1:0] late_b = {s5_n01, s5_v, s5_v, s5_r, s5_r, s5_r};

  generate
    for (p = 0; p < 6; p = p + 1) begin : g_p_ops
      if (entry_of(P1 + p) == 5) begin : g_early
        assign op_a[16*(P1+p) +: 16] = early_a[16*p +: 16];
        assign op_b[16*(P1+p) +: 16] = early_b[16*p +: 16];
      end else begin : g_late
        assign op_a[16*(P1+p) +: 16] = late_a[16*p +: 16];
        assign op_b[16*(P1+p) +: 16] = late_b[16*p +: 16];
      end
    end
  endgenerate

  // cycle 6: rounded Newton error, taken from the first Newton product as its
  // multiplier forms it, so that cycle 7 multiplies a register
  // s y0 - 2^29 lies within 2^22, so its low 23 bits hold it whole
  wire [31:0] newton_first = mult_early[32*mult_of(N1) +: 32];
  wire [15:0] newton_error = newton_first[22:7] + {15'd0, newton_first[6]};

  reg [15:0] s6_error;

  always @(posedge core_clk) begin
    s6_error <= newton_error;
  end

  // cycle 7: second Newton product
  assign op_a[16*N2 +: 16] = s6_y0;
  assign op_b[16*N2 +: 16] = s6_error;

  // cycles 7 and 8: products of the first group, normalized
  wire [16*6-1:0] q_all;
  wire [5*6-1:0]  j_all;

  generate
    for (p = 0; p < 6; p = p + 1) begin : g_p_norm
      wire [31:0] landed;

      if (entry_of(P1 + p) == 5) begin : g_early
        reg [31:0] s7_product;

        always @(posedge core_clk) begin
          s7_product <= result[32*(P1+p) +: 32];
        end

        assign landed = s7_product;
      end else begin : g_late
        assign landed = result[32*(P1+p) +: 32];
      end

      ksf_kf_norm #(
        .WIDTH  (32),
        .SIGNED (1)
      ) u_norm (
        .value    (landed),
        .mantissa (q_all[16*p +: 16]),
        .exponent (j_all[5*p +: 5])
      );
    end
  endgenerate

  // carried to the update
  reg [5:0]  carry_ks [5:8];
  reg [4:0]  carry_k00 [5:8];
  reg [4:0]  carry_k01 [5:8];
  reg [15:0] s7_y0;
  reg        carry_hit [5:11];
  reg [18:0] carry_x [5:12];
  reg [15:0] carry_c00_keep [5:12];
  reg [15:0] carry_c01_keep [5:11];
  reg [11:0] carry_cut [5:11];
  integer    carry;

  always @(posedge core_clk) begin
    carry_ks[5] <= s4_ks;
    carry_k00[5] <= s4_k00;
    carry_k01[5] <= s4_k01;
    carry_hit[5] <= s4_hit;
    carry_x[5] <= s4_x;
    carry_c00_keep[5] <= s4_c00_keep;
    carry_c01_keep[5] <= s4_c01_keep;
    carry_cut[5] <= s4_cut;
    s7_y0 <= s6_y0;
    for (carry = 6; carry <= 8; carry = carry + 1) begin
      carry_ks[carry] <= carry_ks[carry-1];
      carry_k00[carry] <= carry_k00[carry-1];
      carry_k01[carry] <= carry_k01[carry-1];
    end
    for (carry = 6; carry <= 11; carry = carry + 1) begin
      carry_hit[carry] <= carry_hit[carry-1];
      carry_c01_keep[carry] <= carry_c01_keep[carry-1];
      carry_cut[carry] <= carry_cut[carry-1];
    end
    for (carry = 6; carry <= 12; carry = carry + 1) begin
      carry_x[carry] <= carry_x[carry-1];
      carry_c00_keep[carry] <= carry_c00_keep[carry-1];
    end
  end

  reg [16*6-1:0] s8_q;
  reg [5*6-1:0]  s8_j;

  always @(posedge core_clk) begin
    s8_q <= q_all;
    s8_j <= j_all;
  end

  // cycle 8: reciprocal after the Newton step, from the second Newton product
  // as its multiplier forms it, so that cycle 9 multiplies a register
  wire signed [31:0] newton_second = mult_early[32*mult_of(N2) +: 32];
  wire signed [9:0]  correction = newton_second[31:22];
  wire signed [16:0] recip_sum = $signed({1'b0, s7_y0}) - correction - $signed({1'b0, newton_second[21]});

  reg [15:0] recip;

  always @(posedge core_clk) begin
    recip <= recip_sum[15:0];
  end

  // cycle 9: shift back exponents, E + 1 of each product by the reciprocal
  wire signed [6:0] ks9 = $signed(carry_ks[8]);
  wire signed [6:0] k00_9 = $signed({2'b00, carry_k00[8]});
  wire signed [6:0] k01_9 = $signed({2'b00, carry_k01[8]});
  wire signed [6:0] j1 = $signed({2'b00, s8_j[4:0]});
  wire signed [6:0] j2 = $signed({2'b00, s8_j[9:5]});
  wire signed [6:0] j3 = $signed({2'b00, s8_j[14:10]});
  wire signed [6:0] j4 = $signed({2'b00, s8_j[19:15]});
  wire signed [6:0] j5 = $signed({2'b00, s8_j[24:20]});
  wire signed [6:0] j6 = $signed({2'b00, s8_j[29:25]});
  wire signed [6:0] shift1 = j1 + k00_9 - 7'sd28 - ks9;
  wire signed [6:0] shift2 = j2 + k01_9 - 7'sd27 - ks9;
  wire signed [6:0] shift3 = j3 - 7'sd17 - ks9;
  wire signed [6:0] shift4 = j4 + k00_9 - 7'sd35 - ks9;
  wire signed [6:0] shift5 = j5 + k01_9 - 7'sd31 - ks9;
  wire signed [6:0] shift6 = j6 + k01_9 + k01_9 - 7'sd39 - ks9;

  reg [15:0] s9_recip;
  reg [15:0] s9_q1;
  reg [15:0] s9_q4;
  reg [6:0]  carry_shift1 [9:11];
  reg [6:0]  carry_shift4 [9:11];
  reg [6:0]  s9_shift2;
  reg [6:0]  s9_shift3;
  reg [6:0]  s9_shift5;
  reg [6:0]  s9_shift6;
  reg [6:0]  s10_shift2;
  reg [6:0]  s10_shift3;
  reg [6:0]  s10_shift5;
  reg [6:0]  s10_shift6;

  always @(posedge core_clk) begin
    s9_recip <= recip;
    s9_q1 <= s8_q[15:0];
    s9_q4 <= s8_q[63:48];
    carry_shift1[9] <= shift1;
    carry_shift4[9] <= shift4;
    carry_shift1[10] <= carry_shift1[9];
    carry_shift4[10] <= carry_shift4[9];
    carry_shift1[11] <= carry_shift1[10];
    carry_shift4[11] <= carry_shift4[10];
    s9_shift2 <= shift2;
    s9_shift3 <= shift3;
    s9_shift5 <= shift5;
    s9_shift6 <= shift6;
    s10_shift2 <= s9_shift2;
    s10_shift3 <= s9_shift3;
    s10_shift5 <= s9_shift5;
    s10_shift6 <= s9_shift6;
  end

  // cycles 9 and 10: products by the reciprocal
  generate
    for (p = 0; p < 6; p = p + 1) begin : g_b_ops
      if (entry_of(B1 + p) == 9) begin : g_early
        assign op_a[16*(B1+p) +: 16] = s8_q[16*p +: 16];
        assign op_b[16*(B1+p) +: 16] = recip;
      end else begin : g_late
        assign op_a[16*(B1+p) +: 16] = (p == 0) ? s9_q1 : s9_q4;
        assign op_b[16*(B1+p) +: 16] = s9_recip;
      end
    end
  endgenerate

  // cycle 11: shift back of the first group
  wire [16:0] h2;
  wire [12:0] h3;
  wire [16:0] h5;
  wire [15:0] h6;

  ksf_kf_scale #(
    .WIDTH (17),
    .LOW   (-65536),
    .HIGH  (65534)
  ) u_scale_dt (
    .product (result[32*B2 +: 32]),
    .shift   (s10_shift2),
    .scaled  (h2)
  );

  ksf_kf_scale #(
    .WIDTH (13),
    .LOW   (0),
    .HIGH  (8190)
  ) u_scale_chi2 (
    .product (result[32*B3 +: 32]),
    .shift   (s10_shift3),
    .scaled  (h3)
  );

  ksf_kf_scale #(
    .WIDTH (17),
    .LOW   (-65536),
    .HIGH  (65534)
  ) u_scale_c01 (
    .product (result[32*B5 +: 32]),
    .shift   (s10_shift5),
    .scaled  (h5)
  );

  ksf_kf_scale #(
    .WIDTH (16),
    .LOW   (0),
    .HIGH  (65534)
  ) u_scale_c11 (
    .product (result[32*B6 +: 32]),
    .shift   (s10_shift6),
    .scaled  (h6)
  );

  // t, c11 and the score are read again from the bank, which only this layer
  // writes between its cycles 1 and 12
  wire [3:0] read11 = {slot_q[10], view_q[10]};

  reg [15:0] s11_t;
  reg [15:0] s11_c11;
  reg [17:0] s11_score;
  reg [16:0] s11_h2;
  reg [12:0] s11_h3;
  reg [16:0] s11_h5;
  reg [15:0] s11_h6;

  always @(posedge core_clk) begin
    s11_t <= bank_t[16*read11 +: 16];
    s11_c11 <= bank_c11[16*read11 +: 16];
    s11_score <= bank_score[18*slot_q[10] +: 18];
    s11_h2 <= h2;
    s11_h3 <= h3;
    s11_h5 <= h5;
    s11_h6 <= h6;
  end

  // cycle 12: cut, update of t, c01, c11, score
  wire [2:0]  slot12 = slot_q[11];
  wire        view12 = view_q[11];
  wire [15:0] t12 = s11_t;
  wire [15:0] c11_12 = s11_c11;
  wire        valid12 = valid_q[11];
  wire [17:0] score12 = s11_score;
  wire [11:0] chi2_old = score12[17:6];
  wire [2:0]  x_hits_old = score12[5:3];
  wire [2:0]  y_hits_old = score12[2:0];

  wire               accept = carry_hit[11] & (s11_h3 <= {carry_cut[11], 1'b0});
  wire signed [17:0] t_sum = ($signed({t12, 1'b1}) + $signed(s11_h2)) >>> 1;
  wire [15:0]        t_update = (t_sum > 18'sd32767) ? 16'h7fff : (t_sum < -18'sd32768) ? 16'h8000 : t_sum[15:0];
  wire [16:0]        c01_sum = ($signed(s11_h5) + 17'sd1) >>> 1;
  wire signed [17:0] c11_diff = ($signed({c11_12, 1'b0}) - $signed({1'b0, s11_h6})) >>> 1;
  wire [15:0]        c11_update = c11_diff[17] ? 16'd0 : c11_diff[15:0];
  wire [13:0]        chi2_sum = ({1'b0, chi2_old, 1'b1} + {1'b0, s11_h3}) >> 1;
  wire [11:0]        chi2_update = chi2_sum[12] ? 12'hfff : chi2_sum[11:0];

  wire [15:0] t_new = accept ? t_update : t12;
  wire [15:0] c01_new = accept ? c01_sum[15:0] : carry_c01_keep[11];
  wire [15:0] c11_new = accept ? c11_update : c11_12;
  wire [11:0] chi2_new = accept ? chi2_update : chi2_old;
  wire [2:0]  x_hits_new = x_hits_old + {2'b00, accept & ~view12};
  wire [2:0]  y_hits_new = y_hits_old + {2'b00, accept & view12};

  // cycle 12: shift back of dx and c00
  wire [31:0] b1_landed;

  generate
    if (entry_of(B1) == 9) begin : g_b1_early
      reg [31:0] s11_b1;

      always @(posedge core_clk) begin
        s11_b1 <= result[32*B1 +: 32];
      end

      assign b1_landed = s11_b1;
    end else begin : g_b1_late
      assign b1_landed = result[32*B1 +: 32];
    end
  endgenerate
  wire [18:0] h1;
  wire [15:0] h4;

  ksf_kf_scale #(
    .WIDTH (19),
    .LOW   (-262144),
    .HIGH  (262142)
  ) u_scale_dx (
    .product (b1_landed),
    .shift   (carry_shift1[11]),
    .scaled  (h1)
  );

  ksf_kf_scale #(
    .WIDTH (16),
    .LOW   (0),
    .HIGH  (65534)
  ) u_scale_c00 (
    .product (result[32*B4 +: 32]),
    .shift   (carry_shift4[11]),
    .scaled  (h4)
  );

  reg [18:0] s12_h1;
  reg [15:0] s12_h4;
  reg        s12_accept;

  always @(posedge core_clk) begin
    s12_h1 <= h1;
    s12_h4 <= h4;
    s12_accept <= accept;
  end

  // cycle 13: update of x and c00
  wire signed [18:0] x_sum_keep = carry_x[12];
  wire signed [20:0] x_sum = ($signed({carry_x[12], 1'b1}) + $signed(s12_h1)) >>> 1;
  wire               x_inside = (x_sum[20:17] == 4'b0000) | (x_sum[20:17] == 4'b1111);
  wire [17:0]        x_update = x_inside ? x_sum[17:0] : {x_sum[20], {17{~x_sum[20]}}};
  wire [15:0]        c00_update = (s12_h4 + 16'd1) >> 1;
  wire [17:0]        x_keep = (x_sum_keep > 19'sd131071) ? 18'h1ffff : (x_sum_keep < -19'sd131072) ? 18'h20000 : carry_x[12][17:0];
  wire [17:0]        x_new = s12_accept ? x_update : x_keep;
  wire [15:0]        c00_new = s12_accept ? c00_update : carry_c00_keep[12];

  wire [2:0] slot13 = slot_q[12];
  wire       view13 = view_q[12];
  wire       valid13 = valid_q[12];
  wire       final13 = valid13 & (layer_q[12] == 4'd10);

  // bank writes
  wire write_a = valid12;
  wire write_b = valid13 & ~(final13 & s12_direct);

  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_slot
      wire start_here = start_q & (read_slot_q == k);
      wire score_gclk;
      wire limits_gclk;
      reg  [17:0] score_q;
      reg  [23:0] limits_q;

      for (p = 0; p < 2; p = p + 1) begin : g_view
        wire        a_enable = start_here | (write_a & (slot12 == k) & (view12 == p));
        wire        b_enable = start_here | (write_b & (slot13 == k) & (view13 == p));
        wire        a_gclk;
        wire        b_gclk;
        reg  [15:0] t_q;
        reg  [15:0] c01_q;
        reg  [15:0] c11_q;
        reg  [17:0] x_q;
        reg  [15:0] c00_q;

        wire [47:0] a_start = (p == 0) ? {road_seed[33:18], road_seed[73:58], road_seed[89:74]} : {road_init[33:18], road_init[65:50], road_init[81:66]};
        wire [33:0] b_start = (p == 0) ? {road_seed[17:0], road_seed[57:42]} : {road_init[17:0], road_init[49:34]};

        ksf_clock_gate u_gate_a (
          .clk         (core_clk),
          .enable      (a_enable),
          .test_enable (scan_en),
          .gated_clk   (a_gclk)
        );

        always @(posedge a_gclk) begin
          if (start_here) begin
            {t_q, c01_q, c11_q} <= a_start;
          end else begin
            {t_q, c01_q, c11_q} <= {t_new, c01_new, c11_new};
          end
        end

        ksf_clock_gate u_gate_b (
          .clk         (core_clk),
          .enable      (b_enable),
          .test_enable (scan_en),
          .gated_clk   (b_gclk)
        );

        always @(posedge b_gclk) begin
          if (start_here) begin
            {x_q, c00_q} <= b_start;
          end else begin
            {x_q, c00_q} <= {x_new, c00_new};
          end
        end

        assign bank_t[16*(2*k+p) +: 16] = t_q;
        assign bank_c01[16*(2*k+p) +: 16] = c01_q;
        assign bank_c11[16*(2*k+p) +: 16] = c11_q;
        assign bank_x[18*(2*k+p) +: 18] = x_q;
        assign bank_c00[16*(2*k+p) +: 16] = c00_q;
      end

      ksf_clock_gate u_gate_score (
        .clk         (core_clk),
        .enable      (start_here | (write_a & (slot12 == k))),
        .test_enable (scan_en),
        .gated_clk   (score_gclk)
      );

      always @(posedge score_gclk) begin
        if (start_here) begin
          score_q <= 18'd0;
        end else begin
          score_q <= {chi2_new, x_hits_new, y_hits_new};
        end
      end

      ksf_clock_gate u_gate_limits (
        .clk         (core_clk),
        .enable      (start_here),
        .test_enable (scan_en),
        .gated_clk   (limits_gclk)
      );

      always @(posedge limits_gclk) begin
        limits_q <= {road_seed[41:34], road_init[93:82], road_init[97:94]};
      end

      assign bank_score[18*k +: 18] = score_q;
      assign bank_limits[24*k +: 24] = limits_q;
    end
  endgenerate

  // slot control
  // each slot's registers are written under a compare with its own index,
  // because an indexed part-select with a variable base reads back out of
  // range in Verilator once the design has passed through Yosys
  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_slot_control
      wire here_next = (next_slot == k);
      wire here_done = (done_slot == k);
      wire here_final = (slot13 == k);

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          busy_q[k] <= 1'b0;
          next_layer_q[4*k +: 4] <= 4'd0;
          road_id_q[3*k +: 3] <= 3'd0;
        end else if (here_next) begin
          if (start) begin
            busy_q[k] <= 1'b1;
            next_layer_q[4*k +: 4] <= 4'd2;
            road_id_q[3*k +: 3] <= road_head;
          end else if (finishing) begin
            busy_q[k] <= 1'b0;
          end else if (continuing) begin
            next_layer_q[4*k +: 4] <= next_layer + 4'd1;
          end
        end
      end

      always @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
          done_q[k] <= 1'b0;
        end else if (bank_load & here_done) begin
          done_q[k] <= 1'b0;
        end else if (final13 & ~s12_direct & here_final) begin
          done_q[k] <= 1'b1;
        end
      end
    end
  endgenerate

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      s12_direct <= 1'b0;
    end else begin
      s12_direct <= direct_q;
    end
  end

  // record
  wire [23:0] limits12 = bank_limits[24*slot12 +: 24];
  wire [77:0] fields12 = {2'b00, limits12[23:16], y_hits_new, x_hits_new, chi2_new, bank_t[16*(2*slot12+1) +: 16], bank_x[18*(2*slot12+1) +: 18], t_new};

  wire [17:0] score_done = bank_score[18*done_slot +: 18];
  wire [23:0] limits_done = bank_limits[24*done_slot +: 24];
  wire [3:0]  hits_done = {1'b0, score_done[5:3]} + {1'b0, score_done[2:0]};
  wire        drop_done = (score_done[17:6] > limits_done[15:4]) | (hits_done < limits_done[3:0]);
  wire [77:0] fields_done = {2'b00, limits_done[23:16], score_done[2:0], score_done[5:3], score_done[17:6], bank_t[16*(2*done_slot+1) +: 16], bank_x[18*(2*done_slot+1) +: 18], bank_t[16*(2*done_slot) +: 16]};

  wire        rest_gclk;
  wire        x_gclk;
  reg  [77:0] rec_rest_q;
  reg  [17:0] rec_x_q;
  reg  [15:0] rec_limits_q;
  reg         rec_kind_q;

  ksf_clock_gate u_gate_rec_rest (
    .clk         (core_clk),
    .enable      (direct_q | bank_load),
    .test_enable (scan_en),
    .gated_clk   (rest_gclk)
  );

  always @(posedge rest_gclk) begin
    rec_rest_q <= bank_load ? fields_done : fields12;
    rec_limits_q <= limits12[15:0];
  end

  ksf_clock_gate u_gate_rec_x (
    .clk         (core_clk),
    .enable      (rec_build_q | bank_load),
    .test_enable (scan_en),
    .gated_clk   (x_gclk)
  );

  // the kind of a direct record is decided in its second cycle, from the
  // fields and limits loaded in the first
  wire [11:0] chi2_built = rec_rest_q[61:50];
  wire [3:0]  hits_built = {1'b0, rec_rest_q[64:62]} + {1'b0, rec_rest_q[67:65]};
  wire        drop_built = (chi2_built > rec_limits_q[15:4]) | (hits_built < rec_limits_q[3:0]);

  always @(posedge x_gclk) begin
    rec_x_q <= bank_load ? bank_x[18*(2*done_slot) +: 18] : x_new;
    rec_kind_q <= bank_load ? drop_done : drop_built;
  end

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid_q <= 1'b0;
      rec_build_q <= 1'b0;
    end else begin
      rec_build_q <= direct_q;
      if (rec_build_q | bank_load) begin
        rec_valid_q <= 1'b1;
      end else if (rec_ready) begin
        rec_valid_q <= 1'b0;
      end
    end
  end

  assign rec_valid = rec_valid_q;
  assign rec_kind = rec_kind_q;
  assign rec_data = {rec_rest_q, rec_x_q};

  // a busy slot issues at every one of its issue cycles
  generate
    for (k = 0; k < SLOTS; k = k + 1) begin : g_issue_check
      always @(posedge core_clk) begin
        if (rst_n & (frame == (offset_of(k) + 11) % 12)) begin
          assert (!busy_q[k] | (rd_en & (read_slot_q == k)));
        end
      end
    end
  endgenerate

  always @(posedge core_clk) begin
    if (rst_n) begin
      assert (!finishing_q | (valid_q[11] & (slot12 == read_slot_q) & (layer_q[11] == 4'd10)));
      assert (!direct_q | record_free);
    end
  end

endmodule
