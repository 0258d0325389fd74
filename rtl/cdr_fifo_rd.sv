module cdr_fifo_rd (
  input  logic       clk,
  input  logic       clk_free,
  input  logic       rst_n,
  input  logic       fifo_rst_n,
  input  logic [8:0] write_gray,
  output logic [8:0] read_gray,
  input  logic       slot_free,
  output logic       record_valid,
  output logic       busy,
  output logic       empty,
  output logic       sram_men,
  output logic       sram_ren,
  output logic [7:0] sram_addr
);

  logic [8:0] write_gray_sync;
  logic [8:0] read_pointer;
  logic [8:0] read_pointer_next;
  logic [8:0] read_gray_now;
  logic       running;
  logic       start;
  logic       read;
  logic [1:0] fetch;
  logic       filled;

  cdr_sync2 #(
    .WIDTH(9)
  ) u_write_sync (
    .clk  (clk_free),
    .rst_n(fifo_rst_n),
    .d    (write_gray),
    .q    (write_gray_sync)
  );

  // read issue, one record in flight at a time
  // The running flag takes the domain reset, so the reads stop at once when
  // the output domain enters reset and the pointer it sends stays frozen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign start = running & slot_free & ~busy & (read_gray_now != write_gray_sync);

  // The read strobe and the pointer take the FIFO reset, not the domain
  // reset. An output reset that lands mid-cycle then completes one read or
  // none, and the pointer never moves halfway. The Gray pointer sent to the
  // write side moves on the edge at which the macro reads the row, one edge
  // after the wrapper takes the read, so a stopped clock never frees a row early.
  assign read_pointer_next = read_pointer + 9'(read);
  assign read_gray_now = read_pointer ^ (read_pointer >> 1);

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      read <= 1'b0;
      read_pointer <= '0;
      read_gray <= '0;
    end else begin
      read <= start;
      read_pointer <= read_pointer_next;
      read_gray <= read_gray_now;
    end
  end

  // read port
  // The wrapper registers the read, the macro reads an edge later and the row is
  // registered at the edge after that, so the record is valid three edges after the strobe.
  assign sram_men = read;
  assign sram_ren = read;
  assign sram_addr = read_pointer[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= '0;
      record_valid <= 1'b0;
    end else begin
      fetch <= {fetch[0], read};
      record_valid <= fetch[1];
    end
  end

  assign busy = read | (|fetch) | record_valid;

  // empty flag on the ungated clock for the gate enable and the ring
  always_ff @(posedge clk_free or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      filled <= 1'b0;
    end else begin
      filled <= read_gray_now != write_gray_sync;
    end
  end

  assign empty = ~filled;

endmodule
