// Aggressor selector and peak store
module xtc_select (
  input             clk,
  input             rst_n,
  input      [7:0]  ratio,
  input             start,
  input      [6:0]  victim,
  output            ready,
  output reg        result_valid,
  output reg [3:0]  result_present,
  output reg [27:0] result_pixels,
  output reg [19:0] result_offsets,
  input             result_take,
  input             entry_valid,
  input      [6:0]  entry_pixel,
  input      [63:0] entry_data,
  input             out_read,
  input      [6:0]  out_pixel,
  output     [63:0] out_data
);

  reg         running;
  reg         walked;
  reg         victim_step;
  reg         wait_step;
  reg  [2:0]  column_step;
  reg  [2:0]  row_step;
  reg  [3:0]  victim_x;
  reg  [2:0]  victim_y;
  reg         store_enable;
  reg         store_write;
  reg  [6:0]  store_address;
  reg  [63:0] store_wdata;
  reg  [1:0]  read_valid;
  reg  [1:0]  read_victim;
  reg  [9:0]  read_offset;
  reg  [13:0] read_pixel;
  reg         candidate_valid;
  reg         candidate_victim;
  reg  [15:0] candidate_amplitude;
  reg  [4:0]  candidate_offset;
  reg  [6:0]  candidate_pixel;
  reg  [15:0] threshold_low;
  reg  [15:0] threshold_high;
  reg         threshold_join;
  reg  [23:0] threshold;
  reg         qualified;
  reg  [15:0] qualified_amplitude;
  reg  [4:0]  qualified_offset;
  reg  [6:0]  qualified_pixel;
  reg  [63:0] list_amplitudes;
  wire [3:0]  ahead;
  wire [63:0] read_data;

  // Walk the victim, then the 5x5 window in offset order
  // One empty step after the victim gives its threshold time to settle.
  wire [4:0] neighbour_x = {1'b0, victim_x} + {2'd0, column_step} - 5'd2;
  wire [3:0] neighbour_y = {1'b0, victim_y} + {1'd0, row_step} - 4'd2;
  wire       in_tile      = !neighbour_x[4] && !neighbour_y[3];
  wire       centre      = column_step == 3'd2 && row_step == 3'd2;
  wire [4:0] offset      = {2'd0, row_step} * 5'd5 + {2'd0, column_step};
  wire [6:0] neighbour   = {neighbour_y[2:0], neighbour_x[3:0]};
  wire       want_read   = running && !walked && (victim_step || (!wait_step && in_tile && !centre));
  wire       granted     = want_read && !entry_valid && !out_read;
  wire       step_done   = running && !walked && (granted || !want_read);
  wire       window_step = !victim_step && !wait_step;
  wire       last_step   = window_step && column_step == 3'd4 && row_step == 3'd4;
  wire       draining    = |read_valid || candidate_valid || qualified || threshold_join;

  assign ready = !running && !result_valid;

  always @(posedge clk) begin
    if (!rst_n) begin
      running      <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (start)
        running <= 1'b1;
      if (running && !draining && walked)
        running <= 1'b0;
      if (running && !draining && walked)
        result_valid <= 1'b1;
      if (result_take)
        result_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      walked <= 1'b0;
    else if (start)
      walked <= 1'b0;
    else if (step_done && last_step)
      walked <= 1'b1;
  end

  always @(posedge clk) begin
    if (start) begin
      victim_step <= 1'b1;
      wait_step   <= 1'b0;
      column_step <= 3'd0;
      row_step    <= 3'd0;
      victim_x    <= victim[3:0];
      victim_y    <= victim[6:4];
    end else if (step_done) begin
      victim_step <= 1'b0;
      wait_step   <= victim_step;
      if (window_step)
        column_step <= (column_step == 3'd4) ? 3'd0 : column_step + 3'd1;
      if (window_step && column_step == 3'd4)
        row_step <= row_step + 3'd1;
    end
  end

  // Register the store pins, writes first
  always @(posedge clk) begin
    if (!rst_n) begin
      store_enable <= 1'b0;
      store_write  <= 1'b0;
    end else begin
      store_enable <= entry_valid || out_read || granted;
      store_write  <= entry_valid;
    end
  end

  always @(posedge clk) begin
    if (entry_valid || out_read || granted)
      store_address <= entry_valid ? entry_pixel : out_read ? out_pixel : victim_step ? {victim_y, victim_x} : neighbour;
    if (entry_valid)
      store_wdata <= entry_data;
  end

  xtc_sram_128x64 u_peak_store (
    .clk          (clk),
    .enable       (store_enable),
    .write_enable (store_write),
    .address      (store_address),
    .write_data   (store_wdata),
    .read_data    (read_data)
  );

  assign out_data = read_data;

  // Follow each read to its data
  always @(posedge clk) begin
    if (!rst_n)
      read_valid <= 2'd0;
    else
      read_valid <= {read_valid[0], granted};
  end

  always @(posedge clk) begin
    read_victim <= {read_victim[0], victim_step};
    read_offset <= {read_offset[4:0], offset};
    read_pixel  <= {read_pixel[6:0], neighbour};
  end

  always @(posedge clk) begin
    if (!rst_n)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= read_valid[1];
  end

  always @(posedge clk) begin
    if (read_valid[1]) begin
      candidate_victim    <= read_victim[1];
      candidate_amplitude <= read_data[15:0];
      candidate_offset    <= read_offset[9:5];
      candidate_pixel     <= read_pixel[13:7];
    end
  end

  // Test the ratio against the victim's largest peak, in two halves
  always @(posedge clk) begin
    if (candidate_valid && candidate_victim) begin
      threshold_low  <= ratio * candidate_amplitude[7:0];
      threshold_high <= ratio * candidate_amplitude[15:8];
    end
    if (threshold_join)
      threshold <= {threshold_high, 8'd0} + {8'd0, threshold_low};
  end

  always @(posedge clk) begin
    if (!rst_n)
      threshold_join <= 1'b0;
    else
      threshold_join <= candidate_valid && candidate_victim;
  end

  always @(posedge clk) begin
    if (!rst_n)
      qualified <= 1'b0;
    else
      qualified <= candidate_valid && !candidate_victim && {4'd0, candidate_amplitude, 4'd0} > threshold;
  end

  always @(posedge clk) begin
    if (candidate_valid) begin
      qualified_amplitude <= candidate_amplitude;
      qualified_offset    <= candidate_offset;
      qualified_pixel     <= candidate_pixel;
    end
  end

  // Insert into the list of four, largest first
  // Candidates arrive in offset order, so an equal amplitude stays behind.
  genvar slot;
  generate
    for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
      assign ahead[slot] = result_present[slot] && list_amplitudes[16*slot +: 16] >= qualified_amplitude;

      always @(posedge clk) begin
        if (start) begin
          result_present[slot] <= 1'b0;
        end else if (qualified && !ahead[slot]) begin
          if (slot == 0 || ahead[(slot+3)%4]) begin
            result_present[slot]               <= 1'b1;
            list_amplitudes[16*slot +: 16]     <= qualified_amplitude;
            result_offsets[5*slot +: 5]        <= qualified_offset;
            result_pixels[7*slot +: 7]         <= qualified_pixel;
          end else begin
            result_present[slot]               <= result_present[(slot+3)%4];
            list_amplitudes[16*slot +: 16]     <= list_amplitudes[16*((slot+3)%4) +: 16];
            result_offsets[5*slot +: 5]        <= result_offsets[5*((slot+3)%4) +: 5];
            result_pixels[7*slot +: 7]         <= result_pixels[7*((slot+3)%4) +: 7];
          end
        end
      end
    end
  endgenerate

endmodule
