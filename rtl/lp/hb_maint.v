// ----------------------------------------------------------------------------
// hb_maint.v
// Path trace and counter memory with its access sequencer
// ----------------------------------------------------------------------------

module hb_maint (
    input  wire         core_clk,
    input  wire         core_rst_n,

    input  wire         mem_req,
    input  wire [1:0]   mem_op,
    input  wire [8:0]   mem_addr,
    input  wire [31:0]  mem_wdata,
    output reg          mem_done,
    output wire [31:0]  mem_rdata,

    input  wire         rpt_toggle,
    input  wire [3:0]   rpt_chan,
    input  wire [1:0]   rpt_j1_count,
    input  wire [7:0]   rpt_j1,
    input  wire [7:0]   rpt_j1_prev,
    input  wire         rpt_restart,
    input  wire [4:0]   rpt_b3_errors,
    input  wire         rpt_inc,
    input  wire         rpt_dec,
    input  wire         rpt_ndf,
    input  wire         rpt_ais_entered,
    input  wire         rpt_lop_entered,
    input  wire [9:0]   rpt_pointer,
    output reg          rpt_ack_toggle,

    input  wire         frame_sync,
    input  wire [3:0]   frame_count,
    input  wire [11:0]  rdi,
    output wire [95:0]  tx_j1_byte,
    output wire [95:0]  tx_g1_byte,

    output wire [119:0] rx_pointer,
    output reg          rpt_event_valid,
    output reg  [3:0]   rpt_event_chan,
    output reg  [4:0]   rpt_event_bits,

    input  wire         scan_en
);

    localparam [1:0] MEM_WRITE  = 2'd1;
    localparam [1:0] MEM_CLEAR  = 2'd2;

    localparam [1:0] PHASE_IDLE = 2'd0;
    localparam [1:0] PHASE_READ = 2'd1;
    localparam [1:0] PHASE_WAIT = 2'd2;
    localparam [1:0] PHASE_DATA = 2'd3;

    localparam [2:0] KIND_SPI_READ   = 3'd0;
    localparam [2:0] KIND_TRACE_READ = 3'd1;
    localparam [2:0] KIND_TRACE_BYTE = 3'd2;
    localparam [2:0] KIND_ADD        = 3'd3;
    localparam [2:0] KIND_SUBTRACT   = 3'd4;

    // report steps, in the order they are served
    localparam STEP_TRACE = 0;
    localparam STEP_B3    = 1;
    localparam STEP_INC   = 2;
    localparam STEP_DEC   = 3;
    localparam STEP_NDF   = 4;

    // ------------------------------------------------------------------------
    // Memory
    // ------------------------------------------------------------------------

    reg         sram_en;
    reg         sram_write;
    reg  [8:0]  sram_addr;
    reg  [31:0] sram_wdata;
    wire [31:0] sram_rdata;
    reg  [31:0] sram_rdata_q;

    hb_sram_1p u_sram (
        .clk     (core_clk),
        .en      (sram_en),
        .write   (sram_write),
        .addr    (sram_addr),
        .wr_data (sram_wdata),
        .rd_data (sram_rdata)
    );

    // Read data arrives 6.4 ns after the clock, so it is registered at the
    // macro with nothing in front of the flop.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_rdata_q <= 32'd0;
        end else begin
            sram_rdata_q <= sram_rdata;
        end
    end

    // The read word stays in sram_rdata_q for two cycles after the data
    // phase, because the next read reaches the macro one edge after it is
    // issued. mem_rdata is therefore taken with mem_done without a copy.
    assign mem_rdata = sram_rdata_q;

    // ------------------------------------------------------------------------
    // Report crossing
    // ------------------------------------------------------------------------

    // The report fields are held by the bus domain until rpt_ack_toggle
    // follows rpt_toggle. They are copied when the synchronized toggle
    // changes and acknowledged at once, so the next report can be prepared
    // while this one is written.
    wire rpt_core;

    hb_sync u_rpt_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (rpt_toggle),
        .q     (rpt_core)
    );

    // ------------------------------------------------------------------------
    // Access sequencer
    // ------------------------------------------------------------------------

    reg  [1:0]  phase;
    reg  [2:0]  kind;
    reg  [4:0]  addend;
    reg  [1:0]  lane;
    reg  [3:0]  lane_chan;
    reg         spi_pending;
    reg         sweep_active;
    reg  [8:0]  sweep_addr;
    reg         trace_pending;
    reg  [3:0]  trace_chan;
    reg  [3:0]  trace_next;
    reg         rpt_active;
    reg  [4:0]  rpt_steps;
    reg  [3:0]  cur_chan;
    reg  [7:0]  cur_j1;
    reg  [7:0]  cur_j1_next;
    reg         trace_more;
    reg         cur_traced;
    reg  [4:0]  cur_b3;
    reg  [3:0]  cur_position;
    reg  [4:0]  cur_events;
    reg  [9:0]  cur_pointer;
    wire        rpt_new;
    wire [3:0]  rpt_position;
    wire [3:0]  rei_next;
    wire        spi_counter;
    wire [8:0]  chan_base;
    wire        report_finish;
    wire        trace_capture;
    wire [47:0] trace_position;
    reg  [3:0]  last_position;
    integer     n;

    // trace position of the reporting channel
    always @(*) begin
        last_position = 4'd0;
        for (n = 0; n < 12; n = n + 1) begin
            if (rpt_chan == n[3:0]) begin
                last_position = trace_position[n*4 +: 4];
            end
        end
    end

    // A report carries up to two J1 bytes, written to consecutive trace
    // bytes. The first J1 after a pointer is accepted from AIS or LOP
    // restarts the trace at byte 0.
    assign rpt_new      = (rpt_core != rpt_ack_toggle) & ~rpt_active;
    assign rpt_position = rpt_restart ? 4'd0 : last_position + 4'd1;
    assign chan_base    = {1'b0, cur_chan, 4'd0};

    // REI is coded 0 to 8, while the counter takes the full sum of the
    // comparisons in the report
    assign rei_next     = (cur_b3 > 5'd8) ? 4'd8 : cur_b3[3:0];

    // counter words are +8..+11 of the twelve channel blocks (words 0..191)
    assign spi_counter  = ~mem_addr[8] & ~(mem_addr[7] & mem_addr[6]) & mem_addr[3] & ~mem_addr[2];

    // ------------------------------------------------------------------------
    // Modify path
    // ------------------------------------------------------------------------

    wire [32:0] sum;
    wire [31:0] operand;
    wire [31:0] counter_next;
    reg  [31:0] byte_next;

    assign operand = (kind == KIND_SUBTRACT) ? ~mem_wdata : {27'd0, addend};
    assign sum     = {1'b0, sram_rdata_q} + {1'b0, operand} + {32'd0, (kind == KIND_SUBTRACT)};

    // A counter read clears the word only when its transfer completes, by
    // subtracting the value the read returned. Events added in between stay
    // in the counter, and an aborted transfer clears nothing. Adds saturate,
    // and a subtract is floored at zero.
    assign counter_next = (kind == KIND_SUBTRACT) ? (sum[32] ? sum[31:0] : 32'd0)
                                                  : (sum[32] ? 32'hffff_ffff : sum[31:0]);

    always @(*) begin
        byte_next = sram_rdata_q;
        case (lane)
            2'd0:    byte_next[31:24] = cur_j1;
            2'd1:    byte_next[23:16] = cur_j1;
            2'd2:    byte_next[15:8]  = cur_j1;
            default: byte_next[7:0]   = cur_j1;
        endcase
    end

    reg [7:0] lane_byte;

    always @(*) begin
        case (lane)
            2'd0:    lane_byte = sram_rdata_q[31:24];
            2'd1:    lane_byte = sram_rdata_q[23:16];
            2'd2:    lane_byte = sram_rdata_q[15:8];
            default: lane_byte = sram_rdata_q[7:0];
        endcase
    end

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase           <= PHASE_IDLE;
            kind            <= KIND_SPI_READ;
            addend          <= 5'd0;
            lane            <= 2'd0;
            lane_chan       <= 4'd0;
            sram_en         <= 1'b0;
            sram_write      <= 1'b0;
            mem_done        <= 1'b0;
            spi_pending     <= 1'b0;
            trace_pending   <= 1'b0;
            trace_chan      <= 4'd0;
            trace_next      <= 4'd0;
            rpt_ack_toggle  <= 1'b0;
            rpt_active      <= 1'b0;
            rpt_steps       <= 5'd0;
            cur_chan        <= 4'd0;
            cur_j1          <= 8'd0;
            cur_j1_next     <= 8'd0;
            trace_more      <= 1'b0;
            cur_traced      <= 1'b0;
            cur_b3          <= 5'd0;
            cur_position    <= 4'd0;
            cur_events      <= 5'd0;
            cur_pointer     <= 10'd0;
            rpt_event_valid <= 1'b0;
        end else begin
            sram_en         <= 1'b0;
            sram_write      <= 1'b0;
            mem_done        <= 1'b0;
            rpt_event_valid <= 1'b0;

            if (mem_req) begin
                spi_pending <= 1'b1;
            end

            // transmit trace byte for the frame after the one now starting
            if (frame_sync) begin
                trace_pending <= 1'b1;
                trace_chan    <= 4'd0;
                trace_next    <= frame_count + 4'd1;
            end

            // Copy a new report and acknowledge it. A channel number above
            // 11 is what the sender holds after its own reset and is dropped.
            if (rpt_new) begin
                rpt_ack_toggle <= rpt_core;
                rpt_active     <= (rpt_chan < 4'd12);
                rpt_steps      <= {rpt_ndf, rpt_dec, rpt_inc, (rpt_b3_errors != 5'd0), (rpt_j1_count != 2'd0)};
                cur_chan       <= rpt_chan;
                cur_j1         <= rpt_j1_count[1] ? rpt_j1_prev : rpt_j1;
                cur_j1_next    <= rpt_j1;
                trace_more     <= rpt_j1_count[1];
                cur_traced     <= (rpt_j1_count != 2'd0);
                cur_b3         <= rpt_b3_errors;
                cur_position   <= rpt_position;
                cur_events     <= {rpt_dec, rpt_inc, rpt_ndf, rpt_lop_entered, rpt_ais_entered};
                cur_pointer    <= rpt_pointer;
            end

            case (phase)
                PHASE_IDLE: begin
                    if (spi_pending) begin
                        kind <= KIND_SPI_READ;
                        if (mem_op == MEM_WRITE) begin
                            sram_en     <= 1'b1;
                            sram_write  <= 1'b1;
                            spi_pending <= 1'b0;
                            mem_done    <= 1'b1;
                        end else if (mem_op == MEM_CLEAR && !spi_counter) begin
                            spi_pending <= 1'b0;
                            mem_done    <= 1'b1;
                        end else begin
                            sram_en <= 1'b1;
                            phase   <= PHASE_READ;
                            if (mem_op == MEM_CLEAR) begin
                                kind <= KIND_SUBTRACT;
                            end
                        end
                    end else if (sweep_active) begin
                        // Clear the memory once after reset, so counters and
                        // traces start at zero. SPI accesses go first; a host
                        // write lands after the sweep at the earliest transfer.
                        sram_en    <= 1'b1;
                        sram_write <= 1'b1;
                    end else if (trace_pending) begin
                        sram_en   <= 1'b1;
                        kind      <= KIND_TRACE_READ;
                        lane      <= trace_next[1:0];
                        lane_chan <= trace_chan;
                        phase     <= PHASE_READ;
                        if (trace_chan == 4'd11) begin
                            trace_pending <= 1'b0;
                        end
                        trace_chan <= trace_chan + 4'd1;
                    end else if (rpt_active) begin
                        if (rpt_steps[STEP_TRACE]) begin
                            sram_en   <= 1'b1;
                            kind      <= KIND_TRACE_BYTE;
                            lane      <= cur_position[1:0];
                            phase     <= PHASE_READ;
                            trace_more            <= 1'b0;
                            rpt_steps[STEP_TRACE] <= trace_more;
                        end else if (rpt_steps[STEP_B3]) begin
                            sram_en   <= 1'b1;
                            kind      <= KIND_ADD;
                            addend    <= cur_b3;
                            phase     <= PHASE_READ;
                            rpt_steps[STEP_B3] <= 1'b0;
                        end else if (rpt_steps[STEP_INC]) begin
                            sram_en   <= 1'b1;
                            kind      <= KIND_ADD;
                            addend    <= 5'd1;
                            phase     <= PHASE_READ;
                            rpt_steps[STEP_INC] <= 1'b0;
                        end else if (rpt_steps[STEP_DEC]) begin
                            sram_en   <= 1'b1;
                            kind      <= KIND_ADD;
                            addend    <= 5'd1;
                            phase     <= PHASE_READ;
                            rpt_steps[STEP_DEC] <= 1'b0;
                        end else if (rpt_steps[STEP_NDF]) begin
                            sram_en   <= 1'b1;
                            kind      <= KIND_ADD;
                            addend    <= 5'd1;
                            phase     <= PHASE_READ;
                            rpt_steps[STEP_NDF] <= 1'b0;
                        end else begin
                            rpt_active      <= 1'b0;
                            rpt_event_valid <= 1'b1;
                        end
                    end
                end

                PHASE_READ: begin
                    phase <= PHASE_WAIT;
                end

                PHASE_WAIT: begin
                    phase <= PHASE_DATA;
                end

                PHASE_DATA: begin
                    phase <= PHASE_IDLE;
                    case (kind)
                        KIND_SPI_READ: begin
                            mem_done    <= 1'b1;
                            spi_pending <= 1'b0;
                        end
                        KIND_TRACE_READ: begin
                            // byte taken by the channel registers below
                        end
                        KIND_TRACE_BYTE: begin
                            sram_en    <= 1'b1;
                            sram_write <= 1'b1;
                            if (rpt_steps[STEP_TRACE]) begin
                                cur_j1       <= cur_j1_next;
                                cur_position <= cur_position + 4'd1;
                            end
                        end
                        KIND_SUBTRACT: begin
                            sram_en     <= 1'b1;
                            sram_write  <= 1'b1;
                            mem_done    <= 1'b1;
                            spi_pending <= 1'b0;
                        end
                        default: begin
                            sram_en    <= 1'b1;
                            sram_write <= 1'b1;
                        end
                    endcase
                end

            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Memory address and write data
    // ------------------------------------------------------------------------

    wire idle;
    wire sram_address_enable;
    wire sram_address_clk;
    wire sram_write_data_enable;
    wire sram_write_data_clk;
    wire sweep_enable;
    wire sweep_clk;

    assign idle                   = (phase == PHASE_IDLE);
    assign sram_address_enable    = idle & (spi_pending | sweep_active | trace_pending | (rpt_active & (rpt_steps != 5'd0)));
    assign sram_write_data_enable = (idle & spi_pending & (mem_op == MEM_WRITE))
                                  | (idle & ~spi_pending & sweep_active)
                                  | ((phase == PHASE_DATA) & (kind != KIND_SPI_READ) & (kind != KIND_TRACE_READ));
    assign sweep_enable           = idle & ~spi_pending & sweep_active;

    hb_clock_gate u_sram_address_gate (
        .clk         (core_clk),
        .enable      (sram_address_enable),
        .test_enable (scan_en),
        .gclk        (sram_address_clk)
    );

    hb_clock_gate u_sram_write_data_gate (
        .clk         (core_clk),
        .enable      (sram_write_data_enable),
        .test_enable (scan_en),
        .gclk        (sram_write_data_clk)
    );

    hb_clock_gate u_sweep_gate (
        .clk         (core_clk),
        .enable      (sweep_enable),
        .test_enable (scan_en),
        .gclk        (sweep_clk)
    );

    always @(posedge sram_address_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_addr <= 9'd0;
        end else begin
            if (spi_pending) begin
                sram_addr <= mem_addr;
            end else if (sweep_active) begin
                sram_addr <= sweep_addr;
            end else if (trace_pending) begin
                sram_addr <= {1'b0, trace_chan, 2'b01, trace_next[3:2]};
            end else if (rpt_steps[STEP_TRACE]) begin
                sram_addr <= chan_base | {7'd0, cur_position[3:2]};
            end else if (rpt_steps[STEP_B3]) begin
                sram_addr <= chan_base | 9'd8;
            end else if (rpt_steps[STEP_INC]) begin
                sram_addr <= chan_base | 9'd9;
            end else if (rpt_steps[STEP_DEC]) begin
                sram_addr <= chan_base | 9'd10;
            end else begin
                sram_addr <= chan_base | 9'd11;
            end
        end
    end

    always @(posedge sram_write_data_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sram_wdata <= 32'd0;
        end else begin
            if (idle) begin
                sram_wdata <= spi_pending ? mem_wdata : 32'd0;
            end else if (kind == KIND_TRACE_BYTE) begin
                sram_wdata <= byte_next;
            end else begin
                sram_wdata <= counter_next;
            end
        end
    end

    // The sweep ends on its last address, so sweep_active is loaded with
    // the same enable and needs no hold term of its own.
    always @(posedge sweep_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sweep_active <= 1'b1;
            sweep_addr   <= 9'd0;
        end else begin
            sweep_active <= (sweep_addr != 9'd511);
            sweep_addr   <= sweep_addr + 9'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Overhead bytes to the slices
    // ------------------------------------------------------------------------

    // ------------------------------------------------------------------------
    // Per-channel state
    // ------------------------------------------------------------------------

    assign report_finish = (phase == PHASE_IDLE) & ~spi_pending & ~sweep_active & ~trace_pending
                         & rpt_active & (rpt_steps == 5'd0);
    assign trace_capture = (phase == PHASE_DATA) & (kind == KIND_TRACE_READ);

    // event word of the finished report
    wire report_event_enable;
    wire report_event_clk;

    assign report_event_enable = report_finish;

    hb_clock_gate u_report_event_gate (
        .clk         (core_clk),
        .enable      (report_event_enable),
        .test_enable (scan_en),
        .gclk        (report_event_clk)
    );

    always @(posedge report_event_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rpt_event_chan <= 4'd0;
            rpt_event_bits <= 5'd0;
        end else begin
            rpt_event_chan <= cur_chan;
            rpt_event_bits <= cur_events;
        end
    end

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : g_chan
            reg  [3:0] position_q;
            reg  [3:0] rei_q;
            reg  [9:0] pointer_q;
            reg  [7:0] j1_q;
            wire       finish;
            wire       report_enable;
            wire       report_clk;
            wire       j1_enable;
            wire       j1_clk;

            assign finish        = report_finish & (cur_chan == k);
            assign report_enable = finish;
            assign j1_enable     = trace_capture & (lane_chan == k);

            hb_clock_gate u_report_gate (
                .clk         (core_clk),
                .enable      (report_enable),
                .test_enable (scan_en),
                .gclk        (report_clk)
            );

            hb_clock_gate u_j1_gate (
                .clk         (core_clk),
                .enable      (j1_enable),
                .test_enable (scan_en),
                .gclk        (j1_clk)
            );

            always @(posedge report_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    rei_q     <= 4'd0;
                    pointer_q <= 10'd0;
                end else begin
                    rei_q     <= rei_next;
                    pointer_q <= cur_pointer;
                end
            end

            always @(posedge j1_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    j1_q <= 8'd0;
                end else begin
                    j1_q <= lane_byte;
                end
            end

            // The trace position ends the worst core_clk path, so it keeps
            // its enable multiplexer and the free-running clock.
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    position_q <= 4'd0;
                end else begin
                    if (finish && cur_traced) begin
                        position_q <= cur_position;
                    end
                end
            end

            assign trace_position[k*4 +: 4] = position_q;
            assign rx_pointer[k*10 +: 10]    = pointer_q;
            assign tx_j1_byte[k*8 +: 8]      = j1_q;
            assign tx_g1_byte[k*8 +: 8]      = {rei_q, rdi[k], 3'b000};
        end
    endgenerate

endmodule
