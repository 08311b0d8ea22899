module pickaxe_error_counter (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        clear,
  input  logic        increment,
  output logic [15:0] count
);

  // an event in the cycle of a clear is kept, so the count restarts at one
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count <= '0;
    end else if (clear) begin
      count <= {15'd0, increment};
    end else if (increment && count != 16'hFFFF) begin
      count <= count + 16'd1;
    end
  end

endmodule
