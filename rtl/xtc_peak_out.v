// Peak stream
module xtc_peak_out (
  input         clk,
  input         rst_n,
  input         start,
  output        read,
  output [6:0]  read_pixel,
  input  [63:0] read_data,
  output        pk_valid,
  input         pk_ready,
  output [63:0] pk_data,
  output        tile_done
);

  reg         active;
  reg  [6:0]  pixel;
  reg  [1:0]  read_pipe;
  reg  [13:0] pixel_pipe;
  reg  [1:0]  credits;
  reg  [1:0]  count;
  reg         head_valid;
  reg  [191:0] queue;

  // Read ahead while the queue has room for every read in flight
  wire pop     = head_valid && pk_ready;
  wire push    = read_pipe[1];
  wire [1:0] kept = count - {1'b0, pop};

  assign read       = active && (credits != 2'd3 || pop);
  assign read_pixel = pixel;
  assign pk_valid   = head_valid && rst_n;
  assign pk_data    = queue[63:0];
  assign tile_done  = pop && queue[63];

  always @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_pipe  <= 2'd0;
      credits    <= 2'd0;
      count      <= 2'd0;
      head_valid <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      if (read && pixel == 7'd127)
        active <= 1'b0;
      read_pipe  <= {read_pipe[0], read};
      credits    <= credits + {1'b0, read} - {1'b0, pop};
      count      <= kept + {1'b0, push};
      head_valid <= kept != 2'd0 || push;
    end
  end

  always @(posedge clk) begin
    if (start)
      pixel <= 7'd0;
    else if (read)
      pixel <= pixel + 7'd1;
    pixel_pipe <= {pixel_pipe[6:0], pixel};
  end

  // Shift the queue on each accepted beat
  wire [63:0] beat = {pixel_pipe[13:7] == 7'd127, pixel_pipe[13:7], read_data[55:0]};

  wire [255:0] shifted = {64'd0, queue};

  genvar entry;
  generate
    for (entry = 0; entry < 3; entry = entry + 1) begin : g_entry
      wire [63:0] behind = shifted[64*(entry+1) +: 64];
      wire        here   = push && kept == entry;

      always @(posedge clk) begin
        if (here)
          queue[64*entry +: 64] <= beat;
        else if (pop)
          queue[64*entry +: 64] <= behind;
      end
    end
  endgenerate

endmodule
