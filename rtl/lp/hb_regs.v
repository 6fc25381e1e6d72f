// ----------------------------------------------------------------------------
// hb_regs.v
// Control and status register file
// ----------------------------------------------------------------------------

module hb_regs (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         bus_clk,
    input  wire         bus_rst_n,

    input  wire         spi_req_toggle,
    input  wire         spi_req_read,
    input  wire         spi_req_done,
    input  wire [14:0]  spi_req_addr,
    input  wire [31:0]  spi_req_wdata,
    output reg          spi_ack_toggle,
    output reg  [31:0]  spi_rd_data,

    output reg          mem_req,
    output reg  [1:0]   mem_op,
    output reg  [8:0]   mem_addr,
    output reg  [31:0]  mem_wdata,
    input  wire         mem_done,
    input  wire [31:0]  mem_rdata,

    output wire         bus_reset,
    output wire [11:0]  e3_mode,
    output wire [11:0]  chan_core_reset,
    output wire [11:0]  chan_line_reset,
    output wire [11:0]  rdi,
    output wire [11:0]  rx_ais_enable,
    output reg          irq_n,

    input  wire         drop_clk_lost,
    input  wire         bus_reset_req_core,
    input  wire         frame_sync,
    input  wire [11:0]  ais,
    input  wire [11:0]  lop,
    input  wire [119:0] rx_pointer,
    input  wire         rpt_event_valid,
    input  wire [3:0]   rpt_event_chan,
    input  wire [4:0]   rpt_event_bits,
    input  wire [11:0]  rx_recentre,
    input  wire [11:0]  rx_underflow,
    input  wire [11:0]  capture_overflow,
    input  wire [11:0]  capture_underflow,
    input  wire [11:0]  desync_underflow,

    input  wire [119:0] tx_pointer,
    input  wire [11:0]  tx_recentre,
    input  wire         parity_error,

    input  wire         scan_en
);

    localparam [31:0] CHIP_ID   = 32'h4842_0001;

    localparam [1:0]  MEM_READ  = 2'd0;
    localparam [1:0]  MEM_WRITE = 2'd1;
    localparam [1:0]  MEM_CLEAR = 2'd2;

    localparam [1:0]  CMD_IDLE  = 2'd0;
    localparam [1:0]  CMD_EXEC  = 2'd1;
    localparam [1:0]  CMD_MEM   = 2'd2;

    // ------------------------------------------------------------------------
    // SPI request crossing
    // ------------------------------------------------------------------------

    // The request fields are held in the SPI domain until spi_ack_toggle
    // follows spi_req_toggle, so they are captured here without synchronizers
    // once the synchronized toggle shows a new request.
    wire        req_core;
    reg  [1:0]  cmd_state;
    reg         cmd_toggle;
    reg         cmd_read;
    reg         cmd_done;
    reg  [14:0] cmd_addr;
    reg  [31:0] cmd_wdata;
    wire        cmd_new;

    hb_sync u_req_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (spi_req_toggle),
        .q     (req_core)
    );

    assign cmd_new = (req_core != spi_ack_toggle) & (cmd_state == CMD_IDLE);

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    wire        addr_global;
    wire        addr_channel;
    wire        addr_memory;
    wire [3:0]  addr_chan;
    wire        read_start;
    wire        reg_write;

    assign addr_global  = (cmd_addr[14:4] == 11'd0);
    assign addr_channel = (cmd_addr[14:8] == 7'd0) & (cmd_addr[7:4] >= 4'd1) & (cmd_addr[7:4] <= 4'd12);
    assign addr_memory  = (cmd_addr[14:9] == 6'b001000);
    assign addr_chan    = cmd_addr[7:4] - 4'd1;
    assign read_start   = cmd_read & ~cmd_done;
    assign reg_write    = (cmd_state == CMD_EXEC) & ~cmd_read;

    // ------------------------------------------------------------------------
    // Command sequence
    // ------------------------------------------------------------------------

    reg  [31:0] reg_rd_data;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cmd_state      <= CMD_IDLE;
            cmd_toggle     <= 1'b0;
            cmd_read       <= 1'b0;
            cmd_done       <= 1'b0;
            cmd_addr       <= 15'd0;
            cmd_wdata      <= 32'd0;
            spi_ack_toggle <= 1'b0;
            spi_rd_data    <= 32'd0;
            mem_req        <= 1'b0;
        end else begin
            mem_req <= 1'b0;
            case (cmd_state)
                CMD_IDLE: begin
                    if (cmd_new) begin
                        cmd_toggle <= req_core;
                        cmd_read   <= spi_req_read;
                        cmd_done   <= spi_req_done;
                        cmd_addr   <= spi_req_addr;
                        cmd_wdata  <= spi_req_wdata;
                        cmd_state  <= CMD_EXEC;
                    end
                end
                CMD_EXEC: begin
                    if (addr_memory) begin
                        mem_req   <= 1'b1;
                        cmd_state <= CMD_MEM;
                    end else begin
                        if (read_start) begin
                            spi_rd_data <= reg_rd_data;
                        end
                        spi_ack_toggle <= cmd_toggle;
                        cmd_state      <= CMD_IDLE;
                    end
                end
                CMD_MEM: begin
                    if (mem_done) begin
                        if (read_start) begin
                            spi_rd_data <= mem_rdata;
                        end
                        spi_ack_toggle <= cmd_toggle;
                        cmd_state      <= CMD_IDLE;
                    end
                end
                default: begin
                    cmd_state <= CMD_IDLE;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Memory request
    // ------------------------------------------------------------------------

    wire mem_start;
    wire mem_command_enable;
    wire mem_command_clk;
    wire mem_write_data_enable;
    wire mem_write_data_clk;

    assign mem_start             = (cmd_state == CMD_EXEC) & addr_memory;
    assign mem_command_enable    = mem_start;
    assign mem_write_data_enable = mem_start & (~cmd_read | cmd_done);

    hb_clock_gate u_mem_command_gate (
        .clk         (core_clk),
        .enable      (mem_command_enable),
        .test_enable (scan_en),
        .gclk        (mem_command_clk)
    );

    hb_clock_gate u_mem_write_data_gate (
        .clk         (core_clk),
        .enable      (mem_write_data_enable),
        .test_enable (scan_en),
        .gclk        (mem_write_data_clk)
    );

    always @(posedge mem_command_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mem_op   <= MEM_READ;
            mem_addr <= 9'd0;
        end else begin
            mem_addr <= cmd_addr[8:0];
            if (!cmd_read) begin
                mem_op <= MEM_WRITE;
            end else if (!cmd_done) begin
                mem_op <= MEM_READ;
            end else begin
                mem_op <= MEM_CLEAR;
            end
        end
    end

    always @(posedge mem_write_data_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mem_wdata <= 32'd0;
        end else begin
            if (!cmd_read) begin
                mem_wdata <= cmd_wdata;
            end else begin
                // completed read: clear by the value it returned
                mem_wdata <= spi_rd_data;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Global registers
    // ------------------------------------------------------------------------

    reg  [31:0] scratch;
    reg         bus_reset_q;
    reg         irq_enable;
    reg  [1:0]  global_event;
    reg  [1:0]  global_mask;
    reg         lost_last;
    wire        global_write;
    wire [1:0]  global_set;
    wire        parity_core;
    wire        scratch_enable;
    wire        scratch_clk;

    assign global_write   = reg_write & addr_global;
    assign global_set     = {parity_core, drop_clk_lost & ~lost_last};
    assign scratch_enable = global_write & (cmd_addr[3:0] == 4'd1);

    hb_clock_gate u_scratch_gate (
        .clk         (core_clk),
        .enable      (scratch_enable),
        .test_enable (scan_en),
        .gclk        (scratch_clk)
    );

    always @(posedge scratch_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            scratch <= 32'd0;
        end else begin
            scratch <= cmd_wdata;
        end
    end

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bus_reset_q  <= 1'b0;
            irq_enable   <= 1'b0;
            global_event <= 2'd0;
            global_mask  <= 2'd0;
            lost_last    <= 1'b0;
        end else begin
            lost_last <= drop_clk_lost;
            if (global_write && cmd_addr[3:0] == 4'd2) begin
                bus_reset_q <= cmd_wdata[0];
                irq_enable  <= cmd_wdata[1];
            end
            if (global_write && cmd_addr[3:0] == 4'd4) begin
                global_event <= (global_event & ~cmd_wdata[1:0]) | global_set;
            end else begin
                global_event <= global_event | global_set;
            end
            if (global_write && cmd_addr[3:0] == 4'd5) begin
                global_mask <= cmd_wdata[1:0];
            end
        end
    end

    assign bus_reset = bus_reset_q;

    // ------------------------------------------------------------------------
    // Alarm levels
    // ------------------------------------------------------------------------

    // A channel's AIS and LOP bits must cross together, so the pair is held
    // on the bus side and a toggle flips in the same cycle. The core copies
    // the held pair when the synchronized toggle moves. The interpreter
    // changes a channel's state at most once a frame, at its H2.
    reg  [11:0] alarm_ais;
    reg  [11:0] alarm_lop;
    reg  [11:0] alarm_toggle;
    wire [11:0] alarm_core;
    reg  [11:0] alarm_taken;
    wire [11:0] alarm_new;
    reg  [11:0] ais_core;
    reg  [11:0] lop_core;

    always @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            alarm_ais    <= 12'd0;
            alarm_lop    <= 12'hfff;
            alarm_toggle <= 12'd0;
        end else begin
            alarm_ais    <= ais;
            alarm_lop    <= lop;
            alarm_toggle <= alarm_toggle ^ ((ais ^ alarm_ais) | (lop ^ alarm_lop));
        end
    end

    hb_sync #(
        .WIDTH       (12),
        .RESET_VALUE (0)
    ) u_alarm_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (alarm_toggle),
        .q     (alarm_core)
    );

    assign alarm_new = alarm_core ^ alarm_taken;

    // A bus reset sets the held pairs to LOP without always flipping the
    // toggles, so the core shows LOP itself and follows the toggles until
    // the bus domain is released again.
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            alarm_taken <= 12'd0;
            ais_core    <= 12'd0;
            lop_core    <= 12'hfff;
        end else begin
            alarm_taken <= alarm_core;
            if (bus_reset_req_core) begin
                ais_core <= 12'd0;
                lop_core <= 12'hfff;
            end else begin
                ais_core <= (ais_core & ~alarm_new) | (alarm_ais & alarm_new);
                lop_core <= (lop_core & ~alarm_new) | (alarm_lop & alarm_new);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus domain status sender
    // ------------------------------------------------------------------------

    // One channel's transmit pointer, with the re-centre and parity events
    // collected since its last turn, is held and passed by a toggle. The
    // channels take turns, so each pointer is refreshed about every 1 us.
    reg  [3:0]  snap_index;
    reg         snap_toggle;
    reg  [3:0]  snap_chan;
    reg  [9:0]  snap_pointer;
    reg         snap_recentre;
    reg         snap_parity;
    reg  [11:0] recentre_pending;
    reg         parity_pending;
    reg         snap_ack;
    wire        snap_ack_bus;
    wire        snap_load;
    wire [11:0] snap_select;
    reg  [9:0]  index_pointer;
    wire        recentre_pending_enable;
    wire        recentre_pending_clk;
    integer     n;

    hb_sync u_snap_ack_sync (
        .clk   (bus_clk),
        .rst_n (bus_rst_n),
        .d     (snap_ack),
        .q     (snap_ack_bus)
    );

    assign snap_load   = (snap_ack_bus == snap_toggle);
    assign snap_select = snap_load ? (12'd1 << snap_index) : 12'd0;

    always @(*) begin
        index_pointer = 10'd0;
        for (n = 0; n < 12; n = n + 1) begin
            if (snap_index == n[3:0]) begin
                index_pointer = tx_pointer[n*10 +: 10];
            end
        end
    end

    // Clocked only when a pending bit is set or the sent one is cleared.
    assign recentre_pending_enable = (|(recentre_pending & snap_select)) | (|tx_recentre);

    hb_clock_gate u_recentre_pending_gate (
        .clk         (bus_clk),
        .enable      (recentre_pending_enable),
        .test_enable (scan_en),
        .gclk        (recentre_pending_clk)
    );

    always @(posedge recentre_pending_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            recentre_pending <= 12'd0;
        end else begin
            recentre_pending <= (recentre_pending & ~snap_select) | tx_recentre;
        end
    end

    always @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            snap_index       <= 4'd0;
            snap_toggle      <= 1'b0;
            snap_chan        <= 4'd0;
            snap_pointer     <= 10'd0;
            snap_recentre    <= 1'b0;
            snap_parity      <= 1'b0;
            parity_pending   <= 1'b0;
        end else begin
            if (snap_load) begin
                snap_chan      <= snap_index;
                snap_pointer   <= index_pointer;
                snap_recentre  <= recentre_pending[snap_index] | tx_recentre[snap_index];
                snap_parity    <= parity_pending | parity_error;
                parity_pending <= 1'b0;
                snap_toggle    <= ~snap_toggle;
                snap_index     <= (snap_index == 4'd11) ? 4'd0 : snap_index + 4'd1;
            end else begin
                parity_pending <= parity_pending | parity_error;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Bus domain status receiver
    // ------------------------------------------------------------------------

    wire         snap_core;
    wire         snap_new;
    reg          snap_pulse;
    reg  [3:0]   snap_pulse_chan;
    reg          snap_pulse_recentre;
    reg          snap_pulse_parity;
    wire [11:0]  tx_recentre_core;

    hb_sync u_snap_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (snap_toggle),
        .q     (snap_core)
    );

    // held fields are copied when the synchronized toggle moves
    assign snap_new = (snap_core != snap_ack);

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            snap_ack            <= 1'b0;
            snap_pulse          <= 1'b0;
            snap_pulse_chan     <= 4'd0;
            snap_pulse_recentre <= 1'b0;
            snap_pulse_parity   <= 1'b0;
        end else begin
            snap_pulse <= snap_new;
            if (snap_new) begin
                snap_ack            <= snap_core;
                snap_pulse_chan     <= snap_chan;
                snap_pulse_recentre <= snap_recentre;
                snap_pulse_parity   <= snap_parity;
            end
        end
    end

    assign tx_recentre_core = (snap_pulse & snap_pulse_recentre) ? (12'd1 << snap_pulse_chan) : 12'd0;
    assign parity_core      = snap_pulse & snap_pulse_parity;

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------

    wire [383:0] chan_word;
    wire [11:0]  status_ais;
    wire [11:0]  status_lop;
    wire [11:0]  chan_irq;

    genvar k;
    generate
        for (k = 0; k < 12; k = k + 1) begin : g_chan
            reg  [3:0]  ctrl_q;
            reg  [9:0]  event_q;
            reg  [9:0]  mask_q;
            reg         underflow_frame;
            reg         underflow_last;
            reg  [9:0]  tx_pointer_q;
            reg  [31:0] word;
            wire        chan_write;
            wire [4:0]  report_set;
            wire [9:0]  event_set;
            wire        event_write;
            wire        event_enable;
            wire        event_clk;
            wire        mask_enable;
            wire        mask_clk;
            wire        tx_pointer_enable;
            wire        tx_pointer_clk;

            assign chan_write   = reg_write & addr_channel & (addr_chan == k);
            assign report_set   = (rpt_event_valid && rpt_event_chan == k) ? rpt_event_bits : 5'd0;
            assign event_set    = {desync_underflow[k], capture_underflow[k], capture_overflow[k],
                                   tx_recentre_core[k], rx_recentre[k], report_set};
            assign event_write  = chan_write & (cmd_addr[3:0] == 4'd2);
            assign event_enable = event_write | (|event_set);
            assign mask_enable  = chan_write & (cmd_addr[3:0] == 4'd3);
            assign tx_pointer_enable = snap_new & (snap_chan == k);

            hb_clock_gate u_event_gate (
                .clk         (core_clk),
                .enable      (event_enable),
                .test_enable (scan_en),
                .gclk        (event_clk)
            );

            hb_clock_gate u_mask_gate (
                .clk         (core_clk),
                .enable      (mask_enable),
                .test_enable (scan_en),
                .gclk        (mask_clk)
            );

            hb_clock_gate u_tx_pointer_gate (
                .clk         (core_clk),
                .enable      (tx_pointer_enable),
                .test_enable (scan_en),
                .gclk        (tx_pointer_clk)
            );

            // snapshot taken when the synchronized toggle moves
            always @(posedge tx_pointer_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    tx_pointer_q <= 10'd0;
                end else begin
                    tx_pointer_q <= snap_pointer;
                end
            end

            // event set by hardware, cleared by writing ones
            always @(posedge event_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    event_q <= 10'd0;
                end else begin
                    if (event_write) begin
                        event_q <= (event_q & ~cmd_wdata[9:0]) | event_set;
                    end else begin
                        event_q <= event_q | event_set;
                    end
                end
            end

            always @(posedge mask_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    mask_q <= 10'd0;
                end else begin
                    mask_q <= cmd_wdata[9:0];
                end
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    ctrl_q          <= 4'h6;
                    underflow_frame <= 1'b0;
                    underflow_last  <= 1'b0;
                end else begin
                    if (chan_write && cmd_addr[3:0] == 4'd0) begin
                        ctrl_q <= cmd_wdata[3:0];
                    end

                    // underflow seen in this frame or the one before
                    if (frame_sync) begin
                        underflow_frame <= rx_underflow[k];
                        underflow_last  <= underflow_frame;
                    end else begin
                        underflow_frame <= underflow_frame | rx_underflow[k];
                    end
                end
            end

            always @(*) begin
                case (cmd_addr[3:0])
                    4'd0:    word = {28'd0, ctrl_q};
                    4'd1:    word = {6'd0, rx_pointer[k*10 +: 10], 14'd0, status_lop[k], status_ais[k]};
                    4'd2:    word = {22'd0, event_q};
                    4'd3:    word = {22'd0, mask_q};
                    4'd4:    word = {22'd0, tx_pointer_q};
                    default: word = 32'd0;
                endcase
            end

            assign chan_word[k*32 +: 32] = word;
            assign e3_mode[k]            = ctrl_q[0];
            assign chan_core_reset[k]    = ctrl_q[1];
            assign chan_line_reset[k]    = ctrl_q[2];
            assign status_ais[k]         = ais_core[k];
            assign status_lop[k]         = lop_core[k] | drop_clk_lost | underflow_frame | underflow_last;
            assign rdi[k]                = status_ais[k] | status_lop[k];
            assign rx_ais_enable[k]      = ctrl_q[3];
            assign chan_irq[k]           = |(event_q & mask_q);
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Read data
    // ------------------------------------------------------------------------

    reg  [31:0] chan_rd_data;
    integer     m;

    always @(*) begin
        chan_rd_data = 32'd0;
        for (m = 0; m < 12; m = m + 1) begin
            if (addr_chan == m[3:0]) begin
                chan_rd_data = chan_word[m*32 +: 32];
            end
        end
    end

    always @(*) begin
        reg_rd_data = 32'd0;
        if (addr_global) begin
            case (cmd_addr[3:0])
                4'd0:    reg_rd_data = CHIP_ID;
                4'd1:    reg_rd_data = scratch;
                4'd2:    reg_rd_data = {30'd0, irq_enable, bus_reset_q};
                4'd3:    reg_rd_data = {30'd0, ~bus_reset_req_core, drop_clk_lost};
                4'd4:    reg_rd_data = {30'd0, global_event};
                4'd5:    reg_rd_data = {30'd0, global_mask};
                default: reg_rd_data = 32'd0;
            endcase
        end else if (addr_channel) begin
            reg_rd_data = chan_rd_data;
        end
    end

    // ------------------------------------------------------------------------
    // Interrupt
    // ------------------------------------------------------------------------

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_n <= 1'b1;
        end else begin
            irq_n <= ~(irq_enable & ((|(global_event & global_mask)) | (|chan_irq)));
        end
    end

endmodule
