module cdr_arm_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_chip,
  input  logic        arm_ring,
  input  logic        load_toggle,
  input  logic        test_toggle,
  input  logic [5:0]  margin_ring,
  input  logic        out_quiet,
  input  logic [31:0] ready,
  input  logic        framer_busy,
  input  logic        fifo_empty,
  input  logic        bist_busy,
  input  logic        flush_busy,
  output logic        armed,
  output logic        clear,
  output logic [9:0]  word_count,
  output logic [5:0]  margin,
  output logic        lane_enable,
  output logic        frame_enable,
  output logic        memtest_select,
  output logic        bist_start,
  output logic        fifo_flush,
  output logic        arm_pending,
  output logic        test_busy,
  output logic        test_refused
);

  typedef enum logic [2:0] {
    DISARMED,
    PENDING,
    CLEARING,
    ARMED,
    TEST_SELECT,
    TEST_RUN,
    TEST_RELEASE,
    TEST_FLUSH
  } state_t;

  localparam logic [5:0] MARGIN_DEFAULT = 6'd8;

  state_t     state;
  state_t     state_next;
  logic       arm;
  logic       load_sync;
  logic       load_seen;
  logic       test_sync;
  logic       test_seen;
  logic       test_request;
  logic       out_quiet_sync;
  logic       any_ready;
  logic       framer_busy_q;
  logic       fifo_empty_q;
  logic       drained;
  logic       quiet;
  logic [1:0] quiet_count;
  logic       test_accept;
  logic       arm_blocked;
  logic       bist_seen;
  logic       flush_seen;
  logic       lane_enable_next;

  // ring crossings
  // These run on the chip reset alone, so a core reset neither loses the
  // margin nor turns a stale toggle into a request.
  cdr_sync2 u_arm_sync (
    .clk  (clk),
    .rst_n(rst_n_chip),
    .d    (arm_ring),
    .q    (arm)
  );

  cdr_sync2 u_load_sync (
    .clk  (clk),
    .rst_n(rst_n_chip),
    .d    (load_toggle),
    .q    (load_sync)
  );

  cdr_sync2 u_test_sync (
    .clk  (clk),
    .rst_n(rst_n_chip),
    .d    (test_toggle),
    .q    (test_sync)
  );

  always_ff @(posedge clk or negedge rst_n_chip) begin
    if (!rst_n_chip) begin
      load_seen <= 1'b0;
      test_seen <= 1'b0;
      margin <= MARGIN_DEFAULT;
    end else begin
      load_seen <= load_sync;
      test_seen <= test_sync;
      if (load_sync != load_seen) begin
        margin <= margin_ring;
      end
    end
  end

  assign test_request = test_sync ^ test_seen;

  // output domain state
  cdr_sync2 u_quiet_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (out_quiet),
    .q    (out_quiet_sync)
  );

  // drain and quiet checks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_ready <= 1'b0;
      framer_busy_q <= 1'b0;
      fifo_empty_q <= 1'b0;
    end else begin
      any_ready <= |ready;
      framer_busy_q <= framer_busy;
      fifo_empty_q <= fifo_empty;
    end
  end

  assign drained = !any_ready && !framer_busy_q;
  assign quiet = drained && fifo_empty_q && out_quiet_sync;

  // The FIFO pointer and the output state cross on separate synchronizers
  // and can land a cycle apart, so a test waits for three quiet cycles in a row.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet_count <= '0;
    end else if (!quiet) begin
      quiet_count <= '0;
    end else if (quiet_count != 2'd3) begin
      quiet_count <= quiet_count + 2'd1;
    end
  end

  assign test_accept = test_request && (state == DISARMED) && (quiet_count == 2'd3);

  // next state
  always_comb begin
    state_next = state;
    case (state)
      DISARMED: begin
        if (test_accept) begin
          state_next = TEST_SELECT;
        end else if (arm && !arm_blocked) begin
          state_next = PENDING;
        end
      end
      PENDING: begin
        if (!arm) begin
          state_next = DISARMED;
        end else if (drained) begin
          state_next = CLEARING;
        end
      end
      CLEARING: begin
        if (!arm) begin
          state_next = DISARMED;
        end else if (word_count[7:0] == 8'hff) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (!arm) begin
          state_next = DISARMED;
        end
      end
      TEST_SELECT: begin
        state_next = TEST_RUN;
      end
      TEST_RUN: begin
        if (bist_seen && !bist_busy) begin
          state_next = TEST_RELEASE;
        end
      end
      TEST_RELEASE: begin
        state_next = TEST_FLUSH;
      end
      TEST_FLUSH: begin
        if (flush_seen && !flush_busy) begin
          state_next = DISARMED;
        end
      end
      default: begin
        state_next = DISARMED;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DISARMED;
    end else begin
      state <= state_next;
    end
  end

  // word counter, also the clear pass address
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (state_next != state) begin
      word_count <= '0;
    end else if ((state == CLEARING) || (state == ARMED)) begin
      word_count <= word_count + 10'd1;
    end
  end

  // test handshakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_seen <= 1'b0;
      flush_seen <= 1'b0;
    end else begin
      bist_seen <= (state == TEST_RUN) && (bist_seen || bist_busy);
      flush_seen <= (state == TEST_FLUSH) && (flush_seen || flush_busy);
    end
  end

  // after a test, arm must be seen low before it arms again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arm_blocked <= 1'b0;
    end else if (test_accept || test_busy) begin
      arm_blocked <= 1'b1;
    end else if (!arm) begin
      arm_blocked <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_refused <= 1'b0;
    end else if (test_accept) begin
      test_refused <= 1'b0;
    end else if (test_request) begin
      test_refused <= 1'b1;
    end
  end

  // registered outputs
  assign lane_enable_next = (state_next == CLEARING) || (state_next == ARMED) || (state_next == TEST_RUN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      clear <= 1'b0;
      arm_pending <= 1'b0;
      test_busy <= 1'b0;
      bist_start <= 1'b0;
      fifo_flush <= 1'b0;
    end else begin
      armed <= (state_next == ARMED);
      clear <= (state_next == CLEARING);
      arm_pending <= (state_next == PENDING) || (state_next == CLEARING);
      test_busy <= (state_next == TEST_SELECT) || (state_next == TEST_RUN) || (state_next == TEST_RELEASE) || (state_next == TEST_FLUSH);
      bist_start <= (state == TEST_SELECT);
      fifo_flush <= (state_next == TEST_FLUSH);
    end
  end

  // root gate enables
  // The lane branch runs one edge past the end of a clear pass, so that a cut
  // pass returns the lanes' clear address to 0 and its last write reaches the
  // macros. Otherwise the next pass starts at the row where this one stopped.
  // The frame branch runs one edge past the end of capture so that the
  // buffers see the disarm. The port B clock select changes only on an edge
  // where both gated clocks are stopped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable <= 1'b0;
      frame_enable <= 1'b0;
      memtest_select <= 1'b0;
    end else begin
      lane_enable <= lane_enable_next || (state == CLEARING);
      frame_enable <= lane_enable_next || (state == CLEARING) || (state == ARMED) || any_ready || framer_busy_q;
      memtest_select <= (state_next == TEST_RUN) || (state_next == TEST_RELEASE);
    end
  end

endmodule
