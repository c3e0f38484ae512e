// Histogram banks and crossbar
module xtc_xbar #(
  parameter TAPS = 4
) (
  input                          clk,
  input                          rst_n,
  input                          token_valid,
  input                          aggressor_valid,
  input      [6:0]               aggressor_pixel,
  input      [1:0]               token_slot,
  input      [4:0]               token_word,
  input      [6:0]               victim_pixel,
  input                          stall,
  input                          write_valid,
  input      [6:0]               write_pixel,
  input      [4:0]               write_word,
  input      [63:0]              write_data,
  output reg [16*(TAPS+3)-1:0]   window,
  output reg [63:0]              victim_word
);

  localparam HISTORY = 16 * (TAPS - 1);

  // Map pixels to banks: bank {y[1:0], x[1:0]}, address {y[2], x[3:2], word}
  wire       victim_valid     = token_valid && token_slot == 2'd3;
  wire [3:0] aggressor_bank   = {aggressor_pixel[5:4], aggressor_pixel[1:0]};
  wire [3:0] victim_bank      = {victim_pixel[5:4], victim_pixel[1:0]};
  wire [3:0] write_bank       = {write_pixel[5:4], write_pixel[1:0]};
  wire [7:0] aggressor_address = {aggressor_pixel[6], aggressor_pixel[3:2], token_word};
  wire [7:0] victim_address   = {victim_pixel[6], victim_pixel[3:2], token_word};
  wire [7:0] write_address    = {write_pixel[6], write_pixel[3:2], write_word};

  // Hold the reads of a token that meets a write-back in its bank
  // The write-back has a fixed latency, so it always wins and the issue waits.
  wire aggressor_grant = aggressor_valid && !stall;
  wire victim_grant    = victim_valid && !stall;

  wire [64*16-1:0] bank_data;

  genvar bank;
  generate
    for (bank = 0; bank < 16; bank = bank + 1) begin : g_bank
      wire       write_here     = write_valid && write_bank == bank;
      wire       aggressor_here = aggressor_grant && aggressor_bank == bank;
      wire       victim_here    = victim_grant && victim_bank == bank;
      reg        enable;
      reg        write_enable;
      reg [7:0]  address;
      reg [63:0] wdata;

      // Register the pins beside the bank
      always @(posedge clk) begin
        if (!rst_n) begin
          enable       <= 1'b0;
          write_enable <= 1'b0;
        end else begin
          enable       <= write_here || aggressor_here || victim_here;
          write_enable <= write_here;
        end
      end

      always @(posedge clk) begin
        if (write_here || aggressor_here || victim_here)
          address <= write_here ? write_address : aggressor_here ? aggressor_address : victim_address;
        if (write_here)
          wdata <= write_data;
      end

      xtc_sram_256x64 u_bank (
        .clk          (clk),
        .enable       (enable),
        .write_enable (write_enable),
        .address      (address),
        .write_data   (wdata),
        .read_data    (bank_data[64*bank +: 64])
      );
    end
  endgenerate

  // Follow both reads to their data
  reg [2:0] aggressor_pipe;
  reg [2:0] victim_pipe;
  reg [3:0] aggressor_bank1;
  reg [3:0] aggressor_bank2;
  reg [3:0] aggressor_bank3;
  reg [3:0] victim_bank1;
  reg [3:0] victim_bank2;
  reg [3:0] victim_bank3;
  reg [2:0] slot1;
  reg [2:0] slot2;
  reg [2:0] slot3;

  always @(posedge clk) begin
    if (!rst_n) begin
      aggressor_pipe <= 3'd0;
      victim_pipe    <= 3'd0;
    end else begin
      aggressor_pipe <= {aggressor_pipe[1:0], aggressor_grant};
      victim_pipe    <= {victim_pipe[1:0], victim_grant};
    end
  end

  // Delay the bank, slot and word-0 tags
  always @(posedge clk) begin
    aggressor_bank1 <= aggressor_bank;
    aggressor_bank2 <= aggressor_bank1;
    aggressor_bank3 <= aggressor_bank2;
    victim_bank1    <= victim_bank;
    victim_bank2    <= victim_bank1;
    victim_bank3    <= victim_bank2;
    slot1           <= {token_word == 5'd0, token_slot};
    slot2           <= slot1;
    slot3           <= slot2;
  end

  // Select within each group of four banks
  reg  [255:0] aggressor_group;
  reg  [255:0] victim_group;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      wire [255:0] group_data = bank_data[256*group +: 256];

      always @(posedge clk) begin
        if (aggressor_pipe[1] && aggressor_bank2[3:2] == group)
          aggressor_group[64*group +: 64] <= group_data[64*aggressor_bank2[1:0] +: 64];
        if (victim_pipe[1] && victim_bank2[3:2] == group)
          victim_group[64*group +: 64] <= group_data[64*victim_bank2[1:0] +: 64];
      end
    end
  endgenerate

  // Select the group and join the aggressor's previous word
  // Bins before word 0 count as zero, so word 0 ignores the history.
  wire [63:0]         aggressor_word = aggressor_group[64*aggressor_bank3[3:2] +: 64];
  wire [4*HISTORY-1:0] history;
  wire [HISTORY-1:0]   earlier = slot3[2] ? {HISTORY{1'b0}} : history[HISTORY*slot3[1:0] +: HISTORY];

  // Keep each slot's previous word in its own register
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_history
      reg [HISTORY-1:0] previous;

      always @(posedge clk) begin
        if (aggressor_pipe[2] && slot3[1:0] == slot)
          previous <= aggressor_word[63:64-HISTORY];
      end

      assign history[HISTORY*slot +: HISTORY] = previous;
    end
  endgenerate

  always @(posedge clk) begin
    if (aggressor_pipe[2])
      window <= {aggressor_word, earlier};
    if (victim_pipe[2])
      victim_word <= victim_group[64*victim_bank3[3:2] +: 64];
  end

endmodule
