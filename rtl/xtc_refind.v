// Peak re-finder
module xtc_refind (
  input             clk,
  input             rst_n,
  input             word_valid,
  input             word_pass,
  input      [6:0]  word_pixel,
  input      [4:0]  word_index,
  input      [63:0] word_data,
  output reg        entry_valid,
  output reg        entry_pass,
  output reg [6:0]  entry_pixel,
  output reg [63:0] entry_data
);

  reg         in_valid;
  reg         in_pass;
  reg  [6:0]  in_pixel;
  reg  [4:0]  in_index;
  reg  [63:0] in_data;
  reg  [15:0] prior;
  reg         prior_rise;
  reg  [6:0]  prior_start;
  reg  [3:0]  rise_at;
  reg  [6:0]  start_at [0:3];
  reg         mark_valid;
  reg         mark_pass;
  reg         mark_first;
  reg         mark_last;
  reg  [6:0]  mark_pixel;
  reg  [114:0] marked;
  reg         pick_valid;
  reg         pick_pass;
  reg         pick_first;
  reg         pick_last;
  reg  [6:0]  pick_pixel;
  reg  [22:0] pick_best;
  reg  [22:0] pick_next;
  reg  [22:0] top_best;
  reg  [22:0] top_next;
  reg  [22:0] merge_best;
  reg  [22:0] merge_next;
  reg  [22:0] word_best;
  reg  [22:0] word_next;
  reg  [4:0]  rank_zero;
  reg  [4:0]  rank_one;
  wire        first = in_index == 5'd0;
  wire        last  = in_index == 5'd31;
  wire [15:0] left  = first ? 16'd0 : prior;
  wire [22:0] keep_best = pick_first ? 23'd0 : top_best;
  wire [22:0] keep_next = pick_first ? 23'd0 : top_next;
  integer     i;
  integer     j;
  integer     beaten;

  // Register the incoming word
  always @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= word_valid;
  end

  always @(posedge clk) begin
    if (word_valid) begin
      in_pass  <= word_pass;
      in_pixel <= word_pixel;
      in_index <= word_index;
      in_data  <= word_data;
    end
  end

  // Keep the last bin of the previous word, whether it ends a rise (the bins
  // from the last rise to it are equal), and the bin of that rise
  always @(posedge clk) begin
    if (in_valid) begin
      prior       <= in_data[63:48];
      prior_rise  <= rise_at[3];
      prior_start <= start_at[3];
    end
  end

  // Follow each run of equal bins from the bin that rose into it
  // A bin that is higher than the one before starts a rising run, and an equal
  // bin continues the run that the one before is in. H[-1] is taken as zero.
  wire [15:0] bin_at [0:4];
  assign bin_at[0] = left;
  assign bin_at[1] = in_data[15:0];
  assign bin_at[2] = in_data[31:16];
  assign bin_at[3] = in_data[47:32];
  assign bin_at[4] = in_data[63:48];

  reg        run_rise;
  reg  [6:0] run_from;

  always @* begin
    run_rise = !first && prior_rise;
    run_from = prior_start;
    for (i = 0; i < 4; i = i + 1) begin
      if (bin_at[i+1] > bin_at[i]) begin
        run_rise = 1'b1;
        run_from = {in_index, 2'b00} | i[6:0];
      end else if (bin_at[i+1] != bin_at[i]) begin
        run_rise = 1'b0;
      end
      rise_at[i]  = run_rise;
      start_at[i] = run_from;
    end
  end

  // Mark the peaks where a rising run falls, among bins 4w-1 to 4w+3
  // The peak is the run's first bin. Bin 4w+3 is decided with the next word,
  // except in word 31, where H[128] is taken as zero.
  wire [4:0]  allowed = {last, 3'b111, !first};
  wire [4:0]  peak;
  wire [22:0] candidate [0:4];
  wire [4:0]  run_rises = {rise_at, prior_rise};
  wire [6:0]  run_start [0:4];
  wire [15:0] next_bin [0:4];

  assign run_start[0] = prior_start;
  assign run_start[1] = start_at[0];
  assign run_start[2] = start_at[1];
  assign run_start[3] = start_at[2];
  assign run_start[4] = start_at[3];
  assign next_bin[0]  = bin_at[1];
  assign next_bin[1]  = bin_at[2];
  assign next_bin[2]  = bin_at[3];
  assign next_bin[3]  = bin_at[4];
  assign next_bin[4]  = 16'd0;

  genvar c;
  generate
    for (c = 0; c < 5; c = c + 1) begin : g_candidate
      wire falling = bin_at[c] > next_bin[c];

      assign peak[c]      = run_rises[c] && falling && allowed[c];
      assign candidate[c] = peak[c] ? {run_start[c], bin_at[c]} : 23'd0;
    end
  endgenerate

  // Register the marked candidates
  always @(posedge clk) begin
    if (!rst_n)
      mark_valid <= 1'b0;
    else
      mark_valid <= in_valid;
  end

  always @(posedge clk) begin
    if (in_valid) begin
      mark_pass  <= in_pass;
      mark_first <= first;
      mark_last  <= last;
      mark_pixel <= in_pixel;
      marked     <= {candidate[4], candidate[3], candidate[2], candidate[1], candidate[0]};
    end
  end

  wire [22:0] ranked [0:4];

  genvar r;
  generate
    for (r = 0; r < 5; r = r + 1) begin : g_ranked
      assign ranked[r] = marked[23*r +: 23];
    end
  endgenerate

  // Rank the candidates, lower bin first among equal amplitudes
  always @* begin
    rank_zero = 5'd0;
    rank_one  = 5'd0;
    for (i = 0; i < 5; i = i + 1) begin
      beaten = 0;
      for (j = 0; j < 5; j = j + 1) begin
        if (j < i && ranked[j][15:0] >= ranked[i][15:0])
          beaten = beaten + 1;
        if (j > i && ranked[j][15:0] > ranked[i][15:0])
          beaten = beaten + 1;
      end
      rank_zero[i] = beaten == 0;
      rank_one[i]  = beaten == 1;
    end
  end

  always @* begin
    word_best = 23'd0;
    word_next = 23'd0;
    for (i = 0; i < 5; i = i + 1) begin
      if (rank_zero[i])
        word_best = word_best | ranked[i];
      if (rank_one[i])
        word_next = word_next | ranked[i];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= mark_valid;
  end

  always @(posedge clk) begin
    if (mark_valid) begin
      pick_pass  <= mark_pass;
      pick_first <= mark_first;
      pick_last  <= mark_last;
      pick_pixel <= mark_pixel;
      pick_best  <= word_best;
      pick_next  <= word_next;
    end
  end

  // Merge the word's two peaks into the pixel's two
  // The kept peaks have lower bins, so they win every tie.
  always @* begin
    if (pick_best[15:0] > keep_best[15:0]) begin
      merge_best = pick_best;
      merge_next = (pick_next[15:0] > keep_best[15:0]) ? pick_next : keep_best;
    end else begin
      merge_best = keep_best;
      merge_next = (pick_best[15:0] > keep_next[15:0]) ? pick_best : keep_next;
    end
  end

  always @(posedge clk) begin
    if (pick_valid) begin
      top_best <= merge_best;
      top_next <= merge_next;
    end
  end

  // Write the entry after word 31
  always @(posedge clk) begin
    if (!rst_n)
      entry_valid <= 1'b0;
    else
      entry_valid <= pick_valid && pick_last;
  end

  always @(posedge clk) begin
    if (pick_valid && pick_last) begin
      entry_pass  <= pick_pass;
      entry_pixel <= pick_pixel;
      entry_data  <= {9'd0, merge_next[22:16], merge_next[15:0], 9'd0, merge_best[22:16], merge_best[15:0]};
    end
  end

endmodule
