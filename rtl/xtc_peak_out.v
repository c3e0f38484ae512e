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

  localparam DEPTH = 4;

  reg         active;
  reg  [6:0]  pixel;
  reg  [1:0]  read_pipe;
  reg  [13:0] pixel_pipe;
  reg  [2:0]  credits;
  reg  [2:0]  count;
  reg         head_valid;
  reg         popped;
  reg  [64*DEPTH-1:0] queue;

  // Read ahead while the queue has room for every read in flight
  // The credit of an accepted beat returns a cycle late, so that pk_ready
  // reaches only the queue and the handshake registers. The fourth entry
  // covers that cycle and keeps one beat a cycle.
  wire pop  = head_valid && pk_ready;
  wire push = read_pipe[1];

  assign read       = active && (credits != DEPTH || popped);
  assign read_pixel = pixel;
  assign pk_valid   = head_valid && rst_n;
  assign pk_data    = queue[63:0];
  assign tile_done  = pop && queue[63];

  // Count both ways, then let the accepted beat choose
  wire [2:0] count_hold  = count + {2'd0, push};
  wire [2:0] count_shift = count - 3'd1 + {2'd0, push};

  always @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      read_pipe  <= 2'd0;
      credits    <= 3'd0;
      count      <= 3'd0;
      head_valid <= 1'b0;
      popped     <= 1'b0;
    end else begin
      if (start)
        active <= 1'b1;
      if (read && pixel == 7'd127)
        active <= 1'b0;
      read_pipe  <= {read_pipe[0], read};
      credits    <= credits + {2'd0, read} - {2'd0, popped};
      popped     <= pop;
      count      <= pop ? count_shift : count_hold;
      head_valid <= pop ? count_shift != 3'd0 : count_hold != 3'd0;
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

  wire [64*(DEPTH+1)-1:0] shifted = {64'd0, queue};

  genvar entry;
  generate
    for (entry = 0; entry < DEPTH; entry = entry + 1) begin : g_entry
      wire [63:0] here   = shifted[64*entry +: 64];
      wire [63:0] behind = shifted[64*(entry+1) +: 64];
      wire [63:0] kept   = push && count == entry ? beat : here;
      wire [63:0] moved  = push && count == entry + 1 ? beat : behind;

      always @(posedge clk)
        queue[64*entry +: 64] <= pop ? moved : kept;
    end
  endgenerate

endmodule
