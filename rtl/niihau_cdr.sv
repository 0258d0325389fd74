module niihau_cdr #(
  parameter int EB_DEPTH = 60
) (
  input  wire [31:0] probe,
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        ring_clk,
  input  wire        ring_in,
  input  wire        ring_load,
  output wire        ring_out,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        out_clk,
  input  wire        out_ready,
  output wire        out_fwd,
  output wire [7:0]  out_data,
  output wire        out_valid
);

  logic [31:0] probe_p2c;
  logic        core_clk_p2c;
  logic        rst_n_p2c;
  logic        ring_clk_p2c;
  logic        ring_in_p2c;
  logic        ring_load_p2c;
  logic        test_mode_p2c;
  logic        scan_en_p2c;
  logic        out_clk_p2c;
  logic        out_ready_p2c;
  logic        ring_out_c2p;
  logic        out_fwd_c2p;
  logic [7:0]  out_data_c2p;
  logic        out_valid_c2p;

  // west
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  sg13g2_IOPadIn u_pad_probe_0 (.pad(probe[0]), .p2c(probe_p2c[0]));
  sg13g2_IOPadIn u_pad_probe_1 (.pad(probe[1]), .p2c(probe_p2c[1]));
  sg13g2_IOPadIn u_pad_probe_2 (.pad(probe[2]), .p2c(probe_p2c[2]));
  sg13g2_IOPadIn u_pad_probe_3 (.pad(probe[3]), .p2c(probe_p2c[3]));
  sg13g2_IOPadIn u_pad_probe_4 (.pad(probe[4]), .p2c(probe_p2c[4]));
  sg13g2_IOPadIn u_pad_probe_5 (.pad(probe[5]), .p2c(probe_p2c[5]));
  sg13g2_IOPadIn u_pad_probe_6 (.pad(probe[6]), .p2c(probe_p2c[6]));
  sg13g2_IOPadIn u_pad_probe_7 (.pad(probe[7]), .p2c(probe_p2c[7]));
  sg13g2_IOPadIn u_pad_probe_8 (.pad(probe[8]), .p2c(probe_p2c[8]));
  sg13g2_IOPadIn u_pad_probe_9 (.pad(probe[9]), .p2c(probe_p2c[9]));
  sg13g2_IOPadIn u_pad_probe_10 (.pad(probe[10]), .p2c(probe_p2c[10]));
  sg13g2_IOPadIn u_pad_probe_11 (.pad(probe[11]), .p2c(probe_p2c[11]));
  sg13g2_IOPadIn u_pad_probe_12 (.pad(probe[12]), .p2c(probe_p2c[12]));
  sg13g2_IOPadIn u_pad_probe_13 (.pad(probe[13]), .p2c(probe_p2c[13]));

  // south
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();
  sg13g2_IOPadIn u_pad_probe_16 (.pad(probe[16]), .p2c(probe_p2c[16]));
  sg13g2_IOPadIn u_pad_probe_17 (.pad(probe[17]), .p2c(probe_p2c[17]));
  sg13g2_IOPadIn u_pad_probe_18 (.pad(probe[18]), .p2c(probe_p2c[18]));
  sg13g2_IOPadIn u_pad_probe_19 (.pad(probe[19]), .p2c(probe_p2c[19]));
  sg13g2_IOPadIn u_pad_probe_20 (.pad(probe[20]), .p2c(probe_p2c[20]));
  sg13g2_IOPadIn u_pad_probe_21 (.pad(probe[21]), .p2c(probe_p2c[21]));
  sg13g2_IOPadIn u_pad_probe_22 (.pad(probe[22]), .p2c(probe_p2c[22]));
  sg13g2_IOPadIn u_pad_probe_23 (.pad(probe[23]), .p2c(probe_p2c[23]));
  sg13g2_IOPadIn u_pad_probe_24 (.pad(probe[24]), .p2c(probe_p2c[24]));
  sg13g2_IOPadIn u_pad_probe_25 (.pad(probe[25]), .p2c(probe_p2c[25]));
  sg13g2_IOPadIn u_pad_probe_26 (.pad(probe[26]), .p2c(probe_p2c[26]));
  sg13g2_IOPadIn u_pad_probe_27 (.pad(probe[27]), .p2c(probe_p2c[27]));
  sg13g2_IOPadIn u_pad_probe_28 (.pad(probe[28]), .p2c(probe_p2c[28]));
  sg13g2_IOPadIn u_pad_probe_29 (.pad(probe[29]), .p2c(probe_p2c[29]));

  // north
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();
  sg13g2_IOPadIn u_pad_probe_15 (.pad(probe[15]), .p2c(probe_p2c[15]));
  sg13g2_IOPadIn u_pad_probe_14 (.pad(probe[14]), .p2c(probe_p2c[14]));
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_p2c));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_p2c));
  sg13g2_IOPadIn u_pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_p2c));
  sg13g2_IOPadIn u_pad_ring_in (.pad(ring_in), .p2c(ring_in_p2c));
  sg13g2_IOPadOut16mA u_pad_ring_out (.pad(ring_out), .c2p(ring_out_c2p));
  sg13g2_IOPadIn u_pad_ring_load (.pad(ring_load), .p2c(ring_load_p2c));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_p2c));
  // the scan flops' enables join this net when the chains are stitched
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_p2c));
  sg13g2_IOPadIn u_pad_probe_30 (.pad(probe[30]), .p2c(probe_p2c[30]));
  sg13g2_IOPadIn u_pad_probe_31 (.pad(probe[31]), .p2c(probe_p2c[31]));

  // east
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  sg13g2_IOPadIn u_pad_out_clk (.pad(out_clk), .p2c(out_clk_p2c));
  sg13g2_IOPadOut30mA u_pad_out_fwd (.pad(out_fwd), .c2p(out_fwd_c2p));
  sg13g2_IOPadOut30mA u_pad_out_data_0 (.pad(out_data[0]), .c2p(out_data_c2p[0]));
  sg13g2_IOPadOut30mA u_pad_out_data_1 (.pad(out_data[1]), .c2p(out_data_c2p[1]));
  sg13g2_IOPadOut30mA u_pad_out_data_2 (.pad(out_data[2]), .c2p(out_data_c2p[2]));
  sg13g2_IOPadOut30mA u_pad_out_data_3 (.pad(out_data[3]), .c2p(out_data_c2p[3]));
  sg13g2_IOPadOut30mA u_pad_out_data_4 (.pad(out_data[4]), .c2p(out_data_c2p[4]));
  sg13g2_IOPadOut30mA u_pad_out_data_5 (.pad(out_data[5]), .c2p(out_data_c2p[5]));
  sg13g2_IOPadOut30mA u_pad_out_data_6 (.pad(out_data[6]), .c2p(out_data_c2p[6]));
  sg13g2_IOPadOut30mA u_pad_out_data_7 (.pad(out_data[7]), .c2p(out_data_c2p[7]));
  sg13g2_IOPadOut30mA u_pad_out_valid (.pad(out_valid), .c2p(out_valid_c2p));
  sg13g2_IOPadIn u_pad_out_ready (.pad(out_ready), .p2c(out_ready_p2c));

  cdr_core #(
    .EB_DEPTH(EB_DEPTH)
  ) u_core (
    .core_clk (core_clk_p2c),
    .out_clk  (out_clk_p2c),
    .ring_clk (ring_clk_p2c),
    .rst_n    (rst_n_p2c),
    .test_mode(test_mode_p2c),
    .scan_en  (scan_en_p2c),
    .probe    (probe_p2c),
    .ring_in  (ring_in_p2c),
    .ring_load(ring_load_p2c),
    .ring_out (ring_out_c2p),
    .out_ready(out_ready_p2c),
    .out_fwd  (out_fwd_c2p),
    .out_data (out_data_c2p),
    .out_valid(out_valid_c2p)
  );

endmodule
