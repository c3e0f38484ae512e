// Minimum-length reset from an unknown state
`timescale 1ns/1ps

module xtc_minimum_reset_tb;

  localparam real RESET_NS = 40.0;
  localparam int APB_TIMEOUT = 100;

  // Clocks
  // pclk rises at 5.23 ns and every 10 ns after, so the reset spans
  // exactly four pclk edges and forty clk_core edges.
  reg clk_core = 1'b0;
  reg pclk     = 1'b0;

  always #0.5 clk_core = ~clk_core;

  initial begin
    #0.23;
    forever #5 pclk = ~pclk;
  end

  // Inputs held at known values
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

  // Check the ports from the release on
  // RUN is 0 after the reset, so neither stream may start.
  bit checking = 1'b0;

  always @(negedge clk_core)
    if (checking) begin
      if (^{in_ready, pk_valid, scan_out} === 1'bx) fail("in_ready, pk_valid or scan_out unknown");
      else if (in_ready || pk_valid) fail("in_ready or pk_valid high with RUN cleared");
    end

  always @(negedge pclk)
    if (checking && ^{apb_pready, apb_pslverr} === 1'bx) fail("apb_pready or apb_pslverr unknown");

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

  // Read until the core side takes the access, then compare
  task automatic check_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic error = 1'b1;
    int tries;
    for (tries = 0; tries < 20 && error === 1'b1; tries++) begin
      apb_access(1'b0, address, 32'd0, rdata, error);
      if (^{error, rdata} === 1'bx) begin
        fail($sformatf("%s read returned pslverr %b, data %h", name, error, rdata));
        return;
      end
    end
    if (error) fail($sformatf("%s still refused after %0d reads", name, tries));
    else if (rdata !== expected) fail($sformatf("%s is %08h, expected %08h", name, rdata, expected));
    else $display("  %-6s %08h after %0d reads", name, rdata, tries);
  endtask

  initial begin
    logic [31:0] rdata;
    logic error;

    // Hold both resets for the minimum length from the start
    $display("Holding both resets for %0.0f ns from an unknown state", RESET_NS);
    #(RESET_NS);
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    checking   = 1'b1;
    $display("Released both resets at %0.3f ns", $realtime);

    // Start an access in the first pclk cycle after the release
    // The release comes 0.23 ns before a falling edge, so psel is high at
    // the first rising edge.
    apb_access(1'b0, 12'h000, 32'd0, rdata, error);
    $display("First access after the release: pslverr %0d, data %h", error, rdata);
    if (^{error, rdata} === 1'bx) fail("first access after the release returned unknown values");
    else if (rdata !== 32'd0) fail($sformatf("first read of CTRL returned %08h", rdata));

    // Read every register against its reset value
    $display("Reading the registers");
    check_register("CTRL",   12'h000, 32'h00000000);
    check_register("STATUS", 12'h004, 32'h00000000);
    check_register("ERROR",  12'h008, 32'h00000000);
    check_register("RATIO",  12'h00C, 32'h00000020);
    check_register("SCALE",  12'h010, 32'h00004040);
    check_register("TILES",  12'h014, 32'h00000000);

    // Check the kernel holding register through a high-half write
    $display("Writing the high half of kernel word 0");
    apb_access(1'b1, 12'h404, 32'hCAFEF00D, rdata, error);
    if (error !== 1'b0) fail($sformatf("kernel write returned pslverr %b", error));
    check_register("KERNEL", 12'h400, 32'h00000000);

    repeat (20) @(posedge pclk);
    $display("Checked up to %0.3f ns, %0d errors", $realtime, errors);
    if (errors == 0)
      $display("MINIMUM RESET PASS");
    else
      $display("MINIMUM RESET FAIL");
    $finish;
  end

endmodule
