// Clock gates and SRAM enables while idle
`timescale 1ns/1ps

module xtc_idle_gates_tb;

  localparam int WINDOW = 2000;
  localparam int SETTLE = 50;
  localparam int APB_TIMEOUT = 100;

  // Clocks
  reg clk_core = 1'b0;
  reg pclk     = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #2.3;
    forever #5 pclk = ~pclk;
  end

  // Ports
  reg         rst_core_n  = 1'b0;
  reg         presetn     = 1'b0;
  reg         in_valid    = 1'b0;
  reg  [63:0] in_data     = 64'd0;
  reg         in_last     = 1'b0;
  reg         pk_ready    = 1'b1;
  reg         apb_psel    = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite  = 1'b0;
  reg  [11:0] apb_paddr   = 12'd0;
  reg  [31:0] apb_pwdata  = 32'd0;
  reg         scan_en     = 1'b0;
  reg         scan_mode   = 1'b0;
  reg  [7:0]  scan_in     = 8'd0;

  wire        in_ready;
  wire        pk_valid;
  wire [63:0] pk_data;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  scan_out;

  xtc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_last     (in_last),
    .pk_valid    (pk_valid),
    .pk_ready    (pk_ready),
    .pk_data     (pk_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int errors = 0;

  task automatic fail(string message);
    errors++;
    if (errors <= 10) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Watch the processing clock and the macro enables
  // The gated clock and the macro pins are internal, so this test stands
  // outside the sign-off bench, which may not look inside the block.
  wire [15:0] bank_enables;
  wire        peak_store_enable   = dut.u_select.u_peak_store.u_macro.ce_in;
  wire        kernel_store_enable = dut.u_kernel.u_kernel_store.u_macro.ce_in;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_watch
      assign bank_enables[bank] = dut.u_xbar.g_bank[bank].u_bank.u_macro.ce_in;
    end
  endgenerate

  int process_edges = 0;
  int enabled_cycles = 0;

  always @(posedge dut.clk_process) process_edges++;

  always @(posedge clk_core)
    if (|{bank_enables, peak_store_enable, kernel_store_enable} !== 1'b0) enabled_cycles++;

  task automatic check_idle(input string state);
    int edges_before;
    int enabled_before;
    repeat (SETTLE) @(posedge clk_core);
    edges_before = process_edges;
    enabled_before = enabled_cycles;
    repeat (WINDOW) @(posedge clk_core);
    $display("  %-34s %4d processing clock edges, %4d cycles with a macro enabled in %0d cycles",
             state, process_edges - edges_before, enabled_cycles - enabled_before, WINDOW);
    if (process_edges != edges_before)
      fail($sformatf("processing clock ran %0d edges while idle %s", process_edges - edges_before, state));
    if (enabled_cycles != enabled_before)
      fail($sformatf("a macro was enabled in %0d cycles while idle %s", enabled_cycles - enabled_before, state));
  endtask

  // Make one APB access, sampling 0.2 ns before each rising edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waits = 0;
    @(negedge pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    #4.8;
    while (apb_pready !== 1'b1 && waits < APB_TIMEOUT) begin
      waits++;
      @(negedge pclk);
      #4.8;
    end
    if (apb_pready !== 1'b1) fail($sformatf("access to %03h got no pready in %0d cycles", address, APB_TIMEOUT));
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, data, rdata, error);
    if (error !== 1'b0) fail($sformatf("write of %03h returned pslverr %b", address, error));
  endtask

  task automatic read_reg(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    if (error !== 1'b0 || rdata !== expected)
      fail($sformatf("read of %03h returned %08h, pslverr %b, expected %08h", address, rdata, error, expected));
  endtask

  // Offer beats up to one with in_last set
  task automatic play_short_tile(input int beats);
    int sent = 0;
    while (sent < beats) begin
      @(negedge clk_core);
      in_valid = 1'b1;
      in_data  = {4{16'(sent)}};
      in_last  = sent == beats - 1;
      @(posedge clk_core);
      if (in_ready === 1'b1) sent++;
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_last  = 1'b0;
  endtask

  initial begin
    int edges_before;

    // Reset both domains
    $display("Resetting both domains");
    repeat (10) @(posedge pclk);
    #1.3;
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    repeat (10) @(posedge pclk);

    // Configure and set RUN
    $display("Writing the configuration and one kernel word, then setting RUN");
    write_reg(12'h00C, 32'h00000018);
    write_reg(12'h010, 32'h00005030);
    write_reg(12'h400 + 8 * 12, 32'h04081020);
    write_reg(12'h404 + 8 * 12, 32'h00000002);
    read_reg(12'h400 + 8 * 12, 32'h04081020);
    write_reg(12'h000, 32'h00000001);
    check_idle("with RUN set, before any tile");

    // Discard a short tile
    $display("Offering a tile that in_last ends early");
    edges_before = process_edges;
    play_short_tile(40);
    read_reg(12'h008, 32'h00000001);
    $display("  processing clock ran %0d edges for the discarded tile", process_edges - edges_before);
    if (process_edges == edges_before) fail("processing clock never ran for the discarded tile");
    check_idle("after a discarded tile");

    // Kernel store access
    $display("Reading the kernel store over APB");
    read_reg(12'h404 + 8 * 12, 32'h00000002);
    write_reg(12'h008, 32'h00000000);
    check_idle("after a kernel read");

    // RUN cleared
    $display("Clearing RUN");
    write_reg(12'h000, 32'h00000000);
    check_idle("with RUN cleared");

    $display("Checked up to %0.3f ns, %0d errors", $realtime, errors);
    if (errors == 0)
      $display("IDLE GATES PASS");
    else
      $display("IDLE GATES FAIL");
    $finish;
  end

endmodule
