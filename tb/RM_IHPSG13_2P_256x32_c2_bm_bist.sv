module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  wire [31:0] array_dout_a;
  wire [31:0] array_dout_b;

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_2P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(array_dout_a),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM),
    .B_CLK(B_CLK),
    .B_MEN(B_MEN),
    .B_WEN(B_WEN),
    .B_REN(B_REN),
    .B_ADDR(B_ADDR),
    .B_DLY(B_DLY),
    .B_DIN(B_DIN),
    .B_DOUT(array_dout_b),
    .B_BM(B_BM),
    .B_BIST_CLK(B_BIST_CLK),
    .B_BIST_EN(B_BIST_EN),
    .B_BIST_MEN(B_BIST_MEN),
    .B_BIST_WEN(B_BIST_WEN),
    .B_BIST_REN(B_BIST_REN),
    .B_BIST_ADDR(B_BIST_ADDR),
    .B_BIST_DIN(B_BIST_DIN),
    .B_BIST_BM(B_BIST_BM)
  );

  // coupling fault, only with +memory_fault. a write through either port that
  // takes bit 0 of row 1 from 0 to 1 sets bit 0 of row 0, which March C- finds
  // only in its first descending element
  localparam logic [7:0] AGGRESSOR = 8'd1;
  localparam logic [7:0] VICTIM = 8'd0;

  bit      fault_on;
  logic    victim_read_a;
  logic    victim_read_b;

  // each port keeps its own cell events with their times, since two always
  // blocks may not drive one variable; the latest event of either port counts
  logic    aggressor_a;
  logic    aggressor_b;
  realtime aggressor_a_at;
  realtime aggressor_b_at;
  realtime victim_set_a_at;
  realtime victim_set_b_at;
  realtime victim_written_a_at;
  realtime victim_written_b_at;

  wire        clk_a = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        men_a = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        wen_a = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        ren_a = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  addr_a = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] din_a = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] bm_a = A_BIST_EN ? A_BIST_BM : A_BM;

  wire        clk_b = B_BIST_EN ? B_BIST_CLK : B_CLK;
  wire        men_b = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire        wen_b = B_BIST_EN ? B_BIST_WEN : B_WEN;
  wire        ren_b = B_BIST_EN ? B_BIST_REN : B_REN;
  wire [7:0]  addr_b = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  wire [31:0] din_b = B_BIST_EN ? B_BIST_DIN : B_DIN;
  wire [31:0] bm_b = B_BIST_EN ? B_BIST_BM : B_BM;

  function automatic logic aggressor_now();
    return aggressor_a_at >= aggressor_b_at ? aggressor_a : aggressor_b;
  endfunction

  function automatic logic victim_now();
    realtime set_at;
    realtime written_at;
    set_at = victim_set_a_at > victim_set_b_at ? victim_set_a_at : victim_set_b_at;
    written_at = victim_written_a_at > victim_written_b_at ? victim_written_a_at : victim_written_b_at;
    return fault_on && set_at > written_at;
  endfunction

  initial begin
    fault_on = $test$plusargs("memory_fault");
    victim_read_a = 1'b0;
    victim_read_b = 1'b0;
    aggressor_a = 1'b0;
    aggressor_b = 1'b0;
    aggressor_a_at = 0;
    aggressor_b_at = 0;
    victim_set_a_at = -1;
    victim_set_b_at = -1;
    victim_written_a_at = 0;
    victim_written_b_at = 0;
  end

  always @(posedge clk_a) begin
    if (men_a && wen_a) begin
      if (addr_a == AGGRESSOR && bm_a[0]) begin
        if (!aggressor_now() && din_a[0]) victim_set_a_at = $realtime;
        aggressor_a = din_a[0];
        aggressor_a_at = $realtime;
      end
      if (addr_a == VICTIM && bm_a[0]) victim_written_a_at = $realtime;
      if (ren_a) victim_read_a <= 1'b0;
    end else if (men_a && ren_a) begin
      victim_read_a <= victim_now() && addr_a == VICTIM;
    end
  end

  always @(posedge clk_b) begin
    if (men_b && wen_b) begin
      if (addr_b == AGGRESSOR && bm_b[0]) begin
        if (!aggressor_now() && din_b[0]) victim_set_b_at = $realtime;
        aggressor_b = din_b[0];
        aggressor_b_at = $realtime;
      end
      if (addr_b == VICTIM && bm_b[0]) victim_written_b_at = $realtime;
      if (ren_b) victim_read_b <= 1'b0;
    end else if (men_b && ren_b) begin
      victim_read_b <= victim_now() && addr_b == VICTIM;
    end
  end

  assign A_DOUT = {array_dout_a[31:1], array_dout_a[0] | victim_read_a};
  assign B_DOUT = {array_dout_b[31:1], array_dout_b[0] | victim_read_b};

  // port A hold check
  // the window is the largest hold of A_MEN, A_WEN, A_ADDR and A_DIN in the macro's Liberty over
  // its three corners (A_ADDR, slow corner, slowest slews). runs have no delays, so the wrapper's
  // registers move in the time step of the edge and only a later change is a violation
  localparam realtime A_HOLD = 1.381;

  bit      a_accessed = 1'b0;
  realtime a_access_at = 0;

  always @(posedge A_CLK) begin
    if (A_MEN && !A_BIST_EN) begin
      a_accessed = 1'b1;
      a_access_at = $realtime;
    end
  end

  function automatic bit in_a_hold();
    return a_accessed && !A_BIST_EN && $realtime > a_access_at && $realtime < a_access_at + A_HOLD;
  endfunction

  always @(A_MEN) begin
    if (in_a_hold()) $error("%m: A_MEN changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
  end

  always @(A_WEN) begin
    if (in_a_hold()) $error("%m: A_WEN changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
  end

  always @(A_ADDR) begin
    if (in_a_hold()) $error("%m: A_ADDR changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
  end

  always @(A_DIN) begin
    if (in_a_hold()) $error("%m: A_DIN changed at %0.3f ns, inside the %0.3f ns hold window of the access at %0.3f ns", $realtime, A_HOLD, a_access_at);
  end

endmodule
