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
  localparam int HELD_CYCLES = 1 << 30;
  localparam int QUIET_CYCLES = 100;
  localparam int START_HOLD_CYCLES = 32;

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

  // Exposure 1 stops short of a stripe's end by the pixels it owes, and
  // the others run skew pixels further, before rst_n
  typedef struct packed {
    int skew;
    int owed;
    int reset_cycles;
    bit twice;
  } skew_event;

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
    bit join_check;
    logic [31:0] received[];

    function new(int number, int rows);
      this.number = number;
      this.rows = rows;
      check_data = 1'b1;
      row_start = new[rows];
      mismatches = 0;
      join_check = 1'b0;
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
  localparam int PCLK_START_PS = 3217;
  localparam int PCLK_PERIOD_PS = 10000;

  initial begin
    #(real'(PCLK_START_PS) / 1000.0);
    forever begin
      pclk = 1'b1;
      #(real'(PCLK_PERIOD_PS) / 2000.0);
      pclk_fall_time = $realtime;
      pclk = 1'b0;
      #(real'(PCLK_PERIOD_PS) / 2000.0);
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
  bit lead_reported[EXPOSURES];
  int table_shadow[TABLE_COUNT][TABLE_ENTRIES];
  int rows_shadow = RESET_STRIPE_ROWS;
  int jobs_made = 0;
  int join_stripe = 0;
  bit core_reset_seen = 1'b0;
  longint ready_release_ps = -1;
  longint pready_rise_ps = -1;
  longint last_take_ps = -1;
  longint last_transfer_cycle = 0;
  int start_held[EXPOSURES];
  bit new_stripes_held = 1'b0;
  bit restart_pending[EXPOSURES];
  int restart_stripe = 0;
  bit awaiting_core_reset = 1'b0;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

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
  // only transfers from there on are credited. A stripe that another
  // exposure had begun at the reset is dropped whole, tuser and all.
  task automatic count_transfer(int exposure);
    if (rst_n !== 1'b1) begin
      return;
    end
    if (exp_tuser[exposure] === 1'b1 && job_index[exposure] >= join_stripe) begin
      locked[exposure] = 1'b1;
    end
    if (locked[exposure]) begin
      credited[exposure]++;
    end
  endtask

  // A stream may run at most INPUT_FIFO_DEPTH pixels ahead of the slowest.
  // Each exposure's excess is reported once between core resets, so that
  // the run goes on to show what the fused stream made of it.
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
      if (lead > INPUT_FIFO_DEPTH && !lead_reported[e]) begin
        fail($sformatf("exposure %0d ran %0d pixels ahead", e, lead));
        lead_reported[e] = 1'b1;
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
      if (exp_tvalid[e] === 1'b1 && exp_tuser[e] === 1'b1 && pixel_index[e] == 0 && exp_tready[e] !== 1'b1) begin
        start_held[e]++;
      end else begin
        start_held[e] = 0;
      end

      moved = 1'b0;
      if (exp_tvalid[e] === 1'b1 && exp_tready[e] === 1'b1) begin
        count_transfer(e);
        last_transfer_cycle = cycle;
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

      // a restarting source first completes the transfer it presents
      if (restart_pending[e] && (exp_tvalid[e] !== 1'b1 || moved)) begin
        $display("exposure %0d leaves stripe %0d at pixel %0d for stripe %0d", e, job_index[e], pixel_index[e],
                 restart_stripe);
        job_index[e] = restart_stripe;
        pixel_index[e] = 0;
        restart_pending[e] = 1'b0;
      end

      if (exp_tvalid[e] !== 1'b1 || moved) begin
        if (gap_left[e] > 0) begin
          gap_left[e]--;
          exp_tvalid[e] <= 1'b0;
        end else if (job_index[e] < schedule.size() && !(new_stripes_held && pixel_index[e] == 0)
                     && offer(e)) begin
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

  // the job's stripe with each exposure taken from the given stripe
  function automatic fusion joined_model(stripe_job job, int joined[EXPOSURES]);
    fusion model;
    model = new_model(job.rows);
    model.table_value = job.candidate[0].table_value;
    for (int e = 0; e < EXPOSURES; e++) begin
      for (int r = 0; r < job.rows; r++) begin
        for (int c = 0; c < STRIPE_COLUMNS; c++) begin
          model.set_pixel(e, r, c, schedule[joined[e]].candidate[0].get_pixel(e, r, c));
        end
      end
    end
    model.run();
    return model;
  endfunction

  function automatic bit matches_received(stripe_job job, fusion model);
    for (int p = 0; p < job.output_pixels(); p++) begin
      if (job.received[p] !== 32'(model.fused[p])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The stripe that each exposure joined, seen in the fused stripe. If the
  // stripe differs from the model, the exposures are taken from the stripes
  // around it, at most two stripes at a time and fewest exposures moved
  // first, until a model gives the same output. Sets apart unless all four
  // joined one stripe.
  task automatic report_join(stripe_job job, output bit apart);
    int stripes[$];
    int joined[EXPOSURES];
    int combinations;
    int rest;
    int moved;
    int other;
    bit two_at_most;
    bit found;
    bit same;
    fusion model;
    apart = 1'b0;
    if (job.mismatches == 0) begin
      $display("all four exposures joined stripe %0d", job.number);
      return;
    end

    for (int s = job.number - 1; s <= job.number + 2; s++) begin
      if (s >= 0 && s < schedule.size() && schedule[s].rows == job.rows) begin
        stripes.push_back(s);
      end
    end
    combinations = 1;
    repeat (EXPOSURES) combinations *= stripes.size();
    found = 1'b0;
    for (int count = 1; count <= EXPOSURES && !found; count++) begin
      for (int code = 0; code < combinations && !found; code++) begin
        rest = code;
        moved = 0;
        other = -1;
        two_at_most = 1'b1;
        for (int e = 0; e < EXPOSURES; e++) begin
          joined[e] = stripes[rest % stripes.size()];
          rest /= stripes.size();
          if (joined[e] != job.number) begin
            moved++;
            if (other >= 0 && other != joined[e]) begin
              two_at_most = 1'b0;
            end
            other = joined[e];
          end
        end
        if (moved == count && two_at_most) begin
          model = joined_model(job, joined);
          found = matches_received(job, model);
        end
      end
    end

    if (!found) begin
      apart = 1'b1;
      fail($sformatf("stripe %0d matches no join of the exposures to stripes %0d to %0d", job.number,
                     stripes[0], stripes[stripes.size() - 1]));
      return;
    end
    same = 1'b1;
    for (int e = 0; e < EXPOSURES; e++) begin
      $display("exposure %0d joined stripe %0d", e, joined[e]);
      if (joined[e] != joined[0]) begin
        same = 1'b0;
      end
    end
    if (!same) begin
      apart = 1'b1;
      fail($sformatf("the exposures joined different stripes, where stripe %0d was the first that no stream had begun",
                     job.number));
    end else begin
      fail($sformatf("all four exposures joined stripe %0d, where stripe %0d was the first that no stream had begun",
                     joined[0], job.number));
    end
  endtask

  task automatic finish_job(stripe_job job);
    bit matched;
    bit apart;
    apart = 1'b0;
    if (job.join_check) begin
      report_join(job, apart);
    end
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

    // Lanes a stripe apart stay so, and the stripes after this one would
    // only run into the output timeout
    if (apart) begin
      finish_run();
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

    // flags stay low between pixels
    if (core_reset_seen && fused_tvalid === 1'b0 && (fused_tuser !== 1'b0 || fused_tlast !== 1'b0)) begin
      fail($sformatf("fused_tuser %b fused_tlast %b while fused_tvalid is low", fused_tuser, fused_tlast));
    end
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

    if (job.join_check) begin
      job.received[out_pixel] = fused_tdata;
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
            if (job.mismatches == MISMATCH_LIMIT && !job.join_check) begin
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

    if (out_pixel == job.output_pixels() - 1) begin
      last_take_ps = now_ps();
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
    if (ready_release_ps >= 0 && now_ps() >= ready_release_ps) begin
      hold_left = 0;
      ready_release_ps = -1;
    end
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
    awaiting_core_reset = 1'b0;
    for (int e = 0; e < EXPOSURES; e++) begin
      locked[e] = 1'b0;
      credited[e] = 0;
      lead_reported[e] = 1'b0;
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
      join_stripe = first_whole;
      out_pixel = 0;
      hold_left = 0;
    end
    if (reset_edges >= RESET_GRACE) begin
      core_reset_seen = 1'b1;
      if (exp_tready !== '0 || fused_tvalid !== 1'b0) begin
        fail($sformatf("in core reset: tready %b fused_tvalid %b", exp_tready, fused_tvalid));
      end
    end

    // flags stay low between pixels, also in reset
    if (core_reset_seen && fused_tvalid === 1'b0 && (fused_tuser !== 1'b0 || fused_tlast !== 1'b0)) begin
      fail($sformatf("in core reset: fused_tuser %b fused_tlast %b while fused_tvalid is low", fused_tuser,
                     fused_tlast));
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst_n !== 1'b1) begin
      core_reset_edge();
    end else begin
      reset_edges = 0;
      run_edges++;
      if (!awaiting_core_reset) begin
        if (run_edges > 32 && ($isunknown(exp_tready) || $isunknown(fused_tvalid))) begin
          fail($sformatf("unknown control output: tready %b fused_tvalid %b", exp_tready,
                         fused_tvalid));
        end
        check_output();
      end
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

  // The interface assumes no ratio between the clocks. With clk four times
  // slower than pclk the core's acknowledge of one write is still high when
  // the next write starts, and each write of a back-to-back pair must land.
  task automatic slow_core_writes();
    int saved_low;
    int saved_high;
    saved_low = clock_low_ps;
    saved_high = clock_high_ps;
    @(posedge clk);
    clock_low_ps = 20000;
    clock_high_ps = 20000;
    for (int pair = 0; pair < 4; pair++) begin
      write_rows(64 + 16 * pair);
      write_rows(72 + 16 * pair);
      settle_status();
      expect_read(ADDRESS_ROWS, 32'h0000_0fff, 72 + 16 * pair);
    end
    @(posedge clk);
    clock_low_ps = saved_low;
    clock_high_ps = saved_high;
    wait_clk(2);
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

    slow_core_writes();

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

    // and near a stripe boundary, with the streams straddling it
    skew_resets_short();
  endtask

  // A STATUS write of STRIPE_DONE while the stripe's last pixel is held, and
  // the pixel let go so that the bit is set in the first core cycle after
  // apb_pready rises. The write was taken before that, so the bit must stay.
  // The release is timed from the write's first access edge through the two
  // synchronizers each way, and the check applies only if the bit was in fact
  // set after apb_pready rose. Returns whether it was.
  task automatic clear_before_stripe_end(stripe_job job, output bit aimed);
    longint period_ps;
    longint request_ps;
    longint apb_edge_ps;
    longint event_edge_ps;
    int held_job;
    while (!(schedule[out_job] == job && out_pixel == job.output_pixels() - 1 && hold_left > 0)) begin
      @(posedge clk);
    end
    held_job = out_job;
    pready_rise_ps = -1;
    fork
      apb_write(ADDRESS_STATUS, STRIPE_DONE);
      begin
        do begin
          @(posedge pclk);
        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0));
        repeat (3) @(posedge clk);
        period_ps = clock_low_ps + clock_high_ps;
        request_ps = now_ps();
        apb_edge_ps = PCLK_START_PS + PCLK_PERIOD_PS * ((request_ps - PCLK_START_PS) / PCLK_PERIOD_PS + 3);
        event_edge_ps = request_ps + period_ps * ((apb_edge_ps - request_ps) / period_ps + 1);
        ready_release_ps = event_edge_ps - 3 * period_ps;
        @(posedge apb_pready);
        pready_rise_ps = now_ps();
      end
    join
    wait_output(held_job + 1);
    aimed = last_take_ps + 2 * (clock_low_ps + clock_high_ps) > pready_rise_ps;
    if (aimed) begin
      $display("STRIPE_DONE set %0d ps after apb_pready rose", last_take_ps + 2 * (clock_low_ps + clock_high_ps) - pready_rise_ps);
    end else begin
      $display("NOTE STRIPE_DONE set before apb_pready rose, so the clear may win: last pixel at %0d ps, apb_pready at %0d ps",
               last_take_ps, pready_rise_ps);
    end
  endtask

  // presetn alone while pixels flow; the core keeps its state
  task automatic test_apb_reset();
    stripe_job job;
    bit aimed;
    start(8);
    apb_write(ADDRESS_IRQ, 32'h0000_0080);
    make_job(job, SCENE_MIXED);
    job.faults.push_back(flag_fault'{3, STRIPE_COLUMNS + 17, 1'b1, 1'b0});
    job.holds.push_back(ready_hold'{job.output_pixels() - 1, 5000});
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
    clear_before_stripe_end(job, aimed);
    drain();
    if (aimed) begin
      expect_status(32'h0000_0081);
    end else begin
      expect_read(ADDRESS_STATUS, STATUS_BITS & ~STRIPE_DONE, 32'h0000_0080);
    end

    // reads and a cut write at the first cycle after presetn
    apb_write(ADDRESS_STATUS, STATUS_BITS);
    expect_status(0);
    reset_readback(1'b1);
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

    // flags held on the stalled port through core resets
    flag_resets(2);
    run_jobs(1, SCENE_MIXED);
    drain();
  endtask

  // rst_n while the encoder holds the last pixel of a fused row, then the
  // first pixel of a stripe, on the port
  task automatic flag_resets(int events);
    stripe_job job;
    int lengths[3] = '{4, 5, 6};
    int target;
    bit row_end;
    for (int event_index = 0; event_index < events; event_index++) begin
      row_end = event_index < 3;
      target = row_end ? (event_index + 1) * FUSED_COLUMNS - 1 : 0;
      make_job(job, event_index % 2 == 0 ? SCENE_BRACKETED : SCENE_MIXED);
      job.holds.push_back(ready_hold'{target, 20000});
      push_job(job);
      while (!(out_job == job.number && out_pixel == target && hold_left > 0 && fused_tvalid === 1'b1)) begin
        @(posedge clk);
      end
      wait_clk(2 + event_index);
      if (fused_tvalid !== 1'b1 || (row_end ? fused_tlast : fused_tuser) !== 1'b1) begin
        fail($sformatf("stripe %0d pixel %0d not held on the port: fused_tvalid %b tuser %b tlast %b",
                       job.number, target, fused_tvalid, fused_tuser, fused_tlast));
      end
      $display("rst_n low %0d cycles with stripe %0d pixel %0d held, fused_tuser %b fused_tlast %b",
               lengths[event_index % 3], job.number, target, fused_tuser, fused_tlast);

      abandon_before = job.number + 1;
      pulse_core_reset(lengths[event_index % 3]);
      write_rows(48);
    end
  endtask

  task automatic test_reset_flags();
    start(11);
    flag_resets(6);
    run_jobs(1, SCENE_MIXED);
    drain();
  endtask

  // pixels sent by an exposure from the first stripe on
  function automatic int sent(int exposure);
    int total;
    total = pixel_index[exposure];
    for (int j = 0; j < job_index[exposure]; j++) begin
      total += schedule[j].input_pixels();
    end
    return total;
  endfunction

  function automatic int stripe_offset(int stripe);
    int total;
    total = 0;
    for (int j = 0; j < stripe; j++) begin
      total += schedule[j].input_pixels();
    end
    return total;
  endfunction

  // The exposure holds tvalid low once it has sent count pixels
  task automatic stop_after(int exposure, int count);
    int last;
    int stripe;
    last = count - 1;
    stripe = 0;
    while (last >= schedule[stripe].input_pixels()) begin
      last -= schedule[stripe].input_pixels();
      stripe++;
    end
    schedule[stripe].gaps.push_back(valid_gap'{exposure, last, HELD_CYCLES});
  endtask

  // Stops that a source never reached go too, since it would otherwise
  // stop at one long after the reset
  task automatic release_sources();
    for (int e = 0; e < EXPOSURES; e++) begin
      gap_left[e] = 0;
    end
    foreach (schedule[j]) begin
      for (int g = schedule[j].gaps.size() - 1; g >= 0; g--) begin
        if (schedule[j].gaps[g].length == HELD_CYCLES) begin
          schedule[j].gaps.delete(g);
        end
      end
    end
  endtask

  // A port that refuses a stripe's first pixel for a while is holding the
  // stream at the stripe boundary
  function automatic bit held_at_start(int exposure);
    return start_held[exposure] >= START_HOLD_CYCLES;
  endfunction

  // One reset with the streams skewed at the end of the given stripe. A
  // skew of a whole FIFO is left to tready, and a stream that its port holds
  // at the next stripe's first pixel goes no further. The stripe after the
  // first whole one is returned for the next event.
  task automatic skew_reset(inout int stripe, input skew_event plan);
    int short_stop;
    bit reached;
    int whole;
    add_stripes(stripe + 3);

    short_stop = stripe_offset(stripe + 1) - plan.owed;
    stop_after(1, short_stop);
    for (int e = 0; e < EXPOSURES; e++) begin
      if (e != 1 && plan.skew < INPUT_FIFO_DEPTH) begin
        stop_after(e, short_stop + plan.skew);
      end
    end
    do begin
      @(posedge clk);
      reached = sent(1) >= short_stop;
      for (int e = 0; e < EXPOSURES; e++) begin
        if (e != 1 && sent(e) < short_stop + plan.skew && !held_at_start(e)) begin
          reached = 1'b0;
        end
      end
    end while (!reached);

    // Skewed in the stripe, or in the tail with the others' pixels waiting
    wait_output(stripe);
    wait_clk(plan.owed == 0 ? 1 + int'(draw() % 4000) : 2 + int'(draw() % 8));
    $display("skew %0d: exposure 1 stops %0d pixels short of stripe %0d's end, rst_n low %0d cycles",
             plan.skew, plan.owed, stripe, plan.reset_cycles);
    pulse_core_reset(plan.reset_cycles);
    if (plan.twice) begin
      wait_clk(20 + int'(draw() % 40));
      $display("rst_n low again for 4 cycles");
      pulse_core_reset(4);
    end
    whole = out_job;
    $display("stripe %0d is the first whole stripe after the reset", whole);

    write_rows(48);
    release_sources();
    stripe = whole + 1;
  endtask

  // Core resets with exposure 1 behind the others across a stripe start,
  // the sources running on through each reset. The events come in an
  // order drawn from the seed.
  // Case A at the largest skew, case B at skew 3, and a second reset
  task automatic skew_resets_short();
    int stripe;
    stripe = schedule.size();
    skew_reset(stripe, skew_event'{INPUT_FIFO_DEPTH, 4, 4, 1'b0});
    skew_reset(stripe, skew_event'{3, 0, 5, 1'b0});
    skew_reset(stripe, skew_event'{INPUT_FIFO_DEPTH, 4, 4, 1'b1});
    drain();
  endtask

  task automatic test_stripe_skew_reset();
    skew_event plans[$];
    skew_event swap;
    int pick;
    int stripe;
    start(12);
    for (int skew = 1; skew <= INPUT_FIFO_DEPTH; skew++) begin
      plans.push_back(skew_event'{skew, (skew + 1) / 2, 4, 1'b0});
      plans.push_back(skew_event'{skew, 0, 4 + skew % 2, 1'b0});
    end
    plans.push_back(skew_event'{INPUT_FIFO_DEPTH, 4, 4, 1'b1});
    for (int i = plans.size() - 1; i > 0; i--) begin
      pick = int'(draw() % (i + 1));
      swap = plans[i];
      plans[i] = plans[pick];
      plans[pick] = swap;
    end

    stripe = 0;
    foreach (plans[i]) begin
      skew_reset(stripe, plans[i]);
    end
    drain();
  endtask

  task automatic add_stripes(int total);
    while (schedule.size() < total) begin
      run_jobs(1, schedule.size() % 2 == 0 ? SCENE_BRACKETED : SCENE_MIXED);
    end
  endtask

  // Waits until no port has taken a pixel for QUIET_CYCLES, counted from now
  task automatic wait_quiet();
    longint from;
    from = cycle;
    do begin
      @(posedge clk);
    end while (cycle - (last_transfer_cycle > from ? last_transfer_cycle : from) < QUIET_CYCLES);
  endtask

  function automatic void show_streams(string moment);
    for (int e = 0; e < EXPOSURES; e++) begin
      $display("%s: exposure %0d has sent %0d pixels of stripe %0d%s", moment, e, pixel_index[e], job_index[e],
               exp_tvalid[e] !== 1'b1 ? "" : pixel_index[e] == 0 ? " and presents its first pixel" : " and presents the next");
    end
  endfunction

  // One exposure (1 by default) stops the given number of pixels before
  // stripe 0's end, and the others run on as far as their ports take them
  task automatic stop_short(int owed, int exposure = 1);
    $display("exposure %0d stops %0d pixels short of stripe 0's end", exposure, owed);
    stop_after(exposure, stripe_offset(1) - owed);
    while (sent(exposure) < stripe_offset(1) - owed) begin
      @(posedge clk);
    end
    wait_quiet();
  endtask

  // After the last core reset: STRIPE_ROWS is written before any source
  // begins a stripe that it had not begun, and the first stripe that no
  // stream had begun is checked for the stripe each exposure joined
  task automatic join_after_reset();
    int whole;
    stripe_job job;
    whole = out_job;
    $display("stripe %0d is the first that no stream had begun at the reset", whole);
    write_rows(48);
    add_stripes(whole + 2);
    job = schedule[whole];
    job.join_check = 1'b1;
    job.received = new[job.output_pixels()];
    new_stripes_held = 1'b0;
  endtask

  // The resets apart at power-up, each alone, in an order drawn from the
  // seed. The core's flops start from the simulator's random values, and
  // only these two resets clear them.
  task automatic test_power_up_apart();
    int core_cycles;
    int apb_cycles;
    int gap;
    bit apb_first;
    core_cycles = 4 + int'(draw() % 3);
    apb_cycles = 4 + int'(draw() % 3);
    gap = 6 + int'(draw() % 40);
    apb_first = draw() % 2 == 1;

    #0.2;
    if (apb_first) begin
      // The core runs from its power-up state until rst_n, so nothing it
      // sends before then is judged.
      awaiting_core_reset = 1'b1;
      presetn = 1'b0;
      repeat (apb_cycles) @(negedge pclk);
      presetn = 1'b1;
      wait_clk(gap);
      pulse_core_reset(core_cycles);
      $display("presetn low %0d pclk cycles, then rst_n low %0d clk cycles from %0d clk cycles after it",
               apb_cycles, core_cycles, gap);
    end else begin
      rst_n = 1'b0;
      repeat (core_cycles) @(negedge clk);
      rst_n = 1'b1;
      rows_shadow = RESET_STRIPE_ROWS;
      wait_clk(gap);
      pulse_apb_reset(apb_cycles);
      $display("rst_n low %0d clk cycles, then presetn low %0d pclk cycles from %0d clk cycles after it",
               core_cycles, apb_cycles, gap);
    end

    wait_clk(8);
    load_tables(14);
    join_after_reset();
    drain();
  endtask

  // Exposure 1 short of stripe 0's end and the others as far on as their
  // ports let them, then presetn with rst_n inside it. Every source goes on
  // with the pixel it presented.
  task automatic test_both_resets_boundary();
    start(15);
    add_stripes(4);
    stop_short(1 + int'(draw() % 7));
    show_streams("at presetn and rst_n");
    new_stripes_held = 1'b1;
    pulse_both();
    release_sources();
    join_after_reset();
    drain();
  endtask

  // The same skew with rst_n alone. Exposure 1 stays stopped after it while
  // the others go on as far as their ports let them, and a second rst_n
  // comes before exposure 1 goes on.
  task automatic test_stall_two_resets();
    int second_cycles;
    start(16);
    add_stripes(3);
    second_cycles = 4 + int'(draw() % 2);
    stop_short(1 + int'(draw() % 7));
    show_streams("at the first rst_n");
    pulse_core_reset(4);
    wait_quiet();
    show_streams("at the second rst_n");
    $display("rst_n low again for %0d cycles", second_cycles);
    new_stripes_held = 1'b1;
    pulse_core_reset(second_cycles);
    release_sources();
    join_after_reset();
    drain();
  endtask

  // The same skew and rst_n alone. Each source then completes the transfer
  // it presents and starts afresh at the first stripe that no stream had
  // begun, as a warp engine reset with this one would.
  task automatic test_streams_restart();
    start(17);
    add_stripes(4);
    stop_short(1 + int'(draw() % 7));
    show_streams("at rst_n");
    new_stripes_held = 1'b1;
    pulse_core_reset(4);
    restart_stripe = out_job;
    $display("every source starts stripe %0d afresh", restart_stripe);
    for (int e = 0; e < EXPOSURES; e++) begin
      restart_pending[e] = 1'b1;
    end
    release_sources();
    join_after_reset();
    drain();
  endtask

  // Exposure 2 stops short of stripe 0's end and stays stopped through
  // rst_n until STRIPE_ROWS is written, then sends the pixels it owes and
  // stripe 1's first pixel back to back. Its lane drops each owed pixel and
  // must see the start while tready is low, not take it blind in the cycle
  // after a drop.
  task automatic test_drop_back_to_back();
    start(18);
    add_stripes(3);
    stop_short(1 + int'(draw() % 7), 2);
    show_streams("at rst_n");
    new_stripes_held = 1'b1;
    pulse_core_reset(4);
    join_after_reset();
    release_sources();
    drain();
  endtask

  task automatic clock_period(int period_ps);
    @(posedge clk);
    clock_low_ps = period_ps - period_ps / 2;
    clock_high_ps = period_ps / 2;
  endtask

  // Fails unless the stripe shows the entry's change
  task automatic expect_entry_seen(stripe_job job, int entry, int value);
    fusion model;
    model = new_model(job.rows);
    model.pixel = job.candidate[0].pixel;
    model.table_value[TABLE_CONTRAST][entry] = value;
    model.run();
    if (same_output(job.candidate[0], model)) begin
      fail($sformatf("stripe %0d does not show contrast entry %0d", job.number, entry));
    end
  endtask

  // presetn in the APB side's view of core registers, and in a table write
  // that the core has already taken, with an access at once after each
  task automatic test_apb_reset_readback();
    start(13);
    reset_readback(1'b0);
  endtask

  // The short form cuts the write after the first clk edge only
  task automatic reset_readback(bit short_form);
    int slow_periods[2] = '{30000, 40000};
    int rated_ps;
    longint first_cycle;
    int write_clocks;
    int old_value[3];
    int cut_value;
    int entries[3] = '{5, 9, 12};
    logic [31:0] data;
    bit slave_error;
    int waits;
    bit aborted;
    stripe_job job;
    rated_ps = clock_low_ps + clock_high_ps;

    // STRIPE_ROWS and STATUS read at the first and second pclk edge
    write_rows(56);
    run_jobs(1);
    drain();
    expect_status(STRIPE_DONE);
    expect_read(ADDRESS_ROWS, 32'h0000_0fff, 56);
    for (int edge_index = 1; edge_index <= 2; edge_index++) begin
      pulse_apb_reset(4);
      repeat (edge_index - 1) @(negedge pclk);
      expect_read(ADDRESS_ROWS, 32'h0000_0fff, 56);
      pulse_apb_reset(4);
      repeat (edge_index - 1) @(negedge pclk);
      expect_read(ADDRESS_STATUS, STATUS_BITS, STRIPE_DONE);
    end
    write_rows(48);

    // Entry 5 cut after each clk edge of its write, with clk slower than
    // pclk, then entries 9 and 12 written back to back at once
    foreach (entries[i]) begin
      old_value[i] = table_shadow[TABLE_CONTRAST][entries[i]];
    end
    cut_value = old_value[0] ^ 32'h0000_00b5;
    foreach (slow_periods[p]) begin
      clock_period(slow_periods[p]);
      @(negedge pclk);
      first_cycle = cycle;
      apb_transfer(1'b1, table_address(TABLE_CONTRAST, 5), old_value[0], data, slave_error, waits, aborted);
      write_clocks = int'(cycle - first_cycle);
      $display("clk %0d ps: a table write takes %0d clk cycles", slow_periods[p], write_clocks);

      for (int k = 1; k <= (short_form ? 1 : write_clocks + 1); k++) begin
        foreach (entries[i]) begin
          apb_write(table_address(TABLE_CONTRAST, entries[i]), old_value[i]);
        end

        // The core's acknowledge of the last write must fall first, or the
        // cut write starts late against the edges counted here.
        wait_clk(4);
        @(negedge pclk);
        fork
          apb_transfer(1'b1, table_address(TABLE_CONTRAST, 5), cut_value, data, slave_error, waits,
                       aborted);
          begin
            repeat (k) @(posedge clk);
            #1.0;
            presetn = 1'b0;
            repeat (5) @(posedge pclk);
            @(negedge pclk);
            presetn = 1'b1;
          end
        join
        apb_write(table_address(TABLE_CONTRAST, 9), 32'h0000_0033);
        apb_write(table_address(TABLE_CONTRAST, 12), 32'h0000_0044);
        clock_period(rated_ps);
        if (aborted) begin
          $display("clk %0d ps: entry 5 cut after clk edge %0d of its write", slow_periods[p], k);
        end else begin
          $display("clk %0d ps: entry 5 done before presetn at clk edge %0d", slow_periods[p], k);
          table_shadow[TABLE_CONTRAST][5] = cut_value;
        end

        make_job(job, SCENE_MIXED);
        if (aborted) begin
          add_candidate(job, TABLE_CONTRAST, 5, cut_value);
        end
        expect_entry_seen(job, 9, old_value[1]);
        expect_entry_seen(job, 12, old_value[2]);
        push_job(job);
        drain();
        clock_period(slow_periods[p]);
      end
      clock_period(rated_ps);
    end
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
      lead_reported[e] = 1'b0;
      start_held[e] = 0;
      restart_pending[e] = 1'b0;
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
      "reset_flags": test_reset_flags();
      "stripe_skew_reset": test_stripe_skew_reset();
      "apb_reset_readback": test_apb_reset_readback();
      "power_up_apart": test_power_up_apart();
      "both_resets_boundary": test_both_resets_boundary();
      "stall_two_resets": test_stall_two_resets();
      "streams_restart": test_streams_restart();
      "drop_back_to_back": test_drop_back_to_back();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (out_job != schedule.size()) begin
      fail($sformatf("%0d of %0d stripes came out", out_job, schedule.size()));
    end
    finish_run();
  end

endmodule
