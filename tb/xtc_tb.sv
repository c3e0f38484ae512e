// Illkirch-XTC testbench

module xtc_tb;

  localparam int BEATS = 4096;
  localparam int PIXELS = 128;
  localparam int TILE_CYCLE_LIMIT = 38000;
  localparam int APB_TIMEOUT = 400;
  localparam int MAX_BEATS = 16384;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] ERROR = 12'h008;
  localparam logic [11:0] RATIO = 12'h00C;
  localparam logic [11:0] SCALE = 12'h010;
  localparam logic [11:0] TILES = 12'h014;
  localparam logic [11:0] KERNEL = 12'h400;

  localparam logic [31:0] RATIO_RESET = 32'h20;
  localparam logic [31:0] SCALE_RESET = 32'h4040;

  // ports
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [63:0] in_data = '0;
  wire in_ready;
  wire pk_valid;
  logic pk_ready = 1'b0;
  wire [63:0] pk_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  xtc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .pk_valid(pk_valid),
    .pk_ready(pk_ready),
    .pk_data(pk_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // options
  string test_name;
  int seed;
  real period_ns;
  real pclk_phase_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    void'($urandom(seed));
    pclk_phase_ns = 2.0 + 0.001 * (seed % 997);
  end

  // clocks
  // Inputs change on the falling edge and outputs are sampled just before the rising edge,
  // so that the bench never races the design in the same time step, in RTL or in a netlist.
  // pclk runs 3 ps slow against 10 ns, so its phase drifts through every clk_core phase.
  event core_sample;
  event apb_sample;

  initial begin
    #0.37;
    forever begin
      clk_core = 1'b1;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns * 0.4);
      ->core_sample;
      #(period_ns * 0.1);
    end
  end

  initial begin
    #(pclk_phase_ns);
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #4.803;
      ->apb_sample;
      #0.2;
    end
  end

  longint core_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;

  // errors and finish
  int errors = 0;
  string first_error = "";
  bit checks_on = 1'b0;
  bit finished = 1'b0;

  // print the first errors only, so that one fault does not flood the log
  function automatic void fail(string message);
    if (finished) return;
    errors++;
    if (first_error == "") first_error = message;
    if (errors <= 30) $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == 30) $display("further errors are counted, not printed");
  endfunction

  task automatic finish_bench();
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, first: %s", errors, first_error);
    end
    $finish;
  endtask

  real watchdog_ns = 3.0e6;

  initial begin
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns in test %s", watchdog_ns, test_name));
    finish_bench();
  end

  // case data
  logic [43:0] config_mem [0:511];
  logic [64:0] input_mem [0:MAX_BEATS-1];
  logic [63:0] expect_mem [0:1023];
  logic [3:0] segment_mem [0:63];
  logic [31:0] meta_mem [0:7];
  string case_name;

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    case_name = name;
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    $readmemh({folder, "input.hex"}, input_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "segments.hex"}, segment_mem);
    if ($isunknown(meta_mem[1]) || meta_mem[1] == 0 || meta_mem[1] > MAX_BEATS) begin
      fail($sformatf("case %s could not be read from %s", name, folder));
      finish_bench();
    end
    $display("case %s: %0d beats, %0d good tiles, %0d segments, %0d peak beats, KERNEL_TAPS %0d",
             name, meta_mem[1], meta_mem[3], meta_mem[4], meta_mem[2], meta_mem[5]);
  endtask

  function automatic logic [31:0] case_ratio();
    return meta_mem[6];
  endfunction

  function automatic logic [31:0] case_scale();
    return meta_mem[7];
  endfunction

  // port rules during reset
  // The rules are read 1 ps after the sample point. A reset asserted in the
  // very time step of the sample has then reached the ports, which it may
  // not have in the same step.
  always @(core_sample) begin
    #0.001;
    if (checks_on) begin
      if ($isunknown({in_ready, pk_valid})) fail("in_ready or pk_valid unknown");
      if (rst_core_n !== 1'b1 && in_ready !== 1'b0) fail("in_ready high while rst_core_n is asserted");
      if (rst_core_n !== 1'b1 && pk_valid !== 1'b0) fail("pk_valid high while rst_core_n is asserted");
      if (rst_core_n !== 1'b1 && in_valid && in_ready) fail("ingress transfer during core reset");
      if (rst_core_n !== 1'b1 && pk_valid && pk_ready) fail("peak transfer during core reset");
      if (pk_valid === 1'b1 && $isunknown(pk_data)) fail("pk_data unknown while pk_valid");
    end
  end

  always @(apb_sample) begin
    #0.001;
    if (checks_on) begin
      if ($isunknown(apb_pready)) fail("apb_pready unknown");
      if (presetn !== 1'b1 && apb_pready !== 1'b0) fail("apb_pready high while presetn is asserted");
      if (presetn !== 1'b1 && apb_psel && apb_penable && apb_pready) fail("APB transfer during APB reset");
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr)) fail("apb_pslverr unknown");
    end
  end

  always @(negedge rst_core_n) begin
    if (checks_on) begin
      #0.001;
      if (in_ready !== 1'b0 || pk_valid !== 1'b0) fail("in_ready or pk_valid did not fall with rst_core_n");
    end
  end

  always @(negedge presetn) begin
    if (checks_on) begin
      #0.001;
      if (apb_pready !== 1'b0) fail("apb_pready did not fall with presetn");
    end
  end

  // peak stream checker
  logic [63:0] expected_q [$];
  bit awaiting_output = 1'b0;
  longint awaiting_since = 0;
  bit run_set = 1'b0;
  bit stall_held = 1'b0;
  logic [63:0] stall_data;
  int peak_beats = 0;
  int tiles_done = 0;
  int expect_tile = 0;
  longint last_in_cycle = 0;
  longint tile_cycles_max = 0;
  real last_peak_ns = 0.0;
  int ready_deadline = 0;
  bit peak_watch = 1'b0;

  always @(core_sample) begin
    if (checks_on && rst_core_n === 1'b1) begin
      if (awaiting_output && core_cycle > awaiting_since && in_ready === 1'b1)
        fail("in_ready high while a tile is in process");
      if (stall_held && (pk_valid !== 1'b1 || pk_data !== stall_data))
        fail($sformatf("peak beat changed while stalled: was %h, now valid %b data %h", stall_data, pk_valid, pk_data));
      if (pk_valid === 1'b1) begin
        if (pk_data[63] !== (pk_data[62:56] == 7'd127)) fail($sformatf("last flag wrong in peak beat %h", pk_data));
        if (pk_data[31:23] !== 9'd0 || pk_data[55] !== 1'b0) fail($sformatf("reserved bits set in peak beat %h", pk_data));
        if (expected_q.size() == 0) fail($sformatf("peak beat %h valid with no tile in process", pk_data));
      end
      if (peak_watch && awaiting_output) peak_watch = 1'b0;
      if (peak_watch && pk_valid === 1'b1) fail($sformatf("peak beat %h offered after a core reset before a tile has ended", pk_data));
      if (peak_watch && pk_ready !== 1'b1) fail("pk_ready low while the peak stream is watched after a core reset");
      if (pk_valid === 1'b1 && pk_ready && expected_q.size() != 0) begin
        logic [63:0] expected;
        expected = expected_q.pop_front();
        if (pk_data !== expected)
          fail($sformatf("case %s tile %0d pixel %0d at cycle %0d: expected %h, got %h",
                         case_name, expect_tile, peak_beats % PIXELS, core_cycle, expected, pk_data));
        peak_beats++;
        if (expected[63]) begin
          longint cycles;
          cycles = core_cycle - last_in_cycle;
          tiles_done++;
          awaiting_output = 1'b0;
          last_peak_ns = $realtime;
          if (cycles > tile_cycles_max) tile_cycles_max = cycles;
          $display("tile %0d of case %s done at %0.1f ns, %0d cycles after its last input beat",
                   tiles_done, case_name, $realtime, cycles);
          if (run_set) ready_deadline = 9;
        end
      end
      if (ready_deadline != 0 && ready_deadline != 9) begin
        if (in_ready === 1'b1 || !run_set) ready_deadline = 0;
        else if (ready_deadline == 1) fail("in_ready did not rise after the tile ended with RUN set");
        else ready_deadline = ready_deadline - 1;
      end else if (ready_deadline == 9) begin
        ready_deadline = 8;
      end
      stall_held = pk_valid === 1'b1 && !pk_ready;
      stall_data = pk_data;
    end else begin
      stall_held = 1'b0;
      ready_deadline = 0;
    end
  end

  // peak ready
  int stall_percent = 0;

  always @(negedge clk_core) begin
    if (stall_percent == 0) pk_ready = 1'b1;
    else pk_ready = $urandom_range(99) >= stall_percent;
  end

  // ingress driver
  int beats_accepted = 0;
  int segment_next = 0;
  int expect_next = 0;
  int gap_percent = 0;
  bit ingress_abort = 1'b0;

  always @(core_sample) begin
    if (checks_on && rst_core_n === 1'b1 && in_valid && in_ready === 1'b1) beats_accepted++;
  end

  task automatic take_last_beat();
    bit misframed = segment_mem[segment_next][0];
    segment_next++;
    if (!misframed) begin
      for (int i = 0; i < PIXELS; i++) expected_q.push_back(expect_mem[expect_next + i]);
      expect_tile = expect_next / PIXELS;
      expect_next += PIXELS;
      last_in_cycle = core_cycle;
      awaiting_since = core_cycle;
      awaiting_output = 1'b1;
    end
  endtask

  task automatic play(int first, int count);
    for (int k = first; k < first + count; k++) begin
      @(negedge clk_core);
      while (gap_percent != 0 && $urandom_range(99) < gap_percent) begin
        in_valid = 1'b0;
        @(negedge clk_core);
      end
      in_valid = 1'b1;
      in_data = input_mem[k][63:0];
      in_last = input_mem[k][64];
      @(core_sample);
      while (in_ready !== 1'b1 && !ingress_abort) @(core_sample);
      if (ingress_abort) break;
      if (input_mem[k][64]) take_last_beat();
    end
    @(negedge clk_core);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  task automatic play_tile(int tile);
    segment_next = tile;
    expect_next = tile * PIXELS;
    play(tile * BEATS, BEATS);
  endtask

  task automatic wait_output(int cycles);
    int waited = 0;
    while ((expected_q.size() != 0 || awaiting_output) && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (expected_q.size() != 0) fail($sformatf("case %s: %0d peak beats still missing after %0d cycles", case_name, expected_q.size(), cycles));
  endtask

  // APB master
  int apb_waits = 0;
  bit apb_aborted = 1'b0;
  real access_start_ns = 0.0;
  int access_start_edges = 0;

  // Count pclk edges since the APB reset ended
  // An access set up on the first edge is taken one edge late, when the
  // APB side's synchronized reset ends, and so has one more wait state.
  int apb_edges_since_reset = 0;
  always @(negedge presetn) apb_edges_since_reset = 0;
  always @(posedge pclk) if (presetn === 1'b1 && apb_edges_since_reset < 1000) apb_edges_since_reset++;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error);
    apb_aborted = 1'b0;
    rdata = '0;
    error = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    access_start_ns = $realtime;
    access_start_edges = apb_edges_since_reset;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    apb_waits = 0;
    @(apb_sample);
    while (apb_pready !== 1'b1) begin
      if (presetn !== 1'b1) begin
        apb_aborted = 1'b1;
        break;
      end
      apb_waits++;
      if (apb_waits > APB_TIMEOUT) begin
        fail($sformatf("APB %s at %03h got no pready in %0d cycles", write ? "write" : "read", address, APB_TIMEOUT));
        apb_aborted = 1'b1;
        break;
      end
      @(apb_sample);
    end
    if (!apb_aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (!write && $isunknown(rdata)) fail($sformatf("APB read at %03h returned unknown data", address));
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] address, logic [31:0] data, bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, address, data, rdata, error);
    if (!apb_aborted && error !== expect_error)
      fail($sformatf("write %03h = %08h: pslverr %0d, expected %0d", address, data, error, expect_error));
  endtask

  task automatic read_reg(logic [11:0] address, logic [31:0] expected, bit expect_error);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b0, address, 32'h0, rdata, error);
    if (apb_aborted) return;
    if (error !== expect_error) fail($sformatf("read %03h: pslverr %0d, expected %0d", address, error, expect_error));
    if (rdata !== expected) fail($sformatf("read %03h: got %08h, expected %08h", address, rdata, expected));
  endtask

  task automatic read_value(logic [11:0] address, output logic [31:0] rdata, output bit error);
    apb_access(1'b0, address, 32'h0, rdata, error);
  endtask

  task automatic set_run(bit run);
    write_reg(CTRL, {31'd0, run}, 1'b0);
    run_set = run;
  endtask

  // configuration
  task automatic program_case(bit kernel_too);
    for (int i = 0; i < meta_mem[0]; i++) begin
      if (kernel_too || config_mem[i][43:32] < KERNEL) write_reg(config_mem[i][43:32], config_mem[i][31:0], 1'b0);
    end
  endtask

  task automatic check_case_config(bit kernel_too);
    read_reg(RATIO, case_ratio(), 1'b0);
    read_reg(SCALE, case_scale(), 1'b0);
    if (kernel_too) begin
      for (int i = 2; i < meta_mem[0]; i++) read_reg(config_mem[i][43:32], config_mem[i][31:0], 1'b0);
    end
  endtask

  function automatic logic [31:0] case_kernel_half(int word, bit high);
    return config_mem[2 + 2 * word + high][31:0];
  endfunction

  task automatic check_reset_values();
    read_reg(CTRL, 32'h0, 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);
    read_reg(RATIO, RATIO_RESET, 1'b0);
    read_reg(SCALE, SCALE_RESET, 1'b0);
    read_reg(TILES, 32'h0, 1'b0);
  endtask

  // resets
  task automatic reset_both(real length_ns);
    rst_core_n = 1'b0;
    presetn = 1'b0;
    core_reset_taken();
    #(length_ns);
    rst_core_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic core_reset_taken();
    ingress_abort = 1'b1;
    expected_q.delete();
    awaiting_output = 1'b0;
    run_set = 1'b0;
  endtask

  task automatic core_reset(real length_ns);
    rst_core_n = 1'b0;
    core_reset_taken();
    #(length_ns);
    rst_core_n = 1'b1;
  endtask

  task automatic apb_reset(real length_ns);
    presetn = 1'b0;
    #(length_ns);
    presetn = 1'b1;
  endtask

  // offer beat 0 of a tile while the core is in reset
  // The aborted driver drops in_valid within two cycles, so the new one starts after three.
  int beats_at_offer = 0;

  task automatic offer_tile_in_reset();
    stall_percent = 0;
    pk_ready = 1'b1;
    repeat (3) @(posedge clk_core);
    ingress_abort = 1'b0;
    beats_at_offer = beats_accepted;
    fork
      play_tile(0);
    join_none
  endtask

  task automatic wait_tile_in(int cycles);
    int waited = 0;
    while (!awaiting_output && waited < cycles) begin
      @(posedge clk_core);
      waited++;
    end
    if (!awaiting_output) fail($sformatf("no good tile ended within %0d cycles, %0d beats accepted", cycles, beats_accepted - beats_at_offer));
  endtask

  // release the core reset between a falling edge and the next sample
  task automatic release_core_with_beat_offered();
    rst_core_n = 1'b1;
    peak_watch = 1'b1;
    @(core_sample);
    if (in_valid !== 1'b1) fail("beat 0 not offered in the first cycle after the core reset");
    if (in_ready !== 1'b0) fail("in_ready high in the first cycle after a core reset, with RUN cleared");
  endtask

  // wait for the core side to take accesses again after a core reset
  task automatic wait_core_access();
    logic [31:0] rdata;
    bit error = 1'b1;
    for (int tries = 0; tries < 40 && error; tries++) read_value(CTRL, rdata, error);
    if (error) fail("APB accesses still refused 40 accesses after the core reset ended");
  endtask

  task automatic start_up();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    checks_on = 1'b1;
    repeat (2) @(posedge pclk);
    #1.3;
    rst_core_n = 1'b1;
    presetn = 1'b1;
    ingress_abort = 1'b0;
    wait_core_access();
  endtask

  task automatic wait_busy(bit busy);
    logic [31:0] rdata;
    bit error;
    for (int tries = 0; tries < 2000; tries++) begin
      read_value(STATUS, rdata, error);
      if (!error && rdata[0] == busy) return;
    end
    fail($sformatf("STATUS.BUSY never read %0d", busy));
  endtask

  task automatic hold_ready_low(int cycles, string reason);
    for (int i = 0; i < cycles; i++) begin
      @(core_sample);
      if (in_ready !== 1'b0) begin
        fail($sformatf("in_ready high %s", reason));
        return;
      end
    end
  endtask

  // workload
  task automatic test_workload();
    real idle_start, idle_end, load_start;
    load_case("workload");
    start_up();
    program_case(1'b1);
    check_case_config(1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
    set_run(1'b1);

    // idle window
    repeat (4) @(posedge clk_core);
    idle_start = $realtime;
    repeat (2500) @(core_sample);
    idle_end = $realtime;
    if (in_ready !== 1'b1) fail("in_ready low while idle with RUN set");

    // back-to-back tiles
    load_start = $realtime;
    segment_next = 0;
    expect_next = 0;
    play(0, meta_mem[1]);
    wait_output(80000);
    read_reg(TILES, meta_mem[3], 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);

    // report figures
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start));
    $display("FIGURE idle_end_ns %0d", $rtoi(idle_end));
    $display("FIGURE load_start_ns %0d", $rtoi(load_start));
    $display("FIGURE load_end_ns %0d", $rtoi(last_peak_ns));
    $display("FIGURE tile_cycles %0d", tile_cycles_max);
    if (tiles_done != meta_mem[3]) fail($sformatf("%0d tiles done, expected %0d", tiles_done, meta_mem[3]));
    if (tile_cycles_max > TILE_CYCLE_LIMIT) fail($sformatf("tile_cycles %0d over %0d", tile_cycles_max, TILE_CYCLE_LIMIT));
  endtask

  // directed cases, refused writes, RUN cleared mid-tile
  task automatic test_directed();
    logic [31:0] kernel_low, kernel_high;
    load_case("directed");
    start_up();
    program_case(1'b1);
    check_case_config(1'b0);
    set_run(1'b1);

    // write configuration during ingress
    fork
      play_tile(0);
    join_none
    wait (beats_accepted > 0);
    wait_busy(1'b1);
    $display("refused writes during ingress");
    write_reg(RATIO, ~case_ratio() & 32'hFF, 1'b1);
    write_reg(SCALE, ~case_scale() & 32'hFFFF, 1'b1);
    write_reg(KERNEL + 8 * 13, 32'hFFFFFFFF, 1'b1);
    write_reg(KERNEL + 8 * 13 + 4, 32'hFFFFFFFF, 1'b1);
    read_reg(KERNEL + 8 * 13, 32'h0, 1'b1);
    read_reg(RATIO, case_ratio(), 1'b0);
    read_reg(SCALE, case_scale(), 1'b0);
    read_reg(STATUS, 32'h1, 1'b0);

    // write configuration during the passes
    wait (awaiting_output);
    $display("refused writes during the passes");
    write_reg(KERNEL + 8 * 70 + 4, 32'h0, 1'b1);
    write_reg(KERNEL + 8 * 11, 32'h0, 1'b1);
    read_reg(KERNEL + 8 * 11 + 4, 32'h0, 1'b1);
    write_reg(SCALE, 32'h0, 1'b1);
    read_reg(STATUS, 32'h1, 1'b0);
    set_run(1'b0);
    read_reg(CTRL, 32'h0, 1'b0);
    wait_output(60000);

    // hold RUN low after the tile
    $display("RUN cleared: checking that in_ready stays low");
    @(negedge clk_core);
    in_valid = 1'b1;
    in_data = input_mem[0][63:0];
    in_last = 1'b0;
    hold_ready_low(400, "after a tile with RUN cleared");
    @(negedge clk_core);
    in_valid = 1'b0;
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(TILES, 32'h1, 1'b0);
    check_case_config(1'b1);

    // show the holding register kept the last accepted low half
    kernel_low = case_kernel_half(127, 1'b0);
    kernel_high = case_kernel_half(127, 1'b1);
    write_reg(KERNEL + 8 * 127 + 4, kernel_high ^ 32'h5A5A5A5A, 1'b0);
    read_reg(KERNEL + 8 * 127, kernel_low, 1'b0);
    read_reg(KERNEL + 8 * 127 + 4, kernel_high ^ 32'h5A5A5A5A, 1'b0);

    // run a second case after reconfiguring
    load_case("bright");
    program_case(1'b1);
    check_case_config(1'b0);
    set_run(1'b1);
    play_tile(0);
    wait_output(60000);
    read_reg(TILES, 32'h2, 1'b0);

    // run the arithmetic stress tile
    set_run(1'b0);
    load_case("arith");
    program_case(1'b1);
    check_case_config(1'b0);
    set_run(1'b1);
    play_tile(0);
    wait_output(60000);
    read_reg(TILES, 32'h3, 1'b0);
  endtask

  // framing
  task automatic test_framing();
    int ends [$];
    int first = 0;
    load_case("framing");
    for (int k = 0; k < meta_mem[1]; k++) begin
      if (input_mem[k][64]) ends.push_back(k);
    end
    start_up();
    program_case(1'b1);
    set_run(1'b1);
    segment_next = 0;
    expect_next = 0;

    foreach (ends[s]) begin
      bit misframed = segment_mem[s][0];
      $display("segment %0d: %0d beats, %s", s, ends[s] - first + 1, misframed ? "misframed" : "good");
      if (s == 1) begin
        gap_percent = 60;
        fork
          play(first, ends[s] - first + 1);
        join_none
        wait (beats_accepted > first + 10);
        set_run(1'b0);
        wait (segment_next == s + 1);
        gap_percent = 0;
        repeat (4) @(posedge clk_core);
        hold_ready_low(200, "after a discarded tile with RUN cleared");
        read_reg(STATUS, 32'h0, 1'b0);
        set_run(1'b1);
        repeat (8) @(core_sample);
        if (in_ready !== 1'b1) fail("in_ready low after RUN was set again");
      end else begin
        play(first, ends[s] - first + 1);
      end
      if (!misframed) wait_output(60000);
      repeat (20) @(posedge clk_core);
      read_reg(ERROR, {31'd0, misframed}, 1'b0);
      read_reg(STATUS, 32'h0, 1'b0);
      if (misframed) begin
        if (in_ready !== 1'b1) fail("in_ready low after a discarded tile with RUN set");
        write_reg(ERROR, 32'h0, 1'b0);
        read_reg(ERROR, 32'h0, 1'b0);
      end
      first = ends[s] + 1;
    end
    read_reg(TILES, meta_mem[3], 1'b0);
    if (peak_beats != meta_mem[2]) fail($sformatf("%0d peak beats, expected %0d", peak_beats, meta_mem[2]));
  endtask

  // register map and kernel store
  task automatic test_registers();
    logic [31:0] words [0:255];
    logic [11:0] unmapped [0:7] = '{12'h018, 12'h01C, 12'h100, 12'h200, 12'h3FC, 12'h800, 12'hA04, 12'hFFC};
    load_case("bright");
    start_up();
    $display("reset values");
    check_reset_values();

    // unused bits and byte offsets
    $display("unused bits, ignored address bits");
    write_reg(CTRL, 32'hFFFFFFFE, 1'b0);
    read_reg(CTRL, 32'h0, 1'b0);
    write_reg(ERROR, 32'hFFFFFFFF, 1'b0);
    read_reg(ERROR, 32'h1, 1'b0);
    write_reg(ERROR, 32'h0, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);
    write_reg(RATIO, 32'hFFFFFFFF, 1'b0);
    read_reg(RATIO, 32'hFF, 1'b0);
    write_reg(SCALE, 32'hFFFFFFFF, 1'b0);
    read_reg(SCALE, 32'hFFFF, 1'b0);
    write_reg(RATIO | 12'h3, 32'h5A, 1'b0);
    read_reg(RATIO | 12'h1, 32'h5A, 1'b0);
    write_reg(SCALE | 12'h2, 32'h1234, 1'b0);
    read_reg(SCALE, 32'h1234, 1'b0);

    // refused addresses
    $display("read-only and unmapped addresses");
    write_reg(STATUS, 32'hFFFFFFFF, 1'b1);
    write_reg(TILES, 32'hFFFFFFFF, 1'b1);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(TILES, 32'h0, 1'b0);
    foreach (unmapped[i]) begin
      write_reg(unmapped[i], 32'hFFFFFFFF, 1'b1);
      read_reg(unmapped[i], 32'h0, 1'b1);
    end
    read_reg(CTRL, 32'h0, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);
    read_reg(RATIO, 32'h5A, 1'b0);
    read_reg(SCALE, 32'h1234, 1'b0);

    // kernel words in two halves
    $display("kernel store: 128 words of eight taps, written in halves and read back");
    for (int i = 0; i < 256; i++) words[i] = $urandom();
    for (int i = 0; i < 128; i++) begin
      write_reg(KERNEL + 8 * i, words[2 * i], 1'b0);
      write_reg(KERNEL + 8 * i + 4, words[2 * i + 1], 1'b0);
    end
    for (int i = 0; i < 128; i++) begin
      read_reg(KERNEL + 8 * i + 4, words[2 * i + 1], 1'b0);
      read_reg(KERNEL + 8 * i, words[2 * i], 1'b0);
    end

    // holding register
    $display("kernel holding register");
    write_reg(KERNEL + 8 * 3, 32'h11223344, 1'b0);
    write_reg(KERNEL + 8 * 5 + 4, 32'h55667788, 1'b0);
    read_reg(KERNEL + 8 * 5, 32'h11223344, 1'b0);
    read_reg(KERNEL + 8 * 5 + 4, 32'h55667788, 1'b0);
    read_reg(KERNEL + 8 * 3, words[6], 1'b0);
    write_reg(KERNEL + 8 * 3 + 4, 32'h99AABBCC, 1'b0);
    read_reg(KERNEL + 8 * 3, 32'h11223344, 1'b0);
    read_reg(KERNEL + 8 * 3 + 4, 32'h99AABBCC, 1'b0);
    read_reg(KERNEL + 8 * 2 + 5, words[5], 1'b0);

    // core reset while idle
    $display("core reset while idle after programming");
    program_case(1'b1);
    set_run(1'b1);
    write_reg(ERROR, 32'h1, 1'b0);
    write_reg(KERNEL + 8 * 127, 32'hDEADBEEF, 1'b0);
    repeat (300) @(posedge clk_core);
    #0.2;
    core_reset(20 * period_ns);
    ingress_abort = 1'b0;
    wait_core_access();
    check_reset_values();
    hold_ready_low(100, "after a core reset with RUN cleared");

    // holding register cleared by the core reset
    write_reg(KERNEL + 8 * 127 + 4, 32'hCAFEF00D, 1'b0);
    read_reg(KERNEL + 8 * 127, 32'h0, 1'b0);
    read_reg(KERNEL + 8 * 127 + 4, 32'hCAFEF00D, 1'b0);

    // kernel store kept through the core reset
    $display("tile with the kernel written before the core reset");
    program_case(1'b0);
    set_run(1'b1);
    play_tile(0);
    wait_output(60000);
    read_reg(TILES, 32'h1, 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
  endtask

  // back-pressure
  task automatic test_stalls();
    load_case("bright");
    start_up();
    program_case(1'b1);
    set_run(1'b1);
    gap_percent = 30;
    stall_percent = 45;
    $display("two tiles with %0d%% ingress gaps and %0d%% peak stalls", gap_percent, stall_percent);
    fork
      begin
        play_tile(0);
        play_tile(0);
      end
      begin
        wait (tiles_done == 1);
        stall_percent = 90;
        wait (peak_beats > PIXELS + 20);
        stall_percent = 10;
      end
    join
    wait_output(80000);
    read_reg(TILES, 32'h2, 1'b0);
  endtask

  // core reset in traffic
  task automatic reprogram_after_core_reset();
    ingress_abort = 1'b0;
    wait_core_access();
    check_reset_values();
    hold_ready_low(50, "after a core reset, before RUN is set");
    program_case(1'b0);
    set_run(1'b1);
  endtask

  // a write in flight when the core reset arrived is undone by the reset or never taken
  task automatic reprogram_after_interrupted_write(logic [31:0] scale_written);
    logic [31:0] rdata;
    bit error;
    ingress_abort = 1'b0;
    wait_core_access();
    read_reg(CTRL, 32'h0, 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);
    read_reg(RATIO, RATIO_RESET, 1'b0);
    read_reg(TILES, 32'h0, 1'b0);
    read_value(SCALE, rdata, error);
    if (error || rdata !== SCALE_RESET)
      fail($sformatf("SCALE after a core reset during its write of %08h: %08h, pslverr %0d", scale_written, rdata, error));
    $display("write in flight at the core reset: SCALE at its reset value after the reset");
    hold_ready_low(50, "after a core reset, before RUN is set");
    program_case(1'b0);
    set_run(1'b1);
  endtask

  task automatic test_core_reset();
    logic [31:0] rdata;
    bit error;
    bit taken;
    load_case("bright");
    start_up();
    program_case(1'b1);
    set_run(1'b1);

    // mid-ingress, with accesses during the reset
    $display("core reset in mid-ingress");
    fork
      play_tile(0);
    join_none
    wait (beats_accepted >= 1500);
    #(0.3 * period_ns);
    rst_core_n = 1'b0;
    core_reset_taken();
    repeat (6) @(posedge pclk);
    $display("APB accesses during the core reset");
    write_reg(RATIO, 32'h11, 1'b1);
    if (apb_waits != 2) fail($sformatf("access during core reset took %0d wait states, expected 2", apb_waits));
    read_reg(CTRL, 32'h0, 1'b1);
    if (apb_waits != 2) fail($sformatf("access during core reset took %0d wait states, expected 2", apb_waits));
    read_reg(KERNEL, 32'h0, 1'b1);
    repeat (3) @(posedge pclk);
    #3.1;
    rst_core_n = 1'b1;

    // access in the first pclk cycle after the core reset
    apb_access(1'b1, RATIO, 32'h33, rdata, error);
    taken = !error;
    $display("first access after the core reset: pslverr %0d", error);
    wait_core_access();
    read_reg(RATIO, taken ? 32'h33 : RATIO_RESET, 1'b0);
    write_reg(RATIO, RATIO_RESET, 1'b0);
    reprogram_after_core_reset();

    // mid-pass, with an access in flight
    $display("core reset in mid-pass with an access in flight");
    play_tile(0);
    repeat (3000) @(posedge clk_core);
    if (!awaiting_output || peak_beats != 0) fail("tile not in its passes when expected");
    fork
      write_reg(SCALE, 32'h1234, 1'b1);
      begin
        @(posedge apb_psel);
        #5.5;
        core_reset(4 * period_ns);
      end
    join
    reprogram_after_interrupted_write(32'h1234);

    // mid-peak-stream, with the peak queue full
    $display("core reset in mid-peak-stream with the peak queue full");
    stall_percent = 30;
    play_tile(0);
    wait (peak_beats >= 40);
    stall_percent = 100;
    repeat (20) @(posedge clk_core);
    @(negedge clk_core);
    #(0.1 * period_ns);
    if (pk_valid !== 1'b1) fail("peak stream not stalled when the core reset was asserted");
    rst_core_n = 1'b0;
    core_reset_taken();

    // first cycle after the reset
    $display("beat 0 offered and pk_ready high from the first cycle after the core reset");
    offer_tile_in_reset();
    repeat (6) @(negedge clk_core);
    #(0.3 * period_ns);
    release_core_with_beat_offered();
    reprogram_after_core_reset();

    // good tile
    $display("full tile after the core resets");
    wait_tile_in(20000);
    wait_output(60000);
    if (beats_accepted - beats_at_offer != BEATS)
      fail($sformatf("%0d beats accepted for the tile offered in reset, expected %0d", beats_accepted - beats_at_offer, BEATS));
    read_reg(TILES, 32'h1, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);
    if (tiles_done != 1) fail($sformatf("%0d tiles done, expected 1", tiles_done));
  endtask

  // APB reset in traffic
  task automatic apb_reset_check(logic [31:0] busy);
    @(posedge pclk);
    #(0.1 + $urandom_range(80) * 0.1);
    apb_reset(40.0 + $urandom_range(3) * 10.0);
    read_reg(STATUS, busy, 1'b0);
    read_reg(RATIO, case_ratio(), 1'b0);
    read_reg(SCALE, case_scale(), 1'b0);
    read_reg(CTRL, 32'h1, 1'b0);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit error;
    load_case("bright");
    start_up();
    program_case(1'b1);
    set_run(1'b1);

    // mid-access while idle
    $display("APB reset during an access");
    fork
      write_reg(ERROR, 32'h1, 1'b0);
      begin
        @(posedge apb_penable);
        #2.0;
        apb_reset(40.0);
      end
    join
    read_value(ERROR, rdata, error);
    if (error || rdata > 1) fail($sformatf("ERROR after an interrupted write: %08h, pslverr %0d", rdata, error));
    $display("interrupted write of ERROR took effect: %0d", rdata);
    fork
      write_reg(KERNEL + 8 * 127 + 4, 32'h600DF00D, 1'b0);
      begin
        @(posedge apb_penable);
        @(posedge pclk);
        #1.0;
        apb_reset(40.0);
      end
    join
    read_value(KERNEL + 8 * 127 + 4, rdata, error);
    if (error || (rdata !== 32'h600DF00D && rdata !== case_kernel_half(127, 1'b1)))
      fail($sformatf("kernel word after an interrupted write: %08h, pslverr %0d", rdata, error));
    write_reg(ERROR, 32'h0, 1'b0);

    // mid-traffic
    $display("APB resets during a tile");
    fork
      play_tile(0);
    join_none
    wait (beats_accepted >= 1000);
    apb_reset_check(32'h1);
    wait (awaiting_output);
    repeat (2000) @(posedge clk_core);
    fork
      read_reg(STATUS, 32'h1, 1'b0);
      begin
        @(posedge apb_penable);
        #1.0;
        apb_reset(200.0);
      end
    join
    read_reg(STATUS, 32'h1, 1'b0);
    stall_percent = 95;
    wait (peak_beats >= 64);
    apb_reset_check(32'h1);
    stall_percent = 0;
    wait_output(60000);
    read_reg(TILES, 32'h1, 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
  endtask

  // overlapping resets
  bit overlap_active = 1'b0;
  real core_low_since = 0.0;
  int overlap_checked = 0;

  always @(negedge rst_core_n) core_low_since = $realtime;


  // Every access that starts at least 4 pclk cycles into a core reset and ends
  // before its release must be refused without reaching the core, even the first
  // one after an APB reset. A read that the core takes after the reset must see
  // CTRL cleared and the kernel store kept.
  task automatic overlap_accesses(bit core_first);
    logic [31:0] rdata;
    logic [31:0] expected;
    bit error;
    bit core_down;
    bit after_reset;
    int expected_waits;
    for (int count = 0; overlap_active; count++) begin
      if (presetn !== 1'b1) wait (presetn === 1'b1);
      case (count % 3)
        0: apb_access(1'b1, ERROR, 32'h1, rdata, error);
        1: apb_access(1'b0, CTRL, 32'h0, rdata, error);
        default: apb_access(1'b0, KERNEL + 8 * (count % 64), 32'h0, rdata, error);
      endcase
      if (apb_aborted) continue;
      expected_waits = access_start_edges == 0 ? 3 : 2;
      core_down = rst_core_n === 1'b0 && access_start_ns >= core_low_since + 40.0;
      after_reset = rst_core_n === 1'b1 && access_start_ns >= core_low_since + 40.0;
      expected = count % 3 == 1 ? 32'h0 : case_kernel_half(count % 64, 1'b0);

      // in flight at the core reset
      if (count == 0 && core_first && error !== 1'b1)
        fail("access in flight at the core reset completed without PSLVERR");

      // refused inside the core reset
      if (core_down) begin
        overlap_checked++;
        if (error !== 1'b1 || rdata !== 32'h0 || apb_waits != expected_waits)
          fail($sformatf("access started at %0.3f ns in a core reset: pslverr %0d, data %08h, %0d wait states, expected 1, 0 and %0d",
                         access_start_ns, error, rdata, apb_waits, expected_waits));
      end

      // taken after the core reset
      if (after_reset && count % 3 != 0 && !error && rdata !== expected)
        fail($sformatf("read %03h after overlapping resets: got %08h, expected %08h", apb_paddr, rdata, expected));
    end
  endtask

  // assert one reset, then the other, and release them staggered or nested
  task automatic overlap_resets(bit core_first, bit nested);
    bit core_last = core_first == nested;
    real lead_ns = core_first ? 100.0 + $urandom_range(100) : 5.0 + $urandom_range(100);
    real overlap_ns = 60.0 + $urandom_range(60);
    real tail_ns = core_last ? 60.0 + $urandom_range(140) : 5.0 + $urandom_range(60);
    $display("  %s reset first, lead %0.0f ns, overlap %0.0f ns, tail %0.0f ns, %s",
             core_first ? "core" : "APB", lead_ns, overlap_ns, tail_ns, nested ? "nested" : "staggered");
    overlap_active = 1'b1;
    fork
      overlap_accesses(core_first);
      begin
        @(posedge apb_penable);
        #(1.0 + $urandom_range(80) * 0.1);
        if (core_first) begin
          rst_core_n = 1'b0;
          core_reset_taken();
        end else begin
          presetn = 1'b0;
        end
        #(lead_ns);
        if (core_first) begin
          presetn = 1'b0;
        end else begin
          rst_core_n = 1'b0;
          core_reset_taken();
        end
        offer_tile_in_reset();
        #(overlap_ns);

        // release the first of the two, then the other
        if (core_last) release_apb();
        else release_core();
        #(tail_ns);
        if (core_last) release_core();
        else release_apb();
        repeat (8) @(posedge pclk);
        overlap_active = 1'b0;
      end
    join
  endtask

  // release presetn just before a falling edge of pclk, so the next access
  // starts in the first pclk cycle
  task automatic release_apb();
    @(posedge pclk);
    #4.7;
    presetn = 1'b1;
  endtask

  task automatic release_core();
    @(negedge clk_core);
    #(0.3 * period_ns);
    release_core_with_beat_offered();
  endtask

  // check the core registers after a round, then let the offered tile run
  task automatic overlap_recover();
    logic [31:0] rdata;
    bit error;
    wait_core_access();
    read_reg(CTRL, 32'h0, 1'b0);
    read_reg(STATUS, 32'h0, 1'b0);
    read_reg(RATIO, RATIO_RESET, 1'b0);
    read_reg(SCALE, SCALE_RESET, 1'b0);
    read_reg(TILES, 32'h0, 1'b0);
    read_value(ERROR, rdata, error);
    if (error || rdata > 1) fail($sformatf("ERROR after overlapping resets: %08h, pslverr %0d", rdata, error));
    write_reg(ERROR, 32'h0, 1'b0);
    write_reg(KERNEL + 8 * 127 + 4, 32'h0BADCAFE, 1'b0);
    read_reg(KERNEL + 8 * 127, 32'h0, 1'b0);
    hold_ready_low(50, "after overlapping resets, before RUN is set");
    program_case(1'b0);
    set_run(1'b1);
  endtask

  task automatic test_reset_overlap();
    int target;
    load_case("bright");
    start_up();
    program_case(1'b1);
    set_run(1'b1);
    fork
      play_tile(0);
    join_none

    // core first, mid-ingress
    $display("overlapping resets in mid-ingress");
    target = 300 + $urandom_range(3000);
    wait (beats_accepted >= target);
    overlap_resets(1'b1, 1'b0);
    overlap_recover();

    // APB first, mid-pass
    $display("overlapping resets in mid-pass");
    wait_tile_in(20000);
    repeat (1000 + $urandom_range(20000)) @(posedge clk_core);
    overlap_resets(1'b0, 1'b0);
    overlap_recover();

    // core first, nested, peak queue full
    $display("overlapping resets in mid-peak-stream with the peak queue full");
    wait_tile_in(20000);
    target = $urandom_range(100);
    wait (peak_beats >= target);
    stall_percent = 100;
    repeat (20) @(posedge clk_core);
    overlap_resets(1'b1, 1'b1);
    overlap_recover();

    // APB first, nested, mid-ingress
    $display("overlapping resets in mid-ingress, core reset inside the APB reset");
    target = beats_at_offer + 100 + $urandom_range(3000);
    wait (beats_accepted >= target);
    overlap_resets(1'b0, 1'b1);
    overlap_recover();

    // good tile
    $display("full tile after the overlapping resets");
    wait_tile_in(20000);
    wait_output(60000);
    if (beats_accepted - beats_at_offer != BEATS)
      fail($sformatf("%0d beats accepted for the tile offered in reset, expected %0d", beats_accepted - beats_at_offer, BEATS));
    read_reg(TILES, 32'h1, 1'b0);
    read_reg(ERROR, 32'h0, 1'b0);
    if (tiles_done != 1) fail($sformatf("%0d tiles done, expected 1", tiles_done));
    $display("%0d accesses checked inside a core reset", overlap_checked);
    if (overlap_checked < 4) fail($sformatf("only %0d accesses fell inside a core reset", overlap_checked));
  endtask

  // minimum-length resets swept over an APB transfer
  int transfer_start_cycle = 0;

  task automatic sweep_traffic(bit with_ingress);
    logic [31:0] rdata;
    bit error;
    for (int i = 0; i < 3; i++) begin
      case ($urandom_range(3))
        0: write_reg(KERNEL + 8 * (25 + $urandom_range(6)) + 4 * $urandom_range(1), $urandom(), 1'b0);
        1: read_value(KERNEL + 8 * $urandom_range(127), rdata, error);
        2: write_reg(RATIO, $urandom_range(255), 1'b0);
        default: read_value(STATUS, rdata, error);
      endcase
    end
    write_reg(ERROR, 32'h1, 1'b0);
    if (with_ingress) begin
      set_run(1'b1);
      fork
        play(0, 100 + $urandom_range(900));
      join_none
      repeat (50) @(posedge clk_core);
    end
  endtask

  task automatic sweep_write(int delay, bit core_alone, bit pclk_alone);
    fork
      begin
        logic [31:0] rdata;
        bit error;
        apb_access(1'b1, SCALE, 32'h1357, rdata, error);
      end
      begin
        @(posedge apb_psel);
        if (core_alone) begin
          repeat (delay) @(posedge clk_core);
          #(0.3 * period_ns);
          core_reset(4 * period_ns);
        end else begin
          repeat (delay / 2) @(posedge pclk);
          #(delay % 2 ? 7.5 : 2.5);
          if (pclk_alone) begin
            apb_reset(40.0);
          end else begin
            reset_both(40.0);
          end
        end
      end
    join
  endtask

  task automatic test_reset_sweep();
    logic [31:0] rdata;
    bit error;
    int ratio;
    int core_span;
    int apb_span;
    load_case("bright");
    start_up();
    program_case(1'b1);

    // measure one transfer, from psel to its last pclk cycle
    read_reg(RATIO, case_ratio(), 1'b0);
    apb_span = 2 * (apb_waits + 3);
    core_span = $rtoi((apb_waits + 3) * 10.0 / period_ns) + 2;
    $display("a register access takes %0d wait states, so the sweep covers %0d clk_core cycles and %0d half pclk cycles",
             apb_waits, core_span, apb_span);

    // core reset alone
    $display("rst_core_n alone for 4 clk_core cycles, every clk_core cycle of a transfer");
    for (int delay = 0; delay < core_span; delay++) begin
      sweep_traffic(delay % 4 == 0);
      sweep_write(delay, 1'b1, 1'b0);
      apb_access(1'b1, ERROR, 32'h1, rdata, error);
      ingress_abort = 1'b0;
      wait_core_access();
      read_reg(ERROR, {31'd0, !error}, 1'b0);
      read_reg(CTRL, 32'h0, 1'b0);
      read_reg(RATIO, RATIO_RESET, 1'b0);
      read_value(SCALE, rdata, error);
      if (error || rdata !== SCALE_RESET)
        fail($sformatf("SCALE after a core reset at offset %0d: %08h, pslverr %0d", delay, rdata, error));
      read_reg(TILES, 32'h0, 1'b0);
      read_reg(STATUS, 32'h0, 1'b0);
      if (in_ready !== 1'b0) fail("in_ready high after a core reset");
      write_reg(ERROR, 32'h0, 1'b0);
    end
    $display("  %0d offsets done", core_span);

    // APB reset alone
    $display("presetn alone for 4 pclk cycles, every half pclk cycle of a transfer");
    write_reg(SCALE, 32'h2468, 1'b0);
    for (int delay = 0; delay < apb_span; delay++) begin
      sweep_traffic(1'b0);
      read_value(RATIO, rdata, error);
      ratio = rdata;
      write_reg(SCALE, 32'h2468, 1'b0);
      sweep_write(delay, 1'b0, 1'b1);
      read_reg(ERROR, 32'h1, 1'b0);
      read_reg(RATIO, ratio, 1'b0);
      read_value(SCALE, rdata, error);
      if (error || (rdata !== 32'h2468 && rdata !== 32'h1357))
        fail($sformatf("SCALE after an APB reset at offset %0d: %08h, pslverr %0d", delay, rdata, error));
    end
    $display("  %0d offsets done", apb_span);

    // both resets
    $display("both resets together for 4 pclk cycles, every half pclk cycle of a transfer");
    for (int delay = 0; delay < apb_span; delay++) begin
      sweep_traffic(delay % 2 == 0);
      set_run(1'b1);
      sweep_write(delay, 1'b0, 1'b0);
      ingress_abort = 1'b0;
      apb_access(1'b0, RATIO, 32'h0, rdata, error);
      if (!error && rdata !== RATIO_RESET) fail($sformatf("first read after both resets: RATIO %08h", rdata));
      wait_core_access();
      check_reset_values();
      if (in_ready !== 1'b0) fail("in_ready high after both resets");
    end
    $display("  %0d offsets done", apb_span);
  endtask

  // main sequence
  initial begin
    #0.01;
    case (test_name)
      "workload": watchdog_ns = 400000.0;
      "reset_sweep": watchdog_ns = 800000.0;
      default: watchdog_ns = 600000.0;
    endcase
    watchdog_ns = watchdog_ns * (period_ns > 1.0 ? period_ns : 1.0);
    $display("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "directed": test_directed();
      "framing": test_framing();
      "registers": test_registers();
      "stalls": test_stalls();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "reset_overlap": test_reset_overlap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (50) @(posedge clk_core);
    if (expected_q.size() != 0) fail($sformatf("%0d peak beats never arrived", expected_q.size()));
    $display("test %s done: %0d tiles, %0d peak beats, %0d errors", test_name, tiles_done, peak_beats, errors);
    finish_bench();
  end

endmodule
