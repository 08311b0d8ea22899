module pickaxe_mmu
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        itlb_req_valid,
  output logic        itlb_req_ready,
  input  logic [63:0] itlb_req_va,
  input  logic [11:0] itlb_req_asid,
  input  logic [3:0]  itlb_req_id,
  output logic        itlb_rsp_valid,
  output logic [3:0]  itlb_rsp_id,
  output logic [51:0] itlb_rsp_ra,
  output logic [6:0]  itlb_rsp_ra_par,
  output logic [7:0]  itlb_rsp_attr,
  output logic        itlb_rsp_attr_par,
  output logic [1:0]  itlb_rsp_status,

  input  logic        dtlb_req_valid,
  output logic        dtlb_req_ready,
  input  logic [63:0] dtlb_req_va,
  input  logic [11:0] dtlb_req_asid,
  input  logic [3:0]  dtlb_req_id,
  output logic        dtlb_rsp_valid,
  output logic [3:0]  dtlb_rsp_id,
  output logic [51:0] dtlb_rsp_ra,
  output logic [6:0]  dtlb_rsp_ra_par,
  output logic [7:0]  dtlb_rsp_attr,
  output logic        dtlb_rsp_attr_par,
  output logic [1:0]  dtlb_rsp_status,

  input  logic        hint_req_valid,
  output logic        hint_req_ready,
  input  logic [51:0] hint_req_vpn,
  input  logic [7:0]  hint_req_pages,
  input  logic [11:0] hint_req_asid,
  output logic        hint_rsp_valid,
  input  logic        hint_rsp_ready,
  output logic [39:0] hint_rsp_frame,
  output logic [5:0]  hint_rsp_frame_par,
  output logic [1:0]  hint_rsp_status,

  output logic        l2_req_valid,
  input  logic        l2_req_ready,
  output logic [63:0] l2_req_addr,
  output logic [7:0]  l2_req_addr_par,
  output logic [2:0]  l2_req_id,
  input  logic        l2_rsp_valid,
  input  logic [2:0]  l2_rsp_id,
  input  logic [63:0] l2_rsp_data,
  input  logic [7:0]  l2_rsp_data_par,
  input  logic        l2_rsp_err,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        pm_valid,
  output logic [9:0]  pm_temp,
  output logic [7:0]  pm_droop,

  input  logic        scan_en,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out
);

  localparam int SLOT_BITS = $clog2(WALK_SLOTS);

  logic core_reset;
  logic apb_reset;
  logic core_apb_reset;

  logic itlb_grant;
  logic dtlb_grant;
  logic hint_grant;
  logic apb_ready;

  logic                  walk_start_valid;
  logic [SLOT_BITS-1:0]  walk_start_slot;
  logic [44:0]           walk_start_vpn;
  logic [4:0]            walk_start_index_par;
  logic [11:0]           walk_start_asid;
  logic [1:0]            walk_start_asid_par;

  logic                  done_valid;
  logic                  done_ready;
  logic [SLOT_BITS-1:0]  done_slot;
  logic [1:0]            done_status;
  logic [39:0]           done_frame;
  logic [5:0]            done_frame_par;
  logic [7:0]            done_attr;
  logic                  done_attr_par;

  logic walk_purge;
  logic walk_init_start;
  logic walk_init_done;

  logic                  config_valid;
  logic [51:15]          dir_base;
  logic [CHECKERS-1:0]   check_enable;
  logic [INJECTIONS-1:0] inject_armed;
  logic [INJECTIONS-1:0] translate_inject_taken;
  logic [INJECTIONS-1:0] walk_inject_taken;
  logic                  purge_request;
  logic                  purge_accept;
  logic                  core_busy;

  logic [ERROR_CLASSES-1:0] translate_error_event;
  logic [2:0]               translate_error_location;
  logic [7:0]               translate_error_set;
  logic [31:0]              translate_error_page;
  logic [ERROR_CLASSES-1:0] walk_error_event;
  logic [2:0]               walk_error_location;
  logic [7:0]               walk_error_set;
  logic [31:0]              walk_error_page;

  logic       sensor_start;
  logic       sensor_valid;
  logic [9:0] sensor_temp;
  logic [7:0] sensor_droop;

  // reset synchronizers
  pickaxe_reset_synchronizer u_core_reset (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset)
  );

  pickaxe_reset_synchronizer u_apb_reset (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  // The core watches presetn on its own clock, so that it takes nothing from the APB side before
  // the APB flops have been reset, whichever reset rises first at power-on.
  pickaxe_reset_synchronizer u_core_apb_reset (
    .clk     (clk),
    .reset_n (presetn),
    .reset   (core_apb_reset)
  );

  // ready outputs fall with the raw reset pin, ahead of the synchronized reset
  assign itlb_req_ready = itlb_grant & rst_n;
  assign dtlb_req_ready = dtlb_grant & rst_n;
  assign hint_req_ready = hint_grant & rst_n;
  assign apb_pready = apb_ready & presetn;

  pickaxe_translate #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_translate (
    .clk                  (clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .itlb_req_valid       (itlb_req_valid),
    .itlb_grant           (itlb_grant),
    .itlb_req_va          (itlb_req_va),
    .itlb_req_asid        (itlb_req_asid),
    .itlb_req_id          (itlb_req_id),
    .itlb_rsp_valid       (itlb_rsp_valid),
    .itlb_rsp_id          (itlb_rsp_id),
    .itlb_rsp_ra          (itlb_rsp_ra),
    .itlb_rsp_ra_par      (itlb_rsp_ra_par),
    .itlb_rsp_attr        (itlb_rsp_attr),
    .itlb_rsp_attr_par    (itlb_rsp_attr_par),
    .itlb_rsp_status      (itlb_rsp_status),
    .dtlb_req_valid       (dtlb_req_valid),
    .dtlb_grant           (dtlb_grant),
    .dtlb_req_va          (dtlb_req_va),
    .dtlb_req_asid        (dtlb_req_asid),
    .dtlb_req_id          (dtlb_req_id),
    .dtlb_rsp_valid       (dtlb_rsp_valid),
    .dtlb_rsp_id          (dtlb_rsp_id),
    .dtlb_rsp_ra          (dtlb_rsp_ra),
    .dtlb_rsp_ra_par      (dtlb_rsp_ra_par),
    .dtlb_rsp_attr        (dtlb_rsp_attr),
    .dtlb_rsp_attr_par    (dtlb_rsp_attr_par),
    .dtlb_rsp_status      (dtlb_rsp_status),
    .hint_req_valid       (hint_req_valid),
    .hint_grant           (hint_grant),
    .hint_req_vpn         (hint_req_vpn),
    .hint_req_pages       (hint_req_pages),
    .hint_req_asid        (hint_req_asid),
    .hint_rsp_valid       (hint_rsp_valid),
    .hint_rsp_ready       (hint_rsp_ready),
    .hint_rsp_frame       (hint_rsp_frame),
    .hint_rsp_frame_par   (hint_rsp_frame_par),
    .hint_rsp_status      (hint_rsp_status),
    .walk_start_valid     (walk_start_valid),
    .walk_start_slot      (walk_start_slot),
    .walk_start_vpn       (walk_start_vpn),
    .walk_start_index_par (walk_start_index_par),
    .walk_start_asid      (walk_start_asid),
    .walk_start_asid_par  (walk_start_asid_par),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_slot            (done_slot),
    .done_status          (done_status),
    .done_frame           (done_frame),
    .done_frame_par       (done_frame_par),
    .done_attr            (done_attr),
    .done_attr_par        (done_attr_par),
    .walk_purge           (walk_purge),
    .walk_init_start      (walk_init_start),
    .walk_init_done       (walk_init_done),
    .config_valid         (config_valid),
    .check_enable         (check_enable),
    .inject_armed         (inject_armed),
    .inject_taken         (translate_inject_taken),
    .purge_request        (purge_request),
    .purge_accept         (purge_accept),
    .busy                 (core_busy),
    .error_event          (translate_error_event),
    .error_location       (translate_error_location),
    .error_set            (translate_error_set),
    .error_page           (translate_error_page)
  );

  pickaxe_walk_unit #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_walk (
    .clk                  (clk),
    .reset                (core_reset),
    .test_enable          (scan_en),
    .l2_req_valid         (l2_req_valid),
    .l2_req_ready         (l2_req_ready),
    .l2_req_addr          (l2_req_addr),
    .l2_req_addr_par      (l2_req_addr_par),
    .l2_req_id            (l2_req_id),
    .l2_rsp_valid         (l2_rsp_valid),
    .l2_rsp_id            (l2_rsp_id),
    .l2_rsp_data          (l2_rsp_data),
    .l2_rsp_data_par      (l2_rsp_data_par),
    .l2_rsp_err           (l2_rsp_err),
    .walk_start_valid     (walk_start_valid),
    .walk_start_slot      (walk_start_slot),
    .walk_start_vpn       (walk_start_vpn),
    .walk_start_index_par (walk_start_index_par),
    .walk_start_asid      (walk_start_asid),
    .walk_start_asid_par  (walk_start_asid_par),
    .done_valid           (done_valid),
    .done_ready           (done_ready),
    .done_slot            (done_slot),
    .done_status          (done_status),
    .done_frame           (done_frame),
    .done_frame_par       (done_frame_par),
    .done_attr            (done_attr),
    .done_attr_par        (done_attr_par),
    .walk_purge           (walk_purge),
    .walk_init_start      (walk_init_start),
    .walk_init_done       (walk_init_done),
    .dir_base             (dir_base),
    .check_enable         (check_enable),
    .inject_armed         (inject_armed),
    .inject_taken         (walk_inject_taken),
    .error_event          (walk_error_event),
    .error_location       (walk_error_location),
    .error_set            (walk_error_set),
    .error_page           (walk_error_page)
  );

  pickaxe_control #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_control (
    .clk                      (clk),
    .core_reset               (core_reset),
    .pclk                     (pclk),
    .apb_reset                (apb_reset),
    .core_apb_reset           (core_apb_reset),
    .test_enable              (scan_en),
    .apb_psel                 (apb_psel),
    .apb_penable              (apb_penable),
    .apb_pwrite               (apb_pwrite),
    .apb_paddr                (apb_paddr),
    .apb_pwdata               (apb_pwdata),
    .apb_prdata               (apb_prdata),
    .apb_ready                (apb_ready),
    .apb_pslverr              (apb_pslverr),
    .pm_valid                 (pm_valid),
    .pm_temp                  (pm_temp),
    .pm_droop                 (pm_droop),
    .sensor_start             (sensor_start),
    .sensor_valid             (sensor_valid),
    .sensor_temp              (sensor_temp),
    .sensor_droop             (sensor_droop),
    .config_valid             (config_valid),
    .dir_base                 (dir_base),
    .check_enable             (check_enable),
    .inject_armed             (inject_armed),
    .inject_taken             (translate_inject_taken | walk_inject_taken),
    .purge_request            (purge_request),
    .purge_accept             (purge_accept),
    .core_busy                (core_busy),
    .translate_error_event    (translate_error_event),
    .translate_error_location (translate_error_location),
    .translate_error_set      (translate_error_set),
    .translate_error_page     (translate_error_page),
    .walk_error_event         (walk_error_event),
    .walk_error_location      (walk_error_location),
    .walk_error_set           (walk_error_set),
    .walk_error_page          (walk_error_page)
  );

  td_sensor u_sensor (
    .clk   (pclk),
    .start (sensor_start),
    .valid (sensor_valid),
    .temp  (sensor_temp),
    .droop (sensor_droop)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
