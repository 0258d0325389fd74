module cdr_sram_256x48 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [47:0] din,
  output logic [47:0] dout,
  input  logic        test_start,
  output logic        test_done,
  output logic        test_fail
);

  logic [47:0] macro_dout;
  logic [47:0] dout_q;
  logic        bist_busy;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [7:0]  bist_addr;
  logic [47:0] bist_din;

  // macro input registers
  // Every input pin takes its value straight from one of these. The keep stops flat
  // synthesis from sharing them between macros with equal inputs, since each copy belongs
  // at its own macro's pins.
  logic        macro_men_q;
  logic        macro_wen_q;
  logic        macro_ren_q;
  logic [7:0]  macro_addr_q;
  logic [47:0] macro_din_q;
  logic        bist_en_q;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [7:0]  bist_addr_q;
  logic [47:0] bist_din_q;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_men_q <= 1'b0;
      macro_wen_q <= 1'b0;
      macro_ren_q <= 1'b0;
      macro_addr_q <= '0;
      macro_din_q <= '0;
    end else begin
      macro_men_q <= men;
      macro_wen_q <= wen;
      macro_ren_q <= ren;
      macro_addr_q <= addr;
      macro_din_q <= din;
    end
  end

  // memory test clock gate
  // test_start opens the gate for the collar's first edge, and bist_active, which follows
  // busy one edge late, holds it open to the edge after the collar returns to IDLE. The test
  // registers take the collar's last output change (bist_en in DROP) two edges before that.
  logic bist_active;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_active <= 1'b0;
    end else begin
      bist_active <= bist_busy | test_start;
    end
  end

  assign gate_enable = bist_active | test_start;

  cdr_clock_gate u_gate_bist (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  (* keep *) always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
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
  for (genvar i = 0; i < 48; i++) begin : g_bist_din
    (* keep *) always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_din_q[i] <= 1'b0;
      end else begin
        bist_din_q[i] <= bist_din[i];
      end
    end
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(macro_men_q),
    .A_WEN(macro_wen_q),
    .A_REN(macro_ren_q),
    .A_ADDR(macro_addr_q),
    .A_DIN(macro_din_q),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({48{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en_q),
    .A_BIST_MEN(bist_men_q),
    .A_BIST_WEN(bist_wen_q),
    .A_BIST_REN(bist_ren_q),
    .A_BIST_ADDR(bist_addr_q),
    .A_BIST_DIN(bist_din_q),
    .A_BIST_BM({48{1'b1}})
  );

  // read data goes straight into this register because the macro leaves only 2 ns of the cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_q <= '0;
    end else begin
      dout_q <= macro_dout;
    end
  end

  assign dout = dout_q;

  cdr_bist_collar #(
    .ADDR_WIDTH(8),
    .DATA_WIDTH(48),
    .PORTS(1)
  ) u_bist (
    .clk(gated_clk),
    .clk_free(clk),
    .rst_n(rst_n),
    .test_start(test_start),
    .read_data(dout_q),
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
  bist_enable_before: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((bist_en != bist_en_q) && (macro_men_q || bist_men_q))
  );

  // The history is a register that rst_n clears, not $past, because the gated clock stops
  // from rst_n to the first arm and $past would then return samples from before the reset.
  // Nothing but the assertion reads it, so synthesis removes it.
  logic [1:0] bist_en_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_changed <= '0;
    end else begin
      bist_en_changed <= {bist_en_changed[0], bist_en != bist_en_q};
    end
  end

  bist_enable_after: assert property (
    @(posedge clk) disable iff (!rst_n)
    !((|bist_en_changed) && (macro_men_q || bist_men_q))
  );

  closed_gate_holds: assert property (
    @(posedge clk) disable iff (!rst_n)
    !gate_enable |-> !bist_busy && !test_start
                     && (bist_en == bist_en_q) && (bist_men == bist_men_q) && (bist_wen == bist_wen_q)
                     && (bist_ren == bist_ren_q) && (bist_addr == bist_addr_q) && (bist_din == bist_din_q)
  ) else $error("cdr_sram_256x48: a test register under the closed leaf gate would have changed");

  functional_idle_in_test: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(bist_en_q && macro_men_q)
  );

endmodule
