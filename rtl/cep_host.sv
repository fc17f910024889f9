module cep_host (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        host_valid,
  output logic        host_ready,
  input  logic [31:0] host_data,
  input  logic        host_last,

  input  logic        memory_test,

  output logic        run,
  output logic        mode3x3,
  output logic [13:0] origin_x,
  output logic [13:0] origin_y,

  output logic [3:0]  map_valid,
  input  logic [3:0]  map_ready,
  output logic [8:0]  map_addr,
  output logic [31:0] map_data,

  output logic        readout_request,
  output logic        clear_request,
  input  logic        command_done,
  output logic        packet_error,

  output logic        map_error,
  input  logic        map_error_clear
);

  typedef enum logic [1:0] {
    HEADER,
    ENTRIES,
    DISCARD,
    COMMAND
  } state_t;

  localparam logic [3:0] OP_MAP = 4'd1;
  localparam logic [3:0] OP_WINDOW = 4'd2;
  localparam logic [3:0] OP_MODE = 4'd3;
  localparam logic [3:0] OP_START = 4'd4;
  localparam logic [3:0] OP_READOUT = 4'd5;
  localparam logic [3:0] OP_CLEAR = 4'd6;

  state_t      state;
  state_t      state_next;
  logic        accept;
  logic [3:0]  opcode;
  logic        header;
  logic        entry;
  logic        single_word;
  logic        known_opcode;
  logic        last_entry;
  logic        error_next;
  logic        map_error_set;
  logic        window_load;
  logic        window_clk;
  logic        map_clk;
  logic [1:0]  map_quadrant;
  logic [8:0]  entry_addr;
  logic [8:0]  entries_left;
  logic        entry_waiting;
  logic        entry_held;
  logic        partition_free;
  logic        memory_test_delayed;
  logic [3:0]  map_ready_q;

  assign accept = host_valid && host_ready;
  assign opcode = host_data[31:28];
  assign header = accept && (state == HEADER);
  assign entry = accept && (state == ENTRIES);
  assign single_word = (opcode >= OP_WINDOW) && (opcode <= OP_CLEAR);
  assign known_opcode = single_word || (opcode == OP_MAP);
  assign last_entry = (entries_left == 9'd0);

  // packet framing
  always_comb begin
    state_next = state;
    error_next = 1'b0;
    case (state)
      HEADER: begin
        if (header) begin
          if (!known_opcode) begin
            error_next = 1'b1;
            state_next = host_last ? HEADER : DISCARD;
          end else if (opcode == OP_MAP) begin
            error_next = host_last;
            state_next = host_last ? HEADER : ENTRIES;
          end else if (!host_last) begin
            error_next = 1'b1;
            state_next = DISCARD;
          end else if ((opcode == OP_READOUT) || (opcode == OP_CLEAR)) begin
            state_next = COMMAND;
          end
        end
      end
      ENTRIES: begin
        if (entry) begin
          if (host_last) begin
            error_next = !last_entry;
            state_next = HEADER;
          end else if (last_entry) begin
            error_next = 1'b1;
            state_next = DISCARD;
          end
        end
      end
      DISCARD: begin
        if (accept && host_last) begin
          state_next = HEADER;
        end
      end
      COMMAND: begin
        if (command_done) begin
          state_next = HEADER;
        end
      end
      default: begin
        state_next = HEADER;
      end
    endcase
  end

  // a map entry leaves as a one-cycle valid only when the partition was seen
  // ready and memory test mode has been off for two cycles. The partition's
  // map_ready falls only in reset and in memory test mode, so the write is
  // taken in that cycle even though map_ready is registered here.
  assign partition_free = map_ready_q[map_quadrant] && !memory_test && !memory_test_delayed;
  assign entry_held = entry || entry_waiting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      host_ready <= 1'b0;
      packet_error <= 1'b0;
      readout_request <= 1'b0;
      clear_request <= 1'b0;
      entry_waiting <= 1'b0;
      map_valid <= '0;
      map_ready_q <= '0;
      memory_test_delayed <= 1'b0;
    end else begin
      state <= state_next;
      host_ready <= (state_next != COMMAND) && !(entry_held && !partition_free) && !memory_test;
      packet_error <= error_next;
      readout_request <= header && host_last && (opcode == OP_READOUT);
      clear_request <= header && host_last && (opcode == OP_CLEAR);
      entry_waiting <= entry_held && !partition_free;
      for (int q = 0; q < 4; q++) begin
        map_valid[q] <= entry_held && partition_free && (map_quadrant == 2'(q));
      end
      map_ready_q <= map_ready;
      memory_test_delayed <= memory_test;
    end
  end

  // map packet context
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_quadrant <= '0;
      entry_addr <= '0;
      entries_left <= '0;
    end else if (header) begin
      map_quadrant <= host_data[27:26];
      entry_addr <= host_data[24:16];
      entries_left <= host_data[8:0];
    end else if (entry) begin
      entry_addr <= entry_addr + 9'd1;
      entries_left <= entries_left - 9'd1;
    end
  end

  // map entry towards the partition
  cep_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (entry),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_addr <= '0;
      map_data <= '0;
    end else begin
      map_addr <= entry_addr;
      map_data <= host_data;
    end
  end

  // map error flag
  // A packet error in the entries state or on a MAP header is a MAP error.
  // Set wins over clear, although the two never meet: the host stream takes
  // nothing while a READOUT runs.
  assign map_error_set = error_next && ((state == ENTRIES) || (opcode == OP_MAP));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_error <= 1'b0;
    end else if (map_error_set) begin
      map_error <= 1'b1;
    end else if (map_error_clear) begin
      map_error <= 1'b0;
    end
  end

  // configuration
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      mode3x3 <= 1'b0;
    end else if (header && host_last) begin
      if (opcode == OP_START) begin
        run <= host_data[0];
      end
      if (opcode == OP_MODE) begin
        mode3x3 <= host_data[0];
      end
    end
  end

  assign window_load = header && host_last && (opcode == OP_WINDOW);

  cep_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (window_load),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin_x <= '0;
      origin_y <= '0;
    end else begin
      origin_x <= host_data[13:0];
      origin_y <= host_data[27:14];
    end
  end

endmodule
