module pickaxe_sensor_interface (
  input  logic       pclk,
  input  logic       apb_reset,

  input  logic       sensor_enable,
  input  logic [7:0] sensor_interval,

  output logic       sensor_start,
  input  logic       sensor_valid,
  input  logic [9:0] sensor_temp,
  input  logic [7:0] sensor_droop,

  output logic       pm_valid,
  output logic [9:0] pm_temp,
  output logic [7:0] pm_droop,
  output logic       reading_valid
);

  logic [3:0] prescale;
  logic [7:0] interval_count;
  logic       conversion_due;
  logic       started;

  // conversion timer
  assign conversion_due = (prescale == 4'd15) & (interval_count == 8'd0);

  always_ff @(posedge pclk) begin
    if (apb_reset | !sensor_enable) begin
      prescale <= '0;
      interval_count <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (conversion_due) begin
        interval_count <= sensor_interval;
      end else if (prescale == 4'd15) begin
        interval_count <= interval_count - 8'd1;
      end
    end
  end

  // a conversion started before presetn may still deliver a reading, so readings count only after our own first start
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      sensor_start <= 1'b0;
      started <= 1'b0;
    end else begin
      sensor_start <= sensor_enable & conversion_due;
      if (sensor_start) begin
        started <= 1'b1;
      end
    end
  end

  // readings
  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      pm_valid <= 1'b0;
      pm_temp <= '0;
      pm_droop <= '0;
      reading_valid <= 1'b0;
    end else begin
      pm_valid <= sensor_valid & started;
      if (sensor_valid & started) begin
        pm_temp <= sensor_temp;
        pm_droop <= sensor_droop;
        reading_valid <= 1'b1;
      end
    end
  end

endmodule
