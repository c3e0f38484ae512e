// Bin lane
module xtc_lane #(
  parameter TAPS = 4
) (
  input                     clk,
  input                     token_valid,
  input                     token_present,
  input                     token_first,
  input                     token_last,
  input      [16*TAPS-1:0]  samples,
  input      [8*TAPS-1:0]   taps,
  input      [15:0]         victim,
  input      [7:0]          scale_next,
  output reg [15:0]         result
);

  localparam PAIRS = (TAPS + 1) / 2;

  // Bins arrive oldest first, so position p meets tap TAPS-1-p.
  reg  [7:0]         scale;
  reg  [16*TAPS-1:0] low_products;
  reg  [16*TAPS-1:0] high_products;
  reg  [17*PAIRS-1:0] low_pairs;
  reg  [17*PAIRS-1:0] high_pairs;
  reg  [18:0]        low_sum;
  reg  [18:0]        high_sum;
  reg  [18:0]        low_total;
  reg  [18:0]        high_total;
  reg  [22:0]        low_scaled_low;
  reg  [22:0]        low_scaled_high;
  reg  [22:0]        high_scaled_low;
  reg  [22:0]        high_scaled_high;
  reg  [19:0]        correction;
  reg  [21:0]        word_sum;
  reg  [15:0]        victim_early;
  reg  [15:0]        victim_late;
  reg  [4:0]         valid_pipe;
  reg  [3:0]         present_pipe;
  reg  [4:0]         first_pipe;
  reg  [5:0]         last_pipe;
  wire [34:0]        scaled;
  wire [21:0]        word_next;
  integer            k;

  // Carry the token controls beside the data
  always @(posedge clk) begin
    valid_pipe   <= {valid_pipe[3:0], token_valid};
    present_pipe <= {present_pipe[2:0], token_present};
    first_pipe   <= {first_pipe[3:0], token_first};
    last_pipe    <= {last_pipe[4:0], token_last};
  end

  // Register the pass scale
  // Keep one copy in each lane, because synthesis would otherwise merge the
  // four equal registers into one that drives every lane's multipliers.
  (* keep *)
  always @(posedge clk)
    scale <= scale_next;

  // Split each product into two 8x8 halves
  genvar tap;
  generate
    for (tap = 0; tap < TAPS; tap = tap + 1) begin : g_tap
      wire [15:0] bin  = samples[16*(TAPS-1-tap) +: 16];
      wire [7:0]  coef = taps[8*tap +: 8];

      always @(posedge clk) begin
        if (token_present) begin
          low_products[16*tap +: 16]  <= bin[7:0] * coef;
          high_products[16*tap +: 16] <= bin[15:8] * coef;
        end
      end
    end
  endgenerate

  // Add the products in pairs
  genvar pair;
  generate
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin : g_pair
      wire [15:0] low_odd;
      wire [15:0] high_odd;

      if (2 * pair + 1 < TAPS) begin : g_odd
        assign low_odd  = low_products[16*(2*pair+1) +: 16];
        assign high_odd = high_products[16*(2*pair+1) +: 16];
      end else begin : g_none
        assign low_odd  = 16'd0;
        assign high_odd = 16'd0;
      end

      always @(posedge clk) begin
        if (present_pipe[0]) begin
          low_pairs[17*pair +: 17]  <= {1'b0, low_products[16*(2*pair) +: 16]} + {1'b0, low_odd};
          high_pairs[17*pair +: 17] <= {1'b0, high_products[16*(2*pair) +: 16]} + {1'b0, high_odd};
        end
      end
    end
  endgenerate

  // Add the pairs
  always @* begin
    low_total  = 19'd0;
    high_total = 19'd0;
    for (k = 0; k < PAIRS; k = k + 1) begin
      low_total  = low_total + {2'd0, low_pairs[17*k +: 17]};
      high_total = high_total + {2'd0, high_pairs[17*k +: 17]};
    end
  end

  always @(posedge clk) begin
    if (present_pipe[1]) begin
      low_sum  <= low_total;
      high_sum <= high_total;
    end
  end

  // Scale both halves by each nibble of the scale
  // The scale register feeds every lane, so the multiply is split by
  // nibbles to leave room for the buffering of that fanout.
  always @(posedge clk) begin
    if (present_pipe[2]) begin
      low_scaled_low   <= low_sum * scale[3:0];
      low_scaled_high  <= low_sum * scale[7:4];
      high_scaled_low  <= high_sum * scale[3:0];
      high_scaled_high <= high_sum * scale[7:4];
    end
  end

  // Join the four parts and drop 15 bits
  assign scaled = {high_scaled_high, 12'd0} + {4'd0, high_scaled_low, 8'd0} + {8'd0, low_scaled_high, 4'd0} + {12'd0, low_scaled_low};

  // Clear the correction of an empty slot here, to keep the sum loop short
  always @(posedge clk) begin
    if (valid_pipe[3])
      correction <= present_pipe[3] ? scaled[34:15] : 20'd0;
  end

  // Sum the corrections of one word
  assign word_next = (first_pipe[4] ? 22'd0 : word_sum) + {2'd0, correction};

  always @(posedge clk) begin
    if (valid_pipe[4])
      word_sum <= word_next;
  end

  // Hold the victim bin until the end of its word
  // Word slots are at least four cycles apart, so two registers suffice:
  // the late copy is taken before the next victim word arrives and is kept
  // until the subtraction.
  always @(posedge clk) begin
    if (token_last)
      victim_early <= victim;
    if (last_pipe[2])
      victim_late <= victim_early;
  end

  // Subtract, saturating at zero
  // Every correction is positive, so one saturation at the end of the word
  // gives the same bin as a saturation after each aggressor.
  always @(posedge clk) begin
    if (last_pipe[5])
      result <= (word_sum > {6'd0, victim_late}) ? 16'd0 : victim_late - word_sum[15:0];
  end

endmodule
