module cdr_bist_collar #(
  parameter int ADDR_WIDTH = 6,
  parameter int DATA_WIDTH = 64,
  parameter int PORTS = 1
) (
  input  logic                                clk,
  input  logic                                clk_free,
  input  logic                                rst_n,
  input  logic                                test_start,
  input  logic [PORTS-1:0][DATA_WIDTH-1:0]    read_data,
  output logic                                busy,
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

  assign busy = state != IDLE;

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

  // sequence
  // Enter, lead, exit and trail keep every enable low at the edges around a bist_en change,
  // which the macro requires. The wrapper delays every test pin by the same edge, so the
  // spacing holds at the macro.
  state_t state_next;
  logic   bist_en_next;
  logic   test_done_next;

  always_comb begin
    state_next = state;
    bist_en_next = bist_en;
    test_done_next = test_done;
    case (state)
      IDLE: begin
        if (test_start) begin
          state_next = ENTER;
          test_done_next = 1'b0;
        end
      end
      ENTER: begin
        state_next = LEAD;
        bist_en_next = 1'b1;
      end
      LEAD: begin
        state_next = MARCH;
      end
      MARCH: begin
        if (march_end) begin
          state_next = EXIT;
        end
      end
      EXIT: begin
        state_next = DROP;
      end
      DROP: begin
        state_next = TRAIL;
        bist_en_next = 1'b0;
      end
      TRAIL: begin
        state_next = FINISH;
      end
      FINISH: begin
        state_next = IDLE;
        test_done_next = 1'b1;
      end
    endcase
  end

  // march counters
  logic [2:0]            element_next;
  logic                  second_op_next;
  logic                  port_b_next;
  logic [ADDR_WIDTH-1:0] address_next;

  always_comb begin
    element_next = element;
    second_op_next = second_op;
    port_b_next = port_b;
    address_next = address;
    if (state == MARCH) begin
      if (!last_op) begin
        second_op_next = 1'b1;
      end else begin
        second_op_next = 1'b0;
        if (!address_end) begin
          if (down) begin
            address_next = address - 1'b1;
          end else begin
            address_next = address + 1'b1;
          end
        end else if (element == 3'd5) begin
          element_next = '0;
          address_next = '0;
          port_b_next = !last_port;
        end else begin
          element_next = element + 1'b1;
          address_next = next_down ? '1 : '0;
        end
      end
    end
  end

  // test pins, registered once more at the macro
  logic [PORTS-1:0]      bist_men_next;
  logic                  bist_wen_next;
  logic                  bist_ren_next;
  logic [ADDR_WIDTH-1:0] bist_addr_next;
  logic                  data_q_next;

  always_comb begin
    bist_men_next = '0;
    bist_wen_next = bist_wen;
    bist_ren_next = bist_ren;
    bist_addr_next = bist_addr;
    data_q_next = data_q;
    if (state == MARCH) begin
      bist_men_next = port_select;
      bist_wen_next = !is_read;
      bist_ren_next = is_read;
      bist_addr_next = address;
      data_q_next = op_value;
    end
  end

  assign bist_din = {DATA_WIDTH{data_q}};

  // compare, three cycles after the read leaves the collar
  // The last read of a test is compared in FINISH, on the edge that sets test_done.
  logic [PORTS-1:0] port_mismatch;
  logic [PORTS-1:0] check_1_next;
  logic             test_fail_next;

  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    assign port_mismatch[p] = expect_3 ? !(&read_data[p]) : (|read_data[p]);
  end

  assign check_1_next = bist_men & {PORTS{bist_ren}};

  always_comb begin
    test_fail_next = test_fail;
    if (state == IDLE && test_start) begin
      test_fail_next = 1'b0;
    end else if (|(check_3 & port_mismatch)) begin
      test_fail_next = 1'b1;
    end
  end

  // registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bist_en <= 1'b0;
      test_done <= 1'b0;
      element <= '0;
      second_op <= 1'b0;
      port_b <= 1'b0;
      address <= '0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      data_q <= 1'b0;
      check_1 <= '0;
      check_2 <= '0;
      check_3 <= '0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
      expect_3 <= 1'b0;
      test_fail <= 1'b0;
    end else begin
      state <= state_next;
      bist_en <= bist_en_next;
      test_done <= test_done_next;
      element <= element_next;
      second_op <= second_op_next;
      port_b <= port_b_next;
      address <= address_next;
      bist_men <= bist_men_next;
      bist_wen <= bist_wen_next;
      bist_ren <= bist_ren_next;
      bist_addr <= bist_addr_next;
      data_q <= data_q_next;
      check_1 <= check_1_next;
      check_2 <= check_1;
      check_3 <= check_2;
      expect_1 <= data_q;
      expect_2 <= expect_1;
      expect_3 <= expect_2;
      test_fail <= test_fail_next;
    end
  end

  // idle holds every flop
  // The collar's clk stops behind the wrapper's leaf gate, so the check runs on clk_free.
  idle_holds: assert property (
    @(posedge clk_free) disable iff (!rst_n)
    (state == IDLE) && !test_start |-> (state_next == state) && (bist_en_next == bist_en)
                                       && (test_done_next == test_done) && (element_next == element)
                                       && (second_op_next == second_op) && (port_b_next == port_b)
                                       && (address_next == address) && (bist_men_next == bist_men)
                                       && (bist_wen_next == bist_wen) && (bist_ren_next == bist_ren)
                                       && (bist_addr_next == bist_addr) && (data_q_next == data_q)
                                       && (check_1_next == check_1) && (check_1 == check_2)
                                       && (check_2 == check_3) && (data_q == expect_1)
                                       && (expect_1 == expect_2) && (expect_2 == expect_3)
                                       && (test_fail_next == test_fail)
  ) else $error("cdr_bist_collar: a collar flop would change in IDLE without test_start");

endmodule
