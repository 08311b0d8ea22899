module pickaxe_apb_registers
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic                pclk,
  input  logic                apb_reset,
  input  logic                test_enable,

  input  logic                apb_psel,
  input  logic                apb_penable,
  input  logic                apb_pwrite,
  input  logic [11:0]         apb_paddr,
  input  logic [31:0]         apb_pwdata,
  output logic [31:0]         apb_prdata,
  output logic                apb_ready,
  output logic                apb_pslverr,

  output logic                access_start,
  output logic                access_refill,
  output logic                access_write,
  input  logic                access_done,
  input  logic [47:0]         access_response,

  output logic                apb_valid,
  output logic [51:15]        apb_base,
  output logic [CHECKERS-1:0] apb_check,

  output logic                sensor_enable,
  output logic [7:0]          sensor_interval,
  input  logic                reading_valid,
  input  logic [9:0]          reading_temp,
  input  logic [7:0]          reading_droop
);

  logic        core_access;
  logic        unmapped;
  logic [31:0] local_data;
  logic        waiting;
  logic        local_answer;
  logic        transfer_done;
  logic        refill_done;
  logic        write_strobe;
  logic        base_low_write;
  logic        base_high_write;
  logic        check_write;
  logic        copy_clock;

  // address decode
  always_comb begin
    core_access = 1'b0;
    unmapped = 1'b0;
    local_data = '0;
    case (apb_paddr)
      REG_ID: local_data = {ID_PART, ID_REVISION, 4'd0, 4'(WALK_SLOTS)};
      REG_COMMAND,
      REG_STATUS,
      REG_INJECT,
      REG_ERROR_LOG,
      REG_ERROR_ADDRESS,
      REG_CORRECTED_COUNT,
      REG_UNCORRECTABLE_COUNT,
      REG_PARITY_COUNT,
      REG_L2_ERROR_COUNT,
      REG_MISMATCH_COUNT: core_access = 1'b1;
      REG_DIR_BASE_LOW: local_data = {apb_base[31:15], 15'd0};
      REG_DIR_BASE_HIGH: local_data = {12'd0, apb_base[51:32]};
      REG_CHECK_ENABLE: begin
        core_access = apb_pwrite;
        local_data = {{(32 - CHECKERS){1'b0}}, apb_check};
      end
      REG_SENSOR_CONTROL: local_data = {16'd0, sensor_interval, 7'd0, sensor_enable};
      REG_SENSOR_READING: local_data = {reading_valid, 5'd0, reading_temp, 8'd0, reading_droop};
      default: unmapped = 1'b1;
    endcase
  end

  // transfer control
  assign waiting = apb_psel & !apb_ready & apb_valid;
  assign local_answer = waiting & !core_access;
  assign transfer_done = access_done & apb_valid;
  assign refill_done = access_done & !apb_valid;

  // after reset the crossing carries the refill before any transfer, and nothing is answered until apb_valid rises
  assign access_start = !apb_valid | (waiting & core_access);
  assign access_refill = !apb_valid;
  assign access_write = apb_pwrite & apb_valid;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_ready <= 1'b0;
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else begin
      apb_ready <= local_answer | transfer_done;
      if (local_answer) begin
        apb_prdata <= local_data;
        apb_pslverr <= unmapped;
      end else if (transfer_done) begin
        apb_prdata <= access_response[31:0];
        apb_pslverr <= 1'b0;
      end
    end
  end

  // write decode
  assign write_strobe = apb_psel & apb_penable & apb_ready & apb_pwrite;
  assign base_low_write = write_strobe & (apb_paddr == REG_DIR_BASE_LOW);
  assign base_high_write = write_strobe & (apb_paddr == REG_DIR_BASE_HIGH);

  // The APB side can take the core's answer to a CHECK_ENABLE write up to two pclk edges after a
  // core reset, and the core's reload can read this copy from the next edge on, so the copy takes
  // the write with the answer and not in the ready cycle.
  assign check_write = transfer_done & apb_pwrite & (apb_paddr == REG_CHECK_ENABLE);

  // configuration copy
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      apb_valid <= 1'b0;
    end else if (refill_done) begin
      apb_valid <= 1'b1;
    end
  end

  pickaxe_clock_gate u_copy_gate (
    .clk         (pclk),
    .enable      (apb_reset | refill_done | base_low_write | base_high_write | check_write),
    .test_enable (test_enable),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (apb_reset) begin
      apb_base <= '0;
      apb_check <= '0;
    end else if (refill_done) begin
      apb_base <= access_response[47:CHECKERS];
      apb_check <= access_response[CHECKERS-1:0];
    end else begin
      if (base_low_write) begin
        apb_base[31:15] <= apb_pwdata[31:15];
      end
      if (base_high_write) begin
        apb_base[51:32] <= apb_pwdata[19:0];
      end
      if (check_write) begin
        apb_check <= apb_pwdata[CHECKERS-1:0];
      end
    end
  end

  // sensor control
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      sensor_enable <= 1'b1;
      sensor_interval <= '0;
    end else if (write_strobe & (apb_paddr == REG_SENSOR_CONTROL)) begin
      sensor_enable <= apb_pwdata[0];
      sensor_interval <= apb_pwdata[15:8];
    end
  end

endmodule
