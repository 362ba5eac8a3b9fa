// Pyramid collapse. The band store holds B_0 and B_1 rows, two 64-word
// macros hold the levels above, and coarse jobs turn each B_k row
// (0 < k < T) into R_k in place. The level-0 datapath reads B_0 and R_1 and
// sends the fused rows. Every macro access keeps to a fixed phase of an
// eight-cycle slot, and store rows are released in order once nothing reads
// them again.
module top_collapse
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [ROW_WIDTH-1:0] stripe_rows,
  input  logic fine_valid,
  input  logic fine_first,
  input  logic [3*BLEND_WIDTH-1:0] fine_data,
  input  logic coarse_valid,
  input  logic coarse_first,
  input  logic [LEVEL_WIDTH-1:0] coarse_level,
  input  logic [3*BLEND_WIDTH-1:0] coarse_data,
  output logic [PYRAMID_LEVELS-1:0] row_free,
  output logic out_valid,
  input  logic out_ready,
  output logic [3*OUTPUT_CHANNEL_WIDTH-1:0] out_data,
  output logic out_first,
  output logic out_last,
  output logic out_end
);

  localparam int TOP_LEVEL = PYRAMID_LEVELS - 1;
  localparam int COUNT_WIDTH = 8;
  localparam int ADDRESS_WIDTH = 10;
  localparam int LINE_MACROS = TOP_LEVEL >= 3 ? 2 : 1;

  function automatic int row_words(int level);
    int first;
    int last;
    first = APRON_COLUMNS;
    last = APRON_COLUMNS + INTERIOR_COLUMNS - 1;
    for (int step = 0; step < level; step++) begin
      first = (first - 1) / 2;
      last = last / 2 + 1;
    end
    return (last - first + 7) / 7;
  endfunction

  function automatic int region_start(int level);
    int start;
    start = 0;
    for (int below = 3; below < level; below++) begin
      start = start + store_rows(below) * row_words(below);
    end
    return start;
  endfunction

  // Band inputs are registered once here, because the writers decode
  // columns and levels from them.
  logic band_fine_valid;
  logic band_fine_first;
  logic [3*BLEND_WIDTH-1:0] band_fine_data;
  logic band_coarse_valid;
  logic band_coarse_first;
  logic [LEVEL_WIDTH-1:0] band_coarse_level;
  logic [3*BLEND_WIDTH-1:0] band_coarse_data;
  logic [ROW_WIDTH-1:0] band_rows;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_fine_valid <= 1'b0;
      band_coarse_valid <= 1'b0;
    end else begin
      band_fine_valid <= fine_valid;
      band_coarse_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    band_fine_first <= fine_first;
    band_fine_data <= fine_data;
    band_coarse_first <= coarse_first;
    band_coarse_level <= coarse_level;
    band_coarse_data <= coarse_data;
    band_rows <= stripe_rows;
  end

  // slot phase
  logic [2:0] phase;
  logic [2:0] next_phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign next_phase = phase + 1'b1;

  // Rows of the stripe, taken at its first B_0 pixel. Two entries cover the
  // stripe whose last rows are still collapsing and the one behind it.
  logic [ROW_WIDTH-1:0] stripe_table [2];
  logic table_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stripe_table <= '{default: ROW_WIDTH'(RESET_STRIPE_ROWS)};
      table_pointer <= 1'b0;
    end else if (band_fine_valid && band_fine_first) begin
      stripe_table[table_pointer] <= band_rows;
      table_pointer <= !table_pointer;
    end
  end

  // rows written, as running counts
  logic [PYRAMID_LEVELS-1:0] row_written;
  logic [COUNT_WIDTH-1:0] rows_written [PYRAMID_LEVELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_written <= '{default: '0};
    end else begin
      for (int level = 0; level < PYRAMID_LEVELS; level++) begin
        rows_written[level] <= rows_written[level] + COUNT_WIDTH'(row_written[level]);
      end
    end
  end

  // B_0 and B_1 store
  logic fine_read;
  logic [ADDRESS_WIDTH-1:0] fine_address;
  logic [PIXELS_PER_WORD*3*BLEND_WIDTH-1:0] fine_read_data;
  logic level1_fine_read;
  logic [7:0] level1_fine_address;
  logic [2:0] coarse_request;
  logic coarse_write;
  logic [7:0] coarse_address;
  logic [WORD_WIDTH-1:0] coarse_write_data;
  logic [WORD_WIDTH-1:0] macro_read_data [3];

  top_store #(
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_store (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .fine_valid(band_fine_valid),
    .fine_first(band_fine_first),
    .fine_data(band_fine_data),
    .coarse_valid(band_coarse_valid),
    .coarse_first(band_coarse_first),
    .coarse_level(band_coarse_level),
    .coarse_data(band_coarse_data),
    .row_written(row_written[1:0]),
    .fine_read(fine_read),
    .fine_address(fine_address),
    .fine_read_data(fine_read_data),
    .level1_fine_read(level1_fine_read),
    .level1_fine_address(level1_fine_address),
    .level1_collapse_request(coarse_request[0]),
    .level1_collapse_write(coarse_write),
    .level1_collapse_address(coarse_address),
    .level1_write_data(coarse_write_data),
    .level1_read_data(macro_read_data[0])
  );

  // Line macros: level 2 in the first, levels 3 and up in the second. Band
  // writes take phases 1, 4 and 6, which the collapse leaves free. Where two
  // levels share a macro the higher one can wait a further three cycles, so
  // it keeps six pixels banked instead of three.
  logic [LINE_MACROS-1:0] line_enable;
  logic [LINE_MACROS-1:0] line_write;
  logic [LINE_MACROS-1:0] line_from_collapse;
  logic [5:0] line_address [LINE_MACROS];
  logic [WORD_WIDTH-1:0] band_write_data [LINE_MACROS];
  logic [5:0] band_address [LINE_MACROS];
  logic [LINE_MACROS-1:0] band_granted;
  logic band_phase;
  logic [TOP_LEVEL:2] writer_pending;
  logic [TOP_LEVEL:2] writer_granted;
  logic [5:0] writer_address [TOP_LEVEL:2];
  logic [WORD_WIDTH-1:0] writer_data [TOP_LEVEL:2];

  assign band_phase = next_phase == 3'd1 || next_phase == 3'd4 || next_phase == 3'd6;

  for (genvar level = 2; level <= TOP_LEVEL; level++) begin : g_writer
    localparam bit SHARED = level > 3;

    top_store_writer #(
      .LEVEL(level),
      .PIXELS(7),
      .FIELD_WIDTH(3 * COLLAPSE_WIDTH),
      .BANKED(SHARED ? 6 : 3),
      .SLOTS(store_rows(level)),
      .REGION_START(region_start(level)),
      .ADDRESS_WIDTH(6)
    ) u_writer (
      .clk(clk),
      .rst_n(rst_n),
      .pixel_valid(band_coarse_valid && band_coarse_level == LEVEL_WIDTH'(level)),
      .pixel_first(band_coarse_first),
      .pixel_data(band_coarse_data),
      .granted(writer_granted[level]),
      .pending(writer_pending[level]),
      .address(writer_address[level]),
      .write_data(writer_data[level]),
      .row_written(row_written[level])
    );

    if (SHARED) begin : g_shared
      assign writer_granted[level] = writer_pending[level] && band_phase && !writer_pending[level-1];
    end else begin : g_own
      assign writer_granted[level] = writer_pending[level] && band_phase;
    end
  end

  always_comb begin
    band_granted = '0;
    band_address = '{default: '0};
    for (int level = 2; level <= TOP_LEVEL; level++) begin
      if (writer_granted[level]) begin
        band_granted[level == 2 ? 0 : 1] = 1'b1;
        band_address[level == 2 ? 0 : 1] = writer_address[level];
      end
    end
  end

  // the granted writer's word, held by the writer through the write cycle
  logic [TOP_LEVEL:2] band_source;

  always_ff @(posedge clk) begin
    band_source <= writer_granted;
  end

  always_comb begin
    band_write_data = '{default: '0};
    for (int level = 2; level <= TOP_LEVEL; level++) begin
      if (band_source[level]) begin
        band_write_data[level == 2 ? 0 : 1] = writer_data[level];
      end
    end
  end

  for (genvar macro = 0; macro < LINE_MACROS; macro++) begin : g_line
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        line_enable[macro] <= 1'b0;
        line_write[macro] <= 1'b0;
      end else begin
        line_enable[macro] <= coarse_request[macro+1] || band_granted[macro];
        line_write[macro] <= coarse_request[macro+1] ? coarse_write : band_granted[macro];
      end
    end

    always_ff @(posedge clk) begin
      line_from_collapse[macro] <= coarse_request[macro+1];
      line_address[macro] <= coarse_request[macro+1] ? coarse_address[5:0] : band_address[macro];
    end

    sram_64x256 u_sram (
      .clk(clk),
      .enable(line_enable[macro]),
      .write(line_write[macro]),
      .address(line_address[macro]),
      .write_data(line_from_collapse[macro] ? coarse_write_data : band_write_data[macro]),
      .read_data(macro_read_data[macro+1])
    );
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

  if (LINE_MACROS == 1) begin : g_no_second
    assign macro_read_data[2] = '0;

    no_second_macro: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done) !coarse_request[2]);
  end

  band_phases: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(band_granted[0] && coarse_request[1]));

  // coarse levels
  logic [COUNT_WIDTH-1:0] level1_rows_done;
  logic level1_ahead;
  logic [1:0] source_release [PYRAMID_LEVELS];

  top_collapse_coarse #(
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_coarse (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .stripe_rows(stripe_table),
    .rows_written(rows_written),
    .level1_rows_done(level1_rows_done),
    .level1_ahead(level1_ahead),
    .source_release(source_release),
    .request(coarse_request),
    .write(coarse_write),
    .address(coarse_address),
    .write_data(coarse_write_data),
    .read_data(macro_read_data)
  );

  // level 0
  logic fine_release;
  logic [1:0] level1_release;

  top_collapse_fine #(
    .ADDRESS_WIDTH(ADDRESS_WIDTH),
    .COUNT_WIDTH(COUNT_WIDTH)
  ) u_fine (
    .clk(clk),
    .rst_n(rst_n),
    .phase(phase),
    .stripe_rows(stripe_table),
    .fine_rows_written(rows_written[0]),
    .level1_rows_done(level1_rows_done),
    .level1_ahead(level1_ahead),
    .fine_read(fine_read),
    .fine_address(fine_address),
    .fine_read_data(fine_read_data),
    .level1_read(level1_fine_read),
    .level1_address(level1_fine_address),
    .level1_read_data(macro_read_data[0]),
    .fine_release(fine_release),
    .level1_release(level1_release),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_end(out_end)
  );

  // Releases come at most two at a time (the last two rows of a level), so
  // each level keeps a small count and sends one pulse a cycle.
  logic [2:0] release_count [PYRAMID_LEVELS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '{default: '0};
      row_free <= '0;
    end else begin
      for (int level = 0; level < PYRAMID_LEVELS; level++) begin
        logic [2:0] added;
        added = level == 0 ? 3'(fine_release) : level == 1 ? 3'(level1_release) : 3'(source_release[level]);
        row_free[level] <= release_count[level] != '0;
        release_count[level] <= release_count[level] + added - 3'(release_count[level] != '0);
      end
    end
  end

endmodule
