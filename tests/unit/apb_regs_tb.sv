// APB slave and register unit testbench
`timescale 1ns/1ps

module apb_regs_tb;

  // Clocks
  reg  clk_core  = 1'b0;
  reg  pclk      = 1'b0;
  bit  slow_core = 1'b0;
  real core_half = 0.5;

  // Run clk_core below pclk on request, so that the acknowledge is still
  // high when the slave is ready for the next access.
  initial begin
    if ($test$plusargs("slow_core")) begin
      slow_core = 1'b1;
      core_half = 11.5;
    end
  end

  always #(core_half) clk_core = ~clk_core;

  initial begin
    #0.23;
    forever #5 pclk = ~pclk;
  end

  // Resets
  reg  rst_core_n = 1'b0;
  reg  presetn    = 1'b0;
  wire core_rst_n;
  wire apb_rst_n;

  xtc_reset_sync u_core_reset_sync (
    .clk (clk_core), .reset_in_n (rst_core_n), .scan_mode (1'b0), .reset_out_n (core_rst_n)
  );

  xtc_reset_sync u_apb_reset_sync (
    .clk (pclk), .reset_in_n (presetn), .scan_mode (1'b0), .reset_out_n (apb_rst_n)
  );

  // APB bus
  reg         psel    = 1'b0;
  reg         penable = 1'b0;
  reg         pwrite  = 1'b0;
  reg  [11:0] paddr   = 12'd0;
  reg  [31:0] pwdata  = 32'd0;
  wire [31:0] prdata;
  wire        pready;
  wire        pslverr;

  // Crossing and core-side signals
  wire        request;
  wire        request_write;
  wire [11:0] request_address;
  wire [31:0] request_wdata;
  wire        acknowledge;
  wire [31:0] response_rdata;
  wire        response_error;
  wire        run;
  wire [7:0]  ratio;
  wire [7:0]  scale_pass1;
  wire [7:0]  scale_pass2;
  reg         busy        = 1'b0;
  reg         frame_error = 1'b0;
  reg         tile_done   = 1'b0;
  wire        kernel_request;
  wire        kernel_write;
  wire [6:0]  kernel_address;
  wire [63:0] kernel_wdata;
  reg         kernel_rvalid = 1'b0;
  reg  [63:0] kernel_rdata  = 64'd0;
  wire        kernel_pending;
  wire        reset_seen;
  wire        reset_taken;

  xtc_apb u_apb (
    .pclk               (pclk),
    .rst_n              (apb_rst_n),
    .core_reset_n_async (core_rst_n),
    .apb_psel           (psel),
    .apb_penable        (penable),
    .apb_pwrite         (pwrite),
    .apb_paddr          (paddr),
    .apb_pwdata         (pwdata),
    .apb_prdata         (prdata),
    .apb_pready         (pready),
    .apb_pslverr        (pslverr),
    .request            (request),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .reset_seen         (reset_seen),
    .reset_taken        (reset_taken)
  );

  xtc_regs u_regs (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .run             (run),
    .ratio           (ratio),
    .scale_pass1     (scale_pass1),
    .scale_pass2     (scale_pass2),
    .busy            (busy),
    .frame_error     (frame_error),
    .tile_done       (tile_done),
    .kernel_request  (kernel_request),
    .kernel_write    (kernel_write),
    .kernel_address  (kernel_address),
    .kernel_wdata    (kernel_wdata),
    .kernel_rvalid   (kernel_rvalid),
    .kernel_rdata    (kernel_rdata),
    .kernel_pending  (kernel_pending),
    .reset_seen      (reset_seen),
    .reset_taken     (reset_taken)
  );

  // Error counting
  int errors = 0;
  int passed = 0;
  int failed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("  ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  // Kernel store stand-in
  reg [63:0] store [0:127];
  reg [63:0] store_result;
  int        store_countdown = 0;

  always @(posedge clk_core) begin
    kernel_rvalid <= 1'b0;
    kernel_rdata  <= {$urandom, $urandom};
    if (!core_rst_n) begin
      store_countdown <= 0;
    end else if (kernel_request) begin
      if (store_countdown != 0)
        fail("kernel request while one is open");
      if (busy)
        fail("kernel request while busy");
      if (!kernel_pending)
        fail("kernel request without kernel_pending");
      if (kernel_write)
        store[kernel_address] <= kernel_wdata;
      store_result    <= store[kernel_address];
      store_countdown <= 1 + int'($urandom_range(0, 3));
    end else if (store_countdown == 1) begin
      kernel_rvalid   <= 1'b1;
      kernel_rdata    <= store_result;
      store_countdown <= 0;
    end else if (store_countdown > 1) begin
      if (!kernel_pending)
        fail("kernel_pending low while a kernel access is open");
      store_countdown <= store_countdown - 1;
    end
  end

  // Check that pready stays low in APB reset
  always @(negedge presetn) begin
    #0.001;
    if (pready)
      fail("apb_pready high 1 ps after presetn fell");
  end

  always @(posedge pready) begin
    #0.001;
    if (!presetn)
      fail("apb_pready rose while presetn is low");
  end

  always @(posedge pclk)
    if (!presetn && pready)
      fail("apb_pready high at a pclk edge while presetn is low");

  // Check the handshake rules
  reg        request_seen = 1'b0;
  reg [44:0] payload_seen;

  always @(posedge request)
    if (acknowledge)
      fail("request raised while acknowledge is high");

  always @(posedge clk_core) begin
    if (request && request_seen && payload_seen != {request_write, request_address, request_wdata})
      fail("payload changed while request is high");
    request_seen <= request;
    payload_seen <= {request_write, request_address, request_wdata};
  end

  // Watch the response from the acknowledge to its capture
  // The window closes when the request falls, at the pclk edge that captures
  // the response or in an APB reset. response_held judges the count at the end.
  bit        response_window = 1'b0;
  reg [32:0] response_kept;
  int        response_changes = 0;

  always @(posedge acknowledge) begin
    #0.001;
    if (request && !response_window) begin
      response_window = 1'b1;
      response_kept   = {response_error, response_rdata};
    end
  end

  always @(negedge request)
    response_window = 1'b0;

  always @(response_rdata or response_error) begin
    if (response_window && {response_error, response_rdata} !== response_kept) begin
      response_changes++;
      if (response_changes <= 10)
        $display("  response changed from 0x%09h to 0x%09h at %0.3f ns, before the APB side captured it",
                 response_kept, {response_error, response_rdata}, $realtime);
      response_kept = {response_error, response_rdata};
    end
  end

  // APB master
  real last_ready_time;
  int  last_waits;

  task automatic apb(input bit write, input [11:0] address, input [31:0] data,
                     output [31:0] read_data, output bit error);
    int edges;
    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    edges   = 0;
    do begin
      @(posedge pclk);
      edges++;
    end while (!(pready && presetn) && edges < 400);
    if (edges >= 400)
      fail($sformatf("access to 0x%03h timed out", address));
    last_ready_time = $realtime;
    last_waits      = edges - 1;
    read_data       = prdata;
    error           = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic write_check(input [11:0] address, input [31:0] data, input bit expect_error);
    reg [31:0] read_data;
    bit        error;
    apb(1'b1, address, data, read_data, error);
    if (error !== expect_error)
      fail($sformatf("write 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read_check(input [11:0] address, input [31:0] expected, input bit expect_error);
    reg [31:0] read_data;
    bit        error;
    apb(1'b0, address, 32'd0, read_data, error);
    if (error !== expect_error)
      fail($sformatf("read 0x%03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (read_data !== expected)
      fail($sformatf("read 0x%03h: 0x%08h, expected 0x%08h", address, read_data, expected));
  endtask

  task automatic read_value(input [11:0] address, output [31:0] value);
    bit error;
    apb(1'b0, address, 32'd0, value, error);
    if (error)
      fail($sformatf("read 0x%03h: unexpected pslverr", address));
  endtask

  // Reset tasks
  task automatic settle();
    repeat (8) @(posedge pclk);
  endtask

  task automatic reset_both();
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    #45;
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    settle();
  endtask

  task automatic reset_core(input real length);
    rst_core_n = 1'b0;
    #(length);
    rst_core_n = 1'b1;
    settle();
  endtask

  task automatic set_busy(input bit value);
    @(posedge clk_core);
    #0.1;
    busy = value;
  endtask

  task automatic pulse_frame_error();
    @(posedge clk_core);
    #0.1;
    frame_error = 1'b1;
    @(posedge clk_core);
    #0.1;
    frame_error = 1'b0;
  endtask

  // Pulse tile_done once per tile
  // Tiles end thousands of cycles apart, and the counter prepares its
  // increment a cycle ahead, so pulses are spaced by two idle cycles.
  task automatic pulse_tiles(input int count);
    repeat (count) begin
      @(posedge clk_core);
      #0.1;
      tile_done = 1'b1;
      @(posedge clk_core);
      #0.1;
      tile_done = 1'b0;
      repeat (2) @(posedge clk_core);
    end
  endtask

  // Register addresses
  localparam [11:0] CTRL   = 12'h000;
  localparam [11:0] STATUS = 12'h004;
  localparam [11:0] ERROR  = 12'h008;
  localparam [11:0] RATIO  = 12'h00C;
  localparam [11:0] SCALE  = 12'h010;
  localparam [11:0] TILES  = 12'h014;
  localparam [11:0] KERNEL = 12'h400;

  function automatic [11:0] kernel_low(input int index);
    return KERNEL + 12'(8 * index);
  endfunction

  function automatic [11:0] kernel_high(input int index);
    return KERNEL + 12'(8 * index + 4);
  endfunction

  task automatic check_reset_values();
    read_check(CTRL,   32'h0000_0000, 1'b0);
    read_check(STATUS, 32'h0000_0000, 1'b0);
    read_check(ERROR,  32'h0000_0000, 1'b0);
    read_check(RATIO,  32'h0000_0020, 1'b0);
    read_check(SCALE,  32'h0000_4040, 1'b0);
    read_check(TILES,  32'h0000_0000, 1'b0);
  endtask

  // Test bookkeeping
  int errors_before;

  task automatic begin_test(input string name);
    errors_before = errors;
    $display("Running %s", name);
  endtask

  task automatic end_test(input string name);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Reset values
  task automatic test_reset_values();
    begin_test("reset_values");
    reset_both();
    check_reset_values();
    $display("  a register read takes %0d wait states", last_waits);
    end_test("reset_values");
  endtask

  // Register read and write
  task automatic test_read_write();
    begin_test("read_write");
    write_check(CTRL, 32'hFFFF_FFFF, 1'b0);
    read_check(CTRL, 32'h0000_0001, 1'b0);
    if (run !== 1'b1)
      fail("run output not set");
    write_check(CTRL, 32'hFFFF_FFFE, 1'b0);
    read_check(CTRL, 32'h0000_0000, 1'b0);
    write_check(ERROR, 32'hFFFF_FFFF, 1'b0);
    read_check(ERROR, 32'h0000_0001, 1'b0);
    write_check(ERROR, 32'h0000_0000, 1'b0);
    read_check(ERROR, 32'h0000_0000, 1'b0);
    write_check(RATIO, 32'hABCD_EF5A, 1'b0);
    read_check(RATIO, 32'h0000_005A, 1'b0);
    if (ratio !== 8'h5A)
      fail("ratio output wrong");
    write_check(RATIO, 32'h0000_00A5, 1'b0);
    read_check(RATIO, 32'h0000_00A5, 1'b0);
    write_check(SCALE, 32'h1234_C33C, 1'b0);
    read_check(SCALE, 32'h0000_C33C, 1'b0);
    if (scale_pass1 !== 8'h3C || scale_pass2 !== 8'hC3)
      fail("scale outputs wrong");
    write_check(SCALE, 32'h0000_3CC3, 1'b0);
    read_check(SCALE, 32'h0000_3CC3, 1'b0);

    // Ignore address bits [1:0]
    read_check(RATIO | 12'h003, 32'h0000_00A5, 1'b0);
    write_check(CTRL | 12'h002, 32'h0000_0001, 1'b0);
    read_check(CTRL | 12'h001, 32'h0000_0001, 1'b0);
    write_check(CTRL, 32'h0000_0000, 1'b0);

    // Read STATUS while busy
    set_busy(1'b1);
    read_check(STATUS, 32'h0000_0001, 1'b0);
    set_busy(1'b0);
    read_check(STATUS, 32'h0000_0000, 1'b0);
    end_test("read_write");
  endtask

  // Refused accesses
  task automatic test_errors();
    logic [11:0] unmapped [8] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h3FC, 12'h800, 12'hBFC, 12'hFFC};
    begin_test("pslverr");
    write_check(STATUS, 32'hFFFF_FFFF, 1'b1);
    read_check(STATUS, 32'h0000_0000, 1'b0);
    pulse_tiles(3);
    write_check(TILES, 32'h0000_0000, 1'b1);
    read_check(TILES, 32'h0000_0003, 1'b0);
    foreach (unmapped[i]) begin
      read_check(unmapped[i], 32'h0000_0000, 1'b1);
      write_check(unmapped[i], 32'hFFFF_FFFF, 1'b1);
    end
    check_registers_unchanged();
    end_test("pslverr");
  endtask

  task automatic check_registers_unchanged();
    read_check(CTRL,  32'h0000_0000, 1'b0);
    read_check(ERROR, 32'h0000_0000, 1'b0);
    read_check(RATIO, 32'h0000_00A5, 1'b0);
    read_check(SCALE, 32'h0000_3CC3, 1'b0);
  endtask

  // Lockout while busy
  task automatic test_busy_lockout();
    reg [63:0] word_before;
    begin_test("busy_lockout");
    write_check(kernel_low(9), 32'h1111_2222, 1'b0);
    write_check(kernel_high(9), 32'h3333_4444, 1'b0);
    word_before = store[9];
    if (word_before !== 64'h3333_4444_1111_2222)
      fail("kernel word 9 not written");
    write_check(kernel_low(10), 32'h5555_6666, 1'b0);

    set_busy(1'b1);
    write_check(RATIO, 32'h0000_0011, 1'b1);
    write_check(SCALE, 32'h0000_1122, 1'b1);
    write_check(kernel_low(10), 32'h7777_8888, 1'b1);
    write_check(kernel_high(9), 32'h9999_AAAA, 1'b1);
    read_check(kernel_low(9), 32'h0000_0000, 1'b1);
    read_check(kernel_high(9), 32'h0000_0000, 1'b1);
    read_check(RATIO, 32'h0000_00A5, 1'b0);
    read_check(SCALE, 32'h0000_3CC3, 1'b0);
    read_check(STATUS, 32'h0000_0001, 1'b0);
    write_check(CTRL, 32'h0000_0001, 1'b0);
    read_check(CTRL, 32'h0000_0001, 1'b0);
    write_check(ERROR, 32'h0000_0001, 1'b0);
    read_check(ERROR, 32'h0000_0001, 1'b0);
    read_check(TILES, 32'h0000_0003, 1'b0);
    if (store[9] !== word_before)
      fail("kernel word changed while busy");
    set_busy(1'b0);

    write_check(CTRL, 32'h0000_0000, 1'b0);
    write_check(ERROR, 32'h0000_0000, 1'b0);
    check_registers_unchanged();

    // The holding register keeps the value from before BUSY
    write_check(kernel_high(10), 32'hBBBB_CCCC, 1'b0);
    read_check(kernel_low(10), 32'h5555_6666, 1'b0);
    read_check(kernel_high(10), 32'hBBBB_CCCC, 1'b0);
    read_check(kernel_low(9), 32'h1111_2222, 1'b0);
    end_test("busy_lockout");
  endtask

  // Framing error and tile counter
  task automatic test_frame_and_tiles();
    begin_test("frame_and_tiles");
    pulse_frame_error();
    read_check(ERROR, 32'h0000_0001, 1'b0);
    write_check(ERROR, 32'h0000_0001, 1'b0);
    read_check(ERROR, 32'h0000_0001, 1'b0);
    write_check(ERROR, 32'h0000_0000, 1'b0);
    read_check(ERROR, 32'h0000_0000, 1'b0);
    pulse_tiles(1);
    read_check(TILES, 32'h0000_0004, 1'b0);
    pulse_tiles(65530);
    read_check(TILES, 32'h0000_FFFE, 1'b0);
    pulse_tiles(5);
    read_check(TILES, 32'h0000_0003, 1'b0);
    end_test("frame_and_tiles");
  endtask

  // Kernel words over two halves
  task automatic test_kernel();
    reg [63:0] words [0:127];
    reg [63:0] expected;
    begin_test("kernel_store");
    for (int i = 0; i < 128; i++) begin
      words[i] = {$urandom, $urandom};
      if (i % 2 == 0)
        words[i][63:40] = 24'd0;
      write_check(kernel_low(i), words[i][31:0], 1'b0);
      write_check(kernel_high(i), words[i][63:32], 1'b0);
    end
    for (int i = 0; i < 128; i++) begin
      if (store[i] !== words[i])
        fail($sformatf("kernel word %0d is 0x%016h, expected 0x%016h", i, store[i], words[i]));
      read_check(kernel_low(i), words[i][31:0], 1'b0);
      read_check(kernel_high(i) | 12'h003, words[i][63:32], 1'b0);
    end

    // Reuse the holding register for a second high write
    write_check(kernel_low(3), 32'hCAFE_0003, 1'b0);
    write_check(kernel_high(3), 32'h0000_00A3, 1'b0);
    write_check(kernel_high(4), 32'h0000_00A4, 1'b0);
    expected = 64'h0000_00A4_CAFE_0003;
    if (store[4] !== expected)
      fail($sformatf("kernel word 4 is 0x%016h, expected 0x%016h", store[4], expected));

    // A low write alone leaves the store word
    expected = store[5];
    write_check(kernel_low(5), 32'hDEAD_0005, 1'b0);
    if (store[5] !== expected)
      fail("low-half write changed the store");
    read_check(kernel_low(5), expected[31:0], 1'b0);

    // Clear the holding register in core reset
    write_check(kernel_low(6), 32'hBEEF_0006, 1'b0);
    reset_core(6.0);
    write_check(kernel_high(6), 32'h0000_00A6, 1'b0);
    read_check(kernel_low(6), 32'h0000_0000, 1'b0);
    read_check(kernel_high(6), 32'h0000_00A6, 1'b0);
    $display("  a kernel read takes %0d wait states", last_waits);
    end_test("kernel_store");
  endtask

  // Core reset swept across an access
  int sweep_ok;
  int sweep_refused;
  real sweep_latest_ok;

  task automatic core_reset_during(input int kind, input real offset, input real length);
    reg [31:0] read_data;
    bit        error;
    real       start_time;
    real       assert_time;
    reg [63:0] word_before;
    reg [31:0] value;

    // Program a known state
    write_check(CTRL, 32'h0000_0001, 1'b0);
    write_check(RATIO, 32'h0000_0055, 1'b0);
    write_check(kernel_low(20), 32'h0123_4567, 1'b0);
    word_before = store[21];

    @(posedge pclk);
    start_time = $realtime;
    fork
      begin
        case (kind)
          0: apb(1'b1, RATIO, 32'h0000_0077, read_data, error);
          1: apb(1'b0, CTRL, 32'd0, read_data, error);
          2: apb(1'b1, kernel_high(21), 32'h89AB_CDEF, read_data, error);
          default: apb(1'b0, kernel_high(22), 32'd0, read_data, error);
        endcase
      end
      begin
        #(offset);
        assert_time = $realtime;
        rst_core_n  = 1'b0;
        #(length);
        rst_core_n  = 1'b1;
      end
    join

    // Judge the completion
    if (error) begin
      sweep_refused++;
      if (read_data !== 32'd0)
        fail("refused access returned data");
    end else begin
      sweep_ok++;
      if (last_ready_time > assert_time && last_ready_time - assert_time > sweep_latest_ok)
        sweep_latest_ok = last_ready_time - assert_time;
      if (last_ready_time > assert_time + 40.0)
        fail($sformatf("access completed without pslverr %0.3f ns into a core reset",
                       last_ready_time - assert_time));
      case (kind)
        1: if (read_data !== 32'd1 && read_data !== 32'd0)
             fail("CTRL read returned a wrong value");
        3: if (read_data !== store[22][63:32])
             fail("kernel read returned a wrong value");
        default: ;
      endcase
    end

    // Let the core flag clear and check the reset took hold
    repeat (6) @(posedge pclk);
    read_check(CTRL, 32'h0000_0000, 1'b0);
    read_value(RATIO, value);
    if (value !== 32'h20 && !(kind == 0 && value === 32'h77))
      fail($sformatf("RATIO is 0x%0h after a core reset", value));
    if (kind == 2 && store[21] !== word_before && store[21] !== 64'h89AB_CDEF_0123_4567 &&
        store[21] !== 64'h89AB_CDEF_0000_0000)
      fail($sformatf("kernel word 21 is 0x%016h after a core reset", store[21]));
  endtask

  task automatic test_core_reset_sweep();
    begin_test("core_reset_sweep");
    sweep_ok        = 0;
    sweep_refused   = 0;
    sweep_latest_ok = 0.0;
    for (int kind = 0; kind < 4; kind++) begin
      for (int step = 0; step < 320; step++) begin
        core_reset_during(kind, 0.25 * step, (step % 2 == 0) ? 4.0 : 45.0);
      end
      $display("  access kind %0d swept over 80 ns", kind);
    end
    $display("  %0d completed, %0d refused, latest completion without pslverr %0.2f ns after the reset",
             sweep_ok, sweep_refused, sweep_latest_ok);
    if (sweep_ok == 0 || sweep_refused == 0)
      fail("sweep did not reach both outcomes");
    end_test("core_reset_sweep");
  endtask

  // Accesses in the first pclk cycle after each reset
  task automatic test_first_cycle();
    reg [31:0] read_data;
    bit        error;
    int        tries;
    begin_test("first_cycle_after_reset");

    // Core reset alone
    write_check(RATIO, 32'h0000_0066, 1'b0);
    rst_core_n = 1'b0;
    #40;
    rst_core_n = 1'b1;
    apb(1'b1, RATIO, 32'h0000_0031, read_data, error);
    if (!error)
      fail("access in the first cycle after a core reset did not get pslverr");
    tries = 1;
    while (error && tries < 10) begin
      apb(1'b1, RATIO, 32'h0000_0031, read_data, error);
      tries++;
    end
    $display("  core reset: %0d accesses refused after release", tries - 1);
    read_check(RATIO, 32'h0000_0031, 1'b0);

    // APB reset alone
    write_check(RATIO, 32'h0000_0044, 1'b0);
    presetn = 1'b0;
    #40;
    presetn = 1'b1;
    apb(1'b0, RATIO, 32'd0, read_data, error);
    if (error || read_data !== 32'h44)
      fail("first access after an APB reset failed");
    $display("  APB reset: first access took %0d wait states", last_waits);
    write_check(RATIO, 32'h0000_0045, 1'b0);
    read_check(RATIO, 32'h0000_0045, 1'b0);

    // Both resets
    presetn    = 1'b0;
    rst_core_n = 1'b0;
    #40;
    presetn    = 1'b1;
    rst_core_n = 1'b1;
    apb(1'b0, RATIO, 32'd0, read_data, error);
    if (!error)
      fail("access in the first cycle after both resets did not get pslverr");
    tries = 1;
    while (error && tries < 10) begin
      apb(1'b0, RATIO, 32'd0, read_data, error);
      tries++;
    end
    $display("  both resets: %0d accesses refused after release", tries - 1);
    if (read_data !== 32'h20)
      fail("RATIO not at its reset value after both resets");
    end_test("first_cycle_after_reset");
  endtask

  // APB reset alone during an access
  int apb_sweep_effect;

  task automatic apb_reset_during(input bit keep_access, input int kind, input real offset);
    reg [31:0] read_data;
    bit        error;
    reg [31:0] value;
    reg [31:0] marker;

    marker = 32'h10 + 32'(kind);
    write_check(RATIO, 32'h0000_0055, 1'b0);
    write_check(SCALE, 32'h0000_0101, 1'b0);
    write_check(kernel_low(30), marker, 1'b0);
    write_check(kernel_high(30), ~marker, 1'b0);

    fork
      begin
        if (keep_access) begin
          case (kind)
            0: apb(1'b1, RATIO, marker, read_data, error);
            default: apb(1'b0, kernel_low(30), 32'd0, read_data, error);
          endcase
          if (error)
            fail("access held through an APB reset got pslverr");
          if (kind != 0 && read_data !== marker)
            fail($sformatf("kernel read held through an APB reset returned 0x%08h", read_data));
        end else begin
          @(posedge pclk);
          #1;
          psel    = 1'b1;
          pwrite  = (kind == 0);
          paddr   = (kind == 0) ? RATIO : kernel_high(30);
          pwdata  = marker;
          @(posedge pclk);
          #1;
          penable = 1'b1;
          forever begin
            @(posedge pclk or negedge presetn);
            if (!presetn || pready)
              break;
          end
          if (presetn)
            #1;
          psel    = 1'b0;
          penable = 1'b0;
        end
      end
      begin
        @(posedge pclk);
        #(offset);
        presetn = 1'b0;
        #45;
        presetn = 1'b1;
      end
    join

    // Check the first access after the reset returns its own data
    if (keep_access) begin
      read_value(RATIO, value);
      if (kind == 0 && value !== marker)
        fail($sformatf("RATIO is 0x%0h after a held write", value));
    end else begin
      read_check(SCALE, 32'h0000_0101, 1'b0);
      read_value(RATIO, value);
      if (value === marker)
        apb_sweep_effect++;
      else if (value !== 32'h55)
        fail($sformatf("RATIO is 0x%0h after an abandoned write", value));
    end
  endtask

  task automatic test_apb_reset_sweep();
    begin_test("apb_reset_sweep");
    apb_sweep_effect = 0;
    for (int mode = 0; mode < 2; mode++) begin
      for (int kind = 0; kind < 2; kind++) begin
        for (int step = 0; step < 280; step++)
          apb_reset_during(mode == 0, kind, 0.25 * step);
        $display("  mode %0d access kind %0d swept over 70 ns", mode, kind);
      end
    end
    $display("  %0d abandoned writes took effect", apb_sweep_effect);
    end_test("apb_reset_sweep");
  endtask

  // Both resets from a programmed, busy state
  task automatic test_both_resets();
    begin_test("both_resets");
    write_check(CTRL, 32'h0000_0001, 1'b0);
    write_check(ERROR, 32'h0000_0001, 1'b0);
    write_check(RATIO, 32'h0000_0099, 1'b0);
    write_check(SCALE, 32'h0000_9999, 1'b0);
    write_check(kernel_low(40), 32'h0BAD_0BAD, 1'b0);
    pulse_tiles(7);
    set_busy(1'b1);
    rst_core_n = 1'b0;
    presetn    = 1'b0;
    set_busy(1'b0);
    #40;
    rst_core_n = 1'b1;
    presetn    = 1'b1;
    settle();
    check_reset_values();
    write_check(kernel_high(40), 32'h0000_0040, 1'b0);
    read_check(kernel_low(40), 32'h0000_0000, 1'b0);
    end_test("both_resets");
  endtask

  // Core reset of minimum length cut into an access
  int        cut_index = 0;
  bit        cut_run;
  reg [63:0] cut_word;
  bit        run_watch = 1'b0;
  int        run_rises = 0;

  always @(posedge clk_core)
    if (run_watch && run !== 1'b0)
      run_rises++;

  // Retry an access that is refused while the core side leaves its reset
  task automatic retry_access(input bit write, input [11:0] address, input [31:0] data,
                              output [31:0] read_data);
    bit error;
    int refused = 0;
    do begin
      apb(write, address, data, read_data, error);
      if (error)
        refused++;
    end while (error && refused < 10);
    if (error)
      fail($sformatf("access to 0x%03h refused %0d times after a core reset", address, refused));
  endtask

  // Count the clk_core cycles from PSEL to the completion of an undisturbed access
  task automatic access_span(input bit write, input [11:0] address, input [31:0] data, output int span);
    reg [31:0] read_data;
    bit        error;
    real       select_time;
    fork
      apb(write, address, data, read_data, error);
      begin
        @(posedge psel);
        select_time = $realtime;
      end
    join
    if (error)
      fail($sformatf("access to 0x%03h got pslverr", address));
    span = $rtoi((last_ready_time - select_time) / (2.0 * core_half)) + 1;
  endtask

  // Run an access with a core reset of four clk_core cycles from a given cycle after PSEL
  // The state at the assertion is kept, so that the outcome can be told from
  // what took effect before the reset. RUN is watched from the first clk_core
  // edge of the reset on.
  task automatic cut_access(input bit write, input [11:0] address, input [31:0] data, input int cycle,
                            output [31:0] read_data, output bit error);
    fork
      apb(write, address, data, read_data, error);
      begin
        @(posedge psel);
        repeat (cycle) @(posedge clk_core);
        #(0.2 * core_half);
        cut_run    = run;
        cut_word   = store[cut_index];
        rst_core_n = 1'b0;
        #(2.0 * core_half);
        run_watch  = 1'b1;
        #(6.0 * core_half);
        rst_core_n = 1'b1;
      end
    join
  endtask

  task automatic test_run_write_cut();
    reg [31:0] read_data;
    bit        error;
    int        span;
    int        errors_at;
    int        completed = 0;
    int        refused = 0;
    int        failing = 0;
    begin_test("run_write_cut");
    retry_access(1'b1, CTRL, 32'd0, read_data);
    access_span(1'b1, CTRL, 32'd1, span);
    write_check(CTRL, 32'd0, 1'b0);
    $display("  a CTRL write takes %0d clk_core cycles from PSEL to completion", span);

    for (int cycle = 0; cycle <= span; cycle++) begin
      errors_at = errors;
      run_rises = 0;
      cut_access(1'b1, CTRL, 32'd1, cycle, read_data, error);

      // Judge the completion
      if (error)
        refused++;
      else
        completed++;
      if (!error && cut_run !== 1'b1)
        fail($sformatf("RUN write cut at cycle %0d completed without pslverr but RUN was 0 at the reset", cycle));

      // Check that RUN is 0 after the reset
      retry_access(1'b0, CTRL, 32'd0, read_data);
      if (read_data !== 32'd0 || run !== 1'b0)
        fail($sformatf("CTRL is 0x%08h and run %b after a core reset at cycle %0d", read_data, run, cycle));
      run_watch = 1'b0;
      if (run_rises != 0)
        fail($sformatf("run high at %0d clk_core edges after a core reset at cycle %0d", run_rises, cycle));

      if (errors != errors_at)
        failing++;
      if (cycle % 16 == 15 || cycle == span)
        $display("  core reset swept to cycle %0d of %0d", cycle, span);
    end
    $display("  %0d completed, %0d refused, %0d of %0d cycles failed", completed, refused, failing, span + 1);
    end_test("run_write_cut");
  endtask

  task automatic test_kernel_write_cut();
    reg [31:0] read_data;
    reg [31:0] low;
    reg [31:0] high;
    reg [63:0] old_word;
    reg [63:0] new_word;
    bit        error;
    int        span;
    int        errors_at;
    int        written = 0;
    int        kept = 0;
    int        failing = 0;
    begin_test("kernel_write_cut");

    // Cut the high half after its low half
    access_span(1'b1, kernel_high(60), 32'd0, span);
    $display("  a kernel high-half write takes %0d clk_core cycles from PSEL to completion", span);
    cut_index = 60;
    for (int cycle = 0; cycle <= span; cycle++) begin
      errors_at = errors;
      old_word  = {32'hC000_0000 | cycle, 32'hD000_0000 | cycle};
      new_word  = {32'hB000_0000 | cycle, 32'hA000_0000 | cycle};
      retry_access(1'b1, kernel_low(60), old_word[31:0], read_data);
      write_check(kernel_high(60), old_word[63:32], 1'b0);
      write_check(kernel_low(60), new_word[31:0], 1'b0);
      cut_access(1'b1, kernel_high(60), new_word[63:32], cycle, read_data, error);
      run_watch = 1'b0;

      // Judge the completion
      if (!error && cut_word !== new_word)
        fail($sformatf("high-half write cut at cycle %0d completed without pslverr but the word was 0x%016h at the reset",
                       cycle, cut_word));

      // Read the word back as software does
      retry_access(1'b0, kernel_low(60), 32'd0, low);
      retry_access(1'b0, kernel_high(60), 32'd0, high);
      if ({high, low} === new_word)
        written++;
      else if ({high, low} === old_word)
        kept++;
      else
        fail($sformatf("kernel word 60 reads 0x%016h after a core reset at cycle %0d, expected 0x%016h or 0x%016h",
                       {high, low}, cycle, old_word, new_word));
      if (store[60] !== cut_word)
        fail($sformatf("kernel word 60 changed from 0x%016h to 0x%016h after a core reset at cycle %0d",
                       cut_word, store[60], cycle));

      if (errors != errors_at)
        failing++;
      if (cycle % 16 == 15 || cycle == span)
        $display("  core reset swept to cycle %0d of %0d", cycle, span);
    end
    $display("  high half: %0d written, %0d kept, %0d of %0d cycles failed", written, kept, failing, span + 1);

    // Cut the low half and check the holding register with another word
    access_span(1'b1, kernel_low(62), 32'd0, span);
    $display("  a kernel low-half write takes %0d clk_core cycles from PSEL to completion", span);
    cut_index = 62;
    failing   = 0;
    for (int cycle = 0; cycle <= span; cycle++) begin
      errors_at = errors;
      cut_access(1'b1, kernel_low(62), 32'hE000_0000 | cycle, cycle, read_data, error);
      run_watch = 1'b0;
      retry_access(1'b1, kernel_high(61), 32'hF000_0000 | cycle, read_data);
      retry_access(1'b0, kernel_low(61), 32'd0, low);
      if (low !== 32'd0 || store[61] !== {32'hF000_0000 | cycle, 32'd0})
        fail($sformatf("holding register loaded after a core reset at cycle %0d: word 61 is 0x%016h, low half reads 0x%08h",
                       cycle, store[61], low));

      if (errors != errors_at)
        failing++;
      if (cycle % 16 == 15 || cycle == span)
        $display("  core reset swept to cycle %0d of %0d", cycle, span);
    end
    $display("  low half: %0d of %0d cycles failed", failing, span + 1);
    end_test("kernel_write_cut");
  endtask

  // Read cut by a core reset after the pclk edge that sampled its acknowledge
  // The reset lasts four clk_core cycles and 3 to 12 ns more, and starts 0.5
  // to 9.5 ns after that edge, so it always begins before the capture.
  task automatic test_read_cut();
    reg [31:0] read_data;
    reg [31:0] value;
    bit        error;
    int        changes_at;
    int        errors_at;
    int        completed = 0;
    int        refused = 0;
    int        failing = 0;
    real       length;
    begin_test("read_cut");
    changes_at = response_changes;
    for (int extra = 3; extra <= 12; extra++) begin
      length = 8.0 * core_half + extra;
      for (int step = 0; step < 10; step++) begin
        errors_at = errors;
        retry_access(1'b1, RATIO, 32'h0000_005A, read_data);
        fork
          apb(1'b0, RATIO, 32'd0, read_data, error);
          begin
            @(posedge psel);
            @(posedge acknowledge);
            @(posedge pclk);
            #(0.5 + step);
            rst_core_n = 1'b0;
            #(length);
            rst_core_n = 1'b1;
          end
        join

        // Judge the completion and the reset
        if (error) begin
          refused++;
          if (read_data !== 32'd0)
            fail($sformatf("refused RATIO read returned 0x%08h", read_data));
        end else begin
          completed++;
          if (read_data !== 32'h0000_005A)
            fail($sformatf("RATIO read cut by a %0.1f ns core reset %0.1f ns after the sampling edge returned 0x%08h",
                           length, 0.5 + step, read_data));
        end
        retry_access(1'b0, RATIO, 32'd0, value);
        if (value !== 32'h0000_0020)
          fail($sformatf("RATIO is 0x%08h after a core reset", value));

        if (errors != errors_at)
          failing++;
      end
      $display("  core reset of %0.1f ns swept over a pclk period", length);
    end
    if (response_changes != changes_at)
      fail($sformatf("%0d response changes before capture in cut reads", response_changes - changes_at));
    $display("  %0d completed, %0d refused, %0d of 100 reads failed", completed, refused, failing);
    end_test("read_cut");
  endtask

  // First access after a core reset of minimum length
  // The reset starts 1 ns after a pclk edge, so its release falls inside a
  // pclk cycle at both clock sets. Offset 0 is the first pclk edge after it.
  localparam int LAST_OFFSET     = 20;
  localparam int REFUSED_WAITS   = 2;
  localparam int HANDSHAKE_WAITS = 9;
  localparam int NORMAL_WAITS    = 5;

  // Expect the normal count from offset 8 on. The APB side sees the reset
  // for up to four pclk cycles after the release, and the handshake after it
  // adds up to four wait states.
  localparam int SETTLED_OFFSET  = 8;

  task automatic read_after_core_reset(input int offset, output [31:0] read_data, output bit error,
                                       output int waits);
    int edges;

    // Give a reset of four clk_core cycles
    @(posedge pclk);
    #1;
    rst_core_n = 1'b0;
    #(8.0 * core_half);
    rst_core_n = 1'b1;

    // Set up the read at the chosen edge
    repeat (offset) @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = RATIO;
    @(posedge pclk);
    #1;
    penable = 1'b1;

    // Wait for the completion
    edges = 0;
    do begin
      @(posedge pclk);
      edges++;
    end while (!pready && edges < 400);
    if (edges >= 400)
      fail($sformatf("read at offset %0d timed out", offset));
    waits     = edges - 1;
    read_data = prdata;
    error     = pslverr;
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic test_first_access_after_core_reset();
    reg [31:0] read_data;
    bit        error;
    int        waits;
    int        largest_waits = -1;
    string     outcome;
    string     refused_offsets = "";
    begin_test("first_access_after_core_reset");
    for (int offset = 0; offset <= LAST_OFFSET; offset++) begin
      // Load a value that the reset must clear
      retry_access(1'b1, RATIO, 32'h0000_005A, read_data);

      read_after_core_reset(offset, read_data, error, waits);
      outcome = error ? "PSLVERR" : "OKAY";
      $display("  offset %2d: %0d wait states, %s", offset, waits, outcome);

      // Judge the read
      if (error) begin
        refused_offsets = {refused_offsets, $sformatf(" %0d", offset)};
        if (waits != REFUSED_WAITS)
          fail($sformatf("refused read at offset %0d took %0d wait states, expected %0d",
                         offset, waits, REFUSED_WAITS));
        if (read_data !== 32'd0)
          fail($sformatf("refused read at offset %0d returned 0x%08h", offset, read_data));
      end else begin
        if (waits > largest_waits)
          largest_waits = waits;
        if (read_data !== 32'h0000_0020)
          fail($sformatf("read at offset %0d returned 0x%08h, expected the reset value 0x00000020",
                         offset, read_data));
        if (!slow_core && waits > HANDSHAKE_WAITS)
          fail($sformatf("read at offset %0d took %0d wait states, at most %0d allowed",
                         offset, waits, HANDSHAKE_WAITS));
      end
      if (!slow_core && offset >= SETTLED_OFFSET && (error || waits != NORMAL_WAITS))
        fail($sformatf("read at offset %0d took %0d wait states with pslverr %0d, expected %0d without",
                       offset, waits, error, NORMAL_WAITS));
    end

    if (largest_waits < 0)
      fail("no read after the reset completed without pslverr");
    $display("  largest count without pslverr %0d wait states", largest_waits);
    $display("  pslverr at offsets:%s", refused_offsets == "" ? " none" : refused_offsets);
    end_test("first_access_after_core_reset");
  endtask

  // Response stability over the whole run
  task automatic test_response_held();
    begin_test("response_held");
    $display("  %0d response changes before capture over the run", response_changes);
    if (response_changes != 0)
      fail($sformatf("%0d response changes before the APB side captured them", response_changes));
    end_test("response_held");
  endtask

  // Watchdog
  initial begin
    #50ms;
    $display("ERROR: watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    $display("clk_core period %0.1f ns, pclk period 10.0 ns", 2.0 * core_half);
    test_reset_values();
    test_read_write();
    test_errors();
    test_busy_lockout();
    test_frame_and_tiles();
    test_kernel();
    test_run_write_cut();
    test_kernel_write_cut();
    test_read_cut();
    test_first_access_after_core_reset();
    if (!slow_core) begin
      test_core_reset_sweep();
      test_first_cycle();
      test_apb_reset_sweep();
      test_both_resets();
    end
    test_response_held();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
