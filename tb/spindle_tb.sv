`timescale 1ns / 1ps
// Self-checking top-level testbench of spindle_top
module spindle_tb;
  import spindle_pkg::*;
  import spindle_model::*;
  import spindle_scene::*;

  // limits
  localparam int FUSED_COLUMNS = INTERIOR_COLUMNS;
  localparam int ERROR_LIMIT = 12;
  localparam int MISMATCH_REPORTS = 4;
  localparam int MISMATCH_LIMIT = 16;
  localparam int OUTPUT_TIMEOUT = 60000;
  localparam int APB_TIMEOUT = 3000;
  localparam longint CYCLE_LIMIT = 1200000;
  localparam int RESET_GRACE = 4;
  localparam int MAX_BENCH_ROWS = 256;

  // registers
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_ROWS = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_IRQ = 12'h00c;
  localparam logic [11:0] ADDRESS_TABLE = 12'h400;
  localparam logic [31:0] ID_VALUE = 32'h5348_0000 | PYRAMID_LEVELS;
  localparam logic [31:0] STATUS_BITS = 32'h0000_0ff1;
  localparam logic [31:0] STRIPE_DONE = 32'h0000_0001;

  // events at a pixel of a stripe
  typedef struct packed {
    int exposure;
    int pixel;
    int length;
  } valid_gap;

  typedef struct packed {
    int exposure;
    int pixel;
    bit tuser;
    bit tlast;
  } flag_fault;

  typedef struct packed {
    int pixel;
    int length;
  } ready_hold;

  // A stripe with its inputs, the model's outcomes and its events
  class stripe_job;
    int number;
    int rows;
    bit check_data;
    fusion candidate[$];
    bit differs[$];
    valid_gap gaps[$];
    flag_fault faults[$];
    ready_hold holds[$];
    longint row_start[];
    longint first_output;
    int mismatches;

    function new(int number, int rows);
      this.number = number;
      this.rows = rows;
      check_data = 1'b1;
      row_start = new[rows];
      mismatches = 0;
    endfunction

    function int input_pixels();
      return rows * STRIPE_COLUMNS;
    endfunction

    function int output_pixels();
      return rows * FUSED_COLUMNS;
    endfunction
  endclass

  // clocks and resets
  real period_ns;
  int clock_high_ps;
  int clock_low_ps;
  realtime pclk_fall_time = -1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    clock_high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    clock_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clock_high_ps;
    $display("clk period %0d ps", clock_high_ps + clock_low_ps);
    forever begin
      #(real'(clock_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clock_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // pclk starts at an odd offset so its edges drift against clk
  initial begin
    #3.217;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk_fall_time = $realtime;
      pclk = 1'b0;
      #5.0;
    end
  end

  // design
  logic [EXPOSURES-1:0][PIXEL_WIDTH-1:0] exp_tdata = '0;
  logic [EXPOSURES-1:0] exp_tuser = '0;
  logic [EXPOSURES-1:0] exp_tlast = '0;
  logic [EXPOSURES-1:0] exp_tvalid = '0;
  logic [EXPOSURES-1:0] exp_tready;
  logic [31:0] fused_tdata;
  logic fused_tuser;
  logic fused_tlast;
  logic fused_tvalid;
  logic fused_tready = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic irq;
  logic [TOP_CHAINS-1:0] scan_out;

  spindle_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .exp0_tdata(exp_tdata[0]),
    .exp0_tuser(exp_tuser[0]),
    .exp0_tlast(exp_tlast[0]),
    .exp0_tvalid(exp_tvalid[0]),
    .exp0_tready(exp_tready[0]),
    .exp1_tdata(exp_tdata[1]),
    .exp1_tuser(exp_tuser[1]),
    .exp1_tlast(exp_tlast[1]),
    .exp1_tvalid(exp_tvalid[1]),
    .exp1_tready(exp_tready[1]),
    .exp2_tdata(exp_tdata[2]),
    .exp2_tuser(exp_tuser[2]),
    .exp2_tlast(exp_tlast[2]),
    .exp2_tvalid(exp_tvalid[2]),
    .exp2_tready(exp_tready[2]),
    .exp3_tdata(exp_tdata[3]),
    .exp3_tuser(exp_tuser[3]),
    .exp3_tlast(exp_tlast[3]),
    .exp3_tvalid(exp_tvalid[3]),
    .exp3_tready(exp_tready[3]),
    .fused_tdata(fused_tdata),
    .fused_tuser(fused_tuser),
    .fused_tlast(fused_tlast),
    .fused_tvalid(fused_tvalid),
    .fused_tready(fused_tready),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // bench state
  string test_name;
  int unsigned seed;
  int unsigned random_state;
  int errors = 0;
  longint cycle = 0;
  longint last_output_cycle = 0;
  stripe_job schedule[$];
  int job_index[EXPOSURES];
  int pixel_index[EXPOSURES];
  int gap_left[EXPOSURES];
  int valid_percent[EXPOSURES];
  bit one_random_exposure = 1'b0;
  int abandon_before = 0;
  int out_job = 0;
  int out_pixel = 0;
  int hold_left = 0;
  int ready_percent = 100;
  int reset_edges = 0;
  int run_edges = 0;
  int preset_edges = 0;
  int latency_rows = -1;
  bit stalled_output = 1'b0;
  logic [31:0] stalled_data;
  logic stalled_user;
  logic stalled_last;
  bit locked[EXPOSURES];
  longint credited[EXPOSURES];
  int lead_peak[EXPOSURES];
  int table_shadow[TABLE_COUNT][TABLE_ENTRIES];
  int rows_shadow = RESET_STRIPE_ROWS;
  int jobs_made = 0;

  // report and stop
  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= ERROR_LIMIT) begin
      finish_run();
    end
  endtask

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return percent >= 100 || int'(draw() % 100) < percent;
  endfunction

  // Jobs. Rows come from the register as the engine takes it: bits 11:3,
  // and 48 for anything less.
  function automatic int effective_rows();
    return rows_shadow < MIN_STRIPE_ROWS ? MIN_STRIPE_ROWS : rows_shadow;
  endfunction

  function automatic fusion new_model(int rows);
    fusion model;
    model = new(rows);
    for (int t = 0; t < TABLE_COUNT; t++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        model.table_value[t][i] = table_shadow[t][i];
      end
    end
    return model;
  endfunction

  // Function calls in constructor arguments were dropped by one simulator,
  // so the row count goes through a variable.
  task automatic make_job(output stripe_job job, input scene_kind kind);
    fusion model;
    int rows;
    rows = effective_rows();
    if (rows > MAX_BENCH_ROWS) begin
      fail($sformatf("bench would model a stripe of %0d rows", rows));
      finish_run();
    end
    job = new(jobs_made, rows);
    jobs_made++;
    model = new_model(job.rows);
    fill(model, kind, hash(seed, 31, job.number));
    model.run();
    job.candidate.push_back(model);
    job.differs.push_back(1'b0);
  endtask

  // another outcome of the same inputs with one table entry changed
  task automatic add_candidate(stripe_job job, int table_index, int entry, int value);
    fusion model;
    model = new_model(job.rows);
    model.pixel = job.candidate[0].pixel;
    model.table_value[table_index][entry] = value;
    model.run();
    job.candidate.push_back(model);
    job.differs.push_back(1'b0);
  endtask

  function automatic bit same_output(fusion first, fusion second);
    for (int p = 0; p < first.fused.size(); p++) begin
      if (first.fused[p] != second.fused[p]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The output watchdog counts from the push when nothing else is pending
  function automatic void push_job(stripe_job job);
    if (out_job == schedule.size()) begin
      last_output_cycle = cycle;
    end
    schedule.push_back(job);
  endfunction

  // exposure streams
  task automatic present(int exposure);
    stripe_job job;
    int row;
    int column;
    bit tuser;
    bit tlast;
    job = schedule[job_index[exposure]];
    row = pixel_index[exposure] / STRIPE_COLUMNS;
    column = pixel_index[exposure] % STRIPE_COLUMNS;
    tuser = pixel_index[exposure] == 0;
    tlast = column == STRIPE_COLUMNS - 1;
    foreach (job.faults[f]) begin
      if (job.faults[f].exposure == exposure && job.faults[f].pixel == pixel_index[exposure]) begin
        tuser = job.faults[f].tuser;
        tlast = job.faults[f].tlast;
      end
    end
    exp_tvalid[exposure] <= 1'b1;
    exp_tdata[exposure] <= job.candidate[0].get_pixel(exposure, row, column);
    exp_tuser[exposure] <= tuser;
    exp_tlast[exposure] <= tlast;
  endtask

  function automatic bit offer(int exposure);
    int row;
    row = pixel_index[exposure] / STRIPE_COLUMNS;
    if (one_random_exposure && (row / 6) % EXPOSURES == exposure) begin
      return chance(50);
    end
    return chance(valid_percent[exposure]);
  endfunction

  // After a core reset a lane takes nothing before a pixel with tuser, so
  // only transfers from there on are credited.
  task automatic count_transfer(int exposure);
    if (rst_n !== 1'b1) begin
      return;
    end
    if (exp_tuser[exposure] === 1'b1) begin
      locked[exposure] = 1'b1;
    end
    if (locked[exposure]) begin
      credited[exposure]++;
    end
  endtask

  // A stream may run at most INPUT_FIFO_DEPTH pixels ahead of the slowest
  task automatic check_lead();
    longint slowest;
    int lead;
    slowest = credited[0];
    for (int e = 1; e < EXPOSURES; e++) begin
      if (credited[e] < slowest) begin
        slowest = credited[e];
      end
    end
    for (int e = 0; e < EXPOSURES; e++) begin
      lead = int'(credited[e] - slowest);
      if (lead > INPUT_FIFO_DEPTH) begin
        fail($sformatf("exposure %0d ran %0d pixels ahead", e, lead));
      end
      if (lead > lead_peak[e]) begin
        lead_peak[e] = lead;
      end
    end
  endtask

  task automatic drive_inputs();
    stripe_job job;
    bit moved;
    for (int e = 0; e < EXPOSURES; e++) begin
      moved = 1'b0;
      if (exp_tvalid[e] === 1'b1 && exp_tready[e] === 1'b1) begin
        count_transfer(e);
        job = schedule[job_index[e]];
        if (e == 0 && pixel_index[e] % STRIPE_COLUMNS == 0) begin
          job.row_start[pixel_index[e] / STRIPE_COLUMNS] = cycle;
        end
        foreach (job.gaps[g]) begin
          if (job.gaps[g].exposure == e && job.gaps[g].pixel == pixel_index[e]) begin
            gap_left[e] = job.gaps[g].length;
          end
        end
        pixel_index[e]++;
        if (pixel_index[e] == job.input_pixels()) begin
          job_index[e]++;
          pixel_index[e] = 0;
        end
        moved = 1'b1;
      end

      if (rst_n !== 1'b1 && job_index[e] < abandon_before) begin
        job_index[e] = abandon_before;
        pixel_index[e] = 0;
        moved = 1'b1;
      end

      if (exp_tvalid[e] !== 1'b1 || moved) begin
        if (gap_left[e] > 0) begin
          gap_left[e]--;
          exp_tvalid[e] <= 1'b0;
        end else if (job_index[e] < schedule.size() && offer(e)) begin
          present(e);
        end else begin
          exp_tvalid[e] <= 1'b0;
        end
      end
    end
  endtask

  // fused stream
  function automatic int input_row_in_transfer(int output_job);
    int row;
    row = pixel_index[0] / STRIPE_COLUMNS;
    for (int j = output_job; j < job_index[0] && j < schedule.size(); j++) begin
      row += schedule[j].rows;
    end
    return row;
  endfunction

  task automatic finish_job(stripe_job job);
    bit matched;
    if (job.check_data && job.candidate.size() > 1) begin
      matched = 1'b0;
      foreach (job.differs[i]) begin
        if (!job.differs[i]) begin
          matched = 1'b1;
          $display("stripe %0d matches outcome %0d of %0d", job.number, i, job.candidate.size());
        end
      end
      if (!matched) begin
        fail($sformatf("stripe %0d matches none of its %0d outcomes", job.number, job.candidate.size()));
      end
    end
    if (job.check_data && job.candidate.size() == 1 && job.mismatches > 0) begin
      fail($sformatf("stripe %0d: %0d fused pixels differ from the model", job.number, job.mismatches));
    end
    if (job.check_data) begin
      $display("stripe %0d out at cycle %0d, %0d rows", job.number, cycle, job.rows);
    end else begin
      $display("stripe %0d out at cycle %0d, %0d rows, framing only", job.number, cycle, job.rows);
    end
  endtask

  task automatic check_output();
    stripe_job job;
    int row;
    int column;
    logic [31:0] expected;

    // a held pixel stays put until taken
    if (stalled_output && rst_n === 1'b1 && reset_edges == 0) begin
      if (fused_tvalid !== 1'b1 || fused_tdata !== stalled_data || fused_tuser !== stalled_user
          || fused_tlast !== stalled_last) begin
        fail("fused pixel changed or withdrawn before it was taken");
      end
    end
    stalled_output = fused_tvalid === 1'b1 && fused_tready !== 1'b1;
    stalled_data = fused_tdata;
    stalled_user = fused_tuser;
    stalled_last = fused_tlast;

    if (fused_tvalid !== 1'b1 || fused_tready !== 1'b1) begin
      return;
    end
    last_output_cycle = cycle;
    if (out_job >= schedule.size()) begin
      fail($sformatf("fused pixel %h with no stripe expected", fused_tdata));
      return;
    end

    job = schedule[out_job];
    row = out_pixel / FUSED_COLUMNS;
    column = out_pixel % FUSED_COLUMNS;
    if (out_pixel == 0) begin
      job.first_output = cycle;
    end
    if (fused_tuser !== (out_pixel == 0) || fused_tlast !== (column == FUSED_COLUMNS - 1)) begin
      fail($sformatf("stripe %0d row %0d column %0d: tuser %b tlast %b", job.number, row, column,
                     fused_tuser, fused_tlast));
    end

    if (job.check_data) begin
      foreach (job.candidate[i]) begin
        expected = job.candidate[i].get_fused(row, column);
        if (fused_tdata !== expected) begin
          job.differs[i] = 1'b1;
          if (job.candidate.size() == 1) begin
            job.mismatches++;
            if (job.mismatches <= MISMATCH_REPORTS) begin
              $display("MISMATCH stripe %0d row %0d column %0d: got R %0d G %0d B %0d (%h), model R %0d G %0d B %0d",
                       job.number, row, column, fused_tdata[9:0], fused_tdata[19:10],
                       fused_tdata[29:20], fused_tdata, expected[9:0], expected[19:10],
                       expected[29:20]);
            end
            if (job.mismatches == MISMATCH_LIMIT) begin
              fail($sformatf("stripe %0d: %0d fused pixels differ, stopping", job.number,
                             job.mismatches));
              finish_run();
            end
          end
        end
      end
    end

    if (column == FUSED_COLUMNS - 1 && row + 34 < job.rows) begin
      if (input_row_in_transfer(out_job) - row > latency_rows) begin
        latency_rows = input_row_in_transfer(out_job) - row;
      end
    end

    out_pixel++;
    if (out_pixel == job.output_pixels()) begin
      finish_job(job);
      out_job++;
      out_pixel = 0;
    end
  endtask

  task automatic drive_ready();
    stripe_job job;
    if (hold_left > 0) begin
      hold_left--;
      fused_tready <= 1'b0;
      return;
    end
    if (out_job < schedule.size()) begin
      job = schedule[out_job];
      foreach (job.holds[h]) begin
        if (job.holds[h].pixel == out_pixel) begin
          hold_left = job.holds[h].length - 1;
          job.holds.delete(h);
          fused_tready <= 1'b0;
          return;
        end
      end
    end
    fused_tready <= chance(ready_percent);
  endtask

  // A core reset drops every stripe that any exposure had begun. The ports
  // must be shut from the RESET_GRACE-th edge of a reset on, which is the
  // last edge of a reset of minimum length.
  task automatic core_reset_edge();
    int first_whole;
    reset_edges++;
    run_edges = 0;
    for (int e = 0; e < EXPOSURES; e++) begin
      locked[e] = 1'b0;
      credited[e] = 0;
    end
    stalled_output = 1'b0;
    if (reset_edges == 1) begin
      first_whole = 0;
      for (int e = 0; e < EXPOSURES; e++) begin
        if (job_index[e] + (pixel_index[e] > 0 ? 1 : 0) > first_whole) begin
          first_whole = job_index[e] + (pixel_index[e] > 0 ? 1 : 0);
        end
      end
      if (first_whole < out_job) begin
        first_whole = out_job;
      end
      for (int j = out_job; j < first_whole; j++) begin
        $display("stripe %0d dropped by the core reset", j);
      end
      out_job = first_whole;
      out_pixel = 0;
      hold_left = 0;
    end
    if (reset_edges >= RESET_GRACE) begin
      if (exp_tready !== '0 || fused_tvalid !== 1'b0) begin
        fail($sformatf("in core reset: tready %b fused_tvalid %b", exp_tready, fused_tvalid));
      end
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      core_reset_edge();
    end else begin
      reset_edges = 0;
      run_edges++;
      if (run_edges > 32 && ($isunknown(exp_tready) || $isunknown(fused_tvalid))) begin
        fail($sformatf("unknown control output: tready %b fused_tvalid %b", exp_tready,
                       fused_tvalid));
      end
      check_output();
    end
    drive_inputs();
    if (rst_n === 1'b1) begin
      check_lead();
    end
    drive_ready();

    if (out_job < schedule.size() && cycle - last_output_cycle > OUTPUT_TIMEOUT) begin
      fail($sformatf("no fused pixel for %0d cycles, stripe %0d pixel %0d next", OUTPUT_TIMEOUT,
                     out_job, out_pixel));
      finish_run();
    end
    if (cycle > CYCLE_LIMIT) begin
      fail("cycle limit reached");
      finish_run();
    end
  end

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      preset_edges++;
      if (preset_edges >= RESET_GRACE && apb_pready !== 1'b0) begin
        fail($sformatf("apb_pready %b in APB reset", apb_pready));
      end
    end else begin
      preset_edges = 0;
    end
  end

  // APB master. Signals change on the falling edge of pclk and pready is
  // sampled a nanosecond before the rising edge, because the simulators
  // disagree on whether a task resumed by a clock edge sees the flops'
  // old or new values. A transfer starts at the current falling edge if
  // there is one, so that two calls in a row are back to back.
  task automatic apb_transfer(input bit write, input logic [11:0] address,
                              input logic [31:0] write_data, output logic [31:0] read_data,
                              output bit slave_error, output int waits, output bit aborted);
    aborted = 1'b0;
    waits = 0;
    read_data = '0;
    slave_error = 1'b0;
    if (!(pclk === 1'b0 && $realtime == pclk_fall_time)) begin
      @(negedge pclk);
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge pclk or negedge presetn);
    if (presetn !== 1'b1) begin
      aborted = 1'b1;
    end else begin
      apb_penable = 1'b1;
      forever begin
        #4.0;
        if (presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          slave_error = apb_pslverr;
          @(negedge pclk or negedge presetn);
          break;
        end
        if (apb_pready !== 1'b0) begin
          fail($sformatf("apb_pready %b at address %h", apb_pready, address));
        end
        waits++;
        if (waits == APB_TIMEOUT) begin
          fail($sformatf("APB %s at %h not done in %0d cycles", write ? "write" : "read", address,
                         waits));
          finish_run();
        end
        @(negedge pclk or negedge presetn);
        if (presetn !== 1'b1) begin
          aborted = 1'b1;
          break;
        end
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] read_data;
    bit slave_error;
    int waits;
    bit aborted;
    apb_transfer(1'b1, address, data, read_data, slave_error, waits, aborted);
    if (!aborted && slave_error !== expect_error) begin
      fail($sformatf("write %h to %h: pslverr %b", data, address, slave_error));
    end
    if (!aborted && address == ADDRESS_ROWS) begin
      rows_shadow = data & 32'h0000_0ff8;
    end
    if (!aborted && address >= ADDRESS_TABLE && address < ADDRESS_TABLE + 4 * TABLE_COUNT * TABLE_ENTRIES) begin
      table_shadow[(address - ADDRESS_TABLE) / 128][((address - ADDRESS_TABLE) / 4) % 32] = data & 8'hff;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    bit slave_error;
    int waits;
    bit aborted;
    apb_transfer(1'b0, address, '0, data, slave_error, waits, aborted);
    if (slave_error !== expect_error) begin
      fail($sformatf("read of %h: pslverr %b", address, slave_error));
    end
  endtask

  task automatic expect_read(logic [11:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, value, mask));
    end
  endtask

  function automatic logic [11:0] table_address(int table_index, int entry);
    return ADDRESS_TABLE + 12'(4 * (32 * table_index + entry));
  endfunction

  task automatic load_tables(int set);
    for (int t = 0; t < TABLE_COUNT; t++) begin
      for (int i = 0; i < TABLE_ENTRIES; i++) begin
        apb_write(table_address(t, i), table_entry(set, t, i));
      end
    end
  endtask

  task automatic write_rows(int rows);
    apb_write(ADDRESS_ROWS, rows);
  endtask

  // The status synchronizers show a change within three pclk cycles
  task automatic settle_status();
    repeat (4) @(negedge pclk);
  endtask

  task automatic expect_status(logic [31:0] value);
    settle_status();
    expect_read(ADDRESS_STATUS, STATUS_BITS, value);
  endtask

  task automatic expect_irq(logic value);
    settle_status();
    if (irq !== value) begin
      fail($sformatf("irq %b, expected %b", irq, value));
    end
  endtask

  // waits
  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_input(int job, int row, int column = 0);
    while (job_index[0] < job
           || (job_index[0] == job && pixel_index[0] < row * STRIPE_COLUMNS + column)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_output(int job);
    while (out_job < job) begin
      @(posedge clk);
    end
  endtask

  task automatic drain();
    wait_output(schedule.size());
    wait_clk(500);
  endtask

  // resets, asserted and released away from the clock edges
  task automatic pulse_core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    rows_shadow = RESET_STRIPE_ROWS;
  endtask

  task automatic pulse_apb_reset(int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Both resets fall together from the power-up state and each is held for
  // at least the given number of its own clock cycles.
  task automatic power_up(int core_cycles, int apb_cycles);
    #0.2;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        #(real'(core_cycles * (clock_high_ps + clock_low_ps)) / 1000.0);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        #(10.0 * apb_cycles);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_clk(8);
  endtask

  // rst_n falls and rises inside the presetn pulse
  task automatic pulse_both();
    @(negedge pclk);
    presetn = 1'b0;
    fork
      begin
        repeat (4) @(negedge pclk);
        presetn = 1'b1;
      end
      pulse_core_reset(4);
    join
  endtask

  task automatic start(int table_set = 0);
    power_up(16, 6);
    load_tables(table_set);
    write_rows(48);
  endtask

  task automatic run_jobs(int count, scene_kind kind = SCENE_BRACKETED);
    stripe_job job;
    for (int j = 0; j < count; j++) begin
      make_job(job, kind);
      push_job(job);
    end
  endtask

  // runs
  task automatic test_workload();
    stripe_job job;
    real row_cycles;
    real period;
    real turnaround;
    start();
    run_jobs(1);
    run_jobs(1, SCENE_MIXED);
    drain();

    // The output runs a fixed time behind the join, so the distance between
    // the stripes' first fused pixels is the input period of a stripe.
    job = schedule[0];
    row_cycles = real'(job.row_start[job.rows - 2] - job.row_start[2]) / real'(job.rows - 4);
    period = real'(schedule[1].first_output - job.first_output);
    turnaround = period - real'(job.rows) * row_cycles;
    $display("%0.2f cycles a row, %0.0f cycles a stripe of %0d rows, turnaround %0.0f cycles",
             row_cycles, period, job.rows, turnaround);
    $display("FIGURE accept_permille %0d",
             $rtoi(1000.0 * 320.0 * 3840.0 / (3840.0 * row_cycles + turnaround)));
    $display("FIGURE latency_rows %0d", latency_rows);
  endtask

  // Gaps of 1 to 3 cycles on one exposure at a time, and one long enough
  // for the others to fill their FIFOs, then each exposure in turn on a
  // random pattern for six rows. Every exposure must have run exactly
  // INPUT_FIFO_DEPTH pixels ahead.
  task automatic test_valid_gaps();
    stripe_job job;
    start(2);
    make_job(job, SCENE_MIXED);
    for (int e = 0; e < EXPOSURES; e++) begin
      for (int length = 1; length <= 3; length++) begin
        job.gaps.push_back(valid_gap'{e, (3 + 4 * e + length) * STRIPE_COLUMNS + 37 + 61 * length, length});
      end
      job.gaps.push_back(valid_gap'{e, (19 + e) * STRIPE_COLUMNS + 150, 30});
    end
    push_job(job);
    wait_input(0, 24);
    one_random_exposure = 1'b1;
    drain();
    for (int e = 0; e < EXPOSURES; e++) begin
      if (lead_peak[e] != INPUT_FIFO_DEPTH) begin
        fail($sformatf("exposure %0d ran at most %0d pixels ahead, not %0d", e, lead_peak[e],
                       INPUT_FIFO_DEPTH));
      end
    end
  endtask

  // fused_tready low for 1 cycle, 300 cycles and two row times, each at
  // the four phases of a group of four rows
  task automatic test_ready_holds();
    stripe_job job;
    start(3);
    make_job(job, SCENE_MIXED);
    for (int phase = 0; phase < 4; phase++) begin
      job.holds.push_back(ready_hold'{(1 + phase) * FUSED_COLUMNS + 60 * phase, 1});
      job.holds.push_back(ready_hold'{(8 + 5 * phase) * FUSED_COLUMNS + 70 * phase, 300});
      job.holds.push_back(ready_hold'{(28 + 5 * phase) * FUSED_COLUMNS + 80 * phase, 2 * STRIPE_COLUMNS});
    end
    push_job(job);
    drain();
  endtask

  // back to back, with a new row count written during the first stripe
  task automatic test_stripe_sizes();
    start(4);
    run_jobs(1);
    wait_input(0, 10);
    write_rows(64);
    run_jobs(1, SCENE_MIXED);
    drain();
  endtask

  task automatic test_flat_clipped();
    start();
    run_jobs(1, SCENE_FLAT_CLIPPED);
    drain();
  endtask

  task automatic test_random_stalls();
    start(5);
    for (int e = 0; e < EXPOSURES; e++) begin
      valid_percent[e] = 70 + int'(draw() % 26);
    end
    ready_percent = 75;
    run_jobs(1, SCENE_MIXED);
    run_jobs(1);
    drain();
  endtask

  // irq with one enable at a time, then the enables as they were
  task automatic sweep_irq(logic [31:0] status, logic [31:0] enables);
    for (int b = 0; b < 12; b++) begin
      if (STATUS_BITS[b]) begin
        apb_write(ADDRESS_IRQ, 32'(1) << b);
        expect_irq(status[b]);
      end
    end
    apb_write(ADDRESS_IRQ, enables);
  endtask

  task automatic test_framing();
    stripe_job job;
    start(6);
    expect_status(0);

    make_job(job, SCENE_BRACKETED);
    job.faults.push_back(flag_fault'{1, 5 * STRIPE_COLUMNS + 100, 1'b1, 1'b0});
    job.faults.push_back(flag_fault'{2, 7 * STRIPE_COLUMNS + 200, 1'b0, 1'b1});
    job.faults.push_back(flag_fault'{2, 9 * STRIPE_COLUMNS + 319, 1'b0, 1'b0});
    push_job(job);
    wait_output(1);
    expect_status(32'h0000_0421);
    expect_irq(1'b0);
    sweep_irq(32'h0000_0421, 0);

    apb_write(ADDRESS_IRQ, 32'h0000_00f0);
    expect_irq(1'b1);
    apb_write(ADDRESS_STATUS, 32'h0000_0020);
    expect_status(32'h0000_0401);
    expect_irq(1'b0);

    make_job(job, SCENE_BRACKETED);
    job.faults.push_back(flag_fault'{3, 0, 1'b0, 1'b0});
    job.faults.push_back(flag_fault'{0, 1, 1'b1, 1'b0});
    job.faults.push_back(flag_fault'{1, 3 * STRIPE_COLUMNS + 318, 1'b0, 1'b1});
    job.faults.push_back(flag_fault'{1, 3 * STRIPE_COLUMNS + 319, 1'b0, 1'b0});
    push_job(job);
    wait_output(2);
    expect_status(32'h0000_0691);
    expect_irq(1'b1);
    sweep_irq(32'h0000_0691, 32'h0000_00f0);

    apb_write(ADDRESS_STATUS, 32'h0000_0fff);
    expect_status(0);
    expect_irq(1'b0);

    // the other flags of each exposure, then cleared one bit at a time
    make_job(job, SCENE_MIXED);
    job.faults.push_back(flag_fault'{2, 11 * STRIPE_COLUMNS, 1'b1, 1'b0});
    job.faults.push_back(flag_fault'{0, 13 * STRIPE_COLUMNS + 77, 1'b0, 1'b1});
    job.faults.push_back(flag_fault'{3, 17 * STRIPE_COLUMNS + 319, 1'b0, 1'b0});
    push_job(job);
    wait_output(3);
    expect_status(32'h0000_0941);
    sweep_irq(32'h0000_0941, STATUS_BITS);
    apb_write(ADDRESS_STATUS, 32'h0000_0100);
    expect_status(32'h0000_0841);
    expect_irq(1'b1);
    apb_write(ADDRESS_STATUS, 32'h0000_0040);
    expect_status(32'h0000_0801);
    apb_write(ADDRESS_STATUS, 32'h0000_0800);
    expect_status(32'h0000_0001);
    expect_irq(1'b1);
    apb_write(ADDRESS_STATUS, 32'h0000_0001);
    expect_status(0);
    expect_irq(1'b0);
    drain();
  endtask

  task automatic test_apb();
    logic [11:0] unmapped[4] = '{12'h010, 12'h3fc, 12'h600, 12'hffc};
    logic [11:0] table_sample[3] = '{12'h400, 12'h4f0, 12'h5fc};
    logic [31:0] data;
    bit slave_error;
    int waits;
    bit aborted;
    power_up(16, 6);
    repeat (4) @(negedge pclk);

    // registers without wait states
    apb_transfer(1'b0, ADDRESS_ID, '0, data, slave_error, waits, aborted);
    if (data !== ID_VALUE || slave_error !== 1'b0 || waits != 0) begin
      fail($sformatf("ID read %h pslverr %b after %0d waits", data, slave_error, waits));
    end
    apb_transfer(1'b1, ADDRESS_IRQ, STATUS_BITS, data, slave_error, waits, aborted);
    if (waits != 0) begin
      fail($sformatf("IRQ_ENABLE write took %0d waits", waits));
    end
    apb_transfer(1'b0, ADDRESS_IRQ, '0, data, slave_error, waits, aborted);
    if ((data & STATUS_BITS) !== STATUS_BITS || waits != 0) begin
      fail($sformatf("IRQ_ENABLE read %h after %0d waits", data, waits));
    end
    apb_write(ADDRESS_IRQ, 0);
    apb_transfer(1'b1, ADDRESS_ID, 32'hffff_ffff, data, slave_error, waits, aborted);
    expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE);

    // row count
    expect_read(ADDRESS_ROWS, 32'h0000_0fff, RESET_STRIPE_ROWS);
    apb_write(ADDRESS_ROWS, 50);
    settle_status();
    expect_read(ADDRESS_ROWS, 32'h0000_0fff, 48);
    apb_write(ADDRESS_ROWS, 32'h0000_ffff);
    settle_status();
    expect_read(ADDRESS_ROWS, 32'h0000_0fff, 32'h0000_0ff8);

    // unmapped addresses and the table region
    foreach (unmapped[a]) begin
      apb_read(unmapped[a], data, 1'b1);
      if (data !== 0) begin
        fail($sformatf("read of unmapped %h gave %h", unmapped[a], data));
      end
    end
    apb_write(ADDRESS_STATUS, 0);
    apb_write(12'h010, 32'h0000_0fff, 1'b1);
    apb_write(12'h200, 32'h0000_0fff, 1'b1);
    apb_write(table_address(TABLE_CONTRAST, 0), table_entry(0, TABLE_CONTRAST, 0));
    apb_write(12'h3fc, 32'h0000_0fff, 1'b1);
    expect_read(ADDRESS_IRQ, STATUS_BITS, 0);
    expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE);
    load_tables(0);
    foreach (table_sample[a]) begin
      expect_read(table_sample[a], 32'hffff_ffff, 0);
    end

    // back to back: the last write wins
    apb_write(ADDRESS_ROWS, 64);
    apb_write(ADDRESS_ROWS, 16);
    settle_status();
    apb_read(ADDRESS_ROWS, data);
    $display("STRIPE_ROWS written as 16 reads back %0d", data & 32'h0000_0fff);
    if ((data & 32'h0000_0fff) != 16 && (data & 32'h0000_0fff) != 48) begin
      fail($sformatf("STRIPE_ROWS written as 16 reads %h", data));
    end

    // A full table load during a stripe, which is seen only in its framing.
    // The next stripe, also 48 rows from a register of 16, uses the new
    // tables, one entry written twice back to back.
    run_jobs(1);
    schedule[0].check_data = 1'b0;
    wait_input(0, 8);
    load_tables(1);
    apb_write(table_address(TABLE_EXPOSURE, 15), 0);
    apb_write(table_address(TABLE_EXPOSURE, 15), 250);
    run_jobs(1);
    drain();
  endtask

  // rst_n alone while pixels flow both ways, one exposure 5 pixels behind
  task automatic test_core_reset();
    stripe_job job;
    start(7);
    apb_write(ADDRESS_IRQ, 32'h0000_0080);
    make_job(job, SCENE_BRACKETED);
    job.faults.push_back(flag_fault'{3, 2 * STRIPE_COLUMNS + 5, 1'b1, 1'b0});
    job.gaps.push_back(valid_gap'{2, 40 * STRIPE_COLUMNS + 100, 5});
    push_job(job);
    wait_input(0, 4);
    expect_status(32'h0000_0080);
    expect_irq(1'b1);

    wait_input(0, 40, 108);
    if (out_pixel == 0) begin
      fail("no fused row had left when the core reset came");
    end
    pulse_core_reset(12);
    write_rows(48);
    expect_read(ADDRESS_ROWS, 32'h0000_0fff, 48);
    expect_read(ADDRESS_IRQ, STATUS_BITS, 32'h0000_0080);
    expect_status(0);
    expect_irq(1'b0);
    wait_input(1, 0);
    run_jobs(1);
    drain();
    expect_status(STRIPE_DONE);
  endtask

  // presetn alone while pixels flow; the core keeps its state
  task automatic test_apb_reset();
    stripe_job job;
    start(8);
    apb_write(ADDRESS_IRQ, 32'h0000_0080);
    make_job(job, SCENE_MIXED);
    job.faults.push_back(flag_fault'{3, STRIPE_COLUMNS + 17, 1'b1, 1'b0});
    push_job(job);
    wait_input(0, 3);
    expect_irq(1'b1);

    wait_input(0, 40);
    pulse_apb_reset(8);
    expect_read(ADDRESS_ID, 32'hffff_ffff, ID_VALUE);
    expect_irq(1'b0);
    expect_read(ADDRESS_IRQ, STATUS_BITS, 0);
    expect_read(ADDRESS_ROWS, 32'h0000_0fff, 48);
    expect_status(32'h0000_0080);
    drain();
    expect_status(32'h0000_0081);
  endtask

  // Resets of minimum length from the power-up state, and table writes cut
  // by each reset at every cycle of the handshake
  task automatic test_reset_sweep();
    int write_cycles;
    int write_clocks;
    longint first_cycle;
    int entry;
    int alternate;
    bit landed;
    bit aborted;
    logic [31:0] data;
    bit slave_error;
    int waits;
    stripe_job job;

    power_up(4, 4);
    load_tables(0);

    @(negedge pclk);
    first_cycle = cycle;
    apb_transfer(1'b1, table_address(TABLE_SATURATION, 0), table_entry(0, TABLE_SATURATION, 0),
                 data, slave_error, waits, aborted);
    write_cycles = waits + 2;
    write_clocks = int'(cycle - first_cycle);
    $display("a table write takes %0d pclk cycles, %0d clk cycles", write_cycles, write_clocks);

    // presetn: the entry ends old or new, nothing else
    landed = 1'b0;
    alternate = table_entry(0, TABLE_EXPOSURE, 16) ^ 32'h0000_00b5;
    for (int d = 0; d < write_cycles; d++) begin
      @(negedge pclk);
      fork
        begin
          apb_transfer(1'b1, table_address(TABLE_EXPOSURE, 16), alternate, data, slave_error,
                       waits, aborted);
          if (!aborted) begin
            landed = 1'b1;
          end
        end
        begin
          repeat (d) @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
        end
      join
      write_rows(48 + 8 * (d % 2));
      expect_read(ADDRESS_ROWS, 32'h0000_0fff, 48 + 8 * (d % 2));
    end

    // rst_n: the write waits for the core and lands
    for (int j = 0; j < write_clocks + 3; j++) begin
      entry = (7 * j) % (TABLE_COUNT * TABLE_ENTRIES);
      if (entry == TABLE_EXPOSURE * TABLE_ENTRIES + 16) begin
        entry++;
      end
      @(negedge pclk);
      fork
        apb_write(table_address(entry / TABLE_ENTRIES, entry % TABLE_ENTRIES),
                  table_entry(1, entry / TABLE_ENTRIES, entry % TABLE_ENTRIES));
        begin
          repeat (j) @(posedge clk);
          pulse_core_reset(4);
        end
      join
      settle_status();
      expect_read(ADDRESS_ROWS, 32'h0000_0fff, RESET_STRIPE_ROWS);
      write_rows(48 + 8 * (j % 2));
      expect_read(ADDRESS_ROWS, 32'h0000_0fff, 48 + 8 * (j % 2));
    end
    write_rows(48);

    // both resets together in a stripe, then a table write and a stripe
    // with presetn alone in it; the cut entry decides the outcome
    run_jobs(1);
    wait_input(0, 12);
    abandon_before = 1;
    pulse_both();
    wait_clk(16);
    apb_write(table_address(TABLE_CONTRAST, 3), 200);
    write_rows(48);

    if (landed) begin
      $display("a cut write completed before its reset");
      table_shadow[TABLE_EXPOSURE][16] = alternate;
    end
    make_job(job, SCENE_BRACKETED);
    if (!landed) begin
      add_candidate(job, TABLE_EXPOSURE, 16, alternate);
      if (same_output(job.candidate[0], job.candidate[1])) begin
        fail("both outcomes of the cut table write give the same stripe");
      end
    end
    push_job(job);
    wait_input(1, 40);
    pulse_apb_reset(4);
    drain();
  endtask

  // The output stops with fused row N-36 next, long enough for the inputs
  // to stall, and no stripe follows until the first is out.
  task automatic test_tail_backpressure();
    stripe_job job;
    start(10);
    make_job(job, SCENE_BRACKETED);
    job.holds.push_back(ready_hold'{(job.rows - 36) * FUSED_COLUMNS, 10000});
    push_job(job);
    wait_output(1);
    wait_clk(1000);
    make_job(job, SCENE_MIXED);
    job.holds.push_back(ready_hold'{(job.rows - 4) * FUSED_COLUMNS + 128, 3000});
    push_job(job);
    drain();
  endtask

  initial begin : main
    for (int e = 0; e < EXPOSURES; e++) begin
      job_index[e] = 0;
      pixel_index[e] = 0;
      gap_left[e] = 0;
      valid_percent[e] = 100;
      locked[e] = 1'b0;
      credited[e] = 0;
      lead_peak[e] = 0;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = hash(seed, 17) | 1;
    $display("test %s seed %0d", test_name, seed);

    case (test_name)
      "workload": test_workload();
      "valid_gaps": test_valid_gaps();
      "ready_holds": test_ready_holds();
      "stripe_sizes": test_stripe_sizes();
      "flat_clipped": test_flat_clipped();
      "random_stalls": test_random_stalls();
      "framing": test_framing();
      "apb": test_apb();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_sweep": test_reset_sweep();
      "tail_backpressure": test_tail_backpressure();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (out_job != schedule.size()) begin
      fail($sformatf("%0d of %0d stripes came out", out_job, schedule.size()));
    end
    finish_run();
  end

endmodule
