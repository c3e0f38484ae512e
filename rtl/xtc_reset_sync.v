// Reset synchronizer
module xtc_reset_sync (
  input  clk,
  input  reset_in_n,
  input  scan_mode,
  output reset_out_n
);

  reg stage1;
  reg stage2;

  // Assert at once, release after two edges
  always @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Bypass in scan mode
  assign reset_out_n = scan_mode ? reset_in_n : stage2;

endmodule
