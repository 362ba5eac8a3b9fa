// Weight tables in flip-flops, each entry behind its own clock gate
module lane_table
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic cfg_write,
  input  logic [TABLE_ADDRESS_WIDTH-1:0] cfg_addr,
  input  logic [TABLE_DATA_WIDTH-1:0] cfg_data,
  input  logic [TABLE_INDEX_WIDTH-1:0] contrast_index,
  input  logic [TABLE_INDEX_WIDTH-1:0] saturation_index,
  input  logic [TABLE_INDEX_WIDTH-1:0] exposure_index,
  output logic [TABLE_DATA_WIDTH-1:0] contrast_weight,
  output logic [TABLE_DATA_WIDTH-1:0] saturation_weight,
  output logic [TABLE_DATA_WIDTH-1:0] exposure_weight
);

  localparam int ENTRIES = TABLE_COUNT * TABLE_ENTRIES;

  // port registers
  logic write;
  logic [TABLE_ADDRESS_WIDTH-1:0] address;
  logic [TABLE_DATA_WIDTH-1:0] data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
    end else begin
      write <= cfg_write;
    end
  end

  always_ff @(posedge clk) begin
    address <= cfg_addr;
    data <= cfg_data;
  end

  // A look-up in the cycle of a write still sees the old entry, which changes only
  // at the clock edge that ends that cycle.
  logic [TABLE_DATA_WIDTH-1:0] entries [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic entry_clk;
    logic [TABLE_DATA_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk(clk),
      .enable(write && address == TABLE_ADDRESS_WIDTH'(entry)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= data;
    end

    assign entries[entry] = value;
  end

  // look-ups
  assign contrast_weight = entries[TABLE_CONTRAST * TABLE_ENTRIES + int'(contrast_index)];
  assign saturation_weight = entries[TABLE_SATURATION * TABLE_ENTRIES + int'(saturation_index)];
  assign exposure_weight = entries[TABLE_EXPOSURE * TABLE_ENTRIES + int'(exposure_index)];

endmodule
