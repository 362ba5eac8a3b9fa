// Level-0 collapse, F = clamp((4 B_0 + E_4(R_1) + 1) >> 1, 0, 1023). A
// fused row runs as 33 eight-cycle slots: the first forms the vertical taps
// of R_1 columns 15 and 16, and each later one forms four more and sends
// eight pixels, with the R_1 words read in the slot before. A slot that
// sends pixels starts only when the skid buffer has room for them and for
// those still under way, so an output stall never holds the pipeline.
module top_collapse_fine
  import spindle_pkg::*;
#(
  parameter int ADDRESS_WIDTH = 10,
  parameter int COUNT_WIDTH = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] phase,
  input  logic [ROW_WIDTH-1:0] stripe_rows [2],
  input  logic [COUNT_WIDTH-1:0] fine_rows_written,
  input  logic [COUNT_WIDTH-1:0] level1_rows_done,
  input  logic level1_ahead,

  // store
  output logic fine_read,
  output logic [ADDRESS_WIDTH-1:0] fine_address,
  input  logic [PIXELS_PER_WORD*3*BLEND_WIDTH-1:0] fine_read_data,
  output logic level1_read,
  output logic [7:0] level1_address,
  input  logic [WORD_WIDTH-1:0] level1_read_data,

  // rows released
  output logic fine_release,
  output logic [1:0] level1_release,

  // fused pixels
  output logic out_valid,
  input  logic out_ready,
  output logic [3*OUTPUT_CHANNEL_WIDTH-1:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic out_end
);

  function automatic int level1_words();
    int first;
    int last;
    first = (APRON_COLUMNS - 1) / 2;
    last = (APRON_COLUMNS + INTERIOR_COLUMNS - 1) / 2 + 1;
    return (last - first + 7) / 7;
  endfunction

  localparam int CHUNKS = INTERIOR_COLUMNS / PIXELS_PER_WORD;
  localparam int FRAME_WIDTH = $clog2(CHUNKS + 1);
  localparam int WORD_INDEX_WIDTH = $clog2(CHUNKS);
  localparam int FINE_SLOTS = store_rows(0);
  localparam int SLOT_WIDTH = ADDRESS_WIDTH - WORD_INDEX_WIDTH;
  localparam int SOURCE_WORDS = level1_words();
  localparam int SOURCE_LAST_BASE = (store_rows(1) - 1) * SOURCE_WORDS;
  localparam int VERTICAL_WIDTH = COLLAPSE_WIDTH + 3;
  localparam int SUM_WIDTH = VERTICAL_WIDTH + 3;
  localparam int SKID_DEPTH = 16;
  localparam int RESERVE_WIDTH = $clog2(SKID_DEPTH + 1);
  localparam int ENTRY_WIDTH = 3 * OUTPUT_CHANNEL_WIDTH + 3;

  logic decide_run;
  logic decide_fetch;

  assign decide_run = phase == 3'd7;
  assign decide_fetch = phase == 3'd3;

  // row waiting to start
  logic [ROW_WIDTH-1:0] next_row;
  logic next_parity;
  logic [SLOT_WIDTH-1:0] next_slot;
  logic [COUNT_WIDTH-1:0] next_count;
  logic [COUNT_WIDTH-1:0] next_source_count;
  logic [7:0] next_source_base;
  logic row_ready;
  logic [ROW_WIDTH-1:0] rows;
  logic [ROW_WIDTH-1:0] source_rows;
  logic [ROW_WIDTH-1:0] half;
  logic last_row;
  logic [7:0] source_up;
  logic [7:0] source_down;
  logic [COUNT_WIDTH-1:0] source_available;

  assign rows = stripe_rows[next_parity];
  assign source_rows = rows >> 1;
  assign half = next_row >> 1;
  assign last_row = next_row == rows - 1'b1;
  assign source_up = next_source_base == 8'(SOURCE_LAST_BASE) ? '0 : next_source_base + 8'(SOURCE_WORDS);
  assign source_down = next_source_base == '0 ? 8'(SOURCE_LAST_BASE) : next_source_base - 8'(SOURCE_WORDS);
  assign source_available = level1_rows_done + COUNT_WIDTH'(level1_ahead) - next_source_count;

  // Row r needs R_1 rows up to r/2 + 1, or the last one at the bottom. The
  // R_1 row whose job is under way counts once the job is ahead: the job
  // writes word w w + 3 slots after it starts, and this row reads it about
  // 1.75 w slots after its own start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= fine_rows_written != next_count
                   && (half + ROW_WIDTH'(2) <= source_rows ? source_available >= 2 : source_available >= 1);
    end
  end

  // slot control
  logic row_odd;
  logic row_first;
  logic row_last;
  logic [SLOT_WIDTH-1:0] row_slot;
  logic [7:0] row_base [3];
  logic [1:0] row_release;
  logic have;
  logic [FRAME_WIDTH-1:0] next_frame;
  logic running;
  logic [FRAME_WIDTH-1:0] run_frame;
  logic [2:0] fetch_top;
  logic [4:0] fetch_word;
  logic [2:0] fetch_rows;
  logic [2:0] run_top;
  logic run_odd;
  logic run_first;
  logic run_last;
  logic [SLOT_WIDTH-1:0] run_slot;
  logic [2:0] tap_count;
  logic [RESERVE_WIDTH-1:0] reserved;
  logic [RESERVE_WIDTH-1:0] reserved_after_pop;
  logic pop;
  logic run_next;
  logic row_done;
  logic tap_valid;
  logic new_word;

  assign pop = out_valid && out_ready;
  assign reserved_after_pop = reserved - RESERVE_WIDTH'(pop);
  assign run_next = have && (next_frame == '0
                             || reserved_after_pop <= RESERVE_WIDTH'(SKID_DEPTH - PIXELS_PER_WORD));
  assign row_done = running && run_frame == FRAME_WIDTH'(CHUNKS);
  assign tap_valid = running && !phase[0] && (run_frame != '0 || phase[2]);
  assign new_word = fetch_top >= 3'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_row <= '0;
      next_parity <= 1'b0;
      next_slot <= '0;
      next_count <= '0;
      next_source_count <= '0;
      next_source_base <= '0;
      row_odd <= 1'b0;
      row_first <= 1'b0;
      row_last <= 1'b0;
      row_slot <= '0;
      row_base <= '{default: '0};
      row_release <= '0;
      have <= 1'b0;
      next_frame <= '0;
      running <= 1'b0;
      run_frame <= '0;
      fetch_top <= '0;
      fetch_word <= '0;
      fetch_rows <= '0;
      run_top <= '0;
      run_odd <= 1'b0;
      run_first <= 1'b0;
      run_last <= 1'b0;
      run_slot <= '0;
      tap_count <= '0;
      reserved <= '0;
    end else begin
      reserved <= reserved_after_pop;
      if (tap_valid) begin
        tap_count <= tap_count == 3'd6 ? '0 : tap_count + 1'b1;
      end

      // run decision for the next slot
      if (decide_run) begin
        running <= run_next;
        run_frame <= next_frame;
        run_top <= fetch_top;
        run_odd <= row_odd;
        run_first <= row_first;
        run_last <= row_last;
        run_slot <= row_slot;
        if (run_next && next_frame == '0) begin
          tap_count <= '0;
        end
        if (run_next && next_frame != '0) begin
          reserved <= reserved_after_pop + RESERVE_WIDTH'(PIXELS_PER_WORD);
        end
      end

      // next frame of the row, or the next row
      if (decide_fetch) begin
        fetch_rows <= '0;
        if (running && !row_done) begin
          fetch_top <= new_word ? fetch_top - 3'd3 : fetch_top + 3'd4;
          fetch_word <= fetch_word + 5'(new_word);
          fetch_rows <= new_word ? {!row_odd, 2'b11} : 3'b000;
          next_frame <= run_frame + 1'b1;
        end else if (row_done || !have) begin
          have <= row_ready;
          if (row_ready) begin
            next_frame <= '0;
            fetch_top <= 3'd1;
            fetch_word <= '0;
            fetch_rows <= {!next_row[0], 2'b11};
            row_odd <= next_row[0];
            row_first <= next_row == '0;
            row_last <= last_row;
            row_slot <= next_slot;
            if (next_row[0]) begin
              row_base[0] <= next_source_base;
              row_base[1] <= half + 1'b1 == source_rows ? source_down : source_up;
              row_base[2] <= next_source_base;
            end else begin
              row_base[0] <= half == '0 ? source_up : source_down;
              row_base[1] <= next_source_base;
              row_base[2] <= half + 1'b1 == source_rows ? source_down : source_up;
            end
            if (!next_row[0] && next_row >= 2 && next_row + ROW_WIDTH'(4) <= rows) begin
              row_release <= 2'd1;
            end else if (last_row) begin
              row_release <= 2'd2;
            end else begin
              row_release <= 2'd0;
            end
            next_row <= last_row ? '0 : next_row + 1'b1;
            next_parity <= next_parity ^ last_row;
            next_slot <= next_slot == SLOT_WIDTH'(FINE_SLOTS - 1) ? '0 : next_slot + 1'b1;
            next_count <= next_count + 1'b1;
            if (next_row[0]) begin
              next_source_count <= next_source_count + 1'b1;
              next_source_base <= source_up;
            end
          end
        end
      end
    end
  end

  // Rows done with a row: its own B_0 row, and the R_1 row that it read last.
  assign fine_release = decide_fetch && row_done;
  assign level1_release = decide_fetch && row_done ? row_release : '0;

  // store reads: B_0 at phase 2, R_1 rows a, b, c at 5, 7 and 0
  assign fine_read = running && run_frame != '0 && phase == 3'd1;
  assign fine_address = {run_slot, WORD_INDEX_WIDTH'(run_frame - 1'b1)};
  assign level1_read = (phase == 3'd4 && fetch_rows[0])
                       || (phase == 3'd6 && fetch_rows[1])
                       || (phase == 3'd7 && fetch_rows[2]);
  assign level1_address = (phase == 3'd4 ? row_base[0] : phase == 3'd6 ? row_base[1] : row_base[2])
                          + 8'(fetch_word);

  // vertical taps
  logic [3*VERTICAL_WIDTH-1:0] window [3];

  top_collapse_vertical #(
    .VERTICAL_WIDTH(VERTICAL_WIDTH)
  ) u_vertical (
    .clk(clk),
    .rst_n(rst_n),
    .load_next({phase == 3'd0 && fetch_rows[2], phase == 3'd7 && fetch_rows[1], phase == 3'd5 && fetch_rows[0]}),
    .read_data(level1_read_data),
    .tap_valid(tap_valid),
    .tap_position(tap_count),
    .tap_tail(tap_count > run_top),
    .tap_odd(run_odd),
    .window(window)
  );

  // B_0 word of the chunk
  logic [PIXELS_PER_WORD*3*BLEND_WIDTH-1:0] fine_word;

  always_ff @(posedge clk) begin
    if (running && run_frame != '0 && phase == 3'd3) begin
      fine_word <= fine_read_data;
    end
  end

  // output beats: pixel x of a chunk is summed at phase x + 3
  logic beat_valid;
  logic [2:0] beat_x;
  logic beat_first;
  logic beat_last_chunk;
  logic beat_last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_x <= '0;
      beat_first <= 1'b0;
      beat_last_chunk <= 1'b0;
      beat_last_row <= 1'b0;
    end else if (running && run_frame != '0 && phase == 3'd2) begin
      beat_valid <= 1'b1;
      beat_x <= '0;
      beat_first <= run_first && run_frame == FRAME_WIDTH'(1);
      beat_last_chunk <= run_frame == FRAME_WIDTH'(CHUNKS);
      beat_last_row <= run_last;
    end else if (beat_valid) begin
      beat_valid <= beat_x != 3'd7;
      beat_x <= beat_x + 1'b1;
    end
  end

  // horizontal taps: 1, 6, 1 on even columns, 4, 4 on odd ones
  logic sum_valid;
  logic [2:0] sum_x;
  logic sum_first;
  logic sum_last;
  logic sum_end;
  logic signed [SUM_WIDTH-1:0] sum [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_x <= beat_x;
    sum_first <= beat_first && beat_x == 3'd0;
    sum_last <= beat_last_chunk && beat_x == 3'd7;
    sum_end <= beat_last_chunk && beat_x == 3'd7 && beat_last_row;
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [SUM_WIDTH-1:0] left;
      logic signed [SUM_WIDTH-1:0] middle;
      logic signed [SUM_WIDTH-1:0] right;
      left = SUM_WIDTH'(signed'(window[0][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH]));
      middle = SUM_WIDTH'(signed'(window[1][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH]));
      right = SUM_WIDTH'(signed'(window[2][channel*VERTICAL_WIDTH +: VERTICAL_WIDTH]));
      sum[channel] <= beat_x[0] ? (middle + right) <<< 2 : left + (middle <<< 2) + (middle <<< 1) + right;
    end
  end

  // fused value
  logic [3*OUTPUT_CHANNEL_WIDTH-1:0] fused;

  always_comb begin
    for (int channel = 0; channel < 3; channel++) begin
      logic signed [BLEND_WIDTH-1:0] band;
      logic signed [SUM_WIDTH-1:0] total;
      band = fine_word[sum_x*3*BLEND_WIDTH+channel*BLEND_WIDTH +: BLEND_WIDTH];
      total = (SUM_WIDTH'(band) <<< 2) + ((sum[channel] + SUM_WIDTH'(8)) >>> 4) + SUM_WIDTH'(1);
      total = total >>> 1;
      if (total < 0) begin
        fused[channel*OUTPUT_CHANNEL_WIDTH +: OUTPUT_CHANNEL_WIDTH] = '0;
      end else if (total > SUM_WIDTH'(1023)) begin
        fused[channel*OUTPUT_CHANNEL_WIDTH +: OUTPUT_CHANNEL_WIDTH] = '1;
      end else begin
        fused[channel*OUTPUT_CHANNEL_WIDTH +: OUTPUT_CHANNEL_WIDTH] = total[OUTPUT_CHANNEL_WIDTH-1:0];
      end
    end
  end

  // Fused pixels are registered ahead of the skid buffer, whose write
  // reaches all of its entries. The reservation above counts a pixel until
  // it leaves the buffer, so the extra stage takes no room from it.
  logic fused_valid;
  logic [ENTRY_WIDTH-1:0] fused_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fused_valid <= 1'b0;
    end else begin
      fused_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    fused_entry <= {sum_end, sum_last, sum_first, fused};
  end

  logic [ENTRY_WIDTH-1:0] out_entry;

  top_collapse_skid #(
    .DEPTH(SKID_DEPTH),
    .WIDTH(ENTRY_WIDTH)
  ) u_skid (
    .clk(clk),
    .rst_n(rst_n),
    .push(fused_valid),
    .push_entry(fused_entry),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_entry(out_entry)
  );

  // The flags leave as zeros between pixels; the skid entries have no reset.
  assign out_data = out_entry[3*OUTPUT_CHANNEL_WIDTH-1:0];
  assign out_first = out_valid && out_entry[3*OUTPUT_CHANNEL_WIDTH];
  assign out_last = out_valid && out_entry[3*OUTPUT_CHANNEL_WIDTH+1];
  assign out_end = out_valid && out_entry[3*OUTPUT_CHANNEL_WIDTH+2];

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

  source_rows_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    source_available <= COUNT_WIDTH'(store_rows(1)));

endmodule
