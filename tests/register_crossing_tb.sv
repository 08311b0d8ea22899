`timescale 1ns/1ps

module register_crossing_tb;

  import pickaxe_pkg::*;

  localparam int OFFSETS = 241;
  localparam real CLK_PERIOD_NS = 1.111;
  localparam real PCLK_PERIOD_NS = 10.0;
  localparam real STEP_NS = PCLK_PERIOD_NS / (OFFSETS - 1);
  localparam real DONE_DELAY_NS = 0.2;
  localparam int POWER_ON_CYCLES = 5;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int INITIALIZATION_CYCLES = 256;
  localparam int SETTLE_LIMIT = 400;
  localparam int APB_LIMIT = 400;
  localparam int TAIL_CYCLES = 100;
  localparam logic [51:15] BASE = {20'hA5C3E, 17'h16B2D};
  localparam logic [CHECKERS-1:0] CHECKS = 11'h5A5;
  localparam logic [CHECKERS-1:0] NEW_CHECKS = 11'h3C3;
  localparam logic [CHECKERS-1:0] ALL_CHECKS = '1;

  // pclk rises 0.1 ns after a clk edge around the edges that take the answers
  localparam real PCLK_PHASE_NS = 3.91;

  typedef enum int {READ, REFILL, WRITE} access_t;

  localparam int ACCESSES = 3;
  localparam int SWEEPS = 4;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  bit   clocks_on = 1'b0;

  logic core_reset;
  logic apb_reset;
  logic core_apb_reset;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_ready;
  logic        apb_pslverr;

  logic                  pm_valid;
  logic [9:0]            pm_temp;
  logic [7:0]            pm_droop;
  logic                  sensor_start;
  logic                  config_valid;
  logic [51:15]          dir_base;
  logic [CHECKERS-1:0]   check_enable;
  logic [INJECTIONS-1:0] inject_armed;
  logic                  purge_request;
  logic                  purge_accept;
  logic                  core_busy;

  pickaxe_reset_synchronizer u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  pickaxe_reset_synchronizer u_apb_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  pickaxe_reset_synchronizer u_core_apb_reset (
    .clk     (clk),
    .reset_n (presetn),
    .reset   (core_apb_reset)
  );

  pickaxe_control dut (
    .clk                      (clk),
    .core_reset               (core_reset),
    .pclk                     (pclk),
    .apb_reset                (apb_reset),
    .core_apb_reset           (core_apb_reset),
    .test_enable              (1'b0),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_ready                (apb_ready),
    .apb_pslverr              (apb_pslverr),
    .pm_valid                 (pm_valid),
    .pm_temp                  (pm_temp),
    .pm_droop                 (pm_droop),
    .sensor_start             (sensor_start),
    .sensor_valid             (1'b0),
    .sensor_temp              (10'd0),
    .sensor_droop             (8'd0),
    .config_valid             (config_valid),
    .dir_base                 (dir_base),
    .check_enable             (check_enable),
    .inject_armed             (inject_armed),
    .inject_taken             ('0),
    .purge_request            (purge_request),
    .purge_accept             (purge_accept),
    .core_busy                (core_busy),
    .translate_error_event    ('0),
    .translate_error_location (3'd0),
    .translate_error_set      (8'd0),
    .translate_error_page     (32'd0),
    .walk_error_event         ('0),
    .walk_error_location      (3'd0),
    .walk_error_set           (8'd0),
    .walk_error_page          (32'd0)
  );

  // done path
  // The constraints bound the crossing's paths from above only, so the done path to the APB side's
  // flops and copy gate may be this much slower than the answer's bits. The delay sits on the two
  // decodes that the APB registers make of done, since the port itself is one net with the
  // crossing's output.
  logic transfer_late;
  logic refill_late;

  assign #(DONE_DELAY_NS) transfer_late = dut.u_access_crossing.done & dut.apb_valid;
  assign #(DONE_DELAY_NS) refill_late = dut.u_access_crossing.done & !dut.apb_valid;

  initial begin
    force dut.u_apb_registers.transfer_done = transfer_late;
    force dut.u_apb_registers.refill_done = refill_late;
  end

  // clocks, restarted with the same phases for every trial
  always begin
    wait (clocks_on);
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  always begin
    wait (clocks_on);
    #(PCLK_PHASE_NS) pclk = 1'b1;
    #(PCLK_PERIOD_NS / 2) pclk = 1'b0;
    #(PCLK_PERIOD_NS / 2 - PCLK_PHASE_NS);
  end

  // core stand-in, busy after a core reset and after a purge as long as initialization runs
  int busy_cycles = 0;

  always @(posedge clk) begin
    if (core_reset === 1'b1 || purge_accept === 1'b1) begin
      busy_cycles <= INITIALIZATION_CYCLES;
    end else if (busy_cycles > 0) begin
      busy_cycles <= busy_cycles - 1;
    end
  end

  assign core_busy = busy_cycles > 0;
  assign purge_accept = purge_request & config_valid & !core_busy;

  // The core's answers and when it gave them, and the edge at which the core reset acts. An answer
  // at that first edge is cleared by the reset itself, so only later ones count as given in reset.
  logic [31:0] answers[$];
  realtime     answer_edges[$];
  bit          answered_in_reset = 1'b0;
  logic        core_reset_before = 1'b0;
  realtime     last_clk_edge = 0;
  bit          reset_awaited = 1'b0;
  realtime     reset_edge = 0;

  always @(posedge clk) begin
    last_clk_edge = $realtime;
    if (dut.serve === 1'b1) begin
      answers.push_back(dut.serve_response[31:0]);
      answer_edges.push_back($realtime);
      answered_in_reset |= core_reset !== 1'b0 && core_reset_before !== 1'b0;
    end
    core_reset_before = core_reset;
    if (reset_awaited && core_reset === 1'b1) begin
      reset_edge = $realtime;
      reset_awaited = 1'b0;
    end
  end

  // The answer may arrive a whole clk period late, so it must have held that long at every pclk
  // edge that takes it, whatever the delays.
  realtime answer_change = 0;
  realtime answer_margin = 0;

  always @(dut.access_response) begin
    answer_change = $realtime;
  end

  always @(posedge pclk) begin
    if (dut.u_access_crossing.done === 1'b1) begin
      answer_margin = $realtime - answer_change < answer_margin ? $realtime - answer_change : answer_margin;
    end
  end

  // the pclk edges that take an answer, and how long after a clk edge each comes
  realtime ready_edge = 0;
  realtime ready_lead = 0;
  realtime refill_edge = 0;
  realtime refill_lead = 0;

  always @(posedge apb_ready) begin
    ready_edge = $realtime;
    ready_lead = $realtime - last_clk_edge;
  end

  always @(posedge dut.apb_valid) begin
    refill_edge = $realtime;
    refill_lead = $realtime - last_clk_edge;
  end

  task automatic apb_access(input bit write, input logic [11:0] offset, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    completed = 1'b0;
    read_data = 'x;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = offset;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    for (int i = 0; i < APB_LIMIT && !completed; i++) begin
      @(posedge pclk);
      if (apb_ready === 1'b1) begin
        completed = 1'b1;
        read_data = apb_prdata;
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_write(input logic [11:0] offset, input logic [31:0] data, inout bit good);
    logic [31:0] unused;
    bit          completed;
    apb_access(1'b1, offset, data, unused, completed);
    good &= completed;
  endtask

  task automatic wait_settled(inout bit good);
    bit settled = 1'b0;
    for (int i = 0; i < SETTLE_LIMIT && !settled; i++) begin
      @(posedge pclk);
      settled = dut.apb_valid === 1'b1 && config_valid === 1'b1 && core_busy === 1'b0;
    end
    good &= settled;
  endtask

  // Each sweep is centred on the edge that takes the answer or the given number of pclk periods
  // ahead of it. Two periods ahead, the core's reload after the reset reads the APB copy right
  // after a write's answer is taken. Three periods ahead, the core reset comes just before or just
  // after the core answers, so the read waits for the core or is sent again.
  access_t sweep_access[SWEEPS] = '{READ, REFILL, WRITE, READ};
  int      sweep_lead[SWEEPS] = '{0, 0, 2, 3};
  string   access_name[ACCESSES] = '{"read of STATUS", "refill", "write of CHECK_ENABLE"};
  realtime sampling_edge[ACCESSES];
  realtime clk_lead[ACCESSES];
  realtime origin;

  function automatic realtime sweep_centre(int sweep);
    return sampling_edge[sweep_access[sweep]] - sweep_lead[sweep] * PCLK_PERIOD_NS;
  endfunction

  function automatic string sweep_name(int sweep);
    if (sweep_lead[sweep] == 0) begin
      return {access_name[sweep_access[sweep]], " across the sampling edge"};
    end
    return $sformatf("%0s %0d pclk periods ahead", access_name[sweep_access[sweep]], sweep_lead[sweep]);
  endfunction

  // one trial: power-on, a configuration in both copies that is not the reset one, then the access
  // with rst_n falling at the offset of the sweep (none for the calibration run)
  task automatic run_trial(input access_t kind, input int sweep, input int offset, output string result);
    bit          good = 1'b1;
    bit          completed = 1'b1;
    logic [31:0] read_data = 'x;
    realtime     reset_at;
    bit          answered;
    bit          answered_before;
    bit          answered_after;
    bit          discarded;
    bit          kept;
    bit          cleared;

    rst_n = 1'b0;
    presetn = 1'b0;
    clocks_on = 1'b1;
    origin = $realtime;
    repeat (POWER_ON_CYCLES) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    rst_n = 1'b1;
    wait_settled(good);

    apb_write(REG_DIR_BASE_LOW, {BASE[31:15], 15'd0}, good);
    apb_write(REG_DIR_BASE_HIGH, {12'd0, BASE[51:32]}, good);
    apb_write(REG_CHECK_ENABLE, {{(32 - CHECKERS){1'b0}}, CHECKS}, good);
    apb_write(REG_COMMAND, 32'd1, good);
    wait_settled(good);

    result = "";
    if (!good || dir_base !== BASE || check_enable !== CHECKS) begin
      result = "the configuration was not set";
    end else if (offset >= 0) begin
      reset_at = origin + sweep_centre(sweep) - 2.5 * CLK_PERIOD_NS + (offset - OFFSETS / 2) * STEP_NS;
      if (reset_at < $realtime) begin
        result = "the sweep starts before the access";
      end else begin
        fork
          begin
            #(reset_at - $realtime);
            rst_n = 1'b0;
            reset_awaited = 1'b1;
            repeat (CORE_RESET_CYCLES) @(posedge clk);
            #0.2 rst_n = 1'b1;
          end
        join_none
      end
    end

    if (result == "") begin
      answers.delete();
      answer_edges.delete();
      answered_in_reset = 1'b0;
      answer_margin = PCLK_PERIOD_NS;
      if (kind == READ) begin
        apb_access(1'b0, REG_STATUS, 32'd0, read_data, completed);
      end else if (kind == WRITE) begin
        apb_access(1'b1, REG_CHECK_ENABLE, {{(32 - CHECKERS){1'b0}}, NEW_CHECKS}, read_data, completed);
      end else begin
        presetn = 1'b0;
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1.0;
        presetn = 1'b1;
      end
      repeat (TAIL_CYCLES) @(posedge pclk);
      wait fork;
      wait_settled(good);

      if (offset < 0) begin
        sampling_edge[kind] = (kind == REFILL ? refill_edge : ready_edge) - origin;
        clk_lead[kind] = kind == REFILL ? refill_lead : ready_lead;
      end

      answered = 1'b0;
      foreach (answers[i]) begin
        answered |= answers[i] === read_data;
      end
      answered_before = 1'b0;
      answered_after = 1'b0;
      foreach (answer_edges[i]) begin
        answered_before |= answer_edges[i] < reset_edge;
        answered_after |= answer_edges[i] > reset_edge;
      end

      // a core reset two pclk periods ahead of the sampling edge meets an answer that the APB side
      // has not seen, so the access must be answered again
      discarded = offset >= 0 && reset_edge < origin + sampling_edge[kind] - 2 * PCLK_PERIOD_NS;
      kept = dut.apb_base === BASE && dut.apb_check === (kind == WRITE ? NEW_CHECKS : CHECKS);
      cleared = kind != WRITE && dut.apb_base === '0 && dut.apb_check === ALL_CHECKS;

      if (!good || !completed) begin
        result = "the access or the copies did not settle";
      end else if (answered_in_reset) begin
        result = "the core answered while in reset";
      end else if (discarded && answered_before && !answered_after) begin
        result = "the answer was not sent again";
      end else if (answer_margin < CLK_PERIOD_NS) begin
        result = $sformatf("the answer changed %0.3f ns before an edge that took it", answer_margin);
      end else if (kind == READ && !answered) begin
        result = $sformatf("read %h, which the core never answered", read_data);
      end else if (dut.apb_valid !== 1'b1 || config_valid !== 1'b1 || dut.apb_base !== dir_base ||
                   dut.apb_check !== check_enable) begin
        result = $sformatf("the copies differ, APB %h %h and core %h %h", dut.apb_base, dut.apb_check, dir_base,
                           check_enable);
      end else if (!kept && !cleared) begin
        result = $sformatf("both copies hold base %h and checks %h", dir_base, check_enable);
      end
    end

    clocks_on = 1'b0;
    #(2 * PCLK_PERIOD_NS);
  endtask

  // calibration, then the sweeps
  int failures[SWEEPS];
  int passed = 0;
  int failed = 0;
  bit calibrated = 1'b1;

  initial begin
    string result;

    for (int kind = 0; kind < ACCESSES; kind++) begin
      run_trial(access_t'(kind), -1, -1, result);
      if (result == "" && (clk_lead[kind] <= 0.0 || clk_lead[kind] >= DONE_DELAY_NS)) begin
        result = $sformatf("its sampling edge comes %0.3f ns after a clk edge, outside the done path's delay",
                           clk_lead[kind]);
      end
      if (result != "") begin
        $display("%0s without a core reset: %0s  FAIL", access_name[kind], result);
        calibrated = 1'b0;
      end else begin
        $display("%0s taken at %0.3f ns, %0.3f ns after a clk edge", access_name[kind], sampling_edge[kind],
                 clk_lead[kind]);
      end
    end

    if (calibrated) begin
      for (int sweep = 0; sweep < SWEEPS; sweep++) begin
        failures[sweep] = 0;
        for (int offset = 0; offset < OFFSETS; offset++) begin
          run_trial(sweep_access[sweep], sweep, offset, result);
          if (result != "") begin
            failures[sweep]++;
            $display("%0s, core reset at %+0.3f ns: %0s", sweep_name(sweep), reset_edge - origin - sweep_centre(sweep),
                     result);
          end
        end
        $display("%0s: %0d of %0d reset offsets fail", sweep_name(sweep), failures[sweep], OFFSETS);
        passed += OFFSETS - failures[sweep];
        failed += failures[sweep];
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    $display("REGISTER CROSSING %0s", calibrated && failed == 0 ? "PASS" : "FAIL");
    $finish(0);
  end

endmodule
