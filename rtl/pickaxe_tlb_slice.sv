module pickaxe_tlb_slice
  import pickaxe_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [1:0]  ram_select,
  input  logic [1:0]  ram_write,
  input  logic [7:0]  ram_address,
  input  logic [63:0] tag_write_data,
  input  logic [63:0] data_write_data,
  input  logic        ecc_enable,

  input  logic        decode_read,
  input  logic [36:0] decode_tag,
  input  logic [11:0] decode_asid,
  input  logic        decode_tag_parity,
  input  logic        decode_set_parity,
  input  logic        inject_tag_parity,
  input  logic        inject_index_parity,
  output logic [1:0]  hit,
  output logic [1:0]  tag_parity_error,
  output logic [1:0]  index_parity_error,
  output logic [1:0]  way_valid,
  output logic [1:0]  corrected,
  output logic [1:0]  uncorrectable,

  input  logic [1:0]  compare_hit,
  input  logic        inject_merge_parity,
  output logic [39:0] merge_frame,
  output logic [5:0]  merge_frame_parity,
  output logic [7:0]  merge_attr,
  output logic        merge_attr_parity,
  output logic        merge_error
);

  logic [1:0][63:0] tag_read;
  logic [1:0][63:0] data_read;
  logic [1:0][56:0] tag_decoded;
  logic [1:0][56:0] data_decoded;
  logic [1:0]       tag_fixed;
  logic [1:0]       tag_broken;
  logic [1:0]       data_fixed;
  logic [1:0]       data_broken;

  logic [1:0][51:0] tag_word;
  logic [1:0][55:0] data_word;
  logic [1:0]       tag_corrected;
  logic [1:0]       tag_uncorrectable;
  logic [1:0]       data_corrected;
  logic [1:0]       data_uncorrectable;
  logic [1:0]       way_uncorrectable;

  logic [1:0][54:0] compare_data;
  logic [54:0]      merged;
  logic [39:0]      merged_frame;
  logic [5:0]       merged_lanes;
  logic             merged_error;

  // arrays, side 0 is way 2s and side 1 is way 2s+1
  pickaxe_tlb_ram u_tag_0 (
    .clk        (clk),
    .select     (ram_select[0]),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (tag_write_data),
    .read_data  (tag_read[0])
  );

  pickaxe_tlb_ram u_tag_1 (
    .clk        (clk),
    .select     (ram_select[1]),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (tag_write_data),
    .read_data  (tag_read[1])
  );

  pickaxe_tlb_ram u_data_0 (
    .clk        (clk),
    .select     (ram_select[0]),
    .write      (ram_write[0]),
    .address    (ram_address),
    .write_data (data_write_data),
    .read_data  (data_read[0])
  );

  pickaxe_tlb_ram u_data_1 (
    .clk        (clk),
    .select     (ram_select[1]),
    .write      (ram_write[1]),
    .address    (ram_address),
    .write_data (data_write_data),
    .read_data  (data_read[1])
  );

  // correction of the four words
  pickaxe_secded_decoder u_tag_decoder_0 (
    .codeword      (tag_read[0]),
    .enable        (ecc_enable),
    .data          (tag_decoded[0]),
    .corrected     (tag_fixed[0]),
    .uncorrectable (tag_broken[0])
  );

  pickaxe_secded_decoder u_tag_decoder_1 (
    .codeword      (tag_read[1]),
    .enable        (ecc_enable),
    .data          (tag_decoded[1]),
    .corrected     (tag_fixed[1]),
    .uncorrectable (tag_broken[1])
  );

  pickaxe_secded_decoder u_data_decoder_0 (
    .codeword      (data_read[0]),
    .enable        (ecc_enable),
    .data          (data_decoded[0]),
    .corrected     (data_fixed[0]),
    .uncorrectable (data_broken[0])
  );

  pickaxe_secded_decoder u_data_decoder_1 (
    .codeword      (data_read[1]),
    .enable        (ecc_enable),
    .data          (data_decoded[1]),
    .corrected     (data_fixed[1]),
    .uncorrectable (data_broken[1])
  );

  // decoded words
  always_ff @(posedge clk) begin
    if (reset) begin
      tag_word <= '0;
      data_word <= '0;
      tag_corrected <= '0;
      tag_uncorrectable <= '0;
      data_corrected <= '0;
      data_uncorrectable <= '0;
    end else begin
      tag_word[0] <= tag_decoded[0][51:0];
      tag_word[1] <= tag_decoded[1][51:0];
      data_word[0] <= data_decoded[0][55:0];
      data_word[1] <= data_decoded[1][55:0];
      tag_corrected <= tag_fixed;
      tag_uncorrectable <= tag_broken;
      data_corrected <= data_fixed;
      data_uncorrectable <= data_broken;
    end
  end

  // tag compare and hit checks
  for (genvar i = 0; i < 2; i++) begin : g_way
    assign way_uncorrectable[i] = tag_uncorrectable[i] | data_uncorrectable[i];
    assign hit[i] = decode_read
                  & tag_word[i][TAG_VALID]
                  & !way_uncorrectable[i]
                  & (tag_word[i][TAG_VPN_LOW +: 37] == decode_tag)
                  & (tag_word[i][TAG_ASID_LOW +: 12] == decode_asid);
    assign tag_parity_error[i] = hit[i] & (tag_word[i][TAG_PARITY] ^ inject_tag_parity ^ decode_tag_parity);
    assign index_parity_error[i] = hit[i]
                                 & ((tag_word[i][TAG_INDEX_PARITY] ^ decode_set_parity)
                                    | (data_word[i][DATA_INDEX_PARITY] ^ inject_index_parity ^ decode_set_parity));
    assign way_valid[i] = tag_word[i][TAG_VALID];
    assign corrected[i] = decode_read & (tag_corrected[i] | data_corrected[i]);
    assign uncorrectable[i] = decode_read & way_uncorrectable[i];
  end

  // data words wait for the hit bits
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_data <= '0;
    end else begin
      compare_data[0] <= data_word[0][54:0];
      compare_data[1] <= data_word[1][54:0];
    end
  end

  // two-way merge with parity
  assign merged = ({55{compare_hit[0]}} & compare_data[0]) | ({55{compare_hit[1]}} & compare_data[1]);
  assign merged_frame = merged[DATA_FRAME_LOW +: 40] ^ {39'd0, inject_merge_parity & (|compare_hit)};

  pickaxe_frame_parity u_merge_parity (
    .frame  (merged_frame),
    .parity (merged_lanes)
  );

  assign merged_error = (|compare_hit)
                      & ((merged_lanes != merged[DATA_FRAME_PARITY_LOW +: 6])
                         | ((^merged[DATA_ATTR_LOW +: 8]) != merged[DATA_ATTR_PARITY]));

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_frame <= '0;
      merge_frame_parity <= '0;
      merge_attr <= '0;
      merge_attr_parity <= 1'b0;
      merge_error <= 1'b0;
    end else begin
      merge_frame <= merged_frame;
      merge_frame_parity <= merged[DATA_FRAME_PARITY_LOW +: 6];
      merge_attr <= merged[DATA_ATTR_LOW +: 8];
      merge_attr_parity <= merged[DATA_ATTR_PARITY];
      merge_error <= merged_error;
    end
  end

endmodule
