// Contrast rows, luma and the weight of every level-0 pixel
//
// Two macros hold the last two input rows as RGB, four columns a word with the
// older row in slot 0. A word is read before its first column and written back at
// its last, with slot 1 moved down and the new row put in slot 1, so the rows roll
// without a write mask. The pixel of row p-1 leaves one column behind its advance,
// once the next column of its 3x3 window is in, and the row's last column is taken
// a cycle after the last advance from the window as it stands (an apron value).
module lane_weight
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic step,
  input  logic [COLUMN_WIDTH-1:0] column,
  input  logic zero_event,
  input  logic contrast_top,
  input  logic contrast_bottom,
  input  logic [PIXEL_WIDTH-1:0] pixel,
  output logic [TABLE_INDEX_WIDTH-1:0] contrast_index,
  output logic [TABLE_INDEX_WIDTH-1:0] saturation_index,
  output logic [TABLE_INDEX_WIDTH-1:0] exposure_index,
  input  logic [TABLE_DATA_WIDTH-1:0] contrast_weight,
  input  logic [TABLE_DATA_WIDTH-1:0] saturation_weight,
  input  logic [TABLE_DATA_WIDTH-1:0] exposure_weight,
  output logic out_early,
  output logic [PIXEL_WIDTH+WEIGHT_WIDTH-1:0] out_pixel
);

  localparam int WORD_COLUMNS = 4;
  localparam int WORDS = STRIPE_COLUMNS / WORD_COLUMNS;
  localparam int MACROS = 2;
  localparam int WORD_INDEX_WIDTH = $clog2(WORDS);
  localparam int ADDRESS_WIDTH = 6;
  localparam int SLOT_WIDTH = WORD_COLUMNS * PIXEL_WIDTH;

  // advance and event pipelines, indexed by stage
  logic [6:2] step_stage;
  logic [11:2] event_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_stage <= '0;
      event_stage <= '0;
    end else begin
      step_stage <= {step_stage[5:2], step};
      event_stage <= {event_stage[10:2], zero_event};
    end
  end

  assign out_early = event_stage[11];

  // store requests (stage 1)
  logic [WORD_INDEX_WIDTH-1:0] word;
  logic [WORD_INDEX_WIDTH-1:0] next_word;
  logic word_end;

  assign word = column[COLUMN_WIDTH-1:2];
  assign next_word = word == WORD_INDEX_WIDTH'(WORDS - 1) ? '0 : word + 1'b1;
  assign word_end = step && column[1:0] == 2'd3;

  logic write_pending;
  logic [WORD_INDEX_WIDTH-1:0] write_word;
  logic [3:2] capture;
  logic [3:2] capture_macro;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      capture <= '0;
    end else begin
      write_pending <= word_end;
      capture <= {capture[2], word_end};
    end
  end

  always_ff @(posedge clk) begin
    write_word <= word;
    capture_macro <= {capture_macro[2], next_word[0]};
  end

  // macros, even words in the first and odd words in the second
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [ADDRESS_WIDTH-1:0] macro_address [MACROS];
  logic [WORD_WIDTH-1:0] read_data [MACROS];
  logic [WORD_WIDTH-1:0] write_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic read_here;
    logic write_here;

    assign read_here = word_end && next_word[0] == 1'(macro);
    assign write_here = write_pending && write_word[0] == 1'(macro);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable[macro] <= 1'b0;
        macro_write[macro] <= 1'b0;
      end else begin
        macro_enable[macro] <= read_here | write_here;
        macro_write[macro] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      macro_address[macro] <= write_here ? write_word[WORD_INDEX_WIDTH-1:1] : next_word[WORD_INDEX_WIDTH-1:1];
    end

    sram_64x256 u_store (
      .clk(clk),
      .enable(macro_enable[macro]),
      .write(macro_write[macro]),
      .address(macro_address[macro]),
      .write_data(write_data),
      .read_data(read_data[macro])
    );
  end

  // stages 2 and 3
  logic [PIXEL_WIDTH-1:0] live_2;
  logic [PIXEL_WIDTH-1:0] live_3;
  logic [1:0] phase_2;
  logic [1:0] phase_3;
  logic top_2;
  logic top_3;
  logic bottom_2;
  logic bottom_3;

  always_ff @(posedge clk) begin
    live_2 <= pixel;
    live_3 <= live_2;
    phase_2 <= column[1:0];
    phase_3 <= phase_2;
    top_2 <= contrast_top;
    top_3 <= top_2;
    bottom_2 <= contrast_bottom;
    bottom_3 <= bottom_2;
  end

  // rolling word and the new row's first three columns
  logic [2*SLOT_WIDTH-1:0] rows;
  logic [PIXEL_WIDTH-1:0] held [WORD_COLUMNS-1];

  always_ff @(posedge clk) begin
    if (capture[3]) begin
      rows <= read_data[capture_macro[3]][2*SLOT_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (step_stage[3] && phase_3 != 2'd3) begin
      held[phase_3] <= live_3;
    end
  end

  assign write_data = {{(WORD_WIDTH - 2 * SLOT_WIDTH){1'b0}}, live_3, held[2], held[1], held[0], rows[2*SLOT_WIDTH-1:SLOT_WIDTH]};

  // rows p-2, p-1 and p, mirrored at the stripe's first and last row
  logic [PIXEL_WIDTH-1:0] upper;
  logic [PIXEL_WIDTH-1:0] upper_4;
  logic [PIXEL_WIDTH-1:0] middle_4;
  logic [PIXEL_WIDTH-1:0] lower_4;

  assign upper = rows[int'(phase_3)*PIXEL_WIDTH +: PIXEL_WIDTH];

  always_ff @(posedge clk) begin
    upper_4 <= top_3 ? live_3 : upper;
    middle_4 <= rows[SLOT_WIDTH + int'(phase_3)*PIXEL_WIDTH +: PIXEL_WIDTH];
    lower_4 <= bottom_3 ? upper : live_3;
  end

  // luma
  logic [PIXEL_WIDTH-1:0] luma_source [3];
  logic [14:0] red_blue_5 [3];
  logic [7:0] green_5 [3];
  logic [PIXEL_WIDTH-1:0] middle_5;
  logic [7:0] luma_6 [3];
  logic [PIXEL_WIDTH-1:0] middle_6;

  assign luma_source[0] = upper_4;
  assign luma_source[1] = middle_4;
  assign luma_source[2] = lower_4;

  for (genvar row = 0; row < 3; row++) begin : g_luma
    logic [15:0] luma_sum;

    always_ff @(posedge clk) begin
      red_blue_5[row] <= 15'(luma_source[row][7:0]) * 15'(77) + 15'(luma_source[row][23:16]) * 15'(29);
      green_5[row] <= luma_source[row][15:8];
    end

    assign luma_sum = 16'(red_blue_5[row]) + 16'(green_5[row]) * 16'(150) + 16'd128;

    always_ff @(posedge clk) begin
      luma_6[row] <= 8'(luma_sum >> 8);
    end
  end

  always_ff @(posedge clk) begin
    middle_5 <= middle_4;
    middle_6 <= middle_5;
  end

  // 3x3 window history, shifted by advances
  logic [7:0] middle_left;
  logic [7:0] middle_far_left;
  logic [7:0] upper_left;
  logic [7:0] lower_left;
  logic [PIXEL_WIDTH-1:0] centre_pixel;

  always_ff @(posedge clk) begin
    if (step_stage[6]) begin
      middle_left <= luma_6[1];
      middle_far_left <= middle_left;
      upper_left <= luma_6[0];
      lower_left <= luma_6[2];
      centre_pixel <= middle_6;
    end
  end

  // contrast, saturation and exposure of the window's centre
  logic [8:0] side_7;
  logic [8:0] vertical_7;
  logic [7:0] centre_7;
  logic [7:0] red_green_high_7;
  logic [7:0] red_green_low_7;
  logic [7:0] blue_7;
  logic [TABLE_INDEX_WIDTH-1:0] exposure_7;

  always_ff @(posedge clk) begin
    side_7 <= 9'(middle_far_left) + 9'(luma_6[1]);
    vertical_7 <= 9'(upper_left) + 9'(lower_left);
    centre_7 <= middle_left;
    red_green_high_7 <= centre_pixel[7:0] > centre_pixel[15:8] ? centre_pixel[7:0] : centre_pixel[15:8];
    red_green_low_7 <= centre_pixel[7:0] > centre_pixel[15:8] ? centre_pixel[15:8] : centre_pixel[7:0];
    blue_7 <= centre_pixel[23:16];
    exposure_7 <= middle_left[7:3];
  end

  logic signed [10:0] difference_8;
  logic [7:0] brightest_8;
  logic [7:0] darkest_8;
  logic [TABLE_INDEX_WIDTH-1:0] exposure_8;

  always_ff @(posedge clk) begin
    difference_8 <= signed'({1'b0, centre_7, 2'b00}) - signed'({2'b00, side_7}) - signed'({2'b00, vertical_7});
    brightest_8 <= red_green_high_7 > blue_7 ? red_green_high_7 : blue_7;
    darkest_8 <= red_green_low_7 < blue_7 ? red_green_low_7 : blue_7;
    exposure_8 <= exposure_7;
  end

  logic [10:0] magnitude;
  logic [7:0] spread;

  assign magnitude = difference_8 < 0 ? 11'(-difference_8) : 11'(difference_8);
  assign spread = brightest_8 - darkest_8;

  always_ff @(posedge clk) begin
    contrast_index <= magnitude >= 11'd64 ? 5'd31 : magnitude[5:1];
    saturation_index <= TABLE_INDEX_WIDTH'(spread >> 3);
    exposure_index <= exposure_8;
  end

  // weight product
  logic [TABLE_DATA_WIDTH-1:0] contrast_10;
  logic [TABLE_DATA_WIDTH-1:0] saturation_10;
  logic [TABLE_DATA_WIDTH-1:0] exposure_10;
  logic [15:0] pair_11;
  logic [TABLE_DATA_WIDTH-1:0] exposure_11;
  logic [15:0] high_12;
  logic [7:0] low_12;
  logic [15:0] weight_sum;
  logic [WEIGHT_WIDTH-1:0] weight_13;

  always_ff @(posedge clk) begin
    contrast_10 <= contrast_weight;
    saturation_10 <= saturation_weight;
    exposure_10 <= exposure_weight;
    pair_11 <= contrast_10 * saturation_10;
    exposure_11 <= exposure_10;
    high_12 <= pair_11[15:8] * exposure_11;
    low_12 <= 8'((16'(pair_11[7:0]) * 16'(exposure_11)) >> 8);
  end

  // (P >> 16) + 1 of the 24-bit product P from its two partial products, which fits
  // 16 bits because a weight is at most 254
  assign weight_sum = high_12 + 16'(low_12) + 16'd256;

  always_ff @(posedge clk) begin
    weight_13 <= 8'(weight_sum >> 8);
  end

  // centre pixel, carried alongside
  logic [PIXEL_WIDTH-1:0] colour [7:13];

  always_ff @(posedge clk) begin
    colour[7] <= centre_pixel;
    for (int stage = 8; stage <= 13; stage++) begin
      colour[stage] <= colour[stage-1];
    end
  end

  assign out_pixel = {weight_13, colour[13]};

endmodule
