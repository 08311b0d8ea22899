module pickaxe_install_unit
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4,
  localparam int SLOT_BITS = $clog2(WALK_SLOTS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,
  input  logic                 open,
  input  logic                 purging,
  input  logic                 init_start,

  input  logic                 done_valid,
  output logic                 done_ready,
  input  logic [SLOT_BITS-1:0] done_slot,
  input  logic [1:0]           done_status,
  input  logic [39:0]          done_frame,
  input  logic [5:0]           done_frame_par,
  input  logic [7:0]           done_attr,
  input  logic                 done_attr_par,

  input  logic [44:0]          entry_page,
  input  logic [11:0]          entry_asid,
  input  logic                 entry_tag_parity,
  input  logic                 entry_set_parity,
  input  logic [7:0]           entry_valid,
  input  logic [7:0]           entry_uncorrectable,
  input  logic                 entry_purged,
  input  logic                 slot_purged,

  input  logic                 inject_single,
  input  logic                 inject_double,
  output logic                 inject_single_act,
  output logic                 inject_double_act,

  input  logic                 finish,
  output logic                 take,
  output logic                 install_slot,
  output logic [SLOT_BITS-1:0] install_number,
  output logic [44:0]          install_page,
  output logic [7:0]           install_way,
  output logic                 install_marking,
  output logic                 install_write,
  output logic                 install_purged,
  output logic [63:0]          tag_codeword,
  output logic [63:0]          data_codeword,
  output logic [1:0]           install_status,
  output logic [39:0]          install_frame,
  output logic [5:0]           install_frame_parity,
  output logic [7:0]           install_attr,
  output logic                 install_attr_parity
);

  logic        gated_clk;
  logic        install_busy;
  logic        will_write;
  logic        full;
  logic [7:0]  victim;
  logic [7:0]  lowest_uncorrectable;
  logic [7:0]  lowest_invalid;
  logic [2:0]  round_robin;
  logic [56:0] tag_data;
  logic [56:0] data_data;
  logic [63:0] tag_encoded;
  logic [63:0] data_encoded;
  logic        writes;
  logic        entering_purged;
  logic        single_injected;
  logic        double_injected;

  assign take = done_valid & done_ready;
  assign will_write = (done_status == STATUS_DONE) & !entry_purged;

  // victim choice
  always_comb begin
    lowest_uncorrectable = '0;
    lowest_invalid = '0;
    for (int w = 7; w >= 0; w--) begin
      if (entry_uncorrectable[w]) begin
        lowest_uncorrectable = 8'd1 << w;
      end
      if (!entry_valid[w]) begin
        lowest_invalid = 8'd1 << w;
      end
    end
  end

  assign full = (&entry_valid) & !(|entry_uncorrectable);

  always_comb begin
    if (|entry_uncorrectable) begin
      victim = lowest_uncorrectable;
    end else if (!(&entry_valid)) begin
      victim = lowest_invalid;
    end else begin
      victim = 8'd1 << round_robin;
    end
  end

  // codewords
  assign tag_data = {5'd0, entry_set_parity, entry_tag_parity, 1'b1, entry_asid, entry_page[44:8]};
  assign data_data = {1'b0, entry_set_parity, done_attr_par, done_attr, done_frame_par, done_frame};

  pickaxe_secded_encoder u_tag_encoder (
    .data     (tag_data),
    .codeword (tag_encoded)
  );

  pickaxe_secded_encoder u_data_encoder (
    .data     (data_data),
    .codeword (data_encoded)
  );

  // completion registers
  pickaxe_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | take | init_start),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // the codewords drive the array write data directly, so initialization clears them
  always_ff @(posedge gated_clk) begin
    if (reset || init_start) begin
      tag_codeword <= '0;
      data_codeword <= '0;
      install_number <= '0;
      install_page <= '0;
      install_way <= '0;
      writes <= 1'b0;
      single_injected <= 1'b0;
      double_injected <= 1'b0;
      install_status <= '0;
      install_frame <= '0;
      install_frame_parity <= '0;
      install_attr <= '0;
      install_attr_parity <= 1'b0;
    end else begin
      tag_codeword <= tag_encoded ^ {60'd0, inject_single & will_write, 3'd0};
      data_codeword <= data_encoded ^ {58'd0, inject_double & will_write, 1'b0, inject_double & will_write, 3'd0};
      install_number <= done_slot;
      install_page <= entry_page;
      install_way <= victim;
      writes <= will_write;
      single_injected <= inject_single & will_write;
      double_injected <= inject_double & will_write;
      install_status <= done_status;
      install_frame <= done_frame;
      install_frame_parity <= done_frame_par;
      install_attr <= done_attr;
      install_attr_parity <= done_attr_par;
    end
  end

  // handshake and slot reservation
  always_ff @(posedge clk) begin
    if (reset) begin
      done_ready <= 1'b0;
      install_slot <= 1'b0;
      install_busy <= 1'b0;
      install_purged <= 1'b0;
      round_robin <= '0;
    end else begin
      done_ready <= open & !take & !(install_busy & !finish);
      install_slot <= take;
      if (take) begin
        install_busy <= 1'b1;
      end else if (finish) begin
        install_busy <= 1'b0;
      end
      if (install_slot) begin
        install_purged <= entering_purged;
      end
      if (take & will_write & full) begin
        round_robin <= round_robin + 3'd1;
      end
    end
  end

  // The slot runs as purged if its walk is purged by the time it enters the request register, a purge
  // accepted in that cycle included. The write and the completion's answer both follow this one decision.
  assign entering_purged = slot_purged | purging;
  assign install_write = writes & !entering_purged;
  assign install_marking = install_busy & writes;
  assign inject_single_act = install_slot & install_write & single_injected;
  assign inject_double_act = install_slot & install_write & double_injected;

endmodule
