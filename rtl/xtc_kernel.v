// Kernel store and tap fetch
module xtc_kernel #(
  parameter TAPS = 4
) (
  input                     clk,
  input                     rst_n,
  input                     fetch_valid,
  input      [6:0]          fetch_address,
  output reg [8*TAPS-1:0]   taps,
  input                     access_request,
  input                     access_write,
  input      [6:0]          access_address,
  input      [63:0]         access_wdata,
  output reg                access_rvalid,
  output reg [63:0]         access_rdata
);

  reg         store_enable;
  reg         store_write;
  reg  [6:0]  store_address;
  reg  [63:0] store_wdata;
  reg  [1:0]  fetch_pipe;
  reg  [1:0]  access_pipe;
  reg         access_read;
  reg         taps_valid;
  reg  [8*TAPS-1:0] taps_early;
  wire [63:0] read_data;

  // Register the store pins, register accesses first
  always @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write  <= 1'b0;
    end else begin
      store_enable <= access_request || fetch_valid;
      store_write  <= access_request && access_write;
    end
  end

  always @(posedge clk) begin
    if (access_request || fetch_valid)
      store_address <= access_request ? access_address : fetch_address;
    if (access_request && access_write)
      store_wdata <= access_wdata;
  end

  xtc_sram_128x64 u_kernel_store (
    .clk          (clk),
    .enable       (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_wdata),
    .read_data    (read_data)
  );

  // Track both kinds of access to the read data
  always @(posedge clk) begin
    if (!rst_n) begin
      fetch_pipe    <= 2'd0;
      access_pipe   <= 2'd0;
      access_rvalid <= 1'b0;
    end else begin
      fetch_pipe    <= {fetch_pipe[0], fetch_valid && !access_request};
      access_pipe   <= {access_pipe[0], access_request};
      access_rvalid <= access_pipe[1];
    end
  end

  always @(posedge clk) begin
    if (access_request)
      access_read <= !access_write;
  end

  // Return register reads
  always @(posedge clk) begin
    if (access_pipe[1])
      access_rdata <= access_read ? read_data : 64'd0;
  end

  // Stage the taps for the lanes
  always @(posedge clk) begin
    if (fetch_pipe[1])
      taps_early <= read_data[8*TAPS-1:0];
    if (taps_valid)
      taps <= taps_early;
  end

  always @(posedge clk) begin
    if (!rst_n)
      taps_valid <= 1'b0;
    else
      taps_valid <= fetch_pipe[1];
  end

endmodule
