module cdr_bist_gate_duty (
  input logic clk,
  input logic rst_n,
  input logic gate_enable,
  input logic gated_clk,
  input logic busy
);

  longint cycles = 0;
  longint enable_cycles = 0;
  longint busy_cycles = 0;
  longint gated_edges = 0;

  // counts after reset, on the wrapper's clock
  always @(posedge clk) begin
    if (rst_n) begin
      cycles++;
      if (gate_enable) enable_cycles++;
      if (busy) busy_cycles++;
    end
  end

  // edges that pass the gate, so a gate held open by its test pin is seen too
  always @(posedge gated_clk) begin
    if (rst_n) gated_edges++;
  end

  final $display("BIST_GATE_DUTY %m cycles %0d enable %0d busy %0d gated %0d",
                 cycles, enable_cycles, busy_cycles, gated_edges);

endmodule

bind cdr_sram_64x64 cdr_bist_gate_duty u_duty (
  .clk        (clk),
  .rst_n      (rst_n),
  .gate_enable(gate_enable),
  .gated_clk  (gated_clk),
  .busy       (bist_busy)
);

bind cdr_sram_256x48 cdr_bist_gate_duty u_duty (
  .clk        (clk),
  .rst_n      (rst_n),
  .gate_enable(gate_enable),
  .gated_clk  (gated_clk),
  .busy       (bist_busy)
);

bind cdr_sram_2p_256x32 cdr_bist_gate_duty u_duty (
  .clk        (a_clk),
  .rst_n      (rst_n_a),
  .gate_enable(gate_enable),
  .gated_clk  (gated_clk),
  .busy       (bist_busy)
);
