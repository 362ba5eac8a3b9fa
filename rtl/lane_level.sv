// One pyramid level: line store of G_k, REDUCE to G_k+1 and the band L_k
//
// The store keeps the last four rows of G_k, two columns a word with the oldest row
// in slot 0, and a word is read before its first column and written back after its
// second, one slot down with the live pair on top. REDUCE sums the four stored rows
// and the live one, then five column sums, at every second column. L_k of row q-4
// leaves while row q passes, from slot 0 four columns late and from the EXPAND sums
// that the level above returns with its events, so a level also reads its store in
// the passes between its own. The last level but one keeps the top level's two rows
// in its last macro, at events where its own store is idle, and sends L_T.
module lane_level
  import spindle_pkg::*;
#(
  parameter int LEVEL = 0,
  localparam int GAUSS_WIDTH = PIXEL_WIDTH + WEIGHT_WIDTH,
  localparam int EXPAND_WIDTH = 11
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic event_early,
  input  logic [GAUSS_WIDTH-1:0] pixel,
  input  logic pass_real,
  input  logic pass_even,
  input  logic pass_child,
  input  logic pass_mirror_reduce,
  input  logic pass_mirror_expand,
  input  logic pass_tail,
  input  logic [1:0] pass_tail_index,
  input  logic pass_emit,
  input  logic pass_first_row,
  output logic child_early,
  output logic [GAUSS_WIDTH-1:0] child_pixel,
  output logic [3*EXPAND_WIDTH-1:0] expand_data,
  input  logic [3*EXPAND_WIDTH-1:0] child_expand,
  output logic band_valid,
  output logic band_first,
  output logic band_last,
  output logic [BAND_WIDTH-1:0] band_data,
  output logic top_valid,
  output logic top_first,
  output logic [BAND_WIDTH-1:0] top_data
);

  localparam int COLUMNS = STRIPE_COLUMNS >> LEVEL;
  localparam int INDEX_WIDTH = $clog2(COLUMNS);
  localparam int PAIRS = COLUMNS / 2;
  localparam int ADDRESS_WIDTH = 6;
  localparam int MACRO_WORDS = 1 << ADDRESS_WIDTH;
  localparam int MACROS = (PAIRS + MACRO_WORDS - 1) / MACRO_WORDS;
  localparam int MACRO_INDEX_WIDTH = MACROS > 1 ? $clog2(MACROS) : 1;
  localparam int PAIRS_PER_MACRO = (PAIRS + MACROS - 1) / MACROS;
  localparam bit HOST = LEVEL == PYRAMID_LEVELS - 2;
  localparam int TOP_COLUMNS = COLUMNS / 2;
  localparam int TOP_WORDS = TOP_COLUMNS / 4;
  localparam int TOP_MACRO = MACROS - 1;
  localparam int TOP_BASE = PAIRS_PER_MACRO;
  localparam int TOP_SLOT_WIDTH = 4 * PIXEL_WIDTH;

  // Stages count from the event's arrival, two cycles ahead of its pixel. The store
  // is read at stage 1 and its word used at STORE.
  localparam int STORE = 2;
  localparam int LAST_STAGE = STORE + 8;

  typedef struct packed {
    logic real_pass;
    logic odd;
    logic last;
    logic reduce;
    logic child;
    logic child_real;
    logic mirror_reduce;
    logic mirror_expand;
    logic tail;
    logic [1:0] tail_index;
    logic band;
    logic band_first;
    logic top_band;
    logic top_band_first;
    logic top_write;
    logic top_tail;
    logic top_mirror;
    logic [1:0] top_phase;
  } control_t;

  // column and pass flags of the arriving event
  logic [INDEX_WIDTH-1:0] column;
  logic column_last;
  logic [9:0] flags_input;
  logic [9:0] flags_held;
  logic flag_real;
  logic flag_even;
  logic flag_child;
  logic flag_mirror_reduce;
  logic flag_mirror_expand;
  logic flag_tail;
  logic [1:0] flag_tail_index;
  logic flag_emit;
  logic flag_first_row;

  assign column_last = column == INDEX_WIDTH'(COLUMNS - 1);
  assign flags_input = {pass_real, pass_even, pass_child, pass_mirror_reduce, pass_mirror_expand,
                        pass_tail, pass_tail_index, pass_emit, pass_first_row};
  assign {flag_real, flag_even, flag_child, flag_mirror_reduce, flag_mirror_expand,
          flag_tail, flag_tail_index, flag_emit, flag_first_row} = column == '0 ? flags_input : flags_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      flags_held <= '0;
    end else if (event_early) begin
      column <= column_last ? '0 : column + 1'b1;
      if (column == '0) begin
        flags_held <= flags_input;
      end
    end
  end

  // The top level's column and pass flags follow from this level's, as its pass is
  // q/2 - 1.
  logic child_here;
  logic [INDEX_WIDTH-2:0] top_column;
  logic top_tail;
  control_t arriving;

  assign child_here = flag_real && flag_child && ((!column[0] && column >= INDEX_WIDTH'(2)) || column_last);
  assign top_column = column_last ? (INDEX_WIDTH-1)'(TOP_COLUMNS - 1) : column[INDEX_WIDTH-1:1] - 1'b1;
  assign top_tail = flag_tail && flag_tail_index[1];

  always_comb begin
    arriving.real_pass = flag_real;
    arriving.odd = column[0];
    arriving.last = column_last;
    arriving.reduce = flag_real && flag_even && flag_child;
    arriving.child = child_here;
    arriving.child_real = child_here && flag_even;
    arriving.mirror_reduce = flag_mirror_reduce;
    arriving.mirror_expand = flag_mirror_expand;
    arriving.tail = flag_tail;
    arriving.tail_index = flag_tail_index;
    arriving.band = flag_real && flag_emit && column >= INDEX_WIDTH'(4);
    arriving.band_first = flag_first_row && column == INDEX_WIDTH'(4);
    arriving.top_band = HOST && child_here && flag_even && !(flag_tail && flag_tail_index != 2'd0);
    arriving.top_band_first = flag_mirror_reduce && column == INDEX_WIDTH'(2);
    arriving.top_write = HOST && child_here && flag_even && !top_tail;
    arriving.top_tail = top_tail;
    arriving.top_mirror = flag_first_row;
    arriving.top_phase = top_column[1:0];
  end

  logic [LAST_STAGE:1] valid;
  control_t control [1:LAST_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE-1:1], event_early};
    end
  end

  always_ff @(posedge clk) begin
    control[1] <= arriving;
    for (int stage = 2; stage <= LAST_STAGE; stage++) begin
      control[stage] <= control[stage-1];
    end
  end

  // store pointers
  logic [MACRO_INDEX_WIDTH-1:0] pair_macro;
  logic [ADDRESS_WIDTH-1:0] pair_address;
  logic [MACRO_INDEX_WIDTH-1:0] next_macro;
  logic [ADDRESS_WIDTH-1:0] next_address;
  logic own_read;

  assign own_read = event_early && arriving.odd;

  always_comb begin
    if (column_last) begin
      next_macro = '0;
      next_address = '0;
    end else if (pair_macro == MACRO_INDEX_WIDTH'(MACROS - 1)) begin
      next_macro = '0;
      next_address = pair_address + 1'b1;
    end else begin
      next_macro = pair_macro + 1'b1;
      next_address = pair_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_macro <= '0;
      pair_address <= '0;
    end else if (own_read) begin
      pair_macro <= next_macro;
      pair_address <= next_address;
    end
  end

  // A pair is written back at STORE, the cycle in which its word is last held.
  logic own_write;
  logic [MACRO_INDEX_WIDTH-1:0] write_macro;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [STORE:1] capture;
  logic [MACRO_INDEX_WIDTH-1:0] capture_macro [1:STORE];

  assign own_write = valid[1] && control[1].odd && control[1].real_pass && !control[1].tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= {capture[STORE-1:1], own_read};
    end
  end

  always_ff @(posedge clk) begin
    write_macro <= pair_macro;
    write_address <= pair_address;
    capture_macro[1] <= next_macro;
    capture_macro[STORE] <= capture_macro[1];
  end

  // macros
  logic guest_read;
  logic [ADDRESS_WIDTH-1:0] guest_read_address;
  logic guest_write;
  logic [ADDRESS_WIDTH-1:0] guest_write_address;
  logic guest_data_select;
  logic [WORD_WIDTH-1:0] guest_data;
  logic [MACROS-1:0] macro_enable;
  logic [MACROS-1:0] macro_write;
  logic [ADDRESS_WIDTH-1:0] macro_address [MACROS];
  logic [WORD_WIDTH-1:0] read_data [MACROS];
  logic [WORD_WIDTH-1:0] write_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    localparam bit SHARED = HOST && macro == TOP_MACRO;

    logic own_read_here;
    logic own_write_here;
    logic read_here;
    logic write_here;

    assign own_read_here = own_read && next_macro == MACRO_INDEX_WIDTH'(macro);
    assign own_write_here = own_write && write_macro == MACRO_INDEX_WIDTH'(macro);
    assign read_here = own_read_here || (SHARED && guest_read);
    assign write_here = own_write_here || (SHARED && guest_write);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        macro_enable[macro] <= 1'b0;
        macro_write[macro] <= 1'b0;
      end else begin
        macro_enable[macro] <= read_here || write_here;
        macro_write[macro] <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      if (own_write_here) begin
        macro_address[macro] <= write_address;
      end else if (write_here) begin
        macro_address[macro] <= guest_write_address;
      end else if (own_read_here) begin
        macro_address[macro] <= next_address;
      end else begin
        macro_address[macro] <= guest_read_address;
      end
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

  // rolling word and live first column
  logic word_clk;
  logic hold_clk;
  logic [WORD_WIDTH-1:0] word;
  logic [GAUSS_WIDTH-1:0] held;

  clock_gate u_word_gate (
    .clk(clk),
    .enable(capture[STORE]),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  logic [WORD_WIDTH-1:0] captured;

  always_comb begin
    captured = read_data[0];
    for (int macro = 1; macro < MACROS; macro++) begin
      if (capture_macro[STORE] == MACRO_INDEX_WIDTH'(macro)) begin
        captured = read_data[macro];
      end
    end
  end

  always_ff @(posedge word_clk) begin
    word <= captured;
  end

  clock_gate u_hold_gate (
    .clk(clk),
    .enable(valid[STORE] && control[STORE].real_pass && !control[STORE].odd),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held <= pixel;
  end

  // The top level's words share the data pins of the last macro through this one
  // mux, the only logic between flip-flops and a macro.
  assign write_data = guest_data_select ? guest_data : {pixel, held, word[WORD_WIDTH-1:2*GAUSS_WIDTH]};

  // slots of the arriving column, oldest first
  logic [GAUSS_WIDTH-1:0] slot [4];
  logic [GAUSS_WIDTH-1:0] live;
  logic [GAUSS_WIDTH-1:0] outer_first;
  logic [GAUSS_WIDTH-1:0] inner_first;
  logic [GAUSS_WIDTH-1:0] tap;

  for (genvar row = 0; row < 4; row++) begin : g_slot
    assign slot[row] = word[(2*row + int'(control[STORE].odd))*GAUSS_WIDTH +: GAUSS_WIDTH];
  end

  // Below the stripe the live row is mirrored from slot 2 and the store stops
  // rolling, so the band's row moves up one slot a pass.
  assign live = control[STORE].tail ? slot[2] : pixel;
  assign outer_first = control[STORE].mirror_reduce ? live : slot[0];
  assign inner_first = control[STORE].mirror_reduce ? slot[3] : slot[1];
  assign tap = slot[control[STORE].tail ? control[STORE].tail_index : 2'd0];

  // chosen rows, summed in the next stage
  logic rows_clk;
  logic vertical_clk;
  logic [GAUSS_WIDTH-1:0] live_row;
  logic [GAUSS_WIDTH-1:0] centre_row;
  logic [GAUSS_WIDTH-1:0] newest_row;
  logic [GAUSS_WIDTH-1:0] outer_row;
  logic [GAUSS_WIDTH-1:0] inner_row;

  clock_gate u_rows_gate (
    .clk(clk),
    .enable(valid[STORE] && (LEVEL > 0 || control[STORE].reduce)),
    .test_enable(test_enable),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    live_row <= live;
    centre_row <= slot[2];
    newest_row <= slot[3];
  end

  clock_gate u_vertical_gate (
    .clk(clk),
    .enable(valid[STORE] && control[STORE].reduce),
    .test_enable(test_enable),
    .gated_clk(vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    outer_row <= outer_first;
    inner_row <= inner_first;
  end

  logic column_sum_clk;
  logic [11:0] column_sum [4];

  clock_gate u_column_sum_gate (
    .clk(clk),
    .enable(valid[STORE+1] && control[STORE+1].reduce),
    .test_enable(test_enable),
    .gated_clk(column_sum_clk)
  );

  always_ff @(posedge column_sum_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      column_sum[channel] <= 12'(outer_row[8*channel +: 8]) + 12'(live_row[8*channel +: 8])
                           + (12'(inner_row[8*channel +: 8]) + 12'(newest_row[8*channel +: 8])) * 12'd4
                           + 12'(centre_row[8*channel +: 8]) * 12'd6;
    end
  end

  // horizontal REDUCE
  logic window_clk;
  logic [11:0] window [4][1:4];
  logic [13:0] outer_pair [4];
  logic [13:0] inner_pair [4];

  clock_gate u_window_gate (
    .clk(clk),
    .enable(valid[STORE+2] && control[STORE+2].reduce),
    .test_enable(test_enable),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      outer_pair[channel] <= 14'(window[channel][4]) + 14'(column_sum[channel]) + 14'(window[channel][2]) * 14'd2;
      inner_pair[channel] <= 14'(window[channel][3]) + 14'(window[channel][1]) + 14'(window[channel][2]);
      window[channel][1] <= column_sum[channel];
      window[channel][2] <= window[channel][1];
      window[channel][3] <= window[channel][2];
      window[channel][4] <= window[channel][3];
    end
  end

  logic [GAUSS_WIDTH-1:0] reduced;

  for (genvar channel = 0; channel < 4; channel++) begin : g_reduce
    logic [15:0] total;

    assign total = 16'(outer_pair[channel]) + 16'(inner_pair[channel]) * 16'd4 + 16'd128;
    assign reduced[8*channel +: 8] = 8'(total >> 8);
  end

  logic child_clk;

  clock_gate u_child_gate (
    .clk(clk),
    .enable(valid[STORE+3] && control[STORE+3].child_real),
    .test_enable(test_enable),
    .gated_clk(child_clk)
  );

  always_ff @(posedge child_clk) begin
    child_pixel <= reduced;
  end

  assign child_early = valid[STORE+2] && control[STORE+2].child;

  // vertical EXPAND for the level below, 1 6 1 in a pass and 4 4 in a read-only pass
  if (LEVEL > 0) begin : g_expand_out
    logic expand_clk;
    logic [GAUSS_WIDTH-1:0] expand_oldest;

    assign expand_oldest = control[STORE+1].mirror_expand ? live_row : centre_row;

    clock_gate u_expand_gate (
      .clk(clk),
      .enable(valid[STORE+1]),
      .test_enable(test_enable),
      .gated_clk(expand_clk)
    );

    always_ff @(posedge expand_clk) begin
      for (int channel = 0; channel < 3; channel++) begin
        if (control[STORE+1].real_pass) begin
          expand_data[EXPAND_WIDTH*channel +: EXPAND_WIDTH] <= EXPAND_WIDTH'(expand_oldest[8*channel +: 8])
                                                             + EXPAND_WIDTH'(newest_row[8*channel +: 8]) * EXPAND_WIDTH'(6)
                                                             + EXPAND_WIDTH'(live_row[8*channel +: 8]);
        end else begin
          expand_data[EXPAND_WIDTH*channel +: EXPAND_WIDTH] <= (EXPAND_WIDTH'(centre_row[8*channel +: 8])
                                                              + EXPAND_WIDTH'(newest_row[8*channel +: 8])) * EXPAND_WIDTH'(4);
        end
      end
    end
  end else begin : g_no_expand_out
    assign expand_data = '0;
  end

  // G_k of the band row, four events late
  logic delay_clk;
  logic [GAUSS_WIDTH-1:0] delay [4];

  clock_gate u_delay_gate (
    .clk(clk),
    .enable(valid[STORE] && control[STORE].real_pass),
    .test_enable(test_enable),
    .gated_clk(delay_clk)
  );

  always_ff @(posedge delay_clk) begin
    delay[0] <= tap;
    delay[1] <= delay[0];
    delay[2] <= delay[1];
    delay[3] <= delay[2];
  end

  logic carry_clk;
  logic [STORE+6:STORE] band_moving;
  logic [GAUSS_WIDTH-1:0] carried [STORE+1:STORE+7];

  for (genvar stage = STORE; stage <= STORE + 6; stage++) begin : g_band_moving
    assign band_moving[stage] = valid[stage] && control[stage].band;
  end

  clock_gate u_carry_gate (
    .clk(clk),
    .enable(|band_moving),
    .test_enable(test_enable),
    .gated_clk(carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carried[STORE+1] <= delay[3];
    for (int stage = STORE + 2; stage <= STORE + 7; stage++) begin
      carried[stage] <= carried[stage-1];
    end
  end

  // top level, or the vertical EXPAND of the level above
  logic [3*EXPAND_WIDTH-1:0] expand_above;

  if (HOST) begin : g_top
    localparam int TOP_WORD_WIDTH = $clog2(TOP_WORDS);

    logic [TOP_WORD_WIDTH-1:0] top_word_index;
    logic slot_ready;
    logic [TOP_WORD_WIDTH-1:0] slot_word;
    logic slot_real;
    logic pending;
    logic [STORE:1] top_capture;

    // The top level's word is read at the child event of its first column and
    // written back at the next word's, so that its accesses fall on events of even
    // columns, where this level's own store is idle. The last word of a row is
    // written back at the next row's first word.
    assign top_word_index = TOP_WORD_WIDTH'(top_column >> 2);
    assign guest_read = event_early && arriving.child && !arriving.last && top_column[1:0] == 2'd0;
    assign guest_read_address = ADDRESS_WIDTH'(TOP_BASE) + ADDRESS_WIDTH'(top_word_index);
    assign guest_write = slot_ready && (slot_word == '0 ? pending : slot_real);
    assign guest_write_address = slot_word == '0 ? ADDRESS_WIDTH'(TOP_BASE + TOP_WORDS - 1)
                                                 : ADDRESS_WIDTH'(TOP_BASE) + ADDRESS_WIDTH'(slot_word) - 1'b1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_ready <= 1'b0;
        pending <= 1'b0;
        top_capture <= '0;
        guest_data_select <= 1'b0;
      end else begin
        slot_ready <= guest_read;
        top_capture <= {top_capture[STORE-1:1], guest_read};
        guest_data_select <= guest_write;
        if (valid[1] && control[1].last && control[1].top_write) begin
          pending <= 1'b1;
        end else if (slot_ready && slot_word == '0) begin
          pending <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      slot_word <= top_word_index;
      slot_real <= arriving.top_write;
    end

    logic top_word_clk;
    logic top_hold_clk;
    logic [2*TOP_SLOT_WIDTH-1:0] top_word;
    logic [TOP_SLOT_WIDTH-1:0] top_held;

    clock_gate u_top_word_gate (
      .clk(clk),
      .enable(top_capture[STORE]),
      .test_enable(test_enable),
      .gated_clk(top_word_clk)
    );

    always_ff @(posedge top_word_clk) begin
      top_word <= read_data[TOP_MACRO][2*TOP_SLOT_WIDTH-1:0];
    end

    // Live columns are taken from REDUCE a cycle before the top level's event, so
    // that a word is whole by the next word's first column.
    clock_gate u_top_hold_gate (
      .clk(clk),
      .enable(valid[STORE+3] && control[STORE+3].top_write),
      .test_enable(test_enable),
      .gated_clk(top_hold_clk)
    );

    // Each slot is written through a constant select. Yosys writes a variable part-select
    // on the left out as a select from a negative offset, which Verilator reads as zero.
    always_ff @(posedge top_hold_clk) begin
      for (int phase = 0; phase < 4; phase++) begin
        if (control[STORE+3].top_phase == 2'(phase)) begin
          top_held[phase*PIXEL_WIDTH +: PIXEL_WIDTH] <= reduced[PIXEL_WIDTH-1:0];
        end
      end
    end

    assign guest_data = {{(WORD_WIDTH - 2 * TOP_SLOT_WIDTH){1'b0}}, top_held, top_word[2*TOP_SLOT_WIDTH-1:TOP_SLOT_WIDTH]};

    // top level's rows and their vertical EXPAND
    logic top_rows_clk;
    logic top_expand_clk;
    logic top_band_clk;
    logic [PIXEL_WIDTH-1:0] top_older;
    logic [PIXEL_WIDTH-1:0] top_live;
    logic [PIXEL_WIDTH-1:0] top_older_row;
    logic [PIXEL_WIDTH-1:0] top_newer_row;
    logic [PIXEL_WIDTH-1:0] top_live_row;
    logic [PIXEL_WIDTH-1:0] top_oldest;

    assign top_older = top_word[int'(control[STORE+4].top_phase)*PIXEL_WIDTH +: PIXEL_WIDTH];
    assign top_live = control[STORE+4].top_tail ? top_older : child_pixel[PIXEL_WIDTH-1:0];

    clock_gate u_top_rows_gate (
      .clk(clk),
      .enable(valid[STORE+4] && control[STORE+4].child),
      .test_enable(test_enable),
      .gated_clk(top_rows_clk)
    );

    always_ff @(posedge top_rows_clk) begin
      top_older_row <= top_older;
      top_newer_row <= top_word[TOP_SLOT_WIDTH + int'(control[STORE+4].top_phase)*PIXEL_WIDTH +: PIXEL_WIDTH];
      top_live_row <= top_live;
    end

    assign top_oldest = control[STORE+5].top_mirror ? top_live_row : top_older_row;

    clock_gate u_top_expand_gate (
      .clk(clk),
      .enable(valid[STORE+5] && control[STORE+5].child),
      .test_enable(test_enable),
      .gated_clk(top_expand_clk)
    );

    always_ff @(posedge top_expand_clk) begin
      for (int channel = 0; channel < 3; channel++) begin
        if (control[STORE+5].child_real) begin
          expand_above[EXPAND_WIDTH*channel +: EXPAND_WIDTH] <= EXPAND_WIDTH'(top_oldest[8*channel +: 8])
                                                              + EXPAND_WIDTH'(top_newer_row[8*channel +: 8]) * EXPAND_WIDTH'(6)
                                                              + EXPAND_WIDTH'(top_live_row[8*channel +: 8]);
        end else begin
          expand_above[EXPAND_WIDTH*channel +: EXPAND_WIDTH] <= (EXPAND_WIDTH'(top_older_row[8*channel +: 8])
                                                               + EXPAND_WIDTH'(top_newer_row[8*channel +: 8])) * EXPAND_WIDTH'(4);
        end
      end
    end

    // L_T is G_T
    clock_gate u_top_band_gate (
      .clk(clk),
      .enable(valid[STORE+4] && control[STORE+4].top_band),
      .test_enable(test_enable),
      .gated_clk(top_band_clk)
    );

    always_ff @(posedge top_band_clk) begin
      top_first <= control[STORE+4].top_band_first;
      top_data <= {child_pixel[GAUSS_WIDTH-1:PIXEL_WIDTH],
                   1'b0, child_pixel[23:16], 1'b0, child_pixel[15:8], 1'b0, child_pixel[7:0]};
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        top_valid <= 1'b0;
      end else begin
        top_valid <= valid[STORE+4] && control[STORE+4].top_band;
      end
    end
  end else begin : g_no_top
    assign guest_read = 1'b0;
    assign guest_read_address = '0;
    assign guest_write = 1'b0;
    assign guest_write_address = '0;
    assign guest_data_select = 1'b0;
    assign guest_data = '0;
    assign expand_above = child_expand;
    assign top_valid = 1'b0;
    assign top_first = 1'b0;
    assign top_data = '0;
  end

  // horizontal EXPAND
  logic expand_window_clk;
  logic expanded_clk;
  logic [EXPAND_WIDTH-1:0] expand_left [3];
  logic [EXPAND_WIDTH-1:0] expand_centre [3];
  logic [7:0] expanded [3];

  clock_gate u_expand_window_gate (
    .clk(clk),
    .enable(valid[STORE+6] && control[STORE+6].child),
    .test_enable(test_enable),
    .gated_clk(expand_window_clk)
  );

  always_ff @(posedge expand_window_clk) begin
    for (int channel = 0; channel < 3; channel++) begin
      expand_left[channel] <= expand_centre[channel];
      expand_centre[channel] <= expand_above[EXPAND_WIDTH*channel +: EXPAND_WIDTH];
    end
  end

  clock_gate u_expanded_gate (
    .clk(clk),
    .enable(valid[STORE+6] && control[STORE+6].band),
    .test_enable(test_enable),
    .gated_clk(expanded_clk)
  );

  for (genvar channel = 0; channel < 3; channel++) begin : g_expand_sum
    logic [13:0] total;

    always_comb begin
      if (control[STORE+6].child) begin
        total = 14'(expand_left[channel]) + 14'(expand_centre[channel]) * 14'd6
              + 14'(expand_above[EXPAND_WIDTH*channel +: EXPAND_WIDTH]) + 14'd32;
      end else begin
        total = (14'(expand_left[channel]) + 14'(expand_centre[channel])) * 14'd4 + 14'd32;
      end
    end

    always_ff @(posedge expanded_clk) begin
      expanded[channel] <= 8'(total >> 6);
    end
  end

  // band pixel
  logic band_clk;

  clock_gate u_band_gate (
    .clk(clk),
    .enable(valid[STORE+7] && control[STORE+7].band),
    .test_enable(test_enable),
    .gated_clk(band_clk)
  );

  always_ff @(posedge band_clk) begin
    band_first <= control[STORE+7].band_first;
    band_last <= control[STORE+7].last;
    band_data[BAND_WIDTH-1 -: WEIGHT_WIDTH] <= carried[STORE+7][GAUSS_WIDTH-1 -: WEIGHT_WIDTH];
    for (int channel = 0; channel < 3; channel++) begin
      band_data[LAPLACIAN_WIDTH*channel +: LAPLACIAN_WIDTH] <= {1'b0, carried[STORE+7][8*channel +: 8]}
                                                             - {1'b0, expanded[channel]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_valid <= 1'b0;
    end else begin
      band_valid <= valid[STORE+7] && control[STORE+7].band;
    end
  end

endmodule
