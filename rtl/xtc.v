// Illkirch-XTC crosstalk canceller
module xtc #(
  parameter KERNEL_TAPS = 5
) (
  input         clk_core,
  input         rst_core_n,
  input         pclk,
  input         presetn,
  input         in_valid,
  output        in_ready,
  input  [63:0] in_data,
  input         in_last,
  output        pk_valid,
  input         pk_ready,
  output [63:0] pk_data,
  input         apb_psel,
  input         apb_penable,
  input         apb_pwrite,
  input  [11:0] apb_paddr,
  input  [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output        apb_pready,
  output        apb_pslverr,
  input         scan_en,
  input         scan_mode,
  input  [7:0]  scan_in,
  output [7:0]  scan_out
);

  localparam TAPS = KERNEL_TAPS;

  wire        core_reset_n;
  wire        apb_reset_n;
  wire        reset_seen;
  wire        reset_taken;
  wire        clk_process;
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
  wire        busy;
  wire        process_enable;
  wire        frame_error;
  wire        tile_done;
  wire        tile_received;
  wire        kernel_request;
  wire        kernel_write;
  wire [6:0]  kernel_access_address;
  wire [63:0] kernel_wdata;
  wire        kernel_rvalid;
  wire [63:0] kernel_rdata;
  wire        kernel_pending;
  wire        beat_valid;
  wire [6:0]  beat_pixel;
  wire [4:0]  beat_word;
  wire [63:0] beat_data;
  wire        output_start;
  wire        select_start;
  wire [6:0]  select_victim;
  wire        select_ready;
  wire        select_valid;
  wire [3:0]  select_present;
  wire [27:0] select_pixels;
  wire [19:0] select_offsets;
  wire        select_take;
  wire        entry_valid;
  wire        entry_pass;
  wire [6:0]  entry_pixel;
  wire [63:0] entry_data;
  wire        stall;
  wire        token_valid;
  wire        aggressor_valid;
  wire [6:0]  aggressor_pixel;
  wire [6:0]  kernel_address;
  wire [1:0]  token_slot;
  wire [4:0]  token_word;
  wire [6:0]  victim_pixel;
  wire        lane_valid;
  wire        lane_present;
  wire        lane_first;
  wire        lane_last;
  wire [7:0]  lane_scale;
  wire        write_valid;
  wire [6:0]  write_pixel;
  wire [4:0]  write_word;
  wire [63:0] write_data;
  wire [16*(TAPS+3)-1:0] window;
  wire [63:0] victim_word;
  wire [8*TAPS-1:0] taps;
  wire        out_read;
  wire [6:0]  out_pixel;
  wire [63:0] out_data;

  assign scan_out = 8'd0;

  // Synchronize the resets
  xtc_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .reset_in_n  (rst_core_n),
    .scan_mode   (scan_mode),
    .reset_out_n (core_reset_n)
  );

  xtc_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .reset_in_n  (presetn),
    .scan_mode   (scan_mode),
    .reset_out_n (apb_reset_n)
  );

  // Gate the processing clock
  // The gate stays open through a reset, so that every gated register sees it.
  xtc_icg #(.ROOT(1)) u_gate_process (
    .clk         (clk_core),
    .enable      (process_enable || kernel_pending || !core_reset_n),
    .test_enable (scan_en),
    .gated_clk   (clk_process)
  );

  // Registers and their APB port
  xtc_apb u_apb (
    .pclk               (pclk),
    .rst_n              (apb_reset_n),
    .core_reset_n_async (core_reset_n),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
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
    .rst_n           (core_reset_n),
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
    .kernel_address  (kernel_access_address),
    .kernel_wdata    (kernel_wdata),
    .kernel_rvalid   (kernel_rvalid),
    .kernel_rdata    (kernel_rdata),
    .kernel_pending  (kernel_pending),
    .reset_seen      (reset_seen),
    .reset_taken     (reset_taken)
  );

  // Ports on the free-running clock
  xtc_ingress u_ingress (
    .clk            (clk_core),
    .rst_n          (core_reset_n),
    .run            (run),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .tile_done      (tile_done),
    .busy           (busy),
    .process_enable (process_enable),
    .frame_error    (frame_error),
    .tile_received  (tile_received),
    .beat_valid     (beat_valid),
    .beat_pixel     (beat_pixel),
    .beat_word      (beat_word),
    .beat_data      (beat_data)
  );

  xtc_peak_out u_peak_out (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .start      (output_start),
    .read       (out_read),
    .read_pixel (out_pixel),
    .read_data  (out_data),
    .pk_valid   (pk_valid),
    .pk_ready   (pk_ready),
    .pk_data    (pk_data),
    .tile_done  (tile_done)
  );

  // Sequence the passes
  xtc_seq u_seq (
    .clk             (clk_process),
    .rst_n           (core_reset_n),
    .scale_pass1     (scale_pass1),
    .scale_pass2     (scale_pass2),
    .tile_received   (tile_received),
    .tile_done       (tile_done),
    .output_start    (output_start),
    .select_start    (select_start),
    .select_victim   (select_victim),
    .select_ready    (select_ready),
    .select_valid    (select_valid),
    .select_present  (select_present),
    .select_pixels   (select_pixels),
    .select_offsets  (select_offsets),
    .select_take     (select_take),
    .entry_written   (entry_valid && entry_pass),
    .stall           (stall),
    .token_valid     (token_valid),
    .aggressor_valid (aggressor_valid),
    .aggressor_pixel (aggressor_pixel),
    .kernel_address  (kernel_address),
    .token_slot      (token_slot),
    .token_word      (token_word),
    .victim_pixel    (victim_pixel),
    .lane_valid      (lane_valid),
    .lane_present    (lane_present),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_scale      (lane_scale),
    .write_valid     (write_valid),
    .write_pixel     (write_pixel),
    .write_word      (write_word)
  );

  xtc_select u_select (
    .clk            (clk_process),
    .rst_n          (core_reset_n),
    .ratio          (ratio),
    .start          (select_start),
    .victim         (select_victim),
    .ready          (select_ready),
    .result_valid   (select_valid),
    .result_present (select_present),
    .result_pixels  (select_pixels),
    .result_offsets (select_offsets),
    .result_take    (select_take),
    .entry_valid    (entry_valid),
    .entry_pixel    (entry_pixel),
    .entry_data     (entry_data),
    .out_read       (out_read),
    .out_pixel      (out_pixel),
    .out_data       (out_data)
  );

  // Merge ingress beats and write-backs into one store stream
  // The two never meet: ingress is closed while a tile is processed.
  wire        store_valid = beat_valid || write_valid;
  wire [6:0]  store_pixel = beat_valid ? beat_pixel : write_pixel;
  wire [4:0]  store_word  = beat_valid ? beat_word : write_word;
  wire [63:0] store_data  = beat_valid ? beat_data : write_data;

  xtc_xbar #(.TAPS(TAPS)) u_xbar (
    .clk             (clk_process),
    .rst_n           (core_reset_n),
    .token_valid     (token_valid),
    .aggressor_valid (aggressor_valid),
    .aggressor_pixel (aggressor_pixel),
    .token_slot      (token_slot),
    .token_word      (token_word),
    .victim_pixel    (victim_pixel),
    .stall           (stall),
    .write_valid     (store_valid),
    .write_pixel     (store_pixel),
    .write_word      (store_word),
    .write_data      (store_data),
    .window          (window),
    .victim_word     (victim_word)
  );

  xtc_kernel #(.TAPS(TAPS)) u_kernel (
    .clk            (clk_process),
    .rst_n          (core_reset_n),
    .fetch_valid    (aggressor_valid && !stall),
    .fetch_address  (kernel_address),
    .taps           (taps),
    .access_request (kernel_request),
    .access_write   (kernel_write),
    .access_address (kernel_access_address),
    .access_wdata   (kernel_wdata),
    .access_rvalid  (kernel_rvalid),
    .access_rdata   (kernel_rdata)
  );

  // Four bin lanes
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      xtc_lane #(.TAPS(TAPS)) u_lane (
        .clk           (clk_process),
        .token_valid   (lane_valid),
        .token_present (lane_present),
        .token_first   (lane_first),
        .token_last    (lane_last),
        .samples       (window[16*lane +: 16*TAPS]),
        .taps          (taps),
        .victim        (victim_word[16*lane +: 16]),
        .scale_next    (lane_scale),
        .result        (write_data[16*lane +: 16])
      );
    end
  endgenerate

  xtc_refind u_refind (
    .clk         (clk_process),
    .rst_n       (core_reset_n),
    .word_valid  (store_valid),
    .word_pass   (!beat_valid),
    .word_pixel  (store_pixel),
    .word_index  (store_word),
    .word_data   (store_data),
    .entry_valid (entry_valid),
    .entry_pass  (entry_pass),
    .entry_pixel (entry_pixel),
    .entry_data  (entry_data)
  );

endmodule
