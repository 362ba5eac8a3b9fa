// Fine and coarse band ports and the coarse queue
//
// Level 0 goes straight to the fine port. The coarser levels meet in a small queue
// for each level, emptied one pixel a cycle, lowest level first. The last four
// columns of a band row would need the level above beyond the stripe's edge, so
// they are sent after the row as a neutral pixel (weight 1, bands 0), which only
// the apron sees.
module lane_band
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic zero_valid,
  input  logic zero_first,
  input  logic zero_last,
  input  logic [BAND_WIDTH-1:0] zero_data,
  input  logic [COARSE_LEVELS:1] level_valid,
  input  logic [COARSE_LEVELS:1] level_first,
  input  logic [COARSE_LEVELS-1:1] level_last,
  input  logic [BAND_WIDTH-1:0] level_data [1:COARSE_LEVELS],
  output logic fine_valid,
  output logic fine_first,
  output logic [BAND_WIDTH-1:0] fine_data,
  output logic coarse_valid,
  output logic coarse_first,
  output logic [LEVEL_WIDTH-1:0] coarse_level,
  output logic [BAND_WIDTH-1:0] coarse_data
);

  localparam int EDGE_COLUMNS = 4;
  localparam logic [BAND_WIDTH-1:0] NEUTRAL = {WEIGHT_WIDTH'(1), (3 * LAPLACIAN_WIDTH)'(0)};
  localparam int QUEUE_DEPTH = 4;
  localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int ENTRY_WIDTH = BAND_WIDTH + 1;

  // fine port
  logic [2:0] fine_edge;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_valid <= 1'b0;
      fine_edge <= '0;
    end else begin
      fine_valid <= zero_valid || fine_edge != '0;
      if (zero_valid && zero_last) begin
        fine_edge <= 3'(EDGE_COLUMNS);
      end else if (fine_edge != '0) begin
        fine_edge <= fine_edge - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    fine_first <= zero_valid && zero_first;
    fine_data <= zero_valid ? zero_data : NEUTRAL;
  end

  // a queue for each coarse level
  logic [COARSE_LEVELS:1] queued;
  logic [COARSE_LEVELS:1] taken;
  logic [ENTRY_WIDTH-1:0] head [1:COARSE_LEVELS];

  for (genvar level = 1; level <= COARSE_LEVELS; level++) begin : g_queue
    logic [ENTRY_WIDTH-1:0] entries [QUEUE_DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH:0] count;

    always_ff @(posedge clk) begin
      if (level_valid[level]) begin
        entries[write_pointer] <= {level_first[level], level_data[level]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_WIDTH'(level_valid[level]);
        read_pointer <= read_pointer + POINTER_WIDTH'(taken[level]);
        count <= count + (POINTER_WIDTH+1)'(level_valid[level]) - (POINTER_WIDTH+1)'(taken[level]);
      end
    end

    assign queued[level] = count != '0;
    assign head[level] = entries[read_pointer];
  end

  // edge columns owed by each level below the top
  logic [COARSE_LEVELS:1] owed;
  logic [COARSE_LEVELS:1] owed_taken;

  for (genvar level = 1; level <= COARSE_LEVELS; level++) begin : g_edge
    if (level < COARSE_LEVELS) begin : g_counted
      logic [2:0] edge_count;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          edge_count <= '0;
        end else if (level_valid[level] && level_last[level]) begin
          edge_count <= 3'(EDGE_COLUMNS);
        end else if (owed_taken[level]) begin
          edge_count <= edge_count - 1'b1;
        end
      end

      assign owed[level] = edge_count != '0 && !queued[level];
    end else begin : g_top
      assign owed[level] = 1'b0;
    end
  end

  // lowest level first, queued pixels before edge columns
  always_comb begin
    taken = '0;
    owed_taken = '0;
    for (int level = COARSE_LEVELS; level >= 1; level--) begin
      if (owed[level]) begin
        owed_taken = '0;
        owed_taken[level] = 1'b1;
      end
    end
    for (int level = COARSE_LEVELS; level >= 1; level--) begin
      if (queued[level]) begin
        taken = '0;
        taken[level] = 1'b1;
      end
    end
    if (taken != '0) begin
      owed_taken = '0;
    end
  end

  logic [LEVEL_WIDTH-1:0] chosen_level;
  logic [ENTRY_WIDTH-1:0] chosen_entry;

  always_comb begin
    chosen_level = '0;
    chosen_entry = {1'b0, NEUTRAL};
    for (int level = 1; level <= COARSE_LEVELS; level++) begin
      if (taken[level]) begin
        chosen_level = LEVEL_WIDTH'(level);
        chosen_entry = head[level];
      end
      if (owed_taken[level]) begin
        chosen_level = LEVEL_WIDTH'(level);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= taken != '0 || owed_taken != '0;
    end
  end

  always_ff @(posedge clk) begin
    coarse_first <= chosen_entry[BAND_WIDTH];
    coarse_level <= chosen_level;
    coarse_data <= chosen_entry[BAND_WIDTH-1:0];
  end

endmodule
