`timescale 1ns/1ps

package pickaxe_tb_pkg;

  localparam int COMMAND_BITS = 320;
  localparam int MEMORY_BITS = 136;
  localparam int COMMAND_LINES = 4096;
  localparam int MEMORY_LINES = 4096;

  typedef struct packed {
    logic [7:0]  opcode;
    logic [15:0] flags;
    logic [15:0] count;
    logic [15:0] limit;
    logic [3:0]  id;
    logic [1:0]  status;
    logic [1:0]  port;
    logic [11:0] asid;
    logic [7:0]  attr;
    logic [39:0] frame;
    logic [39:0] alternate;
    logic [27:0] spare;
    logic [63:0] a;
    logic [63:0] b;
  } command_t;

  typedef enum logic [7:0] {
    OP_END         = 8'd0,
    OP_REQUEST     = 8'd1,
    OP_SYNC        = 8'd2,
    OP_WAIT        = 8'd3,
    OP_APB_WRITE   = 8'd4,
    OP_APB_READ    = 8'd5,
    OP_APB_POLL    = 8'd6,
    OP_MEMORY      = 8'd7,
    OP_L2_CONFIG   = 8'd8,
    OP_L2_CORRUPT  = 8'd9,
    OP_HINT        = 8'd10,
    OP_HINT_RESULT = 8'd11,
    OP_RESET       = 8'd12,
    OP_SENSOR      = 8'd13,
    OP_PM_CHECK    = 8'd14,
    OP_WORKLOAD    = 8'd15,
    OP_PAGE        = 8'd16,
    OP_RANDOM      = 8'd17,
    OP_L2_SPURIOUS = 8'd18,
    OP_SKIP_UNLESS = 8'd19,
    OP_CAPTURE_IN  = 8'd20,
    OP_WAIT_L2     = 8'd21,
    OP_L2_HOLD     = 8'd22,
    OP_TIMEOUT     = 8'd23,
    OP_L2_MARK     = 8'd24,
    OP_L2_CHECK    = 8'd25,
    OP_ERRORS      = 8'd26,
    OP_EVENTS      = 8'd27
  } opcode_t;

  // request flags
  localparam int REQUEST_WAIT = 0;
  localparam int REQUEST_HIT = 1;
  localparam int REQUEST_FIRST_RETRY = 2;
  localparam int REQUEST_NO_RETRY = 3;
  localparam int REQUEST_NOT_RESIDENT = 4;
  localparam int REQUEST_CHECK_L2 = 5;
  localparam int REQUEST_ALTERNATE = 6;
  localparam int REQUEST_USE_ID = 7;
  localparam int REQUEST_LATENCY6 = 8;
  localparam int REQUEST_MISS = 9;
  localparam int REQUEST_L2_FINAL = 10;

  // apb flags
  localparam int APB_SLVERR = 0;
  localparam int APB_RANGE = 1;
  localparam int APB_CAPTURE = 2;
  localparam int APB_ANY_SLVERR = 3;
  localparam int APB_BACKGROUND = 4;
  localparam int APB_PHASE = 5;

  // event command flags
  localparam int EVENTS_ARM = 0;
  localparam int EVENTS_OFFSET = 1;
  localparam int EVENTS_COVERED = 2;
  localparam int EVENTS_CLOSED_L2 = 3;

  // timing events, each the first of its kind after the events are armed
  localparam int EVENT_ACCEPT_I = 0;
  localparam int EVENT_ACCEPT_D = 1;
  localparam int EVENT_HINT = 2;
  localparam int EVENT_INSTALL = 3;
  localparam int EVENT_CLOSE = 4;
  localparam int EVENT_REOPEN = 5;
  localparam int EVENT_RESPONSE = 6;
  localparam int EVENTS = 7;

  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_FAULT = 2'd1;
  localparam logic [1:0] STATUS_ERROR = 2'd2;
  localparam logic [1:0] STATUS_RETRY = 2'd3;

  localparam logic [1:0] HINT_PAGE = 2'd0;
  localparam logic [1:0] HINT_LAST = 2'd1;
  localparam logic [1:0] HINT_DROPPED = 2'd2;
  localparam logic [1:0] HINT_ERROR = 2'd3;

  localparam int HIT_LATENCY = 6;

  typedef struct {
    logic [63:0] va;
    logic [11:0] asid;
    logic [3:0]  id;
    logic [1:0]  status;
    logic [39:0] frame;
    logic [39:0] alternate;
    logic [7:0]  attr;
    logic [15:0] flags;
    int          l2_min;
    int          l2_max;
    int          l2_start;
    bit          answered;
    int          source;
  } request_t;

  typedef struct {
    logic [1:0]  status;
    logic [39:0] frame;
  } hint_result_t;

  typedef struct {
    logic [51:0] vpn;
    logic [7:0]  pages;
    logic [11:0] asid;
    int          ready_delay;
    bit          directed;
    int          source;
  } hint_t;

  typedef struct {
    logic [63:0] va;
    logic [11:0] asid;
    logic [1:0]  status;
    logic [39:0] frame;
    logic [7:0]  attr;
  } page_t;

  longint unsigned cycle = 0;
  string test_name;

  // sequencer to drivers
  request_t queue_i[$];
  request_t queue_d[$];
  int outstanding = 0;
  hint_t hint_queue[$];
  hint_result_t hint_expected[$];
  int hints_open = 0;

  // stream mode 0 directed, 1 workload, 2 random
  int stream_mode = 0;
  int miss_percent = 0;
  int gap_percent = 0;
  int random_remaining = 0;

  page_t pool[$];
  int pool_index[logic [56:0]];

  // translations known to be in the tlb
  bit resident[logic [56:0]];
  bit purge_pending = 0;
  int epoch = 0;

  // l2 side
  logic [63:0] memory[logic [63:0]];
  bit continues[logic [63:0]];
  int hold_latency[logic [63:0]];
  int l2_requests = 0;
  int l2_latency_min = 1;
  int l2_latency_max = 1;
  bit l2_random_ready = 0;
  bit l2_random_corrupt = 0;
  int corrupt_count = 0;
  bit corrupt_with_err = 0;
  int spurious_id = -1;
  logic [63:0] spurious_data = 64'h0123_4567_89AB_CDEF;
  logic [7:0] corrupt_lanes[logic [63:0]];
  longint response_cycle[logic [63:0]];
  int fetch_slot[logic [63:0]];
  logic [63:0] watch_address = '1;
  bit watch_seen = 0;
  longint offer_cycle[logic [63:0]];
  longint take_cycle[logic [63:0]];

  // A directed stray goes on l2_rsp stray_offset cycles after the response to stray_trigger, with that response's id
  // unless stray_slot names another, and l2_req_ready is low from the cycle after that response for ready_low_cycles
  // cycles.
  logic [63:0] stray_trigger = '1;
  int stray_offset = 0;
  int stray_slot = -1;
  logic [63:0] stray_data = '0;
  bit stray_wrong_parity = 0;
  int ready_low_cycles = 0;
  longint stray_reference = -1;
  longint stray_driven = -1;

  // directed timing
  bit events_armed = 0;
  longint event_cycle[EVENTS];
  logic [63:0] event_address = '1;
  longint l2_request_cycles[$];
  bit offsets_seen[int];

  // figures
  int hit_latency_max = 0;
  int walk_step_max = 0;
  int responses_checked = 0;
  int errors_allowed = 0;
  int status_count[4] = '{0, 0, 0, 0};
  bit count_walk_answers = 0;
  int walk_answers_in_window = 0;

  int failures = 0;
  int failure_limit = 1;

  // +failures=N lets a debugging run report up to N failures before it stops
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, time %0t)", reason, test_name, cycle, $time);
    failures++;
    if (failures >= failure_limit) begin
      $finish;
    end
  endfunction

  function automatic logic [56:0] page_key(logic [63:0] va, logic [11:0] asid);
    return {asid, va[56:12]};
  endfunction

  function automatic logic [6:0] ra_lanes(logic [51:0] ra);
    logic [6:0] lanes;
    for (int i = 0; i < 6; i++) begin
      lanes[i] = ^ra[8*i +: 8];
    end
    lanes[6] = ^ra[51:48];
    return lanes;
  endfunction

  function automatic logic [5:0] frame_lanes(logic [39:0] frame);
    return {^frame[39:36], ^frame[35:28], ^frame[27:20], ^frame[19:12], ^frame[11:4], ^frame[3:0]};
  endfunction

  function automatic logic [7:0] byte_lanes(logic [63:0] value);
    logic [7:0] lanes;
    for (int i = 0; i < 8; i++) begin
      lanes[i] = ^value[8*i +: 8];
    end
    return lanes;
  endfunction

  // (64,57) SEC-DED of the interface specification, data bits at the positions that are not powers of two
  function automatic logic [63:0] secded_encode(logic [56:0] data);
    logic [63:0] codeword;
    int next;
    codeword = '0;
    next = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        codeword[position] = data[next];
        next++;
      end
    end

    for (int j = 0; j < 6; j++) begin
      for (int position = 1; position < 64; position++) begin
        if ((position & (position - 1)) != 0 && ((position >> j) & 1) == 1) begin
          codeword[1 << j] ^= codeword[position];
        end
      end
    end

    codeword[0] = ^codeword[63:1];
    return codeword;
  endfunction

  function automatic logic [56:0] tlb_data_word(logic [39:0] frame, logic [7:0] attr, logic [7:0] set_index);
    return {1'b0, ^set_index, ^attr, attr, frame_lanes(frame), frame};
  endfunction

  function automatic logic [56:0] walk_cache_data_word(logic [39:0] origin, logic [6:0] index);
    return {10'd0, ^index, frame_lanes(origin), origin};
  endfunction

  function automatic request_t request_from_page(page_t page, int source);
    request_t request;
    request.va = page.va;
    request.asid = page.asid;
    request.id = '0;
    request.status = page.status;
    request.frame = page.frame;
    request.alternate = page.frame;
    request.attr = page.attr;
    request.flags = '0;
    request.l2_min = 0;
    request.l2_max = 0;
    request.l2_start = 0;
    request.answered = 0;
    request.source = source;
    return request;
  endfunction

endpackage
