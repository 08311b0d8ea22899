`timescale 1ns/1ps

module pickaxe_hint_port
  import pickaxe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [51:0] req_vpn,
  output logic [7:0]  req_pages,
  output logic [11:0] req_asid,
  input  logic        rsp_valid,
  output logic        rsp_ready,
  input  logic [39:0] rsp_frame,
  input  logic [5:0]  rsp_frame_par,
  input  logic [1:0]  rsp_status
);

  hint_t current;
  bit presenting;
  bit collecting;
  int page = 0;
  int delay = 0;
  bit held = 0;
  logic [47:0] held_value;
  int resident_pages[$];

  initial begin
    req_valid = 0;
    req_vpn = '0;
    req_pages = '0;
    req_asid = '0;
    rsp_ready = 0;
    presenting = 0;
    collecting = 0;
  end

  function automatic void finish_hint();
    collecting = 0;
    hints_open--;
  endfunction

  function automatic void check_result();
    logic [51:0] number;
    logic [56:0] key;
    hint_result_t expected;
    bit last;
    if (rsp_status == HINT_PAGE || rsp_status == HINT_LAST) begin
      if (rsp_frame_par != frame_lanes(rsp_frame)) begin
        fail($sformatf("hint frame_par %h wrong for frame %h", rsp_frame_par, rsp_frame));
      end
    end else if (rsp_frame != 0 || rsp_frame_par != 0) begin
      fail($sformatf("hint status %0d with nonzero frame %h", rsp_status, rsp_frame));
    end
    number = current.vpn + 52'(page);
    last = (page == int'(current.pages));
    if (current.directed) begin
      if (hint_expected.size() == 0) begin
        fail($sformatf("hint vpn %h gave an extra result for page %0d (command %0d)", current.vpn, page,
                       current.source));
        return;
      end
      expected = hint_expected.pop_front();
      if (rsp_status != expected.status
          || ((rsp_status == HINT_PAGE || rsp_status == HINT_LAST) && rsp_frame != expected.frame)) begin
        fail($sformatf("hint vpn %h page %0d status %0d frame %h, model says %0d %h (command %0d)", current.vpn, page,
                       rsp_status, rsp_frame, expected.status, expected.frame, current.source));
      end
    end else begin
      key = {current.asid, number[44:0]};
      if (number[51:45] != 0) begin
        if (rsp_status != HINT_DROPPED) begin
          fail($sformatf("hint page %h past VA bit 56 answered %0d", number, rsp_status));
        end
      end else if (rsp_status == HINT_PAGE || rsp_status == HINT_LAST) begin
        if (!pool_index.exists(key) || pool[pool_index[key]].status != STATUS_DONE) begin
          fail($sformatf("hint page %h asid %h hit without a translation", number, current.asid));
        end else if (pool[pool_index[key]].frame != rsp_frame) begin
          fail($sformatf("hint page %h frame %h, model says %h", number, rsp_frame, pool[pool_index[key]].frame));
        end
        if ((rsp_status == HINT_LAST) != last) begin
          fail($sformatf("hint page %0d of %0d answered status %0d", page, current.pages, rsp_status));
        end
      end else if (rsp_status == HINT_DROPPED) begin
        foreach (resident_pages[i]) begin
          if (resident_pages[i] == page) begin
            fail($sformatf("hint page %h resident before the hint answered dropped", number));
          end
        end
      end else begin
        fail($sformatf("hint page %h answered error", number));
      end
    end
    if (rsp_status != HINT_PAGE || last) begin
      if (rsp_status == HINT_PAGE) begin
        fail($sformatf("hint vpn %h last page answered status page", current.vpn));
      end
      if (current.directed && hint_expected.size() != 0) begin
        fail($sformatf("hint vpn %h ended after page %0d, model expects more (command %0d)", current.vpn, page,
                       current.source));
        hint_expected.delete();
      end
      finish_hint();
    end
    page++;
  endfunction

  always @(posedge clk) begin
    logic [51:0] number;
    if (!rst_n) begin
      if (presenting || collecting) begin
        hints_open--;
      end
      hints_open -= hint_queue.size();
      hint_queue.delete();
      hint_expected.delete();
      presenting = 0;
      collecting = 0;
      held = 0;
      req_valid <= 0;
      rsp_ready <= 0;
    end else begin
      if (collecting && req_ready) begin
        fail("hint_req_ready high while a hint is in progress");
      end
      if (rsp_valid && !collecting) begin
        fail("hint result with no hint in progress");
      end

      // result handshake
      if (collecting && rsp_valid) begin
        if (held && held_value != {rsp_status, rsp_frame_par, rsp_frame}) begin
          fail("hint result changed while waiting for hint_rsp_ready");
        end
        if (rsp_ready) begin
          check_result();
          held = 0;
          delay = (current.ready_delay < 0) ? $urandom_range(3) : current.ready_delay;
        end else begin
          held = 1;
          held_value = {rsp_status, rsp_frame_par, rsp_frame};
          if (delay > 0) begin
            delay--;
          end
        end
      end

      // request handshake
      if (presenting && req_valid && req_ready) begin
        presenting = 0;
        collecting = 1;
        page = 0;
        held = 0;
        delay = (current.ready_delay < 0) ? $urandom_range(3) : current.ready_delay;
        resident_pages.delete();
        for (int i = 0; i <= int'(current.pages); i++) begin
          number = current.vpn + 52'(i);
          if (number[51:45] == 0 && resident.exists({current.asid, number[44:0]}) && !purge_pending) begin
            resident_pages.push_back(i);
          end
        end
      end
      if (!presenting && !collecting && hint_queue.size() > 0) begin
        current = hint_queue.pop_front();
        presenting = 1;
      end

      req_valid <= presenting;
      if (presenting) begin
        req_vpn <= current.vpn;
        req_pages <= current.pages;
        req_asid <= current.asid;
      end
      if (collecting && current.ready_delay == 0) begin
        rsp_ready <= 1;
      end else begin
        rsp_ready <= collecting && rsp_valid && delay == 0 && !rsp_ready;
      end
    end
  end

endmodule
