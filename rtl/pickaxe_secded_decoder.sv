module pickaxe_secded_decoder (
  input  logic [63:0] codeword,
  input  logic        enable,
  output logic [56:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  syndrome;
  logic        overall;
  logic [63:0] fixed;

  // syndrome and overall parity
  always_comb begin
    syndrome = '0;
    for (int j = 0; j < 6; j++) begin
      for (int p = 1; p < 64; p++) begin
        if (((p >> j) & 1) == 1) begin
          syndrome[j] = syndrome[j] ^ codeword[p];
        end
      end
    end
  end

  assign overall = ^codeword;

  // single errors flip the bit the syndrome names
  always_comb begin
    for (int p = 0; p < 64; p++) begin
      fixed[p] = codeword[p] ^ (enable && overall && (syndrome == 6'(p)));
    end
  end

  always_comb begin
    int next;
    next = 0;
    data = '0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        data[next] = fixed[p];
        next = next + 1;
      end
    end
  end

  assign corrected = enable && overall;
  assign uncorrectable = enable && !overall && (syndrome != 6'd0);

endmodule
