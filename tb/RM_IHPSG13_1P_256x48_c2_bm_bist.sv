module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [47:0] A_DIN,
  input  wire        A_DLY,
  output wire [47:0] A_DOUT,
  input  wire [47:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [47:0] A_BIST_DIN,
  input  wire [47:0] A_BIST_BM
);

  wire [47:0] array_dout;

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(48),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK(A_CLK),
    .A_MEN(A_MEN),
    .A_WEN(A_WEN),
    .A_REN(A_REN),
    .A_ADDR(A_ADDR),
    .A_DLY(A_DLY),
    .A_DIN(A_DIN),
    .A_DOUT(array_dout),
    .A_BM(A_BM),
    .A_BIST_CLK(A_BIST_CLK),
    .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN),
    .A_BIST_WEN(A_BIST_WEN),
    .A_BIST_REN(A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN),
    .A_BIST_BM(A_BIST_BM)
  );

  // coupling fault, only with +memory_fault. a write that takes bit 0 of row 0
  // from 1 to 0 sets bit 0 of row 255, which in March C- only the final up(r0)
  // element reads back
  localparam logic [7:0] AGGRESSOR = 8'd0;
  localparam logic [7:0] VICTIM = 8'd255;

  bit   fault_on;
  logic aggressor_bit;
  logic victim_set;
  logic victim_read;

  wire        port_clk = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        port_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        port_wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        port_ren = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  port_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [47:0] port_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [47:0] port_bm = A_BIST_EN ? A_BIST_BM : A_BM;

  initial begin
    fault_on = $test$plusargs("memory_fault");
    aggressor_bit = 1'b0;
    victim_set = 1'b0;
    victim_read = 1'b0;
  end

  always @(posedge port_clk) begin
    if (port_men && port_wen) begin
      if (port_addr == AGGRESSOR && port_bm[0]) begin
        if (aggressor_bit && !port_din[0]) victim_set <= fault_on;
        aggressor_bit <= port_din[0];
      end
      if (port_addr == VICTIM && port_bm[0]) victim_set <= 1'b0;
      if (port_ren) victim_read <= 1'b0;
    end else if (port_men && port_ren) begin
      victim_read <= victim_set && port_addr == VICTIM;
    end
  end

  assign A_DOUT = {array_dout[47:1], array_dout[0] | victim_read};

endmodule
