module pickaxe_array_init (
  input  logic       clk,
  input  logic       reset,
  input  logic       config_valid,
  input  logic       purge_request,
  input  logic       pipeline_busy,
  input  logic       walk_init_done,
  output logic       open,
  output logic       closed,
  output logic       purging,
  output logic       init_start,
  output logic       init_write,
  output logic [7:0] init_set,
  output logic       purge_accept,
  output logic       walk_init_start,
  output logic       busy
);

  typedef enum logic [2:0] {
    START,
    WRITE,
    WAIT,
    READY,
    DRAIN
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] counter;

  assign purging = (state == READY) & purge_request;
  assign open = (state == READY) & !purge_request & config_valid;
  assign closed = (state != READY) | purge_request;
  assign init_start = state == START;
  assign init_write = state == WRITE;
  assign init_set = counter;

  always_comb begin
    state_next = state;
    case (state)
      START: state_next = WRITE;
      WRITE: begin
        if (counter == 8'd255) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (walk_init_done) begin
          state_next = READY;
        end
      end
      READY: begin
        if (purge_request) begin
          state_next = DRAIN;
        end
      end
      default: begin
        if (!pipeline_busy) begin
          state_next = START;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= START;
      counter <= '0;
      purge_accept <= 1'b0;
      walk_init_start <= 1'b0;
      busy <= 1'b1;
    end else begin
      state <= state_next;
      if (init_write) begin
        counter <= counter + 8'd1;
      end
      purge_accept <= purging;
      walk_init_start <= init_start;
      busy <= state_next != READY;
    end
  end

endmodule
