module cdr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [15:0] samples,
  input  logic        clear,
  input  logic        armed,
  input  logic [9:0]  word_count,
  input  logic [5:0]  margin,
  output logic        eb_valid,
  output logic [3:0]  eb_pin,
  output logic [1:0]  eb_count,
  output logic [2:0]  eb_bits,
  output logic [9:0]  eb_stamp,
  output logic [15:0] lock,
  input  logic        test_start,
  output logic [2:0]  test_done,
  output logic [2:0]  test_fail
);

  logic [15:0] word;
  logic        prev;
  logic [15:0] counts;
  logic        word_valid;
  logic [2:0]  phase;
  logic [1:0]  wrap;
  logic        locked;
  logic        close;
  logic [79:0] window;
  logic [2:0]  phase_next;
  logic [1:0]  wrap_next;
  logic        lock_next;

  cdr_capture u_capture (
    .clk     (clk),
    .rst_n   (rst_n),
    .samples (samples),
    .pin     (word_count[3:0]),
    .word    (word),
    .prev    (prev)
  );

  cdr_edge u_edge (
    .clk    (clk),
    .rst_n  (rst_n),
    .word   (word),
    .prev   (prev),
    .counts (counts)
  );

  cdr_hist u_hist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .clear      (clear),
    .armed      (armed),
    .slot       (word_count[7:0]),
    .counts     (counts),
    .word_valid (word_valid),
    .phase      (phase),
    .wrap       (wrap),
    .locked     (locked),
    .close      (close),
    .window     (window),
    .phase_next (phase_next),
    .wrap_next  (wrap_next),
    .lock_next  (lock_next),
    .lock       (lock),
    .test_start (test_start),
    .test_done  (test_done),
    .test_fail  (test_fail)
  );

  cdr_picker u_picker (
    .clk        (clk),
    .rst_n      (rst_n),
    .margin     (margin),
    .phase      (phase),
    .locked     (locked),
    .close      (close),
    .window     (window),
    .phase_next (phase_next),
    .wrap_next  (wrap_next),
    .lock_next  (lock_next)
  );

  cdr_selector u_selector (
    .clk        (clk),
    .rst_n      (rst_n),
    .armed      (armed),
    .word_count (word_count),
    .word       (word),
    .prev       (prev),
    .word_valid (word_valid),
    .phase      (phase),
    .wrap       (wrap),
    .locked     (locked),
    .eb_valid   (eb_valid),
    .eb_pin     (eb_pin),
    .eb_count   (eb_count),
    .eb_bits    (eb_bits),
    .eb_stamp   (eb_stamp)
  );

endmodule
