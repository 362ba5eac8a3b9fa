// Packs one level's band pixels into whole words for its line store
module top_store_writer
  import spindle_pkg::*;
#(
  parameter int LEVEL = 0,
  parameter int PIXELS = PIXELS_PER_WORD,
  parameter int FIELD_WIDTH = 3 * BLEND_WIDTH,
  parameter int BANKED = 2,
  parameter int SLOTS = 1,
  parameter int REGION_START = 0,
  parameter int ADDRESS_WIDTH = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic pixel_valid,
  input  logic pixel_first,
  input  logic [3*BLEND_WIDTH-1:0] pixel_data,
  input  logic granted,
  output logic pending,
  output logic [ADDRESS_WIDTH-1:0] address,
  output logic [WORD_WIDTH-1:0] write_data,
  output logic row_written
);

  // Level 0 keeps the interior columns. A coarse level keeps the columns
  // that the interior output reaches through the EXPANDs above it (15 to
  // 144 at level 1, 7 to 73 at level 2, 3 to 37 at level 3, 1 to 19 at
  // level 4), rounded up to whole words.
  function automatic int first_column(int level);
    int column;
    column = APRON_COLUMNS;
    for (int step = 0; step < level; step++) begin
      column = (column - 1) / 2;
    end
    return column;
  endfunction

  function automatic int last_column(int level);
    int column;
    column = APRON_COLUMNS + INTERIOR_COLUMNS - 1;
    for (int step = 0; step < level; step++) begin
      column = column / 2 + 1;
    end
    return column;
  endfunction

  localparam int ROW_COLUMNS = STRIPE_COLUMNS >> LEVEL;
  localparam int FIRST = first_column(LEVEL);
  localparam int WORDS = (last_column(LEVEL) - FIRST + PIXELS) / PIXELS;
  localparam int SPAN_END = FIRST + PIXELS * WORDS - 1;
  localparam int LAST = SPAN_END < ROW_COLUMNS ? SPAN_END : ROW_COLUMNS - 1;
  localparam int LAST_BASE = REGION_START + (SLOTS - 1) * WORDS;
  localparam int CHANNEL_FIELD = FIELD_WIDTH / 3;
  localparam int PLACE_WIDTH = $clog2(PIXELS);
  localparam int COUNT_WIDTH = $clog2(WORDS + 1);
  localparam int STORED_WIDTH = 3 * BLEND_WIDTH;

  // column and place of the arriving pixel
  logic [COLUMN_WIDTH-1:0] column;
  logic [COLUMN_WIDTH-1:0] pixel_column;
  logic [PLACE_WIDTH-1:0] place;
  logic [PLACE_WIDTH-1:0] next_place;
  logic [COUNT_WIDTH-1:0] word_count;
  logic [COUNT_WIDTH-1:0] pixel_word;
  logic [ADDRESS_WIDTH-1:0] row_base;
  logic kept;
  logic starting;
  logic closing;
  logic bank;
  logic pending_bank;
  logic pending_last;

  assign pixel_column = pixel_first ? '0 : column;
  assign kept = pixel_column >= COLUMN_WIDTH'(FIRST) && pixel_column <= COLUMN_WIDTH'(LAST);
  assign starting = pixel_column == COLUMN_WIDTH'(FIRST);
  assign place = starting ? '0 : next_place;
  assign pixel_word = starting ? '0 : word_count;
  assign closing = kept && (place == PLACE_WIDTH'(PIXELS - 1) || pixel_column == COLUMN_WIDTH'(LAST));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      next_place <= '0;
      word_count <= '0;
      row_base <= ADDRESS_WIDTH'(REGION_START);
      bank <= 1'b0;
      pending <= 1'b0;
      pending_bank <= 1'b0;
      pending_last <= 1'b0;
      address <= '0;
      row_written <= 1'b0;
    end else begin
      row_written <= granted && pending_last;
      if (granted) begin
        pending <= 1'b0;
      end
      if (pixel_valid) begin
        column <= pixel_column == COLUMN_WIDTH'(ROW_COLUMNS - 1) ? '0 : pixel_column + 1'b1;
      end
      if (pixel_valid && kept) begin
        if (closing) begin
          pending <= 1'b1;
          pending_bank <= bank;
          pending_last <= pixel_column == COLUMN_WIDTH'(LAST);
          address <= row_base + ADDRESS_WIDTH'(pixel_word);
          bank <= !bank;
          next_place <= '0;
          word_count <= pixel_word + 1'b1;
        end else begin
          next_place <= place + 1'b1;
          word_count <= pixel_word;
        end
        if (closing && pixel_column == COLUMN_WIDTH'(LAST)) begin
          row_base <= row_base == ADDRESS_WIDTH'(LAST_BASE) ? ADDRESS_WIDTH'(REGION_START)
                                                             : row_base + ADDRESS_WIDTH'(WORDS);
        end
      end
    end
  end

  // A word waits at most a few cycles for its macro slot. Its first BANKED
  // pixels are kept in two banks, so the next word can start meanwhile.
  logic [STORED_WIDTH-1:0] leading [2][BANKED];
  logic [STORED_WIDTH-1:0] held [PIXELS-BANKED];

  always_ff @(posedge clk) begin
    if (pixel_valid && kept) begin
      for (int position = 0; position < BANKED; position++) begin
        if (PLACE_WIDTH'(position) == place) begin
          leading[bank][position] <= pixel_data;
        end
      end
      for (int position = BANKED; position < PIXELS; position++) begin
        if (PLACE_WIDTH'(position) == place) begin
          held[position-BANKED] <= pixel_data;
        end
      end
    end
  end

  // stored word, each channel sign-extended to its field
  function automatic logic [FIELD_WIDTH-1:0] widen(logic [STORED_WIDTH-1:0] pixel);
    logic [FIELD_WIDTH-1:0] field;
    for (int channel = 0; channel < 3; channel++) begin
      field[channel*CHANNEL_FIELD +: CHANNEL_FIELD] =
        CHANNEL_FIELD'(signed'(pixel[channel*BLEND_WIDTH +: BLEND_WIDTH]));
    end
    return field;
  endfunction

  always_comb begin
    write_data = '0;
    for (int position = 0; position < BANKED; position++) begin
      write_data[position*FIELD_WIDTH +: FIELD_WIDTH] = widen(leading[pending_bank][position]);
    end
    for (int position = BANKED; position < PIXELS; position++) begin
      write_data[position*FIELD_WIDTH +: FIELD_WIDTH] = widen(held[position-BANKED]);
    end
  end

  // Assertions start once rst_n has been low at two edges in a row, since
  // the random-start runs begin with the reset tree at random too. Nothing
  // else reads these flags, so synthesis drops them.
  logic reset_low = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    reset_low <= !rst_n;
    if (reset_low && !rst_n) begin
      reset_done <= 1'b1;
    end
  end

  // the waiting word keeps its unbanked pixels until it is written
  no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(pixel_valid && kept && place >= PLACE_WIDTH'(BANKED) && pending));

endmodule
