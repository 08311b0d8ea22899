module pickaxe_response_merge
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4,
  localparam int SLOT_BITS = $clog2(WALK_SLOTS)
) (
  input  logic                  clk,
  input  logic                  reset,

  input  logic                  merge_lookup,
  input  logic                  merge_port,
  input  logic                  merge_hint,
  input  logic                  merge_install,
  input  logic                  merge_high,
  input  logic                  merge_hit,
  input  logic [2:0]            merge_hit_way,
  input  logic                  merge_tag_error,
  input  logic                  merge_index_error,
  input  logic                  merge_multiple_hit,
  input  logic                  merge_corrected,
  input  logic [2:0]            merge_corrected_way,
  input  logic                  merge_uncorrectable,
  input  logic [2:0]            merge_uncorrectable_way,
  input  logic                  merge_retry,
  input  logic [3:0]            merge_id,
  input  logic [43:0]           merge_va,
  input  logic [1:0]            merge_offset_parity,

  input  logic [3:0][39:0]      slice_frame,
  input  logic [3:0][5:0]       slice_frame_parity,
  input  logic [3:0][7:0]       slice_attr,
  input  logic [3:0]            slice_attr_parity,
  input  logic [3:0]            slice_error,

  input  logic [SLOT_BITS-1:0]  install_number,
  input  logic [1:0]            install_status,
  input  logic [39:0]           install_frame,
  input  logic [5:0]            install_frame_parity,
  input  logic [7:0]            install_attr,
  input  logic                  install_attr_parity,
  input  logic                  install_purged,
  input  logic                  complete_itlb,
  input  logic [3:0]            complete_itlb_id,
  input  logic [11:0]           complete_itlb_offset,
  input  logic [1:0]            complete_itlb_offset_parity,
  input  logic                  complete_dtlb,
  input  logic [3:0]            complete_dtlb_id,
  input  logic [11:0]           complete_dtlb_offset,
  input  logic [1:0]            complete_dtlb_offset_parity,

  input  logic                  merge_enable,
  input  logic                  concat_enable,
  input  logic                  inject_concat_parity,
  output logic                  inject_concat_act,

  output logic                  itlb_rsp_valid,
  output logic [3:0]            itlb_rsp_id,
  output logic [51:0]           itlb_rsp_ra,
  output logic [6:0]            itlb_rsp_ra_par,
  output logic [7:0]            itlb_rsp_attr,
  output logic                  itlb_rsp_attr_par,
  output logic [1:0]            itlb_rsp_status,
  output logic                  dtlb_rsp_valid,
  output logic [3:0]            dtlb_rsp_id,
  output logic [51:0]           dtlb_rsp_ra,
  output logic [6:0]            dtlb_rsp_ra_par,
  output logic [7:0]            dtlb_rsp_attr,
  output logic                  dtlb_rsp_attr_par,
  output logic [1:0]            dtlb_rsp_status,

  output logic                  hint_result_valid,
  output logic                  hint_result_hit,
  output logic                  hint_result_error,
  output logic [39:0]           frame,
  output logic [5:0]            frame_parity,

  output logic [6:0]            error_event,
  output logic [2:0]            error_location,
  output logic [31:0]           error_page
);

  logic [7:0] attr;
  logic       attr_parity;
  logic [5:0] lanes;
  logic       lane_error;
  logic       merge_error;
  logic       checker_error;
  logic       completion_done;
  logic [1:0] complete_status;
  logic       itlb_lookup;
  logic       dtlb_lookup;
  logic       itlb_concat_error;
  logic       dtlb_concat_error;
  logic [6:0] events;
  logic [2:0] location;

  // four-way merge, or the completing walk's result
  always_comb begin
    if (merge_install) begin
      frame = install_frame;
      frame_parity = install_frame_parity;
      attr = install_attr;
      attr_parity = install_attr_parity;
    end else begin
      frame = slice_frame[0] | slice_frame[1] | slice_frame[2] | slice_frame[3];
      frame_parity = slice_frame_parity[0] | slice_frame_parity[1] | slice_frame_parity[2] | slice_frame_parity[3];
      attr = slice_attr[0] | slice_attr[1] | slice_attr[2] | slice_attr[3];
      attr_parity = |slice_attr_parity;
    end
  end

  pickaxe_frame_parity u_merge_parity (
    .frame  (frame),
    .parity (lanes)
  );

  assign complete_status = install_purged ? STATUS_RETRY : install_status;
  assign completion_done = merge_install & (complete_status == STATUS_DONE);
  assign lane_error = (lanes != frame_parity) | ((^attr) != attr_parity);
  assign merge_error = merge_enable & ((|slice_error) | ((merge_hit | completion_done) & lane_error));
  assign checker_error = merge_tag_error | merge_index_error | merge_multiple_hit | merge_error;

  // per-port responses
  assign itlb_lookup = merge_lookup & !merge_port;
  assign dtlb_lookup = merge_lookup & merge_port;
  assign inject_concat_act = inject_concat_parity & merge_lookup & merge_hit;

  pickaxe_l1_response u_itlb_response (
    .clk                    (clk),
    .reset                  (reset),
    .lookup                 (itlb_lookup),
    .lookup_high            (merge_high),
    .lookup_hit             (merge_hit),
    .lookup_retry           (merge_retry),
    .lookup_id              (merge_id),
    .lookup_offset          (merge_va[11:0]),
    .lookup_offset_parity   (merge_offset_parity),
    .complete               (merge_install & complete_itlb),
    .complete_status        (complete_status),
    .complete_id            (complete_itlb_id),
    .complete_offset        (complete_itlb_offset),
    .complete_offset_parity (complete_itlb_offset_parity),
    .frame                  (frame),
    .frame_parity           (frame_parity),
    .attr                   (attr),
    .attr_parity            (attr_parity),
    .checker_error          (checker_error),
    .concat_enable          (concat_enable),
    .inject_concat_parity   (inject_concat_act & !merge_port),
    .concat_error           (itlb_concat_error),
    .rsp_valid              (itlb_rsp_valid),
    .rsp_id                 (itlb_rsp_id),
    .rsp_ra                 (itlb_rsp_ra),
    .rsp_ra_par             (itlb_rsp_ra_par),
    .rsp_attr               (itlb_rsp_attr),
    .rsp_attr_par           (itlb_rsp_attr_par),
    .rsp_status             (itlb_rsp_status)
  );

  pickaxe_l1_response u_dtlb_response (
    .clk                    (clk),
    .reset                  (reset),
    .lookup                 (dtlb_lookup),
    .lookup_high            (merge_high),
    .lookup_hit             (merge_hit),
    .lookup_retry           (merge_retry),
    .lookup_id              (merge_id),
    .lookup_offset          (merge_va[11:0]),
    .lookup_offset_parity   (merge_offset_parity),
    .complete               (merge_install & complete_dtlb),
    .complete_status        (complete_status),
    .complete_id            (complete_dtlb_id),
    .complete_offset        (complete_dtlb_offset),
    .complete_offset_parity (complete_dtlb_offset_parity),
    .frame                  (frame),
    .frame_parity           (frame_parity),
    .attr                   (attr),
    .attr_parity            (attr_parity),
    .checker_error          (checker_error),
    .concat_enable          (concat_enable),
    .inject_concat_parity   (inject_concat_act & merge_port),
    .concat_error           (dtlb_concat_error),
    .rsp_valid              (dtlb_rsp_valid),
    .rsp_id                 (dtlb_rsp_id),
    .rsp_ra                 (dtlb_rsp_ra),
    .rsp_ra_par             (dtlb_rsp_ra_par),
    .rsp_attr               (dtlb_rsp_attr),
    .rsp_attr_par           (dtlb_rsp_attr_par),
    .rsp_status             (dtlb_rsp_status)
  );

  // hint page result
  assign hint_result_valid = merge_hint;
  assign hint_result_hit = merge_hit;
  assign hint_result_error = checker_error;

  // error events, location of the lowest class
  assign events[ERROR_TLB_CORRECTED] = merge_corrected;
  assign events[ERROR_TLB_UNCORRECTABLE] = merge_uncorrectable;
  assign events[ERROR_TAG_PARITY] = merge_tag_error;
  assign events[ERROR_INDEX_PARITY] = merge_index_error;
  assign events[ERROR_MULTIPLE_HIT] = merge_multiple_hit;
  assign events[ERROR_MERGE_PARITY] = merge_error;
  assign events[ERROR_CONCAT_PARITY] = itlb_concat_error | dtlb_concat_error;

  always_comb begin
    if (merge_corrected) begin
      location = merge_corrected_way;
    end else if (merge_uncorrectable) begin
      location = merge_uncorrectable_way;
    end else if (merge_install) begin
      location = 3'(install_number);
    end else begin
      location = merge_hit_way;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_event <= '0;
      error_location <= '0;
      error_page <= '0;
    end else begin
      error_event <= events;
      if (merge_lookup | merge_hint | merge_install) begin
        error_location <= location;
        error_page <= merge_va[43:12];
      end
    end
  end

endmodule
