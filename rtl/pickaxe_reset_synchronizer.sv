module pickaxe_reset_synchronizer (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic first;
  logic second;

  // the raw reset is the data of this chain, so its flops have no reset of their own
  always_ff @(posedge clk) begin
    first <= reset_n;
    second <= first;
  end

  assign reset = !second;

endmodule
