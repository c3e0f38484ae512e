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
  input      [7:0]          scale,
  output reg [15:0]         result
);

  // Bins arrive oldest first, so position p meets tap TAPS-1-p.
  reg  [16*TAPS-1:0] low_products;
  reg  [16*TAPS-1:0] high_products;
  reg  [18:0]        low_sum;
  reg  [18:0]        high_sum;
  reg  [18:0]        low_total;
  reg  [18:0]        high_total;
  reg  [26:0]        low_scaled;
  reg  [26:0]        high_scaled;
  reg  [19:0]        correction;
  reg  [21:0]        word_sum;
  reg  [15:0]        victim5;
  reg  [15:0]        victim6;
  reg  [15:0]        victim7;
  reg  [15:0]        victim8;
  reg  [15:0]        victim9;
  reg  [3:0]         valid_pipe;
  reg  [2:0]         present_pipe;
  reg  [3:0]         first_pipe;
  reg  [4:0]         last_pipe;
  wire [34:0]        scaled;
  wire [21:0]        word_next;
  integer            k;

  // Carry the token controls beside the data
  always @(posedge clk) begin
    valid_pipe   <= {valid_pipe[2:0], token_valid};
    present_pipe <= {present_pipe[1:0], token_present};
    first_pipe   <= {first_pipe[2:0], token_first};
    last_pipe    <= {last_pipe[3:0], token_last};
  end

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

  // Add the halves over the taps
  always @* begin
    low_total  = 19'd0;
    high_total = 19'd0;
    for (k = 0; k < TAPS; k = k + 1) begin
      low_total  = low_total + {3'd0, low_products[16*k +: 16]};
      high_total = high_total + {3'd0, high_products[16*k +: 16]};
    end
  end

  always @(posedge clk) begin
    if (present_pipe[0]) begin
      low_sum  <= low_total;
      high_sum <= high_total;
    end
  end

  // Scale both halves
  always @(posedge clk) begin
    if (present_pipe[1]) begin
      low_scaled  <= low_sum * scale;
      high_scaled <= high_sum * scale;
    end
  end

  // Join the halves and drop 15 bits
  assign scaled = {high_scaled, 8'd0} + {8'd0, low_scaled};

  // Clear the correction of an empty slot here, to keep the sum loop short
  always @(posedge clk) begin
    if (valid_pipe[2])
      correction <= present_pipe[2] ? scaled[34:15] : 20'd0;
  end

  // Sum the corrections of one word
  assign word_next = (first_pipe[3] ? 22'd0 : word_sum) + {2'd0, correction};

  always @(posedge clk) begin
    if (valid_pipe[3])
      word_sum <= word_next;
  end

  // Delay the victim bin to the end of its word
  always @(posedge clk) begin
    if (token_last)
      victim5 <= victim;
    if (last_pipe[0])
      victim6 <= victim5;
    if (last_pipe[1])
      victim7 <= victim6;
    if (last_pipe[2])
      victim8 <= victim7;
    if (last_pipe[3])
      victim9 <= victim8;
  end

  // Subtract, saturating at zero
  // Every correction is positive, so one saturation at the end of the word
  // gives the same bin as a saturation after each aggressor.
  always @(posedge clk) begin
    if (last_pipe[4])
      result <= (word_sum > {6'd0, victim9}) ? 16'd0 : victim9 - word_sum[15:0];
  end

endmodule
