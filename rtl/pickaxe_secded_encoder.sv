module pickaxe_secded_encoder (
  input  logic [56:0] data,
  output logic [63:0] codeword
);

  logic [63:1] positions;

  // data bits fill every position that is not a power of two
  always_comb begin
    int next;
    next = 0;
    positions = '0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        positions[p] = data[next];
        next = next + 1;
      end
    end
    for (int j = 0; j < 6; j++) begin
      logic check;
      check = 1'b0;
      for (int p = 1; p < 64; p++) begin
        if (((p & (p - 1)) != 0) && ((p >> j) & 1) == 1) begin
          check = check ^ positions[p];
        end
      end
      positions[1 << j] = check;
    end
  end

  assign codeword = {positions, ^positions};

endmodule
