`timescale 1ns/1ps

module reset_states_tb;

  localparam int CORE_RESET_CYCLES = 40;
  localparam int APB_RESET_CYCLES = 4;
  localparam int CORE_FIRST_RESET_CYCLES = 8;
  localparam int CORE_FIRST_APB_RESET_CYCLES = 150;
  localparam int SETTLE_EDGES = 3;
  localparam int OPEN_LIMIT = 4000;
  localparam int ANSWER_LIMIT = 2000;
  localparam int APB_LIMIT = 400;
  localparam int TAIL_CYCLES = 200;
  localparam int OUTPUTS = 10;
  localparam int CORE_OUTPUTS = 7;
  localparam int REGISTERS = 6;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        itlb_req_valid = 1'b0;
  logic        itlb_req_ready;
  logic [63:0] itlb_req_va = '0;
  logic [11:0] itlb_req_asid = '0;
  logic [3:0]  itlb_req_id = '0;
  logic        itlb_rsp_valid;
  logic [3:0]  itlb_rsp_id;
  logic [51:0] itlb_rsp_ra;
  logic [6:0]  itlb_rsp_ra_par;
  logic [7:0]  itlb_rsp_attr;
  logic        itlb_rsp_attr_par;
  logic [1:0]  itlb_rsp_status;

  logic        dtlb_req_ready;
  logic        dtlb_rsp_valid;
  logic [3:0]  dtlb_rsp_id;
  logic [51:0] dtlb_rsp_ra;
  logic [6:0]  dtlb_rsp_ra_par;
  logic [7:0]  dtlb_rsp_attr;
  logic        dtlb_rsp_attr_par;
  logic [1:0]  dtlb_rsp_status;

  logic        hint_req_ready;
  logic        hint_rsp_valid;
  logic [39:0] hint_rsp_frame;
  logic [5:0]  hint_rsp_frame_par;
  logic [1:0]  hint_rsp_status;

  logic        l2_req_valid;
  logic [63:0] l2_req_addr;
  logic [7:0]  l2_req_addr_par;
  logic [2:0]  l2_req_id;
  logic        l2_rsp_valid;
  logic [2:0]  l2_rsp_id;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic       pm_valid;
  logic [9:0] pm_temp;
  logic [7:0] pm_droop;

  logic [8:0] scan_out;

  pickaxe_mmu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .itlb_req_valid     (itlb_req_valid),
    .itlb_req_ready     (itlb_req_ready),
    .itlb_req_va        (itlb_req_va),
    .itlb_req_asid      (itlb_req_asid),
    .itlb_req_id        (itlb_req_id),
    .itlb_rsp_valid     (itlb_rsp_valid),
    .itlb_rsp_id        (itlb_rsp_id),
    .itlb_rsp_ra        (itlb_rsp_ra),
    .itlb_rsp_ra_par    (itlb_rsp_ra_par),
    .itlb_rsp_attr      (itlb_rsp_attr),
    .itlb_rsp_attr_par  (itlb_rsp_attr_par),
    .itlb_rsp_status    (itlb_rsp_status),
    .dtlb_req_valid     (1'b0),
    .dtlb_req_ready     (dtlb_req_ready),
    .dtlb_req_va        (64'd0),
    .dtlb_req_asid      (12'd0),
    .dtlb_req_id        (4'd0),
    .dtlb_rsp_valid     (dtlb_rsp_valid),
    .dtlb_rsp_id        (dtlb_rsp_id),
    .dtlb_rsp_ra        (dtlb_rsp_ra),
    .dtlb_rsp_ra_par    (dtlb_rsp_ra_par),
    .dtlb_rsp_attr      (dtlb_rsp_attr),
    .dtlb_rsp_attr_par  (dtlb_rsp_attr_par),
    .dtlb_rsp_status    (dtlb_rsp_status),
    .hint_req_valid     (1'b0),
    .hint_req_ready     (hint_req_ready),
    .hint_req_vpn       (52'd0),
    .hint_req_pages     (8'd0),
    .hint_req_asid      (12'd0),
    .hint_rsp_valid     (hint_rsp_valid),
    .hint_rsp_ready     (1'b1),
    .hint_rsp_frame     (hint_rsp_frame),
    .hint_rsp_frame_par (hint_rsp_frame_par),
    .hint_rsp_status    (hint_rsp_status),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (1'b1),
    .l2_req_addr        (l2_req_addr),
    .l2_req_addr_par    (l2_req_addr_par),
    .l2_req_id          (l2_req_id),
    .l2_rsp_valid       (l2_rsp_valid),
    .l2_rsp_id          (l2_rsp_id),
    .l2_rsp_data        (64'd0),
    .l2_rsp_data_par    (8'd0),
    .l2_rsp_err         (1'b0),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (1'b0),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .pm_valid           (pm_valid),
    .pm_temp            (pm_temp),
    .pm_droop           (pm_droop),
    .scan_en            (1'b0),
    .scan_in            (9'd0),
    .scan_out           (scan_out)
  );

  // clocks
  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  // pclk starts at an odd offset so the two clocks never line up
  initial begin
    #3.7;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  end

  int clk_cycle = 0;
  int pclk_cycle = 0;

  always @(posedge clk) begin
    clk_cycle <= clk_cycle + 1;
  end

  always @(posedge pclk) begin
    pclk_cycle <= pclk_cycle + 1;
  end

  // l2 answers every request four cycles later with an all-zero entry
  logic [3:0]      l2_delay_valid = '0;
  logic [3:0][2:0] l2_delay_id = '0;

  always @(posedge clk) begin
    l2_delay_valid <= {l2_delay_valid[2:0], l2_req_valid === 1'b1};
    l2_delay_id <= {l2_delay_id[2:0], l2_req_id};
  end

  assign l2_rsp_valid = l2_delay_valid[3];
  assign l2_rsp_id = l2_delay_id[3];

  // watched outputs
  logic [OUTPUTS-1:0] control;

  assign control = {pm_valid, apb_pslverr, apb_pready, l2_req_valid, hint_rsp_valid, dtlb_rsp_valid,
                    itlb_rsp_valid, hint_req_ready, dtlb_req_ready, itlb_req_ready};

  function automatic string output_name(int index);
    case (index)
      0: return "itlb_req_ready";
      1: return "dtlb_req_ready";
      2: return "hint_req_ready";
      3: return "itlb_rsp_valid";
      4: return "dtlb_rsp_valid";
      5: return "hint_rsp_valid";
      6: return "l2_req_valid";
      7: return "apb_pready";
      8: return "apb_pslverr";
      default: return "pm_valid";
    endcase
  endfunction

  function automatic bit gated_ready(int index);
    return index <= 2 || index == 7;
  endfunction

  int samples[OUTPUTS];
  int unknown_samples[OUTPUTS];
  int first_unknown_cycle[OUTPUTS];
  real first_unknown_ns[OUTPUTS];
  int reset_samples[OUTPUTS];
  int reset_violations[OUTPUTS];
  int first_violation_cycle[OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown_samples[i] = 0;
      first_unknown_cycle[i] = -1;
      first_unknown_ns[i] = 0.0;
      reset_samples[i] = 0;
      reset_violations[i] = 0;
      first_violation_cycle[i] = -1;
    end
  end

  // power-on order
  string power_on = "ordered";
  bit core_first = 1'b0;
  bit order_known = 1'b1;
  bit resets_ended = 1'b0;
  real core_release_ns = 0.0;
  real apb_release_ns = 0.0;
  int apb_edges_at_core_release = -1;

  // settle points
  // The synchronized reset rises on the second edge that sees the raw reset low and the flops take it on
  // the third, so every control output must be known from just after that third edge. With rst_n released
  // first, the core may read the APB side before presetn has reached it, and its outputs are judged from
  // the first clk edge after both resets have ended.
  int core_reset_edges = 0;
  int apb_reset_edges = 0;
  int core_settle_cycle = -1;
  int apb_settle_cycle = -1;

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges < SETTLE_EDGES) begin
      core_reset_edges++;
      if (core_reset_edges == SETTLE_EDGES) begin
        core_settle_cycle = clk_cycle + 1;
      end
    end
  end

  always @(posedge pclk) begin
    if (presetn === 1'b0 && apb_reset_edges < SETTLE_EDGES) begin
      apb_reset_edges++;
      if (apb_reset_edges == SETTLE_EDGES) begin
        apb_settle_cycle = pclk_cycle + 1;
      end
    end
  end

  task automatic sample(int index, int cycle, bit settled, logic raw_reset_n);
    if (settled) begin
      samples[index]++;
      if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
        unknown_samples[index]++;
        if (first_unknown_cycle[index] < 0) begin
          first_unknown_cycle[index] = cycle;
          first_unknown_ns[index] = $realtime;
        end
      end
    end
    if (gated_ready(index) && raw_reset_n === 1'b0) begin
      reset_samples[index]++;
      if (control[index] !== 1'b0) begin
        reset_violations[index]++;
        if (first_violation_cycle[index] < 0) begin
          first_violation_cycle[index] = cycle;
        end
      end
    end
  endtask

  // core outputs at both clk edges
  always @(posedge clk or negedge clk) begin
    #0.05;
    for (int i = 0; i < CORE_OUTPUTS; i++) begin
      sample(i, clk_cycle, core_reset_edges == SETTLE_EDGES && (!core_first || resets_ended), rst_n);
    end
  end

  // apb outputs at both pclk edges
  always @(posedge pclk or negedge pclk) begin
    #0.05;
    for (int i = CORE_OUTPUTS; i < OUTPUTS; i++) begin
      sample(i, pclk_cycle, apb_reset_edges == SETTLE_EDGES, presetn);
    end
  end

  // In the 1.1 order rst_n rises only after presetn has reached the APB domain's flops, since the core's
  // reload reads the APB side's acknowledge, which holds no known value before that. With +power_on=core_first
  // rst_n rises before presetn's third pclk edge and long before presetn, as release 1.2 allows.
  initial begin
    void'($value$plusargs("power_on=%s", power_on));
    core_first = power_on == "core_first";
    order_known = core_first || power_on == "ordered";
    fork
      begin
        repeat (core_first ? CORE_FIRST_RESET_CYCLES : CORE_RESET_CYCLES) @(posedge clk);
        #0.2 rst_n = 1'b1;
        core_release_ns = $realtime;
        apb_edges_at_core_release = apb_reset_edges;
      end
      begin
        repeat (core_first ? CORE_FIRST_APB_RESET_CYCLES : APB_RESET_CYCLES) @(posedge pclk);
        #1.0 presetn = 1'b1;
        apb_release_ns = $realtime;
      end
    join
  end

  // first fetch after both resets
  int fetch_cycle = -1;
  logic [63:0] fetch_address = 'x;

  always @(posedge clk) begin
    if (resets_ended && fetch_cycle < 0 && l2_req_valid === 1'b1) begin
      fetch_cycle = clk_cycle;
      fetch_address = l2_req_addr;
    end
  end

  // configuration read back through APB, each with its reset value
  logic [11:0] register_offset[REGISTERS] = '{12'h008, 12'h010, 12'h014, 12'h018, 12'h01C, 12'h020};
  logic [31:0] register_reset[REGISTERS] = '{32'h0000_0005, 32'h0, 32'h0, 32'h0000_07FF, 32'h0, 32'h0};
  string register_name[REGISTERS] = '{"STATUS", "DIR_BASE_LOW", "DIR_BASE_HIGH", "CHECK_ENABLE", "INJECT",
                                      "ERROR_LOG"};
  logic [31:0] register_value[REGISTERS];
  logic register_error[REGISTERS];
  int register_cycle[REGISTERS];

  task automatic apb_read(input logic [11:0] offset, output logic [31:0] data, output logic error,
                          output int done_cycle);
    data = 'x;
    error = 'x;
    done_cycle = -1;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_paddr = offset;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    for (int i = 0; i < APB_LIMIT && done_cycle < 0; i++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        done_cycle = pclk_cycle;
        data = apb_prdata;
        error = apb_pslverr;
      end
    end
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
  endtask

  // run
  int open_cycle = -1;
  int accept_cycle = -1;
  int answer_cycle = -1;
  logic [1:0] answer_status = 'x;
  bit pass;

  initial begin
    wait (rst_n === 1'b1 && presetn === 1'b1);
    resets_ended = 1'b1;
    if (core_first) begin
      core_settle_cycle = clk_cycle + 1;
    end

    // wait for the ports to open
    for (int i = 0; i < OPEN_LIMIT && open_cycle < 0; i++) begin
      @(negedge clk);
      if (itlb_req_ready === 1'b1 || dtlb_req_ready === 1'b1) begin
        open_cycle = clk_cycle;
      end
    end

    // one itlb request
    if (open_cycle >= 0) begin
      @(posedge clk);
      #0.1;
      itlb_req_valid = 1'b1;
      itlb_req_va = 64'h0000_0000_1234_5000;
      itlb_req_id = 4'd5;
      for (int i = 0; i < ANSWER_LIMIT && accept_cycle < 0; i++) begin
        @(posedge clk);
        if (itlb_req_ready === 1'b1) begin
          accept_cycle = clk_cycle;
        end
      end
      #0.1;
      itlb_req_valid = 1'b0;
      itlb_req_va = '0;
      itlb_req_id = '0;
      for (int i = 0; i < ANSWER_LIMIT && answer_cycle < 0; i++) begin
        @(negedge clk);
        if (itlb_rsp_valid === 1'b1) begin
          answer_cycle = clk_cycle;
          answer_status = itlb_rsp_status;
        end
      end
    end

    // configuration reads
    for (int i = 0; i < REGISTERS; i++) begin
      apb_read(register_offset[i], register_value[i], register_error[i], register_cycle[i]);
    end

    repeat (TAIL_CYCLES) @(posedge clk);
    report();
    $finish(0);
  end

  task automatic report();
    string line;
    pass = 1'b1;

    if (!order_known) begin
      $display("unknown power-on order %0s  FAIL", power_on);
      pass = 1'b0;
    end else if ((apb_edges_at_core_release < SETTLE_EDGES) != core_first) begin
      $display("power-on %0s released rst_n after %0d pclk edges of presetn  FAIL", power_on,
               apb_edges_at_core_release);
      pass = 1'b0;
    end else begin
      $display("power-on %0s: rst_n rises at %0.3f ns after %0d pclk edges of presetn, presetn at %0.3f ns  ok",
               power_on, core_release_ns, apb_edges_at_core_release, apb_release_ns);
    end
    $display("core outputs checked from clk cycle %0d, apb outputs from pclk cycle %0d", core_settle_cycle,
             apb_settle_cycle);
    for (int i = 0; i < OUTPUTS; i++) begin
      bit good;
      good = samples[i] > 0 && unknown_samples[i] == 0;
      line = $sformatf("%-15s %0d samples, %0d unknown", output_name(i), samples[i], unknown_samples[i]);
      if (unknown_samples[i] > 0) begin
        line = {line, $sformatf(" (first at %0s cycle %0d, %0.3f ns)", i < CORE_OUTPUTS ? "clk" : "pclk",
                                first_unknown_cycle[i], first_unknown_ns[i])};
      end
      if (gated_ready(i)) begin
        good = good && reset_samples[i] > 0 && reset_violations[i] == 0;
        line = {line, $sformatf(", %0d of %0d reset samples not 0", reset_violations[i], reset_samples[i])};
        if (reset_violations[i] > 0) begin
          line = {line, $sformatf(" (first at cycle %0d)", first_violation_cycle[i])};
        end
      end
      $display("%0s  %0s", line, good ? "ok" : "FAIL");
      pass = pass && good;
    end

    if (open_cycle < 0) begin
      $display("ports did not open within %0d clk cycles  FAIL", OPEN_LIMIT);
      pass = 1'b0;
    end else begin
      $display("ports open at clk cycle %0d  ok", open_cycle);
    end

    // The L2 side answers an all-zero entry, so the walk reads the directory entry of ASID 0 at base 0 and
    // ends in a fault.
    if (answer_cycle < 0) begin
      $display("itlb request not answered  FAIL");
      pass = 1'b0;
    end else if (answer_status !== 2'd1) begin
      $display("itlb request accepted at clk cycle %0d, answered at %0d with status %b, not fault  FAIL",
               accept_cycle, answer_cycle, answer_status);
      pass = 1'b0;
    end else begin
      $display("itlb request accepted at clk cycle %0d, answered at %0d with status %0d  ok", accept_cycle,
               answer_cycle, answer_status);
    end
    if (fetch_cycle < 0 || fetch_address !== 64'd0) begin
      $display("first fetch %h at clk cycle %0d, the directory entry at base 0 is 0  FAIL", fetch_address,
               fetch_cycle);
      pass = 1'b0;
    end else begin
      $display("first fetch %h at clk cycle %0d  ok", fetch_address, fetch_cycle);
    end
    for (int i = 0; i < REGISTERS; i++) begin
      if (register_cycle[i] < 0) begin
        $display("%-13s read not completed within %0d pclk cycles  FAIL", register_name[i], APB_LIMIT);
        pass = 1'b0;
      end else if (register_value[i] !== register_reset[i] || register_error[i] !== 1'b0) begin
        $display("%-13s read %h, pslverr %b, at pclk cycle %0d, reset value %h  FAIL", register_name[i],
                 register_value[i], register_error[i], register_cycle[i], register_reset[i]);
        pass = 1'b0;
      end else begin
        $display("%-13s read %h, pslverr %b, at pclk cycle %0d  ok", register_name[i], register_value[i],
                 register_error[i], register_cycle[i]);
      end
    end

    $display("RESET STATES %0s", pass ? "PASS" : "FAIL");
  endtask

endmodule
