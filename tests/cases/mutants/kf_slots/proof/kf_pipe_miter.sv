module kf_pipe_miter (
  input wire         core_clk,
  input wire         rst_n,
  input wire         road_ready,
  input wire [2:0]   road_head,
  input wire [89:0]  road_seed,
  input wire [97:0]  road_init,
  input wire [114:0] rd_data,
  input wire         rec_ready
);

  localparam SLOTS = 3;

  wire       gold_road_take;
  wire       gold_rd_en;
  wire [2:0] gold_rd_id;
  wire [3:0] gold_rd_layer;
  wire [2:0] gold_rd_next_id;
  wire [3:0] gold_rd_next_layer;
  wire       gold_rec_valid;
  wire       gate_road_take;
  wire       gate_rd_en;
  wire [2:0] gate_rd_id;
  wire [3:0] gate_rd_layer;
  wire [2:0] gate_rd_next_id;
  wire [3:0] gate_rd_next_layer;
  wire       gate_rec_valid;

  ksf_kf_pipe_gold #(
    .MULTS (6)
  ) gold (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .road_ready    (road_ready),
    .road_head     (road_head),
    .road_seed     (road_seed),
    .road_init     (road_init),
    .road_take     (gold_road_take),
    .rd_en         (gold_rd_en),
    .rd_id         (gold_rd_id),
    .rd_layer      (gold_rd_layer),
    .rd_next_id    (gold_rd_next_id),
    .rd_next_layer (gold_rd_next_layer),
    .rd_data       (rd_data),
    .rec_valid     (gold_rec_valid),
    .rec_kind      (),
    .rec_data      (),
    .rec_ready     (rec_ready)
  );

  ksf_kf_pipe_gate #(
    .MULTS (6)
  ) gate (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .road_ready    (road_ready),
    .road_head     (road_head),
    .road_seed     (road_seed),
    .road_init     (road_init),
    .road_take     (gate_road_take),
    .rd_en         (gate_rd_en),
    .rd_id         (gate_rd_id),
    .rd_layer      (gate_rd_layer),
    .rd_next_id    (gate_rd_next_id),
    .rd_next_layer (gate_rd_next_layer),
    .rd_data       (rd_data),
    .rec_valid     (gate_rec_valid),
    .rec_kind      (),
    .rec_data      (),
    .rec_ready     (rec_ready)
  );

  // both copies start from the same power-up state, in reset
  reg started = 1'b0;
  reg [3:0] gold_next_layer_before;
  reg [3:0] gate_next_layer_before;

  always @(posedge core_clk) begin
    started <= 1'b1;
    gold_next_layer_before <= gold_rd_next_layer;
    gate_next_layer_before <= gate_rd_next_layer;
  end

  always @* begin
    if (!started) begin
      assume (!rst_n);
      assume (gold_next_layer_before == gate_next_layer_before);
      assume (gold.frame == gate.frame);
      assume (gold.busy_q == gate.busy_q);
      assume (gold.done_q == gate.done_q);
      assume (gold.next_layer_q == gate.next_layer_q);
      assume (gold.road_id_q == gate.road_id_q);
      assume (gold.rd_en_q == gate.rd_en_q);
      assume (gold.start_q == gate.start_q);
      assume (gold.direct_q == gate.direct_q);
      assume (gold.finishing_q == gate.finishing_q);
      assume (gold.read_slot_q == gate.read_slot_q);
      assume (gold.rd_id_q == gate.rd_id_q);
      assume (gold.rd_layer_q == gate.rd_layer_q);
      assume (gold.s0_valid == gate.s0_valid);
      assume (gold.s0_slot == gate.s0_slot);
      assume (gold.s0_slot_select == gate.s0_slot_select);
      assume (gold.s0_layer == gate.s0_layer);
      assume (gold.valid_q == gate.valid_q);
      for (int stage = 1; stage <= 12; stage++) begin
        assume (gold.slot_q[stage] == gate.slot_q[stage]);
        assume (gold.layer_q[stage] == gate.layer_q[stage]);
        assume (gold.view_q[stage] == gate.view_q[stage]);
      end
      assume (gold.s12_direct == gate.s12_direct);
      assume (gold.rec_valid_q == gate.rec_valid_q);
      assume (gold.rec_build_q == gate.rec_build_q);
    end
  end

  always @* begin
    if (started) begin
      check;
    end
  end

  task automatic check;
    // ports, each data port where its valid gives it a meaning
    assert (gold_road_take == gate_road_take);
    assert (gold_rd_en == gate_rd_en);
    assert (gold_rec_valid == gate_rec_valid);
    assert (gold_rd_id == gate_rd_id);
    assert (gold_rd_next_id == gate_rd_next_id);
    assert (!gold_rd_en || gold_rd_layer == gate_rd_layer);
    assert (!gold_rd_en || gold_next_layer_before == gate_next_layer_before);

    // slot control and pipeline tags
    assert (gold.frame == gate.frame);
    assert (gold.busy_q == gate.busy_q);
    assert (gold.done_q == gate.done_q);
    assert (gold.road_id_q == gate.road_id_q);
    assert (gold.rd_en_q == gate.rd_en_q);
    assert (gold.start_q == gate.start_q);
    assert (gold.direct_q == gate.direct_q);
    assert (gold.finishing_q == gate.finishing_q);
    assert (gold.read_slot_q == gate.read_slot_q);
    assert (gold.rd_id_q == gate.rd_id_q);
    assert (gold.s0_valid == gate.s0_valid);
    assert (gold.s0_slot == gate.s0_slot);
    assert (gold.s0_slot_select == gate.s0_slot_select);
    assert (gold.valid_q == gate.valid_q);
    for (int stage = 1; stage <= 12; stage++) begin
      assert (gold.slot_q[stage] == gate.slot_q[stage]);
      assert (gold.view_q[stage] == gate.view_q[stage]);
    end
    assert (gold.s12_direct == gate.s12_direct);
    assert (gold.rec_valid_q == gate.rec_valid_q);
    assert (gold.rec_build_q == gate.rec_build_q);

    // layer numbers, where a busy slot or a valid stage gives them a meaning
    for (int k = 0; k < SLOTS; k++) begin
      assert (!gold.busy_q[k] || gold.next_layer_q[4*k +: 4] == gate.next_layer_q[4*k +: 4]);
    end
    assert (!gold.rd_en_q || gold.rd_layer_q == gate.rd_layer_q);
    assert (!gold.s0_valid || gold.s0_layer == gate.s0_layer);
    for (int stage = 1; stage <= 12; stage++) begin
      assert (!gold.valid_q[stage] || gold.layer_q[stage] == gate.layer_q[stage]);
    end

    // a layer in flight is never 11
    assert (!gold.rd_en_q || gold.rd_layer_q != 4'd11);
    assert (!gold.s0_valid || gold.s0_layer != 4'd11);
    for (int stage = 1; stage <= 12; stage++) begin
      assert (!gold.valid_q[stage] || gold.layer_q[stage] != 4'd11);
    end
    assert (gold.frame <= 4'd11);

    // the only signals through which the layer numbers reach the rest
    assert (gold.finishing == gate.finishing);
    assert (gold.continuing == gate.continuing);
    assert (gold.start == gate.start);
    assert (gold.direct == gate.direct);
    assert (gold.final13 == gate.final13);
  endtask

endmodule
