// Clock gate
module xtc_icg #(
  parameter ROOT = 0
) (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  // Use the x4 cell for root gates
  generate
    if (ROOT != 0) begin : g_root
      ICGx4_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
      );
    end else begin : g_local
      ICGx1_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
      );
    end
  endgenerate

endmodule
