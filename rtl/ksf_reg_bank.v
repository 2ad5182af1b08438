module ksf_reg_bank #(
  parameter WIDTH = 16
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             load,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  generate
    if (WIDTH >= 16) begin : gated
      wire bank_clk;

      ksf_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
      );

      always @(posedge bank_clk or negedge rst_n) begin
        if (!rst_n) begin
          q <= {WIDTH{1'b0}};
        end else begin
          q <= d;
        end
      end
    end else begin : plain
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          q <= {WIDTH{1'b0}};
        end else if (load) begin
          q <= d;
        end
      end
    end
  endgenerate

endmodule
