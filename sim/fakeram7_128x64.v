// Simulation model of fakeram7_128x64
module fakeram7_128x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [6:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:127];
  integer    index;

  always @(posedge clk) begin
    // Write replaces the word
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      memory[addr_in] <= wd_in;

    // Lose the whole array on an unknown write control
    if (ce_in !== 1'b0 && we_in !== 1'b0 &&
        (ce_in !== 1'b1 || we_in !== 1'b1 || ^addr_in === 1'bx)) begin
      for (index = 0; index < 128; index = index + 1)
        memory[index] <= {64{1'bx}};
      $display("%m: unknown write control at %t (ce_in=%b we_in=%b addr_in=%h)",
               $time, ce_in, we_in, addr_in);
    end

    // Keep read data for one cycle only
    if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx)
      rd_out <= memory[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
