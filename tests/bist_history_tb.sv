`timescale 1ns / 1ps

module bist_history_tb;
  localparam realtime CORE_HALF = 3.636;
  localparam realtime OUT_HALF = 5.0;
  localparam realtime RING_HALF = 25.0;
  localparam realtime TIME_LIMIT = 60000.0;

  localparam logic [9:0] CONTROL_DEFAULT = 10'h080;
  localparam logic [9:0] CONTROL_ARM = 10'h081;
  localparam int ST_ARMED = 64;
  localparam int ST_PENDING = 65;
  localparam int ST_BUSY = 66;
  localparam int ST_DONE = 67;
  localparam int ST_REFUSED = 68;
  localparam int ST_CORE_RESET = 77;
  localparam int ST_OUT_RESET = 78;
  localparam int ST_FIFO_EMPTY = 79;
  localparam int CLEAR_CYCLES = 256;
  localparam int WRAPPERS = 6;
  localparam int RESET_WAIT = 100;

  logic core_clk;
  logic out_clk;
  logic ring_clk;
  logic rst_n = 1'b1;
  logic ring_in;
  logic ring_load;
  wire ring_out;
  wire out_fwd;
  wire [7:0] out_data;
  wire out_valid;

  niihau_cdr dut (
    .probe(32'h0),
    .core_clk(core_clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_load(ring_load),
    .ring_out(ring_out),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .out_clk(out_clk),
    .out_ready(1'b1),
    .out_fwd(out_fwd),
    .out_data(out_data),
    .out_valid(out_valid)
  );

  // lane wrappers
  string wrapper_name [WRAPPERS] = '{
    "u_lane0.u_hist.u_state_even", "u_lane0.u_hist.u_state_odd", "u_lane0.u_hist.u_epoch_store",
    "u_lane1.u_hist.u_state_even", "u_lane1.u_hist.u_state_odd", "u_lane1.u_hist.u_epoch_store"
  };

  wire [WRAPPERS-1:0] enable_differs = {
    dut.u_core.u_lane1.u_hist.u_epoch_store.bist_en != dut.u_core.u_lane1.u_hist.u_epoch_store.bist_en_q,
    dut.u_core.u_lane1.u_hist.u_state_odd.bist_en != dut.u_core.u_lane1.u_hist.u_state_odd.bist_en_q,
    dut.u_core.u_lane1.u_hist.u_state_even.bist_en != dut.u_core.u_lane1.u_hist.u_state_even.bist_en_q,
    dut.u_core.u_lane0.u_hist.u_epoch_store.bist_en != dut.u_core.u_lane0.u_hist.u_epoch_store.bist_en_q,
    dut.u_core.u_lane0.u_hist.u_state_odd.bist_en != dut.u_core.u_lane0.u_hist.u_state_odd.bist_en_q,
    dut.u_core.u_lane0.u_hist.u_state_even.bist_en != dut.u_core.u_lane0.u_hist.u_state_even.bist_en_q
  };

  // reset nets of the flops behind the root and leaf gates
  wire [5:0] resets_high = {
    dut.u_core.core_rst_n, dut.u_core.core_fifo_rst_n, dut.u_core.out_rst_n, dut.u_core.out_fifo_rst_n,
    dut.u_core.u_fifo_hi.rst_n_b, dut.u_core.u_fifo_lo.rst_n_b
  };

  // clocks
  bit phases_drawn = 1'b0;
  realtime core_start;
  realtime out_start;
  realtime ring_start;

  initial begin
    core_clk = 1'b0;
    wait (phases_drawn);
    #(core_start);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    out_clk = 1'b0;
    wait (phases_drawn);
    #(out_start);
    forever begin
      out_clk = 1'b1;
      #(OUT_HALF);
      out_clk = 1'b0;
      #(OUT_HALF);
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (phases_drawn);
    #(ring_start);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF);
      ring_clk = 1'b0;
      #(RING_HALF);
    end
  end

  // lane clock before rst_n and in the clear pass
  // The history keeps bist_en != bist_en_q at the last two lane edges before rst_n, the
  // samples that $past would return at the first two lane edges after it.
  bit reset_seen;
  bit arm_loaded;
  int lane_edges_before;
  int lane_edges_after;
  int clear_cycles;
  logic [WRAPPERS-1:0] history_last;
  logic [WRAPPERS-1:0] history_before_last;

  always @(posedge dut.u_core.lane_clk) begin
    if (!reset_seen) begin
      lane_edges_before++;
      history_before_last = history_last;
      history_last = enable_differs;
    end else if (arm_loaded) begin
      lane_edges_after++;
    end
  end

  always @(negedge core_clk) begin
    if (arm_loaded && dut.u_core.clear) clear_cycles++;
  end

  // ring host
  // The host changes ring_in and ring_load at the falling edge and reads ring_out there.
  // An access returns the status captured at the previous load and ends with ring_load
  // high, so the load is the next rising edge.
  task automatic ring_access(input logic [9:0] control, output logic [95:0] status);
    logic [95:0] frame;
    frame = '0;
    frame[9:0] = control;
    for (int i = 0; i < 96; i++) begin
      @(negedge ring_clk);
      status[i] = ring_out;
      ring_load = 1'b0;
      ring_in = frame[i];
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_load = 1'b1;
  endtask

  function automatic string status_text(logic [95:0] status);
    return $sformatf("armed %b arm_pending %b test_busy %b test_done %b test_refused %b core_in_reset %b out_in_reset %b fifo_empty %b overflow %h",
                     status[ST_ARMED], status[ST_PENDING], status[ST_BUSY], status[ST_DONE], status[ST_REFUSED],
                     status[ST_CORE_RESET], status[ST_OUT_RESET], status[ST_FIFO_EMPTY], status[31:0]);
  endfunction

  function automatic string wrapper_list(logic [WRAPPERS-1:0] select);
    string names;
    names = "";
    for (int i = 0; i < WRAPPERS; i++) begin
      if (select[i]) names = {names, names == "" ? "" : ", ", wrapper_name[i]};
    end
    return names == "" ? "none" : names;
  endfunction

  int failures;

  function automatic void fail(string message);
    $display("bist-history: FAIL %s", message);
    failures++;
  endfunction

  // sequence
  int unsigned seed;
  int pre_reset_cycles;
  int reset_wait;
  realtime reset_fall;
  realtime reset_length;
  realtime arm_time;
  logic [WRAPPERS-1:0] stale;
  logic [95:0] status;

  initial begin
    #(TIME_LIMIT);
    $display("bist-history: FAIL no verdict after %0.1f us", TIME_LIMIT / 1000.0);
    $finish;
  end

  initial begin
    // Assertions stay off until rst_n falls, since every flop starts at random and nothing
    // holds before the power-on reset. $past still samples in that time.
    $assertoff;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    failures = 0;
    reset_seen = 1'b0;
    arm_loaded = 1'b0;
    lane_edges_before = 0;
    lane_edges_after = 0;
    clear_cycles = 0;
    history_last = '0;
    history_before_last = '0;
    ring_in = 1'b0;
    ring_load = 1'b0;

    // clocks from time 0 at phases drawn from the seed
    core_start = 0.1 + ($urandom % 7000) / 1000.0;
    out_start = 0.1 + ($urandom % 9800) / 1000.0;
    ring_start = 0.1 + ($urandom % 49800) / 1000.0;
    phases_drawn = 1'b1;

    // A two-state model clears a flop behind a stopped clock only on a falling edge of its
    // reset, so rst_n falls only while every reset net behind a gate is high. A net already low
    // at power-up would leave those flops at random, where the silicon clears them.
    pre_reset_cycles = 8 + int'($urandom % 16);
    reset_length = 200.0 + ($urandom % 100001) / 1000.0;
    repeat (pre_reset_cycles) @(posedge core_clk);
    reset_wait = 0;
    forever begin
      #(0.8 * CORE_HALF);
      if (resets_high === '1 || reset_wait == RESET_WAIT) break;
      @(posedge core_clk);
      reset_wait++;
    end
    if (resets_high !== '1) begin
      $display("bist-history: seed %0d left out, reset nets %b still low at core cycle %0d, which the two-state model cannot clear behind a stopped clock",
               seed, resets_high, pre_reset_cycles + reset_wait);
    end else begin
      // rst_n falls 0.4 of a core cycle after a rising edge, clear of the FIFO port A hold window
      reset_fall = $realtime;
      rst_n = 1'b0;
      reset_seen = 1'b1;
      $asserton;
      stale = history_last | history_before_last;
      $display("bist-history: seed %0d, rst_n falls at %0.3f ns in core cycle %0d, lane clock edges before it %0d, stale bist_en history in %0d of %0d lane wrappers (%s)",
               seed, reset_fall, pre_reset_cycles + reset_wait, lane_edges_before, $countones(stale), WRAPPERS, wrapper_list(stale));
      #(reset_length);
      rst_n = 1'b1;
      $display("bist-history: rst_n low for %0.3f ns, high at %0.3f ns", reset_length, $realtime);
      repeat (3) @(posedge ring_clk);

      // after reset
      ring_access(CONTROL_DEFAULT, status);
      if (status !== 96'h0) fail($sformatf("first frame after rst_n is %h, zeros expected", status));
      ring_access(CONTROL_ARM, status);
      if (status[ST_ARMED] !== 1'b0 || status[ST_PENDING] !== 1'b0 || status[ST_BUSY] !== 1'b0 || status[ST_DONE] !== 1'b0
          || status[ST_CORE_RESET] !== 1'b0 || status[ST_OUT_RESET] !== 1'b0 || status[ST_FIFO_EMPTY] !== 1'b1) begin
        fail($sformatf("status at the 0x080 load: %s", status_text(status)));
      end

      // arm and clear pass
      @(posedge ring_clk);
      arm_time = $realtime;
      arm_loaded = 1'b1;
      $display("bist-history: 0x081 loaded at %0.3f ns", arm_time);
      ring_access(CONTROL_ARM, status);
      ring_access(CONTROL_ARM, status);
      $display("bist-history: status one pass after the arm: %s", status_text(status));
      $display("bist-history: clear pass %0d core cycles, %0d lane clock edges since the arm", clear_cycles, lane_edges_after);
      if (status[ST_ARMED] !== 1'b1 || status[ST_PENDING] !== 1'b0 || status[ST_BUSY] !== 1'b0 || status[ST_REFUSED] !== 1'b0
          || status[ST_CORE_RESET] !== 1'b0 || status[ST_OUT_RESET] !== 1'b0 || status[31:0] !== 32'h0) begin
        fail("capture not armed one pass after the arm");
      end
      if (clear_cycles != CLEAR_CYCLES) fail($sformatf("clear pass of %0d cycles, %0d expected", clear_cycles, CLEAR_CYCLES));
      if (lane_edges_after <= CLEAR_CYCLES) fail($sformatf("%0d lane clock edges since the arm", lane_edges_after));
      @(negedge ring_clk);
      ring_load = 1'b0;

      $display("bist-history: sequence done at %0.1f us, %0d failures", $realtime / 1000.0, failures);
    end
    $finish;
  end
endmodule
