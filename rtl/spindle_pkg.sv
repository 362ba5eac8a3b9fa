// Sizes shared by the lane and the top
package spindle_pkg;

  // pyramid depth, 3 to 5
  localparam int PYRAMID_LEVELS = 4;
  localparam int COARSE_LEVELS = PYRAMID_LEVELS - 1;
  localparam int LEVEL_WIDTH = $clog2(PYRAMID_LEVELS);

  // stripe geometry
  localparam int STRIPE_COLUMNS = 320;
  localparam int APRON_COLUMNS = 32;
  localparam int INTERIOR_COLUMNS = 256;
  localparam int COLUMN_WIDTH = 9;
  localparam int ROW_WIDTH = 12;
  localparam int ROW_ALIGN = 1 << (PYRAMID_LEVELS - 1);
  localparam int MIN_STRIPE_ROWS = 48;
  localparam int RESET_STRIPE_ROWS = 3840;

  // input FIFO and lockstep
  localparam int INPUT_FIFO_DEPTH = 8;
  localparam int CREDIT_WIDTH = 5;

  // line store words
  localparam int PIXELS_PER_WORD = 8;
  localparam int WORD_WIDTH = 256;

  // weight tables
  localparam int TABLE_COUNT = 3;
  localparam int TABLE_ENTRIES = 32;
  localparam int TABLE_INDEX_WIDTH = 5;
  localparam int TABLE_ADDRESS_WIDTH = 7;
  localparam int TABLE_DATA_WIDTH = 8;
  localparam int TABLE_CONTRAST = 0;
  localparam int TABLE_SATURATION = 1;
  localparam int TABLE_EXPOSURE = 2;

  // pixel, weight and band formats
  localparam int CHANNEL_WIDTH = 8;
  localparam int PIXEL_WIDTH = 24;
  localparam int WEIGHT_WIDTH = 8;
  localparam int LAPLACIAN_WIDTH = 9;
  localparam int BAND_WIDTH = WEIGHT_WIDTH + 3 * LAPLACIAN_WIDTH;

  // blend and collapse formats
  localparam int NUMERATOR_WIDTH = 19;
  localparam int DENOMINATOR_WIDTH = 10;
  localparam int RECIPROCAL_WIDTH = 18;
  localparam int BLEND_WIDTH = 10;
  localparam int COLLAPSE_WIDTH = 12;
  localparam int OUTPUT_CHANNEL_WIDTH = 10;

  // stripe tail: level-0 row times that flush the mirrored rows below a stripe
  localparam int TAIL_ROWS = 5 << (PYRAMID_LEVELS - 2);

  // band stores: rows of B_k that the top holds for each level
  function automatic int store_rows(int level);
    case (level)
      0: return 32;
      1: return 13;
      2: return 6;
      default: return 8;
    endcase
  endfunction

  // Input row, counted from the band row's own input row (i << k), before
  // which no pixel of band row i of level k can leave a lane: the Gaussian
  // rows it needs are not complete earlier. The join reserves store rows
  // at this lag, tail rows counting on from N.
  function automatic int gaussian_lag(int level);
    int lag;
    lag = 1;
    for (int step = 1; step <= level; step++) begin
      lag = lag + (1 << step);
    end
    return lag;
  endfunction

  function automatic int band_lag(int level);
    if (level == PYRAMID_LEVELS - 1) begin
      return gaussian_lag(level);
    end
    return (1 << level) + gaussian_lag(level + 1);
  endfunction

  // scan chains
  localparam int LANE_CHAINS = 16;
  localparam int TOP_CHAINS = LANE_CHAINS + 1;

endpackage
