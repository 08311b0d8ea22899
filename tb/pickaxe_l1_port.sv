`timescale 1ns/1ps

module pickaxe_l1_port
  import pickaxe_tb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        req_valid,
  input  logic        req_ready,
  output logic [63:0] req_va,
  output logic [11:0] req_asid,
  output logic [3:0]  req_id,
  input  logic        rsp_valid,
  input  logic [3:0]  rsp_id,
  input  logic [51:0] rsp_ra,
  input  logic [6:0]  rsp_ra_par,
  input  logic [7:0]  rsp_attr,
  input  logic        rsp_attr_par,
  input  logic [1:0]  rsp_status
);

  string name = (PORT == 0) ? "itlb" : "dtlb";

  request_t current;
  bit presenting = 0;
  request_t waiting[16];
  bit busy[16];
  longint unsigned accepted_at[16];
  bit resident_at_accept[16];
  int epoch_at_accept[16];

  initial begin
    req_valid = 0;
    req_va = '0;
    req_asid = '0;
    req_id = '0;
    presenting = 0;
    for (int i = 0; i < 16; i++) begin
      busy[i] = 0;
    end
  end

  function automatic int queue_size();
    return (PORT == 0) ? queue_i.size() : queue_d.size();
  endfunction

  function automatic request_t queue_pop();
    return (PORT == 0) ? queue_i.pop_front() : queue_d.pop_front();
  endfunction

  function automatic void queue_push_front(request_t request);
    if (PORT == 0) begin
      queue_i.push_front(request);
    end else begin
      queue_d.push_front(request);
    end
  endfunction

  function automatic bit queue_front_ready(output int id);
    request_t head;
    head = (PORT == 0) ? queue_i[0] : queue_d[0];
    if (head.flags[REQUEST_USE_ID]) begin
      id = head.id;
      return !busy[head.id];
    end
    for (int i = 0; i < 16; i++) begin
      if (!busy[i]) begin
        id = i;
        return 1;
      end
    end
    return 0;
  endfunction

  // pool picks for the workload and random streams
  function automatic int pick_page(bit want_resident);
    int index;
    for (int attempt = 0; attempt < 24; attempt++) begin
      index = $urandom_range(pool.size() - 1);
      if (resident.exists(page_key(pool[index].va, pool[index].asid)) == want_resident
          && pool[index].status == STATUS_DONE && pool[index].va[63:57] == 0) begin
        return index;
      end
    end
    return index;
  endfunction

  function automatic void generate_stream();
    int index;
    request_t request;
    if (pool.size() == 0) begin
      return;
    end
    if (stream_mode == 1) begin
      index = pick_page($urandom_range(99) >= miss_percent);
    end else begin
      if (random_remaining <= 0 || $urandom_range(99) < gap_percent) begin
        return;
      end
      random_remaining--;
      index = $urandom_range(pool.size() - 1);
    end
    request = request_from_page(pool[index], -1);
    request.va[11:0] = 12'($urandom);
    outstanding++;
    if (PORT == 0) begin
      queue_i.push_back(request);
    end else begin
      queue_d.push_back(request);
    end
  endfunction

  function automatic void check_response();
    request_t request;
    int latency;
    logic [51:0] expected_ra;
    logic [51:0] alternate_ra;
    if (!busy[rsp_id]) begin
      fail($sformatf("%s response for id %0d with no accepted request", name, rsp_id));
      return;
    end
    request = waiting[rsp_id];
    latency = int'(cycle - accepted_at[rsp_id]);
    responses_checked++;
    status_count[rsp_status]++;

    // response fields
    if (rsp_status != STATUS_DONE) begin
      if (rsp_ra != 0 || rsp_ra_par != 0 || rsp_attr != 0 || rsp_attr_par != 0) begin
        fail($sformatf("%s id %0d status %0d with nonzero ra/attr (command %0d)", name, rsp_id, rsp_status,
                       request.source));
      end
    end else begin
      if (rsp_ra_par != ra_lanes(rsp_ra)) begin
        fail($sformatf("%s id %0d ra_par %h, lanes of ra %h give %h", name, rsp_id, rsp_ra_par, rsp_ra,
                       ra_lanes(rsp_ra)));
      end
      if (rsp_attr_par != ^rsp_attr) begin
        fail($sformatf("%s id %0d attr_par wrong for attr %h", name, rsp_id, rsp_attr));
      end
    end
    if (count_walk_answers && latency > HIT_LATENCY) begin
      walk_answers_in_window++;
    end
    if (latency < HIT_LATENCY) begin
      fail($sformatf("%s id %0d answered after %0d cycles", name, rsp_id, latency));
    end
    if (resident_at_accept[rsp_id] && !purge_pending && epoch_at_accept[rsp_id] == epoch) begin
      if (latency != HIT_LATENCY || rsp_status == STATUS_RETRY) begin
        fail($sformatf("%s id %0d va %h resident page answered status %0d after %0d cycles (command %0d)",
                       name, rsp_id, request.va, rsp_status, latency, request.source));
      end
      if (rsp_status == STATUS_DONE && latency > hit_latency_max) begin
        hit_latency_max = latency;
      end
    end
    if (!request.answered) begin
      if (request.flags[REQUEST_HIT] && (latency != HIT_LATENCY || rsp_status == STATUS_RETRY)) begin
        fail($sformatf("%s id %0d va %h expected a hit, status %0d after %0d cycles (command %0d)",
                       name, rsp_id, request.va, rsp_status, latency, request.source));
      end
      if (request.flags[REQUEST_LATENCY6] && latency != HIT_LATENCY) begin
        fail($sformatf("%s id %0d va %h expected an answer in cycle 6, got cycle %0d (command %0d)",
                       name, rsp_id, request.va, latency, request.source));
      end
      if (request.flags[REQUEST_MISS] && latency == HIT_LATENCY) begin
        fail($sformatf("%s id %0d va %h expected a miss, answered in cycle 6 (command %0d)",
                       name, rsp_id, request.va, request.source));
      end
      if (request.flags[REQUEST_FIRST_RETRY] && rsp_status != STATUS_RETRY) begin
        fail($sformatf("%s id %0d va %h expected retry first, got status %0d (command %0d)",
                       name, rsp_id, request.va, rsp_status, request.source));
      end
    end
    busy[rsp_id] = 0;

    // retry goes back to the head of the queue
    if (rsp_status == STATUS_RETRY) begin
      if (latency != HIT_LATENCY && epoch_at_accept[rsp_id] == epoch && !purge_pending) begin
        fail($sformatf("%s id %0d va %h answered retry after %0d cycles with no purge (command %0d)", name, rsp_id,
                       request.va, latency, request.source));
      end
      if (request.flags[REQUEST_NO_RETRY] || (request.status == STATUS_FAULT && request.va[63:57] != 0)) begin
        fail($sformatf("%s id %0d va %h answered retry (command %0d)", name, rsp_id, request.va, request.source));
      end
      request.answered = 1;
      queue_push_front(request);
      return;
    end

    // final answer
    expected_ra = {request.frame, request.va[11:0]};
    alternate_ra = {request.alternate, request.va[11:0]};
    if (rsp_status == STATUS_ERROR && request.status == STATUS_DONE && errors_allowed > 0) begin
      errors_allowed--;
    end else if (rsp_status != request.status) begin
      fail($sformatf("%s id %0d va %h asid %h status %0d, model says %0d (command %0d)",
                     name, rsp_id, request.va, request.asid, rsp_status, request.status, request.source));
    end else if (rsp_status == STATUS_DONE) begin
      if (rsp_ra != expected_ra && !(request.flags[REQUEST_ALTERNATE] && rsp_ra == alternate_ra)) begin
        fail($sformatf("%s id %0d va %h asid %h ra %h, model says %h (command %0d)",
                       name, rsp_id, request.va, request.asid, rsp_ra, expected_ra, request.source));
      end
      if (rsp_attr != request.attr) begin
        fail($sformatf("%s id %0d va %h attr %h, model says %h (command %0d)",
                       name, rsp_id, request.va, rsp_attr, request.attr, request.source));
      end
      if (epoch_at_accept[rsp_id] == epoch && !purge_pending && rsp_ra == expected_ra) begin
        resident[page_key(request.va, request.asid)] = 1;
      end
    end
    if (request.flags[REQUEST_CHECK_L2]) begin
      if (l2_requests - request.l2_start < request.l2_min || l2_requests - request.l2_start > request.l2_max) begin
        fail($sformatf("%s va %h took %0d L2 requests, model says %0d to %0d (command %0d)", name, request.va,
                       l2_requests - request.l2_start, request.l2_min, request.l2_max, request.source));
      end
    end
    outstanding--;
  endfunction

  always @(posedge clk) begin
    int id;
    if (!rst_n) begin
      // the L1 TLB shares rst_n and drops whatever is queued or in flight
      for (int i = 0; i < 16; i++) begin
        if (busy[i]) begin
          outstanding--;
        end
        busy[i] = 0;
      end
      if (presenting) begin
        outstanding--;
      end
      outstanding -= queue_size();
      if (PORT == 0) begin
        queue_i.delete();
      end else begin
        queue_d.delete();
      end
      presenting = 0;
      req_valid <= 0;
    end else begin
      if (rsp_valid) begin
        check_response();
      end

      if (presenting && req_valid && req_ready) begin
        busy[current.id] = 1;
        waiting[current.id] = current;
        accepted_at[current.id] = cycle;
        resident_at_accept[current.id] = resident.exists(page_key(current.va, current.asid))
                                         && current.va[63:57] == 0 && !purge_pending;
        epoch_at_accept[current.id] = epoch;
        if (!current.answered || current.flags[REQUEST_L2_FINAL]) begin
          waiting[current.id].l2_start = l2_requests;
        end
        presenting = 0;
      end

      if (!presenting) begin
        if (queue_size() == 0 && stream_mode != 0) begin
          generate_stream();
        end
        if (queue_size() > 0 && queue_front_ready(id)) begin
          current = queue_pop();
          current.id = 4'(id);
          presenting = 1;
        end
      end

      req_valid <= presenting;
      if (presenting) begin
        req_va <= current.va;
        req_asid <= current.asid;
        req_id <= current.id;
      end
    end
  end

endmodule
