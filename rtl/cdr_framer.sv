module cdr_framer #(
  parameter int EB_DEPTH = 56
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fifo_rst_n,
  input  logic            scan_enable,
  input  logic            armed,
  input  logic            clear,
  input  logic [1:0]      eb_valid,
  input  logic [1:0][3:0] eb_pin,
  input  logic [1:0][1:0] eb_count,
  input  logic [1:0][2:0] eb_bits,
  input  logic [1:0][9:0] eb_stamp,
  input  logic [8:0]      fifo_count,
  output logic            record_valid,
  output logic [63:0]     record,
  output logic [31:0]     ready,
  output logic            busy,
  output logic [31:0]     overflow
);

  logic [EB_DEPTH-1:0] pin_buffer [32];
  logic [5:0]          pin_pointer [32];
  logic [5:0]          pin_head [32];
  logic [9:0]          pin_stamp [32];
  logic [31:0]         pin_loss;

  logic                armed_q;
  logic                disarm;

  logic [31:0]         request;
  logic [31:0]         request_high;
  logic [31:0]         below_high;
  logic [31:0]         below_all;
  logic                any_high;
  logic                choose;
  logic [31:0]         grant;
  logic [4:0]          grant_pin;
  logic [31:0]         priority_mask;
  logic                room;
  logic                room_next;
  logic [1:0]          in_flight;
  logic [8:0]          used;

  logic                take_valid;
  logic [31:0]         take_select;
  logic [4:0]          take_pin;

  logic                fetch_valid;
  logic [EB_DEPTH-1:0] fetch_buffer;
  logic [5:0]          fetch_head;
  logic [9:0]          fetch_stamp;
  logic                fetch_loss;
  logic [4:0]          fetch_pin;

  logic [2*EB_DEPTH-1:0] rotated;
  logic [47:0]           payload;

  function automatic logic [31:0] below(input logic [31:0] value);
    logic [31:0] spread;
    spread = value;
    for (int step = 1; step < 32; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread << 1;
  endfunction

  // disarm is the first cycle after armed falls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else begin
      armed_q <= armed;
    end
  end

  assign disarm = armed_q & ~armed;

  // lane writes and buffers
  // A lane write is registered with the pointer of its pin, so the decode in
  // the write cycle starts from flops. A pin's pointer moves only on its own
  // writes, which the lane spaces 16 cycles apart. The last write of a capture
  // lands in the disarm cycle, ahead of the cut back to whole records.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [5:0]          current_pointer;
    logic [6:0]          pointer_sum;
    logic [15:0]         write_select;
    logic [1:0]          write_count;
    logic [2:0]          write_bits;
    logic [9:0]          write_stamp;
    logic [5:0]          write_pointer;
    logic [5:0]          write_pointer_next;
    logic [EB_DEPTH-1:0] first_bit_at;
    logic [EB_DEPTH-1:0] second_bit_at;
    logic [EB_DEPTH-1:0] third_bit_at;
    logic [EB_DEPTH-1:0] write_enable;
    logic [EB_DEPTH-1:0] write_data;

    assign current_pointer = pin_pointer[lane * 16 + int'(eb_pin[lane])];
    assign pointer_sum = 7'(current_pointer) + 7'(eb_count[lane]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_select <= '0;
        write_count <= '0;
        write_bits <= '0;
        write_stamp <= '0;
        write_pointer <= '0;
        write_pointer_next <= '0;
      end else begin
        write_select <= (eb_valid[lane] && armed) ? (16'd1 << eb_pin[lane]) : 16'd0;
        write_count <= eb_count[lane];
        write_bits <= eb_bits[lane];
        write_stamp <= eb_stamp[lane];
        write_pointer <= current_pointer;
        write_pointer_next <= (pointer_sum >= 7'(EB_DEPTH)) ? 6'(pointer_sum - 7'(EB_DEPTH)) : pointer_sum[5:0];
      end
    end

    // bit positions, shared by the 16 buffers of the lane
    always_comb begin
      for (int i = 0; i < EB_DEPTH; i++) begin
        first_bit_at[i] = write_pointer == 6'(i);
      end
    end

    assign second_bit_at = {first_bit_at[EB_DEPTH-2:0], first_bit_at[EB_DEPTH-1]};
    assign third_bit_at = {first_bit_at[EB_DEPTH-3:0], first_bit_at[EB_DEPTH-1:EB_DEPTH-2]};
    assign write_enable = first_bit_at
                        | (second_bit_at & {EB_DEPTH{write_count[1]}})
                        | (third_bit_at & {EB_DEPTH{&write_count}});
    assign write_data = (first_bit_at & {EB_DEPTH{write_bits[0]}})
                      | (second_bit_at & {EB_DEPTH{write_bits[1]}})
                      | (third_bit_at & {EB_DEPTH{write_bits[2]}});

    for (genvar local_pin = 0; local_pin < 16; local_pin++) begin : g_pin
      localparam int PIN = lane * 16 + local_pin;

      cdr_ebuf #(
        .EB_DEPTH(EB_DEPTH)
      ) u_ebuf (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (scan_enable),
        .clear             (clear),
        .disarm            (disarm),
        .take              (take_select[PIN]),
        .write             (write_select[local_pin]),
        .write_count       (write_count),
        .write_stamp       (write_stamp),
        .write_enable      (write_enable),
        .write_data        (write_data),
        .write_pointer_next(write_pointer_next),
        .buffer            (pin_buffer[PIN]),
        .write_pointer     (pin_pointer[PIN]),
        .head              (pin_head[PIN]),
        .stamp             (pin_stamp[PIN]),
        .loss              (pin_loss[PIN]),
        .full              (ready[PIN]),
        .overflow          (overflow[PIN])
      );
    end
  end

  // round robin over full pins
  // The pin being taken is masked for its take cycle. The search starts above
  // the last pin chosen and wraps to the lowest full pin.
  assign request = ready & ~take_select;
  assign request_high = request & priority_mask;
  assign below_high = below(request_high);
  assign below_all = below(request);
  assign any_high = |request_high;
  assign choose = room & (|request);
  assign grant = any_high ? (request_high & ~below_high) : (request & ~below_all);

  always_comb begin
    grant_pin = '0;
    for (int i = 0; i < 32; i++) begin
      grant_pin = grant_pin | ({5{grant[i]}} & 5'(i));
    end
  end

  // FIFO credit
  // Room for the next cycle assumes that a record chosen now will be written,
  // so the count never passes 256. A cancelled take returns its slot a cycle late.
  assign in_flight = 2'(take_valid) + 2'(fetch_valid) + 2'(record_valid);
  assign used = fifo_count + 9'(in_flight);
  assign room_next = ~used[8] & ~(choose & (&used[7:0]));

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      room <= 1'b0;
    end else begin
      room <= room_next;
    end
  end

  // choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_select <= '0;
      take_pin <= '0;
      priority_mask <= '0;
    end else begin
      take_valid <= choose;
      take_select <= choose ? grant : 32'd0;
      take_pin <= grant_pin;
      if (choose) begin
        priority_mask <= any_high ? below_high : below_all;
      end
    end
  end

  // take
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= take_valid & (|(take_select & ready));
    end
  end

  // The record stages and the write strobe take the FIFO reset, not the
  // domain reset, so a core reset that lands mid-cycle can only drop a whole
  // record and never moves the write pointer halfway.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      fetch_buffer <= '0;
      fetch_head <= '0;
      fetch_stamp <= '0;
      fetch_loss <= 1'b0;
      fetch_pin <= '0;
    end else begin
      fetch_buffer <= pin_buffer[take_pin];
      fetch_head <= pin_head[take_pin];
      fetch_stamp <= pin_stamp[take_pin];
      fetch_loss <= pin_loss[take_pin];
      fetch_pin <= take_pin;
    end
  end

  // rotate, oldest bit to payload[47]
  assign rotated = {fetch_buffer, fetch_buffer} >> fetch_head;

  always_comb begin
    for (int k = 0; k < 48; k++) begin
      payload[47 - k] = rotated[k];
    end
  end

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      record_valid <= 1'b0;
      record <= '0;
    end else begin
      record_valid <= fetch_valid;
      record <= {fetch_pin, fetch_loss, fetch_stamp, payload};
    end
  end

  assign busy = take_valid | fetch_valid | record_valid;

endmodule
