// ----------------------------------------------------------------------------
// hb_tx_store.v
// Transmit elastic store for three channels
// ----------------------------------------------------------------------------

module hb_tx_store #(
    parameter CH_A = 0,
    parameter CH_B = 1,
    parameter CH_C = 2
) (
    // core side
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [2:0]  chan_reset_core,
    input  wire        bus_reset_req,
    input  wire [2:0]  tx_valid,
    input  wire [23:0] tx_byte,
    input  wire [2:0]  tx_j1,
    output reg  [2:0]  tx_take,
    output wire [2:0]  tx_ready,

    // bus side
    input  wire        bus_clk,
    input  wire        bus_rst_n,
    input  wire        rd_en,
    input  wire [3:0]  rd_chan,
    output wire [7:0]  rd_byte,
    output reg         rd_j1,
    output reg  [20:0] fill,
    output reg  [2:0]  active,
    output reg  [2:0]  recentre,

    input  wire        scan_en
);

    localparam [6:0] CENTRE    = 7'd64;
    localparam [6:0] FILL_MAX  = 7'd120;

    function [7:0] to_gray;
        input [7:0] value;
        begin
            to_gray = value ^ {1'b0, value[7:1]};
        end
    endfunction

    function [7:0] from_gray;
        input [7:0] value;
        integer b;
        begin
            from_gray[7] = value[7];
            for (b = 6; b >= 0; b = b - 1) begin
                from_gray[b] = from_gray[b+1] ^ value[b];
            end
        end
    endfunction

    // ========================================================================
    // Core side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Channel release
    // ------------------------------------------------------------------------

    reg [2:0] released;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            released <= 3'b000;
        end else begin
            released <= ~chan_reset_core & {3{~bus_reset_req}};
        end
    end

    assign tx_ready = released;

    // ------------------------------------------------------------------------
    // Slice rotation
    // ------------------------------------------------------------------------

    reg  [1:0]  turn;
    reg  [23:0] write_count;
    wire [2:0]  read_half;

    // The count never enters a second half ahead of the half that the bus
    // side last judged, and a byte that would take it there is not taken.
    // The bus side sees the count modulo 256, so a stopped drop clock then
    // shows it a jump of at most 255 bytes, however long the clock stops.
    wire [7:0]  turn_byte    = tx_byte[turn*8 +: 8];
    wire [7:0]  turn_count   = write_count[turn*8 +: 8];
    wire [6:0]  turn_pointer = turn_count[6:0];
    wire        turn_full    = (turn_pointer == 7'd127) && (turn_count[7] != read_half[turn]);
    wire        turn_take    = tx_valid[turn] && released[turn] && !chan_reset_core[turn] && !bus_reset_req &&
                               !turn_full;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            turn <= 2'd0;
        end else begin
            turn <= (turn == 2'd2) ? 2'd0 : turn + 2'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    // The byte is captured at the edge that raises tx_take. The slice holds
    // it until it sees tx_take, so the captured byte is the one it hands
    // over, and the turn has moved on before it could be taken twice.
    reg         write_en;
    reg  [7:0]  write_addr;
    reg  [15:0] write_data;
    reg  [15:0] write_mask;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tx_take    <= 3'b000;
            write_en   <= 1'b0;
            write_addr <= 8'd0;
            write_data <= 16'd0;
            write_mask <= 16'd0;
        end else begin
            tx_take    <= {turn == 2'd2, turn == 2'd1, turn == 2'd0} & {3{turn_take}};
            write_en   <= turn_take;
            write_addr <= {turn, turn_pointer[6:1]};
            write_data <= {turn_byte, turn_byte};
            write_mask <= turn_pointer[0] ? 16'h00FF : 16'hFF00;
        end
    end

    // ------------------------------------------------------------------------
    // Write counts and J1 address
    // ------------------------------------------------------------------------

    genvar g;

    // A channel reset leaves the write count and J1 toggle as they are, so
    // the bus side never sees a Gray jump and re-aligns at the next J1. A bus
    // reset clears them while the bus side synchronizers are held in reset,
    // and both halves restart from zero. The count has one bit more than the
    // byte address for the bus side's jump check.
    reg  [23:0] write_gray;
    reg  [2:0]  j1_toggle;
    reg  [20:0] j1_address;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_write
            wire write_count_enable = bus_reset_req || (turn_take && turn == g);
            wire write_count_clk;

            hb_clock_gate u_write_count_gate (
                .clk         (core_clk),
                .enable      (write_count_enable),
                .test_enable (scan_en),
                .gclk        (write_count_clk)
            );

            always @(posedge write_count_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    write_count[g*8 +: 8] <= 8'd0;
                end else if (bus_reset_req) begin
                    write_count[g*8 +: 8] <= 8'd0;
                end else begin
                    write_count[g*8 +: 8] <= write_count[g*8 +: 8] + 8'd1;
                end
            end
        end
    endgenerate

    // Gray copy, J1 toggle and J1 address are crossing sources on core_clk
    integer k;

    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_gray <= 24'd0;
            j1_toggle  <= 3'b000;
            j1_address <= 21'd0;
        end else if (bus_reset_req) begin
            write_gray <= 24'd0;
            j1_toggle  <= 3'b000;
            j1_address <= 21'd0;
        end else begin
            for (k = 0; k < 3; k = k + 1) begin
                write_gray[k*8 +: 8] <= to_gray(write_count[k*8 +: 8]);
                if (turn_take && (turn == k[1:0])) begin
                    if (tx_j1[k]) begin
                        j1_address[k*7 +: 7] <= turn_pointer;
                        j1_toggle[k]         <= ~j1_toggle[k];
                    end
                end
            end
        end
    end

    // ========================================================================
    // Bus side
    // ========================================================================

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    wire [23:0] write_gray_bus;
    wire [2:0]  j1_toggle_bus;
    wire [2:0]  released_bus;
    reg  [23:0] write_last;

    hb_sync #(.WIDTH(24)) u_sync_write_gray (
        .clk   (bus_clk),
        .rst_n (bus_rst_n),
        .d     (write_gray),
        .q     (write_gray_bus)
    );

    hb_sync #(.WIDTH(3)) u_sync_j1_toggle (
        .clk   (bus_clk),
        .rst_n (bus_rst_n),
        .d     (j1_toggle),
        .q     (j1_toggle_bus)
    );

    // While a channel's core half is not released, the bus half stops
    // reading it and its read pointer follows the write pointer
    hb_sync #(.WIDTH(3)) u_sync_released (
        .clk   (bus_clk),
        .rst_n (bus_rst_n),
        .d     (released),
        .q     (released_bus)
    );

    // Top bit of the last write count judged here, back to the core side
    hb_sync #(.WIDTH(3)) u_sync_read_half (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     ({write_last[23], write_last[15], write_last[7]}),
        .q     (read_half)
    );

    // ------------------------------------------------------------------------
    // Read state per channel
    // ------------------------------------------------------------------------

    reg  [20:0] read_pointer;
    reg  [20:0] j1_mark;
    reg  [2:0]  j1_seen;
    reg  [2:0]  j1_armed;
    reg  [2:0]  j1_recent;

    wire [23:0] write_seen;
    wire [20:0] write_bin;
    wire [20:0] fill_now;
    wire [2:0]  selected;
    wire [2:0]  serve;
    wire [2:0]  underflow;
    wire [2:0]  overflow;
    wire [2:0]  j1_here;
    wire [2:0]  start;
    wire [2:0]  jumped;
    wire [2:0]  aged;
    wire [2:0]  keep_armed;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_read
            localparam [3:0] CHANNEL = (g == 0) ? CH_A : ((g == 1) ? CH_B : CH_C);

            wire [6:0] pointer      = read_pointer[g*7 +: 7];
            wire [6:0] mark         = j1_mark[g*7 +: 7];
            wire [7:0] count        = from_gray(write_gray_bus[g*8 +: 8]);
            wire [7:0] jump         = count - write_last[g*8 +: 8];
            wire [6:0] written      = count[6:0];
            wire [6:0] held         = written - pointer;
            wire [8:0] held_wide    = {2'b00, fill[g*7 +: 7]} + {1'b0, jump};
            wire [6:0] mark_written = written - mark;

            assign write_seen[g*8 +: 8] = count;
            assign write_bin[g*7 +: 7]  = written;
            assign fill_now[g*7 +: 7]   = held;
            assign selected[g]          = rd_en && (rd_chan == CHANNEL);

            // The write count moves at most one byte a cycle, unless the
            // bus clock stopped. The jump is added to the last fill so that
            // a pause counts as an overflow, and the core side never runs
            // 256 bytes ahead, so the jump is exact. A jump is judged in a
            // read cycle too, because it wraps the held count and may have
            // overwritten the byte at the read pointer.
            assign overflow[g]   = active[g] && (!selected[g] || jumped[g]) && (held_wide > {2'b00, FILL_MAX});

            // A word is read only when both its bytes are written, so the
            // two ports never meet on one address.
            assign serve[g]      = selected[g] && active[g] && !overflow[g] && (held >= 7'd2);
            assign underflow[g]  = selected[g] && active[g] && (held < 7'd2);
            assign j1_here[g]    = j1_armed[g] && (pointer == mark);
            assign start[g]      = !active[g] && j1_armed[g] && !jumped[g] && (mark_written >= CENTRE);
            assign jumped[g]     = jump > 8'd1;
            assign aged[g]       = jumped[g] || (mark_written >= CENTRE);

            // A J1 written within the last 64 bytes lies inside the window
            // that a re-centre leaves, so it is armed again even if it was
            // delivered once. An older address may have been overwritten.
            assign keep_armed[g] = j1_recent[g] && !jumped[g];

            // Read pointer gate. The pointer follows the write count on
            // every cycle while the channel is inactive or not released.
            wire read_pointer_enable = !released_bus[g] || !active[g] || serve[g] ||
                                       underflow[g] || overflow[g];
            wire read_pointer_clk;

            hb_clock_gate u_read_pointer_gate (
                .clk         (bus_clk),
                .enable      (read_pointer_enable),
                .test_enable (scan_en),
                .gclk        (read_pointer_clk)
            );

            always @(posedge read_pointer_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    read_pointer[g*7 +: 7] <= 7'd0;
                end else if (!released_bus[g]) begin
                    read_pointer[g*7 +: 7] <= written;
                end else if (start[g]) begin
                    read_pointer[g*7 +: 7] <= mark;
                end else if (!active[g]) begin
                    read_pointer[g*7 +: 7] <= written;
                end else if (serve[g]) begin
                    read_pointer[g*7 +: 7] <= pointer + 7'd1;
                end else begin
                    read_pointer[g*7 +: 7] <= written - CENTRE;
                end
            end
        end
    endgenerate

    integer c;

    always @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            write_last   <= 24'd0;
            j1_mark      <= 21'd0;
            j1_seen      <= 3'b000;
            j1_armed     <= 3'b000;
            j1_recent    <= 3'b000;
            active       <= 3'b000;
            recentre     <= 3'b000;
            fill         <= 21'd0;
        end else begin
            write_last <= write_seen;
            for (c = 0; c < 3; c = c + 1) begin
                recentre[c]     <= 1'b0;
                fill[c*7 +: 7]  <= fill_now[c*7 +: 7];

                if (!released_bus[c]) begin
                    active[c]              <= 1'b0;
                    j1_armed[c]            <= 1'b0;
                    j1_recent[c]           <= 1'b0;
                    j1_seen[c]             <= j1_toggle_bus[c];
                end else begin
                    // The J1 address is a held value, stable long before its
                    // toggle has passed the synchronizer. A J1 that arrives
                    // or waits across a jump in the write count may have
                    // been overwritten, so the next one is used instead.
                    if (j1_toggle_bus[c] != j1_seen[c]) begin
                        j1_seen[c]        <= j1_toggle_bus[c];
                        j1_mark[c*7 +: 7] <= j1_address[c*7 +: 7];
                        j1_armed[c]       <= !jumped[c];
                        j1_recent[c]      <= !jumped[c];
                    end else begin
                        if (serve[c] && j1_here[c]) begin
                            j1_armed[c] <= 1'b0;
                        end else if (underflow[c] || overflow[c] || jumped[c]) begin
                            j1_armed[c] <= keep_armed[c];
                        end

                        if (aged[c]) begin
                            j1_recent[c] <= 1'b0;
                        end
                    end

                    if (start[c]) begin
                        active[c]   <= 1'b1;
                    end else if (underflow[c] || overflow[c]) begin
                        recentre[c] <= 1'b1;
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    wire [1:0]  serve_local = serve[2] ? 2'd2 : (serve[1] ? 2'd1 : 2'd0);
    wire [6:0]  serve_byte  = read_pointer[serve_local*7 +: 7];
    wire [15:0] read_word;

    reg         read_valid;
    reg         read_low;

    always @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            read_valid <= 1'b0;
            read_low   <= 1'b0;
            rd_j1      <= 1'b0;
        end else begin
            read_valid <= |serve;
            read_low   <= serve_byte[0];
            rd_j1      <= |(serve & j1_here);
        end
    end

    // Byte select after the macro output uses the half bus cycle left after
    // its 5.1 ns clock to output. Unaddressed stores drive zero.
    assign rd_byte = read_valid ? (read_low ? read_word[7:0] : read_word[15:8]) : 8'h00;

    hb_sram_2p u_sram (
        .wr_clk  (core_clk),
        .wr_en   (write_en),
        .wr_addr (write_addr),
        .wr_data (write_data),
        .wr_mask (write_mask),
        .rd_clk  (bus_clk),
        .rd_en   (|serve),
        .rd_addr ({serve_local, serve_byte[6:1]}),
        .rd_data (read_word)
    );

endmodule
