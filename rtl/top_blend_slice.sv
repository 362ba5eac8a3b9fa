// Blend slice above one lane: the fine and the coarse band stream
module top_blend_slice
  import spindle_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,

  // from the lane below
  input  logic [BAND_WIDTH-1:0] fine_data,
  input  logic [BAND_WIDTH-1:0] coarse_data,

  // sums from the west
  input  logic west_fine_valid,
  input  logic west_fine_first,
  input  logic [3*NUMERATOR_WIDTH-1:0] west_fine_numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] west_fine_denominator,
  input  logic west_coarse_valid,
  input  logic west_coarse_first,
  input  logic [LEVEL_WIDTH-1:0] west_coarse_level,
  input  logic [3*NUMERATOR_WIDTH-1:0] west_coarse_numerator,
  input  logic [DENOMINATOR_WIDTH-1:0] west_coarse_denominator,

  // sums to the east
  output logic east_fine_valid,
  output logic east_fine_first,
  output logic [3*NUMERATOR_WIDTH-1:0] east_fine_numerator,
  output logic [DENOMINATOR_WIDTH-1:0] east_fine_denominator,
  output logic east_coarse_valid,
  output logic east_coarse_first,
  output logic [LEVEL_WIDTH-1:0] east_coarse_level,
  output logic [3*NUMERATOR_WIDTH-1:0] east_coarse_numerator,
  output logic [DENOMINATOR_WIDTH-1:0] east_coarse_denominator
);

  // level 0
  top_blend_path #(
    .LANE_INDEX(LANE_INDEX),
    .TAG_WIDTH(1)
  ) u_fine (
    .clk(clk),
    .rst_n(rst_n),
    .band(fine_data),
    .west_valid(west_fine_valid),
    .west_tag(west_fine_first),
    .west_numerator(west_fine_numerator),
    .west_denominator(west_fine_denominator),
    .east_valid(east_fine_valid),
    .east_tag(east_fine_first),
    .east_numerator(east_fine_numerator),
    .east_denominator(east_fine_denominator)
  );

  // levels 1 and up, tagged {level, first}
  top_blend_path #(
    .LANE_INDEX(LANE_INDEX),
    .TAG_WIDTH(LEVEL_WIDTH + 1)
  ) u_coarse (
    .clk(clk),
    .rst_n(rst_n),
    .band(coarse_data),
    .west_valid(west_coarse_valid),
    .west_tag({west_coarse_level, west_coarse_first}),
    .west_numerator(west_coarse_numerator),
    .west_denominator(west_coarse_denominator),
    .east_valid(east_coarse_valid),
    .east_tag({east_coarse_level, east_coarse_first}),
    .east_numerator(east_coarse_numerator),
    .east_denominator(east_coarse_denominator)
  );

endmodule
