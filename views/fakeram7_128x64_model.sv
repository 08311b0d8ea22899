module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [128];

  // With +fakeram7_128x64_upset=WORD (hex), every read of a stored word equal to WORD returns it with one bit
  // inverted, bit 0 at this instance's first such read, bit 1 at the next, and so on round all 64 bits.
  // Without the plusarg every read returns the stored word.
  bit          upset_armed;
  logic [63:0] upset_word;
  logic [5:0]  upset_bit;

  initial begin
    upset_word = '0;
    upset_bit = '0;
    upset_armed = 0;

    // Yosys reads this model in the hand-off checks and knows no $value$plusargs, so only a simulator
    // reads the plusarg.
`ifndef SYNTHESIS
    upset_armed = $value$plusargs("fakeram7_128x64_upset=%h", upset_word);
`endif
  end

  // read returns the word before the write
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      if (upset_armed && memory[addr_in] == upset_word) begin
        rd_out <= memory[addr_in] ^ (64'd1 << upset_bit);
        upset_bit <= upset_bit + 6'd1;
      end else begin
        rd_out <= memory[addr_in];
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
