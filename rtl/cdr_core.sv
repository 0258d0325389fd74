module cdr_core #(
  parameter int EB_DEPTH = 56
) (
  input  logic        core_clk,
  input  logic        out_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [31:0] probe,
  input  logic        ring_in,
  input  logic        ring_load,
  output logic        ring_out,
  input  logic        out_ready,
  output logic        out_fwd,
  output logic [7:0]  out_data,
  output logic        out_valid
);

  // resets
  logic        soft_core_reset;
  logic        soft_out_reset;
  logic        core_rst_n_request;
  logic        out_rst_n_request;
  logic        core_rst_n_chip;
  logic        core_rst_n_source;
  logic        core_rst_n;
  logic        core_fifo_rst_n;
  logic        core_in_reset;
  logic        out_rst_n_chip;
  logic        out_rst_n_source;
  logic        out_rst_n;
  logic        out_fifo_rst_n;
  logic        out_in_reset;
  logic        ring_rst_n;

  // clocks
  logic        lane_clk;
  logic        frame_clk;
  logic        serial_clk;
  logic        fifo_read_clk;
  logic        fifo_clock_select;
  logic        port_b_rst_n;

  // ring and control
  logic [79:0] status;
  logic        arm_ring;
  logic        load_toggle;
  logic        test_toggle;
  logic [5:0]  margin_ring;
  logic [5:0]  margin;
  logic        armed;
  logic        clear;
  logic [9:0]  word_count;
  logic        lane_enable;
  logic        frame_enable;
  logic        memtest_select;
  logic        bist_start;
  logic        fifo_flush;
  logic        flush_busy;
  logic        arm_pending;
  logic        test_busy;
  logic        test_refused;

  // capture and lanes
  logic [31:0]      probe_sync;
  logic [1:0]       eb_valid;
  logic [1:0][3:0]  eb_pin;
  logic [1:0][1:0]  eb_count;
  logic [1:0][2:0]  eb_bits;
  logic [1:0][9:0]  eb_stamp;
  logic [31:0]      lock;

  // framer and FIFO
  logic        record_valid;
  logic [63:0] record;
  logic [31:0] ready;
  logic        framer_busy;
  logic [31:0] overflow;
  logic [8:0]  write_gray;
  logic [8:0]  read_gray;
  logic [8:0]  fifo_count;
  logic        fifo_empty_write;
  logic        fifo_empty_read;
  logic        write_men;
  logic        write_wen;
  logic [7:0]  write_addr;
  logic [31:0] write_data_high;
  logic [31:0] write_data_low;
  logic        read_men;
  logic        read_ren;
  logic [7:0]  read_addr;
  logic [31:0] read_data_high;
  logic [31:0] read_data_low;
  logic        read_valid;
  logic        read_busy;
  logic        slot_free;

  // output
  logic [7:0]  serial_data;
  logic        serializer_idle;
  logic        armed_out;
  logic        serial_enable;
  logic        out_quiet;
  logic [7:0]  scan_out;

  // memory test
  logic        test_start;
  logic [7:0]  test_done;
  logic [7:0]  test_fail;
  logic        test_done_status;
  logic [7:0]  test_fail_status;
  logic        bist_busy;

  // reset synchronizers
  // A soft reset from the ring is masked in scan, where its flop shifts.
  assign core_rst_n_request = rst_n & ~(soft_core_reset & ~test_mode);
  assign out_rst_n_request = rst_n & ~(soft_out_reset & ~test_mode);

  cdr_reset_sync u_reset_sync_core_chip (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_chip)
  );

  cdr_reset_sync u_reset_sync_core (
    .clk      (core_clk),
    .rst_n    (core_rst_n_request),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_source)
  );

  cdr_reset_sync u_reset_sync_out_chip (
    .clk      (out_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(out_rst_n_chip)
  );

  cdr_reset_sync u_reset_sync_out (
    .clk      (out_clk),
    .rst_n    (out_rst_n_request),
    .test_mode(test_mode),
    .rst_n_out(out_rst_n_source)
  );

  cdr_reset_sync u_reset_sync_ring (
    .clk      (ring_clk),
    .rst_n    (rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n)
  );

  cdr_fifo_reset u_fifo_reset (
    .core_clk          (core_clk),
    .core_rst_n_chip   (core_rst_n_chip),
    .core_rst_n_source (core_rst_n_source),
    .core_flush        (fifo_flush),
    .out_clk           (out_clk),
    .out_rst_n_chip    (out_rst_n_chip),
    .out_rst_n_source  (out_rst_n_source),
    .test_mode         (test_mode),
    .core_rst_n        (core_rst_n),
    .core_fifo_rst_n   (core_fifo_rst_n),
    .core_in_reset     (core_in_reset),
    .core_flush_busy   (flush_busy),
    .out_rst_n         (out_rst_n),
    .out_fifo_rst_n    (out_fifo_rst_n),
    .out_in_reset      (out_in_reset)
  );

  // root clock gates
  cdr_clock_gate u_gate_lane (
    .clk        (core_clk),
    .enable     (lane_enable),
    .test_enable(test_mode),
    .gated_clk  (lane_clk)
  );

  cdr_clock_gate u_gate_frame (
    .clk        (core_clk),
    .enable     (frame_enable),
    .test_enable(test_mode),
    .gated_clk  (frame_clk)
  );

  cdr_clock_gate u_gate_serial (
    .clk        (out_clk),
    .enable     (serial_enable),
    .test_enable(test_mode),
    .gated_clk  (serial_clk)
  );

  // FIFO port B clock
  // Scan keeps port B on the output clock, so its chain never changes clock.
  assign fifo_clock_select = memtest_select & ~test_mode;

  cdr_clock_mux u_fifo_clock_mux (
    .clk0  (serial_clk),
    .clk1  (frame_clk),
    .select(fifo_clock_select),
    .clk   (fifo_read_clk)
  );

  // FIFO port B reset
  // The output reset is masked while port B runs on core_clk, so that an out_reset in a
  // memory test neither clears the registers that the test reads nor releases them off
  // their clock. The select falls with a core reset, so one gate that passes out_rst_n or
  // holds 1 gives no runt pulse, as a multiplexer to the core reset would.
  sg13g2_or2_1 u_port_b_reset (
    .A(out_rst_n),
    .B(fifo_clock_select),
    .X(port_b_rst_n)
  );

  // probe synchronizers
  for (genvar n = 0; n < 32; n++) begin : g_probe
    cdr_sync2 u_probe_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (probe[n]),
      .q    (probe_sync[n])
    );
  end

  // register ring
  assign status[31:0] = overflow;
  assign status[63:32] = lock;
  assign status[64] = armed;
  assign status[65] = arm_pending;
  assign status[66] = test_busy;
  assign status[67] = test_done_status;
  assign status[68] = test_refused;
  assign status[76:69] = test_fail_status;
  assign status[77] = core_in_reset;
  assign status[78] = out_in_reset;
  assign status[79] = fifo_empty_read;

  cdr_ring u_ring (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .ring_in    (ring_in),
    .ring_load  (ring_load),
    .ring_out   (ring_out),
    .status     (status),
    .arm        (arm_ring),
    .core_reset (soft_core_reset),
    .out_reset  (soft_out_reset),
    .margin     (margin_ring),
    .load_toggle(load_toggle),
    .test_toggle(test_toggle)
  );

  // arming and test control
  cdr_arm_ctrl u_arm_ctrl (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .rst_n_chip    (core_rst_n_chip),
    .arm_ring      (arm_ring),
    .load_toggle   (load_toggle),
    .test_toggle   (test_toggle),
    .margin_ring   (margin_ring),
    .out_quiet     (out_quiet),
    .ready         (ready),
    .framer_busy   (framer_busy),
    .fifo_empty    (fifo_empty_write),
    .bist_busy     (bist_busy),
    .flush_busy    (flush_busy),
    .armed         (armed),
    .clear         (clear),
    .word_count    (word_count),
    .margin        (margin),
    .lane_enable   (lane_enable),
    .frame_enable  (frame_enable),
    .memtest_select(memtest_select),
    .bist_start    (bist_start),
    .fifo_flush    (fifo_flush),
    .arm_pending   (arm_pending),
    .test_busy     (test_busy),
    .test_refused  (test_refused)
  );

  // lanes
  cdr_lane u_lane0 (
    .clk       (lane_clk),
    .rst_n     (core_rst_n),
    .scan_enable(scan_en),
    .samples   (probe_sync[15:0]),
    .clear     (clear),
    .armed     (armed),
    .word_count(word_count),
    .margin    (margin),
    .eb_valid  (eb_valid[0]),
    .eb_pin    (eb_pin[0]),
    .eb_count  (eb_count[0]),
    .eb_bits   (eb_bits[0]),
    .eb_stamp  (eb_stamp[0]),
    .lock      (lock[15:0]),
    .test_start(test_start),
    .test_done (test_done[2:0]),
    .test_fail (test_fail[2:0])
  );

  cdr_lane u_lane1 (
    .clk       (lane_clk),
    .rst_n     (core_rst_n),
    .scan_enable(scan_en),
    .samples   (probe_sync[31:16]),
    .clear     (clear),
    .armed     (armed),
    .word_count(word_count),
    .margin    (margin),
    .eb_valid  (eb_valid[1]),
    .eb_pin    (eb_pin[1]),
    .eb_count  (eb_count[1]),
    .eb_bits   (eb_bits[1]),
    .eb_stamp  (eb_stamp[1]),
    .lock      (lock[31:16]),
    .test_start(test_start),
    .test_done (test_done[5:3]),
    .test_fail (test_fail[5:3])
  );

  // elastic buffers and framer
  cdr_framer #(
    .EB_DEPTH(EB_DEPTH)
  ) u_framer (
    .clk         (frame_clk),
    .rst_n       (core_rst_n),
    .fifo_rst_n  (core_fifo_rst_n),
    .scan_enable (scan_en),
    .armed       (armed),
    .clear       (clear),
    .eb_valid    (eb_valid),
    .eb_pin      (eb_pin),
    .eb_count    (eb_count),
    .eb_bits     (eb_bits),
    .eb_stamp    (eb_stamp),
    .fifo_count  (fifo_count),
    .record_valid(record_valid),
    .record      (record),
    .ready       (ready),
    .busy        (framer_busy),
    .overflow    (overflow)
  );

  // FIFO
  cdr_fifo_wr u_fifo_wr (
    .clk          (frame_clk),
    .clk_free     (core_clk),
    .rst_n        (core_fifo_rst_n),
    .write        (record_valid),
    .record       (record),
    .read_gray    (read_gray),
    .write_gray   (write_gray),
    .count        (fifo_count),
    .empty        (fifo_empty_write),
    .sram_men     (write_men),
    .sram_wen     (write_wen),
    .sram_addr    (write_addr),
    .sram_din_high(write_data_high),
    .sram_din_low (write_data_low)
  );

  cdr_sram_2p_256x32 u_fifo_hi (
    .a_clk       (frame_clk),
    .rst_n_a     (core_rst_n),
    .rst_n_a_fifo(core_fifo_rst_n),
    .scan_enable (scan_en),
    .a_men     (write_men),
    .a_wen     (write_wen),
    .a_addr    (write_addr),
    .a_din     (write_data_high),
    .b_clk     (fifo_read_clk),
    .rst_n_b   (port_b_rst_n),
    .b_men     (read_men),
    .b_ren     (read_ren),
    .b_addr    (read_addr),
    .b_dout    (read_data_high),
    .test_start(test_start),
    .test_done (test_done[6]),
    .test_fail (test_fail[6])
  );

  cdr_sram_2p_256x32 u_fifo_lo (
    .a_clk       (frame_clk),
    .rst_n_a     (core_rst_n),
    .rst_n_a_fifo(core_fifo_rst_n),
    .scan_enable (scan_en),
    .a_men     (write_men),
    .a_wen     (write_wen),
    .a_addr    (write_addr),
    .a_din     (write_data_low),
    .b_clk     (fifo_read_clk),
    .rst_n_b   (port_b_rst_n),
    .b_men     (read_men),
    .b_ren     (read_ren),
    .b_addr    (read_addr),
    .b_dout    (read_data_low),
    .test_start(test_start),
    .test_done (test_done[7]),
    .test_fail (test_fail[7])
  );

  cdr_fifo_rd u_fifo_rd (
    .clk         (serial_clk),
    .clk_free    (out_clk),
    .rst_n       (out_rst_n),
    .fifo_rst_n  (out_fifo_rst_n),
    .write_gray  (write_gray),
    .read_gray   (read_gray),
    .slot_free   (slot_free),
    .record_valid(read_valid),
    .busy        (read_busy),
    .empty       (fifo_empty_read),
    .sram_men    (read_men),
    .sram_ren    (read_ren),
    .sram_addr   (read_addr)
  );

  // serializer
  cdr_serializer u_serializer (
    .clk         (serial_clk),
    .clk_free    (out_clk),
    .rst_n       (out_rst_n),
    .record_valid(read_valid),
    .record      ({read_data_high, read_data_low}),
    .fetch_busy  (read_busy),
    .slot_free   (slot_free),
    .out_ready   (out_ready),
    .out_valid   (out_valid),
    .out_data    (serial_data),
    .idle        (serializer_idle)
  );

  // output branch enable and output state for the core
  cdr_sync2 u_armed_sync (
    .clk  (out_clk),
    .rst_n(out_rst_n),
    .d    (armed),
    .q    (armed_out)
  );

  always_ff @(posedge out_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      serial_enable <= 1'b0;
      out_quiet <= 1'b0;
    end else begin
      serial_enable <= armed_out || !fifo_empty_read || !serializer_idle;
      out_quiet <= serializer_idle;
    end
  end

  // scan outputs
  cdr_scan_tap u_scan_out_0 (.out(scan_out[0]));
  cdr_scan_tap u_scan_out_1 (.out(scan_out[1]));
  cdr_scan_tap u_scan_out_2 (.out(scan_out[2]));
  cdr_scan_tap u_scan_out_3 (.out(scan_out[3]));
  cdr_scan_tap u_scan_out_4 (.out(scan_out[4]));
  cdr_scan_tap u_scan_out_5 (.out(scan_out[5]));
  cdr_scan_tap u_scan_out_6 (.out(scan_out[6]));
  cdr_scan_tap u_scan_out_7 (.out(scan_out[7]));

  assign out_data = test_mode ? scan_out : serial_data;

  // forwarded clock
  assign out_fwd = out_clk;

  // memory test
  cdr_bist_seq u_bist_seq (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .start           (bist_start),
    .test_start      (test_start),
    .done            (test_done),
    .fail            (test_fail),
    .busy            (bist_busy),
    .test_done_status(test_done_status),
    .fail_status     (test_fail_status)
  );

endmodule
