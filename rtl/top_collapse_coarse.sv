// Collapse of the coarse levels, R_k = B_k + E_6(R_k+1) for 0 < k < T.
// A job makes one row of R_k from its B_k row and two or three rows of
// R_k+1 (B_T for the level below the top), seven pixels in each eight-cycle
// slot, and writes every word back over the B_k word that it came from.
// Jobs run back to back, the finest level first, once their rows are in.
module top_collapse_coarse
  import spindle_pkg::*;
#(
  parameter int COUNT_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] phase,
  input  logic [ROW_WIDTH-1:0] stripe_rows [2],
  input  logic [COUNT_WIDTH-1:0] rows_written [PYRAMID_LEVELS],
  output logic [COUNT_WIDTH-1:0] level1_rows_done,
  output logic level1_ahead,
  output logic [1:0] source_release [PYRAMID_LEVELS],

  // macros: 0 holds level 1, 1 level 2, 2 the levels above
  output logic [2:0] request,
  output logic write,
  output logic [7:0] address,
  output logic [WORD_WIDTH-1:0] write_data,
  input  logic [WORD_WIDTH-1:0] read_data [3]
);

  localparam int TOP_LEVEL = PYRAMID_LEVELS - 1;
  localparam int JOB_LEVELS = PYRAMID_LEVELS - 2;
  localparam int JOB_WIDTH = JOB_LEVELS > 1 ? $clog2(JOB_LEVELS) : 1;
  localparam int WORD_PIXELS = 7;
  localparam int FIELD = 3 * COLLAPSE_WIDTH;
  localparam int VERTICAL_WIDTH = COLLAPSE_WIDTH + 3;
  localparam int SUM_WIDTH = VERTICAL_WIDTH + 3;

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

  function automatic int row_words(int level);
    return (last_column(level) - first_column(level) + WORD_PIXELS) / WORD_PIXELS;
  endfunction

  function automatic int macro_of(int level);
    return level < 3 ? level - 1 : 2;
  endfunction

  // levels 3 and up share the last macro, one region after another
  function automatic int region_start(int level);
    int start;
    start = 0;
    for (int below = 3; below < level; below++) begin
      start = start + store_rows(below) * row_words(below);
    end
    return start;
  endfunction

  function automatic int last_base(int level);
    return region_start(level) + (store_rows(level) - 1) * row_words(level);
  endfunction

  logic decide_run;
  logic decide_fetch;

  assign decide_run = phase == 3'd7;
  assign decide_fetch = phase == 3'd3;

  // the job in the present slot
  logic running;
  logic [JOB_WIDTH-1:0] run_level;
  logic run_last;

  // rows waiting at each job level
  logic [ROW_WIDTH-1:0] next_row [JOB_LEVELS];
  logic [JOB_LEVELS-1:0] next_parity;
  logic [COUNT_WIDTH-1:0] next_count [JOB_LEVELS];
  logic [7:0] next_base [JOB_LEVELS];
  logic [COUNT_WIDTH-1:0] next_source_count [JOB_LEVELS];
  logic [7:0] next_source_base [JOB_LEVELS];
  logic [COUNT_WIDTH-1:0] rows_done [JOB_LEVELS];
  logic [JOB_LEVELS-1:0] ready;

  // context that a job takes when it starts
  logic [JOB_LEVELS-1:0] last_row;
  logic [7:0] start_own_up [JOB_LEVELS];
  logic [7:0] start_base [JOB_LEVELS][3];
  logic [1:0] start_release [JOB_LEVELS];
  logic [JOB_LEVELS-1:0] advance;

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

  for (genvar job = 0; job < JOB_LEVELS; job++) begin : g_level
    localparam int LEVEL = job + 1;
    localparam int OWN_WORDS = row_words(LEVEL);
    localparam int SOURCE_WORDS = row_words(LEVEL + 1);

    logic [ROW_WIDTH-1:0] rows;
    logic [ROW_WIDTH-1:0] source_rows;
    logic [ROW_WIDTH-1:0] half;
    logic [7:0] source_up;
    logic [7:0] source_down;
    logic [COUNT_WIDTH-1:0] source_count;
    logic [COUNT_WIDTH-1:0] available;
    logic bottom;

    assign rows = stripe_rows[next_parity[job]] >> LEVEL;
    assign source_rows = stripe_rows[next_parity[job]] >> (LEVEL + 1);
    assign half = next_row[job] >> 1;
    assign bottom = half + 1'b1 == source_rows;
    assign last_row[job] = next_row[job] == rows - 1'b1;
    assign source_up = next_source_base[job] == 8'(last_base(LEVEL + 1)) ? 8'(region_start(LEVEL + 1))
                                                                          : next_source_base[job] + 8'(SOURCE_WORDS);
    assign source_down = next_source_base[job] == 8'(region_start(LEVEL + 1)) ? 8'(last_base(LEVEL + 1))
                                                                               : next_source_base[job] - 8'(SOURCE_WORDS);
    assign start_own_up[job] = next_base[job] == 8'(last_base(LEVEL)) ? 8'(region_start(LEVEL))
                                                                      : next_base[job] + 8'(OWN_WORDS);

    // Even rows take R_k+1 rows r/2 - 1, r/2, r/2 + 1, and odd rows take
    // (r - 1)/2 and (r + 1)/2, mirrored at the level's own edges.
    always_comb begin
      if (next_row[job][0]) begin
        start_base[job][0] = next_source_base[job];
        start_base[job][1] = bottom ? source_down : source_up;
        start_base[job][2] = next_source_base[job];
      end else begin
        start_base[job][0] = half == '0 ? source_up : source_down;
        start_base[job][1] = next_source_base[job];
        start_base[job][2] = bottom ? source_down : source_up;
      end
      if (!next_row[job][0] && next_row[job] >= 2 && next_row[job] + ROW_WIDTH'(4) <= rows) begin
        start_release[job] = 2'd1;
      end else if (last_row[job]) begin
        start_release[job] = 2'd2;
      end else begin
        start_release[job] = 2'd0;
      end
    end

    // A job may start on a source row whose job is in its last slot: it
    // reads each source word well after that word is written.
    if (LEVEL + 1 == TOP_LEVEL) begin : g_top_source
      assign source_count = rows_written[LEVEL + 1];
    end else begin : g_job_source
      assign source_count = rows_done[job + 1]
                            + COUNT_WIDTH'(running && run_last && run_level == JOB_WIDTH'(job + 1));
    end

    assign available = source_count - next_source_count[job];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready[job] <= 1'b0;
      end else begin
        ready[job] <= rows_written[LEVEL] != next_count[job]
                      && (half + ROW_WIDTH'(2) <= source_rows ? available >= 2 : available >= 1);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        next_row[job] <= '0;
        next_parity[job] <= 1'b0;
        next_count[job] <= '0;
        next_base[job] <= 8'(region_start(LEVEL));
        next_source_count[job] <= '0;
        next_source_base[job] <= 8'(region_start(LEVEL + 1));
      end else if (advance[job]) begin
        next_row[job] <= last_row[job] ? '0 : next_row[job] + 1'b1;
        next_parity[job] <= next_parity[job] ^ last_row[job];
        next_count[job] <= next_count[job] + 1'b1;
        next_base[job] <= start_own_up[job];
        if (next_row[job][0]) begin
          next_source_count[job] <= next_source_count[job] + 1'b1;
          next_source_base[job] <= source_up;
        end
      end
    end

    source_rows_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
      available <= COUNT_WIDTH'(store_rows(LEVEL + 1)));
  end

  // finest level first
  logic [JOB_WIDTH-1:0] pick;
  logic any_ready;
  logic pick_odd;
  logic [7:0] pick_base;
  logic [7:0] pick_source_base [3];
  logic [1:0] pick_release;

  always_comb begin
    pick = '0;
    any_ready = 1'b0;
    pick_odd = 1'b0;
    pick_base = '0;
    pick_source_base = '{default: '0};
    pick_release = '0;
    for (int job = JOB_LEVELS - 1; job >= 0; job--) begin
      if (ready[job]) begin
        pick = JOB_WIDTH'(job);
        any_ready = 1'b1;
        pick_odd = next_row[job][0];
        pick_base = next_base[job];
        pick_source_base = start_base[job];
        pick_release = start_release[job];
      end
    end
  end

  function automatic logic [4:0] frames_of(logic [JOB_WIDTH-1:0] job);
    logic [4:0] frames;
    frames = 5'(row_words(1));
    for (int level = 2; level <= JOB_LEVELS; level++) begin
      if (job == JOB_WIDTH'(level - 1)) begin
        frames = 5'(row_words(level));
      end
    end
    return frames;
  endfunction

  function automatic logic [2:0] own_macro(logic [JOB_WIDTH-1:0] job);
    logic [2:0] macro;
    macro = 3'b001;
    for (int level = 2; level <= JOB_LEVELS; level++) begin
      if (job == JOB_WIDTH'(level - 1)) begin
        macro = 3'(1 << macro_of(level));
      end
    end
    return macro;
  endfunction

  function automatic logic [2:0] source_macro(logic [JOB_WIDTH-1:0] job);
    logic [2:0] macro;
    macro = 3'(1 << macro_of(2));
    for (int level = 2; level <= JOB_LEVELS; level++) begin
      if (job == JOB_WIDTH'(level - 1)) begin
        macro = 3'(1 << macro_of(level + 1));
      end
    end
    return macro;
  endfunction

  // job under way
  logic [JOB_WIDTH-1:0] job_level;
  logic job_odd;
  logic [7:0] job_base;
  logic [7:0] job_source_base [3];
  logic [1:0] job_release;
  logic [4:0] job_frames;
  logic have;
  logic [4:0] next_frame;
  logic [4:0] run_frame;
  logic [2:0] fetch_top;
  logic [4:0] fetch_word;
  logic [2:0] fetch_rows;
  logic [2:0] run_top;
  logic run_odd;
  logic [7:0] run_base;
  logic [1:0] run_release;
  logic [2:0] tap_count;
  logic job_done;
  logic start_job;
  logic tap_valid;
  logic [3:0] fetch_sum;

  assign job_done = running && run_frame == job_frames;
  assign start_job = decide_fetch && (job_done || !have) && any_ready;
  assign fetch_sum = 4'(fetch_top) + (run_frame[0] ? 4'd4 : 4'd3);
  assign tap_valid = running && !phase[0] && (run_frame == '0 ? phase[2] : !(run_frame[0] && phase == 3'd6));

  for (genvar job = 0; job < JOB_LEVELS; job++) begin : g_advance
    assign advance[job] = start_job && pick == JOB_WIDTH'(job);
  end

  // From its third slot on, a level-1 job has written R_1 word 0 and stays
  // ahead of any level-0 row that starts reading its row then.
  assign level1_ahead = running && run_level == '0 && run_frame >= 5'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_level <= '0;
      job_odd <= 1'b0;
      job_base <= '0;
      job_source_base <= '{default: '0};
      job_release <= '0;
      job_frames <= '0;
      have <= 1'b0;
      next_frame <= '0;
      running <= 1'b0;
      run_frame <= '0;
      fetch_top <= '0;
      fetch_word <= '0;
      fetch_rows <= '0;
      run_top <= '0;
      run_level <= '0;
      run_odd <= 1'b0;
      run_base <= '0;
      run_last <= 1'b0;
      run_release <= '0;
      tap_count <= '0;
    end else begin
      if (tap_valid) begin
        tap_count <= tap_count == 3'd6 ? '0 : tap_count + 1'b1;
      end

      if (decide_run) begin
        running <= have;
        run_frame <= next_frame;
        run_top <= fetch_top;
        run_level <= job_level;
        run_odd <= job_odd;
        run_base <= job_base;
        run_last <= next_frame == job_frames;
        run_release <= job_release;
        if (have && next_frame == '0) begin
          tap_count <= '0;
        end
      end

      // A job's frames follow one another. The next job is fetched in the
      // last slot of this one if it is ready by then.
      if (decide_fetch) begin
        fetch_rows <= '0;
        if (running && !job_done) begin
          fetch_top <= fetch_sum >= 4'd7 ? 3'(fetch_sum - 4'd7) : 3'(fetch_sum);
          fetch_word <= fetch_word + 5'(fetch_sum >= 4'd7);
          fetch_rows <= fetch_sum >= 4'd7 ? {!job_odd, 2'b11} : 3'b000;
          next_frame <= run_frame + 1'b1;
        end else if (job_done || !have) begin
          have <= any_ready;
          if (any_ready) begin
            job_level <= pick;
            job_odd <= pick_odd;
            job_base <= pick_base;
            job_source_base <= pick_source_base;
            job_release <= pick_release;
            job_frames <= frames_of(pick);
            next_frame <= '0;
            fetch_top <= 3'd1;
            fetch_word <= '0;
            fetch_rows <= {!pick_odd, 2'b11};
          end
        end
      end
    end
  end

  // source reads at phases 5, 7 and 0, B_k read at 2, R_k write at 3
  logic b_read;
  logic r_write;
  logic [2:0] source_read;
  logic [7:0] write_address;
  logic [2:0] write_macro;

  assign b_read = running && run_frame != '0 && phase == 3'd1;
  assign source_read = {phase == 3'd7 && fetch_rows[2], phase == 3'd6 && fetch_rows[1], phase == 3'd4 && fetch_rows[0]};

  always_comb begin
    request = '0;
    write = 1'b0;
    address = job_source_base[0] + 8'(fetch_word);
    if (b_read) begin
      request = own_macro(run_level);
      address = run_base + 8'(run_frame - 1'b1);
    end else if (r_write) begin
      request = write_macro;
      write = 1'b1;
      address = write_address;
    end else if (source_read != '0) begin
      request = source_macro(job_level);
      address = (source_read[1] ? job_source_base[1] : source_read[2] ? job_source_base[2] : job_source_base[0])
                + 8'(fetch_word);
    end
  end

  // vertical taps
  logic [WORD_WIDTH-1:0] source_data;
  logic [3*VERTICAL_WIDTH-1:0] window [3];

  always_comb begin
    source_data = read_data[0];
    for (int macro = 1; macro < 3; macro++) begin
      if (source_macro(job_level)[macro]) begin
        source_data = read_data[macro];
      end
    end
  end

  top_collapse_vertical #(
    .VERTICAL_WIDTH(VERTICAL_WIDTH)
  ) u_vertical (
    .clk(clk),
    .rst_n(rst_n),
    .load_next({phase == 3'd0 && fetch_rows[2], phase == 3'd7 && fetch_rows[1], phase == 3'd5 && fetch_rows[0]}),
    .read_data(source_data),
    .tap_valid(tap_valid),
    .tap_position(tap_count),
    .tap_tail(tap_count > run_top),
    .tap_odd(run_odd),
    .window(window)
  );

  // B_k word of the frame
  logic [BLEND_WIDTH-1:0] band [WORD_PIXELS][3];

  always_ff @(posedge clk) begin
    if (running && run_frame != '0 && phase == 3'd3) begin
      for (int macro = 0; macro < 3; macro++) begin
        if (own_macro(run_level)[macro]) begin
          for (int pixel = 0; pixel < WORD_PIXELS; pixel++) begin
            for (int channel = 0; channel < 3; channel++) begin
              band[pixel][channel] <= read_data[macro][pixel*FIELD+channel*COLLAPSE_WIDTH +: BLEND_WIDTH];
            end
          end
        end
      end
    end
  end

  // output beats: pixel x of a frame is summed at phase x + 3
  logic beat_valid;
  logic [2:0] beat_x;
  logic beat_even_frame;
  logic [7:0] beat_address;
  logic [JOB_WIDTH-1:0] beat_level;
  logic beat_last;
  logic [1:0] beat_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_x <= '0;
      beat_even_frame <= 1'b0;
      beat_address <= '0;
      beat_level <= '0;
      beat_last <= 1'b0;
      beat_release <= '0;
    end else if (running && run_frame != '0 && phase == 3'd2) begin
      beat_valid <= 1'b1;
      beat_x <= '0;
      beat_even_frame <= run_frame[0];
      beat_address <= run_base + 8'(run_frame - 1'b1);
      beat_level <= run_level;
      beat_last <= run_last;
      beat_release <= run_release;
    end else if (beat_valid) begin
      beat_valid <= beat_x != 3'd6;
      beat_x <= beat_x + 1'b1;
    end
  end

  // Horizontal taps. Pixel p of the row, counted from the first kept column,
  // takes 1, 6, 1 when p is odd and 4, 4 when it is even. For an even p the
  // window is one tap ahead, except at the end of a frame of three taps.
  logic sum_valid;
  logic [2:0] sum_x;
  logic [7:0] sum_address;
  logic [JOB_WIDTH-1:0] sum_level;
  logic sum_last;
  logic [1:0] sum_release;
  logic signed [SUM_WIDTH-1:0] sum [3];
  logic odd_column;
  logic early_window;

  assign odd_column = beat_x[0] == beat_even_frame;
  assign early_window = beat_even_frame && beat_x != 3'd6;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_x <= beat_x;
    sum_address <= beat_address;
    sum_level <= beat_level;
    sum_last <= beat_last;
    sum_release <= beat_release;
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [SUM_WIDTH-1:0] left;
      logic signed [SUM_WIDTH-1:0] middle;
      logic signed [SUM_WIDTH-1:0] right;
      left = SUM_WIDTH'(signed'(window[0][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH]));
      middle = SUM_WIDTH'(signed'(window[1][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH]));
      right = SUM_WIDTH'(signed'(window[2][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH]));
      if (odd_column) begin
        sum[channel] <= left + (middle <<< 2) + (middle <<< 1) + right;
      end else if (early_window) begin
        sum[channel] <= (left + middle) <<< 2;
      end else begin
        sum[channel] <= (middle + right) <<< 2;
      end
    end
  end

  // R_k word
  logic [FIELD-1:0] collapsed [WORD_PIXELS];

  always_ff @(posedge clk) begin
    for (int pixel = 0; pixel < WORD_PIXELS; pixel++) begin
      if (sum_valid && sum_x == 3'(pixel)) begin
        for (int channel = 0; channel < 3; channel++) begin
          collapsed[pixel][channel*COLLAPSE_WIDTH +: COLLAPSE_WIDTH] <=
            COLLAPSE_WIDTH'(signed'(band[pixel][channel]))
            + COLLAPSE_WIDTH'((sum[channel] + SUM_WIDTH'(32)) >>> 6);
        end
      end
    end
  end

  always_comb begin
    write_data = '0;
    for (int pixel = 0; pixel < WORD_PIXELS; pixel++) begin
      write_data[pixel*FIELD +: FIELD] = collapsed[pixel];
    end
  end

  assign r_write = sum_valid && sum_x == 3'd6;
  assign write_address = sum_address;
  assign write_macro = own_macro(sum_level);

  // a job is done with its last write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_done <= '{default: '0};
    end else begin
      for (int job = 0; job < JOB_LEVELS; job++) begin
        if (r_write && sum_last && sum_level == JOB_WIDTH'(job)) begin
          rows_done[job] <= rows_done[job] + 1'b1;
        end
      end
    end
  end

  always_comb begin
    source_release = '{default: '0};
    for (int job = 0; job < JOB_LEVELS; job++) begin
      if (r_write && sum_last && sum_level == JOB_WIDTH'(job)) begin
        source_release[job+2] = sum_release;
      end
    end
  end

  assign level1_rows_done = rows_done[0];

  write_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    r_write |-> phase == 3'd2);

endmodule
