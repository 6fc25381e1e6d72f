// ----------------------------------------------------------------------------
// hb_spi.v
// SPI slave shift logic and request holding register
// ----------------------------------------------------------------------------

module hb_spi (
    input  wire        spi_clk,
    input  wire        spi_rst_n,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        spi_csn,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output reg         req_toggle,
    output reg         req_read,
    output reg         req_done,
    output reg  [14:0] req_addr,
    output reg  [31:0] req_wdata,
    input  wire        ack_toggle,
    input  wire [31:0] rd_data
);

    // ------------------------------------------------------------------------
    // Transfer clear
    // ------------------------------------------------------------------------

    // spi_csn high clears the bit counter and shift register directly.
    // A synchronizer on spi_sclk would swallow the first bits, because the
    // clock runs only while spi_csn is low. The release is timed as recovery
    // and removal against spi_sclk.
    wire transfer_rst_n;

    assign transfer_rst_n = test_mode ? rst_n : (rst_n & ~spi_csn);

    // ------------------------------------------------------------------------
    // Bit counter and shift register
    // ------------------------------------------------------------------------

    reg  [5:0]  bit_count;
    reg  [31:0] shift_q;
    reg         accepted;
    wire        header_edge;
    wire        load_edge;
    wire        last_edge;
    wire        ack_spi;
    wire        busy;

    assign header_edge = (bit_count == 6'd15);
    assign load_edge   = (bit_count == 6'd23);
    assign last_edge   = (bit_count == 6'd55);

    // The acknowledge updates only while spi_sclk runs. The previous request
    // is always acknowledged within a few core cycles, long before the next
    // transfer's bit 16 or this transfer's bit 56.
    hb_sync u_ack_sync (
        .clk   (spi_clk),
        .rst_n (spi_rst_n),
        .d     (ack_toggle),
        .q     (ack_spi)
    );

    assign busy = (ack_spi != req_toggle);

    // rd_data is a held core register, sampled here without a synchronizer.
    // It is loaded only once the synchronized acknowledge shows that this
    // transfer's read has been answered, else zeros are sent. The core answers
    // within about 20 core cycles (170 ns) of the request at bit 16, and bit 24
    // comes 800 ns after it at the fastest spi_sclk.
    always @(posedge spi_clk or negedge transfer_rst_n) begin
        if (!transfer_rst_n) begin
            bit_count <= 6'd0;
            shift_q   <= 32'd0;
            accepted  <= 1'b0;
        end else begin
            if (bit_count != 6'd56) begin
                bit_count <= bit_count + 6'd1;
            end
            if (load_edge) begin
                shift_q <= (accepted & req_read & ~busy) ? rd_data : 32'd0;
            end else begin
                shift_q <= {shift_q[30:0], spi_mosi};
            end
            if (header_edge) begin
                accepted <= ~busy;
            end
        end
    end

    assign spi_miso = shift_q[31];

    // ------------------------------------------------------------------------
    // Request holding register
    // ------------------------------------------------------------------------

    // Not cleared by spi_csn, so a write completes even when spi_csn rises
    // right after bit 56. Fields stay stable until the core acknowledges:
    // the core samples them only while req_toggle differs from ack_toggle.
    always @(posedge spi_clk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            req_toggle <= 1'b0;
            req_read   <= 1'b0;
            req_done   <= 1'b0;
            req_addr   <= 15'd0;
            req_wdata  <= 32'd0;
        end else begin
            if (header_edge & ~busy) begin
                req_read <= shift_q[14];
                req_done <= 1'b0;
                req_addr <= {shift_q[13:0], spi_mosi};
                if (shift_q[14]) begin
                    req_toggle <= ~req_toggle;
                end
            end
            if (last_edge & accepted & ~busy) begin
                req_done   <= 1'b1;
                req_toggle <= ~req_toggle;
                if (!req_read) begin
                    req_wdata <= {shift_q[30:0], spi_mosi};
                end
            end
        end
    end

endmodule
