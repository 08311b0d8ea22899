module pickaxe_walk_unit
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  output logic                          l2_req_valid,
  input  logic                          l2_req_ready,
  output logic [63:0]                   l2_req_addr,
  output logic [7:0]                    l2_req_addr_par,
  output logic [2:0]                    l2_req_id,
  input  logic                          l2_rsp_valid,
  input  logic [2:0]                    l2_rsp_id,
  input  logic [63:0]                   l2_rsp_data,
  input  logic [7:0]                    l2_rsp_data_par,
  input  logic                          l2_rsp_err,

  input  logic                          walk_start_valid,
  input  logic [$clog2(WALK_SLOTS)-1:0] walk_start_slot,
  input  logic [44:0]                   walk_start_vpn,
  input  logic [4:0]                    walk_start_index_par,
  input  logic [11:0]                   walk_start_asid,
  input  logic [1:0]                    walk_start_asid_par,

  output logic                          done_valid,
  input  logic                          done_ready,
  output logic [$clog2(WALK_SLOTS)-1:0] done_slot,
  output logic [1:0]                    done_status,
  output logic [39:0]                   done_frame,
  output logic [5:0]                    done_frame_par,
  output logic [7:0]                    done_attr,
  output logic                          done_attr_par,

  input  logic                          walk_purge,
  input  logic                          walk_init_start,
  output logic                          walk_init_done,

  input  logic [51:15]                  dir_base,
  input  logic [CHECKERS-1:0]           check_enable,
  input  logic [INJECTIONS-1:0]         inject_armed,
  output logic [INJECTIONS-1:0]         inject_taken,

  output logic [ERROR_CLASSES-1:0]      error_event,
  output logic [2:0]                    error_location,
  output logic [7:0]                    error_set,
  output logic [31:0]                   error_page
);

  localparam int SLOT_BITS = $clog2(WALK_SLOTS);

  logic                 a_request_valid;
  logic [51:0]          a_request_address;
  logic [6:0]           a_request_parity;
  logic [SLOT_BITS-1:0] a_request_slot;
  logic                 a_lookup_valid;
  logic [SLOT_BITS-1:0] a_lookup_slot;
  logic [44:0]          a_lookup_vpn;
  logic [11:0]          a_lookup_asid;
  logic                 a_fill_valid;
  logic [26:0]          a_fill_region;
  logic [11:0]          a_fill_asid;
  logic [39:0]          a_fill_frame;
  logic [5:0]           a_fill_frame_par;
  logic                 a_fill_tag_par;
  logic                 a_fill_index_par;
  logic [126:0]         a_compare_word;
  logic                 a_check_valid;
  logic                 a_residue_mismatch;
  logic                 a_parity_mismatch;
  logic                 a_response_taken;
  logic                 a_l2_error;
  logic [SLOT_BITS-1:0] a_step_slot;
  logic [31:0]          a_step_page;

  logic                 b_request_valid;
  logic [51:0]          b_request_address;
  logic [6:0]           b_request_parity;
  logic [SLOT_BITS-1:0] b_request_slot;
  logic                 b_lookup_valid;
  logic [SLOT_BITS-1:0] b_lookup_slot;
  logic [44:0]          b_lookup_vpn;
  logic [11:0]          b_lookup_asid;
  logic                 b_fill_valid;
  logic [26:0]          b_fill_region;
  logic [11:0]          b_fill_asid;
  logic [39:0]          b_fill_frame;
  logic [5:0]           b_fill_frame_par;
  logic                 b_fill_tag_par;
  logic                 b_fill_index_par;
  logic                 b_done_valid;
  logic [SLOT_BITS-1:0] b_done_slot;
  logic [1:0]           b_done_status;
  logic [39:0]          b_done_frame;
  logic [5:0]           b_done_frame_par;
  logic [7:0]           b_done_attr;
  logic                 b_done_attr_par;
  logic [126:0]         b_compare_word;
  logic                 b_check_valid;
  logic                 b_residue_mismatch;
  logic                 b_parity_mismatch;
  logic                 b_response_taken;
  logic                 b_l2_error;
  logic [SLOT_BITS-1:0] b_step_slot;
  logic [31:0]          b_step_page;

  logic                 lookup_grant;
  logic                 cache_valid;
  logic [SLOT_BITS-1:0] cache_slot;
  logic                 cache_hit;
  logic [39:0]          cache_frame;
  logic [5:0]           cache_frame_par;
  logic                 cache_corrected;
  logic                 cache_uncorrectable;
  logic [SLOT_BITS-1:0] cache_event_slot;
  logic [6:0]           cache_event_index;
  logic [31:0]          cache_event_page;
  logic                 single_taken;
  logic                 double_taken;

  logic restart;
  logic residue_error;
  logic parity_error;
  logic lockstep_error;
  logic lockstep_taken;
  logic walker_event;

  logic [2:0]  logged_step_slot;
  logic [31:0] logged_step_page;
  logic [2:0]  logged_cache_slot;
  logic [6:0]  logged_cache_index;
  logic [31:0] logged_cache_page;

  // walker A, on the L2 port
  pickaxe_walker #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_walker_a (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_id             (l2_rsp_id),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_data_par       (l2_rsp_data_par),
    .l2_rsp_err            (l2_rsp_err),
    .l2_req_ready          (l2_req_ready),
    .request_valid         (a_request_valid),
    .request_address       (a_request_address),
    .request_parity        (a_request_parity),
    .request_slot          (a_request_slot),
    .walk_start_valid      (walk_start_valid),
    .walk_start_slot       (walk_start_slot),
    .walk_start_vpn        (walk_start_vpn),
    .walk_start_index_par  (walk_start_index_par),
    .walk_start_asid       (walk_start_asid),
    .walk_start_asid_par   (walk_start_asid_par),
    .walk_purge            (walk_purge),
    .dir_base              (dir_base),
    .check_l2_parity       (check_enable[CHECK_L2_PARITY]),
    .inject_l2_parity      (inject_armed[INJECT_L2_PARITY]),
    .inject_residue        (inject_armed[INJECT_RESIDUE]),
    .inject_address_parity (inject_armed[INJECT_ADDRESS_PARITY]),
    .lookup_valid          (a_lookup_valid),
    .lookup_slot           (a_lookup_slot),
    .lookup_vpn            (a_lookup_vpn),
    .lookup_asid           (a_lookup_asid),
    .lookup_grant          (lookup_grant),
    .cache_valid           (cache_valid),
    .cache_slot            (cache_slot),
    .cache_hit             (cache_hit),
    .cache_frame           (cache_frame),
    .cache_frame_par       (cache_frame_par),
    .fill_valid            (a_fill_valid),
    .fill_region           (a_fill_region),
    .fill_asid             (a_fill_asid),
    .fill_frame            (a_fill_frame),
    .fill_frame_par        (a_fill_frame_par),
    .fill_tag_par          (a_fill_tag_par),
    .fill_index_par        (a_fill_index_par),
    .done_valid            (done_valid),
    .done_ready            (done_ready),
    .done_slot             (done_slot),
    .done_status           (done_status),
    .done_frame            (done_frame),
    .done_frame_par        (done_frame_par),
    .done_attr             (done_attr),
    .done_attr_par         (done_attr_par),
    .compare_word          (a_compare_word),
    .check_valid           (a_check_valid),
    .residue_mismatch      (a_residue_mismatch),
    .parity_mismatch       (a_parity_mismatch),
    .restart               (restart),
    .response_taken        (a_response_taken),
    .l2_error              (a_l2_error),
    .step_slot             (a_step_slot),
    .step_page             (a_step_page)
  );

  // walker B computes the same steps from its own registers, and the sum and parity injections act on A only
  pickaxe_walker #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_walker_b (
    .clk                   (clk),
    .reset                 (reset),
    .test_enable           (test_enable),
    .l2_rsp_valid          (l2_rsp_valid),
    .l2_rsp_id             (l2_rsp_id),
    .l2_rsp_data           (l2_rsp_data),
    .l2_rsp_data_par       (l2_rsp_data_par),
    .l2_rsp_err            (l2_rsp_err),
    .l2_req_ready          (l2_req_ready),
    .request_valid         (b_request_valid),
    .request_address       (b_request_address),
    .request_parity        (b_request_parity),
    .request_slot          (b_request_slot),
    .walk_start_valid      (walk_start_valid),
    .walk_start_slot       (walk_start_slot),
    .walk_start_vpn        (walk_start_vpn),
    .walk_start_index_par  (walk_start_index_par),
    .walk_start_asid       (walk_start_asid),
    .walk_start_asid_par   (walk_start_asid_par),
    .walk_purge            (walk_purge),
    .dir_base              (dir_base),
    .check_l2_parity       (check_enable[CHECK_L2_PARITY]),
    .inject_l2_parity      (inject_armed[INJECT_L2_PARITY]),
    .inject_residue        (1'b0),
    .inject_address_parity (1'b0),
    .lookup_valid          (b_lookup_valid),
    .lookup_slot           (b_lookup_slot),
    .lookup_vpn            (b_lookup_vpn),
    .lookup_asid           (b_lookup_asid),
    .lookup_grant          (lookup_grant),
    .cache_valid           (cache_valid),
    .cache_slot            (cache_slot),
    .cache_hit             (cache_hit),
    .cache_frame           (cache_frame),
    .cache_frame_par       (cache_frame_par),
    .fill_valid            (b_fill_valid),
    .fill_region           (b_fill_region),
    .fill_asid             (b_fill_asid),
    .fill_frame            (b_fill_frame),
    .fill_frame_par        (b_fill_frame_par),
    .fill_tag_par          (b_fill_tag_par),
    .fill_index_par        (b_fill_index_par),
    .done_valid            (b_done_valid),
    .done_ready            (done_ready),
    .done_slot             (b_done_slot),
    .done_status           (b_done_status),
    .done_frame            (b_done_frame),
    .done_frame_par        (b_done_frame_par),
    .done_attr             (b_done_attr),
    .done_attr_par         (b_done_attr_par),
    .compare_word          (b_compare_word),
    .check_valid           (b_check_valid),
    .residue_mismatch      (b_residue_mismatch),
    .parity_mismatch       (b_parity_mismatch),
    .restart               (restart),
    .response_taken        (b_response_taken),
    .l2_error              (b_l2_error),
    .step_slot             (b_step_slot),
    .step_page             (b_step_page)
  );

  assign lockstep_taken = inject_armed[INJECT_LOCKSTEP] && a_check_valid;

  pickaxe_walk_compare u_compare (
    .check_residue        (check_enable[CHECK_RESIDUE]),
    .check_address_parity (check_enable[CHECK_ADDRESS_PARITY]),
    .check_lockstep       (check_enable[CHECK_LOCKSTEP]),
    .inject_lockstep      (lockstep_taken),
    .a_word               (a_compare_word),
    .b_word               (b_compare_word),
    .a_residue            (a_residue_mismatch),
    .b_residue            (b_residue_mismatch),
    .a_parity             (a_parity_mismatch),
    .b_parity             (b_parity_mismatch),
    .a_request            ({a_request_valid, a_request_address, a_request_parity, 3'(a_request_slot)}),
    .b_request            ({b_request_valid, b_request_address, b_request_parity, 3'(b_request_slot)}),
    .a_lookup             ({a_lookup_valid, 3'(a_lookup_slot), a_lookup_vpn, a_lookup_asid}),
    .b_lookup             ({b_lookup_valid, 3'(b_lookup_slot), b_lookup_vpn, b_lookup_asid}),
    .a_fill               ({a_fill_valid, a_fill_region, a_fill_asid, a_fill_frame, a_fill_frame_par, a_fill_tag_par, a_fill_index_par}),
    .b_fill               ({b_fill_valid, b_fill_region, b_fill_asid, b_fill_frame, b_fill_frame_par, b_fill_tag_par, b_fill_index_par}),
    .a_done               ({done_valid, 3'(done_slot), done_status, done_frame, done_frame_par, done_attr, done_attr_par}),
    .b_done               ({b_done_valid, 3'(b_done_slot), b_done_status, b_done_frame, b_done_frame_par, b_done_attr, b_done_attr_par}),
    .a_step               ({a_check_valid, a_l2_error, 3'(a_step_slot), a_step_page, a_response_taken}),
    .b_step               ({b_check_valid, b_l2_error, 3'(b_step_slot), b_step_page, b_response_taken}),
    .restart              (restart),
    .residue_error        (residue_error),
    .parity_error         (parity_error),
    .lockstep_error       (lockstep_error)
  );

  // walk cache, driven by walker A
  pickaxe_walk_cache #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_walk_cache (
    .clk              (clk),
    .reset            (reset),
    .init_start       (walk_init_start),
    .init_done        (walk_init_done),
    .check_ecc        (check_enable[CHECK_WALK_CACHE_ECC]),
    .inject_single    (inject_armed[INJECT_WALK_CACHE_SINGLE]),
    .inject_double    (inject_armed[INJECT_WALK_CACHE_DOUBLE]),
    .single_taken     (single_taken),
    .double_taken     (double_taken),
    .lookup_valid     (a_lookup_valid),
    .lookup_slot      (a_lookup_slot),
    .lookup_vpn       (a_lookup_vpn),
    .lookup_asid      (a_lookup_asid),
    .lookup_grant     (lookup_grant),
    .fill_valid       (a_fill_valid),
    .fill_region      (a_fill_region),
    .fill_asid        (a_fill_asid),
    .fill_frame       (a_fill_frame),
    .fill_frame_par   (a_fill_frame_par),
    .fill_tag_par     (a_fill_tag_par),
    .fill_index_par   (a_fill_index_par),
    .result_valid     (cache_valid),
    .result_slot      (cache_slot),
    .result_hit       (cache_hit),
    .result_frame     (cache_frame),
    .result_frame_par (cache_frame_par),
    .corrected        (cache_corrected),
    .uncorrectable    (cache_uncorrectable),
    .event_slot       (cache_event_slot),
    .event_index      (cache_event_index),
    .event_page       (cache_event_page)
  );

  // L2 port straight from walker A's request register
  assign l2_req_valid = a_request_valid;
  assign l2_req_addr = {12'h000, a_request_address};
  assign l2_req_addr_par = {1'b0, a_request_parity};
  assign l2_req_id = 3'(a_request_slot);

  // injections owned here
  assign inject_taken[INJECT_CONCAT_PARITY:INJECT_TLB_SINGLE] = '0;
  assign inject_taken[INJECT_L2_PARITY] = inject_armed[INJECT_L2_PARITY] && a_response_taken;
  assign inject_taken[INJECT_RESIDUE] = inject_armed[INJECT_RESIDUE] && a_check_valid;
  assign inject_taken[INJECT_ADDRESS_PARITY] = inject_armed[INJECT_ADDRESS_PARITY] && a_check_valid;
  assign inject_taken[INJECT_LOCKSTEP] = lockstep_taken;
  assign inject_taken[INJECT_WALK_CACHE_SINGLE] = single_taken;
  assign inject_taken[INJECT_WALK_CACHE_DOUBLE] = double_taken;

  // error events, with both locations registered and the lowest class choosing one after the register
  always_ff @(posedge clk) begin
    if (reset) begin
      error_event[ERROR_WALK_CACHE_UNCORRECTABLE:ERROR_L2_DATA] <= '0;
      logged_step_slot <= '0;
      logged_step_page <= '0;
      logged_cache_slot <= '0;
      logged_cache_index <= '0;
      logged_cache_page <= '0;
    end else begin
      error_event[ERROR_L2_DATA] <= a_l2_error;
      error_event[ERROR_RESIDUE] <= residue_error;
      error_event[ERROR_ADDRESS_PARITY] <= parity_error;
      error_event[ERROR_LOCKSTEP] <= lockstep_error;
      error_event[ERROR_WALK_CACHE_CORRECTED] <= cache_corrected;
      error_event[ERROR_WALK_CACHE_UNCORRECTABLE] <= cache_uncorrectable;
      logged_step_slot <= 3'(a_step_slot);
      logged_step_page <= a_step_page;
      logged_cache_slot <= 3'(cache_event_slot);
      logged_cache_index <= cache_event_index;
      logged_cache_page <= cache_event_page;
    end
  end

  assign walker_event = |error_event[ERROR_LOCKSTEP:ERROR_L2_DATA];
  assign error_location = walker_event ? logged_step_slot : logged_cache_slot;
  assign error_set = walker_event ? logged_step_page[7:0] : {1'b0, logged_cache_index};
  assign error_page = walker_event ? logged_step_page : logged_cache_page;

  assign error_event[ERROR_CONCAT_PARITY:ERROR_TLB_CORRECTED] = '0;

endmodule
