// Pontedera-TTP die: pad ring around pontedera_core
module pontedera_chip (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        link_a_clk,
    input  logic        link_a_frame,
    input  logic [15:0] link_a_data,
    input  logic        link_b_clk,
    input  logic        link_b_frame,
    input  logic [15:0] link_b_data,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic        dec_clk,
    output logic        dec_valid,
    output logic [7:0]  dec_data,
    output logic        spi_miso,
    output logic [3:0]  scan_out
);

    // core side of the signal pads
    logic        core_clk_core;
    logic        core_rst_n_core;
    logic        link_a_clk_core;
    logic        link_a_frame_core;
    logic [15:0] link_a_data_core;
    logic        link_b_clk_core;
    logic        link_b_frame_core;
    logic [15:0] link_b_data_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic [3:0]  scan_in_core;
    logic        dec_clk_core;
    logic        dec_valid_core;
    logic [7:0]  dec_data_core;
    logic        spi_miso_core;
    logic [3:0]  scan_out_core;

    // clock and reset
    pad_in u_pad_core_clk (.pad(core_clk), .core(core_clk_core));
    pad_in u_pad_core_rst_n (.pad(core_rst_n), .core(core_rst_n_core));

    // link A
    pad_in u_pad_link_a_clk (.pad(link_a_clk), .core(link_a_clk_core));
    pad_in u_pad_link_a_frame (.pad(link_a_frame), .core(link_a_frame_core));
    pad_in u_pad_link_a_data_0 (.pad(link_a_data[0]), .core(link_a_data_core[0]));
    pad_in u_pad_link_a_data_1 (.pad(link_a_data[1]), .core(link_a_data_core[1]));
    pad_in u_pad_link_a_data_2 (.pad(link_a_data[2]), .core(link_a_data_core[2]));
    pad_in u_pad_link_a_data_3 (.pad(link_a_data[3]), .core(link_a_data_core[3]));
    pad_in u_pad_link_a_data_4 (.pad(link_a_data[4]), .core(link_a_data_core[4]));
    pad_in u_pad_link_a_data_5 (.pad(link_a_data[5]), .core(link_a_data_core[5]));
    pad_in u_pad_link_a_data_6 (.pad(link_a_data[6]), .core(link_a_data_core[6]));
    pad_in u_pad_link_a_data_7 (.pad(link_a_data[7]), .core(link_a_data_core[7]));
    pad_in u_pad_link_a_data_8 (.pad(link_a_data[8]), .core(link_a_data_core[8]));
    pad_in u_pad_link_a_data_9 (.pad(link_a_data[9]), .core(link_a_data_core[9]));
    pad_in u_pad_link_a_data_10 (.pad(link_a_data[10]), .core(link_a_data_core[10]));
    pad_in u_pad_link_a_data_11 (.pad(link_a_data[11]), .core(link_a_data_core[11]));
    pad_in u_pad_link_a_data_12 (.pad(link_a_data[12]), .core(link_a_data_core[12]));
    pad_in u_pad_link_a_data_13 (.pad(link_a_data[13]), .core(link_a_data_core[13]));
    pad_in u_pad_link_a_data_14 (.pad(link_a_data[14]), .core(link_a_data_core[14]));
    pad_in u_pad_link_a_data_15 (.pad(link_a_data[15]), .core(link_a_data_core[15]));

    // link B
    pad_in u_pad_link_b_clk (.pad(link_b_clk), .core(link_b_clk_core));
    pad_in u_pad_link_b_frame (.pad(link_b_frame), .core(link_b_frame_core));
    pad_in u_pad_link_b_data_0 (.pad(link_b_data[0]), .core(link_b_data_core[0]));
    pad_in u_pad_link_b_data_1 (.pad(link_b_data[1]), .core(link_b_data_core[1]));
    pad_in u_pad_link_b_data_2 (.pad(link_b_data[2]), .core(link_b_data_core[2]));
    pad_in u_pad_link_b_data_3 (.pad(link_b_data[3]), .core(link_b_data_core[3]));
    pad_in u_pad_link_b_data_4 (.pad(link_b_data[4]), .core(link_b_data_core[4]));
    pad_in u_pad_link_b_data_5 (.pad(link_b_data[5]), .core(link_b_data_core[5]));
    pad_in u_pad_link_b_data_6 (.pad(link_b_data[6]), .core(link_b_data_core[6]));
    pad_in u_pad_link_b_data_7 (.pad(link_b_data[7]), .core(link_b_data_core[7]));
    pad_in u_pad_link_b_data_8 (.pad(link_b_data[8]), .core(link_b_data_core[8]));
    pad_in u_pad_link_b_data_9 (.pad(link_b_data[9]), .core(link_b_data_core[9]));
    pad_in u_pad_link_b_data_10 (.pad(link_b_data[10]), .core(link_b_data_core[10]));
    pad_in u_pad_link_b_data_11 (.pad(link_b_data[11]), .core(link_b_data_core[11]));
    pad_in u_pad_link_b_data_12 (.pad(link_b_data[12]), .core(link_b_data_core[12]));
    pad_in u_pad_link_b_data_13 (.pad(link_b_data[13]), .core(link_b_data_core[13]));
    pad_in u_pad_link_b_data_14 (.pad(link_b_data[14]), .core(link_b_data_core[14]));
    pad_in u_pad_link_b_data_15 (.pad(link_b_data[15]), .core(link_b_data_core[15]));

    // SPI
    pad_in u_pad_spi_sclk (.pad(spi_sclk), .core(spi_sclk_core));
    pad_in u_pad_spi_cs_n (.pad(spi_cs_n), .core(spi_cs_n_core));
    pad_in u_pad_spi_mosi (.pad(spi_mosi), .core(spi_mosi_core));
    pad_out u_pad_spi_miso (.pad(spi_miso), .core(spi_miso_core));

    // decision port
    pad_out u_pad_dec_clk (.pad(dec_clk), .core(dec_clk_core));
    pad_out u_pad_dec_valid (.pad(dec_valid), .core(dec_valid_core));
    pad_out u_pad_dec_data_0 (.pad(dec_data[0]), .core(dec_data_core[0]));
    pad_out u_pad_dec_data_1 (.pad(dec_data[1]), .core(dec_data_core[1]));
    pad_out u_pad_dec_data_2 (.pad(dec_data[2]), .core(dec_data_core[2]));
    pad_out u_pad_dec_data_3 (.pad(dec_data[3]), .core(dec_data_core[3]));
    pad_out u_pad_dec_data_4 (.pad(dec_data[4]), .core(dec_data_core[4]));
    pad_out u_pad_dec_data_5 (.pad(dec_data[5]), .core(dec_data_core[5]));
    pad_out u_pad_dec_data_6 (.pad(dec_data[6]), .core(dec_data_core[6]));
    pad_out u_pad_dec_data_7 (.pad(dec_data[7]), .core(dec_data_core[7]));

    // test
    pad_in u_pad_test_mode (.pad(test_mode), .core(test_mode_core));
    pad_in u_pad_scan_en (.pad(scan_en), .core(scan_en_core));
    pad_in u_pad_scan_in_0 (.pad(scan_in[0]), .core(scan_in_core[0]));
    pad_in u_pad_scan_in_1 (.pad(scan_in[1]), .core(scan_in_core[1]));
    pad_in u_pad_scan_in_2 (.pad(scan_in[2]), .core(scan_in_core[2]));
    pad_in u_pad_scan_in_3 (.pad(scan_in[3]), .core(scan_in_core[3]));
    pad_out_4ma u_pad_scan_out_0 (.pad(scan_out[0]), .core(scan_out_core[0]));
    pad_out_4ma u_pad_scan_out_1 (.pad(scan_out[1]), .core(scan_out_core[1]));
    pad_out_4ma u_pad_scan_out_2 (.pad(scan_out[2]), .core(scan_out_core[2]));
    pad_out_4ma u_pad_scan_out_3 (.pad(scan_out[3]), .core(scan_out_core[3]));

    // supply pads, joined to the rails by the flow
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_2 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east_1 ();

    pontedera_core u_core (
        .core_clk     (core_clk_core),
        .core_rst_n   (core_rst_n_core),
        .link_a_clk   (link_a_clk_core),
        .link_a_frame (link_a_frame_core),
        .link_a_data  (link_a_data_core),
        .link_b_clk   (link_b_clk_core),
        .link_b_frame (link_b_frame_core),
        .link_b_data  (link_b_data_core),
        .spi_sclk     (spi_sclk_core),
        .spi_cs_n     (spi_cs_n_core),
        .spi_mosi     (spi_mosi_core),
        .test_mode    (test_mode_core),
        .scan_en      (scan_en_core),
        .scan_in      (scan_in_core),
        .dec_clk      (dec_clk_core),
        .dec_valid    (dec_valid_core),
        .dec_data     (dec_data_core),
        .spi_miso     (spi_miso_core),
        .scan_out     (scan_out_core)
    );

endmodule
