// ----------------------------------------------------------------------------
// hingeback.v
// Hingeback-MAP chip top with pad ring
// ----------------------------------------------------------------------------

module hingeback (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       drop_clk,
    input  wire       drop_pl,
    input  wire       drop_c1j1,
    input  wire       drop_par,
    input  wire [7:0] drop_data,
    output wire       add_clk,
    output wire       add_c1j1,
    output wire       add_par,
    output wire [7:0] add_data,
    input  wire       spi_sclk,
    input  wire       spi_csn,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq_n,
    input  wire       line_clk_1,
    input  wire       line_clk_2,
    input  wire       line_clk_3,
    input  wire       line_clk_4,
    input  wire       line_clk_5,
    input  wire       line_clk_6,
    input  wire       line_clk_7,
    input  wire       line_clk_8,
    input  wire       line_clk_9,
    input  wire       line_clk_10,
    input  wire       line_clk_11,
    input  wire       line_clk_12,
    input  wire       line_data_1,
    input  wire       line_data_2,
    input  wire       line_data_3,
    input  wire       line_data_4,
    input  wire       line_data_5,
    input  wire       line_data_6,
    input  wire       line_data_7,
    input  wire       line_data_8,
    input  wire       line_data_9,
    input  wire       line_data_10,
    input  wire       line_data_11,
    input  wire       line_data_12,
    output wire       rx_clk_1,
    output wire       rx_clk_2,
    output wire       rx_clk_3,
    output wire       rx_clk_4,
    output wire       rx_clk_5,
    output wire       rx_clk_6,
    output wire       rx_clk_7,
    output wire       rx_clk_8,
    output wire       rx_clk_9,
    output wire       rx_clk_10,
    output wire       rx_clk_11,
    output wire       rx_clk_12,
    output wire       rx_data_1,
    output wire       rx_data_2,
    output wire       rx_data_3,
    output wire       rx_data_4,
    output wire       rx_data_5,
    output wire       rx_data_6,
    output wire       rx_data_7,
    output wire       rx_data_8,
    output wire       rx_data_9,
    output wire       rx_data_10,
    output wire       rx_data_11,
    output wire       rx_data_12
);

    // ------------------------------------------------------------------------
    // Pad nets
    // ------------------------------------------------------------------------

    wire        core_clk_in;
    wire        rst_n_in;
    wire        test_mode_in;
    wire        scan_en_in;
    wire        drop_clk_in;
    wire        drop_pl_in;
    wire        drop_c1j1_in;
    wire        drop_par_in;
    wire [7:0]  drop_data_in;
    wire        spi_sclk_in;
    wire        spi_csn_in;
    wire        spi_mosi_in;
    wire [11:0] line_clk_in;
    wire [11:0] line_data_in;
    wire        add_c1j1_out;
    wire        add_par_out;
    wire [7:0]  add_data_out;
    wire        spi_miso_out;
    wire        irq_n_out;
    wire [11:0] rx_clk_out;
    wire [11:0] rx_data_out;
    wire [11:0] rx_data_pad;
    wire        drop_clk_g;

    // ------------------------------------------------------------------------
    // West pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_line_clk_1 (
        .pad (line_clk_1),
        .p2c (line_clk_in[0])
    );

    sg13g2_IOPadIn u_pad_line_data_1 (
        .pad (line_data_1),
        .p2c (line_data_in[0])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_1 (
        .pad (rx_clk_1),
        .c2p (rx_clk_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_1 (
        .pad (rx_data_1),
        .c2p (rx_data_pad[0])
    );

    sg13g2_IOPadIn u_pad_line_clk_2 (
        .pad (line_clk_2),
        .p2c (line_clk_in[1])
    );

    sg13g2_IOPadIn u_pad_line_data_2 (
        .pad (line_data_2),
        .p2c (line_data_in[1])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_2 (
        .pad (rx_clk_2),
        .c2p (rx_clk_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_2 (
        .pad (rx_data_2),
        .c2p (rx_data_pad[1])
    );

    sg13g2_IOPadIn u_pad_line_clk_3 (
        .pad (line_clk_3),
        .p2c (line_clk_in[2])
    );

    sg13g2_IOPadIn u_pad_line_data_3 (
        .pad (line_data_3),
        .p2c (line_data_in[2])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_w ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_w ();

    sg13g2_IOPadOut16mA u_pad_rx_clk_3 (
        .pad (rx_clk_3),
        .c2p (rx_clk_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_3 (
        .pad (rx_data_3),
        .c2p (rx_data_pad[2])
    );

    sg13g2_IOPadIn u_pad_line_clk_4 (
        .pad (line_clk_4),
        .p2c (line_clk_in[3])
    );

    sg13g2_IOPadIn u_pad_line_data_4 (
        .pad (line_data_4),
        .p2c (line_data_in[3])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_4 (
        .pad (rx_clk_4),
        .c2p (rx_clk_out[3])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_4 (
        .pad (rx_data_4),
        .c2p (rx_data_pad[3])
    );

    sg13g2_IOPadIn u_pad_line_clk_5 (
        .pad (line_clk_5),
        .p2c (line_clk_in[4])
    );

    sg13g2_IOPadIn u_pad_line_data_5 (
        .pad (line_data_5),
        .p2c (line_data_in[4])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_5 (
        .pad (rx_clk_5),
        .c2p (rx_clk_out[4])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_5 (
        .pad (rx_data_5),
        .c2p (rx_data_pad[4])
    );

    // ------------------------------------------------------------------------
    // East pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_line_clk_6 (
        .pad (line_clk_6),
        .p2c (line_clk_in[5])
    );

    sg13g2_IOPadIn u_pad_line_data_6 (
        .pad (line_data_6),
        .p2c (line_data_in[5])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_6 (
        .pad (rx_clk_6),
        .c2p (rx_clk_out[5])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_6 (
        .pad (rx_data_6),
        .c2p (rx_data_pad[5])
    );

    sg13g2_IOPadIn u_pad_line_clk_7 (
        .pad (line_clk_7),
        .p2c (line_clk_in[6])
    );

    sg13g2_IOPadIn u_pad_line_data_7 (
        .pad (line_data_7),
        .p2c (line_data_in[6])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_7 (
        .pad (rx_clk_7),
        .c2p (rx_clk_out[6])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_7 (
        .pad (rx_data_7),
        .c2p (rx_data_pad[6])
    );

    sg13g2_IOPadIn u_pad_line_clk_8 (
        .pad (line_clk_8),
        .p2c (line_clk_in[7])
    );

    sg13g2_IOPadIn u_pad_line_data_8 (
        .pad (line_data_8),
        .p2c (line_data_in[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e ();

    sg13g2_IOPadOut16mA u_pad_rx_clk_8 (
        .pad (rx_clk_8),
        .c2p (rx_clk_out[7])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_8 (
        .pad (rx_data_8),
        .c2p (rx_data_pad[7])
    );

    sg13g2_IOPadIn u_pad_line_clk_9 (
        .pad (line_clk_9),
        .p2c (line_clk_in[8])
    );

    sg13g2_IOPadIn u_pad_line_data_9 (
        .pad (line_data_9),
        .p2c (line_data_in[8])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_9 (
        .pad (rx_clk_9),
        .c2p (rx_clk_out[8])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_9 (
        .pad (rx_data_9),
        .c2p (rx_data_pad[8])
    );

    sg13g2_IOPadIn u_pad_line_clk_10 (
        .pad (line_clk_10),
        .p2c (line_clk_in[9])
    );

    sg13g2_IOPadIn u_pad_line_data_10 (
        .pad (line_data_10),
        .p2c (line_data_in[9])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_10 (
        .pad (rx_clk_10),
        .c2p (rx_clk_out[9])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_10 (
        .pad (rx_data_10),
        .c2p (rx_data_pad[9])
    );

    // ------------------------------------------------------------------------
    // North pads
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_line_clk_11 (
        .pad (line_clk_11),
        .p2c (line_clk_in[10])
    );

    sg13g2_IOPadIn u_pad_line_data_11 (
        .pad (line_data_11),
        .p2c (line_data_in[10])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_11 (
        .pad (rx_clk_11),
        .c2p (rx_clk_out[10])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_11 (
        .pad (rx_data_11),
        .c2p (rx_data_pad[10])
    );

    sg13g2_IOPadIn u_pad_drop_clk (
        .pad (drop_clk),
        .p2c (drop_clk_in)
    );

    sg13g2_IOPadIn u_pad_drop_data_7 (
        .pad (drop_data[7]),
        .p2c (drop_data_in[7])
    );

    sg13g2_IOPadIn u_pad_drop_data_6 (
        .pad (drop_data[6]),
        .p2c (drop_data_in[6])
    );

    sg13g2_IOPadIn u_pad_drop_data_5 (
        .pad (drop_data[5]),
        .p2c (drop_data_in[5])
    );

    sg13g2_IOPadIn u_pad_drop_data_4 (
        .pad (drop_data[4]),
        .p2c (drop_data_in[4])
    );

    sg13g2_IOPadIn u_pad_drop_data_3 (
        .pad (drop_data[3]),
        .p2c (drop_data_in[3])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_n ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_n ();

    sg13g2_IOPadIn u_pad_drop_data_2 (
        .pad (drop_data[2]),
        .p2c (drop_data_in[2])
    );

    sg13g2_IOPadIn u_pad_drop_data_1 (
        .pad (drop_data[1]),
        .p2c (drop_data_in[1])
    );

    sg13g2_IOPadIn u_pad_drop_data_0 (
        .pad (drop_data[0]),
        .p2c (drop_data_in[0])
    );

    sg13g2_IOPadIn u_pad_drop_par (
        .pad (drop_par),
        .p2c (drop_par_in)
    );

    sg13g2_IOPadIn u_pad_drop_pl (
        .pad (drop_pl),
        .p2c (drop_pl_in)
    );

    sg13g2_IOPadIn u_pad_drop_c1j1 (
        .pad (drop_c1j1),
        .p2c (drop_c1j1_in)
    );

    sg13g2_IOPadIn u_pad_line_clk_12 (
        .pad (line_clk_12),
        .p2c (line_clk_in[11])
    );

    sg13g2_IOPadIn u_pad_line_data_12 (
        .pad (line_data_12),
        .p2c (line_data_in[11])
    );

    sg13g2_IOPadOut16mA u_pad_rx_clk_12 (
        .pad (rx_clk_12),
        .c2p (rx_clk_out[11])
    );

    sg13g2_IOPadOut16mA u_pad_rx_data_12 (
        .pad (rx_data_12),
        .c2p (rx_data_pad[11])
    );

    // ------------------------------------------------------------------------
    // South pads
    // ------------------------------------------------------------------------

    // add_clk leaves from the clock branch that launches the add outputs
    sg13g2_IOPadOut16mA u_pad_add_clk (
        .pad (add_clk),
        .c2p (drop_clk_g)
    );

    sg13g2_IOPadOut16mA u_pad_add_data_7 (
        .pad (add_data[7]),
        .c2p (add_data_out[7])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_6 (
        .pad (add_data[6]),
        .c2p (add_data_out[6])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_5 (
        .pad (add_data[5]),
        .c2p (add_data_out[5])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_4 (
        .pad (add_data[4]),
        .c2p (add_data_out[4])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_3 (
        .pad (add_data[3]),
        .c2p (add_data_out[3])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_2 (
        .pad (add_data[2]),
        .c2p (add_data_out[2])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_1 (
        .pad (add_data[1]),
        .c2p (add_data_out[1])
    );

    sg13g2_IOPadOut16mA u_pad_add_data_0 (
        .pad (add_data[0]),
        .c2p (add_data_out[0])
    );

    sg13g2_IOPadOut16mA u_pad_add_par (
        .pad (add_par),
        .c2p (add_par_out)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_s ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_s ();

    sg13g2_IOPadOut16mA u_pad_add_c1j1 (
        .pad (add_c1j1),
        .c2p (add_c1j1_out)
    );

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_in)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_in)
    );

    sg13g2_IOPadIn u_pad_spi_csn (
        .pad (spi_csn),
        .p2c (spi_csn_in)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_in)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_out)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_in)
    );

    sg13g2_IOPadOut16mA u_pad_irq_n (
        .pad (irq_n),
        .c2p (irq_n_out)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_in)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_in)
    );

    // ------------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------------

    wire        spi_clk_g;
    wire        core_rst_n_s;
    wire        bus_rst_n_s;
    wire        spi_rst_n_s;
    wire [11:0] chan_core_rst_n;
    wire [11:0] chan_line_rst_n;
    wire        bus_reset_req_core;
    wire        drop_clk_lost;
    wire        bus_reset;
    wire [11:0] chan_core_reset;
    wire [11:0] chan_line_reset;

    hb_clock_reset u_clock_reset (
        .core_clk           (core_clk_in),
        .drop_clk           (drop_clk_in),
        .spi_sclk           (spi_sclk_in),
        .rst_n              (rst_n_in),
        .test_mode          (test_mode_in),
        .bus_reset          (bus_reset),
        .chan_core_reset    (chan_core_reset),
        .chan_line_reset    (chan_line_reset),
        .drop_clk_g         (drop_clk_g),
        .spi_clk_g          (spi_clk_g),
        .core_rst_n_s       (core_rst_n_s),
        .bus_rst_n_s        (bus_rst_n_s),
        .spi_rst_n_s        (spi_rst_n_s),
        .chan_core_rst_n    (chan_core_rst_n),
        .chan_line_rst_n    (chan_line_rst_n),
        .bus_reset_req_core (bus_reset_req_core),
        .drop_clk_lost      (drop_clk_lost)
    );

    // ------------------------------------------------------------------------
    // Registers and maintenance memory
    // ------------------------------------------------------------------------

    wire         spi_req_toggle;
    wire         spi_req_read;
    wire         spi_req_done;
    wire [14:0]  spi_req_addr;
    wire [31:0]  spi_req_wdata;
    wire         spi_ack_toggle;
    wire [31:0]  spi_rd_data;
    wire         mem_req;
    wire [1:0]   mem_op;
    wire [8:0]   mem_addr;
    wire [31:0]  mem_wdata;
    wire         mem_done;
    wire [31:0]  mem_rdata;
    wire [11:0]  e3_mode;
    wire [11:0]  rdi;
    wire [11:0]  rx_ais_enable;
    wire         frame_sync;
    wire [3:0]   frame_count;
    wire [95:0]  tx_j1_byte;
    wire [95:0]  tx_g1_byte;
    wire [119:0] rx_pointer;
    wire         rpt_event_valid;
    wire [3:0]   rpt_event_chan;
    wire [4:0]   rpt_event_bits;
    wire [11:0]  rx_recentre;
    wire [11:0]  rx_underflow;
    wire [11:0]  tx_recentre;
    wire [11:0]  capture_overflow;
    wire [11:0]  capture_underflow;
    wire [11:0]  desync_underflow;
    wire [11:0]  ais;
    wire [11:0]  lop;
    wire [119:0] tx_pointer;
    wire         parity_error;

    hb_spi u_spi (
        .spi_clk    (spi_clk_g),
        .spi_rst_n  (spi_rst_n_s),
        .rst_n      (rst_n_in),
        .test_mode  (test_mode_in),
        .spi_csn    (spi_csn_in),
        .spi_mosi   (spi_mosi_in),
        .spi_miso   (spi_miso_out),
        .req_toggle (spi_req_toggle),
        .req_read   (spi_req_read),
        .req_done   (spi_req_done),
        .req_addr   (spi_req_addr),
        .req_wdata  (spi_req_wdata),
        .ack_toggle (spi_ack_toggle),
        .rd_data    (spi_rd_data)
    );

    hb_regs u_regs (
        .core_clk           (core_clk_in),
        .core_rst_n         (core_rst_n_s),
        .bus_clk            (drop_clk_g),
        .bus_rst_n          (bus_rst_n_s),
        .spi_req_toggle     (spi_req_toggle),
        .spi_req_read       (spi_req_read),
        .spi_req_done       (spi_req_done),
        .spi_req_addr       (spi_req_addr),
        .spi_req_wdata      (spi_req_wdata),
        .spi_ack_toggle     (spi_ack_toggle),
        .spi_rd_data        (spi_rd_data),
        .mem_req            (mem_req),
        .mem_op             (mem_op),
        .mem_addr           (mem_addr),
        .mem_wdata          (mem_wdata),
        .mem_done           (mem_done),
        .mem_rdata          (mem_rdata),
        .bus_reset          (bus_reset),
        .e3_mode            (e3_mode),
        .chan_core_reset    (chan_core_reset),
        .chan_line_reset    (chan_line_reset),
        .rdi                (rdi),
        .rx_ais_enable      (rx_ais_enable),
        .irq_n              (irq_n_out),
        .drop_clk_lost      (drop_clk_lost),
        .bus_reset_req_core (bus_reset_req_core),
        .frame_sync         (frame_sync),
        .ais                (ais),
        .lop                (lop),
        .rx_pointer         (rx_pointer),
        .rpt_event_valid    (rpt_event_valid),
        .rpt_event_chan     (rpt_event_chan),
        .rpt_event_bits     (rpt_event_bits),
        .rx_recentre        (rx_recentre),
        .rx_underflow       (rx_underflow),
        .capture_overflow   (capture_overflow),
        .capture_underflow  (capture_underflow),
        .desync_underflow   (desync_underflow),
        .tx_pointer         (tx_pointer),
        .tx_recentre        (tx_recentre),
        .parity_error       (parity_error),
        .scan_en            (scan_en_in)
    );

    wire         rpt_toggle;
    wire [3:0]   rpt_chan;
    wire [1:0]   rpt_j1_count;
    wire [7:0]   rpt_j1;
    wire [7:0]   rpt_j1_prev;
    wire         rpt_restart;
    wire [4:0]   rpt_b3_errors;
    wire         rpt_inc;
    wire         rpt_dec;
    wire         rpt_ndf;
    wire         rpt_ais_entered;
    wire         rpt_lop_entered;
    wire [9:0]   rpt_pointer;
    wire         rpt_ack_toggle;

    hb_maint u_maint (
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .mem_req         (mem_req),
        .mem_op          (mem_op),
        .mem_addr        (mem_addr),
        .mem_wdata       (mem_wdata),
        .mem_done        (mem_done),
        .mem_rdata       (mem_rdata),
        .rpt_toggle      (rpt_toggle),
        .rpt_chan        (rpt_chan),
        .rpt_j1_count    (rpt_j1_count),
        .rpt_j1          (rpt_j1),
        .rpt_j1_prev     (rpt_j1_prev),
        .rpt_restart     (rpt_restart),
        .rpt_b3_errors   (rpt_b3_errors),
        .rpt_inc         (rpt_inc),
        .rpt_dec         (rpt_dec),
        .rpt_ndf         (rpt_ndf),
        .rpt_ais_entered (rpt_ais_entered),
        .rpt_lop_entered (rpt_lop_entered),
        .rpt_pointer     (rpt_pointer),
        .rpt_ack_toggle  (rpt_ack_toggle),
        .frame_sync      (frame_sync),
        .frame_count     (frame_count),
        .rdi             (rdi),
        .tx_j1_byte      (tx_j1_byte),
        .tx_g1_byte      (tx_g1_byte),
        .rx_pointer      (rx_pointer),
        .rpt_event_valid (rpt_event_valid),
        .rpt_event_chan  (rpt_event_chan),
        .rpt_event_bits  (rpt_event_bits),
        .scan_en         (scan_en_in)
    );

    hb_frame_8k u_frame_8k (
        .clk         (core_clk_in),
        .rst_n       (core_rst_n_s),
        .frame_sync  (frame_sync),
        .frame_count (frame_count)
    );

    // ------------------------------------------------------------------------
    // Drop direction
    // ------------------------------------------------------------------------

    wire         slot_valid;
    wire [3:0]   slot_chan;
    wire [3:0]   slot_row;
    wire [6:0]   slot_col;
    wire [7:0]   slot_byte;
    wire         frame_mark;
    wire         wr_valid;
    wire [3:0]   wr_chan;
    wire [7:0]   wr_byte;
    wire         wr_j1;
    wire [11:0]  rx_valid;
    wire [95:0]  rx_byte;
    wire [11:0]  rx_j1;
    wire [11:0]  rx_pop;
    wire [83:0]  rx_fill;

    hb_drop_frame u_drop_frame (
        .drop_clk     (drop_clk_g),
        .bus_rst_n    (bus_rst_n_s),
        .drop_data    (drop_data_in),
        .drop_pl      (drop_pl_in),
        .drop_c1j1    (drop_c1j1_in),
        .drop_par     (drop_par_in),
        .slot_valid   (slot_valid),
        .slot_chan    (slot_chan),
        .slot_row     (slot_row),
        .slot_col     (slot_col),
        .slot_byte    (slot_byte),
        .frame_mark   (frame_mark),
        .parity_error (parity_error)
    );

    // CHAN_STATUS shows the pointer of the last report, so pointer_value
    // is left open.
    hb_ptr_interp u_ptr_interp (
        .drop_clk        (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .slot_valid      (slot_valid),
        .slot_chan       (slot_chan),
        .slot_row        (slot_row),
        .slot_col        (slot_col),
        .slot_byte       (slot_byte),
        .wr_valid        (wr_valid),
        .wr_chan         (wr_chan),
        .wr_byte         (wr_byte),
        .wr_j1           (wr_j1),
        .ais             (ais),
        .lop             (lop),
        .pointer_value   (),
        .rpt_toggle      (rpt_toggle),
        .rpt_chan        (rpt_chan),
        .rpt_j1_count    (rpt_j1_count),
        .rpt_j1          (rpt_j1),
        .rpt_j1_prev     (rpt_j1_prev),
        .rpt_restart     (rpt_restart),
        .rpt_b3_errors   (rpt_b3_errors),
        .rpt_inc         (rpt_inc),
        .rpt_dec         (rpt_dec),
        .rpt_ndf         (rpt_ndf),
        .rpt_ais_entered (rpt_ais_entered),
        .rpt_lop_entered (rpt_lop_entered),
        .rpt_pointer     (rpt_pointer),
        .rpt_ack_toggle  (rpt_ack_toggle),
        .scan_en         (scan_en_in)
    );

    hb_rx_store #(
        .CH_A (10),
        .CH_B (0),
        .CH_C (1)
    ) u_rx_store_w1 (
        .drop_clk        (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .wr_valid        (wr_valid),
        .wr_chan         (wr_chan),
        .wr_byte         (wr_byte),
        .wr_j1           (wr_j1),
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[1], chan_core_reset[0], chan_core_reset[10]}),
        .bus_reset_req   (bus_reset_req_core),
        .e3_mode         ({e3_mode[1], e3_mode[0], e3_mode[10]}),
        .ones_enable     ({rx_ais_enable[1], rx_ais_enable[0], rx_ais_enable[10]}),
        .alarm           ({rdi[1], rdi[0], rdi[10]}),
        .rx_valid        ({rx_valid[1], rx_valid[0], rx_valid[10]}),
        .rx_byte         ({rx_byte[15:8], rx_byte[7:0], rx_byte[87:80]}),
        .rx_j1           ({rx_j1[1], rx_j1[0], rx_j1[10]}),
        .rx_pop          ({rx_pop[1], rx_pop[0], rx_pop[10]}),
        .rx_fill         ({rx_fill[13:7], rx_fill[6:0], rx_fill[76:70]}),
        .recentre        ({rx_recentre[1], rx_recentre[0], rx_recentre[10]}),
        .underflow       ({rx_underflow[1], rx_underflow[0], rx_underflow[10]}),
        .scan_en         (scan_en_in)
    );

    hb_rx_store #(
        .CH_A (2),
        .CH_B (3),
        .CH_C (4)
    ) u_rx_store_w2 (
        .drop_clk        (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .wr_valid        (wr_valid),
        .wr_chan         (wr_chan),
        .wr_byte         (wr_byte),
        .wr_j1           (wr_j1),
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[4], chan_core_reset[3], chan_core_reset[2]}),
        .bus_reset_req   (bus_reset_req_core),
        .e3_mode         ({e3_mode[4], e3_mode[3], e3_mode[2]}),
        .ones_enable     ({rx_ais_enable[4], rx_ais_enable[3], rx_ais_enable[2]}),
        .alarm           ({rdi[4], rdi[3], rdi[2]}),
        .rx_valid        ({rx_valid[4], rx_valid[3], rx_valid[2]}),
        .rx_byte         ({rx_byte[39:32], rx_byte[31:24], rx_byte[23:16]}),
        .rx_j1           ({rx_j1[4], rx_j1[3], rx_j1[2]}),
        .rx_pop          ({rx_pop[4], rx_pop[3], rx_pop[2]}),
        .rx_fill         ({rx_fill[34:28], rx_fill[27:21], rx_fill[20:14]}),
        .recentre        ({rx_recentre[4], rx_recentre[3], rx_recentre[2]}),
        .underflow       ({rx_underflow[4], rx_underflow[3], rx_underflow[2]}),
        .scan_en         (scan_en_in)
    );

    hb_rx_store #(
        .CH_A (11),
        .CH_B (5),
        .CH_C (6)
    ) u_rx_store_e1 (
        .drop_clk        (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .wr_valid        (wr_valid),
        .wr_chan         (wr_chan),
        .wr_byte         (wr_byte),
        .wr_j1           (wr_j1),
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[6], chan_core_reset[5], chan_core_reset[11]}),
        .bus_reset_req   (bus_reset_req_core),
        .e3_mode         ({e3_mode[6], e3_mode[5], e3_mode[11]}),
        .ones_enable     ({rx_ais_enable[6], rx_ais_enable[5], rx_ais_enable[11]}),
        .alarm           ({rdi[6], rdi[5], rdi[11]}),
        .rx_valid        ({rx_valid[6], rx_valid[5], rx_valid[11]}),
        .rx_byte         ({rx_byte[55:48], rx_byte[47:40], rx_byte[95:88]}),
        .rx_j1           ({rx_j1[6], rx_j1[5], rx_j1[11]}),
        .rx_pop          ({rx_pop[6], rx_pop[5], rx_pop[11]}),
        .rx_fill         ({rx_fill[48:42], rx_fill[41:35], rx_fill[83:77]}),
        .recentre        ({rx_recentre[6], rx_recentre[5], rx_recentre[11]}),
        .underflow       ({rx_underflow[6], rx_underflow[5], rx_underflow[11]}),
        .scan_en         (scan_en_in)
    );

    hb_rx_store #(
        .CH_A (7),
        .CH_B (8),
        .CH_C (9)
    ) u_rx_store_e2 (
        .drop_clk        (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .wr_valid        (wr_valid),
        .wr_chan         (wr_chan),
        .wr_byte         (wr_byte),
        .wr_j1           (wr_j1),
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[9], chan_core_reset[8], chan_core_reset[7]}),
        .bus_reset_req   (bus_reset_req_core),
        .e3_mode         ({e3_mode[9], e3_mode[8], e3_mode[7]}),
        .ones_enable     ({rx_ais_enable[9], rx_ais_enable[8], rx_ais_enable[7]}),
        .alarm           ({rdi[9], rdi[8], rdi[7]}),
        .rx_valid        ({rx_valid[9], rx_valid[8], rx_valid[7]}),
        .rx_byte         ({rx_byte[79:72], rx_byte[71:64], rx_byte[63:56]}),
        .rx_j1           ({rx_j1[9], rx_j1[8], rx_j1[7]}),
        .rx_pop          ({rx_pop[9], rx_pop[8], rx_pop[7]}),
        .rx_fill         ({rx_fill[69:63], rx_fill[62:56], rx_fill[55:49]}),
        .recentre        ({rx_recentre[9], rx_recentre[8], rx_recentre[7]}),
        .underflow       ({rx_underflow[9], rx_underflow[8], rx_underflow[7]}),
        .scan_en         (scan_en_in)
    );

    // ------------------------------------------------------------------------
    // Add direction
    // ------------------------------------------------------------------------

    wire [11:0]  tx_valid;
    wire [95:0]  tx_byte;
    wire [11:0]  tx_j1;
    wire [11:0]  tx_take;
    wire [11:0]  tx_ready;
    wire         store_rd_en;
    wire [3:0]   store_rd_chan;
    wire [31:0]  store_rd_byte;
    wire [3:0]   store_rd_j1;
    wire [83:0]  tx_fill;
    wire [11:0]  tx_active;
    wire [7:0]   add_byte;
    wire         add_mark;

    hb_tx_store #(
        .CH_A (10),
        .CH_B (0),
        .CH_C (1)
    ) u_tx_store_w1 (
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[1], chan_core_reset[0], chan_core_reset[10]}),
        .bus_reset_req   (bus_reset_req_core),
        .tx_valid        ({tx_valid[1], tx_valid[0], tx_valid[10]}),
        .tx_byte         ({tx_byte[15:8], tx_byte[7:0], tx_byte[87:80]}),
        .tx_j1           ({tx_j1[1], tx_j1[0], tx_j1[10]}),
        .tx_take         ({tx_take[1], tx_take[0], tx_take[10]}),
        .tx_ready        ({tx_ready[1], tx_ready[0], tx_ready[10]}),
        .bus_clk         (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .rd_en           (store_rd_en),
        .rd_chan         (store_rd_chan),
        .rd_byte         (store_rd_byte[7:0]),
        .rd_j1           (store_rd_j1[0]),
        .fill            ({tx_fill[13:7], tx_fill[6:0], tx_fill[76:70]}),
        .active          ({tx_active[1], tx_active[0], tx_active[10]}),
        .recentre        ({tx_recentre[1], tx_recentre[0], tx_recentre[10]}),
        .scan_en         (scan_en_in)
    );

    hb_tx_store #(
        .CH_A (2),
        .CH_B (3),
        .CH_C (4)
    ) u_tx_store_w2 (
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[4], chan_core_reset[3], chan_core_reset[2]}),
        .bus_reset_req   (bus_reset_req_core),
        .tx_valid        ({tx_valid[4], tx_valid[3], tx_valid[2]}),
        .tx_byte         ({tx_byte[39:32], tx_byte[31:24], tx_byte[23:16]}),
        .tx_j1           ({tx_j1[4], tx_j1[3], tx_j1[2]}),
        .tx_take         ({tx_take[4], tx_take[3], tx_take[2]}),
        .tx_ready        ({tx_ready[4], tx_ready[3], tx_ready[2]}),
        .bus_clk         (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .rd_en           (store_rd_en),
        .rd_chan         (store_rd_chan),
        .rd_byte         (store_rd_byte[15:8]),
        .rd_j1           (store_rd_j1[1]),
        .fill            ({tx_fill[34:28], tx_fill[27:21], tx_fill[20:14]}),
        .active          ({tx_active[4], tx_active[3], tx_active[2]}),
        .recentre        ({tx_recentre[4], tx_recentre[3], tx_recentre[2]}),
        .scan_en         (scan_en_in)
    );

    hb_tx_store #(
        .CH_A (11),
        .CH_B (5),
        .CH_C (6)
    ) u_tx_store_e1 (
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[6], chan_core_reset[5], chan_core_reset[11]}),
        .bus_reset_req   (bus_reset_req_core),
        .tx_valid        ({tx_valid[6], tx_valid[5], tx_valid[11]}),
        .tx_byte         ({tx_byte[55:48], tx_byte[47:40], tx_byte[95:88]}),
        .tx_j1           ({tx_j1[6], tx_j1[5], tx_j1[11]}),
        .tx_take         ({tx_take[6], tx_take[5], tx_take[11]}),
        .tx_ready        ({tx_ready[6], tx_ready[5], tx_ready[11]}),
        .bus_clk         (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .rd_en           (store_rd_en),
        .rd_chan         (store_rd_chan),
        .rd_byte         (store_rd_byte[23:16]),
        .rd_j1           (store_rd_j1[2]),
        .fill            ({tx_fill[48:42], tx_fill[41:35], tx_fill[83:77]}),
        .active          ({tx_active[6], tx_active[5], tx_active[11]}),
        .recentre        ({tx_recentre[6], tx_recentre[5], tx_recentre[11]}),
        .scan_en         (scan_en_in)
    );

    hb_tx_store #(
        .CH_A (7),
        .CH_B (8),
        .CH_C (9)
    ) u_tx_store_e2 (
        .core_clk        (core_clk_in),
        .core_rst_n      (core_rst_n_s),
        .chan_reset_core ({chan_core_reset[9], chan_core_reset[8], chan_core_reset[7]}),
        .bus_reset_req   (bus_reset_req_core),
        .tx_valid        ({tx_valid[9], tx_valid[8], tx_valid[7]}),
        .tx_byte         ({tx_byte[79:72], tx_byte[71:64], tx_byte[63:56]}),
        .tx_j1           ({tx_j1[9], tx_j1[8], tx_j1[7]}),
        .tx_take         ({tx_take[9], tx_take[8], tx_take[7]}),
        .tx_ready        ({tx_ready[9], tx_ready[8], tx_ready[7]}),
        .bus_clk         (drop_clk_g),
        .bus_rst_n       (bus_rst_n_s),
        .rd_en           (store_rd_en),
        .rd_chan         (store_rd_chan),
        .rd_byte         (store_rd_byte[31:24]),
        .rd_j1           (store_rd_j1[3]),
        .fill            ({tx_fill[69:63], tx_fill[62:56], tx_fill[55:49]}),
        .active          ({tx_active[9], tx_active[8], tx_active[7]}),
        .recentre        ({tx_recentre[9], tx_recentre[8], tx_recentre[7]}),
        .scan_en         (scan_en_in)
    );

    // Re-centre events reach the registers from the stores directly, so the
    // generator's toggles are left open.
    hb_ptr_gen u_ptr_gen (
        .clk                (drop_clk_g),
        .rst_n              (bus_rst_n_s),
        .frame_mark         (frame_mark),
        .rd_en              (store_rd_en),
        .rd_chan            (store_rd_chan),
        .store_rd_byte      (store_rd_byte),
        .store_rd_j1        (store_rd_j1),
        .tx_fill            (tx_fill),
        .tx_active          (tx_active),
        .add_byte           (add_byte),
        .add_mark           (add_mark),
        .tx_pointer         (tx_pointer),
        .scan_en            (scan_en_in)
    );

    hb_add_frame u_add_frame (
        .clk      (drop_clk_g),
        .rst_n    (bus_rst_n_s),
        .add_byte (add_byte),
        .add_mark (add_mark),
        .add_data (add_data_out),
        .add_par  (add_par_out),
        .add_c1j1 (add_c1j1_out)
    );

    // ------------------------------------------------------------------------
    // Channel slices
    // ------------------------------------------------------------------------

    wire [11:0] chan_scan_in;
    wire [11:0] chan_scan_out;

    hb_chan u_chan_1 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[0]),
        .line_clk          (line_clk_in[0]),
        .line_rst_n        (chan_line_rst_n[0]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[0]),
        .scan_out          (chan_scan_out[0]),
        .line_data         (line_data_in[0]),
        .rx_clk            (rx_clk_out[0]),
        .rx_data           (rx_data_out[0]),
        .e3_mode           (e3_mode[0]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[7:0]),
        .tx_g1_byte        (tx_g1_byte[7:0]),
        .tx_valid          (tx_valid[0]),
        .tx_byte           (tx_byte[7:0]),
        .tx_j1             (tx_j1[0]),
        .tx_take           (tx_take[0]),
        .tx_ready          (tx_ready[0]),
        .rx_valid          (rx_valid[0]),
        .rx_byte           (rx_byte[7:0]),
        .rx_j1             (rx_j1[0]),
        .rx_pop            (rx_pop[0]),
        .rx_fill           (rx_fill[6:0]),
        .capture_overflow  (capture_overflow[0]),
        .capture_underflow (capture_underflow[0]),
        .desync_underflow  (desync_underflow[0])
    );

    hb_chan u_chan_2 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[1]),
        .line_clk          (line_clk_in[1]),
        .line_rst_n        (chan_line_rst_n[1]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[1]),
        .scan_out          (chan_scan_out[1]),
        .line_data         (line_data_in[1]),
        .rx_clk            (rx_clk_out[1]),
        .rx_data           (rx_data_out[1]),
        .e3_mode           (e3_mode[1]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[15:8]),
        .tx_g1_byte        (tx_g1_byte[15:8]),
        .tx_valid          (tx_valid[1]),
        .tx_byte           (tx_byte[15:8]),
        .tx_j1             (tx_j1[1]),
        .tx_take           (tx_take[1]),
        .tx_ready          (tx_ready[1]),
        .rx_valid          (rx_valid[1]),
        .rx_byte           (rx_byte[15:8]),
        .rx_j1             (rx_j1[1]),
        .rx_pop            (rx_pop[1]),
        .rx_fill           (rx_fill[13:7]),
        .capture_overflow  (capture_overflow[1]),
        .capture_underflow (capture_underflow[1]),
        .desync_underflow  (desync_underflow[1])
    );

    hb_chan u_chan_3 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[2]),
        .line_clk          (line_clk_in[2]),
        .line_rst_n        (chan_line_rst_n[2]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[2]),
        .scan_out          (chan_scan_out[2]),
        .line_data         (line_data_in[2]),
        .rx_clk            (rx_clk_out[2]),
        .rx_data           (rx_data_out[2]),
        .e3_mode           (e3_mode[2]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[23:16]),
        .tx_g1_byte        (tx_g1_byte[23:16]),
        .tx_valid          (tx_valid[2]),
        .tx_byte           (tx_byte[23:16]),
        .tx_j1             (tx_j1[2]),
        .tx_take           (tx_take[2]),
        .tx_ready          (tx_ready[2]),
        .rx_valid          (rx_valid[2]),
        .rx_byte           (rx_byte[23:16]),
        .rx_j1             (rx_j1[2]),
        .rx_pop            (rx_pop[2]),
        .rx_fill           (rx_fill[20:14]),
        .capture_overflow  (capture_overflow[2]),
        .capture_underflow (capture_underflow[2]),
        .desync_underflow  (desync_underflow[2])
    );

    hb_chan u_chan_4 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[3]),
        .line_clk          (line_clk_in[3]),
        .line_rst_n        (chan_line_rst_n[3]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[3]),
        .scan_out          (chan_scan_out[3]),
        .line_data         (line_data_in[3]),
        .rx_clk            (rx_clk_out[3]),
        .rx_data           (rx_data_out[3]),
        .e3_mode           (e3_mode[3]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[31:24]),
        .tx_g1_byte        (tx_g1_byte[31:24]),
        .tx_valid          (tx_valid[3]),
        .tx_byte           (tx_byte[31:24]),
        .tx_j1             (tx_j1[3]),
        .tx_take           (tx_take[3]),
        .tx_ready          (tx_ready[3]),
        .rx_valid          (rx_valid[3]),
        .rx_byte           (rx_byte[31:24]),
        .rx_j1             (rx_j1[3]),
        .rx_pop            (rx_pop[3]),
        .rx_fill           (rx_fill[27:21]),
        .capture_overflow  (capture_overflow[3]),
        .capture_underflow (capture_underflow[3]),
        .desync_underflow  (desync_underflow[3])
    );

    hb_chan u_chan_5 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[4]),
        .line_clk          (line_clk_in[4]),
        .line_rst_n        (chan_line_rst_n[4]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[4]),
        .scan_out          (chan_scan_out[4]),
        .line_data         (line_data_in[4]),
        .rx_clk            (rx_clk_out[4]),
        .rx_data           (rx_data_out[4]),
        .e3_mode           (e3_mode[4]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[39:32]),
        .tx_g1_byte        (tx_g1_byte[39:32]),
        .tx_valid          (tx_valid[4]),
        .tx_byte           (tx_byte[39:32]),
        .tx_j1             (tx_j1[4]),
        .tx_take           (tx_take[4]),
        .tx_ready          (tx_ready[4]),
        .rx_valid          (rx_valid[4]),
        .rx_byte           (rx_byte[39:32]),
        .rx_j1             (rx_j1[4]),
        .rx_pop            (rx_pop[4]),
        .rx_fill           (rx_fill[34:28]),
        .capture_overflow  (capture_overflow[4]),
        .capture_underflow (capture_underflow[4]),
        .desync_underflow  (desync_underflow[4])
    );

    hb_chan u_chan_6 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[5]),
        .line_clk          (line_clk_in[5]),
        .line_rst_n        (chan_line_rst_n[5]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[5]),
        .scan_out          (chan_scan_out[5]),
        .line_data         (line_data_in[5]),
        .rx_clk            (rx_clk_out[5]),
        .rx_data           (rx_data_out[5]),
        .e3_mode           (e3_mode[5]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[47:40]),
        .tx_g1_byte        (tx_g1_byte[47:40]),
        .tx_valid          (tx_valid[5]),
        .tx_byte           (tx_byte[47:40]),
        .tx_j1             (tx_j1[5]),
        .tx_take           (tx_take[5]),
        .tx_ready          (tx_ready[5]),
        .rx_valid          (rx_valid[5]),
        .rx_byte           (rx_byte[47:40]),
        .rx_j1             (rx_j1[5]),
        .rx_pop            (rx_pop[5]),
        .rx_fill           (rx_fill[41:35]),
        .capture_overflow  (capture_overflow[5]),
        .capture_underflow (capture_underflow[5]),
        .desync_underflow  (desync_underflow[5])
    );

    hb_chan u_chan_7 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[6]),
        .line_clk          (line_clk_in[6]),
        .line_rst_n        (chan_line_rst_n[6]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[6]),
        .scan_out          (chan_scan_out[6]),
        .line_data         (line_data_in[6]),
        .rx_clk            (rx_clk_out[6]),
        .rx_data           (rx_data_out[6]),
        .e3_mode           (e3_mode[6]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[55:48]),
        .tx_g1_byte        (tx_g1_byte[55:48]),
        .tx_valid          (tx_valid[6]),
        .tx_byte           (tx_byte[55:48]),
        .tx_j1             (tx_j1[6]),
        .tx_take           (tx_take[6]),
        .tx_ready          (tx_ready[6]),
        .rx_valid          (rx_valid[6]),
        .rx_byte           (rx_byte[55:48]),
        .rx_j1             (rx_j1[6]),
        .rx_pop            (rx_pop[6]),
        .rx_fill           (rx_fill[48:42]),
        .capture_overflow  (capture_overflow[6]),
        .capture_underflow (capture_underflow[6]),
        .desync_underflow  (desync_underflow[6])
    );

    hb_chan u_chan_8 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[7]),
        .line_clk          (line_clk_in[7]),
        .line_rst_n        (chan_line_rst_n[7]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[7]),
        .scan_out          (chan_scan_out[7]),
        .line_data         (line_data_in[7]),
        .rx_clk            (rx_clk_out[7]),
        .rx_data           (rx_data_out[7]),
        .e3_mode           (e3_mode[7]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[63:56]),
        .tx_g1_byte        (tx_g1_byte[63:56]),
        .tx_valid          (tx_valid[7]),
        .tx_byte           (tx_byte[63:56]),
        .tx_j1             (tx_j1[7]),
        .tx_take           (tx_take[7]),
        .tx_ready          (tx_ready[7]),
        .rx_valid          (rx_valid[7]),
        .rx_byte           (rx_byte[63:56]),
        .rx_j1             (rx_j1[7]),
        .rx_pop            (rx_pop[7]),
        .rx_fill           (rx_fill[55:49]),
        .capture_overflow  (capture_overflow[7]),
        .capture_underflow (capture_underflow[7]),
        .desync_underflow  (desync_underflow[7])
    );

    hb_chan u_chan_9 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[8]),
        .line_clk          (line_clk_in[8]),
        .line_rst_n        (chan_line_rst_n[8]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[8]),
        .scan_out          (chan_scan_out[8]),
        .line_data         (line_data_in[8]),
        .rx_clk            (rx_clk_out[8]),
        .rx_data           (rx_data_out[8]),
        .e3_mode           (e3_mode[8]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[71:64]),
        .tx_g1_byte        (tx_g1_byte[71:64]),
        .tx_valid          (tx_valid[8]),
        .tx_byte           (tx_byte[71:64]),
        .tx_j1             (tx_j1[8]),
        .tx_take           (tx_take[8]),
        .tx_ready          (tx_ready[8]),
        .rx_valid          (rx_valid[8]),
        .rx_byte           (rx_byte[71:64]),
        .rx_j1             (rx_j1[8]),
        .rx_pop            (rx_pop[8]),
        .rx_fill           (rx_fill[62:56]),
        .capture_overflow  (capture_overflow[8]),
        .capture_underflow (capture_underflow[8]),
        .desync_underflow  (desync_underflow[8])
    );

    hb_chan u_chan_10 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[9]),
        .line_clk          (line_clk_in[9]),
        .line_rst_n        (chan_line_rst_n[9]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[9]),
        .scan_out          (chan_scan_out[9]),
        .line_data         (line_data_in[9]),
        .rx_clk            (rx_clk_out[9]),
        .rx_data           (rx_data_out[9]),
        .e3_mode           (e3_mode[9]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[79:72]),
        .tx_g1_byte        (tx_g1_byte[79:72]),
        .tx_valid          (tx_valid[9]),
        .tx_byte           (tx_byte[79:72]),
        .tx_j1             (tx_j1[9]),
        .tx_take           (tx_take[9]),
        .tx_ready          (tx_ready[9]),
        .rx_valid          (rx_valid[9]),
        .rx_byte           (rx_byte[79:72]),
        .rx_j1             (rx_j1[9]),
        .rx_pop            (rx_pop[9]),
        .rx_fill           (rx_fill[69:63]),
        .capture_overflow  (capture_overflow[9]),
        .capture_underflow (capture_underflow[9]),
        .desync_underflow  (desync_underflow[9])
    );

    hb_chan u_chan_11 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[10]),
        .line_clk          (line_clk_in[10]),
        .line_rst_n        (chan_line_rst_n[10]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[10]),
        .scan_out          (chan_scan_out[10]),
        .line_data         (line_data_in[10]),
        .rx_clk            (rx_clk_out[10]),
        .rx_data           (rx_data_out[10]),
        .e3_mode           (e3_mode[10]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[87:80]),
        .tx_g1_byte        (tx_g1_byte[87:80]),
        .tx_valid          (tx_valid[10]),
        .tx_byte           (tx_byte[87:80]),
        .tx_j1             (tx_j1[10]),
        .tx_take           (tx_take[10]),
        .tx_ready          (tx_ready[10]),
        .rx_valid          (rx_valid[10]),
        .rx_byte           (rx_byte[87:80]),
        .rx_j1             (rx_j1[10]),
        .rx_pop            (rx_pop[10]),
        .rx_fill           (rx_fill[76:70]),
        .capture_overflow  (capture_overflow[10]),
        .capture_underflow (capture_underflow[10]),
        .desync_underflow  (desync_underflow[10])
    );

    hb_chan u_chan_12 (
        .core_clk          (core_clk_in),
        .core_rst_n        (chan_core_rst_n[11]),
        .line_clk          (line_clk_in[11]),
        .line_rst_n        (chan_line_rst_n[11]),
        .test_mode         (test_mode_in),
        .scan_en           (scan_en_in),
        .scan_in           (chan_scan_in[11]),
        .scan_out          (chan_scan_out[11]),
        .line_data         (line_data_in[11]),
        .rx_clk            (rx_clk_out[11]),
        .rx_data           (rx_data_out[11]),
        .e3_mode           (e3_mode[11]),
        .frame_sync        (frame_sync),
        .tx_j1_byte        (tx_j1_byte[95:88]),
        .tx_g1_byte        (tx_g1_byte[95:88]),
        .tx_valid          (tx_valid[11]),
        .tx_byte           (tx_byte[95:88]),
        .tx_j1             (tx_j1[11]),
        .tx_take           (tx_take[11]),
        .tx_ready          (tx_ready[11]),
        .rx_valid          (rx_valid[11]),
        .rx_byte           (rx_byte[95:88]),
        .rx_j1             (rx_j1[11]),
        .rx_pop            (rx_pop[11]),
        .rx_fill           (rx_fill[83:77]),
        .capture_overflow  (capture_overflow[11]),
        .capture_underflow (capture_underflow[11]),
        .desync_underflow  (desync_underflow[11])
    );

    // ------------------------------------------------------------------------
    // Scan chains
    // ------------------------------------------------------------------------

    // Chains 1 to 4 run through slices K and K+8, chains 5 to 8 through
    // slice K alone. Each chain leaves on rx_data_K while test_mode is high.
    wire [7:0] chain_out;

    assign chan_scan_in = {chan_scan_out[3:0], line_data_in[7:0]};
    assign chain_out    = {chan_scan_out[7:4], chan_scan_out[11:8]};

    assign rx_data_pad[7:0]  = test_mode_in ? chain_out : rx_data_out[7:0];
    assign rx_data_pad[11:8] = rx_data_out[11:8];

endmodule
