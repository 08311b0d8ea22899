module pickaxe_l1_response
  import pickaxe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        lookup,
  input  logic        lookup_high,
  input  logic        lookup_hit,
  input  logic        lookup_retry,
  input  logic [3:0]  lookup_id,
  input  logic [11:0] lookup_offset,
  input  logic [1:0]  lookup_offset_parity,

  input  logic        complete,
  input  logic [1:0]  complete_status,
  input  logic [3:0]  complete_id,
  input  logic [11:0] complete_offset,
  input  logic [1:0]  complete_offset_parity,

  input  logic [39:0] frame,
  input  logic [5:0]  frame_parity,
  input  logic [7:0]  attr,
  input  logic        attr_parity,
  input  logic        checker_error,
  input  logic        concat_enable,
  input  logic        inject_concat_parity,
  output logic        concat_error,

  output logic        rsp_valid,
  output logic [3:0]  rsp_id,
  output logic [51:0] rsp_ra,
  output logic [6:0]  rsp_ra_par,
  output logic [7:0]  rsp_attr,
  output logic        rsp_attr_par,
  output logic [1:0]  rsp_status
);

  logic [11:0] offset;
  logic [1:0]  offset_parity;
  logic [51:0] address;
  logic [6:0]  predicted;
  logic [6:0]  lanes;
  logic        translated;
  logic        failed;
  logic [1:0]  status;
  logic        answer;

  // page-offset concatenation
  assign offset = complete ? complete_offset : lookup_offset;
  assign offset_parity = complete ? complete_offset_parity : lookup_offset_parity;
  assign address = {frame, offset[11:1], offset[0] ^ inject_concat_parity};

  // lanes 0 and 1 take the offset, lane 1 shares its byte with frame bits 3 to 0
  assign predicted = {frame_parity[5:1], frame_parity[0] ^ offset_parity[1], offset_parity[0]};

  assign lanes[0] = ^address[7:0];
  assign lanes[1] = ^address[15:8];
  assign lanes[2] = ^address[23:16];
  assign lanes[3] = ^address[31:24];
  assign lanes[4] = ^address[39:32];
  assign lanes[5] = ^address[47:40];
  assign lanes[6] = ^address[51:48];

  assign translated = complete ? (complete_status == STATUS_DONE) : (lookup & lookup_hit);
  assign concat_error = translated & concat_enable & (lanes != predicted);
  assign failed = checker_error | concat_error;

  // status
  always_comb begin
    if (complete) begin
      status = (translated & failed) ? STATUS_ERROR : complete_status;
    end else if (lookup_high) begin
      status = STATUS_FAULT;
    end else if (lookup_hit) begin
      status = failed ? STATUS_ERROR : STATUS_DONE;
    end else begin
      status = STATUS_RETRY;
    end
  end

  assign answer = complete | (lookup & (lookup_high | lookup_hit | lookup_retry));

  // response register at the pins
  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_ra <= '0;
      rsp_ra_par <= '0;
      rsp_attr <= '0;
      rsp_attr_par <= 1'b0;
      rsp_status <= '0;
    end else begin
      rsp_valid <= answer;
      rsp_id <= complete ? complete_id : lookup_id;
      rsp_status <= status;
      if (answer & (status == STATUS_DONE)) begin
        rsp_ra <= address;
        rsp_ra_par <= predicted;
        rsp_attr <= attr;
        rsp_attr_par <= attr_parity;
      end else begin
        rsp_ra <= '0;
        rsp_ra_par <= '0;
        rsp_attr <= '0;
        rsp_attr_par <= 1'b0;
      end
    end
  end

endmodule
