// Pad ring

// The kit models declare every pad pin as inout, which Verilator reports
// against the chip inputs. The connection itself simulates correctly.
/* verilator lint_off ASSIGNIN */
/* verilator lint_off UNUSEDSIGNAL */
// Pad supply pins stay open: the ring joins them by abutment and the
// floorplan connects them to VDD, VSS, IOVDD and IOVSS.
/* verilator lint_off PINMISSING */

module pad_ring (
  // chip pins
  input  wire         clk,
  input  wire         rst_n,
  input  wire         sync,
  input  wire         link0_clk,
  input  wire         link0_frame,
  input  wire  [7:0]  link0_data,
  input  wire         link1_clk,
  input  wire         link1_frame,
  input  wire  [7:0]  link1_data,
  input  wire         link2_clk,
  input  wire         link2_frame,
  input  wire  [7:0]  link2_data,
  input  wire         link3_clk,
  input  wire         link3_frame,
  input  wire  [7:0]  link3_data,
  output wire         out_clk,
  output wire         out_frame,
  output wire  [15:0] out_data,
  input  wire         spi_sclk,
  input  wire         spi_cs_n,
  input  wire         spi_mosi,
  output wire         spi_miso,
  output wire         irq,
  input  wire         test_mode,
  input  wire         scan_en,

  // core side
  output logic        clk_in,
  output logic        rst_n_in,
  output logic        sync_in,
  output logic        link0_clk_in,
  output logic        link0_frame_in,
  output logic [7:0]  link0_data_in,
  output logic        link1_clk_in,
  output logic        link1_frame_in,
  output logic [7:0]  link1_data_in,
  output logic        link2_clk_in,
  output logic        link2_frame_in,
  output logic [7:0]  link2_data_in,
  output logic        link3_clk_in,
  output logic        link3_frame_in,
  output logic [7:0]  link3_data_in,
  input  logic        out_clk_out,
  input  logic        out_frame_out,
  input  logic [15:0] out_data_out,
  output logic        spi_sclk_in,
  output logic        spi_cs_n_in,
  output logic        spi_mosi_in,
  input  logic        spi_miso_out,
  input  logic        irq_out,
  output logic        test_mode_in,
  output logic        scan_en_in
);

  // west edge, south to north
  (* keep *)
  sg13g2_IOPadVss u_pad_west_vss ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_west_vdd ();
  sg13g2_IOPadIn u_pad_link1_data0 (
    .pad(link1_data[0]),
    .p2c(link1_data_in[0])
  );
  sg13g2_IOPadIn u_pad_link1_data1 (
    .pad(link1_data[1]),
    .p2c(link1_data_in[1])
  );
  sg13g2_IOPadIn u_pad_link1_data2 (
    .pad(link1_data[2]),
    .p2c(link1_data_in[2])
  );
  sg13g2_IOPadIn u_pad_link1_data3 (
    .pad(link1_data[3]),
    .p2c(link1_data_in[3])
  );
  sg13g2_IOPadIn u_pad_link1_clk (
    .pad(link1_clk),
    .p2c(link1_clk_in)
  );
  sg13g2_IOPadIn u_pad_link1_frame (
    .pad(link1_frame),
    .p2c(link1_frame_in)
  );
  sg13g2_IOPadIn u_pad_link1_data4 (
    .pad(link1_data[4]),
    .p2c(link1_data_in[4])
  );
  sg13g2_IOPadIn u_pad_link1_data5 (
    .pad(link1_data[5]),
    .p2c(link1_data_in[5])
  );
  sg13g2_IOPadIn u_pad_link1_data6 (
    .pad(link1_data[6]),
    .p2c(link1_data_in[6])
  );
  sg13g2_IOPadIn u_pad_link1_data7 (
    .pad(link1_data[7]),
    .p2c(link1_data_in[7])
  );
  sg13g2_IOPadIn u_pad_link0_data0 (
    .pad(link0_data[0]),
    .p2c(link0_data_in[0])
  );
  sg13g2_IOPadIn u_pad_link0_data1 (
    .pad(link0_data[1]),
    .p2c(link0_data_in[1])
  );
  sg13g2_IOPadIn u_pad_link0_data2 (
    .pad(link0_data[2]),
    .p2c(link0_data_in[2])
  );
  sg13g2_IOPadIn u_pad_link0_data3 (
    .pad(link0_data[3]),
    .p2c(link0_data_in[3])
  );
  sg13g2_IOPadIn u_pad_link0_clk (
    .pad(link0_clk),
    .p2c(link0_clk_in)
  );
  sg13g2_IOPadIn u_pad_link0_frame (
    .pad(link0_frame),
    .p2c(link0_frame_in)
  );
  sg13g2_IOPadIn u_pad_link0_data4 (
    .pad(link0_data[4]),
    .p2c(link0_data_in[4])
  );
  sg13g2_IOPadIn u_pad_link0_data5 (
    .pad(link0_data[5]),
    .p2c(link0_data_in[5])
  );
  sg13g2_IOPadIn u_pad_link0_data6 (
    .pad(link0_data[6]),
    .p2c(link0_data_in[6])
  );
  sg13g2_IOPadIn u_pad_link0_data7 (
    .pad(link0_data[7]),
    .p2c(link0_data_in[7])
  );

  // east edge, south to north
  (* keep *)
  sg13g2_IOPadVss u_pad_east_vss ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_east_vdd ();
  sg13g2_IOPadIn u_pad_link3_data0 (
    .pad(link3_data[0]),
    .p2c(link3_data_in[0])
  );
  sg13g2_IOPadIn u_pad_link3_data1 (
    .pad(link3_data[1]),
    .p2c(link3_data_in[1])
  );
  sg13g2_IOPadIn u_pad_link3_data2 (
    .pad(link3_data[2]),
    .p2c(link3_data_in[2])
  );
  sg13g2_IOPadIn u_pad_link3_data3 (
    .pad(link3_data[3]),
    .p2c(link3_data_in[3])
  );
  sg13g2_IOPadIn u_pad_link3_clk (
    .pad(link3_clk),
    .p2c(link3_clk_in)
  );
  sg13g2_IOPadIn u_pad_link3_frame (
    .pad(link3_frame),
    .p2c(link3_frame_in)
  );
  sg13g2_IOPadIn u_pad_link3_data4 (
    .pad(link3_data[4]),
    .p2c(link3_data_in[4])
  );
  sg13g2_IOPadIn u_pad_link3_data5 (
    .pad(link3_data[5]),
    .p2c(link3_data_in[5])
  );
  sg13g2_IOPadIn u_pad_link3_data6 (
    .pad(link3_data[6]),
    .p2c(link3_data_in[6])
  );
  sg13g2_IOPadIn u_pad_link3_data7 (
    .pad(link3_data[7]),
    .p2c(link3_data_in[7])
  );
  sg13g2_IOPadIn u_pad_link2_data0 (
    .pad(link2_data[0]),
    .p2c(link2_data_in[0])
  );
  sg13g2_IOPadIn u_pad_link2_data1 (
    .pad(link2_data[1]),
    .p2c(link2_data_in[1])
  );
  sg13g2_IOPadIn u_pad_link2_data2 (
    .pad(link2_data[2]),
    .p2c(link2_data_in[2])
  );
  sg13g2_IOPadIn u_pad_link2_data3 (
    .pad(link2_data[3]),
    .p2c(link2_data_in[3])
  );
  sg13g2_IOPadIn u_pad_link2_clk (
    .pad(link2_clk),
    .p2c(link2_clk_in)
  );
  sg13g2_IOPadIn u_pad_link2_frame (
    .pad(link2_frame),
    .p2c(link2_frame_in)
  );
  sg13g2_IOPadIn u_pad_link2_data4 (
    .pad(link2_data[4]),
    .p2c(link2_data_in[4])
  );
  sg13g2_IOPadIn u_pad_link2_data5 (
    .pad(link2_data[5]),
    .p2c(link2_data_in[5])
  );
  sg13g2_IOPadIn u_pad_link2_data6 (
    .pad(link2_data[6]),
    .p2c(link2_data_in[6])
  );
  sg13g2_IOPadIn u_pad_link2_data7 (
    .pad(link2_data[7]),
    .p2c(link2_data_in[7])
  );

  // north edge, west to east
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss0 ();
  sg13g2_IOPadOut30mA u_pad_out_data0 (
    .pad(out_data[0]),
    .c2p(out_data_out[0])
  );
  sg13g2_IOPadOut30mA u_pad_out_data1 (
    .pad(out_data[1]),
    .c2p(out_data_out[1])
  );
  sg13g2_IOPadOut30mA u_pad_out_data2 (
    .pad(out_data[2]),
    .c2p(out_data_out[2])
  );
  sg13g2_IOPadOut30mA u_pad_out_data3 (
    .pad(out_data[3]),
    .c2p(out_data_out[3])
  );
  sg13g2_IOPadOut30mA u_pad_out_data4 (
    .pad(out_data[4]),
    .c2p(out_data_out[4])
  );
  sg13g2_IOPadOut30mA u_pad_out_data5 (
    .pad(out_data[5]),
    .c2p(out_data_out[5])
  );
  sg13g2_IOPadOut30mA u_pad_out_data6 (
    .pad(out_data[6]),
    .c2p(out_data_out[6])
  );
  sg13g2_IOPadOut30mA u_pad_out_data7 (
    .pad(out_data[7]),
    .c2p(out_data_out[7])
  );
  sg13g2_IOPadOut30mA u_pad_out_clk (
    .pad(out_clk),
    .c2p(out_clk_out)
  );
  sg13g2_IOPadOut30mA u_pad_out_frame (
    .pad(out_frame),
    .c2p(out_frame_out)
  );
  sg13g2_IOPadOut30mA u_pad_out_data8 (
    .pad(out_data[8]),
    .c2p(out_data_out[8])
  );
  sg13g2_IOPadOut30mA u_pad_out_data9 (
    .pad(out_data[9]),
    .c2p(out_data_out[9])
  );
  sg13g2_IOPadOut30mA u_pad_out_data10 (
    .pad(out_data[10]),
    .c2p(out_data_out[10])
  );
  sg13g2_IOPadOut30mA u_pad_out_data11 (
    .pad(out_data[11]),
    .c2p(out_data_out[11])
  );
  sg13g2_IOPadOut30mA u_pad_out_data12 (
    .pad(out_data[12]),
    .c2p(out_data_out[12])
  );
  sg13g2_IOPadOut30mA u_pad_out_data13 (
    .pad(out_data[13]),
    .c2p(out_data_out[13])
  );
  sg13g2_IOPadOut30mA u_pad_out_data14 (
    .pad(out_data[14]),
    .c2p(out_data_out[14])
  );
  sg13g2_IOPadOut30mA u_pad_out_data15 (
    .pad(out_data[15]),
    .c2p(out_data_out[15])
  );
  (* keep *)
  sg13g2_IOPadIOVss u_pad_north_iovss1 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_north_iovdd1 ();

  // south edge, west to east
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss0 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd1 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss1 ();
  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_in)
  );
  sg13g2_IOPadIn u_pad_sync (
    .pad(sync),
    .p2c(sync_in)
  );
  sg13g2_IOPadIn u_pad_test_mode (
    .pad(test_mode),
    .p2c(test_mode_in)
  );
  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_in)
  );
  sg13g2_IOPadIn u_pad_clk (
    .pad(clk),
    .p2c(clk_in)
  );
  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_in)
  );
  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_in)
  );
  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_in)
  );
  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_out)
  );
  sg13g2_IOPadOut30mA u_pad_irq (
    .pad(irq),
    .c2p(irq_out)
  );
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd2 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss2 ();
  (* keep *)
  sg13g2_IOPadIOVdd u_pad_south_iovdd1 ();
  (* keep *)
  sg13g2_IOPadIOVss u_pad_south_iovss1 ();
  (* keep *)
  sg13g2_IOPadVdd u_pad_south_vdd3 ();
  (* keep *)
  sg13g2_IOPadVss u_pad_south_vss3 ();

endmodule

/* verilator lint_on PINMISSING */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on ASSIGNIN */
