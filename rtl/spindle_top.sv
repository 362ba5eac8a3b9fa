// spindle-hdr top: four exposure lanes, blend, normalize, collapse and output
module spindle_top
  import spindle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  // exposures
  input  logic [PIXEL_WIDTH-1:0] exp0_tdata,
  input  logic exp0_tuser,
  input  logic exp0_tlast,
  input  logic exp0_tvalid,
  output logic exp0_tready,
  input  logic [PIXEL_WIDTH-1:0] exp1_tdata,
  input  logic exp1_tuser,
  input  logic exp1_tlast,
  input  logic exp1_tvalid,
  output logic exp1_tready,
  input  logic [PIXEL_WIDTH-1:0] exp2_tdata,
  input  logic exp2_tuser,
  input  logic exp2_tlast,
  input  logic exp2_tvalid,
  output logic exp2_tready,
  input  logic [PIXEL_WIDTH-1:0] exp3_tdata,
  input  logic exp3_tuser,
  input  logic exp3_tlast,
  input  logic exp3_tvalid,
  output logic exp3_tready,

  // fused output
  output logic [31:0] fused_tdata,
  output logic fused_tuser,
  output logic fused_tlast,
  output logic fused_tvalid,
  input  logic fused_tready,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic irq,

  // scan
  input  logic scan_en,
  input  logic test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic core_active;
  logic [3:0] exposure_active;
  logic fused_active;
  logic [3:0] lane_rst_n;
  logic north_rst_n;
  logic east_rst_n;
  logic apb_rst_n;

  top_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .core_active(core_active),
    .exposure_active(exposure_active),
    .fused_active(fused_active),
    .lane_rst_n(lane_rst_n),
    .north_rst_n(north_rst_n),
    .east_rst_n(east_rst_n),
    .apb_rst_n(apb_rst_n)
  );

  // exposure ports as arrays
  logic [PIXEL_WIDTH-1:0] in_tdata [4];
  logic [3:0] in_tuser;
  logic [3:0] in_tlast;
  logic [3:0] in_tvalid;
  logic [3:0] in_tready;

  assign in_tdata[0] = exp0_tdata;
  assign in_tdata[1] = exp1_tdata;
  assign in_tdata[2] = exp2_tdata;
  assign in_tdata[3] = exp3_tdata;
  assign in_tuser = {exp3_tuser, exp2_tuser, exp1_tuser, exp0_tuser};
  assign in_tlast = {exp3_tlast, exp2_tlast, exp1_tlast, exp0_tlast};
  // A lane sees a transfer only where its port completes one, so that a
  // stripe start refused by the closed port never counts.
  assign in_tvalid = {exp3_tvalid, exp2_tvalid, exp1_tvalid, exp0_tvalid} & exposure_active;

  // tready falls as rst_n does, ahead of the reset tree
  assign exp0_tready = in_tready[0] && exposure_active[0];
  assign exp1_tready = in_tready[1] && exposure_active[1];
  assign exp2_tready = in_tready[2] && exposure_active[2];
  assign exp3_tready = in_tready[3] && exposure_active[3];

  // lane control
  logic ctl_advance;
  logic ctl_tail;
  logic ctl_first;
  logic [ROW_WIDTH-1:0] ctl_rows;
  logic cfg_write;
  logic [TABLE_ADDRESS_WIDTH-1:0] cfg_addr;
  logic [TABLE_DATA_WIDTH-1:0] cfg_data;

  // lane outputs
  logic [3:0] fine_valid;
  logic [3:0] fine_first;
  logic [BAND_WIDTH-1:0] fine_data [4];
  logic [3:0] coarse_valid;
  logic [3:0] coarse_first;
  logic [LEVEL_WIDTH-1:0] coarse_level [4];
  logic [BAND_WIDTH-1:0] coarse_data [4];
  logic [3:0] sts_accept;
  logic [3:0] sts_start;
  logic ctl_start;
  logic [3:0] sts_tuser_error;
  logic [3:0] sts_tlast_error;

  // Lane chains run west to east. The flow stitches u_lane3's scan_out on
  // into the top's own flops.
  logic [LANE_CHAINS-1:0] lane_scan_in [4];
  logic [LANE_CHAINS-1:0] lane_scan_out [4];

  assign lane_scan_in[0] = scan_in[LANE_CHAINS-1:0];
  assign lane_scan_in[1] = lane_scan_out[0];
  assign lane_scan_in[2] = lane_scan_out[1];
  assign lane_scan_in[3] = lane_scan_out[2];

  // lanes, west to east
  spindle_lane u_lane0 (
    .clk(clk),
    .rst_n(lane_rst_n[0]),
    .in_tdata(in_tdata[0]),
    .in_tuser(in_tuser[0]),
    .in_tlast(in_tlast[0]),
    .in_tvalid(in_tvalid[0]),
    .in_tready(in_tready[0]),
    .ctl_advance(ctl_advance),
    .ctl_tail(ctl_tail),
    .ctl_first(ctl_first),
    .ctl_rows(ctl_rows),
    .ctl_start(ctl_start),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fine_valid(fine_valid[0]),
    .fine_first(fine_first[0]),
    .fine_data(fine_data[0]),
    .coarse_valid(coarse_valid[0]),
    .coarse_first(coarse_first[0]),
    .coarse_level(coarse_level[0]),
    .coarse_data(coarse_data[0]),
    .sts_accept(sts_accept[0]),
    .sts_start(sts_start[0]),
    .sts_tuser_error(sts_tuser_error[0]),
    .sts_tlast_error(sts_tlast_error[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[0]),
    .scan_out(lane_scan_out[0])
  );

  spindle_lane u_lane1 (
    .clk(clk),
    .rst_n(lane_rst_n[1]),
    .in_tdata(in_tdata[1]),
    .in_tuser(in_tuser[1]),
    .in_tlast(in_tlast[1]),
    .in_tvalid(in_tvalid[1]),
    .in_tready(in_tready[1]),
    .ctl_advance(ctl_advance),
    .ctl_tail(ctl_tail),
    .ctl_first(ctl_first),
    .ctl_rows(ctl_rows),
    .ctl_start(ctl_start),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fine_valid(fine_valid[1]),
    .fine_first(fine_first[1]),
    .fine_data(fine_data[1]),
    .coarse_valid(coarse_valid[1]),
    .coarse_first(coarse_first[1]),
    .coarse_level(coarse_level[1]),
    .coarse_data(coarse_data[1]),
    .sts_accept(sts_accept[1]),
    .sts_start(sts_start[1]),
    .sts_tuser_error(sts_tuser_error[1]),
    .sts_tlast_error(sts_tlast_error[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[1]),
    .scan_out(lane_scan_out[1])
  );

  spindle_lane u_lane2 (
    .clk(clk),
    .rst_n(lane_rst_n[2]),
    .in_tdata(in_tdata[2]),
    .in_tuser(in_tuser[2]),
    .in_tlast(in_tlast[2]),
    .in_tvalid(in_tvalid[2]),
    .in_tready(in_tready[2]),
    .ctl_advance(ctl_advance),
    .ctl_tail(ctl_tail),
    .ctl_first(ctl_first),
    .ctl_rows(ctl_rows),
    .ctl_start(ctl_start),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fine_valid(fine_valid[2]),
    .fine_first(fine_first[2]),
    .fine_data(fine_data[2]),
    .coarse_valid(coarse_valid[2]),
    .coarse_first(coarse_first[2]),
    .coarse_level(coarse_level[2]),
    .coarse_data(coarse_data[2]),
    .sts_accept(sts_accept[2]),
    .sts_start(sts_start[2]),
    .sts_tuser_error(sts_tuser_error[2]),
    .sts_tlast_error(sts_tlast_error[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[2]),
    .scan_out(lane_scan_out[2])
  );

  spindle_lane u_lane3 (
    .clk(clk),
    .rst_n(lane_rst_n[3]),
    .in_tdata(in_tdata[3]),
    .in_tuser(in_tuser[3]),
    .in_tlast(in_tlast[3]),
    .in_tvalid(in_tvalid[3]),
    .in_tready(in_tready[3]),
    .ctl_advance(ctl_advance),
    .ctl_tail(ctl_tail),
    .ctl_first(ctl_first),
    .ctl_rows(ctl_rows),
    .ctl_start(ctl_start),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .fine_valid(fine_valid[3]),
    .fine_first(fine_first[3]),
    .fine_data(fine_data[3]),
    .coarse_valid(coarse_valid[3]),
    .coarse_first(coarse_first[3]),
    .coarse_level(coarse_level[3]),
    .coarse_data(coarse_data[3]),
    .sts_accept(sts_accept[3]),
    .sts_start(sts_start[3]),
    .sts_tuser_error(sts_tuser_error[3]),
    .sts_tlast_error(sts_tlast_error[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_in[3]),
    .scan_out(lane_scan_out[3])
  );

  // join
  logic [ROW_WIDTH-1:0] stripe_rows;
  logic [PYRAMID_LEVELS-1:0] row_free;

  top_join u_join (
    .clk(clk),
    .rst_n(north_rst_n),
    .lane_accept(sts_accept),
    .lane_start(sts_start),
    .take_start(ctl_start),
    .stripe_rows(stripe_rows),
    .row_free(row_free),
    .advance(ctl_advance),
    .tail(ctl_tail),
    .first(ctl_first),
    .rows(ctl_rows)
  );

  // Blend chain, west to east. The lanes run in lockstep, so slice 0 starts
  // the chain with lane 0's flags and zero sums, and the other lanes' flags
  // are left unread.
  logic [4:0] chain_fine_valid;
  logic [4:0] chain_fine_first;
  logic [3*NUMERATOR_WIDTH-1:0] chain_fine_numerator [5];
  logic [DENOMINATOR_WIDTH-1:0] chain_fine_denominator [5];
  logic [4:0] chain_coarse_valid;
  logic [4:0] chain_coarse_first;
  logic [LEVEL_WIDTH-1:0] chain_coarse_level [5];
  logic [3*NUMERATOR_WIDTH-1:0] chain_coarse_numerator [5];
  logic [DENOMINATOR_WIDTH-1:0] chain_coarse_denominator [5];

  assign chain_fine_valid[0] = fine_valid[0];
  assign chain_fine_first[0] = fine_first[0];
  assign chain_fine_numerator[0] = '0;
  assign chain_fine_denominator[0] = '0;
  assign chain_coarse_valid[0] = coarse_valid[0];
  assign chain_coarse_first[0] = coarse_first[0];
  assign chain_coarse_level[0] = coarse_level[0];
  assign chain_coarse_numerator[0] = '0;
  assign chain_coarse_denominator[0] = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_slice
    top_blend_slice #(
      .LANE_INDEX(lane)
    ) u_slice (
      .clk(clk),
      .rst_n(north_rst_n),
      .fine_data(fine_data[lane]),
      .coarse_data(coarse_data[lane]),
      .west_fine_valid(chain_fine_valid[lane]),
      .west_fine_first(chain_fine_first[lane]),
      .west_fine_numerator(chain_fine_numerator[lane]),
      .west_fine_denominator(chain_fine_denominator[lane]),
      .west_coarse_valid(chain_coarse_valid[lane]),
      .west_coarse_first(chain_coarse_first[lane]),
      .west_coarse_level(chain_coarse_level[lane]),
      .west_coarse_numerator(chain_coarse_numerator[lane]),
      .west_coarse_denominator(chain_coarse_denominator[lane]),
      .east_fine_valid(chain_fine_valid[lane + 1]),
      .east_fine_first(chain_fine_first[lane + 1]),
      .east_fine_numerator(chain_fine_numerator[lane + 1]),
      .east_fine_denominator(chain_fine_denominator[lane + 1]),
      .east_coarse_valid(chain_coarse_valid[lane + 1]),
      .east_coarse_first(chain_coarse_first[lane + 1]),
      .east_coarse_level(chain_coarse_level[lane + 1]),
      .east_coarse_numerator(chain_coarse_numerator[lane + 1]),
      .east_coarse_denominator(chain_coarse_denominator[lane + 1])
    );
  end

  // normalizers
  logic blend_fine_valid;
  logic blend_fine_first;
  logic [3*BLEND_WIDTH-1:0] blend_fine_data;
  logic blend_coarse_valid;
  logic blend_coarse_first;
  logic [LEVEL_WIDTH-1:0] blend_coarse_level;
  logic [3*BLEND_WIDTH-1:0] blend_coarse_data;

  top_normalize #(
    .TAG_WIDTH(1)
  ) u_normalize_fine (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(chain_fine_valid[4]),
    .in_tag(chain_fine_first[4]),
    .in_numerator(chain_fine_numerator[4]),
    .in_denominator(chain_fine_denominator[4]),
    .out_valid(blend_fine_valid),
    .out_tag(blend_fine_first),
    .out_data(blend_fine_data)
  );

  top_normalize #(
    .TAG_WIDTH(LEVEL_WIDTH + 1)
  ) u_normalize_coarse (
    .clk(clk),
    .rst_n(east_rst_n),
    .in_valid(chain_coarse_valid[4]),
    .in_tag({chain_coarse_level[4], chain_coarse_first[4]}),
    .in_numerator(chain_coarse_numerator[4]),
    .in_denominator(chain_coarse_denominator[4]),
    .out_valid(blend_coarse_valid),
    .out_tag({blend_coarse_level, blend_coarse_first}),
    .out_data(blend_coarse_data)
  );

  // store and collapse
  logic out_valid;
  logic out_ready;
  logic [3*OUTPUT_CHANNEL_WIDTH-1:0] out_data;
  logic out_first;
  logic out_last;
  logic out_end;

  top_collapse u_collapse (
    .clk(clk),
    .rst_n(east_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .stripe_rows(ctl_rows),
    .fine_valid(blend_fine_valid),
    .fine_first(blend_fine_first),
    .fine_data(blend_fine_data),
    .coarse_valid(blend_coarse_valid),
    .coarse_first(blend_coarse_first),
    .coarse_level(blend_coarse_level),
    .coarse_data(blend_coarse_data),
    .row_free(row_free),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_end(out_end)
  );

  // output
  logic stripe_done;

  top_output u_output (
    .clk(clk),
    .rst_n(east_rst_n),
    .port_active(fused_active),
    .in_valid(out_valid),
    .in_ready(out_ready),
    .in_data(out_data),
    .in_first(out_first),
    .in_last(out_last),
    .in_end(out_end),
    .fused_tdata(fused_tdata),
    .fused_tuser(fused_tuser),
    .fused_tlast(fused_tlast),
    .fused_tvalid(fused_tvalid),
    .fused_tready(fused_tready),
    .stripe_done(stripe_done)
  );

  // registers and crossings
  logic request;
  logic flush_request;
  logic hold_rows;
  logic hold_status;
  logic hold_table;
  logic [TABLE_ADDRESS_WIDTH-1:0] hold_address;
  logic [11:0] hold_data;
  logic acknowledge_sync;
  logic flush_acknowledge_sync;
  logic [8:0] status_sync;
  logic [8:0] rows_sync;

  top_apb u_apb (
    .pclk(pclk),
    .rst_n(apb_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .request(request),
    .flush_request(flush_request),
    .hold_rows(hold_rows),
    .hold_status(hold_status),
    .hold_table(hold_table),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .acknowledge(acknowledge_sync),
    .flush_acknowledge(flush_acknowledge_sync),
    .status(status_sync),
    .rows(rows_sync)
  );

  top_cdc u_cdc (
    .clk(clk),
    .rst_n(north_rst_n),
    .core_active(core_active),
    .pclk(pclk),
    .request(request),
    .flush_request(flush_request),
    .hold_rows(hold_rows),
    .hold_status(hold_status),
    .hold_table(hold_table),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .acknowledge_sync(acknowledge_sync),
    .flush_acknowledge_sync(flush_acknowledge_sync),
    .status_sync(status_sync),
    .rows_sync(rows_sync),
    .stripe_done(stripe_done),
    .tuser_error(sts_tuser_error),
    .tlast_error(sts_tlast_error),
    .stripe_rows(stripe_rows),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data)
  );

  // chains are inserted by the flow
  assign scan_out = '0;

endmodule
