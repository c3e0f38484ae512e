// Tile sequencer
module xtc_seq (
  input             clk,
  input             rst_n,
  input      [7:0]  scale_pass1,
  input      [7:0]  scale_pass2,
  input             tile_received,
  input             tile_done,
  output reg        output_start,
  output reg        select_start,
  output reg [6:0]  select_victim,
  input             select_ready,
  input             select_valid,
  input      [3:0]  select_present,
  input      [27:0] select_pixels,
  input      [19:0] select_offsets,
  output            select_take,
  input             entry_written,
  output reg        stall,
  output reg        token_valid,
  output reg        aggressor_valid,
  output reg [6:0]  aggressor_pixel,
  output reg [6:0]  kernel_address,
  output reg [1:0]  token_slot,
  output reg [4:0]  token_word,
  output     [6:0]  victim_pixel,
  output            lane_valid,
  output            lane_present,
  output            lane_first,
  output            lane_last,
  output     [7:0]  lane_scale,
  output            write_valid,
  output     [6:0]  write_pixel,
  output     [4:0]  write_word
);

  localparam IDLE   = 2'd0;
  localparam PASS   = 2'd1;
  localparam OUTPUT = 2'd2;

  reg  [1:0]  phase;
  reg  [8:0]  select_next;
  reg  [7:0]  selected;
  reg  [7:0]  started;
  reg  [1:0]  pending;
  reg  [7:0]  victim;
  reg  [3:0]  present;
  reg  [27:0] pixels;
  reg  [19:0] offsets;

  // Start a victim's selection once the entries it reads are final
  // Entries up to v-2 must be written, so at most victim v-1 may be in flight.
  wire [7:0] previous     = select_next[7:0] - 8'd1;
  wire       entries_done = pending == 2'd0 || (pending == 2'd1 && started == previous);
  wire       select_go    = phase == PASS && select_ready && !select_start && !select_next[8] && entries_done;

  always @(posedge clk) begin
    if (!rst_n)
      select_start <= 1'b0;
    else
      select_start <= select_go;
  end

  always @(posedge clk) begin
    if (tile_received)
      select_next <= 9'd0;
    else if (select_go)
      select_next <= select_next + 9'd1;
    if (select_go) begin
      select_victim <= select_next[6:0];
      selected      <= select_next[7:0];
    end
  end

  // Issue four slot cycles per word
  wire advance      = !token_valid || !stall;
  wire victim_end   = token_valid && token_slot == 2'd3 && token_word == 5'd31;
  wire need_victim  = !token_valid || victim_end;
  wire take         = advance && need_victim && select_valid && pending != 2'd2;
  wire begin_victim = take && |select_present;
  wire continue_victim = token_valid && !victim_end;

  assign select_take = take;

  wire [1:0]  next_slot    = continue_victim ? token_slot + 2'd1 : 2'd0;
  wire [3:0]  next_present = begin_victim ? select_present : present;
  wire [27:0] next_pixels  = begin_victim ? select_pixels : pixels;
  wire [19:0] next_offsets = begin_victim ? select_offsets : offsets;
  wire [4:0]  next_word    = !continue_victim ? 5'd0 : (token_slot == 2'd3) ? token_word + 5'd1 : token_word;

  always @(posedge clk) begin
    if (!rst_n) begin
      token_valid     <= 1'b0;
      aggressor_valid <= 1'b0;
    end else if (advance) begin
      token_valid     <= continue_victim || begin_victim;
      aggressor_valid <= (continue_victim || begin_victim) && next_present[next_slot];
    end
  end

  always @(posedge clk) begin
    if (advance && (continue_victim || begin_victim)) begin
      token_slot      <= next_slot;
      token_word      <= next_word;
      aggressor_pixel <= next_pixels[7*next_slot +: 7];
      kernel_address  <= {next_word[4:3], next_offsets[5*next_slot +: 5]};
    end
    if (begin_victim) begin
      victim  <= selected;
      present <= select_present;
      pixels  <= select_pixels;
      offsets <= select_offsets;
    end
  end

  assign victim_pixel = victim[6:0];

  // Count victims whose peak entry is still to be written
  always @(posedge clk) begin
    if (!rst_n || tile_received)
      pending <= 2'd0;
    else
      pending <= pending + begin_victim - (entry_written && phase == PASS);
  end

  always @(posedge clk) begin
    if (begin_victim)
      started <= selected;
  end

  // Step through the phases of a tile
  wire pass_done = phase == PASS && select_next[8] && select_ready && !select_start && !select_valid &&
                   !token_valid && pending == 2'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      phase        <= IDLE;
      output_start <= 1'b0;
    end else begin
      output_start <= pass_done;
      if (tile_received)
        phase <= PASS;
      if (pass_done)
        phase <= OUTPUT;
      if (tile_done)
        phase <= IDLE;
    end
  end

  // Carry each issued token down the pipeline
  localparam TAG = 16;

  wire [TAG-1:0] tag_in = {aggressor_valid, token_slot == 2'd0, token_slot == 2'd3, victim[7], token_word, victim[6:0]};
  reg  [10:0]    tag_valid;
  reg  [TAG*11-1:0] tags;

  always @(posedge clk) begin
    if (!rst_n)
      tag_valid <= 11'd0;
    else
      tag_valid <= {tag_valid[9:0], token_valid && !stall};
  end

  always @(posedge clk) begin
    if (token_valid && !stall)
      tags[TAG-1:0] <= tag_in;
  end

  genvar stage;
  generate
    for (stage = 1; stage < 11; stage = stage + 1) begin : g_tag
      always @(posedge clk) begin
        if (tag_valid[stage-1])
          tags[TAG*stage +: TAG] <= tags[TAG*(stage-1) +: TAG];
      end
    end
  endgenerate

  wire [TAG-1:0] stage4  = tags[TAG*3 +: TAG];
  wire [TAG-1:0] stage6  = tags[TAG*5 +: TAG];
  wire [TAG-1:0] stage10 = tags[TAG*9 +: TAG];
  wire [TAG-1:0] stage11 = tags[TAG*10 +: TAG];

  // Predict a bank conflict with the next cycle's write-back
  // The stall is registered so that no bank pin waits on the comparison.
  wire       write_soon      = tag_valid[9] && stage10[13];
  wire [3:0] write_soon_bank = {stage10[5:4], stage10[1:0]};
  wire       token_soon      = advance ? continue_victim || begin_victim : token_valid;
  wire [1:0] slot_soon       = advance ? next_slot : token_slot;
  wire       aggressor_soon  = advance ? token_soon && next_present[next_slot] : aggressor_valid;
  wire [6:0] pixel_soon      = advance ? next_pixels[7*next_slot +: 7] : aggressor_pixel;
  wire [6:0] victim_soon     = begin_victim ? selected[6:0] : victim[6:0];
  wire       victim_read     = token_soon && slot_soon == 2'd3;

  always @(posedge clk) begin
    if (!rst_n)
      stall <= 1'b0;
    else
      stall <= write_soon && ((aggressor_soon && {pixel_soon[5:4], pixel_soon[1:0]} == write_soon_bank) ||
                              (victim_read && {victim_soon[5:4], victim_soon[1:0]} == write_soon_bank));
  end

  assign lane_valid   = tag_valid[3];
  assign lane_present = tag_valid[3] && stage4[15];
  assign lane_first   = tag_valid[3] && stage4[14];
  assign lane_last    = tag_valid[3] && stage4[13];
  assign lane_scale   = stage6[12] ? scale_pass2 : scale_pass1;
  assign write_valid  = tag_valid[10] && stage11[13];
  assign write_word   = stage11[11:7];
  assign write_pixel  = stage11[6:0];

endmodule
