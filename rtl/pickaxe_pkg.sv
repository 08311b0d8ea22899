package pickaxe_pkg;

  // translation response status, both L1 ports
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_RETRY = 2'd3;

  // hint result status
  localparam logic [1:0] HINT_PAGE = 2'd0;
  localparam logic [1:0] HINT_LAST = 2'd1;
  localparam logic [1:0] HINT_DROPPED = 2'd2;
  localparam logic [1:0] HINT_ERROR = 2'd3;

  // checker enable and injection bits
  localparam int CHECKERS = 11;
  localparam int CHECK_TLB_ECC = 0;
  localparam int CHECK_TAG_PARITY = 1;
  localparam int CHECK_INDEX_PARITY = 2;
  localparam int CHECK_MULTIPLE_HIT = 3;
  localparam int CHECK_MERGE_PARITY = 4;
  localparam int CHECK_CONCAT_PARITY = 5;
  localparam int CHECK_L2_PARITY = 6;
  localparam int CHECK_RESIDUE = 7;
  localparam int CHECK_ADDRESS_PARITY = 8;
  localparam int CHECK_LOCKSTEP = 9;
  localparam int CHECK_WALK_CACHE_ECC = 10;

  localparam int INJECTIONS = 13;
  localparam int INJECT_TLB_SINGLE = 0;
  localparam int INJECT_TLB_DOUBLE = 1;
  localparam int INJECT_TAG_PARITY = 2;
  localparam int INJECT_INDEX_PARITY = 3;
  localparam int INJECT_MULTIPLE_HIT = 4;
  localparam int INJECT_MERGE_PARITY = 5;
  localparam int INJECT_CONCAT_PARITY = 6;
  localparam int INJECT_L2_PARITY = 7;
  localparam int INJECT_RESIDUE = 8;
  localparam int INJECT_ADDRESS_PARITY = 9;
  localparam int INJECT_LOCKSTEP = 10;
  localparam int INJECT_WALK_CACHE_SINGLE = 11;
  localparam int INJECT_WALK_CACHE_DOUBLE = 12;

  // error classes, one event bit each; the log keeps the class number (bit + 1)
  localparam int ERROR_CLASSES = 13;
  localparam int ERROR_TLB_CORRECTED = 0;
  localparam int ERROR_TLB_UNCORRECTABLE = 1;
  localparam int ERROR_TAG_PARITY = 2;
  localparam int ERROR_INDEX_PARITY = 3;
  localparam int ERROR_MULTIPLE_HIT = 4;
  localparam int ERROR_MERGE_PARITY = 5;
  localparam int ERROR_CONCAT_PARITY = 6;
  localparam int ERROR_L2_DATA = 7;
  localparam int ERROR_RESIDUE = 8;
  localparam int ERROR_ADDRESS_PARITY = 9;
  localparam int ERROR_LOCKSTEP = 10;
  localparam int ERROR_WALK_CACHE_CORRECTED = 11;
  localparam int ERROR_WALK_CACHE_UNCORRECTABLE = 12;

  // page-table entry fields
  localparam int PTE_PRESENT = 0;
  localparam int PTE_LEAF = 1;
  localparam int PTE_ATTR_LOW = 2;
  localparam int PTE_FRAME_LOW = 12;

  // TLB tag word, data bits of the codeword
  localparam int TAG_VPN_LOW = 0;
  localparam int TAG_ASID_LOW = 37;
  localparam int TAG_VALID = 49;
  localparam int TAG_PARITY = 50;
  localparam int TAG_INDEX_PARITY = 51;

  // TLB data word, data bits of the codeword
  localparam int DATA_FRAME_LOW = 0;
  localparam int DATA_FRAME_PARITY_LOW = 40;
  localparam int DATA_ATTR_LOW = 46;
  localparam int DATA_ATTR_PARITY = 54;
  localparam int DATA_INDEX_PARITY = 55;

  // walk-cache tag and data words, data bits of the codeword
  localparam int WC_TAG_REGION_LOW = 0;
  localparam int WC_TAG_ASID_LOW = 20;
  localparam int WC_TAG_VALID = 32;
  localparam int WC_TAG_PARITY = 33;
  localparam int WC_TAG_INDEX_PARITY = 34;
  localparam int WC_DATA_FRAME_LOW = 0;
  localparam int WC_DATA_FRAME_PARITY_LOW = 40;
  localparam int WC_DATA_INDEX_PARITY = 46;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_COMMAND = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DIR_BASE_LOW = 12'h010;
  localparam logic [11:0] REG_DIR_BASE_HIGH = 12'h014;
  localparam logic [11:0] REG_CHECK_ENABLE = 12'h018;
  localparam logic [11:0] REG_INJECT = 12'h01C;
  localparam logic [11:0] REG_ERROR_LOG = 12'h020;
  localparam logic [11:0] REG_ERROR_ADDRESS = 12'h024;
  localparam logic [11:0] REG_CORRECTED_COUNT = 12'h040;
  localparam logic [11:0] REG_UNCORRECTABLE_COUNT = 12'h044;
  localparam logic [11:0] REG_PARITY_COUNT = 12'h048;
  localparam logic [11:0] REG_L2_ERROR_COUNT = 12'h04C;
  localparam logic [11:0] REG_MISMATCH_COUNT = 12'h050;
  localparam logic [11:0] REG_SENSOR_CONTROL = 12'h060;
  localparam logic [11:0] REG_SENSOR_READING = 12'h064;

  localparam logic [15:0] ID_PART = 16'h504B;
  localparam logic [7:0] ID_REVISION = 8'h01;

endpackage
