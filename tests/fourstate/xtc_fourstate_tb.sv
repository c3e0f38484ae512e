// Four-state reset check of the top
`timescale 1ns/1ps

module xtc_fourstate_tb;

  // Clocks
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

  // Check the control outputs once the resets have acted
  bit checking = 1'b0;
  int unknowns = 0;
  int samples  = 0;

  task automatic check_outputs();
    samples++;
    if (^{in_ready, pk_valid, apb_pready, apb_pslverr, scan_out} === 1'bx) begin
      unknowns++;
      if (unknowns <= 10)
        $display("ERROR at %0.3f ns: in_ready=%b pk_valid=%b apb_pready=%b apb_pslverr=%b scan_out=%b",
                 $realtime, in_ready, pk_valid, apb_pready, apb_pslverr, scan_out);
    end
  endtask

  always @(negedge clk_core)
    if (checking)
      check_outputs();

  always @(negedge pclk)
    if (checking)
      check_outputs();

  initial begin
    $display("Holding both resets for 60 ns");
    #45;
    checking = 1'b1;
    #15;
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    $display("Released both resets at %0.3f ns", $realtime);
    repeat (50) @(posedge pclk);
    $display("Ran 50 pclk cycles (%0d samples, %0d with X or Z)", samples, unknowns);
    if (unknowns == 0 && samples > 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

endmodule
