module cdr_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic        clear,
  input  logic        armed,
  input  logic [7:0]  slot,
  input  logic [15:0] counts,
  output logic        word_valid,
  output logic [2:0]  phase,
  output logic [1:0]  wrap,
  output logic        locked,
  output logic        close,
  output logic [79:0] window,
  input  logic [2:0]  phase_next,
  input  logic [1:0]  wrap_next,
  input  logic        lock_next,
  output logic [15:0] lock,
  input  logic        test_start,
  output logic [2:0]  test_done,
  output logic [2:0]  test_fail
);

  logic [3:0] position;
  logic [3:0] frame;

  assign position = slot[3:0];
  assign frame = slot[7:4];

  // word pipeline, index is the stage counted from handover
  logic [8:1] valid_stage;
  logic [7:1] close_stage;

  // the control registers stay one copy per lane: flat synthesis merged both lanes' copies,
  // and a shared register then drove the two lanes from opposite sides of the core
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
      close_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[7:1], armed};
      close_stage <= {close_stage[6:1], frame == position};
    end
  end

  assign word_valid = valid_stage[2];

  // clear pass address
  logic [7:0] clear_address;
  logic       clear_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
    end else if (clear) begin
      clear_address <= clear_address + 8'd1;
    end else begin
      clear_address <= '0;
    end
  end

  assign clear_last = clear & (clear_address == 8'hff);

  // state banks
  // An access enters the wrapper one cycle before it reaches the macro, so the row of the
  // pin that is handed over next is read now, and its data still arrives at stage 2. The
  // write-back leaves at stage 8 and reaches the macro nine cycles after the read, an odd
  // count that keeps the read and the write in different banks in every cycle. In the last
  // clear cycle the banks read pin 0's row instead of clearing row 63, which the pass has
  // already cleared three times.
  logic [3:0]  read_pin;
  logic [3:0]  write_pin;
  logic [2:0]  read_row;
  logic [2:0]  write_row;
  logic        bank_read;
  logic        bank_clear;
  logic        even_read;
  logic        odd_read;
  logic        even_write;
  logic        odd_write;
  logic [5:0]  even_address;
  logic [5:0]  odd_address;
  logic [63:0] row_even;
  logic [63:0] row_odd;
  logic [63:0] row;
  logic [63:0] row_write;
  logic [47:0] counts_write;
  logic [5:0]  state_write;

  assign read_pin = position + 4'd1;
  assign write_pin = position - 4'd8;
  assign read_row = read_pin[3:1];
  assign write_row = write_pin[3:1];
  assign bank_read = armed | clear_last;
  assign bank_clear = clear & ~clear_last;
  assign even_read = bank_read & ~read_pin[0];
  assign odd_read = bank_read & read_pin[0];
  assign even_write = bank_clear | (armed & valid_stage[8] & ~write_pin[0]);
  assign odd_write = bank_clear | (armed & valid_stage[8] & write_pin[0]);
  assign even_address = bank_clear ? clear_address[5:0] : {3'b000, read_pin[0] ? write_row : read_row};
  assign odd_address = bank_clear ? clear_address[5:0] : {3'b000, read_pin[0] ? read_row : write_row};
  assign row_write = {10'b0, state_write, counts_write};

  cdr_sram_64x64 u_state_even (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .men        (even_read | even_write),
    .wen        (even_write),
    .ren        (even_read),
    .addr       (even_address),
    .din        (row_write),
    .dout       (row_even),
    .test_start (test_start),
    .test_done  (test_done[0]),
    .test_fail  (test_fail[0])
  );

  cdr_sram_64x64 u_state_odd (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .men        (odd_read | odd_write),
    .wen        (odd_write),
    .ren        (odd_read),
    .addr       (odd_address),
    .din        (row_write),
    .dout       (row_odd),
    .test_start (test_start),
    .test_done  (test_done[1]),
    .test_fail  (test_fail[1])
  );

  // row fields, odd bank on odd positions
  logic row_odd_select;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_odd_select <= 1'b0;
    end else begin
      row_odd_select <= ~position[0];
    end
  end

  assign row = row_odd_select ? row_odd : row_even;
  assign phase = row[50:48];
  assign wrap = row[52:51];
  assign locked = row[53];

  // epoch store schedule at the macro, position p of frame f (reads return two cycles later)
  //
  //   p      store access        accumulator
  //   0      read pin f+1        add
  //   1      read pin f+1        add, result to window hold (pin f complete)
  //   2      read pin f+1        restart with the first read of pin f+1
  //   3      write pin f-1       add
  //   4      read pin f+1        add
  //   5      read pin f+1        no data, p 3 was the write
  //   6-15   read pin f+1        add
  //
  // Each access enters the wrapper one cycle ahead of the macro, so reads are addressed from
  // the next slot and the write of pin f-1 enters at position 2. Pin f closes at position f
  // of frame f and takes the window hold two cycles later. The hold keeps pin f from
  // position 2 of frame f to position 1 of frame f+1, so pins 14 and 15, which take it at
  // positions 0 and 1 of the next frame, still find their own sums while the accumulator
  // finishes pin f+1. Pin 15 takes it in the same cycle as the hold loads pin 0, and its
  // closing histogram enters the wrapper on the edge that reloads that register with pin 0's.
  // The last clear write reaches the macro in the first armed cycle, so that cycle's read is
  // not made and adds nothing, as the cleared row would.
  logic [3:0]  epoch;
  logic [47:0] closed_histogram;
  logic        closed_valid;
  logic        store_write;
  logic        store_read;
  logic [7:0]  store_address;
  logic [7:0]  next_slot;
  logic [3:0]  next_epoch;
  logic [3:0]  read_epoch;
  logic [3:0]  write_epoch;
  logic [47:0] store_din;
  logic [47:0] store_dout;

  // reads skip the slot that the coming close overwrites, pin 0 closes in the next round
  assign next_slot = slot + 8'd1;
  assign next_epoch = epoch + {3'b000, slot == 8'hff};
  assign read_epoch = next_epoch + next_slot[3:0] + ((next_slot[7:4] == 4'd15) ? 4'd14 : 4'd13);
  assign write_epoch = epoch - {3'b000, frame == 4'd0};
  assign store_write = clear | (armed & closed_valid & (position == 4'd2));
  assign store_read = armed & (position != 4'd2);
  assign store_address = clear ? clear_address : (position == 4'd2) ? {frame - 4'd1, write_epoch} : {next_slot[7:4] + 4'd1, read_epoch};
  assign store_din = clear ? '0 : closed_histogram;

  cdr_sram_256x48 u_epoch_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_enable(scan_enable),
    .men        (store_read | store_write),
    .wen        (store_write),
    .ren        (store_read),
    .addr       (store_address),
    .din        (store_din),
    .dout       (store_dout),
    .test_start (test_start),
    .test_done  (test_done[2]),
    .test_fail  (test_fail[2])
  );

  // epoch count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      epoch <= '0;
    end else if (clear) begin
      epoch <= '0;
    end else if (armed & (slot == 8'hff)) begin
      epoch <= epoch + 4'd1;
    end
  end

  // window accumulator and hold, controls decoded a cycle ahead
  // Store data arrives three cycles after its access enters the wrapper.
  logic       store_data_valid;
  logic       restart;
  logic       hold_load;
  logic [9:0] accumulator [8];
  logic [9:0] window_hold [8];
  logic [9:0] accumulated [8];

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_data_valid <= 1'b0;
      restart <= 1'b0;
      hold_load <= 1'b0;
    end else begin
      store_data_valid <= valid_stage[2] & (position != 4'd4);
      restart <= clear | (position == 4'd1);
      hold_load <= position == 4'd0;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      accumulated[k] = (restart ? 10'd0 : accumulator[k]) + (store_data_valid ? {4'b0000, store_dout[6*k +: 6]} : 10'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= '0;
        window_hold[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        accumulator[k] <= accumulated[k];
        if (hold_load) begin
          window_hold[k] <= accumulated[k];
        end
      end
    end
  end

  // running counts and window at stage 2
  logic [47:0] histogram;
  logic [9:0]  window_sum [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [9:0] running;
      logic [9:0] added;
      logic [9:0] partial;
      logic [9:0] carry;
      running = {4'b0000, row[6*k +: 6]};
      added = {8'b0, counts[2*k +: 2]};
      histogram[6*k +: 6] = row[6*k +: 6] + {4'b0000, counts[2*k +: 2]};
      partial = window_hold[k] ^ running ^ added;
      carry = ((window_hold[k] & running) | (window_hold[k] & added) | (running & added)) << 1;
      window_sum[k] = partial + carry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        window[10*k +: 10] <= window_sum[k];
      end
    end
  end

  assign close = close_stage[3];

  // closing histogram until its store write, none before the first close
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_histogram <= '0;
      closed_valid <= 1'b0;
    end else if (clear) begin
      closed_valid <= 1'b0;
    end else if (valid_stage[2] & close_stage[2]) begin
      closed_histogram <= histogram;
      closed_valid <= 1'b1;
    end
  end

  // write-back at stage 8, counts wait for the close decision, a closed epoch restarts at zero
  // The write from the first clear cycle can carry a row from before the disarm. The later
  // rounds of the pass clear that row again.
  logic [47:0] histogram_delay [3:7];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 3; n <= 7; n++) begin
        histogram_delay[n] <= '0;
      end
      counts_write <= '0;
      state_write <= '0;
    end else begin
      histogram_delay[3] <= histogram;
      for (int n = 4; n <= 7; n++) begin
        histogram_delay[n] <= histogram_delay[n-1];
      end
      counts_write <= (close_stage[7] | clear) ? '0 : histogram_delay[7];
      state_write <= clear ? '0 : {lock_next, wrap_next, phase_next};
    end
  end

  // lock flags, from the decision at stage 7
  logic [3:0] decision_pin;

  assign decision_pin = position - 4'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= '0;
    end else if (clear) begin
      lock <= '0;
    end else if (armed & valid_stage[7] & lock_next) begin
      lock[decision_pin] <= 1'b1;
    end
  end

endmodule
