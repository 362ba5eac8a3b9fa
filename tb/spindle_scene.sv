// Bracketed test scenes and weight tables for the top-level testbench
package spindle_scene;
  import spindle_pkg::*;
  import spindle_model::*;

  typedef enum int {
    SCENE_BRACKETED,
    SCENE_FLAT_CLIPPED,
    SCENE_MIXED
  } scene_kind;

  localparam int RADIANCE_MAX = 4095;

  // Well-exposedness: 255 exp(-(y - 128)^2 / (2 x 51^2)) at each bin centre,
  // and a darker variant centred on 96 with a sigma of 40
  localparam int EXPOSURE_TABLE[2][TABLE_ENTRIES] = '{
    '{13, 19, 27, 37, 50, 66, 84, 105, 128, 152, 176, 199, 219, 236, 248, 254,
      254, 248, 236, 219, 199, 176, 152, 128, 105, 84, 66, 50, 37, 27, 19, 13},
    '{18, 28, 42, 60, 83, 110, 139, 170, 200, 225, 244, 254, 254, 244, 225, 200,
      170, 139, 110, 83, 60, 42, 28, 18, 11, 7, 4, 2, 1, 1, 0, 0}
  };

  function automatic int unsigned mix(int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned hash(int unsigned seed, int unsigned a, int unsigned b = 0,
                                       int unsigned c = 0);
    return mix(mix(mix(seed ^ 32'h9e3779b9) ^ a) + b * 32'h85ebca6b + c * 32'hc2b2ae35);
  endfunction

  // Table set 0 is the contrast ramp, a saturation ramp with a floor and the
  // Gaussian around mid-grey; set 1 has steeper ramps and the darker Gaussian.
  // Every higher set is random, so that across the runs each bit of each
  // entry is seen both set and clear.
  function automatic int table_entry(int set, int table_index, int entry);
    int value;
    if (set > 1) begin
      return int'(hash(set, 13, table_index, entry) % 256);
    end
    case (table_index)
      TABLE_CONTRAST: value = set == 0 ? 24 * entry : 40 * entry;
      TABLE_SATURATION: value = set == 0 ? 32 + 16 * entry : 8 + 24 * entry;
      default: value = EXPOSURE_TABLE[set][entry];
    endcase
    return value > 255 ? 255 : value;
  endfunction

  // Scene radiance in 12 bits: a lit gradient, two light sources, a dark
  // band, a checkered patch, colour tints and noise. The first two and the
  // last 16 rows carry strong vertical gradients, so that both row mirrors
  // and the bottom EXPAND rows see changing content.
  function automatic int radiance(int unsigned seed, int rows, int row, int column,
                                  int channel);
    int value;
    int dr;
    int dc;
    int radius;
    int centre_row;
    int centre_column;
    int tint;
    int bottom;

    value = 40 + ((column * (2 + hash(seed, 1) % 10)) >> 1) + row * (hash(seed, 2) % 24);

    for (int light = 0; light < 2; light++) begin
      centre_row = int'(hash(seed, 3, light) % rows);
      centre_column = 24 + int'(hash(seed, 4, light) % 272);
      radius = 6 + int'(hash(seed, 5, light) % 18);
      dr = row - centre_row;
      dc = column - centre_column;
      if (dr * dr + dc * dc < radius * radius) begin
        value += 3000 - 6 * (dr * dr + dc * dc);
      end
    end

    if (column >= 100 + int'(hash(seed, 6) % 60) && column < 150 + int'(hash(seed, 6) % 60)) begin
      value = value / 6;
    end
    if (column >= 200 && column < 260 && row >= 8 && row < rows - 20) begin
      value += ((row / 3 + column / 3) % 2 == 1) ? 900 : 0;
    end

    tint = 12 + int'(hash(seed, 7, channel, (column / 40 + row / 16) % 5) % 9);
    value = (value * tint) >> 4;

    if (row < 2) begin
      value += row == 0 ? 1800 : 300;
    end
    bottom = rows - 16;
    if (row >= bottom) begin
      case ((row - bottom) % 3)
        0: value = 3600 - 40 * (row - bottom);
        1: value = 90 + (column & 31) * 6;
        default: value = 1200 + 150 * (row - bottom) * channel;
      endcase
    end

    value += int'(hash(seed, row, column, channel) % 97) - 48;
    if (value < 0) begin
      value = 0;
    end
    if (value > RADIANCE_MAX) begin
      value = RADIANCE_MAX;
    end
    return value;
  endfunction

  // Exposure e sees the radiance at a gain of 4^e, clipped to 8 bits
  function automatic int exposed(int value, int exposure);
    value = (value << (2 * exposure)) >> 6;
    return value > 255 ? 255 : value;
  endfunction

  // The flat and clipped scene gives each exposure its own uniform colour
  // in the upper half of the stripe. Below, every exposure is saturated on
  // the left and black on the right.
  //
  // The mixed scene gives each exposure a scene of its own at full range,
  // with blocks of random colour, so that every lane's weight and bands
  // reach the fused pixel. A bracketed scene leaves the longest exposure
  // mostly clipped and its lane with the least weight.
  function automatic int exposure_value(scene_kind kind, int unsigned seed, int rows, int row,
                                        int column, int channel, int exposure);
    case (kind)
      SCENE_FLAT_CLIPPED: begin
        if (row < rows / 2) begin
          return int'(hash(seed, 11, exposure, channel) % 256);
        end
        return column < STRIPE_COLUMNS / 2 ? 255 : 0;
      end
      SCENE_MIXED: begin
        if ((row / 4 + column / 8 + 3 * exposure) % 11 == 0) begin
          return int'(hash(seed, row, column, 4 * exposure + channel) % 256);
        end
        return radiance(hash(seed, 12, exposure), rows, row, column, channel) >> 4;
      end
      default: return exposed(radiance(seed, rows, row, column, channel), exposure);
    endcase
  endfunction

  function automatic void fill(fusion model, scene_kind kind, int unsigned seed);
    int unsigned rgb;

    for (int r = 0; r < model.rows; r++) begin
      for (int c = 0; c < STRIPE_COLUMNS; c++) begin
        for (int e = 0; e < EXPOSURES; e++) begin
          rgb = 0;
          for (int ch = 0; ch < 3; ch++) begin
            rgb |= exposure_value(kind, seed, model.rows, r, c, ch, e) << (8 * ch);
          end
          model.set_pixel(e, r, c, rgb);
        end
      end
    end
  endfunction

endpackage
