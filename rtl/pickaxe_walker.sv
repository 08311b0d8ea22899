module pickaxe_walker
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          test_enable,

  input  logic                          l2_rsp_valid,
  input  logic [2:0]                    l2_rsp_id,
  input  logic [63:0]                   l2_rsp_data,
  input  logic [7:0]                    l2_rsp_data_par,
  input  logic                          l2_rsp_err,
  input  logic                          l2_req_ready,
  output logic                          request_valid,
  output logic [51:0]                   request_address,
  output logic [6:0]                    request_parity,
  output logic [$clog2(WALK_SLOTS)-1:0] request_slot,

  input  logic                          walk_start_valid,
  input  logic [$clog2(WALK_SLOTS)-1:0] walk_start_slot,
  input  logic [44:0]                   walk_start_vpn,
  input  logic [4:0]                    walk_start_index_par,
  input  logic [11:0]                   walk_start_asid,
  input  logic [1:0]                    walk_start_asid_par,
  input  logic                          walk_purge,
  input  logic [51:15]                  dir_base,
  input  logic                          check_l2_parity,
  input  logic                          inject_l2_parity,
  input  logic                          inject_residue,
  input  logic                          inject_address_parity,

  output logic                          lookup_valid,
  output logic [$clog2(WALK_SLOTS)-1:0] lookup_slot,
  output logic [44:0]                   lookup_vpn,
  output logic [11:0]                   lookup_asid,
  input  logic                          lookup_grant,
  input  logic                          cache_valid,
  input  logic [$clog2(WALK_SLOTS)-1:0] cache_slot,
  input  logic                          cache_hit,
  input  logic [39:0]                   cache_frame,
  input  logic [5:0]                    cache_frame_par,

  output logic                          fill_valid,
  output logic [26:0]                   fill_region,
  output logic [11:0]                   fill_asid,
  output logic [39:0]                   fill_frame,
  output logic [5:0]                    fill_frame_par,
  output logic                          fill_tag_par,
  output logic                          fill_index_par,

  output logic                          done_valid,
  input  logic                          done_ready,
  output logic [$clog2(WALK_SLOTS)-1:0] done_slot,
  output logic [1:0]                    done_status,
  output logic [39:0]                   done_frame,
  output logic [5:0]                    done_frame_par,
  output logic [7:0]                    done_attr,
  output logic                          done_attr_par,

  output logic [126:0]                  compare_word,
  output logic                          check_valid,
  output logic                          residue_mismatch,
  output logic                          parity_mismatch,
  input  logic                          restart,
  output logic                          response_taken,
  output logic                          l2_error,
  output logic [$clog2(WALK_SLOTS)-1:0] step_slot,
  output logic [31:0]                   step_page
);

  localparam int SLOT_BITS = $clog2(WALK_SLOTS);
  localparam logic [2:0] DIRECTORY = 3'd0;

  logic [WALK_SLOTS-1:0]        slot_purged;
  logic [WALK_SLOTS-1:0]        slot_lookup;
  logic [WALK_SLOTS-1:0]        slot_launch;
  logic [WALK_SLOTS-1:0]        slot_outstanding;
  logic [WALK_SLOTS-1:0]        slot_finished;
  logic [WALK_SLOTS-1:0]        slot_repeated;
  logic [WALK_SLOTS-1:0][1:0]   slot_restarts;
  logic [WALK_SLOTS-1:0][2:0]   slot_level;
  logic [WALK_SLOTS-1:0][39:0]  slot_origin;
  logic [WALK_SLOTS-1:0][5:0]   slot_origin_par;
  logic [WALK_SLOTS-1:0][1:0]   slot_status;
  logic [WALK_SLOTS-1:0][7:0]   slot_attr;
  logic [WALK_SLOTS-1:0]        slot_attr_par;
  logic [WALK_SLOTS-1:0][44:0]  slot_vpn;
  logic [WALK_SLOTS-1:0][4:0]   slot_index_par;
  logic [WALK_SLOTS-1:0][11:0]  slot_asid;
  logic [WALK_SLOTS-1:0][1:0]   slot_asid_par;

  logic        matched;
  logic        entry_valid;
  logic [2:0]  entry_id;
  logic [63:0] entry_data;
  logic [7:0]  entry_par;
  logic        entry_err;

  logic                 accepted;
  logic                 launch_any;
  logic                 launch_go;
  logic [SLOT_BITS-1:0] launch_slot;
  logic [SLOT_BITS-1:0] selected_slot;
  logic [2:0]           current_level;
  logic [44:0]          current_vpn;
  logic [4:0]           current_index_par;
  logic [11:0]          current_asid;
  logic [1:0]           current_asid_par;
  logic [39:0]          current_origin;
  logic [5:0]           current_origin_par;
  logic [1:0]           current_restarts;
  logic                 current_repeated;

  logic [63:0] checked_data;
  logic [7:0]  data_lanes;
  logic        parity_error;
  logic        bad;
  logic        present;
  logic        leaf;
  logic        at_directory;
  logic        descend;
  logic        leaf_page;
  logic [2:0]  descend_level;
  logic        use_entry;
  logic        advance;
  logic        repeat_fetch;
  logic        fetch;
  logic [8:0]  descend_index;
  logic        descend_index_par;
  logic [8:0]  refetch_index;
  logic        refetch_index_par;
  logic [39:0] entry_frame;
  logic [5:0]  entry_frame_par;
  logic [5:0]  directory_par;
  logic        low_group;
  logic        middle_group;
  logic [39:0] page_frame;
  logic [5:0]  page_frame_par;
  logic [39:0] entry_result_frame;
  logic [5:0]  entry_result_frame_par;
  logic [1:0]  entry_status;
  logic [39:0] refetch_frame;
  logic [5:0]  refetch_frame_par;
  logic [11:0] refetch_offset;
  logic [1:0]  refetch_offset_par;
  logic [1:0]  refetch_status;

  logic                 decoded_valid;
  logic [SLOT_BITS-1:0] decoded_slot;
  logic                 decoded_fetch;
  logic [2:0]           decoded_level;
  logic [39:0]          decoded_frame;
  logic [5:0]           decoded_frame_par;
  logic                 decoded_directory;
  logic [11:0]          decoded_offset;
  logic [1:0]           decoded_offset_par;
  logic [1:0]           decoded_status;
  logic [7:0]           decoded_attr;
  logic                 decoded_attr_par;
  logic                 decoded_fill;
  logic                 decoded_repeat;
  logic                 decoded_l2_error;

  logic [51:0] augend;
  logic [14:0] addend;
  logic        upper_par;
  logic        lower_par;

  logic                 summed_valid;
  logic [SLOT_BITS-1:0] summed_slot;
  logic                 summed_fetch;
  logic [2:0]           summed_level;
  logic [51:0]          summed_address;
  logic [6:0]           summed_parity;
  logic [39:0]          summed_frame;
  logic [5:0]           summed_frame_par;
  logic [1:0]           summed_status;
  logic [7:0]           summed_attr;
  logic                 summed_attr_par;
  logic                 summed_fill;
  logic                 summed_repeat;
  logic                 summed_l2_error;

  logic        residue_raw;
  logic [6:0]  address_lanes;
  logic        apply_purged;
  logic        apply_restart;
  logic        apply_fail;
  logic        apply_fetch;
  logic        apply_finish;
  logic [1:0]  apply_status;
  logic        done_kept;
  logic [44:0] step_vpn;
  logic [1:0]  step_asid_par;
  logic [11:0] step_asid;
  logic [4:0]  step_index_par;

  logic                 outgoing_valid;
  logic [SLOT_BITS-1:0] outgoing_slot;
  logic [51:0]          outgoing_address;
  logic [6:0]           outgoing_parity;
  logic                 request_free;
  logic                 finished_any;
  logic [SLOT_BITS-1:0] finished_slot;
  logic                 above_any;
  logic [SLOT_BITS-1:0] above_slot;
  logic [SLOT_BITS-1:0] lowest_slot;
  logic [SLOT_BITS-1:0] released_slot;
  logic                 done_hold;
  logic [SLOT_BITS-1:0] held_slot;
  logic                 outgoing_purged;
  logic                 sent;
  logic                 fetch_taken;
  logic [SLOT_BITS-1:0] taken_slot;

  // response match at the pins
  always_comb begin
    matched = 1'b0;
    for (int k = 0; k < WALK_SLOTS; k++) begin
      if (l2_rsp_id == 3'(k) && slot_outstanding[k]) begin
        matched = 1'b1;
      end
    end
  end

  // The match gates only the valid. The other fields load on every edge to keep the pin paths short.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_id <= '0;
      entry_data <= '0;
      entry_par <= '0;
      entry_err <= 1'b0;
    end else begin
      entry_valid <= l2_rsp_valid && matched;
      entry_id <= l2_rsp_id;
      entry_data <= l2_rsp_data;
      entry_par <= l2_rsp_data_par;
      entry_err <= l2_rsp_err;
    end
  end

  assign accepted = entry_valid;
  assign response_taken = accepted;

  // launch arbitration, lowest slot first
  always_comb begin
    launch_any = 1'b0;
    launch_slot = '0;
    for (int k = WALK_SLOTS - 1; k >= 0; k--) begin
      if (slot_launch[k]) begin
        launch_any = 1'b1;
        launch_slot = SLOT_BITS'(k);
      end
    end
  end

  // an L2 response takes the decode stage, a launch waits
  assign selected_slot = entry_valid ? entry_id[SLOT_BITS-1:0] : launch_slot;
  assign launch_go = launch_any && !entry_valid;
  assign current_level = slot_level[selected_slot];
  assign current_vpn = slot_vpn[selected_slot];
  assign current_index_par = slot_index_par[selected_slot];
  assign current_asid = slot_asid[selected_slot];
  assign current_asid_par = slot_asid_par[selected_slot];
  assign current_origin = slot_origin[selected_slot];
  assign current_origin_par = slot_origin_par[selected_slot];
  assign current_restarts = slot_restarts[selected_slot];
  assign current_repeated = slot_repeated[selected_slot];

  // data parity check
  always_comb begin
    checked_data = entry_data;
    checked_data[0] = entry_data[0] ^ inject_l2_parity;
    for (int i = 0; i < 8; i++) begin
      data_lanes[i] = ^checked_data[8*i +: 8];
    end
  end

  assign parity_error = check_l2_parity && (data_lanes != entry_par);
  assign bad = entry_err || parity_error;

  // entry decode
  assign present = entry_data[PTE_PRESENT];
  assign leaf = entry_data[PTE_LEAF];
  assign at_directory = current_level == DIRECTORY;
  assign descend = present && (at_directory || (!leaf && current_level != 3'd1));
  assign leaf_page = present && leaf && !at_directory && current_level <= 3'd3;
  assign descend_level = at_directory ? 3'd5 : current_level - 3'd1;

  // the parity check arrives late, so it only chooses between the entry's step and the slot's own fetch
  assign use_entry = accepted && !bad;
  assign advance = use_entry && descend;
  assign repeat_fetch = accepted && bad && !current_repeated;
  assign fetch = advance || repeat_fetch || !accepted;

  // indexes of the next and the current level, with their carried parities
  function automatic logic [9:0] level_index (input logic [2:0] level, input logic [44:0] vpn, input logic [4:0] parities);
    logic [9:0] selected;
    case (level)
      3'd5: selected = {parities[4], vpn[44:36]};
      3'd4: selected = {parities[3], vpn[35:27]};
      3'd3: selected = {parities[2], vpn[26:18]};
      3'd2: selected = {parities[1], vpn[17:9]};
      default: selected = {parities[0], vpn[8:0]};
    endcase
    return selected;
  endfunction

  always_comb begin
    {descend_index_par, descend_index} = level_index(descend_level, current_vpn, current_index_par);
    {refetch_index_par, refetch_index} = level_index(current_level, current_vpn, current_index_par);
  end

  // frame lanes from the data lanes, fp[0] over frame[3:0] up to fp[5] over frame[39:36]
  assign entry_frame = entry_data[51:12];
  assign entry_frame_par = {entry_par[6] ^ (^entry_data[55:52]), entry_par[5:2], entry_par[1] ^ (^entry_data[11:8])};
  assign directory_par = {^dir_base[51:48], ^dir_base[47:40], ^dir_base[39:32], ^dir_base[31:24], ^dir_base[23:16], dir_base[15]};

  // large pages take the low frame bits from the address
  assign low_group = ^current_vpn[8:4];
  assign middle_group = ^current_vpn[11:9];

  always_comb begin
    page_frame = entry_frame;
    page_frame_par = entry_frame_par;
    if (current_level == 3'd2) begin
      page_frame[8:0] = current_vpn[8:0];
      page_frame_par[0] = current_index_par[0] ^ low_group;
      page_frame_par[1] = entry_frame_par[1] ^ (^entry_frame[8:4]) ^ low_group;
    end
    if (current_level == 3'd3) begin
      page_frame[17:0] = current_vpn[17:0];
      page_frame_par[0] = current_index_par[0] ^ low_group;
      page_frame_par[1] = low_group ^ middle_group;
      page_frame_par[2] = entry_frame_par[2] ^ (^entry_frame[17:12]) ^ current_index_par[1] ^ middle_group;
    end
  end

  // the entry's step, a descent or a result
  assign entry_result_frame = leaf_page ? page_frame : entry_frame;
  assign entry_result_frame_par = leaf_page ? page_frame_par : entry_frame_par;
  assign entry_status = (descend || leaf_page) ? STATUS_DONE : STATUS_FAULT;

  // the slot's own fetch again, or the end of a walk after a second L2 error
  assign refetch_frame = at_directory ? {dir_base, 3'b000} : current_origin;
  assign refetch_frame_par = at_directory ? directory_par : current_origin_par;
  assign refetch_offset = at_directory ? current_asid : {3'b000, refetch_index};
  assign refetch_offset_par = at_directory ? current_asid_par : {1'b0, refetch_index_par};
  assign refetch_status = (accepted && current_repeated) ? STATUS_ERROR : STATUS_DONE;

  // decode register; the result fields of a step that is not a finished walk are never used
  always_ff @(posedge clk) begin
    if (reset) begin
      decoded_valid <= 1'b0;
      decoded_slot <= '0;
      decoded_fetch <= 1'b0;
      decoded_level <= '0;
      decoded_frame <= '0;
      decoded_frame_par <= '0;
      decoded_directory <= 1'b0;
      decoded_offset <= '0;
      decoded_offset_par <= '0;
      decoded_status <= '0;
      decoded_attr <= '0;
      decoded_attr_par <= 1'b0;
      decoded_fill <= 1'b0;
      decoded_repeat <= 1'b0;
      decoded_l2_error <= 1'b0;
    end else begin
      decoded_valid <= accepted || launch_go;
      decoded_slot <= selected_slot;
      decoded_fetch <= fetch;
      decoded_level <= use_entry ? descend_level : current_level;
      decoded_frame <= use_entry ? entry_result_frame : refetch_frame;
      decoded_frame_par <= use_entry ? entry_result_frame_par : refetch_frame_par;
      decoded_directory <= !use_entry && at_directory;
      decoded_offset <= use_entry ? {3'b000, descend_index} : refetch_offset;
      decoded_offset_par <= use_entry ? {1'b0, descend_index_par} : refetch_offset_par;
      decoded_status <= use_entry ? entry_status : refetch_status;
      decoded_attr <= entry_data[PTE_ATTR_LOW +: 8];
      // present and leaf are both set in a leaf, so they drop out of lane 0
      decoded_attr_par <= entry_par[0] ^ entry_data[8] ^ entry_data[9];
      decoded_fill <= advance && current_level == 3'd3 && current_restarts == 2'd0;
      decoded_repeat <= repeat_fetch || (!accepted && current_repeated);
      decoded_l2_error <= accepted && bad;
    end
  end

  // next-address add
  assign augend = {decoded_frame, 12'h000};
  assign addend = {decoded_offset, 3'b000};

  // the ASID parity arrives split at the byte boundary, an index parity is split here
  assign upper_par = decoded_directory ? decoded_offset_par[1] : ^decoded_offset[8:5];
  assign lower_par = decoded_directory ? decoded_offset_par[0] : decoded_offset_par[0] ^ upper_par;

  always_ff @(posedge clk) begin
    if (reset) begin
      summed_valid <= 1'b0;
      summed_slot <= '0;
      summed_fetch <= 1'b0;
      summed_level <= '0;
      summed_address <= '0;
      summed_parity <= '0;
      summed_frame <= '0;
      summed_frame_par <= '0;
      summed_status <= '0;
      summed_attr <= '0;
      summed_attr_par <= 1'b0;
      summed_fill <= 1'b0;
      summed_repeat <= 1'b0;
      summed_l2_error <= 1'b0;
    end else begin
      summed_valid <= decoded_valid;
      summed_slot <= decoded_slot;
      summed_fetch <= decoded_fetch;
      summed_level <= decoded_level;
      summed_address <= augend + {37'b0, addend};
      // the fields do not overlap, so each address lane is the parity of its operand bits
      summed_parity <= {decoded_frame_par[5:1], upper_par ^ decoded_frame_par[0], lower_par};
      summed_frame <= decoded_frame;
      summed_frame_par <= decoded_frame_par;
      summed_status <= decoded_status;
      summed_attr <= decoded_attr;
      summed_attr_par <= decoded_attr_par;
      summed_fill <= decoded_fill;
      summed_repeat <= decoded_repeat;
      summed_l2_error <= decoded_l2_error;
    end
  end

  // residue and address parity of the registered sum
  pickaxe_residue u_residue (
    .clk      (clk),
    .reset    (reset),
    .augend   (augend),
    .addend   (addend),
    .sum      (summed_address ^ {39'b0, inject_residue, 12'h000}),
    .mismatch (residue_raw)
  );

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      address_lanes[i] = ^summed_address[8*i +: 8];
    end
    address_lanes[6] = ^summed_address[51:48];
  end

  assign check_valid = summed_valid && summed_fetch;
  assign residue_mismatch = check_valid && residue_raw;
  assign parity_mismatch = check_valid && (address_lanes != (summed_parity ^ {5'b0, inject_address_parity, 1'b0}));

  assign compare_word = {summed_l2_error, summed_repeat, summed_fill, summed_attr_par, summed_attr, summed_status, summed_frame_par, summed_frame,
                         summed_parity, summed_address, summed_level, 3'(summed_slot), summed_fetch, summed_valid};

  assign l2_error = summed_valid && summed_l2_error;
  assign step_slot = summed_slot;
  assign step_vpn = slot_vpn[summed_slot];
  assign step_asid = slot_asid[summed_slot];
  assign step_asid_par = slot_asid_par[summed_slot];
  assign step_index_par = slot_index_par[summed_slot];
  assign step_page = step_vpn[31:0];

  // outcome after the checks
  assign apply_purged = slot_purged[summed_slot] || walk_purge;
  assign apply_restart = restart && !apply_purged;
  assign apply_fail = apply_restart && slot_restarts[summed_slot] == 2'd2;
  assign apply_fetch = summed_fetch && !restart && !apply_purged;
  assign apply_finish = apply_purged || apply_fail || (!summed_fetch && !restart);

  always_comb begin
    apply_status = summed_status;
    if (apply_purged) begin
      apply_status = STATUS_RETRY;
    end else if (apply_fail) begin
      apply_status = STATUS_ERROR;
    end
  end

  // outgoing register
  always_ff @(posedge clk) begin
    if (reset) begin
      outgoing_valid <= 1'b0;
      outgoing_slot <= '0;
      outgoing_address <= '0;
      outgoing_parity <= '0;
    end else begin
      outgoing_valid <= summed_valid && apply_fetch;
      outgoing_slot <= summed_slot;
      outgoing_address <= summed_address;
      outgoing_parity <= summed_parity;
    end
  end

  // walk-cache fill of a level-2 origin, with tag and index parity from the carried parities
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_valid <= 1'b0;
      fill_region <= '0;
      fill_asid <= '0;
      fill_frame <= '0;
      fill_frame_par <= '0;
      fill_tag_par <= 1'b0;
      fill_index_par <= 1'b0;
    end else begin
      fill_valid <= summed_valid && apply_fetch && summed_fill;
      fill_region <= step_vpn[44:18];
      fill_asid <= step_asid;
      fill_frame <= summed_frame;
      fill_frame_par <= summed_frame_par;
      fill_tag_par <= step_index_par[4] ^ step_index_par[3] ^ step_vpn[26] ^ step_vpn[25] ^ step_asid_par[1] ^ step_asid_par[0];
      fill_index_par <= step_index_par[2] ^ step_vpn[26] ^ step_vpn[25] ^ step_asid_par[0] ^ step_asid[6] ^ step_asid[5];
    end
  end

  // request register at the pins
  assign request_free = !request_valid || l2_req_ready;
  assign outgoing_purged = slot_purged[outgoing_slot] || walk_purge;
  assign sent = request_free && !outgoing_purged;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      request_address <= '0;
      request_parity <= '0;
      request_slot <= '0;
    end else if (request_free) begin
      request_valid <= outgoing_valid && !outgoing_purged;
      request_address <= outgoing_address;
      request_parity <= outgoing_parity;
      request_slot <= outgoing_slot;
    end
  end

  // the take, registered so that the slot gates see no pin
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_taken <= 1'b0;
      taken_slot <= '0;
    end else begin
      fetch_taken <= request_valid && l2_req_ready;
      taken_slot <= request_slot;
    end
  end

  // walk-cache lookup, lowest slot first
  always_comb begin
    lookup_valid = 1'b0;
    lookup_slot = '0;
    for (int k = WALK_SLOTS - 1; k >= 0; k--) begin
      if (slot_lookup[k]) begin
        lookup_valid = 1'b1;
        lookup_slot = SLOT_BITS'(k);
      end
    end
  end

  assign lookup_vpn = slot_vpn[lookup_slot];
  assign lookup_asid = slot_asid[lookup_slot];

  // finished walks, round robin after the slot released last
  always_comb begin
    finished_any = 1'b0;
    lowest_slot = '0;
    above_any = 1'b0;
    above_slot = '0;
    for (int k = WALK_SLOTS - 1; k >= 0; k--) begin
      if (slot_finished[k]) begin
        finished_any = 1'b1;
        lowest_slot = SLOT_BITS'(k);
      end
      if (slot_finished[k] && SLOT_BITS'(k) > released_slot) begin
        above_any = 1'b1;
        above_slot = SLOT_BITS'(k);
      end
    end
  end

  assign finished_slot = above_any ? above_slot : lowest_slot;

  // the reset value puts slot 0 first
  always_ff @(posedge clk) begin
    if (reset) begin
      released_slot <= SLOT_BITS'(WALK_SLOTS - 1);
    end else if (done_valid && done_ready) begin
      released_slot <= done_slot;
    end
  end

  // an offered completion stays on the port until it is taken, even if a slot ahead of it finishes
  always_ff @(posedge clk) begin
    if (reset) begin
      done_hold <= 1'b0;
      held_slot <= '0;
    end else begin
      done_hold <= done_valid && !done_ready;
      held_slot <= done_slot;
    end
  end

  assign done_valid = finished_any;
  assign done_slot = done_hold ? held_slot : finished_slot;

  assign done_status = slot_status[done_slot];
  assign done_kept = done_status == STATUS_DONE;
  assign done_frame = done_kept ? slot_origin[done_slot] : '0;
  assign done_frame_par = done_kept ? slot_origin_par[done_slot] : '0;
  assign done_attr = done_kept ? slot_attr[done_slot] : '0;
  assign done_attr_par = done_kept && slot_attr_par[done_slot];

  // walk slots
  for (genvar k = 0; k < WALK_SLOTS; k++) begin : walk_slot
    logic        start;
    logic        granted;
    logic        cached;
    logic        launched;
    logic        answered;
    logic        taken;
    logic        applied;
    logic        departing;
    logic        released;
    logic        identity_clock;
    logic        progress_clock;
    logic        purged;
    logic        lookup;
    logic        launch;
    logic        outstanding;
    logic        finished;
    logic        repeated;
    logic [1:0]  restarts;
    logic [2:0]  level;
    logic [39:0] origin;
    logic [5:0]  origin_par;
    logic [1:0]  status;
    logic [7:0]  attr;
    logic        attr_par;
    logic [44:0] vpn;
    logic [4:0]  index_par;
    logic [11:0] asid;
    logic [1:0]  asid_par;

    assign start = walk_start_valid && walk_start_slot == SLOT_BITS'(k);
    assign granted = lookup_grant && lookup_slot == SLOT_BITS'(k);
    assign cached = cache_valid && cache_slot == SLOT_BITS'(k);
    assign launched = launch_go && launch_slot == SLOT_BITS'(k);
    assign answered = entry_valid && entry_id == 3'(k);
    assign taken = fetch_taken && taken_slot == SLOT_BITS'(k);
    assign applied = summed_valid && summed_slot == SLOT_BITS'(k);
    assign departing = outgoing_valid && outgoing_slot == SLOT_BITS'(k);
    assign released = done_ready && done_valid && done_slot == SLOT_BITS'(k);

    // the gates open on reset too, so the synchronous reset reaches these flops
    pickaxe_clock_gate u_identity_gate (
      .clk         (clk),
      .enable      (reset || start),
      .test_enable (test_enable),
      .gated_clk   (identity_clock)
    );

    pickaxe_clock_gate u_progress_gate (
      .clk         (clk),
      .enable      (reset || start || walk_purge || granted || cached || launched || answered || taken || applied || departing || released),
      .test_enable (test_enable),
      .gated_clk   (progress_clock)
    );

    always_ff @(posedge identity_clock) begin
      if (reset) begin
        vpn <= '0;
        index_par <= '0;
        asid <= '0;
        asid_par <= '0;
      end else begin
        vpn <= walk_start_vpn;
        index_par <= walk_start_index_par;
        asid <= walk_start_asid;
        asid_par <= walk_start_asid_par;
      end
    end

    always_ff @(posedge progress_clock) begin
      if (reset) begin
        purged <= 1'b0;
        lookup <= 1'b0;
        launch <= 1'b0;
        outstanding <= 1'b0;
        finished <= 1'b0;
        repeated <= 1'b0;
        restarts <= '0;
        level <= DIRECTORY;
        origin <= '0;
        origin_par <= '0;
        status <= STATUS_DONE;
        attr <= '0;
        attr_par <= 1'b0;
      end else begin
        purged <= (purged && !start) || walk_purge;

        if (start) begin
          lookup <= 1'b1;
          level <= DIRECTORY;
          restarts <= '0;
          repeated <= 1'b0;
        end

        if (granted) begin
          lookup <= 1'b0;
        end

        if (cached) begin
          launch <= 1'b1;
          if (cache_hit) begin
            level <= 3'd2;
            origin <= cache_frame;
            origin_par <= cache_frame_par;
          end
        end

        if (launched) begin
          launch <= 1'b0;
        end

        if (answered) begin
          outstanding <= 1'b0;
        end

        if (taken) begin
          outstanding <= 1'b1;
        end

        // the result fields load without waiting for the checks, and the completion masks them
        if (applied) begin
          origin <= summed_frame;
          origin_par <= summed_frame_par;
          attr <= summed_attr;
          attr_par <= summed_attr_par;
          if (apply_finish) begin
            finished <= 1'b1;
            status <= apply_status;
          end
          if (apply_restart && !apply_fail) begin
            restarts <= restarts + 2'd1;
            level <= DIRECTORY;
            repeated <= 1'b0;
            launch <= 1'b1;
          end
          if (apply_fetch) begin
            level <= summed_level;
            repeated <= summed_repeat;
          end
        end

        // a step that finds the request register busy, or its walk purged, is launched again
        if (departing) begin
          launch <= !sent;
        end

        if (released) begin
          finished <= 1'b0;
        end
      end
    end

    assign slot_purged[k] = purged;
    assign slot_lookup[k] = lookup;
    assign slot_launch[k] = launch;
    // The flag changes a cycle after the take and after the response, so the match at the pins
    // corrects it with both registered events. A fetch is outstanding from the cycle after its take.
    assign slot_outstanding[k] = (outstanding && !answered) || taken;
    assign slot_finished[k] = finished;
    assign slot_repeated[k] = repeated;
    assign slot_restarts[k] = restarts;
    assign slot_level[k] = level;
    assign slot_origin[k] = origin;
    assign slot_origin_par[k] = origin_par;
    assign slot_status[k] = status;
    assign slot_attr[k] = attr;
    assign slot_attr_par[k] = attr_par;
    assign slot_vpn[k] = vpn;
    assign slot_index_par[k] = index_par;
    assign slot_asid[k] = asid;
    assign slot_asid_par[k] = asid_par;
  end

endmodule
