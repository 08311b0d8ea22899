module pickaxe_error_log
  import pickaxe_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_reset,
  input  logic                     test_enable,
  input  logic                     clear,

  input  logic [ERROR_CLASSES-1:0] translate_error_event,
  input  logic [2:0]               translate_error_location,
  input  logic [7:0]               translate_error_set,
  input  logic [31:0]              translate_error_page,
  input  logic [ERROR_CLASSES-1:0] walk_error_event,
  input  logic [2:0]               walk_error_location,
  input  logic [7:0]               walk_error_set,
  input  logic [31:0]              walk_error_page,

  output logic                     log_valid,
  output logic                     log_overflow,
  output logic [3:0]               log_class,
  output logic [2:0]               log_location,
  output logic [7:0]               log_set,
  output logic [31:0]              log_page
);

  logic [ERROR_CLASSES-1:0] error_event;
  logic                     error_any;
  logic                     translate_any;
  logic [3:0]               lowest_class;
  logic                     capture;
  logic                     record_clock;

  assign error_event = translate_error_event | walk_error_event;
  assign error_any = |error_event;
  assign translate_any = |translate_error_event;

  // lowest class pulsed this cycle
  always_comb begin
    lowest_class = '0;
    for (int i = ERROR_CLASSES - 1; i >= 0; i--) begin
      if (error_event[i]) begin
        lowest_class = 4'(i + 1);
      end
    end
  end

  // an error in the cycle of a clear is logged as the first one
  assign capture = error_any & (!log_valid | clear);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      log_valid <= 1'b0;
      log_overflow <= 1'b0;
    end else begin
      log_valid <= capture | (log_valid & !clear);
      log_overflow <= !clear & (log_overflow | (error_any & log_valid));
    end
  end

  // record
  pickaxe_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (core_reset | capture | clear),
    .test_enable (test_enable),
    .gated_clk   (record_clock)
  );

  // translate classes are all below the walk classes
  always_ff @(posedge record_clock) begin
    if (core_reset) begin
      log_class <= '0;
      log_location <= '0;
      log_set <= '0;
      log_page <= '0;
    end else if (capture) begin
      log_class <= lowest_class;
      log_location <= translate_any ? translate_error_location : walk_error_location;
      log_set <= translate_any ? translate_error_set : walk_error_set;
      log_page <= translate_any ? translate_error_page : walk_error_page;
    end else begin
      log_class <= '0;
      log_location <= '0;
      log_set <= '0;
      log_page <= '0;
    end
  end

endmodule
