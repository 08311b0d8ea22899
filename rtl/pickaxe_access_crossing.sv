module pickaxe_access_crossing
  import pickaxe_pkg::*;
(
  input  logic                  pclk,
  input  logic                  apb_reset,
  input  logic                  clk,
  input  logic                  core_reset,
  input  logic                  core_apb_reset,
  input  logic                  apb_held,
  input  logic                  test_enable,

  input  logic                  start,
  input  logic                  start_refill,
  input  logic                  start_write,
  input  logic [4:0]            start_index,
  input  logic [INJECTIONS-1:0] start_data,
  input  logic [51:15]          start_base,
  output logic                  done,
  output logic [47:0]           response,

  output logic                  pending,
  output logic                  request_refill,
  output logic                  request_write,
  output logic [4:0]            request_index,
  output logic [INJECTIONS-1:0] request_data,
  output logic [51:15]          request_base,
  input  logic                  serve,
  input  logic [47:0]           serve_response
);

  logic request;
  logic request_sync;
  logic request_seen;
  logic acknowledge;
  logic acknowledge_sync;
  logic discarded;
  logic discarded_sync;
  logic launch;
  logic request_clock;
  logic response_clock;

  // request, pclk side
  assign launch = start & !request & !acknowledge_sync;

  // a discarded answer is not taken, and the request is raised again once the acknowledge has fallen
  assign done = request & acknowledge_sync & !discarded_sync;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_sync & (request | start);
    end
  end

  pickaxe_clock_gate u_request_gate (
    .clk         (pclk),
    .enable      (apb_reset | launch),
    .test_enable (test_enable),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    if (apb_reset) begin
      request_refill <= 1'b0;
      request_write <= 1'b0;
      request_index <= '0;
      request_data <= '0;
      request_base <= '0;
    end else begin
      request_refill <= start_refill;
      request_write <= start_write;
      request_index <= start_index;
      request_data <= start_data;
      request_base <= start_base;
    end
  end

  pickaxe_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  pickaxe_synchronizer #(
    .WIDTH (1)
  ) u_discarded_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (discarded),
    .q     (discarded_sync)
  );

  // acknowledge, clk side
  // The APB side sees the acknowledge two pclk edges late, so a core reset that cleared it and the
  // answer could let the APB side take an answer on the move. The core reset acts here only through
  // the handshake instead. The acknowledge and the answer stay until the APB side drops its request,
  // and a reset under the acknowledge marks the answer discarded, which crosses on its own
  // synchronizer.
  pickaxe_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .reset (core_apb_reset),
    .d     (request),
    .q     (request_sync)
  );

  assign request_seen = request_sync & !apb_held;
  assign pending = request_seen & !acknowledge & !core_reset;

  always_ff @(posedge clk) begin
    if (core_apb_reset) begin
      acknowledge <= 1'b0;
      discarded <= 1'b0;
    end else begin
      acknowledge <= request_seen & (acknowledge | serve);
      discarded <= acknowledge & (discarded | core_reset);
    end
  end

  pickaxe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      ((core_reset & !acknowledge) | serve),
    .test_enable (test_enable),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (core_reset) begin
      response <= '0;
    end else begin
      response <= serve_response;
    end
  end

endmodule
