package td_sensor_stimulus;
  logic [9:0] temp_code = 10'd300;
  logic [7:0] droop_code = 8'd20;
endpackage
