module cdr_bist_collar #(
  parameter int ADDR_WIDTH = 6,
  parameter int DATA_WIDTH = 64,
  parameter int PORTS = 1
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_start,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0]    read_data,
  output logic                                bist_en,
  output logic [PORTS-1:0]                    bist_men,
  output logic                                bist_wen,
  output logic                                bist_ren,
  output logic [ADDR_WIDTH-1:0]               bist_addr,
  output logic [DATA_WIDTH-1:0]               bist_din,
  output logic                                test_done,
  output logic                                test_fail
);

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    LEAD,
    MARCH,
    EXIT,
    DROP,
    TRAIL,
    FINISH
  } state_t;

  state_t                  state;
  logic [2:0]              element;
  logic                    second_op;
  logic                    port_b;
  logic [ADDR_WIDTH-1:0]   address;
  logic                    data_q;
  logic [PORTS-1:0]        check_1;
  logic [PORTS-1:0]        check_2;
  logic [PORTS-1:0]        check_3;
  logic                    expect_1;
  logic                    expect_2;
  logic                    expect_3;

  // march element decode
  logic                    single_op;
  logic                    is_read;
  logic                    op_value;
  logic                    down;
  logic                    next_down;
  logic                    address_end;
  logic                    last_op;
  logic                    last_port;
  logic                    march_end;
  logic [PORTS-1:0]        port_select;

  assign single_op = (element == 3'd0) || (element == 3'd5);
  assign is_read = (element != 3'd0) && !second_op;
  assign op_value = is_read ? !element[0] : element[0];
  assign down = (element == 3'd3) || (element == 3'd4);
  assign next_down = (element == 3'd2) || (element == 3'd3);
  assign address_end = down ? (address == '0) : (&address);
  assign last_op = single_op || second_op;
  assign last_port = (PORTS == 1) || port_b;
  assign march_end = last_op && address_end && (element == 3'd5) && last_port;

  if (PORTS == 1) begin : g_one_port
    assign port_select = 1'b1;
  end else begin : g_two_ports
    assign port_select = {port_b, !port_b};
  end

  // Enter, lead, exit and trail keep every enable low at the edges around a bist_en change,
  // which the macro requires. The wrapper delays every test pin by the same edge, so the
  // spacing holds at the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_en <= 1'b0;
      test_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (test_start) begin
            state <= ENTER;
            test_done <= 1'b0;
          end
        end
        ENTER: begin
          state <= LEAD;
          bist_en <= 1'b1;
        end
        LEAD: begin
          state <= MARCH;
        end
        MARCH: begin
          if (march_end) begin
            state <= EXIT;
          end
        end
        EXIT: begin
          state <= DROP;
        end
        DROP: begin
          state <= TRAIL;
          bist_en <= 1'b0;
        end
        TRAIL: begin
          state <= FINISH;
        end
        FINISH: begin
          state <= IDLE;
          test_done <= 1'b1;
        end
      endcase
    end
  end

  // march counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      second_op <= 1'b0;
      port_b <= 1'b0;
      address <= '0;
    end else if (state == MARCH) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        if (!address_end) begin
          if (down) begin
            address <= address - 1'b1;
          end else begin
            address <= address + 1'b1;
          end
        end else if (element == 3'd5) begin
          element <= '0;
          address <= '0;
          port_b <= !last_port;
        end else begin
          element <= element + 1'b1;
          address <= next_down ? '1 : '0;
        end
      end
    end
  end

  // test pins, registered once more at the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_q <= 1'b0;
    end else if (state == MARCH) begin
      bist_men <= port_select;
      bist_wen <= !is_read;
      bist_ren <= is_read;
      bist_addr <= address;
      data_q <= op_value;
    end else begin
      bist_men <= '0;
    end
  end

  assign bist_din = {DATA_WIDTH{data_q}};

  // compare, three cycles after the read leaves the collar
  // The last read of a test is compared in FINISH, on the edge that sets test_done.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= '0;
      check_2 <= '0;
      check_3 <= '0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      expect_3 <= 1'b0;
    end else begin
      check_1 <= bist_men & {PORTS{bist_ren}};
      check_2 <= check_1;
      check_3 <= check_2;
      expect_1 <= data_q;
      expect_2 <= expect_1;
      expect_3 <= expect_2;
    end
  end

  logic [PORTS-1:0] port_mismatch;

  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    assign port_mismatch[p] = expect_3 ? !(&read_data[p]) : (|read_data[p]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_fail <= 1'b0;
    end else if (state == IDLE && test_start) begin
      test_fail <= 1'b0;
    end else if (|(check_3 & port_mismatch)) begin
      test_fail <= 1'b1;
    end
  end

endmodule
