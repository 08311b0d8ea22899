module td_sensor (
  input  logic       clk,
  input  logic       start,
  output logic       valid,
  output logic [9:0] temp,
  output logic [7:0] droop
);

  logic [1:0] remaining;
  logic [9:0] sampled_temp;
  logic [7:0] sampled_droop;

  // the macro has no reset, so the model starts idle with a zero reading
  initial begin
    valid = 1'b0;
    temp = '0;
    droop = '0;
    remaining = '0;
    sampled_temp = '0;
    sampled_droop = '0;
  end

  // sample at start
  always @(posedge clk) begin
    valid <= 1'b0;
    if (start) begin
      sampled_temp <= td_sensor_stimulus::temp_code;
      sampled_droop <= td_sensor_stimulus::droop_code;
      remaining <= 2'd3;
    end else if (remaining != 2'd0) begin
      remaining <= remaining - 2'd1;
    end

    // reading out, four cycles after start
    if (!start && remaining == 2'd1) begin
      valid <= 1'b1;
      temp <= sampled_temp;
      droop <= sampled_droop;
    end
  end

endmodule
