module pickaxe_miss_handler #(
  parameter int WALK_SLOTS = 4,
  localparam int SLOT_BITS = $clog2(WALK_SLOTS)
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 test_enable,

  input  logic                 miss,
  input  logic                 port,
  input  logic [3:0]           id,
  input  logic [56:0]          va,
  input  logic [11:0]          asid,
  input  logic                 tag_parity,
  input  logic                 set_parity,
  input  logic [4:0]           walk_parity,
  input  logic [1:0]           asid_parity,
  input  logic [1:0]           offset_parity,
  input  logic [7:0]           way_valid,
  input  logic [7:0]           way_uncorrectable,
  input  logic                 closed,
  input  logic                 purging,
  output logic                 retry,

  output logic                 walk_start_valid,
  output logic [SLOT_BITS-1:0] walk_start_slot,
  output logic [44:0]          walk_start_vpn,
  output logic [4:0]           walk_start_index_par,
  output logic [11:0]          walk_start_asid,
  output logic [1:0]           walk_start_asid_par,

  input  logic                 take,
  input  logic [SLOT_BITS-1:0] done_slot,
  output logic [44:0]          done_page,
  output logic [11:0]          done_asid,
  output logic                 done_tag_parity,
  output logic                 done_set_parity,
  output logic [7:0]           done_valid_ways,
  output logic [7:0]           done_uncorrectable_ways,
  output logic                 done_purged,

  input  logic                 marking,
  input  logic [7:0]           mark_set,
  input  logic [7:0]           mark_way,

  input  logic                 finish,
  input  logic [SLOT_BITS-1:0] install_number,
  output logic                 complete_purged,
  output logic                 complete_itlb,
  output logic [3:0]           complete_itlb_id,
  output logic [11:0]          complete_itlb_offset,
  output logic [1:0]           complete_itlb_offset_parity,
  output logic                 complete_dtlb,
  output logic [3:0]           complete_dtlb_id,
  output logic [11:0]          complete_dtlb_offset,
  output logic [1:0]           complete_dtlb_offset_parity
);

  logic [WALK_SLOTS-1:0]       busy;
  logic [WALK_SLOTS-1:0]       completing;
  logic [WALK_SLOTS-1:0]       purged;

  logic [WALK_SLOTS-1:0][44:0] page;
  logic [WALK_SLOTS-1:0][11:0] page_asid;
  logic [WALK_SLOTS-1:0]       page_tag_parity;
  logic [WALK_SLOTS-1:0]       page_set_parity;
  logic [WALK_SLOTS-1:0][7:0]  valid_ways;
  logic [WALK_SLOTS-1:0][7:0]  uncorrectable_ways;
  logic [WALK_SLOTS-1:0][1:0]  waiting;
  logic [WALK_SLOTS-1:0][1:0][3:0]  waiting_id;
  logic [WALK_SLOTS-1:0][1:0][11:0] waiting_offset;
  logic [WALK_SLOTS-1:0][1:0][1:0]  waiting_offset_parity;

  logic [WALK_SLOTS-1:0]       match;
  logic [WALK_SLOTS-1:0]       refused;
  logic [WALK_SLOTS-1:0][75:0] done_word;
  logic [WALK_SLOTS-1:0][38:0] complete_word;
  logic [75:0]                 done_read;
  logic [38:0]                 complete_read;
  logic [WALK_SLOTS-1:0]       free;
  logic [WALK_SLOTS-1:0]       allocate;
  logic [WALK_SLOTS-1:0]       attach;
  logic [WALK_SLOTS-1:0]       mark;
  logic                        matched;
  logic                        match_refused;
  logic                        any_free;
  logic                        mark_new;
  logic [7:0]                  new_valid_ways;
  logic [7:0]                  new_uncorrectable_ways;
  logic [SLOT_BITS-1:0]        free_number;

  // compare against the walk table
  for (genvar k = 0; k < WALK_SLOTS; k++) begin : g_slot
    assign match[k] = busy[k] & (page[k] == va[56:12]) & (page_asid[k] == asid);
    assign refused[k] = match[k] & (completing[k] | purged[k] | waiting[k][port]);
    assign mark[k] = marking & busy[k] & (page[k][7:0] == mark_set);
    assign done_word[k] = {76{done_slot == SLOT_BITS'(k)}}
                        & {page[k], page_asid[k], page_tag_parity[k], page_set_parity[k],
                           valid_ways[k], uncorrectable_ways[k], purged[k]};
    assign complete_word[k] = {39{install_number == SLOT_BITS'(k)}}
                            & {purged[k], waiting[k], waiting_id[k], waiting_offset[k], waiting_offset_parity[k]};
  end

  assign matched = |match;
  assign match_refused = |refused;

  // lowest free slot
  always_comb begin
    free = '0;
    free_number = '0;
    for (int k = WALK_SLOTS - 1; k >= 0; k--) begin
      if (!busy[k]) begin
        free = '0;
        free[k] = 1'b1;
        free_number = SLOT_BITS'(k);
      end
    end
  end

  assign any_free = |free;

  assign allocate = (miss & !closed & !matched) ? free : '0;
  assign attach = (miss & !closed & !match_refused) ? match : '0;

  // an install in flight to the same set also marks a slot allocated now
  assign mark_new = marking & (va[19:12] == mark_set);
  assign new_valid_ways = way_valid | (mark_way & {8{mark_new}});
  assign new_uncorrectable_ways = way_uncorrectable & ~(mark_way & {8{mark_new}});

  // state flags
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      completing <= '0;
      purged <= '0;
    end else begin
      for (int k = 0; k < WALK_SLOTS; k++) begin
        if (allocate[k]) begin
          busy[k] <= 1'b1;
        end else if (finish & (install_number == SLOT_BITS'(k))) begin
          busy[k] <= 1'b0;
        end
        if (take & (done_slot == SLOT_BITS'(k))) begin
          completing[k] <= 1'b1;
        end else if (allocate[k]) begin
          completing[k] <= 1'b0;
        end
        if (purging & busy[k]) begin
          purged[k] <= 1'b1;
        end else if (allocate[k]) begin
          purged[k] <= 1'b0;
        end
      end
    end
  end

  // table entries, one clock gate each
  for (genvar k = 0; k < WALK_SLOTS; k++) begin : g_entry
    pickaxe_walk_entry u_entry (
      .clk                    (clk),
      .reset                  (reset),
      .test_enable            (test_enable),
      .allocate               (allocate[k]),
      .attach                 (attach[k]),
      .mark                   (mark[k]),
      .port                   (port),
      .id                     (id),
      .va                     (va),
      .asid                   (asid),
      .tag_parity             (tag_parity),
      .set_parity             (set_parity),
      .offset_parity          (offset_parity),
      .new_valid_ways         (new_valid_ways),
      .new_uncorrectable_ways (new_uncorrectable_ways),
      .mark_way               (mark_way),
      .page                   (page[k]),
      .page_asid              (page_asid[k]),
      .page_tag_parity        (page_tag_parity[k]),
      .page_set_parity        (page_set_parity[k]),
      .valid_ways             (valid_ways[k]),
      .uncorrectable_ways     (uncorrectable_ways[k]),
      .waiting                (waiting[k]),
      .waiting_id             (waiting_id[k]),
      .waiting_offset         (waiting_offset[k]),
      .waiting_offset_parity  (waiting_offset_parity[k])
    );
  end

  // retry and walk start
  always_ff @(posedge clk) begin
    if (reset) begin
      retry <= 1'b0;
      walk_start_valid <= 1'b0;
      walk_start_slot <= '0;
      walk_start_vpn <= '0;
      walk_start_index_par <= '0;
      walk_start_asid <= '0;
      walk_start_asid_par <= '0;
    end else begin
      retry <= miss & (closed | match_refused | (!matched & !any_free));
      walk_start_valid <= |allocate;
      if (|allocate) begin
        walk_start_slot <= free_number;
        walk_start_vpn <= va[56:12];
        walk_start_index_par <= walk_parity;
        walk_start_asid <= asid;
        walk_start_asid_par <= asid_parity;
      end
    end
  end

  // entries of the completing walk
  always_comb begin
    done_read = '0;
    complete_read = '0;
    for (int k = 0; k < WALK_SLOTS; k++) begin
      done_read = done_read | done_word[k];
      complete_read = complete_read | complete_word[k];
    end
  end

  assign {done_page, done_asid, done_tag_parity, done_set_parity,
          done_valid_ways, done_uncorrectable_ways, done_purged} = done_read;
  assign {complete_purged, complete_dtlb, complete_itlb,
          complete_dtlb_id, complete_itlb_id,
          complete_dtlb_offset, complete_itlb_offset,
          complete_dtlb_offset_parity, complete_itlb_offset_parity} = complete_read;

endmodule
