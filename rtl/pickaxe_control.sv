module pickaxe_control
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     pclk,
  input  logic                     apb_reset,
  input  logic                     core_apb_reset,
  input  logic                     test_enable,

  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [11:0]              apb_paddr,
  input  logic [31:0]              apb_pwdata,
  output logic [31:0]              apb_prdata,
  output logic                     apb_ready,
  output logic                     apb_pslverr,

  output logic                     pm_valid,
  output logic [9:0]               pm_temp,
  output logic [7:0]               pm_droop,

  output logic                     sensor_start,
  input  logic                     sensor_valid,
  input  logic [9:0]               sensor_temp,
  input  logic [7:0]               sensor_droop,

  output logic                     config_valid,
  output logic [51:15]             dir_base,
  output logic [CHECKERS-1:0]      check_enable,
  output logic [INJECTIONS-1:0]    inject_armed,
  input  logic [INJECTIONS-1:0]    inject_taken,
  output logic                     purge_request,
  input  logic                     purge_accept,
  input  logic                     core_busy,

  input  logic [ERROR_CLASSES-1:0] translate_error_event,
  input  logic [2:0]               translate_error_location,
  input  logic [7:0]               translate_error_set,
  input  logic [31:0]              translate_error_page,
  input  logic [ERROR_CLASSES-1:0] walk_error_event,
  input  logic [2:0]               walk_error_location,
  input  logic [7:0]               walk_error_set,
  input  logic [31:0]              walk_error_page
);

  logic                  apb_reset_seen;
  logic                  apb_reset_awaited;
  logic                  apb_held;
  logic                  access_start;
  logic                  access_refill;
  logic                  access_write;
  logic                  access_done;
  logic [47:0]           access_response;
  logic                  pending;
  logic                  request_refill;
  logic                  request_write;
  logic [4:0]            request_index;
  logic [INJECTIONS-1:0] request_data;
  logic [51:15]          request_base;
  logic                  serve;
  logic [47:0]           serve_response;

  logic                  reload_start;
  logic                  reload_done;
  logic                  reload_valid;
  logic [51:15]          reload_base;
  logic [CHECKERS-1:0]   reload_check;

  logic                  apb_valid;
  logic [51:15]          apb_base;
  logic [CHECKERS-1:0]   apb_check;

  logic                  sensor_enable;
  logic [7:0]            sensor_interval;
  logic                  reading_valid;

  // apb domain
  pickaxe_apb_registers #(
    .WALK_SLOTS (WALK_SLOTS)
  ) u_apb_registers (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .test_enable     (test_enable),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_ready       (apb_ready),
    .apb_pslverr     (apb_pslverr),
    .access_start    (access_start),
    .access_refill   (access_refill),
    .access_write    (access_write),
    .access_done     (access_done),
    .access_response (access_response),
    .apb_valid       (apb_valid),
    .apb_base        (apb_base),
    .apb_check       (apb_check),
    .sensor_enable   (sensor_enable),
    .sensor_interval (sensor_interval),
    .reading_valid   (reading_valid),
    .reading_temp    (pm_temp),
    .reading_droop   (pm_droop)
  );

  pickaxe_sensor_interface u_sensor_interface (
    .pclk            (pclk),
    .apb_reset       (apb_reset),
    .sensor_enable   (sensor_enable),
    .sensor_interval (sensor_interval),
    .sensor_start    (sensor_start),
    .sensor_valid    (sensor_valid),
    .sensor_temp     (sensor_temp),
    .sensor_droop    (sensor_droop),
    .pm_valid        (pm_valid),
    .pm_temp         (pm_temp),
    .pm_droop        (pm_droop),
    .reading_valid   (reading_valid)
  );

  // APB side held off
  // The core takes nothing from the APB side from the time it sees presetn low until it has seen
  // the APB side's own synchronized reset come and go. The pin closes the gate at power-on, before
  // any APB flop holds a known value, and the APB side's reset opens it once the APB flops have
  // been reset, however late presetn reaches either synchronizer. Neither view nor the flop that
  // joins them takes the core's reset, so an rst_n in that window cannot open the gate early.
  pickaxe_reset_synchronizer u_apb_reset_sync (
    .clk     (clk),
    .reset_n (!apb_reset),
    .reset   (apb_reset_seen)
  );

  always_ff @(posedge clk) begin
    apb_reset_awaited <= core_apb_reset | (apb_reset_awaited & !apb_reset_seen);
  end

  assign apb_held = core_apb_reset | apb_reset_awaited | apb_reset_seen;

  // crossings
  pickaxe_access_crossing u_access_crossing (
    .pclk           (pclk),
    .apb_reset      (apb_reset),
    .clk            (clk),
    .core_reset     (core_reset),
    .core_apb_reset (core_apb_reset),
    .apb_held       (apb_held),
    .test_enable    (test_enable),
    .start          (access_start),
    .start_refill   (access_refill),
    .start_write    (access_write),
    .start_index    (apb_paddr[6:2]),
    .start_data     (apb_pwdata[INJECTIONS-1:0]),
    .start_base     (apb_base),
    .done           (access_done),
    .response       (access_response),
    .pending        (pending),
    .request_refill (request_refill),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .request_base   (request_base),
    .serve          (serve),
    .serve_response (serve_response)
  );

  pickaxe_reload_crossing u_reload_crossing (
    .clk          (clk),
    .core_reset   (core_reset),
    .pclk         (pclk),
    .apb_reset    (apb_reset),
    .apb_held     (apb_held),
    .test_enable  (test_enable),
    .start        (reload_start),
    .done         (reload_done),
    .reload_valid (reload_valid),
    .reload_base  (reload_base),
    .reload_check (reload_check),
    .apb_valid    (apb_valid),
    .apb_base     (apb_base),
    .apb_check    (apb_check)
  );

  // core domain
  pickaxe_core_registers u_core_registers (
    .clk                      (clk),
    .core_reset               (core_reset),
    .test_enable              (test_enable),
    .pending                  (pending),
    .request_refill           (request_refill),
    .request_write            (request_write),
    .request_index            (request_index),
    .request_data             (request_data),
    .request_base             (request_base),
    .serve                    (serve),
    .serve_response           (serve_response),
    .reload_start             (reload_start),
    .reload_done              (reload_done),
    .reload_valid             (reload_valid),
    .reload_base              (reload_base),
    .reload_check             (reload_check),
    .config_valid             (config_valid),
    .dir_base                 (dir_base),
    .check_enable             (check_enable),
    .inject_armed             (inject_armed),
    .inject_taken             (inject_taken),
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

endmodule
