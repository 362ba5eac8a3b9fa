// Band store: B_0 rows in four 256-word macros, B_1 rows (R_1 once
// collapsed) in a fifth.
// Every access has a fixed phase of the collapse's eight-cycle slot, so the
// macros never see two requests in one cycle. Band writes take the phases
// that the readers leave free, and a word waits at most two cycles for one.
module top_store
  import spindle_pkg::*;
#(
  parameter int ADDRESS_WIDTH = 10
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [2:0] phase,

  // bands
  input  logic fine_valid,
  input  logic fine_first,
  input  logic [3*BLEND_WIDTH-1:0] fine_data,
  input  logic coarse_valid,
  input  logic coarse_first,
  input  logic [LEVEL_WIDTH-1:0] coarse_level,
  input  logic [3*BLEND_WIDTH-1:0] coarse_data,
  output logic [1:0] row_written,

  // B_0 reads, sent to the macro in the next cycle
  input  logic fine_read,
  input  logic [ADDRESS_WIDTH-1:0] fine_address,
  output logic [PIXELS_PER_WORD*3*BLEND_WIDTH-1:0] fine_read_data,

  // level-1 macro: R_1 reads for level 0, B_1 reads and R_1 writes for level 1
  input  logic level1_fine_read,
  input  logic [7:0] level1_fine_address,
  input  logic level1_collapse_request,
  input  logic level1_collapse_write,
  input  logic [7:0] level1_collapse_address,
  input  logic [WORD_WIDTH-1:0] level1_write_data,
  output logic [WORD_WIDTH-1:0] level1_read_data
);

  localparam int FINE_MACROS = 4;
  localparam int FINE_WORD_WIDTH = PIXELS_PER_WORD * 3 * BLEND_WIDTH;

  logic [2:0] next_phase;

  assign next_phase = phase + 1'b1;

  // band writers
  logic fine_pending;
  logic fine_granted;
  logic [ADDRESS_WIDTH-1:0] fine_write_address;
  logic [WORD_WIDTH-1:0] fine_write_data;
  logic level1_pending;
  logic level1_granted;
  logic [7:0] level1_write_address;
  logic [WORD_WIDTH-1:0] level1_band_data;

  top_store_writer #(
    .LEVEL(0),
    .PIXELS(PIXELS_PER_WORD),
    .FIELD_WIDTH(3 * BLEND_WIDTH),
    .SLOTS(store_rows(0)),
    .ADDRESS_WIDTH(ADDRESS_WIDTH)
  ) u_fine_writer (
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(fine_valid),
    .pixel_first(fine_first),
    .pixel_data(fine_data),
    .granted(fine_granted),
    .pending(fine_pending),
    .address(fine_write_address),
    .write_data(fine_write_data),
    .row_written(row_written[0])
  );

  top_store_writer #(
    .LEVEL(1),
    .PIXELS(7),
    .FIELD_WIDTH(3 * COLLAPSE_WIDTH),
    .BANKED(3),
    .SLOTS(store_rows(1)),
    .ADDRESS_WIDTH(8)
  ) u_level1_writer (
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(coarse_valid && coarse_level == LEVEL_WIDTH'(1)),
    .pixel_first(coarse_first),
    .pixel_data(coarse_data),
    .granted(level1_granted),
    .pending(level1_pending),
    .address(level1_write_address),
    .write_data(level1_band_data),
    .row_written(row_written[1])
  );

  // B_0 macros: reads at phase 2, band writes at any other phase
  logic [FINE_MACROS-1:0] fine_enable;
  logic fine_write;
  logic [7:0] fine_macro_address;
  logic [1:0] read_macro;
  logic [1:0] data_macro;
  logic [WORD_WIDTH-1:0] fine_macro_data [FINE_MACROS];

  assign fine_granted = fine_pending && next_phase != 3'd2 && !fine_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_enable <= '0;
      fine_write <= 1'b0;
    end else begin
      for (int macro = 0; macro < FINE_MACROS; macro++) begin
        fine_enable[macro] <= fine_read ? fine_address[9:8] == 2'(macro)
                                        : fine_granted && fine_write_address[9:8] == 2'(macro);
      end
      fine_write <= !fine_read;
    end
  end

  always_ff @(posedge clk) begin
    fine_macro_address <= fine_read ? fine_address[7:0] : fine_write_address[7:0];
    if (fine_read) begin
      read_macro <= fine_address[9:8];
    end
    data_macro <= read_macro;
  end

  for (genvar macro = 0; macro < FINE_MACROS; macro++) begin : g_fine
    sram_256x256 u_sram (
      .clk(clk),
      .enable(fine_enable[macro]),
      .write(fine_write),
      .address(fine_macro_address),
      .write_data(fine_write_data),
      .read_data(fine_macro_data[macro])
    );
  end

  assign fine_read_data = fine_macro_data[data_macro][FINE_WORD_WIDTH-1:0];

  // level-1 macro: collapse at phases 2 and 3, level-0 reads at 5, 7 and 0,
  // band writes at 1, 4 and 6
  logic level1_enable;
  logic level1_write;
  logic level1_from_collapse;
  logic [7:0] level1_address;

  assign level1_granted = level1_pending && (next_phase == 3'd1 || next_phase == 3'd4 || next_phase == 3'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level1_enable <= 1'b0;
      level1_write <= 1'b0;
    end else begin
      level1_enable <= level1_fine_read || level1_collapse_request || level1_granted;
      level1_write <= level1_collapse_request ? level1_collapse_write : level1_granted;
    end
  end

  always_ff @(posedge clk) begin
    level1_from_collapse <= level1_collapse_request;
    if (level1_fine_read) begin
      level1_address <= level1_fine_address;
    end else if (level1_collapse_request) begin
      level1_address <= level1_collapse_address;
    end else begin
      level1_address <= level1_write_address;
    end
  end

  sram_256x256 u_level1_sram (
    .clk(clk),
    .enable(level1_enable),
    .write(level1_write),
    .address(level1_address),
    .write_data(level1_from_collapse ? level1_write_data : level1_band_data),
    .read_data(level1_read_data)
  );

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

  fine_read_phase: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    fine_read |-> next_phase == 3'd2);
  one_level1_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_done)
    !(level1_fine_read && level1_collapse_request) && !(level1_granted && (level1_fine_read || level1_collapse_request)));

endmodule
