module pickaxe_request_front (
  input  logic        clk,
  input  logic        reset,

  input  logic        itlb_req_valid,
  input  logic [63:0] itlb_req_va,
  input  logic [11:0] itlb_req_asid,
  input  logic [3:0]  itlb_req_id,
  output logic        itlb_grant,
  input  logic        dtlb_req_valid,
  input  logic [63:0] dtlb_req_va,
  input  logic [11:0] dtlb_req_asid,
  input  logic [3:0]  dtlb_req_id,
  output logic        dtlb_grant,

  input  logic        open,
  input  logic        install_reserve,
  input  logic        install_slot,
  input  logic [44:0] install_page,
  input  logic [7:0]  install_way,
  input  logic        install_write,
  input  logic        init_write,
  input  logic [7:0]  init_set,

  input  logic        hint_page_valid,
  input  logic [51:0] hint_page_vpn,
  input  logic [11:0] hint_page_asid,
  output logic        hint_page_taken,

  output logic        request_lookup,
  output logic        request_port,
  output logic        request_hint,
  output logic        request_install,
  output logic        request_high,
  output logic [3:0]  request_id,
  output logic [56:0] request_va,
  output logic [11:0] request_asid,
  output logic [7:0]  ram_select,
  output logic [7:0]  ram_write
);

  logic        last_dtlb;
  logic        grant_next;
  logic        choose_dtlb;
  logic        port_used;
  logic [63:0] port_va;
  logic [11:0] port_asid;
  logic [3:0]  port_id;

  logic [56:0] next_va;
  logic [11:0] next_asid;
  logic [3:0]  next_id;
  logic        next_high;
  logic [7:0]  next_select;
  logic [7:0]  next_write;

  // slot arbiter
  assign grant_next = open & !install_reserve;
  assign choose_dtlb = (itlb_req_valid == dtlb_req_valid) ? !last_dtlb : dtlb_req_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      itlb_grant <= 1'b0;
      dtlb_grant <= 1'b0;
      last_dtlb <= 1'b0;
    end else begin
      itlb_grant <= grant_next & !choose_dtlb;
      dtlb_grant <= grant_next & choose_dtlb;
      if (grant_next) begin
        last_dtlb <= choose_dtlb;
      end
    end
  end

  // slot source
  assign port_used = (itlb_grant & itlb_req_valid) | (dtlb_grant & dtlb_req_valid);
  assign hint_page_taken = (itlb_grant | dtlb_grant) & !port_used & hint_page_valid;

  assign port_va = dtlb_grant ? dtlb_req_va : itlb_req_va;
  assign port_asid = dtlb_grant ? dtlb_req_asid : itlb_req_asid;
  assign port_id = dtlb_grant ? dtlb_req_id : itlb_req_id;

  always_comb begin
    next_va = '0;
    next_asid = '0;
    next_id = '0;
    next_high = 1'b0;
    next_select = '0;
    next_write = '0;
    if (init_write) begin
      next_va[19:12] = init_set;
      next_select = '1;
      next_write = '1;
    end else if (install_slot) begin
      next_va[56:12] = install_page;
      next_select = install_way & {8{install_write}};
      next_write = install_way & {8{install_write}};
    end else if (port_used) begin
      next_va = port_va[56:0];
      next_asid = port_asid;
      next_id = port_id;
      next_high = |port_va[63:57];
      next_select = {8{!next_high}};
    end else if (hint_page_taken) begin
      next_va[56:12] = hint_page_vpn[44:0];
      next_asid = hint_page_asid;
      next_high = |hint_page_vpn[51:45];
      next_select = {8{!next_high}};
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (reset) begin
      request_lookup <= 1'b0;
      request_port <= 1'b0;
      request_hint <= 1'b0;
      request_install <= 1'b0;
      request_high <= 1'b0;
      request_id <= '0;
      request_va <= '0;
      request_asid <= '0;
      ram_select <= '0;
      ram_write <= '0;
    end else begin
      request_lookup <= port_used;
      request_port <= dtlb_grant;
      request_hint <= hint_page_taken;
      request_install <= install_slot;
      request_high <= next_high;
      request_id <= next_id;
      request_va <= next_va;
      request_asid <= next_asid;
      ram_select <= next_select;
      ram_write <= next_write;
    end
  end

endmodule
