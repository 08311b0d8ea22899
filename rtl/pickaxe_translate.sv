module pickaxe_translate
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4,
  localparam int SLOT_BITS = $clog2(WALK_SLOTS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  input  logic                     itlb_req_valid,
  output logic                     itlb_grant,
  input  logic [63:0]              itlb_req_va,
  input  logic [11:0]              itlb_req_asid,
  input  logic [3:0]               itlb_req_id,
  output logic                     itlb_rsp_valid,
  output logic [3:0]               itlb_rsp_id,
  output logic [51:0]              itlb_rsp_ra,
  output logic [6:0]               itlb_rsp_ra_par,
  output logic [7:0]               itlb_rsp_attr,
  output logic                     itlb_rsp_attr_par,
  output logic [1:0]               itlb_rsp_status,

  input  logic                     dtlb_req_valid,
  output logic                     dtlb_grant,
  input  logic [63:0]              dtlb_req_va,
  input  logic [11:0]              dtlb_req_asid,
  input  logic [3:0]               dtlb_req_id,
  output logic                     dtlb_rsp_valid,
  output logic [3:0]               dtlb_rsp_id,
  output logic [51:0]              dtlb_rsp_ra,
  output logic [6:0]               dtlb_rsp_ra_par,
  output logic [7:0]               dtlb_rsp_attr,
  output logic                     dtlb_rsp_attr_par,
  output logic [1:0]               dtlb_rsp_status,

  input  logic                     hint_req_valid,
  output logic                     hint_grant,
  input  logic [51:0]              hint_req_vpn,
  input  logic [7:0]               hint_req_pages,
  input  logic [11:0]              hint_req_asid,
  output logic                     hint_rsp_valid,
  input  logic                     hint_rsp_ready,
  output logic [39:0]              hint_rsp_frame,
  output logic [5:0]               hint_rsp_frame_par,
  output logic [1:0]               hint_rsp_status,

  output logic                     walk_start_valid,
  output logic [SLOT_BITS-1:0]     walk_start_slot,
  output logic [44:0]              walk_start_vpn,
  output logic [4:0]               walk_start_index_par,
  output logic [11:0]              walk_start_asid,
  output logic [1:0]               walk_start_asid_par,

  input  logic                     done_valid,
  output logic                     done_ready,
  input  logic [SLOT_BITS-1:0]     done_slot,
  input  logic [1:0]               done_status,
  input  logic [39:0]              done_frame,
  input  logic [5:0]               done_frame_par,
  input  logic [7:0]               done_attr,
  input  logic                     done_attr_par,

  output logic                     walk_purge,
  output logic                     walk_init_start,
  input  logic                     walk_init_done,

  input  logic                     config_valid,
  input  logic [CHECKERS-1:0]      check_enable,
  input  logic [INJECTIONS-1:0]    inject_armed,
  output logic [INJECTIONS-1:0]    inject_taken,
  input  logic                     purge_request,
  output logic                     purge_accept,
  output logic                     busy,

  output logic [ERROR_CLASSES-1:0] error_event,
  output logic [2:0]               error_location,
  output logic [7:0]               error_set,
  output logic [31:0]              error_page
);

  function automatic logic [2:0] lowest_way(input logic [7:0] ways);
    lowest_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (ways[w]) begin
        lowest_way = 3'(w);
      end
    end
  endfunction

  // control
  logic        open;
  logic        closed;
  logic        purging;
  logic        init_start;
  logic        init_write;
  logic [7:0]  init_set;
  logic        pipeline_busy;

  // request register, edge 0
  logic        request_lookup;
  logic        request_port;
  logic        request_hint;
  logic        request_install;
  logic        request_high;
  logic [3:0]  request_id;
  logic [56:0] request_va;
  logic [11:0] request_asid;
  logic [7:0]  ram_select;
  logic [7:0]  ram_write;

  // address stage, edge 1
  logic        address_lookup;
  logic        address_port;
  logic        address_hint;
  logic        address_install;
  logic        address_read;
  logic        address_high;
  logic [3:0]  address_id;
  logic [56:0] address_va;
  logic [11:0] address_asid;
  logic        address_tag_parity;
  logic        address_set_parity;
  logic [4:0]  address_walk_parity;
  logic [1:0]  address_asid_parity;
  logic [1:0]  address_offset_parity;

  // decode stage, edge 2
  logic        decode_lookup;
  logic        decode_port;
  logic        decode_hint;
  logic        decode_install;
  logic        decode_read;
  logic        decode_high;
  logic [3:0]  decode_id;
  logic [56:0] decode_va;
  logic [11:0] decode_asid;
  logic        decode_tag_parity;
  logic        decode_set_parity;
  logic [4:0]  decode_walk_parity;
  logic [1:0]  decode_asid_parity;
  logic [1:0]  decode_offset_parity;

  // compare stage, edge 3
  logic        compare_lookup;
  logic        compare_port;
  logic        compare_hint;
  logic        compare_install;
  logic        compare_high;
  logic [3:0]  compare_id;
  logic [56:0] compare_va;
  logic [11:0] compare_asid;
  logic        compare_tag_parity;
  logic        compare_set_parity;
  logic [4:0]  compare_walk_parity;
  logic [1:0]  compare_asid_parity;
  logic [1:0]  compare_offset_parity;
  logic [7:0]  compare_hit;
  logic        compare_tag_error;
  logic        compare_index_error;
  logic        compare_multiple_hit;
  logic [7:0]  compare_way_valid;
  logic [7:0]  compare_uncorrectable;
  logic [7:0]  compare_corrected;

  // merge stage, edge 4
  logic        merge_lookup;
  logic        merge_port;
  logic        merge_hint;
  logic        merge_install;
  logic        merge_high;
  logic        merge_hit;
  logic [2:0]  merge_hit_way;
  logic        merge_tag_error;
  logic        merge_index_error;
  logic        merge_multiple_hit;
  logic        merge_corrected;
  logic [2:0]  merge_corrected_way;
  logic        merge_uncorrectable;
  logic [2:0]  merge_uncorrectable_way;
  logic        merge_retry;
  logic [3:0]  merge_id;
  logic [43:0] merge_va;
  logic [1:0]  merge_offset_parity;

  // slices
  logic [7:0]       way_hit;
  logic [7:0]       way_tag_error;
  logic [7:0]       way_index_error;
  logic [7:0]       way_valid;
  logic [7:0]       way_corrected;
  logic [7:0]       way_uncorrectable;
  logic [7:0]       forced_hit;
  logic             hit_now;
  logic             multiple_hit;
  logic [3:0][39:0] slice_frame;
  logic [3:0][5:0]  slice_frame_parity;
  logic [3:0][7:0]  slice_attr;
  logic [3:0]       slice_attr_parity;
  logic [3:0]       slice_error;

  // install
  logic                 take;
  logic                 install_slot;
  logic [SLOT_BITS-1:0] install_number;
  logic [44:0]          install_page;
  logic [7:0]           install_way;
  logic                 install_marking;
  logic                 install_write;
  logic                 install_purged;
  logic [63:0]          tag_codeword;
  logic [63:0]          data_codeword;
  logic [1:0]           install_status;
  logic [39:0]          install_frame;
  logic [5:0]           install_frame_parity;
  logic [7:0]           install_attr;
  logic                 install_attr_parity;

  logic [44:0] done_page;
  logic [11:0] done_asid;
  logic        done_tag_parity;
  logic        done_set_parity;
  logic [7:0]  done_valid_ways;
  logic [7:0]  done_uncorrectable_ways;
  logic        done_purged;
  logic        complete_purged;
  logic        complete_itlb;
  logic [3:0]  complete_itlb_id;
  logic [11:0] complete_itlb_offset;
  logic [1:0]  complete_itlb_offset_parity;
  logic        complete_dtlb;
  logic [3:0]  complete_dtlb_id;
  logic [11:0] complete_dtlb_offset;
  logic [1:0]  complete_dtlb_offset_parity;

  // hint
  logic        hint_page_valid;
  logic [51:0] hint_page_vpn;
  logic [11:0] hint_page_asid;
  logic        hint_page_taken;
  logic        hint_result_valid;
  logic        hint_result_hit;
  logic        hint_result_error;
  logic [39:0] result_frame;
  logic [5:0]  result_frame_parity;

  // injections and errors
  logic [6:0]  inject_spent;
  logic [6:0]  inject_usable;
  logic [6:0]  inject_act;
  logic [6:0]  inject_done;
  logic [6:0]  events;

  // initialization and purge
  assign pipeline_busy = request_lookup | request_hint | request_install
                       | address_lookup | address_hint | address_install
                       | decode_lookup | decode_hint | decode_install
                       | compare_lookup | compare_hint | compare_install
                       | merge_lookup | merge_hint | merge_install
                       | install_slot;

  pickaxe_array_init u_init (
    .clk             (clk),
    .reset           (reset),
    .config_valid    (config_valid),
    .purge_request   (purge_request),
    .pipeline_busy   (pipeline_busy),
    .walk_init_done  (walk_init_done),
    .open            (open),
    .closed          (closed),
    .purging         (purging),
    .init_start      (init_start),
    .init_write      (init_write),
    .init_set        (init_set),
    .purge_accept    (purge_accept),
    .walk_init_start (walk_init_start),
    .busy            (busy)
  );

  assign walk_purge = purge_accept;

  // front end and slot arbiter
  pickaxe_request_front u_front (
    .clk             (clk),
    .reset           (reset),
    .itlb_req_valid  (itlb_req_valid),
    .itlb_req_va     (itlb_req_va),
    .itlb_req_asid   (itlb_req_asid),
    .itlb_req_id     (itlb_req_id),
    .itlb_grant      (itlb_grant),
    .dtlb_req_valid  (dtlb_req_valid),
    .dtlb_req_va     (dtlb_req_va),
    .dtlb_req_asid   (dtlb_req_asid),
    .dtlb_req_id     (dtlb_req_id),
    .dtlb_grant      (dtlb_grant),
    .open            (open),
    .install_reserve (take),
    .install_slot    (install_slot),
    .install_page    (install_page),
    .install_way     (install_way),
    .install_write   (install_write),
    .init_write      (init_write),
    .init_set        (init_set),
    .hint_page_valid (hint_page_valid),
    .hint_page_vpn   (hint_page_vpn),
    .hint_page_asid  (hint_page_asid),
    .hint_page_taken (hint_page_taken),
    .request_lookup  (request_lookup),
    .request_port    (request_port),
    .request_hint    (request_hint),
    .request_install (request_install),
    .request_high    (request_high),
    .request_id      (request_id),
    .request_va      (request_va),
    .request_asid    (request_asid),
    .ram_select      (ram_select),
    .ram_write       (ram_write)
  );

  // request parity, generated once behind the request register
  always_ff @(posedge clk) begin
    if (reset) begin
      address_lookup <= 1'b0;
      address_port <= 1'b0;
      address_hint <= 1'b0;
      address_install <= 1'b0;
      address_read <= 1'b0;
      address_high <= 1'b0;
      address_id <= '0;
      address_va <= '0;
      address_asid <= '0;
      address_tag_parity <= 1'b0;
      address_set_parity <= 1'b0;
      address_walk_parity <= '0;
      address_asid_parity <= '0;
      address_offset_parity <= '0;
    end else begin
      address_lookup <= request_lookup;
      address_port <= request_port;
      address_hint <= request_hint;
      address_install <= request_install;
      address_read <= (request_lookup | request_hint) & !request_high;
      address_high <= request_high;
      address_id <= request_id;
      address_va <= request_va;
      address_asid <= request_asid;
      address_tag_parity <= ^{request_va[56:20], request_asid};
      address_set_parity <= ^request_va[19:12];
      address_walk_parity[0] <= ^request_va[20:12];
      address_walk_parity[1] <= ^request_va[29:21];
      address_walk_parity[2] <= ^request_va[38:30];
      address_walk_parity[3] <= ^request_va[47:39];
      address_walk_parity[4] <= ^request_va[56:48];
      address_asid_parity[1] <= ^request_asid[11:5];
      address_asid_parity[0] <= ^request_asid[4:0];
      address_offset_parity[1] <= ^request_va[11:8];
      address_offset_parity[0] <= ^request_va[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_lookup <= 1'b0;
      decode_port <= 1'b0;
      decode_hint <= 1'b0;
      decode_install <= 1'b0;
      decode_read <= 1'b0;
      decode_high <= 1'b0;
      decode_id <= '0;
      decode_va <= '0;
      decode_asid <= '0;
      decode_tag_parity <= 1'b0;
      decode_set_parity <= 1'b0;
      decode_walk_parity <= '0;
      decode_asid_parity <= '0;
      decode_offset_parity <= '0;
    end else begin
      decode_lookup <= address_lookup;
      decode_port <= address_port;
      decode_hint <= address_hint;
      decode_install <= address_install;
      decode_read <= address_read;
      decode_high <= address_high;
      decode_id <= address_id;
      decode_va <= address_va;
      decode_asid <= address_asid;
      decode_tag_parity <= address_tag_parity;
      decode_set_parity <= address_set_parity;
      decode_walk_parity <= address_walk_parity;
      decode_asid_parity <= address_asid_parity;
      decode_offset_parity <= address_offset_parity;
    end
  end

  // slices
  for (genvar s = 0; s < 4; s++) begin : g_slice
    pickaxe_tlb_slice u_slice (
      .clk                 (clk),
      .reset               (reset),
      .ram_select          (ram_select[2*s +: 2]),
      .ram_write           (ram_write[2*s +: 2]),
      .ram_address         (request_va[19:12]),
      .tag_write_data      (tag_codeword),
      .data_write_data     (data_codeword),
      .ecc_enable          (check_enable[CHECK_TLB_ECC]),
      .decode_read         (decode_read),
      .decode_tag          (decode_va[56:20]),
      .decode_asid         (decode_asid),
      .decode_tag_parity   (decode_tag_parity),
      .decode_set_parity   (decode_set_parity),
      .inject_tag_parity   (inject_usable[INJECT_TAG_PARITY]),
      .inject_index_parity (inject_usable[INJECT_INDEX_PARITY]),
      .hit                 (way_hit[2*s +: 2]),
      .tag_parity_error    (way_tag_error[2*s +: 2]),
      .index_parity_error  (way_index_error[2*s +: 2]),
      .way_valid           (way_valid[2*s +: 2]),
      .corrected           (way_corrected[2*s +: 2]),
      .uncorrectable       (way_uncorrectable[2*s +: 2]),
      .compare_hit         (compare_hit[2*s +: 2]),
      .inject_merge_parity (inject_act[INJECT_MERGE_PARITY]),
      .merge_frame         (slice_frame[s]),
      .merge_frame_parity  (slice_frame_parity[s]),
      .merge_attr          (slice_attr[s]),
      .merge_attr_parity   (slice_attr_parity[s]),
      .merge_error         (slice_error[s])
    );
  end

  // hit checks across the slices
  assign hit_now = |way_hit;

  // the multiple-hit injection forces the next way's hit bit for the checker only, the merge keeps the real hits
  assign forced_hit = way_hit | ({way_hit[6:0], way_hit[7]} & {8{inject_usable[INJECT_MULTIPLE_HIT]}});

  always_comb begin
    multiple_hit = 1'b0;
    for (int i = 0; i < 7; i++) begin
      multiple_hit = multiple_hit | (forced_hit[i] & (|(forced_hit >> (i + 1))));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_lookup <= 1'b0;
      compare_port <= 1'b0;
      compare_hint <= 1'b0;
      compare_install <= 1'b0;
      compare_high <= 1'b0;
      compare_id <= '0;
      compare_va <= '0;
      compare_asid <= '0;
      compare_tag_parity <= 1'b0;
      compare_set_parity <= 1'b0;
      compare_walk_parity <= '0;
      compare_asid_parity <= '0;
      compare_offset_parity <= '0;
      compare_hit <= '0;
      compare_tag_error <= 1'b0;
      compare_index_error <= 1'b0;
      compare_multiple_hit <= 1'b0;
      compare_way_valid <= '0;
      compare_uncorrectable <= '0;
      compare_corrected <= '0;
    end else begin
      compare_lookup <= decode_lookup;
      compare_port <= decode_port;
      compare_hint <= decode_hint;
      compare_install <= decode_install;
      compare_high <= decode_high;
      compare_id <= decode_id;
      compare_va <= decode_va;
      compare_asid <= decode_asid;
      compare_tag_parity <= decode_tag_parity;
      compare_set_parity <= decode_set_parity;
      compare_walk_parity <= decode_walk_parity;
      compare_asid_parity <= decode_asid_parity;
      compare_offset_parity <= decode_offset_parity;
      compare_hit <= way_hit;
      compare_tag_error <= check_enable[CHECK_TAG_PARITY] & (|way_tag_error);
      compare_index_error <= check_enable[CHECK_INDEX_PARITY] & (|way_index_error);
      compare_multiple_hit <= check_enable[CHECK_MULTIPLE_HIT] & multiple_hit;
      compare_way_valid <= way_valid;
      compare_uncorrectable <= way_uncorrectable;
      compare_corrected <= way_corrected;
    end
  end

  // miss handler
  pickaxe_miss_handler #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_miss (
    .clk                         (clk),
    .reset                       (reset),
    .test_enable                 (test_enable),
    .miss                        (compare_lookup & !compare_high & !(|compare_hit)),
    .port                        (compare_port),
    .id                          (compare_id),
    .va                          (compare_va),
    .asid                        (compare_asid),
    .tag_parity                  (compare_tag_parity),
    .set_parity                  (compare_set_parity),
    .walk_parity                 (compare_walk_parity),
    .asid_parity                 (compare_asid_parity),
    .offset_parity               (compare_offset_parity),
    .way_valid                   (compare_way_valid),
    .way_uncorrectable           (compare_uncorrectable),
    .closed                      (closed),
    .purging                     (purging),
    .retry                       (merge_retry),
    .walk_start_valid            (walk_start_valid),
    .walk_start_slot             (walk_start_slot),
    .walk_start_vpn              (walk_start_vpn),
    .walk_start_index_par        (walk_start_index_par),
    .walk_start_asid             (walk_start_asid),
    .walk_start_asid_par         (walk_start_asid_par),
    .take                        (take),
    .done_slot                   (done_slot),
    .done_page                   (done_page),
    .done_asid                   (done_asid),
    .done_tag_parity             (done_tag_parity),
    .done_set_parity             (done_set_parity),
    .done_valid_ways             (done_valid_ways),
    .done_uncorrectable_ways     (done_uncorrectable_ways),
    .done_purged                 (done_purged),
    .marking                     (install_marking),
    .mark_set                    (install_page[7:0]),
    .mark_way                    (install_way),
    .finish                      (merge_install),
    .install_number              (install_number),
    .complete_purged             (complete_purged),
    .complete_itlb               (complete_itlb),
    .complete_itlb_id            (complete_itlb_id),
    .complete_itlb_offset        (complete_itlb_offset),
    .complete_itlb_offset_parity (complete_itlb_offset_parity),
    .complete_dtlb               (complete_dtlb),
    .complete_dtlb_id            (complete_dtlb_id),
    .complete_dtlb_offset        (complete_dtlb_offset),
    .complete_dtlb_offset_parity (complete_dtlb_offset_parity)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_lookup <= 1'b0;
      merge_port <= 1'b0;
      merge_hint <= 1'b0;
      merge_install <= 1'b0;
      merge_high <= 1'b0;
      merge_hit <= 1'b0;
      merge_hit_way <= '0;
      merge_tag_error <= 1'b0;
      merge_index_error <= 1'b0;
      merge_multiple_hit <= 1'b0;
      merge_corrected <= 1'b0;
      merge_corrected_way <= '0;
      merge_uncorrectable <= 1'b0;
      merge_uncorrectable_way <= '0;
      merge_id <= '0;
      merge_va <= '0;
      merge_offset_parity <= '0;
    end else begin
      merge_lookup <= compare_lookup;
      merge_port <= compare_port;
      merge_hint <= compare_hint;
      merge_install <= compare_install;
      merge_high <= compare_high;
      merge_hit <= |compare_hit;
      merge_hit_way <= lowest_way(compare_hit);
      merge_tag_error <= compare_tag_error;
      merge_index_error <= compare_index_error;
      merge_multiple_hit <= compare_multiple_hit;
      merge_corrected <= |compare_corrected;
      merge_corrected_way <= lowest_way(compare_corrected);
      merge_uncorrectable <= |compare_uncorrectable;
      merge_uncorrectable_way <= lowest_way(compare_uncorrectable);
      merge_id <= compare_id;
      merge_va <= compare_va[43:0];
      merge_offset_parity <= compare_offset_parity;
    end
  end

  // four-way merge and responses
  pickaxe_response_merge #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_response (
    .clk                         (clk),
    .reset                       (reset),
    .merge_lookup                (merge_lookup),
    .merge_port                  (merge_port),
    .merge_hint                  (merge_hint),
    .merge_install               (merge_install),
    .merge_high                  (merge_high),
    .merge_hit                   (merge_hit),
    .merge_hit_way               (merge_hit_way),
    .merge_tag_error             (merge_tag_error),
    .merge_index_error           (merge_index_error),
    .merge_multiple_hit          (merge_multiple_hit),
    .merge_corrected             (merge_corrected),
    .merge_corrected_way         (merge_corrected_way),
    .merge_uncorrectable         (merge_uncorrectable),
    .merge_uncorrectable_way     (merge_uncorrectable_way),
    .merge_retry                 (merge_retry),
    .merge_id                    (merge_id),
    .merge_va                    (merge_va),
    .merge_offset_parity         (merge_offset_parity),
    .slice_frame                 (slice_frame),
    .slice_frame_parity          (slice_frame_parity),
    .slice_attr                  (slice_attr),
    .slice_attr_parity           (slice_attr_parity),
    .slice_error                 (slice_error),
    .install_number              (install_number),
    .install_status              (install_status),
    .install_frame               (install_frame),
    .install_frame_parity        (install_frame_parity),
    .install_attr                (install_attr),
    .install_attr_parity         (install_attr_parity),
    .install_purged              (install_purged),
    .complete_itlb               (complete_itlb),
    .complete_itlb_id            (complete_itlb_id),
    .complete_itlb_offset        (complete_itlb_offset),
    .complete_itlb_offset_parity (complete_itlb_offset_parity),
    .complete_dtlb               (complete_dtlb),
    .complete_dtlb_id            (complete_dtlb_id),
    .complete_dtlb_offset        (complete_dtlb_offset),
    .complete_dtlb_offset_parity (complete_dtlb_offset_parity),
    .merge_enable                (check_enable[CHECK_MERGE_PARITY]),
    .concat_enable               (check_enable[CHECK_CONCAT_PARITY]),
    .inject_concat_parity        (inject_usable[INJECT_CONCAT_PARITY]),
    .inject_concat_act           (inject_act[INJECT_CONCAT_PARITY]),
    .itlb_rsp_valid              (itlb_rsp_valid),
    .itlb_rsp_id                 (itlb_rsp_id),
    .itlb_rsp_ra                 (itlb_rsp_ra),
    .itlb_rsp_ra_par             (itlb_rsp_ra_par),
    .itlb_rsp_attr               (itlb_rsp_attr),
    .itlb_rsp_attr_par           (itlb_rsp_attr_par),
    .itlb_rsp_status             (itlb_rsp_status),
    .dtlb_rsp_valid              (dtlb_rsp_valid),
    .dtlb_rsp_id                 (dtlb_rsp_id),
    .dtlb_rsp_ra                 (dtlb_rsp_ra),
    .dtlb_rsp_ra_par             (dtlb_rsp_ra_par),
    .dtlb_rsp_attr               (dtlb_rsp_attr),
    .dtlb_rsp_attr_par           (dtlb_rsp_attr_par),
    .dtlb_rsp_status             (dtlb_rsp_status),
    .hint_result_valid           (hint_result_valid),
    .hint_result_hit             (hint_result_hit),
    .hint_result_error           (hint_result_error),
    .frame                       (result_frame),
    .frame_parity                (result_frame_parity),
    .error_event                 (events),
    .error_location              (error_location),
    .error_page                  (error_page)
  );

  assign error_event = {{(ERROR_CLASSES - 7){1'b0}}, events};
  assign error_set = error_page[7:0];

  // install unit
  pickaxe_install_unit #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_install (
    .clk                  (clk),
    .reset                (reset),
    .test_enable          (test_enable),
    .open                 (open),
    .purging              (purging),
    .init_start           (init_start),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_slot            (done_slot),
    .done_status          (done_status),
    .done_frame           (done_frame),
    .done_frame_par       (done_frame_par),
    .done_attr            (done_attr),
    .done_attr_par        (done_attr_par),
    .entry_page           (done_page),
    .entry_asid           (done_asid),
    .entry_tag_parity     (done_tag_parity),
    .entry_set_parity     (done_set_parity),
    .entry_valid          (done_valid_ways),
    .entry_uncorrectable  (done_uncorrectable_ways),
    .entry_purged         (done_purged),
    .slot_purged          (complete_purged),
    .inject_single        (inject_usable[INJECT_TLB_SINGLE]),
    .inject_double        (inject_usable[INJECT_TLB_DOUBLE]),
    .inject_single_act    (inject_act[INJECT_TLB_SINGLE]),
    .inject_double_act    (inject_act[INJECT_TLB_DOUBLE]),
    .finish               (merge_install),
    .take                 (take),
    .install_slot         (install_slot),
    .install_number       (install_number),
    .install_page         (install_page),
    .install_way          (install_way),
    .install_marking      (install_marking),
    .install_write        (install_write),
    .install_purged       (install_purged),
    .tag_codeword         (tag_codeword),
    .data_codeword        (data_codeword),
    .install_status       (install_status),
    .install_frame        (install_frame),
    .install_frame_parity (install_frame_parity),
    .install_attr         (install_attr),
    .install_attr_parity  (install_attr_parity)
  );

  // hint unit
  pickaxe_hint_unit u_hint (
    .clk                 (clk),
    .reset               (reset),
    .test_enable         (test_enable),
    .open                (open),
    .hint_req_valid      (hint_req_valid),
    .hint_grant          (hint_grant),
    .hint_req_vpn        (hint_req_vpn),
    .hint_req_pages      (hint_req_pages),
    .hint_req_asid       (hint_req_asid),
    .page_valid          (hint_page_valid),
    .page_vpn            (hint_page_vpn),
    .page_asid           (hint_page_asid),
    .page_taken          (hint_page_taken),
    .result_valid        (hint_result_valid),
    .result_hit          (hint_result_hit),
    .result_error        (hint_result_error),
    .result_frame        (result_frame),
    .result_frame_parity (result_frame_parity),
    .hint_rsp_valid      (hint_rsp_valid),
    .hint_rsp_ready      (hint_rsp_ready),
    .hint_rsp_frame      (hint_rsp_frame),
    .hint_rsp_frame_par  (hint_rsp_frame_par),
    .hint_rsp_status     (hint_rsp_status)
  );

  // an armed injection acts once and is then ignored until control clears the bit
  assign inject_usable = inject_armed[6:0] & ~inject_spent;
  assign inject_act[INJECT_TAG_PARITY] = inject_usable[INJECT_TAG_PARITY] & hit_now;
  assign inject_act[INJECT_INDEX_PARITY] = inject_usable[INJECT_INDEX_PARITY] & hit_now;
  assign inject_act[INJECT_MULTIPLE_HIT] = inject_usable[INJECT_MULTIPLE_HIT] & hit_now;
  assign inject_act[INJECT_MERGE_PARITY] = inject_usable[INJECT_MERGE_PARITY] & (|compare_hit);

  always_ff @(posedge clk) begin
    if (reset) begin
      inject_spent <= '0;
      inject_done <= '0;
    end else begin
      inject_spent <= (inject_spent | inject_act) & inject_armed[6:0];
      inject_done <= inject_act;
    end
  end

  assign inject_taken = {{(INJECTIONS - 7){1'b0}}, inject_done};

endmodule
