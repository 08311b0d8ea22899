module pickaxe_residue (
  input  logic        clk,
  input  logic        reset,
  input  logic [51:0] augend,
  input  logic [14:0] addend,
  input  logic [51:0] sum,
  output logic        mismatch
);

  logic [1:0] expected;

  function automatic logic [1:0] add_residues (input logic [1:0] left, input logic [1:0] right);
    logic [2:0] total;
    total = {1'b0, left} + {1'b0, right};
    if (total >= 3'd3) begin
      total = total - 3'd3;
    end
    return total[1:0];
  endfunction

  // bit pairs weigh 1 and 2 modulo 3, then a balanced tree of residue adders
  function automatic logic [1:0] residue (input logic [63:0] value);
    logic [1:0] node [32];
    for (int i = 0; i < 32; i++) begin
      node[i] = add_residues({1'b0, value[2*i]}, {value[2*i+1], 1'b0});
    end
    for (int width = 16; width > 0; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        node[i] = add_residues(node[2*i], node[2*i+1]);
      end
    end
    return node[0];
  endfunction

  // operand residues beside the adder
  always_ff @(posedge clk) begin
    if (reset) begin
      expected <= '0;
    end else begin
      expected <= add_residues(residue({12'h000, augend}), residue({49'b0, addend}));
    end
  end

  // registered sum against the operands
  assign mismatch = residue({12'h000, sum}) != expected;

endmodule
