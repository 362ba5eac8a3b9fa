// Control outputs after each reset, from an all-X start, in four states
`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real PCLK_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int CORE_CHECK_CYCLES = 64;
  localparam int APB_CHECK_CYCLES = 12;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b1;

  always #(CLK_PERIOD / 2) clk = ~clk;

  // pclk runs apart from clk, a third of its period late
  initial begin
    #(PCLK_PERIOD / 3);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  // Data and sideband inputs stay unknown throughout, and every handshake
  // is idle.
`ifdef RESET_LANE
  localparam int CORE_OUTPUTS = 7;
  localparam int APB_OUTPUTS = 0;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"in_tready", "fine_valid", "coarse_valid",
                                                  "sts_accept", "sts_start", "sts_tuser_error",
                                                  "sts_tlast_error"};
  localparam string APB_NAMES [1] = '{""};

  wire in_tready;
  wire fine_valid;
  wire coarse_valid;
  wire sts_accept;
  wire sts_start;
  wire sts_tuser_error;
  wire sts_tlast_error;
  wire [15:0] scan_out;

  spindle_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_tdata(24'bx),
    .in_tuser(1'bx),
    .in_tlast(1'bx),
    .in_tvalid(1'b0),
    .in_tready(in_tready),
    .ctl_advance(1'b0),
    .ctl_tail(1'b0),
    .ctl_first(1'b0),
    .ctl_rows(12'bx),
    .ctl_start(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(7'bx),
    .cfg_data(8'bx),
    .fine_valid(fine_valid),
    .fine_first(),
    .fine_data(),
    .coarse_valid(coarse_valid),
    .coarse_first(),
    .coarse_level(),
    .coarse_data(),
    .sts_accept(sts_accept),
    .sts_start(sts_start),
    .sts_tuser_error(sts_tuser_error),
    .sts_tlast_error(sts_tlast_error),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'bx),
    .scan_out(scan_out)
  );

  wire [CORE_OUTPUTS-1:0] core_outputs = {sts_tlast_error, sts_tuser_error, sts_start, sts_accept,
                                          coarse_valid, fine_valid, in_tready};
  wire [0:0] apb_outputs = 1'b0;
`else
  localparam int CORE_OUTPUTS = 7;
  localparam int APB_OUTPUTS = 3;
  localparam string CORE_NAMES [CORE_OUTPUTS] = '{"exp0_tready", "exp1_tready", "exp2_tready", "exp3_tready",
                                                  "fused_tvalid", "fused_tuser", "fused_tlast"};
  localparam string APB_NAMES [APB_OUTPUTS] = '{"apb_pready", "apb_pslverr", "irq"};

  wire [3:0] tready;
  wire fused_tvalid;
  wire fused_tuser;
  wire fused_tlast;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  wire [31:0] fused_tdata;
  wire [31:0] apb_prdata;
  wire [16:0] scan_out;

  spindle_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .exp0_tdata(24'bx),
    .exp0_tuser(1'bx),
    .exp0_tlast(1'bx),
    .exp0_tvalid(1'b0),
    .exp0_tready(tready[0]),
    .exp1_tdata(24'bx),
    .exp1_tuser(1'bx),
    .exp1_tlast(1'bx),
    .exp1_tvalid(1'b0),
    .exp1_tready(tready[1]),
    .exp2_tdata(24'bx),
    .exp2_tuser(1'bx),
    .exp2_tlast(1'bx),
    .exp2_tvalid(1'b0),
    .exp2_tready(tready[2]),
    .exp3_tdata(24'bx),
    .exp3_tuser(1'bx),
    .exp3_tlast(1'bx),
    .exp3_tvalid(1'b0),
    .exp3_tready(tready[3]),
    .fused_tdata(fused_tdata),
    .fused_tuser(fused_tuser),
    .fused_tlast(fused_tlast),
    .fused_tvalid(fused_tvalid),
    .fused_tready(1'b1),
    .apb_paddr(12'bx),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'bx),
    .apb_pwdata(32'bx),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(17'bx),
    .scan_out(scan_out)
  );

  wire [CORE_OUTPUTS-1:0] core_outputs = {fused_tlast, fused_tuser, fused_tvalid, tready[3:0]};
  wire [APB_OUTPUTS-1:0] apb_outputs = {irq, apb_pslverr, apb_pready};
`endif

  // Each output is sampled in the middle of every cycle of its clock once
  // its reset has been released, and must never be unknown from then on.
  int core_cycle = -1;
  int apb_cycle = -1;
  int core_unknown [CORE_OUTPUTS];
  int apb_unknown [APB_OUTPUTS > 0 ? APB_OUTPUTS : 1];
  int core_known_from [CORE_OUTPUTS];
  int core_reset_cycle = -1;

  initial begin
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      core_unknown[index] = -1;
      core_known_from[index] = -1;
    end
    for (int index = 0; index < APB_OUTPUTS; index++) begin
      apb_unknown[index] = -1;
    end
  end

  always @(negedge clk) begin
    if (core_reset_cycle >= 0) begin
      core_reset_cycle++;
    end
    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_reset_cycle >= 0 && core_known_from[index] < 0 && !$isunknown(core_outputs[index])) begin
        core_known_from[index] = core_reset_cycle;
      end
      if (core_cycle >= 0 && $isunknown(core_outputs[index]) && core_unknown[index] < 0) begin
        core_unknown[index] = core_cycle;
      end
    end
    if (core_cycle >= 0) begin
      core_cycle++;
    end
  end

  always @(negedge pclk) begin
    for (int index = 0; index < APB_OUTPUTS; index++) begin
      if (apb_cycle >= 0 && $isunknown(apb_outputs[index]) && apb_unknown[index] < 0) begin
        apb_unknown[index] = apb_cycle;
      end
    end
    if (apb_cycle >= 0) begin
      apb_cycle++;
    end
  end

  int failed = 0;

  initial begin
    // rst_n alone at its minimum length, with every register unknown
    core_reset_cycle = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
    core_cycle = 0;
    repeat (CORE_CHECK_CYCLES) @(posedge clk);

    // then presetn alone at its minimum length
    if (APB_OUTPUTS > 0) begin
      @(posedge pclk);
      #(PCLK_PERIOD / 4);
      presetn = 1'b0;
      repeat (RESET_CYCLES) @(posedge pclk);
      #(PCLK_PERIOD / 4);
      presetn = 1'b1;
      apb_cycle = 0;
      repeat (APB_CHECK_CYCLES) @(posedge pclk);
    end

    for (int index = 0; index < CORE_OUTPUTS; index++) begin
      if (core_unknown[index] >= 0) begin
        $display("FAIL reset_x %s: unknown %0d clk cycles after rst_n rose", CORE_NAMES[index], core_unknown[index]);
        failed++;
      end else begin
        $display("PASS reset_x %s: known from %0d clk cycles after rst_n fell, through %0d cycles after it rose",
                 CORE_NAMES[index], core_known_from[index], core_cycle);
      end
    end
    for (int index = 0; index < APB_OUTPUTS; index++) begin
      if (apb_unknown[index] >= 0) begin
        $display("FAIL reset_x %s: unknown %0d pclk cycles after presetn rose", APB_NAMES[index], apb_unknown[index]);
        failed++;
      end else begin
        $display("PASS reset_x %s: known through %0d pclk cycles after presetn rose", APB_NAMES[index], apb_cycle);
      end
    end
    $display("reset x: %0d outputs, %0d failed", CORE_OUTPUTS + APB_OUTPUTS, failed);
    if (failed > 0) begin
      $fatal(1, "control outputs unknown after reset");
    end
    $finish;
  end

endmodule
