`timescale 1ns / 1ps

module memtest_gate_tb;
  localparam realtime CORE_PERIOD = 7.2727;
  localparam realtime OUT_PERIOD = 10.0;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RESET_START = 1.0;
  localparam realtime RESET_LENGTH = 200.0;
  localparam realtime TIME_LIMIT = 500000.0;
  localparam int POLL_LIMIT = 40;

  // first edges offset so that no clock edge meets the reset release
  localparam realtime CORE_START = 0.5;
  localparam realtime OUT_START = 1.3;
  localparam realtime RING_START = 2.1;

  localparam logic [9:0] CONTROL_DEFAULT = 10'h080;
  localparam int TEST_START = 3;
  localparam int ST_ARMED = 64;
  localparam int ST_PENDING = 65;
  localparam int ST_BUSY = 66;
  localparam int ST_DONE = 67;
  localparam int ST_REFUSED = 68;
  localparam int ST_FAIL = 69;

  logic core_clk;
  logic out_clk;
  logic ring_clk;
  logic rst_n;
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
  initial begin
    core_clk = 1'b0;
    #(CORE_START);
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    out_clk = 1'b0;
    #(OUT_START);
    forever #(OUT_PERIOD / 2) out_clk = ~out_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_START);
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ring host
  // The host changes ring_in and ring_load at the falling edge and reads ring_out there.
  // An access returns the status captured at the previous load and ends with ring_load
  // high, so the next access starts at the falling edge after the load edge.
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

  function automatic string test_bits(logic [95:0] status);
    return $sformatf("test_busy %b test_done %b test_refused %b test_fail %b (armed %b, arm_pending %b)",
                     status[ST_BUSY], status[ST_DONE], status[ST_REFUSED], status[ST_FAIL +: 8],
                     status[ST_ARMED], status[ST_PENDING]);
  endfunction

  // sequence and verdict
  logic [95:0] status;
  logic [7:0] expect_fail;
  logic [9:0] control;
  int polls;
  int failures;
  bit busy_seen;
  realtime start_time;
  realtime busy_time = 0.0;
  realtime done_time;

  initial begin
    #(TIME_LIMIT);
    $display("memtest: FAIL, no verdict after %0.1f us", TIME_LIMIT / 1000.0);
    $display("MEMTEST FAIL");
    $finish;
  end

  initial begin
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;
    failures = 0;
    busy_seen = 1'b0;
    ring_in = 1'b0;
    ring_load = 1'b0;
    // rst_n falls after time 0, so that the port gives a falling edge whatever its start value
    rst_n = 1'b1;
    #(RESET_START);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // status after reset
    ring_access(CONTROL_DEFAULT, status);
    ring_access(CONTROL_DEFAULT, status);
    $display("memtest: after reset %s", test_bits(status));
    if (^status === 1'bx || status[ST_BUSY] || status[ST_DONE] || status[ST_REFUSED] || status[ST_ARMED]) begin
      $display("memtest: FAIL, status %h after reset", status[79:64]);
      failures++;
    end

    // start with capture disarmed, then clear the start bit
    control = CONTROL_DEFAULT;
    control[TEST_START] = 1'b1;
    ring_access(control, status);
    start_time = $realtime;
    ring_access(CONTROL_DEFAULT, status);

    // poll until done
    polls = 0;
    do begin
      ring_access(CONTROL_DEFAULT, status);
      polls++;
      if (status[ST_BUSY] && !busy_seen) begin
        busy_seen = 1'b1;
        busy_time = $realtime;
      end
    end while (!(status[ST_DONE] === 1'b1 && status[ST_BUSY] === 1'b0) && polls < POLL_LIMIT);
    done_time = $realtime;

    $display("memtest: start loaded at %0.1f ns, test_busy first read at %0.1f ns, test_done read at %0.1f ns after %0d polls",
             start_time, busy_time, done_time, polls);
    $display("memtest: final %s", test_bits(status));
    if (!busy_seen) begin
      $display("memtest: FAIL, test_busy never read as 1");
      failures++;
    end
    if (status[ST_DONE] !== 1'b1 || status[ST_BUSY] !== 1'b0) begin
      $display("memtest: FAIL, test not done after %0d polls", polls);
      failures++;
    end
    if (status[ST_REFUSED] !== 1'b0) begin
      $display("memtest: FAIL, start refused");
      failures++;
    end
    if (status[ST_FAIL +: 8] !== expect_fail) begin
      $display("memtest: FAIL, test_fail %b, expected %b (bit 0 E0, 1 O0, 2 H0, 3 E1, 4 O1, 5 H1, 6 F0, 7 F1)",
               status[ST_FAIL +: 8], expect_fail);
      failures++;
    end
    if (status[ST_ARMED] || status[ST_PENDING]) begin
      $display("memtest: FAIL, capture arming after the test");
      failures++;
    end
    @(negedge ring_clk);
    ring_load = 1'b0;

    if (failures == 0)
      $display("MEMTEST PASS");
    else
      $display("MEMTEST FAIL");
    $finish;
  end
endmodule
