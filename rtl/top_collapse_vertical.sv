// Vertical taps of an EXPAND: three source rows and a window of three columns.
// Each source row holds its current word and the last three pixels of the
// word before, because a slot's taps can straddle two words. The three rows
// are used one cycle apart (a, then b, then c), so that their words can be
// read in three different cycles of the slot. Rows b and c pick their pixel
// a cycle early, from what their registers are about to hold, so that their
// stages only add.
module top_collapse_vertical
  import spindle_pkg::*;
#(
  parameter int VERTICAL_WIDTH = COLLAPSE_WIDTH + 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] load_next,
  input  logic [WORD_WIDTH-1:0] read_data,
  input  logic tap_valid,
  input  logic [2:0] tap_position,
  input  logic tap_tail,
  input  logic tap_odd,
  output logic [3*VERTICAL_WIDTH-1:0] window [3]
);

  localparam int FIELD = 3 * COLLAPSE_WIDTH;
  localparam int WORD_PIXELS = 7;
  localparam int TAIL_PIXELS = 3;

  // Rows take read_data in the cycle after load_next. The decode is
  // registered here because it reaches every word and tail register.
  logic [2:0] load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= '0;
    end else begin
      load <= load_next;
    end
  end

  // source words and their contents in the next cycle
  logic [FIELD-1:0] word [3][WORD_PIXELS];
  logic [FIELD-1:0] tail [3][TAIL_PIXELS];
  logic [FIELD-1:0] word_next [3][WORD_PIXELS];
  logic [FIELD-1:0] tail_next [3][TAIL_PIXELS];

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      for (int pixel = 0; pixel < WORD_PIXELS; pixel++) begin
        word_next[row][pixel] = load[row] ? read_data[pixel*FIELD +: FIELD] : word[row][pixel];
      end
      for (int pixel = 0; pixel < TAIL_PIXELS; pixel++) begin
        tail_next[row][pixel] = load[row] ? word[row][pixel+WORD_PIXELS-TAIL_PIXELS] : tail[row][pixel];
      end
    end
  end

  always_ff @(posedge clk) begin
    word <= word_next;
    tail <= tail_next;
  end

  // Tap pipeline: row a, row b, row c. The pixel select is decoded once,
  // for row a, and handed on as a one-hot word.
  localparam int PLACES = WORD_PIXELS + TAIL_PIXELS;

  logic [1:0] stage_valid;
  logic [1:0] stage_odd;
  logic [PLACES-1:0] select_a;
  logic [PLACES-1:0] select_b;

  always_comb begin
    select_a = '0;
    for (int place = 0; place < WORD_PIXELS; place++) begin
      select_a[place] = !tap_tail && tap_position == 3'(place);
    end
    for (int place = 0; place < TAIL_PIXELS; place++) begin
      select_a[WORD_PIXELS+place] = tap_tail && tap_position == 3'(place + WORD_PIXELS - TAIL_PIXELS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], tap_valid};
    end
  end

  always_ff @(posedge clk) begin
    select_b <= select_a;
    stage_odd <= {stage_odd[0], tap_odd};
  end

  // Pixel picks: row a from its word now, rows b and c from the words that
  // their stages will see.
  logic [FIELD-1:0] pixel_a;
  logic [FIELD-1:0] early_b;
  logic [FIELD-1:0] early_c;
  logic [FIELD-1:0] pixel_b;
  logic [FIELD-1:0] pixel_c;

  always_comb begin
    pixel_a = '0;
    early_b = '0;
    early_c = '0;
    for (int place = 0; place < WORD_PIXELS; place++) begin
      pixel_a = pixel_a | (word[0][place] & {FIELD{select_a[place]}});
      early_b = early_b | (word_next[1][place] & {FIELD{select_a[place]}});
      early_c = early_c | (word_next[2][place] & {FIELD{select_b[place]}});
    end
    for (int place = 0; place < TAIL_PIXELS; place++) begin
      pixel_a = pixel_a | (tail[0][place] & {FIELD{select_a[WORD_PIXELS+place]}});
      early_b = early_b | (tail_next[1][place] & {FIELD{select_a[WORD_PIXELS+place]}});
      early_c = early_c | (tail_next[2][place] & {FIELD{select_b[WORD_PIXELS+place]}});
    end
  end

  always_ff @(posedge clk) begin
    pixel_b <= early_b;
    pixel_c <= early_c;
  end

  // Even rows weigh rows a, b, c as 1, 6, 1 and odd rows a, b as 4, 4.
  logic signed [VERTICAL_WIDTH-1:0] partial_a [3];
  logic signed [VERTICAL_WIDTH-1:0] partial_b [3];

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [VERTICAL_WIDTH-1:0] a;
      logic signed [VERTICAL_WIDTH-1:0] b;
      logic signed [VERTICAL_WIDTH-1:0] c;
      a = VERTICAL_WIDTH'(signed'(pixel_a[channel*COLLAPSE_WIDTH +: COLLAPSE_WIDTH]));
      b = VERTICAL_WIDTH'(signed'(pixel_b[channel*COLLAPSE_WIDTH +: COLLAPSE_WIDTH]));
      c = VERTICAL_WIDTH'(signed'(pixel_c[channel*COLLAPSE_WIDTH +: COLLAPSE_WIDTH]));
      partial_a[channel] <= tap_odd ? a <<< 2 : a;
      partial_b[channel] <= partial_a[channel] + (stage_odd[0] ? b <<< 2 : (b <<< 2) + (b <<< 1));
      if (stage_valid[1]) begin
        window[0][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH] <= window[1][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH];
        window[1][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH] <= window[2][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH];
        window[2][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH] <= stage_odd[1] ? partial_b[channel]
                                                                            : partial_b[channel] + c;
      end
    end
  end

endmodule
