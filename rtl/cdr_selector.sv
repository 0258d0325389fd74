module cdr_selector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        armed,
  input  logic [9:0]  word_count,
  input  logic [15:0] word,
  input  logic        prev,
  input  logic        word_valid,
  input  logic [2:0]  phase,
  input  logic [1:0]  wrap,
  input  logic        locked,
  output logic        eb_valid,
  output logic [3:0]  eb_pin,
  output logic [1:0]  eb_count,
  output logic [2:0]  eb_bits,
  output logic [9:0]  eb_stamp
);

  logic [15:0] word_held;
  logic        prev_held;
  logic        write_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_held <= '0;
      prev_held <= 1'b0;
    end else begin
      word_held <= word;
      prev_held <= prev;
    end
  end

  // sample points
  logic insert;
  logic drop;
  logic early;
  logic late;

  assign insert = wrap[0];
  assign drop = wrap[1];
  assign early = word_held[{1'b0, phase}];
  assign late = word_held[{1'b1, phase}];

  // elastic buffer write, stamped with the handover cycle two cycles back
  // one copy per lane, as in the histogram unit
  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_held <= 1'b0;
      eb_pin <= '0;
      eb_count <= '0;
      eb_bits <= '0;
      eb_stamp <= '0;
    end else begin
      write_held <= word_valid & locked;
      eb_pin <= word_count[3:0] - 4'd2;
      eb_stamp <= word_count - 10'd2;
      eb_count <= insert ? 2'd3 : drop ? 2'd1 : 2'd2;
      eb_bits[0] <= insert ? prev_held : drop ? late : early;
      eb_bits[1] <= insert ? early : late;
      eb_bits[2] <= late;
    end
  end

  // writes stop in the first disarmed cycle
  assign eb_valid = write_held & armed;

endmodule
