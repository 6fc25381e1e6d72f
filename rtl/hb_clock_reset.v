// ----------------------------------------------------------------------------
// hb_clock_reset.v
// Clock selection, reset release and drop clock watch
// ----------------------------------------------------------------------------

module hb_clock_reset (
    input  wire        core_clk,
    input  wire        drop_clk,
    input  wire        spi_sclk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        bus_reset,
    input  wire [11:0] chan_core_reset,
    input  wire [11:0] chan_line_reset,
    output wire        drop_clk_g,
    output wire        spi_clk_g,
    output wire        core_rst_n_s,
    output wire        bus_rst_n_s,
    output wire        spi_rst_n_s,
    output wire [11:0] chan_core_rst_n,
    output wire [11:0] chan_line_rst_n,
    output wire        bus_reset_req_core,
    output wire        drop_clk_lost
);

    // ------------------------------------------------------------------------
    // Clock muxes
    // ------------------------------------------------------------------------

    hb_clock_mux u_drop_clk_mux (
        .clk_func    (drop_clk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk         (drop_clk_g)
    );

    hb_clock_mux u_spi_clk_mux (
        .clk_func    (spi_sclk),
        .clk_test    (core_clk),
        .select_test (test_mode),
        .clk         (spi_clk_g)
    );

    // ------------------------------------------------------------------------
    // Domain resets
    // ------------------------------------------------------------------------

    wire core_release;
    wire bus_release;
    wire spi_release;
    wire watch_release;
    wire bus_raw_rst_n;

    // BUS_RESET is a register bit on a scan chain, so it would reset the
    // synchronizer while a chain shifts. Test mode leaves rst_n alone.
    assign bus_raw_rst_n = test_mode ? rst_n : (rst_n & ~bus_reset);

    hb_sync u_core_rst_sync (
        .clk   (core_clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_release)
    );

    hb_sync u_bus_rst_sync (
        .clk   (drop_clk_g),
        .rst_n (bus_raw_rst_n),
        .d     (1'b1),
        .q     (bus_release)
    );

    // The SPI release takes the first two edges of the first transfer,
    // which is harmless because the request register loads at bit 16.
    hb_sync u_spi_rst_sync (
        .clk   (spi_clk_g),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (spi_release)
    );

    // Divider reset ignores BUS_RESET so that a soft reset is not taken
    // for a lost drop clock.
    hb_sync u_watch_rst_sync (
        .clk   (drop_clk_g),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (watch_release)
    );

    wire watch_rst_n;

    assign core_rst_n_s = test_mode ? rst_n : core_release;
    assign bus_rst_n_s  = test_mode ? rst_n : bus_release;
    assign spi_rst_n_s  = test_mode ? rst_n : spi_release;
    assign watch_rst_n  = test_mode ? rst_n : watch_release;

    // ------------------------------------------------------------------------
    // Channel raw resets
    // ------------------------------------------------------------------------

    assign chan_core_rst_n = test_mode ? {12{rst_n}} : ({12{rst_n}} & ~chan_core_reset);
    assign chan_line_rst_n = test_mode ? {12{rst_n}} : ({12{rst_n}} & ~chan_line_reset);

    // ------------------------------------------------------------------------
    // Bus reset seen from the core
    // ------------------------------------------------------------------------

    wire bus_released_core;

    hb_sync u_bus_release_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n_s),
        .d     (bus_rst_n_s),
        .q     (bus_released_core)
    );

    assign bus_reset_req_core = bus_reset | ~bus_released_core;

    // ------------------------------------------------------------------------
    // Drop clock watch
    // ------------------------------------------------------------------------

    reg [2:0] drop_divider;

    always @(posedge drop_clk_g or negedge watch_rst_n) begin
        if (!watch_rst_n) begin
            drop_divider <= 3'd0;
        end else begin
            drop_divider <= drop_divider + 3'd1;
        end
    end

    wire divider_core;
    reg  divider_last;
    reg  [4:0] quiet_count;
    reg  lost_q;
    wire divider_edge;

    hb_sync u_divider_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n_s),
        .d     (drop_divider[2]),
        .q     (divider_core)
    );

    assign divider_edge = divider_core ^ divider_last;

    // count core cycles since the last divider edge
    always @(posedge core_clk or negedge core_rst_n_s) begin
        if (!core_rst_n_s) begin
            divider_last <= 1'b0;
            quiet_count  <= 5'd0;
            lost_q       <= 1'b0;
        end else begin
            divider_last <= divider_core;
            if (divider_edge) begin
                quiet_count <= 5'd0;
            end else if (quiet_count != 5'd31) begin
                quiet_count <= quiet_count + 5'd1;
            end
            lost_q <= ~divider_edge & (quiet_count == 5'd31);
        end
    end

    assign drop_clk_lost = lost_q;

endmodule
