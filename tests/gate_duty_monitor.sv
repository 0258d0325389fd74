module cdr_ebuf_duty (
  input logic clk,
  input logic rst_n,
  input logic gate_enable,
  input logic gated_clk,
  input logic clear,
  input logic disarm
);

  longint  cycles = 0;
  longint  enable_cycles = 0;
  longint  forced_cycles = 0;
  longint  gated_edges = 0;
  longint  window_cycles = 0;
  longint  window_enable_cycles = 0;
  longint  window_forced_cycles = 0;
  realtime window_start = -1.0;
  realtime window_end = -1.0;
  bit      in_window;

  initial begin
    void'($value$plusargs("duty_window_start_ns=%f", window_start));
    void'($value$plusargs("duty_window_end_ns=%f", window_end));
  end

  // counts after reset, on the ungated clock
  always @(posedge clk) begin
    if (rst_n) begin
      in_window = window_start >= 0.0 && $realtime >= window_start && $realtime < window_end;
      cycles++;
      if (gate_enable) enable_cycles++;
      if (clear || disarm) forced_cycles++;
      if (in_window) begin
        window_cycles++;
        if (gate_enable) window_enable_cycles++;
        if (clear || disarm) window_forced_cycles++;
      end
    end
  end

  // edges that pass the gate, so a gate held open by its test pin is seen too
  always @(posedge gated_clk) begin
    if (rst_n) gated_edges++;
  end

  final $display("GATE_DUTY %m cycles %0d enable %0d clear_disarm %0d gated %0d window_ns %0.1f %0.1f window_cycles %0d window_enable %0d window_clear_disarm %0d",
                 cycles, enable_cycles, forced_cycles, gated_edges,
                 window_start, window_end, window_cycles, window_enable_cycles, window_forced_cycles);

endmodule

bind cdr_ebuf cdr_ebuf_duty u_duty (
  .clk        (clk),
  .rst_n      (rst_n),
  .gate_enable(gate_enable),
  .gated_clk  (gated_clk),
  .clear      (clear),
  .disarm     (disarm)
);
