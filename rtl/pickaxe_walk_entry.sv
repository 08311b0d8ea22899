module pickaxe_walk_entry (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,

  input  logic        allocate,
  input  logic        attach,
  input  logic        mark,
  input  logic        port,
  input  logic [3:0]  id,
  input  logic [56:0] va,
  input  logic [11:0] asid,
  input  logic        tag_parity,
  input  logic        set_parity,
  input  logic [1:0]  offset_parity,
  input  logic [7:0]  new_valid_ways,
  input  logic [7:0]  new_uncorrectable_ways,
  input  logic [7:0]  mark_way,

  output logic [44:0]      page,
  output logic [11:0]      page_asid,
  output logic             page_tag_parity,
  output logic             page_set_parity,
  output logic [7:0]       valid_ways,
  output logic [7:0]       uncorrectable_ways,
  output logic [1:0]       waiting,
  output logic [1:0][3:0]  waiting_id,
  output logic [1:0][11:0] waiting_offset,
  output logic [1:0][1:0]  waiting_offset_parity
);

  logic gated_clk;

  pickaxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | allocate | attach | mark),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      page <= '0;
      page_asid <= '0;
      page_tag_parity <= 1'b0;
      page_set_parity <= 1'b0;
      valid_ways <= '0;
      uncorrectable_ways <= '0;
      waiting <= '0;
      waiting_id <= '0;
      waiting_offset <= '0;
      waiting_offset_parity <= '0;
    end else begin
      if (allocate) begin
        page <= va[56:12];
        page_asid <= asid;
        page_tag_parity <= tag_parity;
        page_set_parity <= set_parity;
        valid_ways <= new_valid_ways;
        uncorrectable_ways <= new_uncorrectable_ways;
        waiting <= '0;
      end else if (mark) begin
        valid_ways <= valid_ways | mark_way;
        uncorrectable_ways <= uncorrectable_ways & ~mark_way;
      end
      if (allocate | attach) begin
        waiting[port] <= 1'b1;
        waiting_id[port] <= id;
        waiting_offset[port] <= va[11:0];
        waiting_offset_parity[port] <= offset_parity;
      end
    end
  end

endmodule
