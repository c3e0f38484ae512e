// APB slave
module xtc_apb (
  input             pclk,
  input             rst_n,
  input             core_reset_n_async,
  input             apb_psel,
  input             apb_penable,
  input             apb_pwrite,
  input      [11:0] apb_paddr,
  input      [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output            apb_pready,
  output reg        apb_pslverr,
  output reg        request,
  output reg        request_write,
  output reg [11:0] request_address,
  output reg [31:0] request_wdata,
  input             acknowledge,
  input      [31:0] response_rdata,
  input             response_error,
  output reg        reset_seen,
  input             reset_taken
);

  localparam IDLE = 2'd0;
  localparam HOLD = 2'd1;
  localparam WAIT = 2'd2;

  reg  [1:0] state;
  reg        ready;
  reg  [1:0] core_ready;
  wire       core_flag_n;
  wire       acknowledge_sync;
  wire       reset_taken_sync;

  // Core reset flag
  xtc_reset_sync u_core_flag_sync (
    .clk         (pclk),
    .reset_in_n  (core_reset_n_async),
    .scan_mode   (1'b0),
    .reset_out_n (core_flag_n)
  );

  // The flag falls asynchronously, so two more flops retime it before any
  // logic of the slave reads it.
  always @(posedge pclk)
    core_ready <= {core_ready[0], core_flag_n};

  wire core_in_reset = !core_ready[1];

  // Synchronize the acknowledge
  xtc_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Tell the core side that a core reset was seen
  // The flag rises when the slave sees a core reset and falls once the core
  // side has answered it after leaving the reset. Until then no request is
  // raised, so the core side takes no access that began before the slave saw
  // the reset. The flag has no APB reset, so that an APB reset cannot cut
  // this exchange; the core-reset flag sets it from power-up.
  xtc_sync u_reset_taken_sync (
    .clk      (pclk),
    .data_in  (reset_taken),
    .data_out (reset_taken_sync)
  );

  always @(posedge pclk) begin
    if (core_in_reset)
      reset_seen <= 1'b1;
    else if (reset_taken_sync)
      reset_seen <= 1'b0;
  end

  // Decode the steps. Every access passes HOLD, which waits for the
  // acknowledge of the previous access to fall. A request dropped by a reset
  // can still be acknowledged for a few clk_core cycles, and at the specified
  // clock ratio that ends before the next access reaches HOLD.
  wire start  = state == IDLE && !ready && apb_psel && apb_penable;
  wire raise  = state == HOLD && !core_in_reset && !reset_seen && !reset_taken_sync &&
                !acknowledge_sync;
  wire refuse = state == HOLD && core_in_reset;
  wire answer = state == WAIT && (core_in_reset || acknowledge_sync);
  wire failed = core_in_reset || response_error;

  // Sequence the access
  always @(posedge pclk) begin
    if (!rst_n) begin
      state       <= IDLE;
      ready       <= 1'b0;
      apb_pslverr <= 1'b0;
      request     <= 1'b0;
    end else begin
      if (start)
        state <= HOLD;

      if (raise) begin
        state   <= WAIT;
        request <= 1'b1;
      end

      if (refuse || answer) begin
        state       <= IDLE;
        ready       <= 1'b1;
        apb_pslverr <= failed;
        request     <= 1'b0;
      end

      if (ready) begin
        ready       <= 1'b0;
        apb_pslverr <= 1'b0;
      end
    end
  end

  // Hold the payload while the request is up
  always @(posedge pclk) begin
    if (raise) begin
      request_write   <= apb_pwrite;
      request_address <= apb_paddr;
      request_wdata   <= apb_pwdata;
    end

    if (refuse || answer)
      apb_prdata <= failed ? 32'd0 : response_rdata;
  end

  // Drop ready at once in reset
  assign apb_pready = ready && rst_n;

endmodule
