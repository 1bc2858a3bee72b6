// ----------------------------------------------------------------------------
// amf_chip.v  Pad ring and core
// ----------------------------------------------------------------------------

// Pad supply pins are left open here. The flow connects them by name.
/* verilator lint_off PINMISSING */

module amf_chip (
  // west
  input  wire        adc_clk,
  input  wire [13:0] adc_data,

  // south
  output wire        vid_clk,
  output wire        vid_valid,
  output wire [15:0] vid_data,

  // east
  input  wire        clk,
  input  wire        rst_n,
  input  wire        trig,
  input  wire        ring_clk,
  input  wire        ring_sel,
  input  wire        ring_di,
  output wire        ring_do,
  input  wire        scan_en,
  input  wire        test_mode
);

  wire        adc_clk_core;
  wire [13:0] adc_data_core;
  wire        vid_clk_core;
  wire        vid_valid_core;
  wire [15:0] vid_data_core;
  wire [3:0]  scan_out_core;
  wire [3:0]  vid_data_muxed;
  wire        clk_core;
  wire        rst_n_core;
  wire        trig_core;
  wire        ring_clk_core;
  wire        ring_sel_core;
  wire        ring_di_core;
  wire        ring_do_core;
  wire        scan_en_core;
  wire        test_mode_core;

  // ==========================================================================
  // West pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadIn      u_pad_adc_clk     (.pad (adc_clk), .p2c (adc_clk_core));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_0  (.pad (adc_data[0]), .p2c (adc_data_core[0]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_1  (.pad (adc_data[1]), .p2c (adc_data_core[1]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_2  (.pad (adc_data[2]), .p2c (adc_data_core[2]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_3  (.pad (adc_data[3]), .p2c (adc_data_core[3]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_4  (.pad (adc_data[4]), .p2c (adc_data_core[4]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_5  (.pad (adc_data[5]), .p2c (adc_data_core[5]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_6  (.pad (adc_data[6]), .p2c (adc_data_core[6]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_7  (.pad (adc_data[7]), .p2c (adc_data_core[7]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_8  (.pad (adc_data[8]), .p2c (adc_data_core[8]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_9  (.pad (adc_data[9]), .p2c (adc_data_core[9]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_10 (.pad (adc_data[10]), .p2c (adc_data_core[10]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_11 (.pad (adc_data[11]), .p2c (adc_data_core[11]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_12 (.pad (adc_data[12]), .p2c (adc_data_core[12]));
  (* keep *) sg13g2_IOPadIn      u_pad_adc_data_13 (.pad (adc_data[13]), .p2c (adc_data_core[13]));

  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_w ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_w ();

  // ==========================================================================
  // South pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_clk     (.pad (vid_clk), .c2p (vid_clk_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_valid   (.pad (vid_valid), .c2p (vid_valid_core));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_0  (.pad (vid_data[0]), .c2p (vid_data_muxed[0]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_1  (.pad (vid_data[1]), .c2p (vid_data_muxed[1]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_2  (.pad (vid_data[2]), .c2p (vid_data_muxed[2]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_3  (.pad (vid_data[3]), .c2p (vid_data_muxed[3]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_4  (.pad (vid_data[4]), .c2p (vid_data_core[4]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_5  (.pad (vid_data[5]), .c2p (vid_data_core[5]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_6  (.pad (vid_data[6]), .c2p (vid_data_core[6]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_7  (.pad (vid_data[7]), .c2p (vid_data_core[7]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_8  (.pad (vid_data[8]), .c2p (vid_data_core[8]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_9  (.pad (vid_data[9]), .c2p (vid_data_core[9]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_10 (.pad (vid_data[10]), .c2p (vid_data_core[10]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_11 (.pad (vid_data[11]), .c2p (vid_data_core[11]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_12 (.pad (vid_data[12]), .c2p (vid_data_core[12]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_13 (.pad (vid_data[13]), .c2p (vid_data_core[13]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_14 (.pad (vid_data[14]), .c2p (vid_data_core[14]));
  (* keep *) sg13g2_IOPadOut16mA u_pad_vid_data_15 (.pad (vid_data[15]), .c2p (vid_data_core[15]));

  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_s ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s0 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_s1 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s0 ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_s1 ();

  // scan chains come out on vid_data[3:0] while scan_en is high
  sg13g2_mux2_1 u_scan_out_mux_0 (.A0 (vid_data_core[0]), .A1 (scan_out_core[0]), .S (scan_en_core), .X (vid_data_muxed[0]));
  sg13g2_mux2_1 u_scan_out_mux_1 (.A0 (vid_data_core[1]), .A1 (scan_out_core[1]), .S (scan_en_core), .X (vid_data_muxed[1]));
  sg13g2_mux2_1 u_scan_out_mux_2 (.A0 (vid_data_core[2]), .A1 (scan_out_core[2]), .S (scan_en_core), .X (vid_data_muxed[2]));
  sg13g2_mux2_1 u_scan_out_mux_3 (.A0 (vid_data_core[3]), .A1 (scan_out_core[3]), .S (scan_en_core), .X (vid_data_muxed[3]));

  // ==========================================================================
  // East pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadIn      u_pad_clk         (.pad (clk), .p2c (clk_core));
  (* keep *) sg13g2_IOPadIn      u_pad_rst_n       (.pad (rst_n), .p2c (rst_n_core));
  (* keep *) sg13g2_IOPadIn      u_pad_trig        (.pad (trig), .p2c (trig_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ring_clk    (.pad (ring_clk), .p2c (ring_clk_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ring_sel    (.pad (ring_sel), .p2c (ring_sel_core));
  (* keep *) sg13g2_IOPadIn      u_pad_ring_di     (.pad (ring_di), .p2c (ring_di_core));
  (* keep *) sg13g2_IOPadOut4mA  u_pad_ring_do     (.pad (ring_do), .c2p (ring_do_core));
  (* keep *) sg13g2_IOPadIn      u_pad_scan_en     (.pad (scan_en), .p2c (scan_en_core));
  (* keep *) sg13g2_IOPadIn      u_pad_test_mode   (.pad (test_mode), .p2c (test_mode_core));

  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_e ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_e ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_e ();

  // ==========================================================================
  // North pads
  // ==========================================================================

  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n0 ();
  (* keep *) sg13g2_IOPadVdd     u_pad_vdd_n1 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_n0 ();
  (* keep *) sg13g2_IOPadVss     u_pad_vss_n1 ();
  (* keep *) sg13g2_IOPadIOVdd   u_pad_iovdd_n ();
  (* keep *) sg13g2_IOPadIOVss   u_pad_iovss_n ();

  // ==========================================================================
  // Core
  // ==========================================================================

  amf_core u_core (
    .clk       (clk_core),
    .adc_clk   (adc_clk_core),
    .ring_clk  (ring_clk_core),
    .rst_n     (rst_n_core),
    .trig      (trig_core),
    .test_mode (test_mode_core),
    .scan_en   (scan_en_core),
    .adc_data  (adc_data_core),
    .scan_in   (adc_data_core[3:0]),
    .scan_out  (scan_out_core),
    .ring_sel  (ring_sel_core),
    .ring_di   (ring_di_core),
    .ring_do   (ring_do_core),
    .vid_clk   (vid_clk_core),
    .vid_valid (vid_valid_core),
    .vid_data  (vid_data_core)
  );

endmodule

/* verilator lint_on PINMISSING */
