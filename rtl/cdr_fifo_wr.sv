module cdr_fifo_wr (
  input  logic        clk,
  input  logic        clk_free,
  input  logic        rst_n,
  input  logic        write,
  input  logic [63:0] record,
  input  logic [8:0]  read_gray,
  output logic [8:0]  write_gray,
  output logic [8:0]  count,
  output logic        empty,
  output logic        sram_men,
  output logic        sram_wen,
  output logic [7:0]  sram_addr,
  output logic [31:0] sram_din_high,
  output logic [31:0] sram_din_low
);

  logic [8:0] write_pointer;
  logic [8:0] write_pointer_next;
  logic [8:0] write_gray_now;
  logic [8:0] read_gray_sync;
  logic [8:0] read_binary;
  logic [8:0] read_pointer;
  logic       filled;

  // write port
  assign sram_men = write;
  assign sram_wen = write;
  assign sram_addr = write_pointer[7:0];
  assign sram_din_high = record[63:32];
  assign sram_din_low = record[31:0];

  assign write_pointer_next = write_pointer + 9'(write);
  assign write_gray_now = write_pointer ^ (write_pointer >> 1);

  // The Gray pointer sent to the read side moves on the edge that writes the row into the
  // macro, one edge after the wrapper takes the write. With core_clk stopped between the
  // two edges, an earlier pointer would let the read side fetch a row not yet written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray <= write_gray_now;
    end
  end

  // read pointer from the output side
  // These registers run on the ungated clock, so the count and the empty flag
  // follow the reader while the frame branch is stopped.
  cdr_sync2 #(
    .WIDTH(9)
  ) u_read_sync (
    .clk  (clk_free),
    .rst_n(rst_n),
    .d    (read_gray),
    .q    (read_gray_sync)
  );

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      read_binary[i] = ^(read_gray_sync >> i);
    end
  end

  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      filled <= 1'b0;
    end else begin
      read_pointer <= read_binary;
      filled <= write_gray_now != read_gray_sync;
    end
  end

  assign count = write_pointer - read_pointer;
  assign empty = ~filled;

endmodule
