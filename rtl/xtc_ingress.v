// Ingress port
module xtc_ingress (
  input             clk,
  input             rst_n,
  input             run,
  input             in_valid,
  output            in_ready,
  input      [63:0] in_data,
  input             in_last,
  input             tile_done,
  output reg        busy,
  output            process_enable,
  output reg        frame_error,
  output reg        tile_received,
  output reg        beat_valid,
  output reg [6:0]  beat_pixel,
  output reg [4:0]  beat_word,
  output reg [63:0] beat_data
);

  reg        ready;
  reg        dropping;
  reg [11:0] count;
  reg [3:0]  drain;

  assign in_ready = ready && rst_n;

  wire accept   = in_valid && in_ready;
  wire take     = accept && !dropping;
  wire full     = count == 12'd4095;
  wire good     = take && in_last && full;
  wire early    = take && in_last && !full;
  wire late     = take && !in_last && full;
  wire resync   = accept && dropping && in_last;
  wire waiting  = !busy && !dropping && count == 12'd0;

  // Frame the tile and pace the ready
  always @(posedge clk) begin
    if (!rst_n) begin
      ready         <= 1'b0;
      dropping      <= 1'b0;
      busy          <= 1'b0;
      count         <= 12'd0;
      frame_error   <= 1'b0;
      tile_received <= 1'b0;
    end else begin
      frame_error   <= early || late;
      tile_received <= good;

      if (take && count == 12'd0)
        busy <= 1'b1;
      if (take)
        count <= count + 12'd1;

      if (good)
        ready <= 1'b0;
      if (early || resync || (waiting && !accept) || tile_done)
        ready <= run;

      if (late)
        dropping <= 1'b1;
      if (resync)
        dropping <= 1'b0;

      if (early || late || tile_done)
        busy <= 1'b0;
      if (good || early || late)
        count <= 12'd0;
    end
  end

  // Keep the processing clock for four cycles after a tile ends
  // A discarded tile still has beats in the bank and re-finder pipelines,
  // and flushing them leaves every bank enable low while the clock is stopped.
  always @(posedge clk) begin
    if (!rst_n)
      drain <= 4'd0;
    else
      drain <= {drain[2:0], busy};
  end

  assign process_enable = busy || |drain;

  // Register each beat for the banks and the re-finder
  always @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else
      beat_valid <= take;
  end

  always @(posedge clk) begin
    if (take) begin
      beat_pixel <= count[11:5];
      beat_word  <= count[4:0];
      beat_data  <= in_data;
    end
  end

endmodule
