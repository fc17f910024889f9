module cep_readout #(
  parameter int N_BANKS = 8
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic                           readout_request,
  input  logic                           clear_request,
  output logic                           command_done,
  input  logic                           memory_test,

  input  logic                           link,
  input  logic                           ro_down,

  output logic                           pause,
  input  logic                           drained,
  output logic                           clear_start,
  input  logic                           clear_busy,
  output logic                           counters_clear,

  output logic                           rd_valid,
  output logic [5:0]                     rd_y,
  output logic [$clog2(8*N_BANKS)-1:0]   rd_p,
  input  logic                           rd_data_valid,
  input  logic [31:0]                    rd_data,

  input  logic [31:0]                    counted,
  input  logic [31:0]                    dropped,
  input  logic [15:0]                    errors,
  input  logic                           map_error,
  output logic                           map_error_clear,

  output logic                           fifo_wr_en,
  output logic [32:0]                    fifo_wr_data,
  input  logic [4:0]                     fifo_read_ptr
);

  localparam int P_BITS = $clog2(8 * N_BANKS);
  localparam logic [P_BITS-1:0] P_LAST = P_BITS'(8 * N_BANKS - 1);

  typedef enum logic [3:0] {
    IDLE,
    READ_DRAIN,
    READ_WORDS,
    READ_TRAILER,
    READ_FINISH,
    READ_ABANDON,
    CLEAR_DRAIN,
    CLEAR_START,
    CLEAR_WAIT,
    CLEAR_RUN
  } state_t;

  state_t            state;
  state_t            state_next;
  logic [4:0]        reserve_ptr;
  logic              fifo_space;
  logic [4:0]        outstanding;
  logic              issue;
  logic              trailer_load;
  logic              data_load;
  logic              stage_load;
  logic              stage_clk;
  logic [1:0]        trailer_word;
  logic [P_BITS-1:0] next_p;
  logic [5:0]        next_y;
  logic              last_read;
  logic [32:0]       stage_next;
  logic [4:0]        down_count;
  logic              ro_in_reset;

  // every read and trailer word takes a FIFO entry before it is issued, so a
  // word coming back from the banks always finds room.
  assign fifo_space = !((reserve_ptr[4] != fifo_read_ptr[4]) && (reserve_ptr[3:0] == fifo_read_ptr[3:0]));

  assign issue = (state == READ_WORDS) && fifo_space && !memory_test && !ro_down;
  assign trailer_load = (state == READ_TRAILER) && (outstanding == 5'd0) && fifo_space && !memory_test && !ro_down;
  assign data_load = rd_data_valid && ((state == READ_WORDS) || (state == READ_TRAILER)) && !ro_down;
  assign stage_load = data_load || trailer_load;
  assign last_read = (next_p == P_LAST) && (next_y == 6'd63);

  // the readout reset request stays up for a few cycles after the readout
  // reset ends, until the handshake completes (under 15 cycles). A request
  // still up after 31 cycles means that the readout domain is in reset.
  assign ro_in_reset = ro_down && (down_count == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      down_count <= '0;
    end else if (!ro_down || (state != READ_DRAIN)) begin
      down_count <= '0;
    end else if (!ro_in_reset) begin
      down_count <= down_count + 5'd1;
    end
  end

  // command sequence
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (readout_request) begin
          state_next = READ_DRAIN;
        end else if (clear_request) begin
          state_next = CLEAR_DRAIN;
        end
      end
      READ_DRAIN: begin
        if (ro_in_reset) begin
          state_next = IDLE;
        end else if (drained && link) begin
          state_next = READ_WORDS;
        end
      end
      READ_WORDS: begin
        if (ro_down) begin
          state_next = READ_ABANDON;
        end else if (issue && last_read) begin
          state_next = READ_TRAILER;
        end
      end
      READ_TRAILER: begin
        if (ro_down) begin
          state_next = READ_ABANDON;
        end else if (trailer_load && (trailer_word == 2'd2)) begin
          state_next = READ_FINISH;
        end
      end
      READ_FINISH: begin
        state_next = IDLE;
      end
      READ_ABANDON: begin
        if (outstanding == 5'd0) begin
          state_next = IDLE;
        end
      end
      CLEAR_DRAIN: begin
        if (drained && !memory_test) begin
          state_next = CLEAR_START;
        end
      end
      CLEAR_START: begin
        state_next = CLEAR_WAIT;
      end
      CLEAR_WAIT: begin
        if (clear_busy) begin
          state_next = CLEAR_RUN;
        end
      end
      CLEAR_RUN: begin
        if (!clear_busy) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      pause <= 1'b0;
      command_done <= 1'b0;
      clear_start <= 1'b0;
      counters_clear <= 1'b0;
    end else begin
      state <= state_next;
      pause <= (state_next != IDLE);
      command_done <= (state != IDLE) && (state_next == IDLE);
      clear_start <= (state_next == CLEAR_START);
      counters_clear <= (state_next == CLEAR_START) || (state_next == CLEAR_WAIT) || (state_next == CLEAR_RUN);
    end
  end

  // raster reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_p <= '0;
      next_y <= '0;
      rd_valid <= 1'b0;
      rd_p <= '0;
      rd_y <= '0;
    end else begin
      rd_valid <= issue;
      if (state == IDLE) begin
        next_p <= '0;
        next_y <= '0;
      end else if (issue) begin
        rd_p <= next_p;
        rd_y <= next_y;
        if (next_p == P_LAST) begin
          next_p <= '0;
          next_y <= next_y + 6'd1;
        end else begin
          next_p <= next_p + P_BITS'(1);
        end
      end
    end
  end

  // FIFO entries taken and reads in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_ptr <= '0;
      outstanding <= '0;
      trailer_word <= '0;
    end else begin
      if (!link) begin
        reserve_ptr <= '0;
      end else if (issue || trailer_load) begin
        reserve_ptr <= reserve_ptr + 5'd1;
      end
      outstanding <= outstanding + 5'(issue) - 5'(rd_data_valid);
      if (state == IDLE) begin
        trailer_word <= '0;
      end else if (trailer_load) begin
        trailer_word <= trailer_word + 2'd1;
      end
    end
  end

  // word towards the FIFO
  always_comb begin
    if (data_load) begin
      stage_next = {1'b0, rd_data};
    end else if (trailer_word == 2'd0) begin
      stage_next = {1'b0, counted};
    end else if (trailer_word == 2'd1) begin
      stage_next = {1'b0, dropped};
    end else begin
      stage_next = {1'b1, 1'b0, map_error, 14'd0, errors};
    end
  end

  // the flag goes out with T2, the only word whose last flag is set
  assign map_error_clear = stage_load && stage_next[32];

  cep_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_data <= '0;
    end else begin
      fifo_wr_data <= stage_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fifo_wr_en <= 1'b0;
    end else begin
      fifo_wr_en <= stage_load;
    end
  end

endmodule
