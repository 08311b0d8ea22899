module pickaxe_walk_cache
  import pickaxe_pkg::*;
#(
  parameter int WALK_SLOTS = 4
) (
  input  logic                          clk,
  input  logic                          reset,

  input  logic                          init_start,
  output logic                          init_done,
  input  logic                          check_ecc,
  input  logic                          inject_single,
  input  logic                          inject_double,
  output logic                          single_taken,
  output logic                          double_taken,

  input  logic                          lookup_valid,
  input  logic [$clog2(WALK_SLOTS)-1:0] lookup_slot,
  input  logic [44:0]                   lookup_vpn,
  input  logic [11:0]                   lookup_asid,
  output logic                          lookup_grant,

  input  logic                          fill_valid,
  input  logic [26:0]                   fill_region,
  input  logic [11:0]                   fill_asid,
  input  logic [39:0]                   fill_frame,
  input  logic [5:0]                    fill_frame_par,
  input  logic                          fill_tag_par,
  input  logic                          fill_index_par,

  output logic                          result_valid,
  output logic [$clog2(WALK_SLOTS)-1:0] result_slot,
  output logic                          result_hit,
  output logic [39:0]                   result_frame,
  output logic [5:0]                    result_frame_par,

  output logic                          corrected,
  output logic                          uncorrectable,
  output logic [$clog2(WALK_SLOTS)-1:0] event_slot,
  output logic [6:0]                    event_index,
  output logic [31:0]                   event_page
);

  localparam int SLOT_BITS = $clog2(WALK_SLOTS);

  // data bits to codeword positions
  function automatic logic [63:0] positions(input logic [56:0] bits);
    int next;
    positions = '0;
    next = 0;
    for (int p = 1; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        positions[p] = bits[next];
        next = next + 1;
      end
    end
  endfunction

  function automatic logic [5:0] syndrome_of(input logic [63:0] codeword);
    syndrome_of = '0;
    for (int j = 0; j < 6; j++) begin
      for (int p = 1; p < 64; p++) begin
        if (((p >> j) & 1) == 1) begin
          syndrome_of[j] = syndrome_of[j] ^ codeword[p];
        end
      end
    end
  endfunction

  // codeword positions of the checked fields
  localparam logic [63:0] TAG_PARITY_SPAN = positions((57'hFFFF_FFFF << WC_TAG_REGION_LOW) | (57'd1 << WC_TAG_PARITY));
  localparam logic [63:0] TAG_INDEX_SPAN = positions(57'd1 << WC_TAG_INDEX_PARITY);
  localparam logic [63:0] DATA_INDEX_SPAN = positions(57'd1 << WC_DATA_INDEX_PARITY);

  logic        initializing;
  logic        initialized;
  logic [6:0]  init_index;

  logic [6:0]  lookup_index;
  logic [6:0]  fill_index;
  logic        select;
  logic        write;
  logic [6:0]  address;
  logic [56:0] tag_word;
  logic [56:0] data_word;
  logic [63:0] tag_codeword;
  logic [63:0] data_codeword;
  logic [63:0] tag_write_data;
  logic [63:0] data_write_data;
  logic [63:0] tag_read_data;
  logic [63:0] data_read_data;

  logic                 read_valid;
  logic [SLOT_BITS-1:0] read_slot;
  logic [19:0]          read_region;
  logic [11:0]          read_asid;
  logic [6:0]           read_index;
  logic [31:0]          read_page;

  logic [56:0] tag_read_word;
  // the data word's bits above its index parity are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  logic [56:0] data_read_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        tag_corrected;
  logic        tag_uncorrectable;
  logic        data_corrected;
  logic        data_uncorrectable;
  logic [5:0]  tag_syndrome;
  logic [5:0]  data_syndrome;
  logic        tag_flip;
  logic        data_flip;
  logic        index_parity_error;
  logic        tag_parity_error;
  logic        parity_error;
  logic        hit;

  // initialization, 128 zero codewords
  always_ff @(posedge clk) begin
    if (reset) begin
      initializing <= 1'b0;
      initialized <= 1'b0;
      init_index <= '0;
    end else if (init_start) begin
      initializing <= 1'b1;
      initialized <= 1'b0;
      init_index <= '0;
    end else if (initializing) begin
      init_index <= init_index + 7'd1;
      if (init_index == 7'd127) begin
        initializing <= 1'b0;
        initialized <= 1'b1;
      end
    end
  end

  assign init_done = initialized && !init_start;

  // initialization before fill before lookup
  assign lookup_index = lookup_vpn[24:18] ^ lookup_asid[6:0];
  assign fill_index = fill_region[6:0] ^ fill_asid[6:0];
  assign lookup_grant = lookup_valid && !initializing && !fill_valid;
  assign select = initializing || fill_valid || lookup_valid;
  assign write = initializing || fill_valid;

  always_comb begin
    address = lookup_index;
    if (initializing) begin
      address = init_index;
    end else if (fill_valid) begin
      address = fill_index;
    end
  end

  // fill words
  always_comb begin
    tag_word = '0;
    tag_word[WC_TAG_REGION_LOW +: 20] = fill_region[26:7];
    tag_word[WC_TAG_ASID_LOW +: 12] = fill_asid;
    tag_word[WC_TAG_VALID] = 1'b1;
    tag_word[WC_TAG_PARITY] = fill_tag_par;
    tag_word[WC_TAG_INDEX_PARITY] = fill_index_par;
    data_word = '0;
    data_word[WC_DATA_FRAME_LOW +: 40] = fill_frame;
    data_word[WC_DATA_FRAME_PARITY_LOW +: 6] = fill_frame_par;
    data_word[WC_DATA_INDEX_PARITY] = fill_index_par;
  end

  pickaxe_secded_encoder u_tag_encoder (
    .data     (tag_word),
    .codeword (tag_codeword)
  );

  pickaxe_secded_encoder u_data_encoder (
    .data     (data_word),
    .codeword (data_codeword)
  );

  assign tag_write_data = initializing ? '0 : tag_codeword ^ {60'b0, inject_single, 3'b000};
  assign data_write_data = initializing ? '0 : data_codeword ^ {58'b0, inject_double, 1'b0, inject_double, 3'b000};
  assign single_taken = inject_single && fill_valid;
  assign double_taken = inject_double && fill_valid;

  pickaxe_walk_ram u_tag (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  pickaxe_walk_ram u_data (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (data_write_data),
    .read_data  (data_read_data)
  );

  // lookup held for the read cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_slot <= '0;
      read_region <= '0;
      read_asid <= '0;
      read_index <= '0;
      read_page <= '0;
    end else begin
      read_valid <= lookup_grant;
      read_slot <= lookup_slot;
      read_region <= lookup_vpn[44:25];
      read_asid <= lookup_asid;
      read_index <= lookup_index;
      read_page <= lookup_vpn[31:0];
    end
  end

  // check, correct and compare
  pickaxe_secded_decoder u_tag_decoder (
    .codeword      (tag_read_data),
    .enable        (check_ecc),
    .data          (tag_read_word),
    .corrected     (tag_corrected),
    .uncorrectable (tag_uncorrectable)
  );

  pickaxe_secded_decoder u_data_decoder (
    .codeword      (data_read_data),
    .enable        (check_ecc),
    .data          (data_read_word),
    .corrected     (data_corrected),
    .uncorrectable (data_uncorrectable)
  );

  // Parities are checked on a valid word only, since an initialized word holds zero parities, and a mismatch misses and counts as uncorrectable.
  // The checks use the raw word and the bit that correction flips, a shorter path than the parity of the corrected word.
  assign tag_syndrome = syndrome_of(tag_read_data);
  assign data_syndrome = syndrome_of(data_read_data);
  assign tag_flip = check_ecc && ^tag_read_data;
  assign data_flip = check_ecc && ^data_read_data;
  assign tag_parity_error = ^(tag_read_data & TAG_PARITY_SPAN) ^ (tag_flip && TAG_PARITY_SPAN[tag_syndrome]);
  assign index_parity_error = (^(tag_read_data & TAG_INDEX_SPAN) ^ (tag_flip && TAG_INDEX_SPAN[tag_syndrome])) != ^read_index
                              || (^(data_read_data & DATA_INDEX_SPAN) ^ (data_flip && DATA_INDEX_SPAN[data_syndrome])) != ^read_index;
  assign parity_error = check_ecc && tag_read_word[WC_TAG_VALID] && (index_parity_error || tag_parity_error);

  assign hit = tag_read_word[WC_TAG_VALID] && tag_read_word[WC_TAG_REGION_LOW +: 20] == read_region
               && tag_read_word[WC_TAG_ASID_LOW +: 12] == read_asid && !tag_uncorrectable && !data_uncorrectable
               && !parity_error;

  assign corrected = read_valid && (tag_corrected || data_corrected);
  assign uncorrectable = read_valid && (tag_uncorrectable || data_uncorrectable || parity_error);
  assign event_slot = read_slot;
  assign event_index = read_index;
  assign event_page = read_page;

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_slot <= '0;
      result_hit <= 1'b0;
      result_frame <= '0;
      result_frame_par <= '0;
    end else begin
      result_valid <= read_valid;
      result_slot <= read_slot;
      result_hit <= hit;
      result_frame <= data_read_word[WC_DATA_FRAME_LOW +: 40];
      result_frame_par <= data_read_word[WC_DATA_FRAME_PARITY_LOW +: 6];
    end
  end

endmodule
