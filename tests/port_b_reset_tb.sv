`timescale 1ns / 1ps

module port_b_reset_tb;
  localparam realtime CORE_HALF = 3.636;
  localparam realtime OUT_HALF = 5.0;
  localparam realtime RING_HALF = 25.0;
  localparam realtime TIME_LIMIT = 120000.0;

  localparam logic [9:0] CONTROL_DEFAULT = 10'h080;
  localparam logic [9:0] CONTROL_TEST = 10'h088;
  localparam logic [9:0] CONTROL_TEST_OUT_RESET = 10'h08C;
  localparam int PASS_EDGES = 97;
  localparam int RESET_WAIT = 100;
  localparam int ST_ARMED = 64;
  localparam int ST_PENDING = 65;
  localparam int ST_BUSY = 66;
  localparam int ST_DONE = 67;
  localparam int ST_REFUSED = 68;
  localparam int ST_FAIL = 69;
  localparam int ST_CORE_RESET = 77;
  localparam int ST_OUT_RESET = 78;
  localparam int ST_FIFO_EMPTY = 79;

  // collar states of the FIFO wrappers
  localparam logic [2:0] COLLAR_MARCH = 3'd3;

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

  int ring_edge;
  int loaded_edge;

  always @(posedge ring_clk) ring_edge++;

  // ring host
  // The host drives ring_in and ring_load at the falling edge and reads ring_out there. A pass
  // shifts until its load at rising edge load_edge (0 for the earliest), with the frame in the
  // last 96 bits, and returns the first 96 bits out, the status captured at the previous load.
  task automatic ring_pass(input logic [9:0] control, input int load_edge, output logic [95:0] status);
    logic [95:0] frame;
    int shifts;
    frame = '0;
    frame[9:0] = control;
    @(negedge ring_clk);
    shifts = load_edge == 0 ? 96 : load_edge - ring_edge - 1;
    if (shifts < 96) begin
      fail($sformatf("load at ring edge %0d leaves %0d shifts, 96 needed", load_edge, shifts));
      shifts = 96;
    end
    for (int i = 0; i < shifts; i++) begin
      if (i > 0) @(negedge ring_clk);
      if (i < 96) status[i] = ring_out;
      ring_load = 1'b0;
      ring_in = i >= shifts - 96 ? frame[i - (shifts - 96)] : 1'b0;
    end
    @(negedge ring_clk);
    ring_in = 1'b0;
    ring_load = 1'b1;
    loaded_edge = ring_edge + 1;
    @(posedge ring_clk);
    load_time = $realtime;
  endtask

  function automatic string test_text(logic [95:0] status);
    return $sformatf("test_busy %b test_done %b test_refused %b test_fail %b (F1 F0 H1 O1 E1 H0 O0 E0) core_in_reset %b out_in_reset %b",
                     status[ST_BUSY], status[ST_DONE], status[ST_REFUSED], status[ST_FAIL +: 8],
                     status[ST_CORE_RESET], status[ST_OUT_RESET]);
  endfunction

  function automatic real core_cycles(realtime from, realtime to);
    return (to - from) / (2.0 * CORE_HALF);
  endfunction

  // reset nets of the flops behind the root and leaf gates
  wire [5:0] resets_high = {
    dut.u_core.core_rst_n, dut.u_core.core_fifo_rst_n, dut.u_core.out_rst_n, dut.u_core.out_fifo_rst_n,
    dut.u_core.u_fifo_hi.rst_n_b, dut.u_core.u_fifo_lo.rst_n_b
  };

  // returns 0.4 of a core cycle after a rising edge
  task automatic wait_resets_high();
    repeat (8) @(posedge core_clk);
    for (int cycle = 0; cycle < RESET_WAIT; cycle++) begin
      #(0.8 * CORE_HALF);
      if (resets_high === '1) break;
      @(posedge core_clk);
    end
  endtask

  int failures;

  function automatic void fail(string message);
    $display("port-b-reset: FAIL %s", message);
    failures++;
  endfunction

  // the half of the FIFO collars' march at a load edge
  function automatic string march_half();
    if (dut.u_core.u_fifo_hi.u_bist.state != COLLAR_MARCH || dut.u_core.u_fifo_lo.u_bist.state != COLLAR_MARCH) return "outside the march";
    if (dut.u_core.u_fifo_hi.u_bist.port_b != dut.u_core.u_fifo_lo.u_bist.port_b) return "in different halves";
    return dut.u_core.u_fifo_hi.u_bist.port_b ? "B" : "A";
  endfunction

  // sequence
  int unsigned seed;
  string half;
  int reset_edges;
  int read_edges;
  int start_edge;
  logic [7:0] expect_fail;
  realtime load_time;
  realtime start_time;
  realtime reset_length;
  bit extra_pulse;
  string pulse_note;
  string half_at_reset;
  string half_at_release;
  logic [95:0] status;

  initial begin
    #(TIME_LIMIT);
    $display("port-b-reset: FAIL no verdict after %0.1f us", TIME_LIMIT / 1000.0);
    $finish;
  end

  initial begin
    // assertions stay off until rst_n falls, since every flop starts at random
    $assertoff;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("half=%s", half)) half = "B";
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 545;
    if (!$value$plusargs("read_edges=%d", read_edges)) read_edges = 950;
    if (!$value$plusargs("expect_fail=%h", expect_fail)) expect_fail = '0;
    void'($urandom(seed));
    failures = 0;
    ring_edge = 0;
    ring_in = 1'b0;
    ring_load = 1'b0;

    // clocks from time 0 at phases drawn from the seed
    core_start = 0.1 + ($urandom % 7000) / 1000.0;
    out_start = 0.1 + ($urandom % 9800) / 1000.0;
    ring_start = 0.1 + ($urandom % 49800) / 1000.0;
    phases_drawn = 1'b1;

    // A two-state model clears a flop behind a stopped clock only on a falling edge of its
    // reset, so the power-on reset falls only while every reset net behind a gate is high. A
    // power-up that leaves one low gets one more rst_n pulse ahead of it.
    reset_length = 200.0 + ($urandom % 100001) / 1000.0;
    extra_pulse = 1'b0;
    wait_resets_high();
    if (resets_high !== '1) begin
      rst_n = 1'b0;
      #(reset_length);
      rst_n = 1'b1;
      extra_pulse = 1'b1;
      wait_resets_high();
    end
    if (resets_high !== '1) $fatal(1, "port-b-reset: FAIL reset nets %b still low before the power-on reset", resets_high);

    // power-on reset, 0.4 of a core cycle after a rising edge, clear of the FIFO port A hold window
    rst_n = 1'b0;
    $asserton;
    #(reset_length);
    rst_n = 1'b1;
    pulse_note = extra_pulse ? ", after one more pulse for reset nets low at power-up" : "";
    $display("port-b-reset: seed %0d, rst_n low for %0.3f ns, high at %0.3f ns%s", seed, reset_length, $realtime, pulse_note);
    repeat (3) @(posedge ring_clk);

    // idle after reset
    ring_pass(CONTROL_DEFAULT, 0, status);
    if (status !== 96'h0) fail($sformatf("first frame after rst_n is %h, zeros expected", status));
    ring_pass(CONTROL_DEFAULT, 0, status);
    if (status[ST_ARMED] || status[ST_PENDING] || status[ST_BUSY] || status[ST_DONE] || status[ST_REFUSED]
        || status[ST_CORE_RESET] || status[ST_OUT_RESET] || !status[ST_FIFO_EMPTY]) begin
      fail($sformatf("status after reset: %s", test_text(status)));
    end

    // test start, then out_reset held for one pass
    start_edge = loaded_edge + PASS_EDGES;
    ring_pass(CONTROL_TEST, start_edge, status);
    start_time = load_time;
    $display("port-b-reset: 0x088 loaded at %0.3f ns (T)", start_time);
    ring_pass(CONTROL_TEST_OUT_RESET, start_edge + reset_edges, status);
    half_at_reset = march_half();
    $display("port-b-reset: 0x08C loaded at T + %0.1f core cycles, FIFO collars in port %s's half", core_cycles(start_time, load_time), half_at_reset);
    ring_pass(CONTROL_TEST, start_edge + reset_edges + PASS_EDGES, status);
    half_at_release = march_half();
    $display("port-b-reset: 0x088 loaded at T + %0.1f core cycles, FIFO collars in port %s's half", core_cycles(start_time, load_time), half_at_release);
    if (status[ST_BUSY] !== 1'b1) fail($sformatf("test not running at the out_reset load: %s", test_text(status)));
    if (half_at_reset != half || half_at_release != half) begin
      fail($sformatf("out_reset from port %s's half to port %s's half, port %s's half expected", half_at_reset, half_at_release, half));
    end

    // status after the test
    ring_pass(CONTROL_TEST, start_edge + read_edges, status);
    $display("port-b-reset: status at the release load: %s", test_text(status));
    if (status[ST_OUT_RESET] !== 1'b1 || status[ST_BUSY] !== 1'b1) fail("out_reset did not hold the output domain while the test ran");
    ring_pass(CONTROL_TEST, start_edge + read_edges + PASS_EDGES, status);
    $display("port-b-reset: status at T + %0.1f core cycles: %s", core_cycles(start_time, load_time - PASS_EDGES * 2.0 * RING_HALF), test_text(status));
    if (status[ST_BUSY] !== 1'b0 || status[ST_DONE] !== 1'b1 || status[ST_REFUSED] !== 1'b0
        || status[ST_CORE_RESET] !== 1'b0 || status[ST_OUT_RESET] !== 1'b0) begin
      fail("memory test not done after the out_reset");
    end
    if (status[ST_FAIL +: 8] !== expect_fail) fail($sformatf("test_fail %b, %b expected", status[ST_FAIL +: 8], expect_fail));
    @(negedge ring_clk);
    ring_load = 1'b0;

    if (failures == 0) $display("port-b-reset: PASS");
    else $display("port-b-reset: %0d failures", failures);
    $finish;
  end
endmodule
