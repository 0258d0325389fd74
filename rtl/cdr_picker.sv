module cdr_picker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  margin,
  input  logic [2:0]  phase,
  input  logic        locked,
  input  logic        close,
  input  logic [79:0] window,
  output logic [2:0]  phase_next,
  output logic [1:0]  wrap_next,
  output logic        lock_next
);

  // stage 3: triple sums
  logic [10:0] triple [8];
  logic        enough;
  logic [6:0]  low_sum;
  logic        high_seen;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [10:0] below;
      logic [10:0] centre;
      logic [10:0] above;
      logic [10:0] partial;
      logic [10:0] carry;
      below = {1'b0, window[10*((k+7)%8) +: 10]};
      centre = {1'b0, window[10*k +: 10]};
      above = {1'b0, window[10*((k+1)%8) +: 10]};
      partial = below ^ centre ^ above;
      carry = ((below & centre) | (below & above) | (centre & above)) << 1;
      triple[k] = partial + carry;
    end
  end

  // at least 16 edges in the window, from the high bits of any bin or the sum of the low nibbles
  always_comb begin
    low_sum = '0;
    high_seen = 1'b0;
    for (int k = 0; k < 8; k++) begin
      low_sum = low_sum + {3'b000, window[10*k +: 4]};
      high_seen = high_seen | (|window[10*k+4 +: 6]);
    end
  end

  assign enough = high_seen | (|low_sum[6:4]);

  // phase and lock of the word, stages 3 to 6
  logic [2:0] phase_stage [3:6];
  logic       locked_stage [3:6];
  logic       close_stage [4:6];
  logic       enough_stage [4:6];

  // one copy per lane, as in the histogram unit
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 3; n <= 6; n++) begin
        phase_stage[n] <= '0;
        locked_stage[n] <= 1'b0;
      end
      for (int n = 4; n <= 6; n++) begin
        close_stage[n] <= 1'b0;
        enough_stage[n] <= 1'b0;
      end
    end else begin
      phase_stage[3] <= phase;
      locked_stage[3] <= locked;
      for (int n = 4; n <= 6; n++) begin
        phase_stage[n] <= phase_stage[n-1];
        locked_stage[n] <= locked_stage[n-1];
      end
      close_stage[4] <= close;
      close_stage[5] <= close_stage[4];
      close_stage[6] <= close_stage[5];
      enough_stage[4] <= enough;
      enough_stage[5] <= enough_stage[4];
      enough_stage[6] <= enough_stage[5];
    end
  end

  logic [10:0] triple_held [8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        triple_held[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        triple_held[k] <= triple[k];
      end
    end
  end

  // stage 4: pairs, and the sum opposite the current phase
  logic [10:0] pair_best [4];
  logic        pair_index [4];
  logic [10:0] opposite;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        pair_best[i] <= '0;
        pair_index[i] <= 1'b0;
      end
      opposite <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        pair_best[i] <= (triple_held[2*i+1] > triple_held[2*i]) ? triple_held[2*i+1] : triple_held[2*i];
        pair_index[i] <= triple_held[2*i+1] > triple_held[2*i];
      end
      opposite <= triple_held[{~phase_stage[4][2], phase_stage[4][1:0]}];
    end
  end

  // stage 5: quads, and the step threshold
  logic [10:0] quad_best [2];
  logic [1:0]  quad_index [2];
  logic [10:0] threshold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        quad_best[i] <= '0;
        quad_index[i] <= '0;
      end
      threshold <= '0;
    end else begin
      threshold <= opposite + {5'b00000, margin};
      for (int i = 0; i < 2; i++) begin
        quad_best[i] <= (pair_best[2*i+1] > pair_best[2*i]) ? pair_best[2*i+1] : pair_best[2*i];
        quad_index[i] <= (pair_best[2*i+1] > pair_best[2*i]) ? {1'b1, pair_index[2*i+1]} : {1'b0, pair_index[2*i]};
      end
    end
  end

  // stage 6: centre, step and direction
  logic       upper;
  logic       step;
  logic       forward;
  logic [2:0] phase_now;
  logic [2:0] lower_offset;
  logic [2:0] upper_offset;

  assign phase_now = phase_stage[6];
  assign upper = quad_best[1] > quad_best[0];
  assign step = close_stage[6] & (upper ? (quad_best[1] > threshold) : (quad_best[0] > threshold));

  // target is centre + 4, forward when it lies 1 to 4 phases ahead
  assign lower_offset = {1'b0, quad_index[0]} - phase_now + 3'd3;
  assign upper_offset = {1'b1, quad_index[1]} - phase_now + 3'd3;
  assign forward = upper ? ~upper_offset[2] : ~lower_offset[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_next <= '0;
      wrap_next <= '0;
      lock_next <= 1'b0;
    end else begin
      phase_next <= step ? (forward ? phase_now + 3'd1 : phase_now - 3'd1) : phase_now;
      wrap_next[1] <= step & forward & (phase_now == 3'd7);
      wrap_next[0] <= step & ~forward & (phase_now == 3'd0);
      lock_next <= locked_stage[6] | (close_stage[6] & ~step & enough_stage[6]);
    end
  end

endmodule
