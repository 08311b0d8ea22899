`timescale 1ns/1ps

module pickaxe_tb;
  import pickaxe_tb_pkg::*;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n;
  logic presetn;

  logic        itlb_req_valid;
  logic        itlb_req_ready;
  logic [63:0] itlb_req_va;
  logic [11:0] itlb_req_asid;
  logic [3:0]  itlb_req_id;
  logic        itlb_rsp_valid;
  logic [3:0]  itlb_rsp_id;
  logic [51:0] itlb_rsp_ra;
  logic [6:0]  itlb_rsp_ra_par;
  logic [7:0]  itlb_rsp_attr;
  logic        itlb_rsp_attr_par;
  logic [1:0]  itlb_rsp_status;

  logic        dtlb_req_valid;
  logic        dtlb_req_ready;
  logic [63:0] dtlb_req_va;
  logic [11:0] dtlb_req_asid;
  logic [3:0]  dtlb_req_id;
  logic        dtlb_rsp_valid;
  logic [3:0]  dtlb_rsp_id;
  logic [51:0] dtlb_rsp_ra;
  logic [6:0]  dtlb_rsp_ra_par;
  logic [7:0]  dtlb_rsp_attr;
  logic        dtlb_rsp_attr_par;
  logic [1:0]  dtlb_rsp_status;

  logic        hint_req_valid;
  logic        hint_req_ready;
  logic [51:0] hint_req_vpn;
  logic [7:0]  hint_req_pages;
  logic [11:0] hint_req_asid;
  logic        hint_rsp_valid;
  logic        hint_rsp_ready;
  logic [39:0] hint_rsp_frame;
  logic [5:0]  hint_rsp_frame_par;
  logic [1:0]  hint_rsp_status;

  logic        l2_req_valid;
  logic        l2_req_ready;
  logic [63:0] l2_req_addr;
  logic [7:0]  l2_req_addr_par;
  logic [2:0]  l2_req_id;
  logic        l2_rsp_valid;
  logic [2:0]  l2_rsp_id;
  logic [63:0] l2_rsp_data;
  logic [7:0]  l2_rsp_data_par;
  logic        l2_rsp_err;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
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
    .dtlb_req_valid     (dtlb_req_valid),
    .dtlb_req_ready     (dtlb_req_ready),
    .dtlb_req_va        (dtlb_req_va),
    .dtlb_req_asid      (dtlb_req_asid),
    .dtlb_req_id        (dtlb_req_id),
    .dtlb_rsp_valid     (dtlb_rsp_valid),
    .dtlb_rsp_id        (dtlb_rsp_id),
    .dtlb_rsp_ra        (dtlb_rsp_ra),
    .dtlb_rsp_ra_par    (dtlb_rsp_ra_par),
    .dtlb_rsp_attr      (dtlb_rsp_attr),
    .dtlb_rsp_attr_par  (dtlb_rsp_attr_par),
    .dtlb_rsp_status    (dtlb_rsp_status),
    .hint_req_valid     (hint_req_valid),
    .hint_req_ready     (hint_req_ready),
    .hint_req_vpn       (hint_req_vpn),
    .hint_req_pages     (hint_req_pages),
    .hint_req_asid      (hint_req_asid),
    .hint_rsp_valid     (hint_rsp_valid),
    .hint_rsp_ready     (hint_rsp_ready),
    .hint_rsp_frame     (hint_rsp_frame),
    .hint_rsp_frame_par (hint_rsp_frame_par),
    .hint_rsp_status    (hint_rsp_status),
    .l2_req_valid       (l2_req_valid),
    .l2_req_ready       (l2_req_ready),
    .l2_req_addr        (l2_req_addr),
    .l2_req_addr_par    (l2_req_addr_par),
    .l2_req_id          (l2_req_id),
    .l2_rsp_valid       (l2_rsp_valid),
    .l2_rsp_id          (l2_rsp_id),
    .l2_rsp_data        (l2_rsp_data),
    .l2_rsp_data_par    (l2_rsp_data_par),
    .l2_rsp_err         (l2_rsp_err),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_pwrite         (apb_pwrite),
    .apb_paddr          (apb_paddr),
    .apb_pwdata         (apb_pwdata),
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

  pickaxe_l1_port #(.PORT(0)) u_itlb (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (itlb_req_valid),
    .req_ready    (itlb_req_ready),
    .req_va       (itlb_req_va),
    .req_asid     (itlb_req_asid),
    .req_id       (itlb_req_id),
    .rsp_valid    (itlb_rsp_valid),
    .rsp_id       (itlb_rsp_id),
    .rsp_ra       (itlb_rsp_ra),
    .rsp_ra_par   (itlb_rsp_ra_par),
    .rsp_attr     (itlb_rsp_attr),
    .rsp_attr_par (itlb_rsp_attr_par),
    .rsp_status   (itlb_rsp_status)
  );

  pickaxe_l1_port #(.PORT(1)) u_dtlb (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (dtlb_req_valid),
    .req_ready    (dtlb_req_ready),
    .req_va       (dtlb_req_va),
    .req_asid     (dtlb_req_asid),
    .req_id       (dtlb_req_id),
    .rsp_valid    (dtlb_rsp_valid),
    .rsp_id       (dtlb_rsp_id),
    .rsp_ra       (dtlb_rsp_ra),
    .rsp_ra_par   (dtlb_rsp_ra_par),
    .rsp_attr     (dtlb_rsp_attr),
    .rsp_attr_par (dtlb_rsp_attr_par),
    .rsp_status   (dtlb_rsp_status)
  );

  pickaxe_hint_port u_hint (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (hint_req_valid),
    .req_ready     (hint_req_ready),
    .req_vpn       (hint_req_vpn),
    .req_pages     (hint_req_pages),
    .req_asid      (hint_req_asid),
    .rsp_valid     (hint_rsp_valid),
    .rsp_ready     (hint_rsp_ready),
    .rsp_frame     (hint_rsp_frame),
    .rsp_frame_par (hint_rsp_frame_par),
    .rsp_status    (hint_rsp_status)
  );

  pickaxe_l2_responder u_l2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .req_valid    (l2_req_valid),
    .req_ready    (l2_req_ready),
    .req_addr     (l2_req_addr),
    .req_addr_par (l2_req_addr_par),
    .req_id       (l2_req_id),
    .rsp_valid    (l2_rsp_valid),
    .rsp_id       (l2_rsp_id),
    .rsp_data     (l2_rsp_data),
    .rsp_data_par (l2_rsp_data_par),
    .rsp_err      (l2_rsp_err)
  );

  pickaxe_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // clocks
  real period_ns = 1.111;
  real clk_high_ns;
  real clk_low_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    clk_high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns) clk = 1;
      #(clk_high_ns) clk = 0;
    end
  end

  // pclk starts at an odd offset so the two clocks never line up
  localparam real PCLK_FIRST_RISE_NS = 3.7;
  localparam real PCLK_PERIOD_NS = 10.0;

  initial begin
    #(PCLK_FIRST_RISE_NS);
    forever begin
      pclk = 1;
      #(PCLK_PERIOD_NS / 2.0) pclk = 0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  longint unsigned pcycle = 0;
  longint unsigned watchdog_limit = 60000;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
    end
  end

  always @(posedge pclk) begin
    pcycle <= pcycle + 1;
  end

  // no transfer while a reset is low
  always @(posedge clk or negedge clk) begin
    if (rst_n === 1'b0 && (itlb_req_ready === 1'b1 || dtlb_req_ready === 1'b1 || hint_req_ready === 1'b1)) begin
      fail("a request ready is high while rst_n is low");
    end
  end

  // grants, one port at a time and in the arbiter's order
  int granted_last = -1;
  int grant_expected = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      granted_last = -1;
      grant_expected = -1;
    end else begin
      if (itlb_req_ready && dtlb_req_ready) begin
        fail("itlb_req_ready and dtlb_req_ready high in the same cycle");
      end
      if (itlb_req_ready || dtlb_req_ready) begin
        if (grant_expected >= 0 && int'(dtlb_req_ready) != grant_expected) begin
          fail($sformatf("%s granted, the arbiter order gives the other port", dtlb_req_ready ? "dtlb" : "itlb"));
        end
        granted_last = int'(dtlb_req_ready);
      end
      if (itlb_req_valid != dtlb_req_valid) begin
        grant_expected = int'(dtlb_req_valid);
      end else begin
        grant_expected = (granted_last < 0) ? -1 : 1 - granted_last;
      end
    end
  end

  // each ready is gated by its raw reset pin, so it falls with the pin and not at a later edge
  always @(negedge rst_n) begin
    #0.001;
    if (itlb_req_ready === 1'b1 || dtlb_req_ready === 1'b1 || hint_req_ready === 1'b1) begin
      fail("a request ready still high just after rst_n fell");
    end
  end

  always @(negedge presetn) begin
    #0.001;
    if (apb_pready === 1'b1) begin
      fail("apb_pready still high just after presetn fell");
    end
  end

  always @(posedge pclk or negedge pclk) begin
    if (presetn === 1'b0 && apb_pready === 1'b1) begin
      fail("apb_pready is high while presetn is low");
    end
  end

  always @(negedge rst_n) begin
    resident.delete();
    epoch++;
  end

  // sensor readings on the pm_ port
  logic [9:0] previous_temp;
  logic [7:0] previous_droop;
  logic [9:0] stimulus_temp;
  logic [7:0] stimulus_droop;
  bit pm_seen = 0;
  bit pm_pulsed = 0;
  int pm_pulses = 0;

  always @(posedge pclk) begin
    pm_pulsed <= presetn && pm_valid;
    if (presetn) begin
      if (pm_valid) begin
        if (!((pm_temp == stimulus_temp && pm_droop == stimulus_droop)
              || (pm_temp == previous_temp && pm_droop == previous_droop))) begin
          fail($sformatf("pm_ reading %0d/%0d, sensor set to %0d/%0d", pm_temp, pm_droop, stimulus_temp,
                         stimulus_droop));
        end
        if (pm_pulsed) begin
          fail("pm_valid high for two pclk cycles");
        end
        pm_seen <= 1;
        pm_pulses <= pm_pulses + 1;
      end else if (pm_seen && ($changed(pm_temp) || $changed(pm_droop))) begin
        fail("pm_temp or pm_droop changed between pulses");
      end
    end else begin
      pm_seen <= 0;
    end
  end

  // timing events
  int both_low_run = 0;

  always @(posedge clk) begin
    if (rst_n && events_armed) begin
      if (itlb_req_valid && itlb_req_ready && event_cycle[EVENT_ACCEPT_I] < 0) begin
        event_cycle[EVENT_ACCEPT_I] = longint'(cycle);
      end
      if (dtlb_req_valid && dtlb_req_ready && event_cycle[EVENT_ACCEPT_D] < 0) begin
        event_cycle[EVENT_ACCEPT_D] = longint'(cycle);
      end
      if (hint_req_valid && hint_req_ready && event_cycle[EVENT_HINT] < 0) begin
        event_cycle[EVENT_HINT] = longint'(cycle);
      end
      if (l2_req_valid && l2_req_ready) begin
        l2_request_cycles.push_back(longint'(cycle));
      end

      // one cycle with both grants low is an install slot, three or more a closed block
      if (!itlb_req_ready && !dtlb_req_ready) begin
        both_low_run++;
        if (both_low_run == 3 && event_cycle[EVENT_CLOSE] < 0) begin
          event_cycle[EVENT_CLOSE] = longint'(cycle) - 2;
        end
      end else begin
        if (both_low_run == 1 && event_cycle[EVENT_INSTALL] < 0) begin
          event_cycle[EVENT_INSTALL] = longint'(cycle) - 1;
        end
        if (both_low_run >= 3 && event_cycle[EVENT_CLOSE] >= 0 && event_cycle[EVENT_REOPEN] < 0) begin
          event_cycle[EVENT_REOPEN] = longint'(cycle);
        end
        both_low_run = 0;
      end
    end else begin
      both_low_run = 0;
    end
  end

  // workload window
  bit window_active = 0;
  int window_cycles = 0;
  int window_accepted = 0;
  int window_installs = 0;
  int window_gaps = 0;

  always @(posedge clk) begin
    if (window_active) begin
      window_cycles++;
      if (!(itlb_req_valid && dtlb_req_valid)) begin
        window_gaps++;
      end
      window_accepted += int'(itlb_req_valid && itlb_req_ready) + int'(dtlb_req_valid && dtlb_req_ready);
      if (itlb_req_valid && dtlb_req_valid && !itlb_req_ready && !dtlb_req_ready) begin
        window_installs++;
      end

    end
  end

  // sequencer
  logic [COMMAND_BITS-1:0] commands[COMMAND_LINES];
  logic [MEMORY_BITS-1:0] memory_lines[MEMORY_LINES];
  command_t command;
  int pc = 0;

  // the stream's first reset is its power-on
  bit powered = 0;
  logic [31:0] captured = '0;
  int l2_mark = 0;

  task automatic wait_sync(input int limit);
    int waited = 0;
    while (outstanding != 0 || hints_open != 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests and %0d hints still open after %0d cycles (command %0d)", outstanding,
                       hints_open, waited, pc));
      end
    end
  endtask

  bit apb_busy = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, input bit claimed = 0);
    if (!claimed) begin
      while (apb_busy) begin
        @(posedge pclk);
      end
      apb_busy = 1;
    end
    u_apb.access(write, address, data, read_data, error);
    apb_busy = 0;
  endtask

  task automatic apb_write_command(input command_t c, input bit claimed = 0);
    logic [31:0] read_data;
    bit error;
    bit purge;
    purge = c.a[11:0] == 12'h004 && c.b[0];
    if (purge) begin
      purge_pending = 1;
      resident.delete();
      epoch++;
    end
    apb_access(1, c.a[11:0], c.b[31:0], read_data, error, claimed);
    if (!c.flags[APB_ANY_SLVERR] && error != c.flags[APB_SLVERR]) begin
      fail($sformatf("APB write of offset %h answered pslverr %0d (command %0d)", c.a[11:0], error, pc));
    end
    if (purge) begin
      resident.delete();
      epoch++;
      purge_pending = 0;
    end
  endtask

  function automatic void arm_events(logic [63:0] address);
    for (int i = 0; i < EVENTS; i++) begin
      event_cycle[i] = -1;
    end
    event_address = address;
    l2_request_cycles.delete();
    events_armed = 1;
  endfunction

  function automatic void record_offset(int later, int earlier);
    int offset;
    if (event_cycle[later] < 0 || event_cycle[earlier] < 0) begin
      fail($sformatf("timing event %0d or %0d never happened (command %0d)", later, earlier, pc));
      return;
    end
    offset = int'(event_cycle[later] - event_cycle[earlier]);
    offsets_seen[offset] = 1;
    $display("event %0d at %0d, %0d cycles after event %0d", later, event_cycle[later], offset, earlier);
  endfunction

  // a directed sweep must have placed its trigger in every cycle of the window
  function automatic void check_covered(int low, int high);
    for (int offset = low; offset <= high; offset++) begin
      if (!offsets_seen.exists(offset)) begin
        fail($sformatf("sweep never placed its trigger %0d cycles after its reference (command %0d)", offset, pc));
      end
    end
    offsets_seen.delete();
  endfunction

  function automatic void check_closed_l2(int limit);
    int count = 0;
    if (event_cycle[EVENT_CLOSE] < 0 || event_cycle[EVENT_REOPEN] < 0) begin
      fail($sformatf("no purge closed and reopened the ports (command %0d)", pc));
      return;
    end
    foreach (l2_request_cycles[i]) begin
      if (l2_request_cycles[i] >= event_cycle[EVENT_CLOSE] && l2_request_cycles[i] < event_cycle[EVENT_REOPEN]) begin
        count++;
      end
    end
    if (count > limit) begin
      fail($sformatf("%0d L2 requests while the ports were closed by a purge, at most %0d allowed (command %0d)",
                     count, limit, pc));
    end
  endfunction

  task automatic pulse_reset(input bit core, input bit apb, input logic [63:0] timing);
    fork
      if (core) begin
        #(real'(timing[15:0]) * 0.1);
        rst_n = 0;
        #(real'(timing[31:16]) * 0.1);
        rst_n = 1;
      end
      if (apb) begin
        #(real'(timing[47:32]) * 0.1);
        presetn = 0;
        #(real'(timing[63:48]) * 0.1);
        presetn = 1;
      end
    join
  endtask

  task automatic push_request(input command_t c);
    request_t request;
    request.va = c.a;
    request.asid = c.asid;
    request.id = c.id;
    request.status = c.status;
    request.frame = c.frame;
    request.alternate = c.alternate;
    request.attr = c.attr;
    request.flags = c.flags;
    request.l2_min = int'(c.count);
    request.l2_max = int'(c.limit);
    request.l2_start = l2_requests;
    request.answered = 0;
    request.source = pc;
    if (c.flags[REQUEST_NOT_RESIDENT]) begin
      resident.delete(page_key(c.a, c.asid));
    end
    outstanding++;
    if (c.port == 0) begin
      queue_i.push_back(request);
    end else begin
      queue_d.push_back(request);
    end
  endtask

  task automatic push_hint(input command_t c);
    hint_t hint;
    command_t next;
    hint.vpn = c.a[51:0];
    hint.pages = c.count[7:0];
    hint.asid = c.asid;
    hint.ready_delay = int'(c.limit);
    hint.directed = 1;
    hint.source = pc;
    next = commands[pc + 1];
    while (next.opcode == OP_HINT_RESULT) begin
      hint_expected.push_back('{status: next.status, frame: next.frame});
      pc++;
      next = commands[pc + 1];
    end
    hints_open++;
    hint_queue.push_back(hint);
  endtask

  task automatic random_hints();
    hint_t hint;
    int index;
    while (random_remaining > 0) begin
      repeat ($urandom_range(60, 20)) @(posedge clk);
      if (hints_open == 0 && pool.size() > 0) begin
        index = $urandom_range(pool.size() - 1);
        if (pool[index].status == STATUS_DONE && pool[index].va[63:57] == 0) begin
          hint.vpn = {7'd0, pool[index].va[56:12]};
          hint.pages = 8'($urandom_range(3));
          hint.asid = pool[index].asid;
          hint.ready_delay = -1;
          hint.directed = 0;
          hint.source = pc;
          hints_open++;
          hint_queue.push_back(hint);
        end
      end
    end
  endtask

  task automatic check_pm(input command_t c);
    int waited;
    longint unsigned first;
    if (c.flags[0]) begin
      repeat (int'(c.b)) begin
        @(posedge pclk);
        if (pm_valid) begin
          fail("pm_valid pulsed while the sensor is disabled");
        end
      end
      return;
    end
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
      if (waited > 6000) begin
        fail("no pm_valid pulse");
      end
    end while (!pm_valid);
    if (c.flags[3] && (waited < int'(c.count) || waited > int'(c.limit))) begin
      fail($sformatf("first pm_valid pulse %0d pclk cycles after enable, expected %0d to %0d", waited, c.count,
                     c.limit));
    end
    if (c.flags[1]) begin
      first = pcycle;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
        if (waited > 6000) begin
          fail("no second pm_valid pulse");
        end
      end while (!pm_valid);
      if (!c.flags[2] && pcycle - first != c.b) begin
        fail($sformatf("pm_valid pulses %0d pclk cycles apart, expected %0d", pcycle - first, c.b));
      end
    end else if (!c.flags[3] && (pm_temp != c.count[9:0] || pm_droop != c.limit[7:0])) begin
      fail($sformatf("pm_ reading %0d/%0d, expected %0d/%0d", pm_temp, pm_droop, c.count, c.limit));
    end
  endtask

  task automatic run_workload(input command_t c);
    real rate;
    l2_latency_min = 1;
    l2_latency_max = 2;
    miss_percent = int'(c.count);
    stream_mode = 1;
    repeat (int'(c.b)) @(posedge clk);
    window_cycles = 0;
    window_accepted = 0;
    window_installs = 0;
    window_gaps = 0;
    window_active = 1;
    walk_answers_in_window = 0;
    count_walk_answers = 1;
    repeat (int'(c.a)) @(posedge clk);
    window_active = 0;
    repeat (HIT_LATENCY) @(posedge clk);
    count_walk_answers = 0;
    stream_mode = 0;
    wait_sync(20000);
    if (window_gaps != 0) begin
      fail($sformatf("workload window had %0d cycles without both ports valid", window_gaps));
    end
    // every install slot ends a walk, and every walk answers at least one request late
    if (window_installs > walk_answers_in_window + 2) begin
      fail($sformatf("%0d slots without a grant but only %0d walk answers in the window", window_installs,
                     walk_answers_in_window));
    end
    rate = 100.0 * real'(window_accepted) / real'(window_cycles - window_installs);
    if (window_accepted != window_cycles - window_installs) begin
      fail($sformatf("%0d lookups accepted in %0d cycles less %0d install slots", window_accepted, window_cycles,
                     window_installs));
    end
    if (walk_step_max > 5) begin
      fail($sformatf("a walk step took %0d cycles with l2_req_ready high", walk_step_max));
    end
    $display("workload window %0d cycles, %0d lookups accepted, %0d install slots", window_cycles,
             window_accepted, window_installs);
    $display("FIGURE lookup_rate_pct %0.1f", rate);
    $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
    $display("FIGURE walk_step_cycles %0d", walk_step_max);
  endtask

  // directed cases that the generated streams cannot express, run after the stream of their run
  localparam logic [51:0] DIRECTED_BASE = 52'h0_00D1_EC00_0000;
  localparam logic [11:0] REGISTER_ID = 12'h000;
  localparam logic [11:0] REGISTER_COMMAND = 12'h004;
  localparam logic [11:0] REGISTER_STATUS = 12'h008;
  localparam logic [11:0] REGISTER_DIR_BASE_LOW = 12'h010;
  localparam logic [11:0] REGISTER_DIR_BASE_HIGH = 12'h014;
  localparam logic [11:0] REGISTER_CHECK_ENABLE = 12'h018;
  localparam logic [11:0] REGISTER_INJECT = 12'h01C;
  localparam logic [11:0] REGISTER_ERROR_LOG = 12'h020;
  localparam logic [11:0] REGISTER_ERROR_ADDRESS = 12'h024;
  localparam logic [11:0] REGISTER_CORRECTED_COUNT = 12'h040;
  localparam logic [11:0] REGISTER_UNCORRECTABLE_COUNT = 12'h044;
  localparam logic [11:0] REGISTER_PARITY_COUNT = 12'h048;
  localparam logic [11:0] REGISTER_L2_ERROR_COUNT = 12'h04C;
  localparam logic [11:0] REGISTER_MISMATCH_COUNT = 12'h050;
  localparam logic [11:0] REGISTER_SENSOR_CONTROL = 12'h060;
  localparam int COUNTERS = 5;
  localparam logic [15:0] MISS_FLAGS = 16'((1 << REQUEST_MISS) | (1 << REQUEST_NOT_RESIDENT));

  logic [39:0] next_table;

  // first answer to each id of each port since the record was cleared
  bit watch_answers = 0;
  longint first_cycle[2][16];
  logic [1:0] first_status[2][16];

  always @(posedge clk) begin
    if (watch_answers && rst_n) begin
      if (itlb_rsp_valid && first_cycle[0][itlb_rsp_id] < 0) begin
        first_cycle[0][itlb_rsp_id] = longint'(cycle);
        first_status[0][itlb_rsp_id] = itlb_rsp_status;
      end
      if (dtlb_rsp_valid && first_cycle[1][dtlb_rsp_id] < 0) begin
        first_cycle[1][dtlb_rsp_id] = longint'(cycle);
        first_status[1][dtlb_rsp_id] = dtlb_rsp_status;
      end
    end
  end

  function automatic void clear_answers();
    for (int port = 0; port < 2; port++) begin
      for (int id = 0; id < 16; id++) begin
        first_cycle[port][id] = -1;
      end
    end
  endfunction

  function automatic logic [63:0] directed_va(input int region, input int middle, input logic [7:0] set_index,
                                              input logic [11:0] offset);
    return {7'd0, 27'(region), 10'(middle), set_index, offset};
  endfunction

  // directory, four tables and a leaf, sharing the tables already written; returns the leaf's address
  function automatic logic [63:0] map_page(input logic [11:0] asid, input logic [63:0] va, input logic [39:0] frame,
                                           input logic [7:0] attr, input logic [51:0] base = DIRECTED_BASE);
    logic [63:0] address;
    logic [39:0] origin;
    address = {12'd0, base[51:15], asid, 3'b000};
    if (!memory.exists(address)) begin
      memory[address] = {12'd0, next_table, 11'd0, 1'b1};
      next_table++;
    end
    origin = memory[address][51:12];
    for (int level = 5; level >= 2; level--) begin
      address = {12'd0, origin, va[12 + 9 * (level - 1) +: 9], 3'b000};
      if (!memory.exists(address)) begin
        memory[address] = {12'd0, next_table, 10'd0, 2'b01};
        next_table++;
      end
      origin = memory[address][51:12];
    end
    address = {12'd0, origin, va[20:12], 3'b000};
    memory[address] = {12'd0, frame, 2'd0, attr, 2'b11};
    return address;
  endfunction

  // origin of the level-2 table of a mapped page
  function automatic logic [39:0] level2_origin(input logic [11:0] asid, input logic [63:0] va);
    logic [39:0] origin;
    origin = memory[{12'd0, DIRECTED_BASE[51:15], asid, 3'b000}][51:12];
    for (int level = 5; level >= 3; level--) begin
      origin = memory[{12'd0, origin, va[12 + 9 * (level - 1) +: 9], 3'b000}][51:12];
    end
    return origin;
  endfunction

  task automatic send(input int port, input logic [63:0] va, input logic [11:0] asid, input logic [1:0] status,
                      input logic [39:0] frame, input logic [7:0] attr, input logic [15:0] flags, input int id = -1,
                      input int fetches = -1);
    request_t request;
    request.va = va;
    request.asid = asid;
    request.id = (id >= 0) ? 4'(id) : 4'd0;
    request.status = status;
    request.frame = frame;
    request.alternate = frame;
    request.attr = attr;
    request.flags = flags | ((id >= 0) ? 16'(1 << REQUEST_USE_ID) : 16'd0)
                    | ((fetches >= 0) ? 16'(1 << REQUEST_CHECK_L2) : 16'd0);
    request.l2_min = (fetches >= 0) ? fetches : 0;
    request.l2_max = (fetches >= 0) ? fetches : 0;
    request.l2_start = l2_requests;
    request.answered = 0;
    request.source = pc;
    outstanding++;
    if (port == 0) begin
      queue_i.push_back(request);
    end else begin
      queue_d.push_back(request);
    end
  endtask

  task automatic write_register(input logic [11:0] offset, input logic [31:0] data, input bit claimed = 0);
    command_t write;
    write = '0;
    write.a = 64'(offset);
    write.b = 64'(data);
    apb_write_command(write, claimed);
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] value, input string what);
    logic [31:0] read_data;
    bit error;
    apb_access(0, offset, 32'd0, read_data, error);
    if (error || read_data != value) begin
      fail($sformatf("%s: offset %h reads %h, the specification gives %h", what, offset, read_data, value));
    end
  endtask

  task automatic wait_open();
    logic [31:0] read_data;
    bit error;
    int tries = 0;
    do begin
      apb_access(0, REGISTER_STATUS, 32'd0, read_data, error);
      tries++;
      if (tries > 400) begin
        fail($sformatf("STATUS still %h, the block never opened", read_data));
        return;
      end
    end while (read_data[2:0] != 3'b101);
  endtask

  task automatic wait_outstanding(input int count, input int limit);
    int waited = 0;
    while (outstanding > count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests still open after %0d cycles, %0d expected", outstanding, waited, count));
        return;
      end
    end
  endtask

  // The core reset reloads the base and the enables from the APB copy and clears the log, the counters and any
  // injection that the stream left armed.
  task automatic directed_setup(input logic [31:0] enables);
    wait_sync(20000);
    watchdog_limit = cycle + 40000;
    memory.delete();
    continues.delete();
    hold_latency.delete();
    corrupt_lanes.delete();
    l2_latency_min = 1;
    l2_latency_max = 2;
    l2_random_ready = 0;
    l2_random_corrupt = 0;
    corrupt_count = 0;
    errors_allowed = 0;
    next_table = 40'h0E_7AB0_0000;
    write_register(REGISTER_DIR_BASE_LOW, DIRECTED_BASE[31:0]);
    write_register(REGISTER_DIR_BASE_HIGH, {12'd0, DIRECTED_BASE[51:32]});
    write_register(REGISTER_CHECK_ENABLE, enables);
    pulse_reset(1, 0, 64'(400) << 16);
    wait_open();
  endtask

  // Ways 0 and 1 of set 3C hold double-bit errors and the last install wrote way 0 of set 3D. Page P misses in
  // set 3C with walk slots 0 to 4 busy, so its walk takes slot 5 with both ways marked uncorrectable, and the I
  // port joins it. A join changes no mark, so P must replace way 0 and leave B's word uncorrectable in way 1.
  task automatic directed_join_marks();
    logic [11:0] asid;
    logic [63:0] va_a;
    logic [63:0] va_b;
    logic [63:0] va_c;
    logic [63:0] va_p;
    logic [63:0] va_h[5];
    logic [63:0] leaf_b;
    logic [63:0] leaf_p;
    logic [63:0] leaf_h[5];
    logic [39:0] frame_h[5];

    $display("directed case join_marks");
    directed_setup(32'h7FF);
    asid = 12'h2A5;
    va_a = directed_va(5, 1, 8'h3C, 12'h010);
    va_b = directed_va(5, 2, 8'h3C, 12'h020);
    va_c = directed_va(5, 3, 8'h3D, 12'h030);
    va_p = directed_va(5, 4, 8'h3C, 12'h040);
    void'(map_page(asid, va_a, 40'h51_2345_6789, 8'h1B));
    leaf_b = map_page(asid, va_b, 40'h62_3456_789A, 8'h2C);
    void'(map_page(asid, va_c, 40'h73_4567_89AB, 8'h3D));
    leaf_p = map_page(asid, va_p, 40'h84_5678_9ABC, 8'h4E);
    for (int i = 0; i < 5; i++) begin
      va_h[i] = directed_va(6, 1 + i, 8'h50 + 8'(i), 12'h050);
      frame_h[i] = 40'h95_0000_0000 + 40'(i << 12);
      leaf_h[i] = map_page(asid, va_h[i], frame_h[i], 8'h5F);
    end

    // A and B walk together into the empty set, each install armed with TLB_DOUBLE
    write_register(REGISTER_INJECT, 32'(1 << 1));
    hold_latency[leaf_b] = 400;
    send(1, va_a, asid, STATUS_DONE, 40'h51_2345_6789, 8'h1B, MISS_FLAGS);
    send(0, va_b, asid, STATUS_DONE, 40'h62_3456_789A, 8'h2C, MISS_FLAGS);
    wait_outstanding(1, 2000);
    expect_register(REGISTER_INJECT, 32'd0, "TLB_DOUBLE still armed after the install of A");
    write_register(REGISTER_INJECT, 32'(1 << 1));
    wait_sync(2000);
    expect_register(REGISTER_INJECT, 32'd0, "TLB_DOUBLE still armed after the install of B");

    // C into way 0 of its empty set, the last install before P
    send(1, va_c, asid, STATUS_DONE, 40'h73_4567_89AB, 8'h3D, MISS_FLAGS);
    wait_sync(2000);

    // walk slots 0 to 4 held at their leaves
    for (int i = 0; i < 5; i++) begin
      hold_latency[leaf_h[i]] = 700;
      send(0, va_h[i], asid, STATUS_DONE, frame_h[i], 8'h5F, MISS_FLAGS);
    end
    repeat (30) @(posedge clk);

    // P allocates slot 5 from the D port and the I port joins
    hold_latency[leaf_p] = 200;
    clear_answers();
    watch_answers = 1;
    send(1, va_p, asid, STATUS_DONE, 40'h84_5678_9ABC, 8'h4E, MISS_FLAGS, 9);
    repeat (12) @(posedge clk);
    send(0, va_p, asid, STATUS_DONE, 40'h84_5678_9ABC, 8'h4E, MISS_FLAGS, 9);
    wait_sync(3000);
    watch_answers = 0;
    if (!fetch_slot.exists(leaf_p) || fetch_slot[leaf_p] != 5) begin
      fail("the leaf of P was not fetched by walk slot 5");
    end
    if (first_cycle[0][9] < 0 || first_cycle[0][9] != first_cycle[1][9]) begin
      fail($sformatf("P answered on the I port in cycle %0d and on the D port in cycle %0d, one completion answers both",
                     first_cycle[0][9], first_cycle[1][9]));
    end

    // a hit on P reports way 1 of set 3C as the lowest uncorrectable way
    write_register(REGISTER_ERROR_LOG, 32'd0);
    write_register(REGISTER_UNCORRECTABLE_COUNT, 32'd0);
    send(1, va_p, asid, STATUS_DONE, 40'h84_5678_9ABC, 8'h4E, 16'(1 << REQUEST_HIT));
    wait_sync(200);
    expect_register(REGISTER_ERROR_LOG, 32'h8201_003C, "log after a hit on P beside B's uncorrectable way");
    expect_register(REGISTER_UNCORRECTABLE_COUNT, 32'd1, "uncorrectable count after a hit on P");
    expect_register(REGISTER_ERROR_ADDRESS, va_p[43:12], "error address after a hit on P");
  endtask

  // Way w of set C0 + 2w + parity(w) takes the target page after w fillers, so eight ways hold one data codeword, the
  // sets having even parity. The errors run names that codeword, and the walk-cache data word of region 13, to the
  // array models, which invert bit 0 of it at an array's first read and the next bit at each later read. Sixty-four
  // hits on each way and sixty-four walk-cache hits thus correct every position once.
  // Attribute bit 6 and origin bit 39 fall in data bits that tag words hold at zero, so no tag word matches.
  task automatic directed_corrected_data();
    localparam int READS = 64;
    localparam logic [39:0] TARGET_FRAME = 40'hB7_1C4E_96D3;
    localparam logic [7:0] TARGET_ATTR = 8'h5A;
    localparam logic [15:0] HIT_FLAGS = 16'(1 << REQUEST_HIT);
    logic [11:0] asid;
    logic [7:0] set_index[8];
    logic [63:0] va_target[8];
    logic [63:0] va;
    logic [39:0] frame;
    logic [63:0] va_walk[READS + 1];
    logic [63:0] leaf_walk[READS + 1];
    logic [39:0] origin;
    logic [6:0] index;
    logic [63:0] codeword;
    logic [63:0] given;
    int slot;

    $display("directed case corrected_data");
    directed_setup(32'h7FF);
    asid = 12'h1E9;
    for (int w = 0; w < 8; w++) begin
      set_index[w] = 8'hC0 | 8'(w << 1) | 8'(^3'(w));
      va_target[w] = directed_va(12, 1, set_index[w], 12'h5A4);
    end
    codeword = secded_encode(tlb_data_word(TARGET_FRAME, TARGET_ATTR, set_index[0]));
    if (!$value$plusargs("fakeram_256x64_upset=%h", given) || given != codeword) begin
      fail($sformatf("the errors run needs +fakeram_256x64_upset=%h, the codeword of the target data word", codeword));
      return;
    end

    // w fillers, then the target into way w
    for (int w = 0; w < 8; w++) begin
      for (int i = 0; i < w; i++) begin
        va = directed_va(12, 2 + i, set_index[w], 12'h100);
        frame = 40'h3C_0000_0000 | 40'(w << 8) | 40'(i);
        void'(map_page(asid, va, frame, TARGET_ATTR));
        send(i % 2, va, asid, STATUS_DONE, frame, TARGET_ATTR, MISS_FLAGS);
        wait_sync(2000);
      end
      void'(map_page(asid, va_target[w], TARGET_FRAME, TARGET_ATTR));
      send(1, va_target[w], asid, STATUS_DONE, TARGET_FRAME, TARGET_ATTR, MISS_FLAGS);
      wait_sync(2000);
    end

    // 64 hits on each way, the first one logged
    for (int w = 0; w < 8; w++) begin
      write_register(REGISTER_ERROR_LOG, 32'd0);
      write_register(REGISTER_CORRECTED_COUNT, 32'd0);
      send(w % 2, va_target[w], asid, STATUS_DONE, TARGET_FRAME, TARGET_ATTR, HIT_FLAGS);
      wait_sync(200);
      expect_register(REGISTER_ERROR_LOG, 32'h8100_0000 | 32'(w << 16) | 32'(set_index[w]),
                      $sformatf("log after the first corrected hit on way %0d", w));
      expect_register(REGISTER_ERROR_ADDRESS, va_target[w][43:12],
                      $sformatf("error address after the first corrected hit on way %0d", w));
      expect_register(REGISTER_CORRECTED_COUNT, 32'd1, $sformatf("corrected count after one hit on way %0d", w));
      for (int i = 1; i < READS; i++) begin
        send(w % 2, va_target[w], asid, STATUS_DONE, TARGET_FRAME, TARGET_ATTR, HIT_FLAGS);
      end
      wait_sync(2000);
      expect_register(REGISTER_ERROR_LOG, 32'hC100_0000 | 32'(w << 16) | 32'(set_index[w]),
                      $sformatf("log after %0d corrected hits on way %0d", READS, w));
      expect_register(REGISTER_CORRECTED_COUNT, 32'(READS),
                      $sformatf("corrected count after %0d hits on way %0d", READS, w));
    end

    // walk cache: the first walk of a region fills its entry, the next 64 read it
    asid = 12'h3B6;
    next_table = 40'h9C_3E50_0000;
    for (int k = 0; k <= READS; k++) begin
      va_walk[k] = directed_va(13, 2, 8'(k), 12'h0C8);
      leaf_walk[k] = map_page(asid, va_walk[k], 40'h6D_0000_0000 | 40'(k), 8'h33);
    end
    origin = level2_origin(asid, va_walk[0]);
    index = va_walk[0][36:30] ^ asid[6:0];
    codeword = secded_encode(walk_cache_data_word(origin, index));
    if (!$value$plusargs("fakeram7_128x64_upset=%h", given) || given != codeword) begin
      fail($sformatf("the errors run needs +fakeram7_128x64_upset=%h, the codeword of the walk-cache data word",
                     codeword));
      return;
    end
    send(1, va_walk[0], asid, STATUS_DONE, 40'h6D_0000_0000, 8'h33, MISS_FLAGS, -1, 6);
    wait_sync(2000);

    // each later walk goes on at level 2 and fetches two entries
    write_register(REGISTER_ERROR_LOG, 32'd0);
    write_register(REGISTER_CORRECTED_COUNT, 32'd0);
    for (int k = 1; k <= READS; k++) begin
      send(k % 2, va_walk[k], asid, STATUS_DONE, 40'h6D_0000_0000 | 40'(k), 8'h33, MISS_FLAGS, -1, 2);
      wait_sync(2000);
      if (k == 1) begin
        if (!fetch_slot.exists(leaf_walk[1])) begin
          fail("the leaf of the first walk-cache hit was never fetched");
          return;
        end
        slot = fetch_slot[leaf_walk[1]];
        expect_register(REGISTER_ERROR_LOG, 32'h8C00_0000 | 32'(slot << 16) | 32'(index),
                        "log after the first corrected walk-cache hit");
        expect_register(REGISTER_ERROR_ADDRESS, va_walk[1][43:12],
                        "error address after the first corrected walk-cache hit");
        expect_register(REGISTER_CORRECTED_COUNT, 32'd1, "corrected count after one walk-cache hit");
      end
    end
    expect_register(REGISTER_ERROR_LOG, 32'hCC00_0000 | 32'(slot << 16) | 32'(index),
                    $sformatf("log after %0d corrected walk-cache hits", READS));
    expect_register(REGISTER_CORRECTED_COUNT, 32'(READS),
                    $sformatf("corrected count after %0d walk-cache hits", READS));

    // nothing else counted
    expect_register(REGISTER_UNCORRECTABLE_COUNT, 32'd0, "uncorrectable count after the corrected data words");
    expect_register(REGISTER_PARITY_COUNT, 32'd0, "parity count after the corrected data words");
    expect_register(REGISTER_L2_ERROR_COUNT, 32'd0, "L2 error count after the corrected data words");
    expect_register(REGISTER_MISMATCH_COUNT, 32'd0, "mismatch count after the corrected data words");
  endtask

  // Six D-port walks end together and are installed one at a time, and a purge is started a further pclk cycle
  // later in each trial. Their leaves carry a wrong data parity bit 2, the lane of frame bits 11 to 4, with
  // CHECK_L2_PARITY off. A walk busy at the acceptance is purged, so a first answer after the ports reopen must be
  // retry, even for a walk that had ended done with its frame before the acceptance and waited for the install unit.
  task automatic directed_purged_completion();
    localparam int PAGES = 6;
    localparam int TRIALS = 10;
    logic [11:0] asid;
    logic [63:0] va[PAGES];
    logic [63:0] leaf[PAGES];
    int waited_done = 0;

    $display("directed case purged_completion");
    directed_setup(32'h7FF & ~32'(1 << 6));
    asid = 12'h1C7;
    for (int i = 0; i < PAGES; i++) begin
      va[i] = directed_va(9, 1 + i, 8'h20 + 8'(i), 12'h0A8);
      leaf[i] = map_page(asid, va[i], 40'hA6_0000_0F00 + 40'(i << 16), 8'h6A);
      corrupt_lanes[leaf[i]] = 8'h04;
    end

    for (int trial = 0; trial < TRIALS; trial++) begin
      automatic int delay = trial;

      // an empty TLB and walk cache
      write_register(REGISTER_COMMAND, 32'd1);
      wait_open();
      response_cycle.delete();
      clear_answers();
      arm_events('1);
      watch_answers = 1;

      for (int i = 0; i < PAGES; i++) begin
        send(1, va[i], asid, STATUS_ERROR, '0, '0, MISS_FLAGS, i);
      end
      while (apb_busy) begin
        @(posedge pclk);
      end
      apb_busy = 1;
      @(posedge pclk);
      fork
        begin
          repeat (delay) @(posedge pclk);
          write_register(REGISTER_COMMAND, 32'd1, 1);
        end
      join_none
      wait_sync(4000);
      while (apb_busy) begin
        @(posedge clk);
      end
      wait_open();
      watch_answers = 0;

      if (event_cycle[EVENT_CLOSE] < 0 || event_cycle[EVENT_REOPEN] < 0) begin
        fail($sformatf("purge of trial %0d never closed and reopened the ports", trial));
        continue;
      end
      for (int i = 0; i < PAGES; i++) begin
        if (first_cycle[1][i] > event_cycle[EVENT_REOPEN]) begin
          if (first_status[1][i] != STATUS_RETRY) begin
            fail($sformatf("trial %0d: dtlb id %0d va %h first answered status %0d after the ports reopened", trial, i,
                           va[i], first_status[1][i]));
          end else if (response_cycle.exists(leaf[i]) && response_cycle[leaf[i]] + 8 <= event_cycle[EVENT_CLOSE]) begin
            waited_done++;
          end
        end
      end
      $display("trial %0d: ports closed at %0d, reopened at %0d, %0d walks ended done before the purge so far", trial,
               event_cycle[EVENT_CLOSE], event_cycle[EVENT_REOPEN], waited_done);
    end
    events_armed = 0;

    if (waited_done == 0) begin
      fail("no walk ended before the purge and completed after the ports reopened");
    end
  endtask

  task automatic clear_walk_errors();
    write_register(REGISTER_ERROR_LOG, 32'd0);
    write_register(REGISTER_L2_ERROR_COUNT, 32'd0);
    write_register(REGISTER_MISMATCH_COUNT, 32'd0);
  endtask

  task automatic expect_no_walk_errors(input string what);
    expect_register(REGISTER_MISMATCH_COUNT, 32'd0, what);
    expect_register(REGISTER_L2_ERROR_COUNT, 32'd0, what);
    expect_register(REGISTER_ERROR_LOG, 32'd0, what);
  endtask

  localparam logic [11:0] STRAY_ASID = 12'h3D1;
  localparam logic [63:0] STRAY_LEAF = {12'd0, 40'h7E_31C5_A002, 2'd0, 8'hA5, 2'b11};

  // One walk of a new region, with a stray response placed offset cycles after its directory entry's response in
  // cycle r, for its own walk slot or for slot. Gives the cycles, counted from r, in which its level-5 fetch was first
  // offered and taken. That fetch is answered 8 cycles after its take, so a fetch sent again for a stray meets it
  // outstanding.
  task automatic stray_walk(input int trial, input int offset, input int held, input bit wrong_parity,
                            output int offered, output int taken, input int slot = -1);
    logic [63:0] va;
    logic [63:0] directory;
    logic [63:0] level5;
    logic [39:0] frame;
    string what;

    offered = -1;
    taken = -1;
    va = directed_va(20 + trial, 3, 8'(8'h90 + trial), 12'h2C8);
    frame = 40'h5B_2C3D_0000 | 40'(trial);
    void'(map_page(STRAY_ASID, va, frame, 8'h4D));
    directory = {12'd0, DIRECTED_BASE[51:15], STRAY_ASID, 3'b000};
    level5 = {12'd0, memory[directory][51:12], va[56:48], 3'b000};
    if (offset == 0) begin
      what = $sformatf("stray trial %0d without a stray", trial);
    end else if (slot >= 0) begin
      what = $sformatf("stray trial %0d in cycle r + %0d for walk slot %0d", trial, offset, slot);
    end else if (wrong_parity) begin
      what = $sformatf("stray trial %0d in cycle r + %0d with wrong parity", trial, offset);
    end else begin
      what = $sformatf("stray trial %0d in cycle r + %0d with good parity", trial, offset);
    end
    clear_walk_errors();
    offer_cycle.delete();
    take_cycle.delete();
    $display("%s, l2_req_ready low for %0d cycles", what, held);

    stray_reference = -1;
    stray_driven = -1;
    stray_offset = offset;
    stray_slot = slot;
    stray_data = STRAY_LEAF;
    stray_wrong_parity = wrong_parity;
    ready_low_cycles = held;
    hold_latency[level5] = 8;
    stray_trigger = directory;
    send(trial % 2, va, STRAY_ASID, STATUS_DONE, frame, 8'h4D, MISS_FLAGS, -1, 6);
    wait_sync(2000);
    stray_trigger = '1;

    if (stray_reference < 0 || !offer_cycle.exists(level5) || !take_cycle.exists(level5)) begin
      fail($sformatf("%s: no directory response or no level-5 fetch seen", what));
      return;
    end
    offered = int'(offer_cycle[level5] - stray_reference);
    taken = int'(take_cycle[level5] - stray_reference);
    if (offset > 0 && stray_driven != stray_reference + longint'(offset)) begin
      fail($sformatf("%s: the stray was not on l2_rsp in that cycle", what));
    end
    expect_no_walk_errors(what);
  endtask

  // L2 responses that no taken fetch explains are ignored. A first walk, in walk slot 0, shows its level-5 fetch
  // offered in cycle r + F. Strays in r + 1 to r + F - 1 come before that fetch is offered, and with l2_req_ready
  // low from r + 1 to r + F + 6, strays in r + F to r + F + 6 meet it offered and not taken. Strays for the other
  // walk slots follow the take of that fetch, and responses with ids of no walk slot and random data come while
  // the block is idle.
  task automatic directed_stray_responses();
    localparam int HELD = 6;
    int trial = 0;
    int first_offer;
    int first_take;
    int offered;
    int taken;
    int slots;
    logic [31:0] read_data;
    bit error;

    $display("directed case stray_responses");
    directed_setup(32'h7FF);
    l2_latency_min = 2;
    l2_latency_max = 2;

    stray_walk(trial++, 0, 0, 0, first_offer, first_take);
    $display("level-5 fetch offered in cycle r + %0d and taken in r + %0d", first_offer, first_take);
    if (first_offer < 2) begin
      fail($sformatf("the level-5 fetch was offered in cycle r + %0d, leaving no cycle for a stray before it",
                     first_offer));
      return;
    end

    // before the fetch is offered
    for (int offset = 1; offset < first_offer; offset++) begin
      for (int wrong = 0; wrong < 2; wrong++) begin
        stray_walk(trial++, offset, 0, wrong, offered, taken);
        if (offset >= offered) begin
          fail($sformatf("stray in r + %0d not before the level-5 fetch, offered in r + %0d", offset, offered));
        end
      end
    end

    // while the fetch is offered and not taken
    for (int offset = first_offer; offset <= first_offer + HELD; offset++) begin
      for (int wrong = 0; wrong < 2; wrong++) begin
        stray_walk(trial++, offset, first_offer + HELD, wrong, offered, taken);
        if (offset < offered || offset >= taken) begin
          fail($sformatf("stray in r + %0d not while the level-5 fetch waits, offered in r + %0d and taken in r + %0d",
                         offset, offered, taken));
        end
      end
    end

    // idle walk slots, in the cycle after slot 0's fetch is taken
    apb_access(0, REGISTER_ID, 32'd0, read_data, error);
    slots = int'(read_data[3:0]);
    for (int slot = 1; slot < slots; slot++) begin
      stray_walk(trial++, first_take + 1, 0, 0, offered, taken, slot);
      if (taken != first_take) begin
        fail($sformatf("level-5 fetch taken in r + %0d, the first walk's in r + %0d", taken, first_take));
      end
    end

    // ids of no walk slot
    clear_walk_errors();
    for (int id = slots; id < 8; id++) begin
      repeat (4) begin
        spurious_data = {$urandom, $urandom};
        spurious_id = id;
        while (spurious_id >= 0) begin
          @(posedge clk);
        end
        repeat (3) @(posedge clk);
      end
    end
    expect_no_walk_errors("responses with ids of no walk slot");
    stray_walk(trial++, 0, 0, 0, offered, taken);
  endtask

  // I-port hits, by the cycle of their acceptance
  bit watch_hits = 0;
  longint hit_accepted[$];
  longint accepted_i[16];

  // With no hint in progress hint_req_ready is high exactly while the block is open. Unlike the L1 grants it stays
  // high in an install slot, which can come just before a purge's close and would hide the close's cycle.
  longint hint_closed = -1;
  int lookup_gaps = 0;

  always @(posedge clk) begin
    if (watch_hits && rst_n) begin
      if (!hint_req_ready && hint_closed < 0) begin
        hint_closed = longint'(cycle);
      end
      if (event_cycle[EVENT_ACCEPT_D] >= 0 && hint_closed < 0 && !itlb_req_valid) begin
        lookup_gaps++;
      end
      if (itlb_rsp_valid && itlb_rsp_status == STATUS_DONE
          && longint'(cycle) - accepted_i[itlb_rsp_id] == HIT_LATENCY) begin
        hit_accepted.push_back(accepted_i[itlb_rsp_id]);
      end
      if (itlb_req_valid && itlb_req_ready) begin
        accepted_i[itlb_req_id] = longint'(cycle);
      end
    end
  end

  localparam logic [11:0] PURGE_SWEEP_ASID = 12'h2F4;
  localparam logic [39:0] PURGE_SWEEP_FRAME = 40'hC3_5A69_0E00;
  int sweep_done = 0;
  int sweep_retry = 0;

  // A D-port miss of a page of a new region walks while the I port looks the page up in every cycle, and a purge
  // starts a fixed number of pclk edges after the miss. The leaf's latency places the walk's end against the purge.
  // Gives the cycle of the block's close counted from the leaf response, and counts the walk's answer.
  task automatic purge_sweep_trial(input int trial, input int hold, output bit measured, output int offset);
    localparam int LOOKUPS = 12;
    localparam int PURGE_DELAY = 5;
    logic [63:0] va;
    logic [63:0] leaf;
    logic [39:0] frame;
    bit hit_before_reopen;
    longint hit_cycle;
    bit answered_retry;

    measured = 0;
    offset = 0;
    va = directed_va(31 + trial, 5, 8'h6B, 12'h1F0);
    frame = PURGE_SWEEP_FRAME | 40'(trial);
    leaf = map_page(PURGE_SWEEP_ASID, va, frame, 8'h72);
    clear_answers();
    hit_accepted.delete();
    hint_closed = -1;
    lookup_gaps = 0;
    arm_events(leaf);
    watch_answers = 1;
    watch_hits = 1;
    hold_latency[leaf] = hold;

    while (apb_busy) begin
      @(posedge pclk);
    end
    apb_busy = 1;
    @(posedge pclk);
    send(1, va | 64'h0A8, PURGE_SWEEP_ASID, STATUS_DONE, frame, 8'h72, 16'd0, 0);
    for (int i = 0; i < LOOKUPS; i++) begin
      send(0, va | 64'(i << 4), PURGE_SWEEP_ASID, STATUS_DONE, frame, 8'h72, 16'd0);
    end
    fork
      begin
        repeat (PURGE_DELAY) @(posedge pclk);
        write_register(REGISTER_COMMAND, 32'd1, 1);
      end
    join_none
    wait_sync(4000);
    while (apb_busy) begin
      @(posedge clk);
    end
    wait_open();
    watch_answers = 0;
    watch_hits = 0;
    hold_latency.delete(leaf);

    if (hint_closed < 0 || event_cycle[EVENT_REOPEN] < 0 || event_cycle[EVENT_RESPONSE] < 0
        || first_cycle[1][0] < 0) begin
      fail($sformatf("purge trial %0d: no close and reopen of the block, no leaf response or no answer", trial));
      return;
    end
    if (lookup_gaps != 0) begin
      fail($sformatf("purge trial %0d: the I port left %0d cycles without a lookup before the block closed", trial,
                     lookup_gaps));
    end
    hit_before_reopen = 0;
    foreach (hit_accepted[i]) begin
      if (hit_accepted[i] < event_cycle[EVENT_REOPEN] && !hit_before_reopen) begin
        hit_before_reopen = 1;
        hit_cycle = hit_accepted[i];
      end
    end
    measured = 1;
    offset = int'(hint_closed - event_cycle[EVENT_RESPONSE]);
    offsets_seen[offset] = 1;
    answered_retry = first_status[1][0] == STATUS_RETRY;
    if (answered_retry) begin
      sweep_retry++;
    end else begin
      sweep_done++;
    end
    $display("purge trial %0d: leaf latency %0d, block closed %0d cycles after the leaf response, walk answered %0s%0s",
             trial, hold, offset, answered_retry ? "retry" : "done",
             hit_before_reopen ? $sformatf(", a lookup accepted in cycle %0d hit", hit_cycle) : "");
    if (answered_retry && hit_before_reopen) begin
      fail($sformatf("purge trial %0d: the walk of va %h answered retry in cycle %0d, and a lookup accepted in cycle %0d hit the page",
                     trial, va, first_cycle[1][0], hit_cycle));
    end
  endtask

  // A completion that entered the pipeline before a purge's acceptance writes and answers done, and one that entered
  // after it writes nothing and answers retry. A walk answered retry must therefore leave no lookup accepted before
  // the block reopens that hits its page. The block closes one cycle after the acceptance, and the sweep places the
  // close at every cycle from the walk's leaf response to its answer, as a walk without a purge gives them, and one
  // cycle either side.
  task automatic directed_purged_install();
    logic [63:0] va;
    logic [63:0] leaf;
    int completion;
    int trial = 0;
    int base;
    int hold;
    bit measured;
    int offset;

    $display("directed case purged_install");
    directed_setup(32'h7FF);
    l2_latency_min = 2;
    l2_latency_max = 2;

    va = directed_va(30, 5, 8'h6B, 12'h1F0);
    leaf = map_page(PURGE_SWEEP_ASID, va, PURGE_SWEEP_FRAME, 8'h72);
    response_cycle.delete();
    clear_answers();
    watch_answers = 1;
    send(1, va, PURGE_SWEEP_ASID, STATUS_DONE, PURGE_SWEEP_FRAME, 8'h72, MISS_FLAGS, 0, 6);
    wait_sync(2000);
    watch_answers = 0;
    if (!response_cycle.exists(leaf) || first_cycle[1][0] < 0) begin
      fail("the walk of the purge sweep gave no leaf response or no answer");
      return;
    end
    completion = int'(first_cycle[1][0] - response_cycle[leaf]);
    $display("walk answered %0d cycles after its leaf response", completion);

    // The close moves a cycle earlier against the leaf response for each cycle of leaf latency, so their sum is
    // nearly constant. It drifts by a cycle now and then, as clk and pclk slide against each other, so each trial
    // measures it again and a missed target is tried up to three more times.
    offsets_seen.delete();
    sweep_done = 0;
    sweep_retry = 0;
    hold = 2;
    purge_sweep_trial(trial++, hold, measured, offset);
    base = offset + hold;
    for (int target = -1; measured && target <= completion + 1; target++) begin
      for (int attempt = 0; measured && attempt < 4 && !offsets_seen.exists(target); attempt++) begin
        hold = base - target;
        if (hold < 1) begin
          fail($sformatf("the purge comes too early to close the block %0d cycles after the leaf response", target));
          return;
        end
        purge_sweep_trial(trial++, hold, measured, offset);
        base = offset + hold;
      end
    end
    events_armed = 0;

    check_covered(-1, completion + 1);
    if (sweep_done == 0 || sweep_retry == 0) begin
      fail($sformatf("the purge sweep's walks answered done %0d times and retry %0d times, never crossing the completion",
                     sweep_done, sweep_retry));
    end
  endtask

  // walks ended and not yet answered, by their leaf's address
  bit watch_ends = 0;
  int end_bound = 0;
  int end_wait_max = 0;
  int traffic_gaps = 0;
  bit traffic_started = 0;
  logic [63:0] page_of_leaf[logic [63:0]];
  logic [63:0] leaf_of_page[logic [56:0]];
  longint ended_at[logic [63:0]];
  int ended_slot[logic [63:0]];
  bit overdue[logic [63:0]];
  logic [63:0] fetch_address[8];
  logic [63:0] request_leaf[2][16];

  function automatic void walk_answered(input int port, input logic [3:0] id);
    logic [63:0] leaf;
    int waited;
    leaf = request_leaf[port][id];
    if (ended_at.exists(leaf)) begin
      waited = int'(longint'(cycle) - ended_at[leaf]);
      if (waited > end_wait_max) begin
        end_wait_max = waited;
      end
      if (waited > end_bound && !overdue.exists(leaf)) begin
        fail($sformatf("walk of va %h in walk slot %0d answered %0d cycles after its leaf response, at most %0d allowed",
                       page_of_leaf[leaf], ended_slot[leaf], waited, end_bound));
      end
      ended_at.delete(leaf);
    end
  endfunction

  always @(posedge clk) begin
    if (watch_ends && rst_n) begin
      if (itlb_rsp_valid) begin
        walk_answered(0, itlb_rsp_id);
      end
      if (dtlb_rsp_valid) begin
        walk_answered(1, dtlb_rsp_id);
      end
      if (itlb_req_valid && itlb_req_ready) begin
        request_leaf[0][itlb_req_id] = leaf_of_page[page_key(itlb_req_va, itlb_req_asid)];
      end
      if (dtlb_req_valid && dtlb_req_ready) begin
        request_leaf[1][dtlb_req_id] = leaf_of_page[page_key(dtlb_req_va, dtlb_req_asid)];
      end
      if (l2_rsp_valid && page_of_leaf.exists(fetch_address[l2_rsp_id])) begin
        ended_at[fetch_address[l2_rsp_id]] = longint'(cycle);
        ended_slot[fetch_address[l2_rsp_id]] = int'(l2_rsp_id);
      end
      if (l2_req_valid && l2_req_ready) begin
        fetch_address[l2_req_id] = l2_req_addr;
      end
      foreach (ended_at[leaf]) begin
        if (longint'(cycle) - ended_at[leaf] > longint'(end_bound) && !overdue.exists(leaf)) begin
          fail($sformatf("walk of va %h in walk slot %0d still unanswered %0d cycles after its leaf response, at most %0d allowed",
                         page_of_leaf[leaf], ended_slot[leaf], longint'(cycle) - ended_at[leaf], end_bound));
          overdue[leaf] = 1;
        end
      end
      if (itlb_req_valid && dtlb_req_valid) begin
        traffic_started = 1;
      end else if (traffic_started && queue_i.size() > 2 && queue_d.size() > 2) begin
        traffic_gaps++;
      end
    end
  end

  // Both ports valid in every cycle with misses to new pages of four 1 GB regions whose level-2 origins are in the
  // walk cache, so each walk fetches its level-2 and level-1 entries, and the L2 answers every fetch in the cycle
  // after its take. Walks then end faster than their completions can be installed.
  // An ended walk waits for at most the completions of the other WALK_SLOTS - 1 slots. A completion holds the
  // install unit for 7 cycles, since its slot follows its take by a cycle and its responses are loaded at edge 5
  // of that slot, and a walk ends at most 5 cycles after its last entry is on l2_rsp, as a walk step does. Each
  // walk therefore answers at most 5 + 7 x WALK_SLOTS cycles after its leaf response.
  task automatic directed_fair_completion();
    localparam int PAGES = 320;
    localparam int WALK_STEP = 5;
    localparam int COMPLETION = 7;
    logic [11:0] asid;
    logic [63:0] va;
    logic [39:0] frame;
    logic [63:0] leaf;
    logic [31:0] read_data;
    bit error;
    int fetches;
    longint start;

    $display("directed case fair_completion");
    directed_setup(32'h7FF);
    apb_access(0, REGISTER_ID, 32'd0, read_data, error);
    end_bound = WALK_STEP + COMPLETION * int'(read_data[3:0]);
    l2_latency_min = 1;
    l2_latency_max = 1;
    asid = 12'h15B;

    // one walk in each region fills its walk-cache entry
    for (int region = 0; region < 4; region++) begin
      va = directed_va(40 + region, 0, 8'(region), 12'h100);
      frame = 40'h2A_7000_0000 | 40'(region);
      void'(map_page(asid, va, frame, 8'h39));
      send(region % 2, va, asid, STATUS_DONE, frame, 8'h39, MISS_FLAGS, -1, 6);
      wait_sync(2000);
    end

    page_of_leaf.delete();
    leaf_of_page.delete();
    ended_at.delete();
    overdue.delete();
    for (int k = 0; k < PAGES; k++) begin
      va = directed_va(40 + k % 4, 1 + k / 256, 8'(k), 12'(k * 8));
      frame = 40'h2A_8000_0000 | 40'(k);
      leaf = map_page(asid, va, frame, 8'h39);
      page_of_leaf[leaf] = va;
      leaf_of_page[page_key(va, asid)] = leaf;
    end
    end_wait_max = 0;
    traffic_gaps = 0;
    traffic_started = 0;
    fetches = l2_requests;
    watch_ends = 1;
    start = cycle;
    for (int k = 0; k < PAGES; k++) begin
      va = directed_va(40 + k % 4, 1 + k / 256, 8'(k), 12'(k * 8));
      send(k % 2, va, asid, STATUS_DONE, 40'h2A_8000_0000 | 40'(k), 8'h39, 16'd0);
    end
    wait_sync(20000);
    watch_ends = 0;
    fetches = l2_requests - fetches;

    $display("%0d walks in %0d cycles answered at most %0d cycles after their leaf responses, bound %0d", PAGES,
             cycle - start, end_wait_max, end_bound);
    if (traffic_gaps != 0) begin
      fail($sformatf("%0d cycles of the traffic had a port's valid low", traffic_gaps));
    end
    if (fetches != 2 * PAGES) begin
      fail($sformatf("%0d walks made %0d L2 fetches, two each were meant", PAGES, fetches));
    end
    if (ended_at.size() != 0) begin
      fail($sformatf("%0d walks ended with no answer", ended_at.size()));
    end
  endtask

  // power-on
  localparam logic [11:0] POWER_ON_ASID = 12'h3C5;
  localparam logic [39:0] POWER_ON_TABLES = 40'h0B_5E00_0000;

  // The stream gives the release times of the 1.1 order. A run that names another order gives its own as
  // +rise_ns=RST_N,PRESETN, and each timeline is held to the order it names.
  task automatic power_on(input logic [63:0] timing);
    string order;
    string rises;
    real core_rise_ns;
    real apb_rise_ns;
    real third_pclk_rise_ns;

    if (!$value$plusargs("power_on=%s", order)) begin
      order = "ordered";
    end
    core_rise_ns = (real'(timing[15:0]) + real'(timing[31:16])) * 0.1;
    apb_rise_ns = (real'(timing[47:32]) + real'(timing[63:48])) * 0.1;
    if ($value$plusargs("rise_ns=%s", rises)) begin
      if ($sscanf(rises, "%f,%f", core_rise_ns, apb_rise_ns) != 2) begin
        fail($sformatf("+rise_ns=%s does not give the rise of rst_n and then of presetn", rises));
      end
    end else if (order != "ordered") begin
      fail($sformatf("power-on %s needs +rise_ns=RST_N,PRESETN", order));
    end

    // timeline against the order
    third_pclk_rise_ns = PCLK_FIRST_RISE_NS + 2.0 * PCLK_PERIOD_NS;
    if ($realtime != 0.0) begin
      fail("the stream's power-on does not start at time 0");
    end
    if (core_rise_ns < 3.0 * period_ns || apb_rise_ns < 3.0 * PCLK_PERIOD_NS) begin
      fail($sformatf("power-on %s holds a reset low for less than three cycles of its clock", order));
    end
    if (order == "ordered") begin
      if (core_rise_ns <= third_pclk_rise_ns) begin
        fail("power-on ordered releases rst_n before presetn's third pclk edge");
      end
    end else if (order == "core_first") begin
      if (core_rise_ns >= third_pclk_rise_ns) begin
        fail("power-on core_first releases rst_n after presetn's third pclk edge");
      end
    end else if (order == "apb_first") begin
      if (apb_rise_ns >= core_rise_ns) begin
        fail("power-on apb_first releases rst_n before presetn");
      end
    end else begin
      fail($sformatf("unknown power-on order %s", order));
    end

    $display("power-on %s: both resets fall at 0 ns, rst_n rises at %0.1f ns and presetn at %0.1f ns", order,
             core_rise_ns, apb_rise_ns);
    fork
      #(core_rise_ns) rst_n = 1;
      #(apb_rise_ns) presetn = 1;
    join
    check_power_on(order);
  endtask

  task automatic expect_clean(input string what);
    expect_register(REGISTER_INJECT, 32'd0, what);
    expect_register(REGISTER_ERROR_LOG, 32'd0, what);
    expect_register(REGISTER_ERROR_ADDRESS, 32'd0, what);
    for (int i = 0; i < COUNTERS; i++) begin
      expect_register(REGISTER_CORRECTED_COUNT + 12'(4 * i), 32'd0, what);
    end
  endtask

  // Every order must end as the 1.1 power-on does, and the first walks and hits at base 0 must be right and
  // raise no error. An injection left armed shows on them: a walk-cache one on the second walk, which hits the
  // entry that the first one filled, and a TLB one on the hits. A purge then leaves empty arrays to the stream.
  task automatic check_power_on(input string order);
    logic [63:0] stream_memory[logic [63:0]];
    logic [63:0] va_first;
    logic [63:0] va_second;
    logic [39:0] frame_first;
    logic [39:0] frame_second;
    string what;

    what = {"after power-on ", order};
    wait_open();
    expect_register(REGISTER_STATUS, 32'h5, what);
    expect_register(REGISTER_DIR_BASE_LOW, 32'd0, what);
    expect_register(REGISTER_DIR_BASE_HIGH, 32'd0, what);
    expect_register(REGISTER_CHECK_ENABLE, 32'h7FF, what);
    expect_register(REGISTER_SENSOR_CONTROL, 32'h1, what);
    expect_clean(what);

    // two pages of one region at base 0
    stream_memory = memory;
    next_table = POWER_ON_TABLES;
    va_first = directed_va(211, 5, 8'h17, 12'h3B0);
    va_second = directed_va(211, 9, 8'hA4, 12'h068);
    frame_first = 40'h4C_1D20_7E31;
    frame_second = 40'h93_0A5B_16C4;
    void'(map_page(POWER_ON_ASID, va_first, frame_first, 8'h6B, 52'd0));
    void'(map_page(POWER_ON_ASID, va_second, frame_second, 8'h94, 52'd0));

    // walks, then hits
    send(0, va_first, POWER_ON_ASID, STATUS_DONE, frame_first, 8'h6B, MISS_FLAGS, -1, 6);
    wait_sync(2000);
    send(1, va_second, POWER_ON_ASID, STATUS_DONE, frame_second, 8'h94, MISS_FLAGS, -1, 2);
    wait_sync(2000);
    send(1, va_first, POWER_ON_ASID, STATUS_DONE, frame_first, 8'h6B, 16'(1 << REQUEST_HIT), -1, 0);
    send(0, va_second, POWER_ON_ASID, STATUS_DONE, frame_second, 8'h94, 16'(1 << REQUEST_HIT), -1, 0);
    wait_sync(2000);
    expect_register(REGISTER_STATUS, 32'h5, {what, " and its first translations"});
    expect_clean({what, " and its first translations"});

    // empty arrays for the stream
    write_register(REGISTER_COMMAND, 32'd1);
    wait_open();
    memory = stream_memory;
  endtask

  // Under +verilator+rand+reset+2 every variable without an initial value starts from +verilator+seed. A start
  // of all zeros would let a power-on run pass without the state that it names.
  logic [63:0] start_state;

  initial begin
    logic [31:0] read_data;
    bit error;
    page_t page;
    int waited;

    rst_n = 0;
    presetn = 0;
    stimulus_temp = td_sensor_stimulus::temp_code;
    stimulus_droop = td_sensor_stimulus::droop_code;
    previous_temp = stimulus_temp;
    previous_droop = stimulus_droop;
    if (!$value$plusargs("failures=%d", failure_limit)) begin
      failure_limit = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    if ($test$plusargs("verilator+rand+reset+2") && start_state == '0) begin
      fail("+verilator+rand+reset+2 left the initial state at zero");
    end
    for (int i = 0; i < COMMAND_LINES; i++) begin
      commands[i] = '0;
    end
    for (int i = 0; i < MEMORY_LINES; i++) begin
      memory_lines[i] = '0;
    end
    $readmemh({"tests/cases/", test_name, "_memory.hex"}, memory_lines);
    $readmemh({"tests/cases/", test_name, "_stream.hex"}, commands);
    for (int i = 0; i < MEMORY_LINES; i++) begin
      if (memory_lines[i][128]) begin
        memory[memory_lines[i][127:64]] = memory_lines[i][63:0];
        if (memory_lines[i][129]) begin
          continues[memory_lines[i][127:64]] = 1;
        end
      end
    end
    command = commands[0];
    if (command.opcode == OP_END) begin
      fail($sformatf("no stream for test %s", test_name));
    end

    pc = 0;
    forever begin
      command = commands[pc];
      case (command.opcode)
        OP_END: begin
          wait_sync(20000);
          break;
        end

        OP_REQUEST: begin
          push_request(command);
          if (command.flags[REQUEST_WAIT]) begin
            wait_sync(20000);
          end
        end

        OP_SYNC: wait_sync(int'(command.b));

        OP_WAIT: repeat (int'(command.b)) @(posedge clk);

        OP_APB_WRITE: begin
          if (command.flags[APB_BACKGROUND]) begin
            automatic command_t background = command;
            while (apb_busy) begin
              @(posedge pclk);
            end
            apb_busy = 1;

            // Start on a pclk edge at which the idle grants, which alternate every cycle, give itlb_req_ready
            // the level the command names. A pclk period is an odd number of clk cycles, so that edge comes
            // within two periods, and clk cycles counted from it place the write against both ports' grants.
            @(posedge pclk);
            if (command.flags[APB_PHASE]) begin
              while (itlb_req_ready !== command.count[0]) begin
                @(posedge pclk);
              end
            end
            fork
              begin
                repeat (int'(background.limit)) @(posedge pclk);
                apb_write_command(background, 1);
              end
            join_none
          end else begin
            apb_write_command(command);
          end
        end

        OP_APB_READ: begin
          apb_access(0, command.a[11:0], 32'd0, read_data, error);
          if (!command.flags[APB_ANY_SLVERR] && error != command.flags[APB_SLVERR]) begin
            fail($sformatf("APB read of offset %h answered pslverr %0d (command %0d)", command.a[11:0], error, pc));
          end
          if (command.flags[APB_RANGE]) begin
            if (read_data < 32'(command.count) || read_data > 32'(command.limit)) begin
              fail($sformatf("APB read of offset %h gave %0d, expected %0d to %0d (command %0d)", command.a[11:0],
                             read_data, command.count, command.limit, pc));
            end
          end else if ((read_data & command.alternate[31:0]) != (command.b[31:0] & command.alternate[31:0])) begin
            fail($sformatf("APB read of offset %h gave %h, expected %h under mask %h (command %0d)", command.a[11:0],
                           read_data, command.b[31:0], command.alternate[31:0], pc));
          end
          if (command.flags[APB_CAPTURE]) begin
            captured = read_data;
          end
        end

        OP_APB_POLL: begin
          waited = 0;
          do begin
            apb_access(0, command.a[11:0], 32'd0, read_data, error);
            waited++;
            if (waited > int'(command.count)) begin
              fail($sformatf("APB offset %h still %h, waiting for %h under mask %h (command %0d)", command.a[11:0],
                             read_data, command.b[31:0], command.alternate[31:0], pc));
            end
          end while ((read_data & command.alternate[31:0]) != (command.b[31:0] & command.alternate[31:0]));
        end

        OP_MEMORY: begin
          memory[command.a] = command.b;
          if (command.flags[1]) begin
            continues[command.a] = 1;
          end else begin
            continues.delete(command.a);
          end
        end

        OP_L2_CONFIG: begin
          l2_latency_min = int'(command.count);
          l2_latency_max = int'(command.limit);
          l2_random_ready = command.flags[0];
          l2_random_corrupt = command.flags[1];
        end

        OP_L2_CORRUPT: begin
          corrupt_count = int'(command.count);
          corrupt_with_err = command.flags[0];
        end

        OP_HINT: begin
          push_hint(command);
          if (command.flags[0]) begin
            wait_sync(20000);
          end
        end

        OP_RESET: begin
          if (!powered) begin
            powered = 1;
            power_on(command.b);
          end else if (command.flags[2]) begin
            automatic bit core = command.flags[0];
            automatic bit apb = command.flags[1];
            automatic logic [63:0] timing = command.b;
            fork
              pulse_reset(core, apb, timing);
            join_none
          end else begin
            pulse_reset(command.flags[0], command.flags[1], command.b);
          end
        end

        OP_SENSOR: begin
          previous_temp = stimulus_temp;
          previous_droop = stimulus_droop;
          stimulus_temp = command.count[9:0];
          stimulus_droop = command.limit[7:0];
          td_sensor_stimulus::temp_code = command.count[9:0];
          td_sensor_stimulus::droop_code = command.limit[7:0];
        end

        OP_PM_CHECK: check_pm(command);

        OP_WORKLOAD: run_workload(command);

        OP_PAGE: begin
          page.va = command.a;
          page.asid = command.asid;
          page.status = command.status;
          page.frame = command.frame;
          page.attr = command.attr;
          if (page.va[63:57] == 0) begin
            pool_index[page_key(page.va, page.asid)] = pool.size();
          end
          pool.push_back(page);
        end

        OP_RANDOM: begin
          random_remaining = int'(command.a);
          gap_percent = int'(command.limit);
          stream_mode = 2;
          random_hints();
          stream_mode = 0;
          wait_sync(20000);
        end

        OP_L2_MARK: l2_mark = l2_requests;

        OP_L2_CHECK: begin
          if (l2_requests - l2_mark < int'(command.count) || l2_requests - l2_mark > int'(command.limit)) begin
            fail($sformatf("%0d L2 requests, model says %0d to %0d (command %0d)", l2_requests - l2_mark,
                           command.count, command.limit, pc));
          end
        end

        OP_ERRORS: begin
          if (command.flags[0] && errors_allowed != 0) begin
            fail($sformatf("%0d injected errors never answered (command %0d)", errors_allowed, pc));
          end
          errors_allowed = int'(command.count);
        end

        OP_L2_SPURIOUS: spurious_id = int'(command.id);

        OP_SKIP_UNLESS: begin
          if (captured != command.b[31:0]) begin
            pc += int'(command.count);
          end
        end

        OP_CAPTURE_IN: begin
          if (captured != command.a[31:0] && captured != command.b[31:0]) begin
            fail($sformatf("read back %h, the specification allows %h or %h (command %0d)", captured,
                           command.a[31:0], command.b[31:0], pc));
          end
        end

        OP_WAIT_L2: begin
          if (command.flags[0]) begin
            watch_address = command.a;
            watch_seen = 0;
          end else begin
            waited = 0;
            while (!watch_seen) begin
              @(posedge clk);
              waited++;
              if (waited > 20000) begin
                fail($sformatf("no L2 request for %h (command %0d)", command.a, pc));
              end
            end
          end
        end

        OP_L2_HOLD: hold_latency[command.a] = int'(command.b);

        OP_TIMEOUT: watchdog_limit = command.b;

        OP_EVENTS: begin
          if (command.flags[EVENTS_ARM]) begin
            arm_events(command.a);
          end
          if (command.flags[EVENTS_OFFSET]) begin
            record_offset(int'(command.count), int'(command.limit));
          end
          if (command.flags[EVENTS_COVERED]) begin
            check_covered(int'(command.count) - 128, int'(command.limit) - 128);
          end
          if (command.flags[EVENTS_CLOSED_L2]) begin
            check_closed_l2(int'(command.count));
          end
        end

        default: fail($sformatf("unknown opcode %0d at command %0d", command.opcode, pc));
      endcase
      pc++;
    end

    if (test_name == "errors") begin
      directed_join_marks();
      directed_corrected_data();
    end
    if (test_name == "purge") begin
      directed_purged_completion();
      directed_purged_install();
    end
    if (test_name == "miss") begin
      directed_stray_responses();
    end
    if (test_name == "collisions") begin
      directed_fair_completion();
    end

    repeat (20) @(posedge clk);
    $display("%0d responses checked (done %0d, fault %0d, error %0d, retry %0d), %0d L2 requests served",
             responses_checked, status_count[0], status_count[1], status_count[2], status_count[3], l2_requests);
    if (failures != 0) begin
      $display("BENCH FAIL %0d failures", failures);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
