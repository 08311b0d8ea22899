module pickaxe_core_registers
  import pickaxe_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     test_enable,

  input  logic                     pending,
  input  logic                     request_refill,
  input  logic                     request_write,
  input  logic [4:0]               request_index,
  input  logic [INJECTIONS-1:0]    request_data,
  input  logic [51:15]             request_base,
  output logic                     serve,
  output logic [47:0]              serve_response,

  output logic                     reload_start,
  input  logic                     reload_done,
  input  logic                     reload_valid,
  input  logic [51:15]             reload_base,
  input  logic [CHECKERS-1:0]      reload_check,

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

  logic                     write_strobe;
  logic                     purge_write;
  logic                     check_write;
  logic                     inject_write;
  logic                     log_clear;
  logic [51:15]             purge_base;
  logic                     reload_load;
  logic                     config_clock;
  logic                     purge_clock;
  logic [ERROR_CLASSES-1:0] error_event;
  logic                     log_valid;
  logic                     log_overflow;
  logic [3:0]               log_class;
  logic [2:0]               log_location;
  logic [7:0]               log_set;
  logic [31:0]              log_page;
  logic [15:0]              corrected_count;
  logic [15:0]              uncorrectable_count;
  logic [15:0]              parity_count;
  logic [15:0]              l2_error_count;
  logic [15:0]              mismatch_count;
  logic [31:0]              read_data;

  // reads are answered at once, writes and the refill only with a valid copy
  assign serve = pending & (config_valid | !(request_write | request_refill));

  // write decode
  assign write_strobe = serve & request_write;
  assign purge_write = write_strobe & (request_index == REG_COMMAND[6:2]) & request_data[0];
  assign check_write = write_strobe & (request_index == REG_CHECK_ENABLE[6:2]);
  assign inject_write = write_strobe & (request_index == REG_INJECT[6:2]);
  assign log_clear = write_strobe & (request_index == REG_ERROR_LOG[6:2]);

  // configuration reload
  assign reload_start = !config_valid;
  assign reload_load = reload_done & reload_valid;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      config_valid <= 1'b0;
    end else if (reload_done) begin
      config_valid <= 1'b1;
    end
  end

  // configuration copy
  pickaxe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (core_reset | reload_load | purge_accept | check_write),
    .test_enable (test_enable),
    .gated_clk   (config_clock)
  );

  // nothing writes the copy before config_valid, so a reload from an invalid APB copy leaves the reset values
  always_ff @(posedge config_clock) begin
    if (core_reset) begin
      dir_base <= '0;
      check_enable <= '1;
    end else if (reload_load) begin
      dir_base <= reload_base;
      check_enable <= reload_check;
    end else begin
      if (purge_accept) begin
        dir_base <= purge_base;
      end
      if (check_write) begin
        check_enable <= request_data[CHECKERS-1:0];
      end
    end
  end

  // purge command
  always_ff @(posedge clk) begin
    if (core_reset) begin
      purge_request <= 1'b0;
    end else if (purge_write) begin
      purge_request <= 1'b1;
    end else if (purge_accept) begin
      purge_request <= 1'b0;
    end
  end

  pickaxe_clock_gate u_purge_gate (
    .clk         (clk),
    .enable      (core_reset | purge_write),
    .test_enable (test_enable),
    .gated_clk   (purge_clock)
  );

  always_ff @(posedge purge_clock) begin
    if (core_reset) begin
      purge_base <= '0;
    end else begin
      purge_base <= request_base;
    end
  end

  // injection
  always_ff @(posedge clk) begin
    if (core_reset) begin
      inject_armed <= '0;
    end else begin
      inject_armed <= (inject_armed & ~inject_taken) | ({INJECTIONS{inject_write}} & request_data[INJECTIONS-1:0]);
    end
  end

  // error log
  pickaxe_error_log u_error_log (
    .clk                      (clk),
    .core_reset               (core_reset),
    .test_enable              (test_enable),
    .clear                    (log_clear),
    .translate_error_event    (translate_error_event),
    .translate_error_location (translate_error_location),
    .translate_error_set      (translate_error_set),
    .translate_error_page     (translate_error_page),
    .walk_error_event         (walk_error_event),
    .walk_error_location      (walk_error_location),
    .walk_error_set           (walk_error_set),
    .walk_error_page          (walk_error_page),
    .log_valid                (log_valid),
    .log_overflow             (log_overflow),
    .log_class                (log_class),
    .log_location             (log_location),
    .log_set                  (log_set),
    .log_page                 (log_page)
  );

  // error counters
  assign error_event = translate_error_event | walk_error_event;

  pickaxe_error_counter u_corrected_count (
    .clk        (clk),
    .core_reset (core_reset),
    .clear      (write_strobe & (request_index == REG_CORRECTED_COUNT[6:2])),
    .increment  (error_event[ERROR_TLB_CORRECTED] | error_event[ERROR_WALK_CACHE_CORRECTED]),
    .count      (corrected_count)
  );

  pickaxe_error_counter u_uncorrectable_count (
    .clk        (clk),
    .core_reset (core_reset),
    .clear      (write_strobe & (request_index == REG_UNCORRECTABLE_COUNT[6:2])),
    .increment  (error_event[ERROR_TLB_UNCORRECTABLE] | error_event[ERROR_WALK_CACHE_UNCORRECTABLE]),
    .count      (uncorrectable_count)
  );

  pickaxe_error_counter u_parity_count (
    .clk        (clk),
    .core_reset (core_reset),
    .clear      (write_strobe & (request_index == REG_PARITY_COUNT[6:2])),
    .increment  (|error_event[ERROR_CONCAT_PARITY:ERROR_TAG_PARITY]),
    .count      (parity_count)
  );

  pickaxe_error_counter u_l2_error_count (
    .clk        (clk),
    .core_reset (core_reset),
    .clear      (write_strobe & (request_index == REG_L2_ERROR_COUNT[6:2])),
    .increment  (error_event[ERROR_L2_DATA]),
    .count      (l2_error_count)
  );

  pickaxe_error_counter u_mismatch_count (
    .clk        (clk),
    .core_reset (core_reset),
    .clear      (write_strobe & (request_index == REG_MISMATCH_COUNT[6:2])),
    .increment  (|error_event[ERROR_LOCKSTEP:ERROR_RESIDUE]),
    .count      (mismatch_count)
  );

  // read data
  always_comb begin
    case (request_index)
      REG_STATUS[6:2]: read_data = {29'd0, config_valid, core_busy | purge_request, config_valid & !core_busy};
      REG_INJECT[6:2]: read_data = {{(32 - INJECTIONS){1'b0}}, inject_armed};
      REG_ERROR_LOG[6:2]: read_data = {log_valid, log_overflow, 2'd0, log_class, 5'd0, log_location, 8'd0, log_set};
      REG_ERROR_ADDRESS[6:2]: read_data = log_page;
      REG_CORRECTED_COUNT[6:2]: read_data = {16'd0, corrected_count};
      REG_UNCORRECTABLE_COUNT[6:2]: read_data = {16'd0, uncorrectable_count};
      REG_PARITY_COUNT[6:2]: read_data = {16'd0, parity_count};
      REG_L2_ERROR_COUNT[6:2]: read_data = {16'd0, l2_error_count};
      REG_MISMATCH_COUNT[6:2]: read_data = {16'd0, mismatch_count};
      default: read_data = '0;
    endcase
  end

  assign serve_response = request_refill ? {dir_base, check_enable} : {16'd0, read_data};

endmodule
