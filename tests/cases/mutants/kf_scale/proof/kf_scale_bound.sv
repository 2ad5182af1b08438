module kf_scale_bound #(
  parameter MULTS = 6,
  parameter EVERY_CYCLE = 1
) (
  input wire         core_clk,
  input wire         rst_n,
  input wire         road_ready,
  input wire [2:0]   road_head,
  input wire [89:0]  road_seed,
  input wire [97:0]  road_init,
  input wire [114:0] rd_data,
  input wire         rec_ready
);

  ksf_kf_pipe #(
    .MULTS (MULTS)
  ) pipe (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .road_ready    (road_ready),
    .road_head     (road_head),
    .road_seed     (road_seed),
    .road_init     (road_init),
    .road_take     (),
    .rd_en         (),
    .rd_id         (),
    .rd_layer      (),
    .rd_next_id    (),
    .rd_next_layer (),
    .rd_data       (rd_data),
    .rec_valid     (),
    .rec_kind      (),
    .rec_data      (),
    .rec_ready     (rec_ready)
  );

  // power-up state free, in reset at the first edge
  reg [3:0] edges = 4'd0;
  reg signed [6:0] shift_before1;
  reg signed [6:0] shift_before2;

  wire signed [6:0] shift = $signed(pipe.s10_shift3);

  always @(posedge core_clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
    shift_before1 <= shift;
    shift_before2 <= shift_before1;
  end

  always @* begin
    if (edges == 4'd0) begin
      assume (!rst_n);
    end
  end

  // the chi-square shift from the eighth edge on
  always @* begin
    if (EVERY_CYCLE && edges >= 4'd8) begin
      assert (shift >= -7'sd44);
    end
  end

  // s11_h3 is written into the state only with valid_q[11] or direct_q,
  // s12_accept only with valid_q[12] or rec_build_q
  always @* begin
    if (edges >= 4'd1 && (pipe.valid_q[11] || pipe.direct_q)) begin
      assert (shift_before1 >= -7'sd44);
    end
    if (edges >= 4'd2 && (pipe.valid_q[12] || pipe.rec_build_q)) begin
      assert (shift_before2 >= -7'sd44);
    end
  end

endmodule
