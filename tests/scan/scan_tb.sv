// Scan chain flush testbench
module scan_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int MAX_CYCLES = 4096;

  // Ports
  logic        clk_core = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        presetn = 1'b0;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  logic        in_valid = 1'b0;
  logic        in_last = 1'b0;
  logic [63:0] in_data = '0;
  wire         in_ready;
  wire         pk_valid;
  logic        pk_ready = 1'b0;
  wire  [63:0] pk_data;

  xtc dut (.*);

  // Clocks, both 10 ns in shift
  always #5 clk_core = ~clk_core;
  always #5 pclk = ~pclk;

  // Expected chains from the database
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;
  int failures = 0;

  // Find the delay and polarity at which a chain's output follows its input
  // A lag matches only when every sample after it agrees, and at least
  // MARGIN samples are left to compare.
  function automatic void measure(int chain, output int lag, output bit polarity);
    lag = -1;
    polarity = 1'b0;
    for (int candidate = 0; candidate <= cycles - MARGIN && lag < 0; candidate++) begin
      for (int flip = 0; flip < 2 && lag < 0; flip++) begin
        bit agree;
        agree = 1'b1;
        for (int cycle = candidate; cycle < cycles && agree; cycle++)
          if (seen[chain][cycle] != (sent[chain][cycle - candidate] ^ flip[0])) agree = 1'b0;
        if (agree) begin
          lag = candidate;
          polarity = flip[0];
        end
      end
    end
  endfunction

  initial begin
    string chain_file;
    int handle;
    int chain, flops, polarity, longest;
    int unsigned seed;
    int unsigned state;

    // Read the chain map
    if (!$value$plusargs("chains=%s", chain_file)) $fatal(1, "SCAN FAIL no +chains= file");
    handle = $fopen(chain_file, "r");
    if (handle == 0) $fatal(1, "SCAN FAIL cannot open %s", chain_file);
    for (int index = 0; index < CHAINS; index++) length[index] = -1;
    while ($fscanf(handle, "%d %d %d", chain, flops, polarity) == 3) begin
      length[chain] = flops;
      inverted[chain] = polarity[0];
    end
    $fclose(handle);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) $fatal(1, "SCAN FAIL chain %0d is not in %s", index, chain_file);
      if (length[index] > longest) longest = length[index];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) $fatal(1, "SCAN FAIL chains longer than %0d cycles", MAX_CYCLES - MARGIN);
    if (!$value$plusargs("seed=%d", seed)) seed = 32'h1234_5678;
    state = seed | 1;

    // Release the resets, which follow their ports in scan mode
    repeat (2) @(negedge clk_core);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    $display("Resets released, shifting %0d cycles with seed %0d", cycles, seed);

    // Shift a pseudo-random stream into every chain
    // Sample and drive at the falling edge, half a cycle from the shift.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk_core);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      for (int index = 0; index < CHAINS; index++) begin
        seen[index][cycle] = scan_out[index];
        sent[index][cycle] = state[index];
      end
      scan_in = state[7:0];
      if (cycle % 200 == 0) $display("  cycle %0d", cycle);
    end

    // Compare each chain with the database
    $display("chain  expected  inverted  measured  inverted  result");
    for (int index = 0; index < CHAINS; index++) begin
      int lag;
      bit flip;
      measure(index, lag, flip);
      if (lag == length[index] && flip == inverted[index]) begin
        $display("%5d  %8d  %8d  %8d  %8d  pass", index, length[index], inverted[index], lag, flip);
      end else begin
        failures++;
        if (lag < 0)
          $display("%5d  %8d  %8d  %8s  %8s  FAIL no lag reproduces scan_in",
                   index, length[index], inverted[index], "none", "-");
        else
          $display("%5d  %8d  %8d  %8d  %8d  FAIL", index, length[index], inverted[index], lag, flip);
      end
    end

    if (failures != 0) $fatal(1, "SCAN FAIL %0d of %0d chains", failures, CHAINS);
    $display("SCAN PASS");
    $finish;
  end

endmodule
