module cdr_sram_2p_256x32 (
  input  logic        a_clk,
  input  logic        rst_n_a,
  input  logic        rst_n_a_fifo,
  input  logic        scan_enable,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic        b_clk,
  input  logic        rst_n_b,
  input  logic        b_men,
  input  logic        b_ren,
  input  logic [7:0]  b_addr,
  output logic [31:0] b_dout,
  input  logic        test_start,
  output logic        test_done,
  output logic        test_fail
);

  logic [31:0] macro_a_dout;
  logic [31:0] macro_b_dout;
  logic [31:0] a_dout_q;
  logic [31:0] b_dout_q;
  logic        bist_busy;
  logic        bist_en;
  logic [1:0]  bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [31:0] bist_din;

  // macro input registers
  // Every input pin takes its value straight from one of these. The keep stops flat
  // synthesis from sharing them between the two FIFO macros, since each copy belongs at
  // its own macro's pins. Port A only writes and port B only reads, so A_REN, B_WEN and
  // B_DIN are tied. The test registers run on a_clk behind the memory test gate and drive
  // both ports.
  logic        macro_a_men_q;
  logic        macro_a_wen_q;
  logic [7:0]  macro_a_addr_q;
  logic [31:0] macro_a_din_q;
  logic        macro_b_men_q;
  logic        macro_b_ren_q;
  logic [7:0]  macro_b_addr_q;
  logic        bist_en_q;
  logic [1:0]  bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [31:0] bist_din_q;

  (* keep *) always_ff @(posedge a_clk or negedge rst_n_a_fifo) begin
    if (!rst_n_a_fifo) begin
      macro_a_men_q <= 1'b0;
      macro_a_wen_q <= 1'b0;
      macro_a_addr_q <= '0;
      macro_a_din_q <= '0;
    end else begin
      macro_a_men_q <= a_men;
      macro_a_wen_q <= a_wen;
      macro_a_addr_q <= a_addr;
      macro_a_din_q <= a_din;
    end
  end

  (* keep *) always_ff @(posedge b_clk or negedge rst_n_b) begin
    if (!rst_n_b) begin
      macro_b_men_q <= 1'b0;
      macro_b_ren_q <= 1'b0;
      macro_b_addr_q <= '0;
    end else begin
      macro_b_men_q <= b_men;
      macro_b_ren_q <= b_ren;
      macro_b_addr_q <= b_addr;
    end
  end

  // memory test clock gate
  // test_start opens the gate for the collar's first edge, and bist_active, which follows
  // busy one edge late, holds it open to the edge after the collar returns to IDLE. The test
  // registers take the collar's last output change (bist_en in DROP) two edges before that.
  logic bist_active;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge a_clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_busy | test_start;
    end
  end

  assign gate_enable = bist_active | test_start;

  cdr_clock_gate u_gate_bist (
    .clk        (a_clk),
    .enable     (gate_enable),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  (* keep *) always_ff @(posedge gated_clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      bist_en_q <= 1'b0;
      bist_men_q <= '0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
    end else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
    end
  end

  // The collar drives every data bit with one value. A register per bit keeps synthesis
  // from folding them into one register that would drive the whole row of pins.
  for (genvar i = 0; i < 32; i++) begin : g_bist_din
    (* keep *) always_ff @(posedge gated_clk or negedge rst_n_a) begin
      if (!rst_n_a) begin
        bist_din_q[i] <= 1'b0;
      end else begin
        bist_din_q[i] <= bist_din[i];
      end
    end
  end

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK(a_clk),
    .A_MEN(macro_a_men_q),
    .A_WEN(macro_a_wen_q),
    .A_REN(1'b0),
    .A_ADDR(macro_a_addr_q),
    .A_DIN(macro_a_din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(a_clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_men_q[0]),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din_q),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(b_clk),
    .B_MEN(macro_b_men_q),
    .B_WEN(1'b0),
    .B_REN(macro_b_ren_q),
    .B_ADDR(macro_b_addr_q),
    .B_DIN(32'd0),
    .B_DLY(1'b1),
    .B_DOUT(macro_b_dout),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(b_clk),
    .B_BIST_EN(bist_en_q),
    .B_BIST_MEN(bist_men_q[1]),
    .B_BIST_WEN(bist_wen_q),
    .B_BIST_REN(bist_ren_q),
    .B_BIST_ADDR(bist_addr_q),
    .B_BIST_DIN(bist_din_q),
    .B_BIST_BM({32{1'b1}})
  );

  // read data goes straight into these registers because the macro leaves only 2 ns of the cycle
  always_ff @(posedge a_clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      a_dout_q <= '0;
    end else begin
      a_dout_q <= macro_a_dout;
    end
  end

  always_ff @(posedge b_clk or negedge rst_n_b) begin
    if (!rst_n_b) begin
      b_dout_q <= '0;
    end else begin
      b_dout_q <= macro_b_dout;
    end
  end

  assign b_dout = b_dout_q;

  // both ports are tested from a_clk, so b_clk must carry the same clock during the test
  cdr_bist_collar #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(32),
    .PORTS(2)
  ) u_bist (
    .clk(gated_clk),
    .clk_free(a_clk),
    .rst_n(rst_n_a),
    .test_start(test_start),
    .read_data({b_dout_q, a_dout_q}),
    .busy(bist_busy),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .test_done(test_done),
    .test_fail(test_fail)
  );

  // No access at the macro at the edge that changes BIST_EN or at the two edges after it.
  // A core reset in a test drops BIST_EN asynchronously with the clock stopped, which
  // these checks leave out, because the next arm clears every row anyway.
  a_bist_enable_before: assert property (
    @(posedge a_clk) disable iff (!rst_n_a)
    !((bist_en != bist_en_q) && (macro_a_men_q || bist_men_q[0]))
  );

  // The histories are registers that the port's reset clears, not $past, because both
  // clocks are gated and $past would return samples from before the reset at their first
  // edges. Nothing but the assertions reads them, so synthesis removes them.
  logic [1:0] a_bist_en_changed;
  logic [1:0] b_bist_en_changed;

  always_ff @(posedge a_clk or negedge rst_n_a) begin
    if (!rst_n_a) begin
      a_bist_en_changed <= '0;
    end else begin
      a_bist_en_changed <= {a_bist_en_changed[0], bist_en != bist_en_q};
    end
  end

  always_ff @(posedge b_clk or negedge rst_n_b) begin
    if (!rst_n_b) begin
      b_bist_en_changed <= '0;
    end else begin
      b_bist_en_changed <= {b_bist_en_changed[0], bist_en != bist_en_q};
    end
  end

  a_bist_enable_after: assert property (
    @(posedge a_clk) disable iff (!rst_n_a)
    !((|a_bist_en_changed) && (macro_a_men_q || bist_men_q[0]))
  );

  closed_gate_holds: assert property (
    @(posedge a_clk) disable iff (!rst_n_a)
    !gate_enable |-> !bist_busy && !test_start
                     && (bist_en == bist_en_q) && (bist_men == bist_men_q) && (bist_wen == bist_wen_q)
                     && (bist_ren == bist_ren_q) && (bist_addr == bist_addr_q) && (bist_din == bist_din_q)
  ) else $error("cdr_sram_2p_256x32: a test register under the closed leaf gate would have changed");

  a_functional_idle_in_test: assert property (
    @(posedge a_clk) disable iff (!rst_n_a)
    !(bist_en_q && macro_a_men_q)
  );

  b_bist_enable_before: assert property (
    @(posedge b_clk) disable iff (!rst_n_b)
    !((bist_en != bist_en_q) && (macro_b_men_q || bist_men_q[1]))
  );

  b_bist_enable_after: assert property (
    @(posedge b_clk) disable iff (!rst_n_b)
    !((|b_bist_en_changed) && (macro_b_men_q || bist_men_q[1]))
  );

  b_functional_idle_in_test: assert property (
    @(posedge b_clk) disable iff (!rst_n_b)
    !(bist_en_q && macro_b_men_q)
  );

endmodule
