// ----------------------------------------------------------------------------
// hb_rx_store.v
// Receive elastic store for three channels
// ----------------------------------------------------------------------------

module hb_rx_store #(
    parameter CH_A = 0,
    parameter CH_B = 1,
    parameter CH_C = 2
) (
    input  wire        drop_clk,
    input  wire        bus_rst_n,
    input  wire        wr_valid,
    input  wire [3:0]  wr_chan,
    input  wire [7:0]  wr_byte,
    input  wire        wr_j1,

    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire [2:0]  chan_reset_core,
    input  wire        bus_reset_req,
    input  wire [2:0]  e3_mode,
    input  wire [2:0]  ones_enable,
    input  wire [2:0]  alarm,
    output wire [2:0]  rx_valid,
    output wire [23:0] rx_byte,
    output wire [2:0]  rx_j1,
    input  wire [2:0]  rx_pop,
    output wire [20:0] rx_fill,
    output wire [2:0]  recentre,
    output wire [2:0]  underflow,

    input  wire        scan_en
);

    localparam [6:0] CENTRE    = 7'd64;
    localparam [6:0] OVERFLOW  = 7'd120;
    localparam [7:0] QUIET     = 8'd255;
    localparam [3:0] ROW_LAST    = 4'd8;
    localparam [6:0] COLUMN_LAST = 7'd84;

    function [6:0] to_gray;
        input [6:0] value;
        begin
            to_gray = value ^ {1'b0, value[6:1]};
        end
    endfunction

    // VC-3 byte of the all-ones substitute. Every bit is 1 except the
    // control bits of the opportunities that carry data: S in DS3 rows 2, 5
    // and 8, and S2 in every E3 subframe. That gives the nominal bit count.
    function [7:0] ones_pattern;
        input       e3;
        input [3:0] row;
        input [6:0] column;
        reg         last_of_three;
        begin
            last_of_three = row == 4'd2 || row == 4'd5 || row == 4'd8;
            ones_pattern  = 8'hff;
            if (!e3 && last_of_three && column == 7'd3)
                ones_pattern = 8'hdf;
            if (!e3 && last_of_three && (column == 7'd30 || column == 7'd58))
                ones_pattern = 8'h3f;
            if (e3 && (column == 7'd39 || (column == 7'd81 && !last_of_three)))
                ones_pattern = 8'hfe;
        end
    endfunction

    function [6:0] from_gray;
        input [6:0] gray;
        integer     i;
        begin
            from_gray[6] = gray[6];
            for (i = 5; i >= 0; i = i - 1) begin
                from_gray[i] = from_gray[i+1] ^ gray[i];
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Crossings
    // ------------------------------------------------------------------------

    reg  [2:0]  hold_request;
    wire [2:0]  bus_hold;
    wire [2:0]  bus_held_core;

    wire [20:0] wr_gray;
    wire [20:0] wr_gray_core;
    wire [2:0]  j1_toggle;
    wire [2:0]  j1_toggle_core;
    wire [20:0] j1_address;

    // Both hold synchronizers reset to held, so that a bus reset alone looks
    // like a hold to the core side until the bus side has sampled the
    // core's request again
    hb_sync #(
        .WIDTH       (3),
        .RESET_VALUE (7)
    ) u_hold_request_sync (
        .clk   (drop_clk),
        .rst_n (bus_rst_n),
        .d     (hold_request),
        .q     (bus_hold)
    );

    hb_sync #(
        .WIDTH       (3),
        .RESET_VALUE (7)
    ) u_bus_hold_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (bus_hold),
        .q     (bus_held_core)
    );

    hb_sync #(
        .WIDTH (21)
    ) u_wr_pointer_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_core)
    );

    hb_sync #(
        .WIDTH (3)
    ) u_j1_toggle_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (j1_toggle),
        .q     (j1_toggle_core)
    );

    // ------------------------------------------------------------------------
    // Write side (drop_clk)
    // ------------------------------------------------------------------------

    wire [2:0]  wr_local = {wr_chan == CH_C, wr_chan == CH_B, wr_chan == CH_A};
    wire [2:0]  wr_take  = {3{wr_valid}} & wr_local & ~bus_hold;
    wire [20:0] wr_pointer;

    genvar g;

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_write
            reg [6:0] pointer_q;
            reg [6:0] gray_q;
            reg [6:0] j1_address_q;
            reg       j1_toggle_q;

            wire      pointer_enable = bus_hold[g] || wr_take[g];
            wire      pointer_clk;

            hb_clock_gate u_pointer_gate (
                .clk         (drop_clk),
                .enable      (pointer_enable),
                .test_enable (scan_en),
                .gclk        (pointer_clk)
            );

            always @(posedge pointer_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    pointer_q <= 7'd0;
                end else if (bus_hold[g]) begin
                    pointer_q <= 7'd0;
                end else begin
                    pointer_q <= pointer_q + 7'd1;
                end
            end

            // The Gray copy trails the pointer by one cycle, so a byte is
            // published only after the macro has written it. The Gray copy
            // and the J1 registers are crossing sources and stay on drop_clk.
            always @(posedge drop_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    gray_q       <= 7'd0;
                    j1_address_q <= 7'd0;
                    j1_toggle_q  <= 1'b0;
                end else begin
                    gray_q <= to_gray(pointer_q);

                    if (wr_take[g] && wr_j1) begin
                        j1_address_q <= pointer_q;
                        j1_toggle_q  <= !j1_toggle_q;
                    end
                end
            end

            assign wr_pointer[g*7 +: 7] = pointer_q;
            assign wr_gray[g*7 +: 7]    = gray_q;
            assign j1_address[g*7 +: 7] = j1_address_q;
            assign j1_toggle[g]         = j1_toggle_q;
        end
    endgenerate

    // Write port registers
    reg        sram_wr_en;
    reg [7:0]  sram_wr_addr;
    reg [15:0] sram_wr_data;
    reg [15:0] sram_wr_mask;

    reg [1:0]  take_index;
    reg [6:0]  take_pointer;

    always @(*) begin
        take_index   = 2'd0;
        take_pointer = wr_pointer[6:0];
        if (wr_local[1]) begin
            take_index   = 2'd1;
            take_pointer = wr_pointer[13:7];
        end else if (wr_local[2]) begin
            take_index   = 2'd2;
            take_pointer = wr_pointer[20:14];
        end
    end

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            sram_wr_en   <= 1'b0;
            sram_wr_addr <= 8'd0;
            sram_wr_data <= 16'd0;
            sram_wr_mask <= 16'd0;
        end else begin
            sram_wr_en   <= |wr_take;
            sram_wr_addr <= {take_index, take_pointer[6:1]};
            sram_wr_data <= {wr_byte, wr_byte};
            sram_wr_mask <= take_pointer[0] ? 16'h00ff : 16'hff00;
        end
    end

    // ------------------------------------------------------------------------
    // Channel reset handshake (core_clk)
    // ------------------------------------------------------------------------

    // The request is held until the bus side has been seen holding, so a
    // reset shorter than a bus cycle still clears both halves
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_request <= 3'b111;
        end else begin
            hold_request <= chan_reset_core | (hold_request & ~bus_held_core);
        end
    end

    wire [2:0] read_hold = chan_reset_core | hold_request | bus_held_core | {3{bus_reset_req}};

    // ------------------------------------------------------------------------
    // Read port (core_clk)
    // ------------------------------------------------------------------------

    reg  [1:0]  rotation;
    wire [2:0]  fetch_want;
    wire [20:0] fetch_pointer;

    wire [6:0]  rotation_pointer = (rotation == 2'd0) ? fetch_pointer[6:0] :
                                   (rotation == 2'd1) ? fetch_pointer[13:7] :
                                                        fetch_pointer[20:14];

    wire        sram_rd_en   = fetch_want[rotation];
    wire [7:0]  sram_rd_addr = {rotation, rotation_pointer[6:1]};
    wire [15:0] sram_rd_data;

    reg         issue_valid;
    reg  [1:0]  issue_chan;
    reg         issue_high;
    reg  [15:0] read_word;
    reg         land_valid;
    reg  [1:0]  land_chan;
    reg         land_high;

    // read_word takes the macro output with no logic in front of it
    always @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rotation    <= 2'd0;
            issue_valid <= 1'b0;
            issue_chan  <= 2'd0;
            issue_high  <= 1'b0;
            read_word   <= 16'd0;
            land_valid  <= 1'b0;
            land_chan   <= 2'd0;
            land_high   <= 1'b0;
        end else begin
            rotation    <= (rotation == 2'd2) ? 2'd0 : rotation + 2'd1;
            issue_valid <= sram_rd_en;
            issue_chan  <= rotation;
            issue_high  <= rotation_pointer[1];
            read_word   <= sram_rd_data;
            land_valid  <= issue_valid;
            land_chan   <= issue_chan;
            land_high   <= issue_high;
        end
    end

    hb_sram_2p u_sram (
        .wr_clk  (drop_clk),
        .wr_en   (sram_wr_en),
        .wr_addr (sram_wr_addr),
        .wr_data (sram_wr_data),
        .wr_mask (sram_wr_mask),
        .rd_clk  (core_clk),
        .rd_en   (sram_rd_en),
        .rd_addr (sram_rd_addr),
        .rd_data (sram_rd_data)
    );

    // ------------------------------------------------------------------------
    // Read side per channel (core_clk)
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < 3; g = g + 1) begin : g_read
            reg [6:0]  write_pointer;
            reg        toggle_seen;
            reg        j1_armed;
            reg [6:0]  j1_address_core;
            reg        started;
            reg [6:0]  next_pointer;
            reg [6:0]  fetch_q;
            reg [6:0]  landed_pointer;
            reg        in_flight;
            reg [31:0] local_bytes;
            reg        stage_valid;
            reg [7:0]  stage_byte;
            reg        stage_j1;
            reg [6:0]  fill_q;
            reg        recentre_q;
            reg        underflow_q;
            reg [7:0]  quiet_count;
            reg        replaying;
            reg        resuming;
            reg [6:0]  resume_address;

            wire       hold         = read_hold[g];
            wire       new_j1       = j1_toggle_core[g] != toggle_seen;
            wire [6:0] held         = write_pointer - next_pointer;
            wire [6:0] ahead        = fetch_q - next_pointer;
            wire [6:0] unfetched    = write_pointer - fetch_q;
            wire [6:0] j1_distance  = write_pointer - j1_address_core;
            wire [6:0] centre_point = write_pointer - CENTRE;
            wire       local_ready  = landed_pointer != next_pointer;
            wire       stage_free   = !stage_valid || rx_pop[g];
            wire [6:0] resume_distance = write_pointer - resume_address;
            wire       start        = !started && (resuming ? resume_distance[6] : (j1_armed && j1_distance[6]));
            wire [6:0] start_pointer = resuming ? resume_address : j1_address_core;
            wire       resume_now   = !hold && replaying && write_pointer != resume_address;
            wire       overflow     = started && held > OVERFLOW;
            wire       empty        = started && !stage_valid && !local_ready && !in_flight && held == 7'd0;
            wire       recentre_now = !hold && !resume_now && (overflow || empty);
            wire       stage_load   = stage_free && local_ready && !hold && !recentre_now && !resume_now;
            wire       landing      = land_valid && land_chan == g && in_flight;
            wire [7:0] next_byte    = local_bytes[8*next_pointer[1:0] +: 8];
            wire       next_is_j1   = j1_armed && next_pointer == j1_address_core;
            wire [6:0] known_j1     = new_j1 ? j1_address[g*7 +: 7] : j1_address_core;
            wire [6:0] j1_offset    = known_j1 - centre_point;
            wire [6:0] resume_j1_offset = known_j1 - resume_address;

            // A word whose second byte is not yet written is fetched for its
            // first byte only after the writes have stopped for 256 cycles,
            // longer than any gap between two bytes of a TU-3 in NORM, so
            // that no read meets a write to the same word. The word is read
            // again for its second byte.
            wire [6:0] write_next   = from_gray(wr_gray_core[g*7 +: 7]);
            wire       write_moved  = write_next != write_pointer;
            wire       write_quiet  = quiet_count == QUIET;
            wire       fetch_half   = !fetch_q[0] && unfetched == 7'd1;

            assign fetch_want[g] = started && !hold && !in_flight && !recentre_now && !resume_now &&
                                   ahead <= 7'd2 && unfetched != 7'd0 &&
                                   (!fetch_half || write_quiet);

            assign fetch_pointer[g*7 +: 7] = fetch_q;

            // Read pointer gates
            wire       fetch_pointer_enable  = hold || recentre_now || start || resume_now ||
                                             (fetch_want[g] && rotation == g);
            wire       landed_pointer_enable = hold || recentre_now || start || resume_now || landing;
            wire       fetch_pointer_clk;
            wire       landed_pointer_clk;

            hb_clock_gate u_fetch_pointer_gate (
                .clk         (core_clk),
                .enable      (fetch_pointer_enable),
                .test_enable (scan_en),
                .gclk        (fetch_pointer_clk)
            );

            hb_clock_gate u_landed_pointer_gate (
                .clk         (core_clk),
                .enable      (landed_pointer_enable),
                .test_enable (scan_en),
                .gclk        (landed_pointer_clk)
            );

            always @(posedge fetch_pointer_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    fetch_q <= 7'd0;
                end else if (hold) begin
                    fetch_q <= 7'd0;
                end else if (recentre_now) begin
                    fetch_q <= centre_point;
                end else if (start) begin
                    fetch_q <= start_pointer;
                end else if (resume_now) begin
                    fetch_q <= resume_address;
                end else if (fetch_half) begin
                    fetch_q <= {fetch_q[6:1], 1'b1};
                end else begin
                    fetch_q <= {fetch_q[6:1] + 6'd1, 1'b0};
                end
            end

            always @(posedge landed_pointer_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    landed_pointer <= 7'd0;
                end else if (hold) begin
                    landed_pointer <= 7'd0;
                end else if (recentre_now) begin
                    landed_pointer <= centre_point;
                end else if (start) begin
                    landed_pointer <= start_pointer;
                end else if (resume_now) begin
                    landed_pointer <= resume_address;
                end else begin
                    landed_pointer <= fetch_q;
                end
            end

            // Resume point and write idle count
            wire       underflow_now  = recentre_now && empty;
            wire       quiet_enable   = write_moved || !write_quiet;
            wire       resume_clk;
            wire       quiet_clk;

            hb_clock_gate u_resume_gate (
                .clk         (core_clk),
                .enable      (underflow_now),
                .test_enable (scan_en),
                .gclk        (resume_clk)
            );

            hb_clock_gate u_quiet_gate (
                .clk         (core_clk),
                .enable      (quiet_enable),
                .test_enable (scan_en),
                .gclk        (quiet_clk)
            );

            always @(posedge resume_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    resume_address <= 7'd0;
                end else begin
                    resume_address <= write_pointer;
                end
            end

            always @(posedge quiet_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    quiet_count <= 8'd0;
                end else if (write_moved) begin
                    quiet_count <= 8'd0;
                end else begin
                    quiet_count <= quiet_count + 8'd1;
                end
            end

            // Pointers and J1 tracking. next_pointer and local_bytes lie on
            // the slowest core_clk paths of the store and stay ungated.
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    write_pointer   <= 7'd0;
                    toggle_seen     <= 1'b0;
                    j1_armed        <= 1'b0;
                    j1_address_core <= 7'd0;
                    started         <= 1'b0;
                    replaying       <= 1'b0;
                    resuming        <= 1'b0;
                    next_pointer    <= 7'd0;
                    in_flight       <= 1'b0;
                    local_bytes     <= 32'd0;
                    fill_q          <= 7'd0;
                    recentre_q      <= 1'b0;
                    underflow_q     <= 1'b0;
                end else begin
                    write_pointer <= write_next;
                    toggle_seen   <= j1_toggle_core[g];
                    fill_q        <= held;
                    recentre_q    <= recentre_now;
                    underflow_q   <= underflow_now;

                    if (hold) begin
                        j1_armed       <= 1'b0;
                        started        <= 1'b0;
                        replaying      <= 1'b0;
                        resuming       <= 1'b0;
                        next_pointer   <= 7'd0;
                        in_flight      <= 1'b0;
                    end else if (recentre_now) begin
                        // Keep a known J1 only if it lies in the new window
                        j1_armed       <= (j1_armed || new_j1) && !j1_offset[6];
                        replaying      <= empty;
                        next_pointer   <= centre_point;
                        in_flight      <= 1'b0;
                    end else if (start) begin
                        if (new_j1) begin
                            j1_armed   <= 1'b1;
                        end
                        started        <= 1'b1;
                        resuming       <= 1'b0;
                        next_pointer   <= start_pointer;
                    end else if (resume_now) begin
                        // Writes are back after an underflow, so the replay
                        // stops and the read side starts again at the first
                        // new byte once it is centred. Stale J1s are dropped.
                        j1_armed       <= (j1_armed || new_j1) && !resume_j1_offset[6];
                        started        <= 1'b0;
                        replaying      <= 1'b0;
                        resuming       <= 1'b1;
                        next_pointer   <= resume_address;
                        in_flight      <= 1'b0;
                    end else begin
                        if (new_j1) begin
                            j1_armed <= 1'b1;
                        end else if (stage_load && next_is_j1) begin
                            j1_armed <= 1'b0;
                        end

                        if (stage_load) begin
                            next_pointer <= next_pointer + 7'd1;
                        end

                        if (fetch_want[g] && rotation == g) begin
                            in_flight <= 1'b1;
                        end

                        if (landing) begin
                            in_flight <= 1'b0;
                            if (land_high) begin
                                local_bytes[31:16] <= {read_word[7:0], read_word[15:8]};
                            end else begin
                                local_bytes[15:0]  <= {read_word[7:0], read_word[15:8]};
                            end
                        end
                    end

                    if (new_j1) begin
                        j1_address_core <= j1_address[g*7 +: 7];
                    end
                end
            end

            // Staging, cleared only by the channel's own reset so that it keeps
            // running without the write half
            wire       stage_enable = chan_reset_core[g] || stage_load;
            wire       stage_clk;

            hb_clock_gate u_stage_gate (
                .clk         (core_clk),
                .enable      (stage_enable),
                .test_enable (scan_en),
                .gclk        (stage_clk)
            );

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    stage_valid <= 1'b0;
                end else if (chan_reset_core[g]) begin
                    stage_valid <= 1'b0;
                end else begin
                    if (stage_load) begin
                        stage_valid <= 1'b1;
                    end else if (rx_pop[g]) begin
                        stage_valid <= 1'b0;
                    end
                end
            end

            always @(posedge stage_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    stage_byte <= 8'd0;
                    stage_j1   <= 1'b0;
                end else if (chan_reset_core[g]) begin
                    stage_byte <= 8'd0;
                    stage_j1   <= 1'b0;
                end else begin
                    stage_byte <= next_byte;
                    stage_j1   <= next_is_j1;
                end
            end

            // ----------------------------------------------------------------
            // All-ones substitute
            // ----------------------------------------------------------------

            reg        ones_enabled;
            reg        ones_wanted;
            reg        ones_select;
            reg [3:0]  vc3_row;
            reg [6:0]  vc3_column;
            reg [3:0]  next_row;
            reg [6:0]  next_column;
            reg [7:0]  ones_byte;
            reg        ones_j1;

            // The substitute hands over to stored data only at a stored J1,
            // so the demapper is framed again by the first byte it takes
            wire       stored_j1  = stage_valid && stage_j1;
            wire       ones_out   = ones_select && (ones_wanted || !stored_j1);
            wire       out_valid  = ones_out || stage_valid;
            wire       out_j1     = ones_out ? ones_j1 : stage_j1;
            wire       delivered  = rx_pop[g] && out_valid;
            wire       boundary   = vc3_row == 4'd0 && vc3_column == 7'd0;
            wire       read_idle  = !started && !stage_valid;
            wire       frame_end  = delivered && vc3_row == ROW_LAST && vc3_column == COLUMN_LAST;
            wire       ones_enter = !ones_select && ones_wanted && !rx_pop[g] && (boundary || read_idle);

            // Position of the next byte delivered, J1 = row 0, column 0
            always @(*) begin
                next_row    = vc3_row;
                next_column = vc3_column;
                if (delivered && out_j1) begin
                    next_row    = 4'd0;
                    next_column = 7'd1;
                end else if (delivered && vc3_column == COLUMN_LAST) begin
                    next_row    = (vc3_row == ROW_LAST) ? 4'd0 : vc3_row + 4'd1;
                    next_column = 7'd0;
                end else if (delivered) begin
                    next_column = vc3_column + 7'd1;
                end else if (ones_enter) begin
                    next_row    = 4'd0;
                    next_column = 7'd0;
                end
            end

            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    ones_enabled <= 1'b0;
                    ones_wanted  <= 1'b0;
                end else begin
                    ones_enabled <= ones_enable[g];
                    ones_wanted  <= ones_enable[g] && alarm[g];
                end
            end

            // Position gate
            wire       position_enable = chan_reset_core[g] || delivered || ones_enter;
            wire       position_clk;

            hb_clock_gate u_position_gate (
                .clk         (core_clk),
                .enable      (position_enable),
                .test_enable (scan_en),
                .gclk        (position_clk)
            );

            always @(posedge position_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    vc3_row    <= 4'd0;
                    vc3_column <= 7'd0;
                end else if (chan_reset_core[g]) begin
                    vc3_row    <= 4'd0;
                    vc3_column <= 7'd0;
                end else begin
                    vc3_row    <= next_row;
                    vc3_column <= next_column;
                end
            end

            // The substitute byte is registered from the next position, so
            // that only the output multiplexer lies before the slice pins.
            // It also follows e3_mode while the position stands still, so
            // it stays on core_clk.
            always @(posedge core_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    ones_select <= 1'b0;
                    ones_byte   <= 8'hff;
                    ones_j1     <= 1'b1;
                end else if (chan_reset_core[g]) begin
                    ones_select <= 1'b0;
                    ones_byte   <= 8'hff;
                    ones_j1     <= 1'b1;
                end else begin
                    ones_byte  <= ones_pattern(e3_mode[g], next_row, next_column);
                    ones_j1    <= next_row == 4'd0 && next_column == 7'd0;

                    // Switched off at a frame end, which is always followed by
                    // two cycles without a pop, so the slice sees valid fall
                    // before it can pop again
                    if (ones_enter) begin
                        ones_select <= 1'b1;
                    end else if (!ones_out || (frame_end && !ones_enabled)) begin
                        ones_select <= 1'b0;
                    end
                end
            end

            assign rx_valid[g]         = out_valid;
            assign rx_byte[g*8 +: 8]   = ones_out ? ones_byte : stage_byte;
            assign rx_j1[g]            = out_j1;
            assign rx_fill[g*7 +: 7]   = ones_out ? CENTRE : fill_q;
            assign recentre[g]         = recentre_q;
            assign underflow[g]        = underflow_q;
        end
    endgenerate

endmodule
