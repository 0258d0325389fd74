module cdr_ebuf #(
  parameter int EB_DEPTH = 56
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_enable,
  input  logic                clear,
  input  logic                disarm,
  input  logic                take,
  input  logic                write,
  input  logic [1:0]          write_count,
  input  logic [9:0]          write_stamp,
  input  logic [EB_DEPTH-1:0] write_enable,
  input  logic [EB_DEPTH-1:0] write_data,
  input  logic [5:0]          write_pointer_next,
  output logic [EB_DEPTH-1:0] buffer,
  output logic [5:0]          write_pointer,
  output logic [5:0]          head,
  output logic [9:0]          stamp,
  output logic                loss,
  output logic                full,
  output logic                overflow
);

  localparam logic [5:0] HEAD_WRAP = 6'(EB_DEPTH - 48);

  logic [5:0] fill;
  logic [9:0] stamp_second;
  logic       took;
  logic       overrun;
  logic       discard;
  logic [6:0] fill_offered;
  logic [5:0] fill_kept;
  logic [6:0] fill_written;
  logic [5:0] head_advanced;
  logic       starts_record;
  logic       starts_second;

  assign full = fill >= 6'd48;

  // take
  // A take that finds fewer than 48 bits lost its record to an overflow
  // discard in the cycle of its choice, so it is dropped here.
  assign took = take & full;

  // overflow
  assign fill_offered = 7'(fill) + 7'(write_count);
  assign overrun = write & ~took & (fill_offered > 7'(EB_DEPTH));
  assign discard = took | overrun;

  // write
  // A discard needs a fill of 48 or more, where fill - 48 is the low four bits.
  assign fill_kept = discard ? {2'b00, fill[3:0]} : fill;
  assign fill_written = 7'(fill_kept) + (write ? 7'(write_count) : 7'd0);
  assign head_advanced = (head >= HEAD_WRAP) ? head - HEAD_WRAP : head + 6'd48;

  // record boundaries at positions 0 and 48
  assign starts_record = write & (fill_kept == 6'd0);
  assign starts_second = write & (fill_kept <= 6'd48) & (fill_written > 7'd48);

  // next state
  // Stamps and buffer bits are left alone by the clear pass because each one
  // is written again before a record can reach it.
  logic [5:0]          fill_next;
  logic [5:0]          head_next;
  logic [5:0]          write_pointer_hold;
  logic [9:0]          stamp_next;
  logic [9:0]          stamp_second_next;
  logic                loss_next;
  logic                overflow_next;
  logic [EB_DEPTH-1:0] buffer_next;

  always_comb begin
    fill_next = fill;
    head_next = head;
    write_pointer_hold = write_pointer;
    stamp_next = stamp;
    stamp_second_next = stamp_second;
    loss_next = loss;
    overflow_next = overflow;
    if (clear) begin
      fill_next = '0;
      head_next = '0;
      write_pointer_hold = '0;
      loss_next = 1'b0;
      overflow_next = 1'b0;
    end else begin
      if (disarm) begin
        fill_next = (fill_written >= 7'd48) ? 6'd48 : 6'd0;
      end else begin
        fill_next = fill_written[5:0];
      end
      if (discard) begin
        head_next = head_advanced;
      end
      if (write) begin
        write_pointer_hold = write_pointer_next;
      end
      if (starts_record) begin
        stamp_next = write_stamp;
      end else if (discard) begin
        stamp_next = stamp_second;
      end
      if (starts_second) begin
        stamp_second_next = write_stamp;
      end
      loss_next = overrun | (loss & ~took);
      overflow_next = overflow | overrun;
    end
  end

  always_comb begin
    for (int i = 0; i < EB_DEPTH; i++) begin
      buffer_next[i] = (write && write_enable[i]) ? write_data[i] : buffer[i];
    end
  end

  // leaf clock gate
  // Every flop below can load only in the pin's write slot, in its take, in the
  // clear pass or at a disarm, so the gate is open in exactly those cycles.
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = write | take | clear | disarm;

  cdr_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_enable),
    .gated_clk  (gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
      head <= '0;
      write_pointer <= '0;
      stamp <= '0;
      stamp_second <= '0;
      loss <= 1'b0;
      overflow <= 1'b0;
    end else begin
      fill <= fill_next;
      head <= head_next;
      write_pointer <= write_pointer_hold;
      stamp <= stamp_next;
      stamp_second <= stamp_second_next;
      loss <= loss_next;
      overflow <= overflow_next;
    end
  end

  // buffer bits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      buffer <= buffer_next;
    end
  end

  // no flop under a closed gate would have changed
  closed_gate_holds: assert property (
    @(posedge clk) disable iff (!rst_n)
    !gate_enable |-> (fill_next == fill) && (head_next == head)
                     && (write_pointer_hold == write_pointer) && (stamp_next == stamp)
                     && (stamp_second_next == stamp_second) && (loss_next == loss)
                     && (overflow_next == overflow) && (buffer_next == buffer)
  ) else $error("cdr_ebuf: a flop under the closed leaf gate would have changed");

endmodule
