`timescale 1ns/1ps

module pickaxe_l2_responder
  import pickaxe_tb_pkg::*;
#(
  parameter int IDS = 8,
  parameter int WALK_SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic [63:0] req_addr,
  input  logic [7:0]  req_addr_par,
  input  logic [2:0]  req_id,
  output logic        rsp_valid,
  output logic [2:0]  rsp_id,
  output logic [63:0] rsp_data,
  output logic [7:0]  rsp_data_par,
  output logic        rsp_err
);

  bit pending[IDS];
  longint unsigned due[IDS];
  logic [63:0] pending_address[IDS];
  logic [63:0] pending_data[IDS];
  bit step_armed[IDS];
  longint unsigned response_edge[IDS];
  bit last_corrupted[IDS];
  bit stalled = 0;
  logic [74:0] stalled_request;
  bit driven_corrupt = 0;
  bit driven_spurious = 0;
  longint stray_at = -1;
  logic [2:0] stray_id = '0;
  longint ready_low_from = -1;
  longint ready_low_to = -1;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_id = '0;
    rsp_data = '0;
    rsp_data_par = '0;
    rsp_err = 0;
    for (int i = 0; i < IDS; i++) begin
      pending[i] = 0;
      step_armed[i] = 0;
      last_corrupted[i] = 0;
    end
  end

  function automatic void accept_request();
    int latency;
    if (req_addr[63:52] != 0 || req_addr[2:0] != 0) begin
      fail($sformatf("L2 request address %h not an aligned 52-bit address", req_addr));
    end
    if (req_addr_par != byte_lanes(req_addr)) begin
      fail($sformatf("L2 request address %h addr_par %h, lanes give %h", req_addr, req_addr_par, byte_lanes(req_addr)));
    end
    if (int'(req_id) >= WALK_SLOTS) begin
      fail($sformatf("L2 request id %0d beyond the walk slots", req_id));
    end
    if (pending[req_id]) begin
      fail($sformatf("L2 request id %0d while its previous request is outstanding", req_id));
    end
    if (!memory.exists(req_addr)) begin
      fail($sformatf("L2 request for address %h, which no walk of the model reads", req_addr));
    end
    latency = $urandom_range(l2_latency_max, l2_latency_min);
    if (hold_latency.exists(req_addr)) begin
      latency = hold_latency[req_addr];
      hold_latency.delete(req_addr);
    end
    if (req_addr == watch_address) begin
      watch_seen = 1;
    end
    fetch_slot[req_addr] = int'(req_id);
    if (!take_cycle.exists(req_addr)) begin
      take_cycle[req_addr] = longint'(cycle);
    end
    pending[req_id] = 1;
    due[req_id] = cycle + longint'(latency) - 1;
    pending_address[req_id] = req_addr;
    pending_data[req_id] = memory[req_addr];
    l2_requests++;
  endfunction

  always @(posedge clk) begin
    int chosen;
    bit corrupt;
    if (!rst_n) begin
      // the L2 controller shares rst_n and drops its requests in flight
      for (int i = 0; i < IDS; i++) begin
        pending[i] = 0;
        step_armed[i] = 0;
        last_corrupted[i] = 0;
      end
      stalled = 0;
      stray_at = -1;
      ready_low_to = -1;
      req_ready <= 0;
      rsp_valid <= 0;
      rsp_err <= 0;
    end else begin

      // a request not taken must stay on the pins unchanged
      if (stalled && !(req_valid && {req_addr, req_addr_par, req_id} == stalled_request)) begin
        fail($sformatf("L2 request %h id %0d withdrawn or changed before l2_req_ready", stalled_request[74:11],
                       stalled_request[2:0]));
      end
      stalled = req_valid && !req_ready;
      stalled_request = {req_addr, req_addr_par, req_id};
      if (req_valid && !offer_cycle.exists(req_addr)) begin
        offer_cycle[req_addr] = longint'(cycle);
      end

      // walk step time
      if (req_valid && step_armed[req_id]) begin
        if (int'(cycle - response_edge[req_id]) > walk_step_max) begin
          walk_step_max = int'(cycle - response_edge[req_id]);
        end
        step_armed[req_id] = 0;
      end

      // response the design captures at this edge
      if (rsp_valid && !driven_spurious) begin
        response_edge[rsp_id] = cycle;
        step_armed[rsp_id] = driven_corrupt || continues.exists(pending_address[rsp_id]);
      end

      if (req_valid && req_ready) begin
        accept_request();
      end

      // next response, earliest due first
      chosen = -1;
      for (int i = 0; i < IDS; i++) begin
        if (pending[i] && due[i] <= cycle && (chosen < 0 || due[i] < due[chosen])) begin
          chosen = i;
        end
      end
      driven_spurious = 0;
      driven_corrupt = 0;
      if (stray_at == longint'(cycle) + 1) begin
        driven_spurious = 1;
        stray_driven = stray_at;
        stray_at = -1;
        rsp_valid <= 1;
        rsp_id <= stray_id;
        rsp_data <= stray_data;
        rsp_data_par <= byte_lanes(stray_data) ^ {7'd0, stray_wrong_parity};
        rsp_err <= 0;
      end else if (chosen >= 0) begin
        corrupt = 0;
        if (corrupt_count > 0) begin
          corrupt = 1;
          corrupt_count--;
        end else if (l2_random_corrupt && !last_corrupted[chosen] && $urandom_range(99) < 3) begin
          corrupt = 1;
        end
        last_corrupted[chosen] = corrupt;
        if (events_armed && pending_address[chosen] == event_address && event_cycle[EVENT_RESPONSE] < 0) begin
          event_cycle[EVENT_RESPONSE] = longint'(cycle) + 1;
        end
        if (!response_cycle.exists(pending_address[chosen])) begin
          response_cycle[pending_address[chosen]] = longint'(cycle) + 1;
        end
        driven_corrupt = corrupt;
        pending[chosen] = 0;
        if (pending_address[chosen] == stray_trigger) begin
          stray_reference = longint'(cycle) + 1;
          stray_id = 3'((stray_slot >= 0) ? stray_slot : chosen);
          stray_at = (stray_offset > 0) ? stray_reference + longint'(stray_offset) : -1;
          ready_low_from = stray_reference + 1;
          ready_low_to = stray_reference + longint'(ready_low_cycles);
          stray_trigger = '1;
        end
        rsp_valid <= 1;
        rsp_id <= 3'(chosen);
        rsp_data <= pending_data[chosen];
        rsp_data_par <= byte_lanes(pending_data[chosen]) ^ {7'd0, corrupt && !corrupt_with_err}
                        ^ (corrupt_lanes.exists(pending_address[chosen]) ? corrupt_lanes[pending_address[chosen]] : 8'd0);
        rsp_err <= corrupt && (corrupt_with_err || (l2_random_corrupt && $urandom_range(1) == 1));
      end else if (spurious_id >= 0 && !pending[spurious_id]) begin
        driven_spurious = 1;
        rsp_valid <= 1;
        rsp_id <= 3'(spurious_id);
        rsp_data <= spurious_data;
        rsp_data_par <= byte_lanes(spurious_data);
        rsp_err <= 0;
        spurious_id = -1;
      end else begin
        rsp_valid <= 0;
        rsp_err <= 0;
      end
      if (longint'(cycle) + 1 >= ready_low_from && longint'(cycle) + 1 <= ready_low_to) begin
        req_ready <= 1'b0;
      end else begin
        req_ready <= l2_random_ready ? ($urandom_range(99) < 80) : 1'b1;
      end
    end
  end

endmodule
