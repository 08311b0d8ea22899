module pickaxe_hint_unit
  import pickaxe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        open,

  input  logic        hint_req_valid,
  output logic        hint_grant,
  input  logic [51:0] hint_req_vpn,
  input  logic [7:0]  hint_req_pages,
  input  logic [11:0] hint_req_asid,

  output logic        page_valid,
  output logic [51:0] page_vpn,
  output logic [11:0] page_asid,
  input  logic        page_taken,

  input  logic        result_valid,
  input  logic        result_hit,
  input  logic        result_error,
  input  logic [39:0] result_frame,
  input  logic [5:0]  result_frame_parity,

  output logic        hint_rsp_valid,
  input  logic        hint_rsp_ready,
  output logic [39:0] hint_rsp_frame,
  output logic [5:0]  hint_rsp_frame_par,
  output logic [1:0]  hint_rsp_status
);

  logic        gated_clk;
  logic        active;
  logic        accept;
  logic        result_taken;
  logic        advance;
  logic        translated;
  logic [7:0]  remaining;
  logic [1:0]  status;
  logic [51:0] next_vpn;
  logic [55:0] vpn_bytes;
  logic [5:0]  byte_full;
  logic [6:1]  byte_carry;
  logic [6:0]  carry_in;

  assign accept = hint_req_valid & hint_grant;
  assign result_taken = hint_rsp_valid & hint_rsp_ready;
  assign advance = result_taken & (hint_rsp_status == HINT_PAGE);
  assign translated = result_hit & !result_error;

  // page result
  always_comb begin
    if (result_error) begin
      status = HINT_ERROR;
    end else if (!result_hit) begin
      status = HINT_DROPPED;
    end else if (remaining == 8'd0) begin
      status = HINT_LAST;
    end else begin
      status = HINT_PAGE;
    end
  end

  // the carry into each byte is registered, which is safe because a page is held for
  // eight or more cycles before it advances
  assign vpn_bytes = {4'd0, page_vpn};

  always_comb begin
    for (int g = 0; g < 6; g++) begin
      byte_full[g] = &vpn_bytes[8*g +: 8];
    end
  end

  assign carry_in = {byte_carry, 1'b1};

  always_comb begin
    for (int i = 0; i < 52; i++) begin
      next_vpn[i] = page_vpn[i] ^ (carry_in[i / 8] & (&(vpn_bytes[i / 8 * 8 +: 8] | (8'hFF << (i % 8)))));
    end
  end

  // region and result registers
  pickaxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | accept | advance | result_valid),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      page_vpn <= '0;
      page_asid <= '0;
      remaining <= '0;
      hint_rsp_frame <= '0;
      hint_rsp_frame_par <= '0;
      hint_rsp_status <= '0;
    end else begin
      if (accept) begin
        page_vpn <= hint_req_vpn;
        page_asid <= hint_req_asid;
        remaining <= hint_req_pages;
      end else if (advance) begin
        page_vpn <= next_vpn;
        remaining <= remaining - 8'd1;
      end
      if (result_valid) begin
        hint_rsp_frame <= translated ? result_frame : '0;
        hint_rsp_frame_par <= translated ? result_frame_parity : '0;
        hint_rsp_status <= status;
      end
    end
  end

  // one hint, one page in flight
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      page_valid <= 1'b0;
      hint_rsp_valid <= 1'b0;
      hint_grant <= 1'b0;
      byte_carry <= '0;
    end else begin
      if (accept) begin
        active <= 1'b1;
      end else if (result_taken & !advance) begin
        active <= 1'b0;
      end
      if (accept | advance) begin
        page_valid <= 1'b1;
      end else if (page_taken) begin
        page_valid <= 1'b0;
      end
      if (result_valid) begin
        hint_rsp_valid <= 1'b1;
      end else if (hint_rsp_ready) begin
        hint_rsp_valid <= 1'b0;
      end
      hint_grant <= open & !active & !accept;
      for (int g = 1; g < 7; g++) begin
        byte_carry[g] <= &(byte_full | (6'h3F << g));
      end
    end
  end

endmodule
