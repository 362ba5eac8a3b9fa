// Reference model of a fused stripe: weights, pyramids, blend and collapse
package spindle_model;
  import spindle_pkg::*;

  localparam int TOP_LEVEL = PYRAMID_LEVELS - 1;
  localparam int EXPOSURES = 4;
  localparam int CHANNELS = 4;
  localparam int WEIGHT = 3;

  // Rows and columns beyond an edge reflect about the edge sample without
  // repeating it. No filter here reaches more than two samples out.
  function automatic int reflect(int index, int size);
    if (index < 0) begin
      return -index;
    end
    if (index >= size) begin
      return 2 * (size - 1) - index;
    end
    return index;
  endfunction

  class plane;
    int rows;
    int columns;
    int value[];

    function new(int rows, int columns);
      this.rows = rows;
      this.columns = columns;
      value = new[rows * columns];
    endfunction
  endclass

  // REDUCE with the 5-tap kernel, columns first, one rounding at the end.
  // The loops work on local copies of the samples because element access
  // through a class handle is slow in the simulators.
  function automatic plane reduce(plane fine);
    plane coarse;
    int source[];
    int across[];
    int result[];
    int rows;
    int columns;
    int half_rows;
    int half_columns;
    int base;
    int sum;

    rows = fine.rows;
    columns = fine.columns;
    half_rows = rows / 2;
    half_columns = columns / 2;
    source = fine.value;

    across = new[rows * half_columns];
    for (int r = 0; r < rows; r++) begin
      base = r * columns;
      for (int j = 0; j < half_columns; j++) begin
        across[r * half_columns + j] = source[base + reflect(2 * j - 2, columns)]
                                       + 4 * source[base + reflect(2 * j - 1, columns)]
                                       + 6 * source[base + 2 * j]
                                       + 4 * source[base + reflect(2 * j + 1, columns)]
                                       + source[base + reflect(2 * j + 2, columns)];
      end
    end

    result = new[half_rows * half_columns];
    for (int i = 0; i < half_rows; i++) begin
      for (int j = 0; j < half_columns; j++) begin
        sum = across[reflect(2 * i - 2, rows) * half_columns + j]
              + 4 * across[reflect(2 * i - 1, rows) * half_columns + j]
              + 6 * across[2 * i * half_columns + j]
              + 4 * across[reflect(2 * i + 1, rows) * half_columns + j]
              + across[reflect(2 * i + 2, rows) * half_columns + j];
        result[i * half_columns + j] = (sum + 128) >>> 8;
      end
    end

    coarse = new(half_rows, half_columns);
    coarse.value = result;
    return coarse;
  endfunction

  // EXPAND to twice the size: taps 1 6 1 on even outputs and 4 4 on odd
  // ones, coarse samples reflected at the coarse size, then E_s rounding
  function automatic plane expand(plane coarse, int shift);
    plane fine;
    int source[];
    int across[];
    int result[];
    int rows;
    int columns;
    int fine_columns;
    int base;
    int sum;

    rows = coarse.rows;
    columns = coarse.columns;
    fine_columns = 2 * columns;
    source = coarse.value;

    across = new[rows * fine_columns];
    for (int i = 0; i < rows; i++) begin
      base = i * columns;
      for (int c = 0; c < fine_columns; c++) begin
        if (c % 2 == 0) begin
          sum = source[base + reflect(c / 2 - 1, columns)] + 6 * source[base + c / 2]
                + source[base + reflect(c / 2 + 1, columns)];
        end else begin
          sum = 4 * source[base + (c - 1) / 2] + 4 * source[base + reflect((c + 1) / 2, columns)];
        end
        across[i * fine_columns + c] = sum;
      end
    end

    result = new[2 * rows * fine_columns];
    for (int r = 0; r < 2 * rows; r++) begin
      for (int c = 0; c < fine_columns; c++) begin
        if (r % 2 == 0) begin
          sum = across[reflect(r / 2 - 1, rows) * fine_columns + c]
                + 6 * across[r / 2 * fine_columns + c]
                + across[reflect(r / 2 + 1, rows) * fine_columns + c];
        end else begin
          sum = 4 * across[(r - 1) / 2 * fine_columns + c]
                + 4 * across[reflect((r + 1) / 2, rows) * fine_columns + c];
        end
        result[r * fine_columns + c] = (sum + (1 << (shift - 1))) >>> shift;
      end
    end

    fine = new(2 * rows, fine_columns);
    fine.value = result;
    return fine;
  endfunction

  // 2^19 / den rounded to nearest
  function automatic longint reciprocal(int denominator);
    return ((longint'(1) << 20) / denominator + 1) >>> 1;
  endfunction

  function automatic int blend(longint numerator, int denominator);
    return int'((numerator * reciprocal(denominator) + (longint'(1) << 17)) >>> 18);
  endfunction

  class fusion;
    int rows;
    int table_value[TABLE_COUNT][TABLE_ENTRIES];
    int unsigned pixel[];
    int unsigned fused[];

    plane gauss[EXPOSURES][PYRAMID_LEVELS][CHANNELS];
    plane band[EXPOSURES][PYRAMID_LEVELS][3];
    plane blended[PYRAMID_LEVELS][3];

    function new(int rows);
      this.rows = rows;
      pixel = new[EXPOSURES * rows * STRIPE_COLUMNS];
      fused = new[rows * INTERIOR_COLUMNS];
    endfunction

    function void set_pixel(int exposure, int row, int column, int unsigned rgb);
      pixel[(exposure * rows + row) * STRIPE_COLUMNS + column] = rgb;
    endfunction

    function int unsigned get_pixel(int exposure, int row, int column);
      return pixel[(exposure * rows + row) * STRIPE_COLUMNS + column];
    endfunction

    function int unsigned get_fused(int row, int column);
      return fused[row * INTERIOR_COLUMNS + column];
    endfunction

    // G_0: pixel and weight
    function void weigh(int exposure);
      plane channel_plane;
      int channel_value[CHANNELS][];
      int luma[];
      int unsigned rgb;
      int size;
      int p;
      int brightest;
      int darkest;
      int contrast;
      int contrast_index;
      int product;

      size = rows * STRIPE_COLUMNS;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_value[ch] = new[size];
      end
      luma = new[size];

      for (p = 0; p < size; p++) begin
        rgb = pixel[exposure * size + p];
        for (int ch = 0; ch < 3; ch++) begin
          channel_value[ch][p] = int'((rgb >> (8 * ch)) & 8'hff);
        end
        luma[p] = (77 * channel_value[0][p] + 150 * channel_value[1][p]
                   + 29 * channel_value[2][p] + 128) >>> 8;
      end

      for (int r = 0; r < rows; r++) begin
        for (int c = 0; c < STRIPE_COLUMNS; c++) begin
          p = r * STRIPE_COLUMNS + c;
          brightest = channel_value[0][p];
          darkest = channel_value[0][p];
          for (int ch = 1; ch < 3; ch++) begin
            brightest = channel_value[ch][p] > brightest ? channel_value[ch][p] : brightest;
            darkest = channel_value[ch][p] < darkest ? channel_value[ch][p] : darkest;
          end

          contrast = 4 * luma[p]
                     - luma[reflect(r - 1, rows) * STRIPE_COLUMNS + c]
                     - luma[reflect(r + 1, rows) * STRIPE_COLUMNS + c]
                     - luma[r * STRIPE_COLUMNS + reflect(c - 1, STRIPE_COLUMNS)]
                     - luma[r * STRIPE_COLUMNS + reflect(c + 1, STRIPE_COLUMNS)];
          if (contrast < 0) begin
            contrast = -contrast;
          end
          contrast_index = contrast >> 1;
          if (contrast_index > TABLE_ENTRIES - 1) begin
            contrast_index = TABLE_ENTRIES - 1;
          end

          product = table_value[TABLE_CONTRAST][contrast_index]
                    * table_value[TABLE_SATURATION][(brightest - darkest) >> 3]
                    * table_value[TABLE_EXPOSURE][luma[p] >> 3];
          channel_value[WEIGHT][p] = (product >> 16) + 1;
        end
      end

      for (int ch = 0; ch < CHANNELS; ch++) begin
        channel_plane = new(rows, STRIPE_COLUMNS);
        channel_plane.value = channel_value[ch];
        gauss[exposure][0][ch] = channel_plane;
      end
    endfunction

    // Planes are filled through local handles and arrays. Writing an element
    // through an array of handles was lost in one simulator.
    function void run();
      plane result;
      plane expanded;
      plane collapsed;
      int sample[];
      int detail[];
      int weight[];
      int numerator[];
      int denominator[];
      int value;

      // pyramids and bands of each exposure
      for (int e = 0; e < EXPOSURES; e++) begin
        weigh(e);
        for (int k = 1; k < PYRAMID_LEVELS; k++) begin
          for (int ch = 0; ch < CHANNELS; ch++) begin
            gauss[e][k][ch] = reduce(gauss[e][k - 1][ch]);
          end
        end
        for (int k = 0; k < PYRAMID_LEVELS; k++) begin
          for (int ch = 0; ch < 3; ch++) begin
            if (k == TOP_LEVEL) begin
              band[e][k][ch] = gauss[e][k][ch];
            end else begin
              expanded = expand(gauss[e][k + 1][ch], 6);
              sample = gauss[e][k][ch].value;
              detail = expanded.value;
              for (int p = 0; p < detail.size(); p++) begin
                detail[p] = sample[p] - detail[p];
              end
              result = new(expanded.rows, expanded.columns);
              result.value = detail;
              band[e][k][ch] = result;
            end
          end
        end
      end

      // normalized blend at each level
      for (int k = 0; k < PYRAMID_LEVELS; k++) begin
        for (int ch = 0; ch < 3; ch++) begin
          result = new(gauss[0][k][ch].rows, gauss[0][k][ch].columns);
          numerator = new[result.value.size()];
          denominator = new[result.value.size()];
          for (int e = 0; e < EXPOSURES; e++) begin
            weight = gauss[e][k][WEIGHT].value;
            detail = band[e][k][ch].value;
            for (int p = 0; p < detail.size(); p++) begin
              numerator[p] += weight[p] * detail[p];
              denominator[p] += weight[p];
            end
          end
          for (int p = 0; p < numerator.size(); p++) begin
            numerator[p] = blend(numerator[p], denominator[p]);
          end
          result.value = numerator;
          blended[k][ch] = result;
        end
      end

      // collapse and the 10-bit output
      for (int ch = 0; ch < 3; ch++) begin
        collapsed = blended[TOP_LEVEL][ch];
        for (int k = TOP_LEVEL - 1; k >= 1; k--) begin
          expanded = expand(collapsed, 6);
          sample = blended[k][ch].value;
          detail = expanded.value;
          for (int p = 0; p < detail.size(); p++) begin
            detail[p] = sample[p] + detail[p];
          end
          collapsed = new(expanded.rows, expanded.columns);
          collapsed.value = detail;
        end
        expanded = expand(collapsed, 4);
        sample = blended[0][ch].value;
        detail = expanded.value;

        for (int r = 0; r < rows; r++) begin
          for (int x = 0; x < INTERIOR_COLUMNS; x++) begin
            value = r * STRIPE_COLUMNS + x + APRON_COLUMNS;
            value = (4 * sample[value] + detail[value] + 1) >>> 1;
            if (value < 0) begin
              value = 0;
            end
            if (value > 1023) begin
              value = 1023;
            end
            if (ch == 0) begin
              fused[r * INTERIOR_COLUMNS + x] = 0;
            end
            fused[r * INTERIOR_COLUMNS + x] |= value << (OUTPUT_CHANNEL_WIDTH * ch);
          end
        end
      end
    endfunction
  endclass

endpackage
