// Configuration and status registers
module xtc_regs (
  input             clk,
  input             rst_n,
  input             request,
  input             request_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input      [11:0] request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input      [31:0] request_wdata,
  output reg        acknowledge,
  output reg [31:0] response_rdata,
  output reg        response_error,
  output reg        run,
  output reg [7:0]  ratio,
  output reg [7:0]  scale_pass1,
  output reg [7:0]  scale_pass2,
  input             busy,
  input             frame_error,
  input             tile_done,
  output            kernel_request,
  output            kernel_write,
  output     [6:0]  kernel_address,
  output     [63:0] kernel_wdata,
  input             kernel_rvalid,
  input      [63:0] kernel_rdata,
  output reg        kernel_pending,
  input             reset_seen,
  output reg        reset_taken
);

  localparam IDLE  = 2'd0;
  localparam TAKE  = 2'd1;
  localparam STORE = 2'd2;

  localparam CTRL   = 10'h000;
  localparam STATUS = 10'h001;
  localparam ERROR  = 10'h002;
  localparam RATIO  = 10'h003;
  localparam SCALE  = 10'h004;
  localparam TILES  = 10'h005;

  reg  [1:0]  state;
  reg         frame;
  reg  [15:0] tiles;
  reg  [15:0] tiles_next;
  reg  [31:0] holding;
  reg  [31:0] read_data;
  reg         error;
  wire        request_sync;
  wire        reset_seen_sync;
  reg         gate_open;

  // Synchronize the request
  xtc_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Answer the APB side's sight of a core reset
  // After a core reset the gate is shut. It opens only once the APB side has
  // shown that it saw a core reset (reset_seen high), has been answered
  // (reset_taken high), and has dropped its flag with the request low. A
  // request that the APB side raised before it saw the reset has fallen by
  // then, so it is never taken.
  xtc_sync u_reset_seen_sync (
    .clk      (clk),
    .data_in  (reset_seen),
    .data_out (reset_seen_sync)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_taken <= 1'b0;
      gate_open   <= 1'b0;
    end else if (reset_seen_sync) begin
      reset_taken <= 1'b1;
      gate_open   <= 1'b0;
    end else if (reset_taken && !request_sync) begin
      reset_taken <= 1'b0;
      gate_open   <= 1'b1;
    end
  end

  // Decode the address, ignoring bits [1:0]
  wire [9:0] word       = request_address[11:2];
  wire       in_store   = request_address[11:10] == 2'b01;
  wire       store_high = request_address[2];

  always @(*) begin
    read_data = 32'd0;
    error     = 1'b0;
    case (word)
      CTRL:    read_data = {31'd0, run};
      STATUS:  begin
                 read_data = {31'd0, busy};
                 error     = request_write;
               end
      ERROR:   read_data = {31'd0, frame};
      RATIO:   begin
                 read_data = {24'd0, ratio};
                 error     = request_write && busy;
               end
      SCALE:   begin
                 read_data = {16'd0, scale_pass2, scale_pass1};
                 error     = request_write && busy;
               end
      TILES:   begin
                 read_data = {16'd0, tiles};
                 error     = request_write;
               end
      default: error = !in_store || busy;
    endcase
  end

  // Decide the access in TAKE
  wire take     = state == TAKE;
  wire write_ok = take && request_write && !error;

  // Kernel store accesses other than a low-half write go to the store.
  // The request is combinational so that it is issued only in a cycle in
  // which BUSY is 0.
  assign kernel_request = take && in_store && !busy && (store_high || !request_write);
  assign kernel_write   = request_write;
  assign kernel_address = request_address[9:3];
  assign kernel_wdata   = {request_wdata, holding};

  // Sequence the handshake
  always @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      acknowledge    <= 1'b0;
      kernel_pending <= 1'b0;
    end else begin
      case (state)
        IDLE:
          if (acknowledge) begin
            if (!request_sync)
              acknowledge <= 1'b0;
          end else if (request_sync && gate_open && !reset_seen_sync) begin
            state          <= TAKE;
            kernel_pending <= in_store;
          end
        TAKE:
          if (kernel_request) begin
            state <= STORE;
          end else begin
            state          <= IDLE;
            acknowledge    <= 1'b1;
            kernel_pending <= 1'b0;
          end
        default:
          if (kernel_rvalid) begin
            state          <= IDLE;
            acknowledge    <= 1'b1;
            kernel_pending <= 1'b0;
          end
      endcase
    end
  end

  // Load the response
  always @(posedge clk) begin
    if (take && !kernel_request) begin
      response_rdata <= error ? 32'd0 : read_data;
      response_error <= error;
    end

    if (state == STORE && kernel_rvalid) begin
      response_rdata <= request_write ? 32'd0 :
                        store_high ? kernel_rdata[63:32] : kernel_rdata[31:0];
      response_error <= 1'b0;
    end
  end

  // Count completed tiles
  // The increment is prepared a cycle ahead, because tile_done follows
  // pk_ready and may only select it.
  always @(posedge clk)
    tiles_next <= tiles + 16'd1;

  // Write the registers
  always @(posedge clk) begin
    if (!rst_n) begin
      run         <= 1'b0;
      frame       <= 1'b0;
      ratio       <= 8'h20;
      scale_pass1 <= 8'h40;
      scale_pass2 <= 8'h40;
      tiles       <= 16'd0;
      holding     <= 32'd0;
    end else begin
      if (write_ok && word == CTRL)
        run <= request_wdata[0];

      // Let a framing error win over a write in the same cycle
      if (frame_error)
        frame <= 1'b1;
      else if (write_ok && word == ERROR)
        frame <= request_wdata[0];

      if (write_ok && word == RATIO)
        ratio <= request_wdata[7:0];

      if (write_ok && word == SCALE) begin
        scale_pass1 <= request_wdata[7:0];
        scale_pass2 <= request_wdata[15:8];
      end

      if (tile_done)
        tiles <= tiles_next;

      if (write_ok && in_store && !store_high)
        holding <= request_wdata;
    end
  end

endmodule
