// ----------------------------------------------------------------------------
// hb_ptr_interp.v
// Shared TU-3 pointer interpreter for twelve channels
// ----------------------------------------------------------------------------

module hb_ptr_interp (
    input  wire         drop_clk,
    input  wire         bus_rst_n,

    input  wire         slot_valid,
    input  wire [3:0]   slot_chan,
    input  wire [3:0]   slot_row,
    input  wire [6:0]   slot_col,
    input  wire [7:0]   slot_byte,

    output reg          wr_valid,
    output reg  [3:0]   wr_chan,
    output reg  [7:0]   wr_byte,
    output reg          wr_j1,

    output wire [11:0]  ais,
    output wire [11:0]  lop,
    output wire [119:0] pointer_value,

    output reg          rpt_toggle,
    input  wire         rpt_ack_toggle,
    output reg  [3:0]   rpt_chan,
    output reg  [1:0]   rpt_j1_count,
    output reg  [7:0]   rpt_j1,
    output reg  [7:0]   rpt_j1_prev,
    output reg          rpt_restart,
    output reg  [4:0]   rpt_b3_errors,
    output reg          rpt_inc,
    output reg          rpt_dec,
    output reg          rpt_ndf,
    output reg          rpt_ais_entered,
    output reg          rpt_lop_entered,
    output reg  [9:0]   rpt_pointer,

    input  wire         scan_en
);

    localparam CHANNELS = 12;

    genvar  g;
    integer k;

    // Bytes of one TU-3 arrive at least 12 cycles apart on a well-formed bus,
    // and at least 6 apart with C1 and J1 marks in arbitrary places. The
    // state is read in stage 2 and written at the end of stage 3, which needs
    // a spacing of 2, so the array has no bypass.

    // ------------------------------------------------------------------------
    // Channel state entry
    // ------------------------------------------------------------------------

    localparam ENTRY_W = 77;

    localparam [1:0] PEND_NONE = 2'd0;
    localparam [1:0] PEND_LOAD = 2'd1;
    localparam [1:0] PEND_INC  = 2'd2;
    localparam [1:0] PEND_DEC  = 2'd3;

    localparam [6:0] B3_INDEX    = 7'd85;
    localparam [9:0] LAST_OFFSET = 10'd764;

    // The level outputs tap ais, lop and pointer directly, so these fields
    // sit at the bottom of the entry
    localparam [ENTRY_W-1:0] ENTRY_RESET = {
        8'd0,         // j1_live
        8'd0,         // bip_prev
        8'd0,         // bip_acc
        B3_INDEX,     // b3_index
        1'b0,         // check_pending
        1'b0,         // bip_armed
        1'b0,         // period_norm
        1'b0,         // skip_first
        PEND_NONE,    // pend
        2'd0,         // since
        2'd0,         // ais_count
        3'd0,         // ndf_count
        3'd0,         // inv_count
        2'd0,         // cand_count
        10'd0,        // cand
        5'd0,         // h1_info
        1'b0,         // has_pointer
        10'd0,        // pointer
        1'b1,         // lop
        1'b0          // ais
    };

    reg [CHANNELS*ENTRY_W-1:0] entry_q;

    // ------------------------------------------------------------------------
    // Slot capture and position decode
    // ------------------------------------------------------------------------

    function [9:0] row_base;
        input [3:0] row;
        begin
            case (row)
                4'd0:    row_base = 10'd595;
                4'd1:    row_base = 10'd680;
                4'd2:    row_base = 10'd0;
                4'd3:    row_base = 10'd85;
                4'd4:    row_base = 10'd170;
                4'd5:    row_base = 10'd255;
                4'd6:    row_base = 10'd340;
                4'd7:    row_base = 10'd425;
                default: row_base = 10'd510;
            endcase
        end
    endfunction

    reg                s1_valid;
    reg [3:0]          s1_chan;
    reg [CHANNELS-1:0] s1_select;
    reg [7:0]          s1_byte;
    reg                s1_h1;
    reg                s1_h2;
    reg                s1_h3;
    reg                s1_payload;
    reg                s1_first;
    reg [9:0]          s1_offset;

    function [CHANNELS-1:0] one_hot;
        input [3:0] chan;
        integer     i;
        begin
            for (i = 0; i < CHANNELS; i = i + 1) begin
                one_hot[i] = chan == i[3:0];
            end
        end
    endfunction

    wire slot_h_column = (slot_col == 7'd0);

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            s1_valid   <= 1'b0;
            s1_chan    <= 4'd0;
            s1_select  <= {CHANNELS{1'b0}};
            s1_byte    <= 8'd0;
            s1_h1      <= 1'b0;
            s1_h2      <= 1'b0;
            s1_h3      <= 1'b0;
            s1_payload <= 1'b0;
            s1_first   <= 1'b0;
            s1_offset  <= 10'd0;
        end else begin
            s1_valid   <= slot_valid;
            s1_chan    <= slot_chan;
            s1_select  <= slot_valid ? one_hot(slot_chan) : {CHANNELS{1'b0}};
            s1_byte    <= slot_byte;
            s1_h1      <= slot_h_column && slot_row == 4'd0;
            s1_h2      <= slot_h_column && slot_row == 4'd1;
            s1_h3      <= slot_h_column && slot_row == 4'd2;
            s1_payload <= !slot_h_column;
            s1_first   <= slot_col == 7'd1 && slot_row == 4'd2;
            s1_offset  <= row_base(slot_row) + {3'd0, slot_col} - 10'd1;
        end
    end

    // ------------------------------------------------------------------------
    // State read and update
    // ------------------------------------------------------------------------

    reg [ENTRY_W-1:0] cur_entry;

    always @(*) begin
        cur_entry = {ENTRY_W{1'b0}};
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (s1_select[k]) begin
                cur_entry = cur_entry | entry_q[k*ENTRY_W +: ENTRY_W];
            end
        end
    end

    wire [7:0] cur_j1_live;
    wire [7:0] cur_bip_prev;
    wire [7:0] cur_bip_acc;
    wire [6:0] cur_b3_index;
    wire       cur_check_pending;
    wire       cur_bip_armed;
    wire       cur_period_norm;
    wire       cur_skip_first;
    wire [1:0] cur_pend;
    wire [1:0] cur_since;
    wire [1:0] cur_ais_count;
    wire [2:0] cur_ndf_count;
    wire [2:0] cur_inv_count;
    wire [1:0] cur_cand_count;
    wire [9:0] cur_cand;
    wire [4:0] cur_h1_info;
    wire       cur_has_pointer;
    wire [9:0] cur_pointer;
    wire       cur_lop;
    wire       cur_ais;

    assign {cur_j1_live, cur_bip_prev, cur_bip_acc, cur_b3_index,
            cur_check_pending, cur_bip_armed, cur_period_norm, cur_skip_first,
            cur_pend, cur_since, cur_ais_count, cur_ndf_count, cur_inv_count,
            cur_cand_count, cur_cand, cur_h1_info, cur_has_pointer,
            cur_pointer, cur_lop, cur_ais} = cur_entry;

    wire cur_norm = !cur_lop && !cur_ais;

    // H1 summary kept until H2
    function near_code;
        input [3:0] bits;
        input [3:0] code;
        reg   [3:0] diff;
        begin
            diff      = bits ^ code;
            near_code = (diff == 4'b0000) || (diff == 4'b0001) ||
                        (diff == 4'b0010) || (diff == 4'b0100) ||
                        (diff == 4'b1000);
        end
    endfunction

    wire [4:0] h1_summary = {near_code(s1_byte[7:4], 4'b0110),
                             near_code(s1_byte[7:4], 4'b1001),
                             s1_byte == 8'hff,
                             s1_byte[1:0]};

    wire       h1_ndf_normal  = cur_h1_info[4];
    wire       h1_ndf_enabled = cur_h1_info[3];
    wire       h1_all_ones    = cur_h1_info[2];

    // Pointer classification at H2
    function [2:0] count_five;
        input [4:0] bits;
        begin
            count_five = {2'd0, bits[0]} + {2'd0, bits[1]} + {2'd0, bits[2]} +
                         {2'd0, bits[3]} + {2'd0, bits[4]};
        end
    endfunction

    wire [9:0] rx_value      = {cur_h1_info[1:0], s1_byte};
    wire [9:0] value_diff    = rx_value ^ cur_pointer;
    wire [2:0] i_inverted    = count_five({value_diff[9], value_diff[7], value_diff[5],
                                           value_diff[3], value_diff[1]});
    wire [2:0] d_inverted    = count_five({value_diff[8], value_diff[6], value_diff[4],
                                           value_diff[2], value_diff[0]});
    wire       i_majority    = i_inverted >= 3'd3;
    wire       d_majority    = d_inverted >= 3'd3;
    wire       in_range      = rx_value <= LAST_OFFSET;

    wire       ais_indication = h1_all_ones && s1_byte == 8'hff;
    wire       norm_point     = cur_norm && h1_ndf_normal && in_range && value_diff == 10'd0;
    wire       inc_pattern    = cur_norm && h1_ndf_normal && i_majority && !d_majority;
    wire       dec_pattern    = cur_norm && h1_ndf_normal && d_majority && !i_majority;
    wire       may_justify    = cur_since == 2'd3;
    wire       do_inc         = inc_pattern && may_justify;
    wire       do_dec         = dec_pattern && may_justify;
    wire       ndf_accept     = h1_ndf_enabled && in_range;
    wire       candidate      = h1_ndf_normal && in_range && !norm_point &&
                                !inc_pattern && !dec_pattern;
    wire       same_candidate = rx_value == cur_cand && cur_cand_count != 2'd0;
    wire       cand_accept    = candidate && same_candidate && cur_cand_count == 2'd2;
    wire       invalid_point  = !ais_indication && !norm_point && !do_inc && !do_dec &&
                                !ndf_accept && !cand_accept;
    wire       lop_by_invalid = invalid_point && cur_inv_count == 3'd7;
    wire       lop_by_ndf     = h1_ndf_enabled && cur_ndf_count == 3'd7;
    wire       ais_by_count   = ais_indication && cur_ais_count == 2'd2;
    wire       accept         = (ndf_accept || cand_accept) && !lop_by_ndf;

    // B3 check
    function [3:0] count_eight;
        input [7:0] bits;
        begin
            count_eight = {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]} +
                          {3'd0, bits[3]} + {3'd0, bits[4]} + {3'd0, bits[5]} +
                          {3'd0, bits[6]} + {3'd0, bits[7]};
        end
    endfunction

    wire [3:0] b3_mismatch = count_eight(cur_bip_prev ^ s1_byte);

    // Next entry
    reg [7:0] nxt_j1_live;
    reg [7:0] nxt_bip_prev;
    reg [7:0] nxt_bip_acc;
    reg [6:0] nxt_b3_index;
    reg       nxt_check_pending;
    reg       nxt_bip_armed;
    reg       nxt_period_norm;
    reg       nxt_skip_first;
    reg [1:0] nxt_pend;
    reg [1:0] nxt_since;
    reg [1:0] nxt_ais_count;
    reg [2:0] nxt_ndf_count;
    reg [2:0] nxt_inv_count;
    reg [1:0] nxt_cand_count;
    reg [9:0] nxt_cand;
    reg [4:0] nxt_h1_info;
    reg       nxt_has_pointer;
    reg [9:0] nxt_pointer;
    reg       nxt_lop;
    reg       nxt_ais;

    reg       data_write;
    reg       data_j1;
    reg       trace_restart;
    reg [4:0] events;
    reg [3:0] b3_errors;

    always @(*) begin
        nxt_j1_live       = cur_j1_live;
        nxt_bip_prev      = cur_bip_prev;
        nxt_bip_acc       = cur_bip_acc;
        nxt_b3_index      = cur_b3_index;
        nxt_check_pending = cur_check_pending;
        nxt_bip_armed     = cur_bip_armed;
        nxt_period_norm   = cur_period_norm;
        nxt_skip_first    = cur_skip_first;
        nxt_pend          = cur_pend;
        nxt_since         = cur_since;
        nxt_ais_count     = cur_ais_count;
        nxt_ndf_count     = cur_ndf_count;
        nxt_inv_count     = cur_inv_count;
        nxt_cand_count    = cur_cand_count;
        nxt_cand          = cur_cand;
        nxt_h1_info       = cur_h1_info;
        nxt_has_pointer   = cur_has_pointer;
        nxt_pointer       = cur_pointer;
        nxt_lop           = cur_lop;
        nxt_ais           = cur_ais;
        data_write        = 1'b0;
        data_j1           = 1'b0;
        trace_restart     = 1'b0;
        events            = 5'd0;
        b3_errors         = 4'd0;

        // H1
        if (s1_h1) begin
            nxt_h1_info = h1_summary;
        end

        // H2 pointer interpretation
        if (s1_h2) begin
            if (invalid_point) begin
                nxt_inv_count = (cur_inv_count == 3'd7) ? 3'd7 : cur_inv_count + 3'd1;
            end else begin
                nxt_inv_count = 3'd0;
            end

            if (h1_ndf_enabled) begin
                nxt_ndf_count = (cur_ndf_count == 3'd7) ? 3'd7 : cur_ndf_count + 3'd1;
            end else begin
                nxt_ndf_count = 3'd0;
            end

            if (ais_indication) begin
                nxt_ais_count = (cur_ais_count == 2'd3) ? 2'd3 : cur_ais_count + 2'd1;
            end else begin
                nxt_ais_count = 2'd0;
            end

            if (ndf_accept) begin
                nxt_cand       = rx_value;
                nxt_cand_count = 2'd0;
            end else if (candidate && !cand_accept) begin
                nxt_cand       = rx_value;
                nxt_cand_count = same_candidate ? cur_cand_count + 2'd1 : 2'd1;
            end else begin
                nxt_cand_count = 2'd0;
            end

            nxt_pend = PEND_NONE;

            if (lop_by_invalid || lop_by_ndf) begin
                nxt_lop   = 1'b1;
                nxt_ais   = 1'b0;
                events[0] = !cur_lop;
            end else if (accept) begin
                nxt_lop         = 1'b0;
                nxt_ais         = 1'b0;
                nxt_pend        = PEND_LOAD;
                nxt_has_pointer = 1'b1;
                trace_restart   = !cur_norm;
                events[2]       = ndf_accept || !cur_has_pointer;
            end else if (ais_by_count) begin
                nxt_lop   = 1'b0;
                nxt_ais   = 1'b1;
                events[1] = !cur_ais;
            end else if (do_inc) begin
                nxt_pend  = PEND_INC;
                events[4] = 1'b1;
            end else if (do_dec) begin
                nxt_pend  = PEND_DEC;
                events[3] = 1'b1;
            end

            if (accept || do_inc || do_dec) begin
                nxt_since = 2'd0;
            end else if (cur_since != 2'd3) begin
                nxt_since = cur_since + 2'd1;
            end

            // Only AIS and LOP stop the B3 check. A pointer accepted in
            // NORM keeps it, so the first VC-3 at the new J1 is compared.
            if (nxt_lop || nxt_ais) begin
                nxt_bip_armed     = 1'b0;
                nxt_check_pending = 1'b0;
            end
        end

        // H3 starts a new period
        if (s1_h3) begin
            case (cur_pend)
                PEND_LOAD: nxt_pointer = cur_cand;
                PEND_INC:  nxt_pointer = (cur_pointer == LAST_OFFSET) ? 10'd0 : cur_pointer + 10'd1;
                PEND_DEC:  nxt_pointer = (cur_pointer == 10'd0) ? LAST_OFFSET : cur_pointer - 10'd1;
                default:   nxt_pointer = cur_pointer;
            endcase

            nxt_pend        = PEND_NONE;
            nxt_skip_first  = cur_pend == PEND_INC;
            nxt_period_norm = cur_norm;

            // H3 carries data on a decrement, and is the J1 when the
            // pointer wraps from 0 to 764
            data_write = cur_norm && cur_pend == PEND_DEC;
            data_j1    = data_write && cur_pointer == 10'd0;
        end

        // Payload. Bytes up to the next H3 belong to the window that the
        // last H3 opened, so an H2 that leaves NORM does not stop them.
        if (s1_payload) begin
            data_write = cur_period_norm && !(s1_first && cur_skip_first);
            data_j1    = data_write && s1_offset == cur_pointer;
        end

        // J1 capture and B3 check
        if (data_write) begin
            if (data_j1) begin
                nxt_j1_live       = s1_byte;
                nxt_bip_prev      = cur_bip_acc;
                nxt_bip_acc       = s1_byte;
                nxt_b3_index      = 7'd0;
                nxt_check_pending = cur_bip_armed;
                // a J1 after the H2 that left NORM starts no B3 check
                nxt_bip_armed     = cur_norm;
            end else begin
                nxt_bip_acc = cur_bip_acc ^ s1_byte;
                if (cur_b3_index != B3_INDEX) begin
                    nxt_b3_index = cur_b3_index + 7'd1;
                end
                if (cur_b3_index == B3_INDEX - 7'd1 && cur_check_pending) begin
                    nxt_check_pending = 1'b0;
                    b3_errors         = b3_mismatch;
                end
            end
        end
    end

    wire [ENTRY_W-1:0] nxt_entry = {
        nxt_j1_live, nxt_bip_prev, nxt_bip_acc, nxt_b3_index,
        nxt_check_pending, nxt_bip_armed, nxt_period_norm, nxt_skip_first,
        nxt_pend, nxt_since, nxt_ais_count, nxt_ndf_count, nxt_inv_count,
        nxt_cand_count, nxt_cand, nxt_h1_info, nxt_has_pointer,
        nxt_pointer, nxt_lop, nxt_ais
    };

    reg [3:0]          s2_chan;
    reg [CHANNELS-1:0] s2_select;
    reg [ENTRY_W-1:0]  s2_entry;
    reg                s2_write;
    reg                s2_j1;
    reg                s2_restart;
    reg [7:0]          s2_byte;
    reg [4:0]          s2_events;
    reg [3:0]          s2_b3_errors;
    reg                s2_report;

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            s2_chan      <= 4'd0;
            s2_select    <= {CHANNELS{1'b0}};
            s2_entry     <= ENTRY_RESET;
            s2_write     <= 1'b0;
            s2_j1        <= 1'b0;
            s2_restart   <= 1'b0;
            s2_byte      <= 8'd0;
            s2_events    <= 5'd0;
            s2_b3_errors <= 4'd0;
            s2_report    <= 1'b0;
        end else begin
            s2_chan      <= s1_chan;
            s2_select    <= s1_select;
            s2_entry     <= nxt_entry;
            s2_write     <= s1_valid && data_write;
            s2_j1        <= data_j1;
            s2_restart   <= s1_valid && trace_restart;
            s2_byte      <= s1_byte;
            s2_events    <= s1_valid ? events : 5'd0;
            s2_b3_errors <= s1_valid ? b3_errors : 4'd0;
            s2_report    <= s1_valid && s1_h3;
        end
    end

    // ------------------------------------------------------------------------
    // Write back and store write
    // ------------------------------------------------------------------------

    generate
        for (g = 0; g < CHANNELS; g = g + 1) begin : g_entry
            wire entry_enable = s2_select[g];
            wire entry_clk;

            hb_clock_gate u_entry_gate (
                .clk         (drop_clk),
                .enable      (entry_enable),
                .test_enable (scan_en),
                .gclk        (entry_clk)
            );

            always @(posedge entry_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    entry_q[g*ENTRY_W +: ENTRY_W] <= ENTRY_RESET;
                end else begin
                    entry_q[g*ENTRY_W +: ENTRY_W] <= s2_entry;
                end
            end
        end
    endgenerate

    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            wr_valid <= 1'b0;
            wr_chan  <= 4'd0;
            wr_byte  <= 8'd0;
            wr_j1    <= 1'b0;
        end else begin
            wr_valid <= s2_write;
            wr_chan  <= s2_chan;
            wr_byte  <= s2_byte;
            wr_j1    <= s2_write && s2_j1;
        end
    end

    generate
        for (g = 0; g < CHANNELS; g = g + 1) begin : g_levels
            assign ais[g]                = entry_q[g*ENTRY_W];
            assign lop[g]                = entry_q[g*ENTRY_W + 1];
            assign pointer_value[g*10 +: 10] = entry_q[g*ENTRY_W + 2 +: 10];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Per-channel report collection
    // ------------------------------------------------------------------------

    reg  [3:0]            scan;
    wire                  ack_seen;
    wire                  busy = rpt_toggle ^ ack_seen;
    wire [CHANNELS-1:0]   report_pending;
    wire [CHANNELS*2-1:0] report_j1_count;
    wire [CHANNELS*8-1:0] report_j1;
    wire [CHANNELS*8-1:0] report_j1_prev;
    wire [CHANNELS-1:0]   report_restart;
    wire [CHANNELS*5-1:0] report_b3;
    wire [CHANNELS*5-1:0] report_events;
    wire                  serve = !busy && report_pending[scan];

    generate
        for (g = 0; g < CHANNELS; g = g + 1) begin : g_report
            reg  [1:0] j1_count_q;
            reg  [7:0] j1_prev_q;
            reg        restart_q;
            reg  [4:0] b3_q;
            reg  [4:0] events_q;
            reg        pending_q;

            wire       served  = serve && scan == g;
            wire       hit     = s2_select[g];
            wire       j1_hit  = hit && s2_write && s2_j1;
            wire [7:0] j1_last = entry_q[g*ENTRY_W + ENTRY_W-1 -: 8];
            wire [1:0] j1_kept = served ? 2'd0 : j1_count_q;
            wire [5:0] b3_sum  = (served ? 6'd0 : {1'b0, b3_q}) +
                                 (hit ? {2'd0, s2_b3_errors} : 6'd0);

            wire       j1_enable    = j1_hit;
            wire       tally_enable = served || hit;
            wire       j1_clk;
            wire       tally_clk;

            hb_clock_gate u_j1_gate (
                .clk         (drop_clk),
                .enable      (j1_enable),
                .test_enable (scan_en),
                .gclk        (j1_clk)
            );

            hb_clock_gate u_tally_gate (
                .clk         (drop_clk),
                .enable      (tally_enable),
                .test_enable (scan_en),
                .gclk        (tally_clk)
            );

            // The entry holds the latest J1, so only the one before it is
            // kept here for a report that carries two
            always @(posedge j1_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    j1_prev_q <= 8'd0;
                end else begin
                    j1_prev_q <= j1_last;
                end
            end

            // When a serve meets a new event, the served value is the old
            // one and the event stays for the next report. A restart drops
            // any J1 byte not yet reported, so that it always applies to the
            // first J1 of a report. None is expected, because AIS or LOP
            // lasts at least a frame and a report is served within a few
            // microseconds.
            always @(posedge tally_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    j1_count_q <= 2'd0;
                    restart_q  <= 1'b0;
                    b3_q       <= 5'd0;
                    events_q   <= 5'd0;
                end else begin
                    if (hit && s2_restart) begin
                        j1_count_q <= 2'd0;
                        restart_q  <= 1'b1;
                    end else begin
                        if (j1_hit) begin
                            j1_count_q <= (j1_kept == 2'd2) ? 2'd2 : j1_kept + 2'd1;
                        end else begin
                            j1_count_q <= j1_kept;
                        end
                        if (served && j1_count_q != 2'd0) begin
                            restart_q <= 1'b0;
                        end
                    end
                    b3_q     <= b3_sum[5] ? 5'd31 : b3_sum[4:0];
                    events_q <= (served ? 5'd0 : events_q) | (hit ? s2_events : 5'd0);
                end
            end

            always @(posedge drop_clk or negedge bus_rst_n) begin
                if (!bus_rst_n) begin
                    pending_q <= 1'b0;
                end else begin
                    if (hit && s2_report) begin
                        pending_q <= 1'b1;
                    end else if (served) begin
                        pending_q <= 1'b0;
                    end
                end
            end

            assign report_pending[g]         = pending_q;
            assign report_j1_count[g*2 +: 2] = j1_count_q;
            assign report_j1[g*8 +: 8]       = j1_last;
            assign report_j1_prev[g*8 +: 8]  = j1_prev_q;
            assign report_restart[g]         = restart_q;
            assign report_b3[g*5 +: 5]       = b3_q;
            assign report_events[g*5 +: 5]   = events_q;
        end
    endgenerate

    // Selected channel
    reg [1:0] scan_j1_count;
    reg [7:0] scan_j1;
    reg [7:0] scan_j1_prev;
    reg       scan_restart;
    reg [4:0] scan_b3;
    reg [4:0] scan_events;
    reg [9:0] scan_pointer;

    always @(*) begin
        scan_j1_count = 2'd0;
        scan_j1       = 8'd0;
        scan_j1_prev  = 8'd0;
        scan_restart  = 1'b0;
        scan_b3       = 5'd0;
        scan_events   = 5'd0;
        scan_pointer  = 10'd0;
        for (k = 0; k < CHANNELS; k = k + 1) begin
            if (scan == k[3:0]) begin
                scan_j1_count = scan_j1_count | report_j1_count[k*2 +: 2];
                scan_j1       = scan_j1 | report_j1[k*8 +: 8];
                scan_j1_prev  = scan_j1_prev | report_j1_prev[k*8 +: 8];
                scan_restart  = scan_restart | report_restart[k];
                scan_b3       = scan_b3 | report_b3[k*5 +: 5];
                scan_events   = scan_events | report_events[k*5 +: 5];
                scan_pointer  = scan_pointer | pointer_value[k*10 +: 10];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Report crossing to the core domain
    // ------------------------------------------------------------------------

    hb_sync u_ack_sync (
        .clk   (drop_clk),
        .rst_n (bus_rst_n),
        .d     (rpt_ack_toggle),
        .q     (ack_seen)
    );

    // Fields change only together with the toggle and only after the
    // previous toggle was acknowledged, so the core side samples them stable.
    // Channel 15 after reset marks the fields as carrying no report.
    always @(posedge drop_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            scan            <= 4'd0;
            rpt_toggle      <= 1'b0;
            rpt_chan        <= 4'hf;
            rpt_j1_count    <= 2'd0;
            rpt_j1          <= 8'd0;
            rpt_j1_prev     <= 8'd0;
            rpt_restart     <= 1'b0;
            rpt_b3_errors   <= 5'd0;
            rpt_inc         <= 1'b0;
            rpt_dec         <= 1'b0;
            rpt_ndf         <= 1'b0;
            rpt_ais_entered <= 1'b0;
            rpt_lop_entered <= 1'b0;
            rpt_pointer     <= 10'd0;
        end else begin
            if (!busy) begin
                scan <= (scan == CHANNELS - 1) ? 4'd0 : scan + 4'd1;
            end

            if (serve) begin
                rpt_toggle      <= !rpt_toggle;
                rpt_chan        <= scan;
                rpt_j1_count    <= scan_j1_count;
                rpt_j1          <= scan_j1;
                rpt_j1_prev     <= scan_j1_prev;
                rpt_restart     <= scan_restart;
                rpt_b3_errors   <= scan_b3;
                rpt_inc         <= scan_events[4];
                rpt_dec         <= scan_events[3];
                rpt_ndf         <= scan_events[2];
                rpt_ais_entered <= scan_events[1];
                rpt_lop_entered <= scan_events[0];
                rpt_pointer     <= scan_pointer;
            end
        end
    end

endmodule
