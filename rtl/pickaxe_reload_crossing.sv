module pickaxe_reload_crossing (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         pclk,
  input  logic         apb_reset,
  input  logic         apb_held,
  input  logic         test_enable,

  input  logic         start,
  output logic         done,
  output logic         reload_valid,
  output logic [51:15] reload_base,
  output logic [10:0]  reload_check,

  input  logic         apb_valid,
  input  logic [51:15] apb_base,
  input  logic [10:0]  apb_check
);

  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic capture;
  logic snapshot_clock;

  // request, clk side
  assign acknowledge_seen = acknowledge_sync & !apb_held;
  assign done = request & acknowledge_seen;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      request <= 1'b0;
    end else begin
      request <= !acknowledge_seen & (request | start);
    end
  end

  pickaxe_synchronizer #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .reset (core_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // acknowledge, pclk side
  pickaxe_synchronizer #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (pclk),
    .reset (apb_reset),
    .d     (request),
    .q     (request_sync)
  );

  assign capture = request_sync & !acknowledge;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // the copy can change while the acknowledge is up, so it is answered from a snapshot
  pickaxe_clock_gate u_snapshot_gate (
    .clk         (pclk),
    .enable      (apb_reset | capture),
    .test_enable (test_enable),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    if (apb_reset) begin
      reload_valid <= 1'b0;
      reload_base <= '0;
      reload_check <= '0;
    end else begin
      reload_valid <= apb_valid;
      reload_base <= apb_base;
      reload_check <= apb_check;
    end
  end

endmodule
