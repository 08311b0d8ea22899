module pickaxe_frame_parity (
  input  logic [39:0] frame,
  output logic [5:0]  parity
);

  assign parity[0] = ^frame[3:0];
  assign parity[1] = ^frame[11:4];
  assign parity[2] = ^frame[19:12];
  assign parity[3] = ^frame[27:20];
  assign parity[4] = ^frame[35:28];
  assign parity[5] = ^frame[39:36];

endmodule
