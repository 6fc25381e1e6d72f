// ----------------------------------------------------------------------------
// hb_ptr_gen.v
// Add slot counter and TU-3 pointer generator
// ----------------------------------------------------------------------------

module hb_ptr_gen (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         frame_mark,

    // transmit store read
    output reg          rd_en,
    output reg  [3:0]   rd_chan,
    input  wire [31:0]  store_rd_byte,
    input  wire [3:0]   store_rd_j1,
    input  wire [83:0]  tx_fill,
    input  wire [11:0]  tx_active,

    // add bus
    output reg  [7:0]   add_byte,
    output reg          add_mark,

    // status
    output wire [119:0] tx_pointer,

    input  wire         scan_en
);

    // ------------------------------------------------------------------------
    // Frame constants
    // ------------------------------------------------------------------------

    localparam [3:0]  ROW_LAST      = 4'd8;
    localparam [10:0] COL_LAST      = 11'd1079;
    localparam [10:0] C1_COL        = 11'd24;
    localparam [8:0]  POH_COL       = 9'd9;
    localparam [8:0]  TUG3_FIRST    = 9'd12;
    localparam [9:0]  OFFSET_LAST   = 10'd764;
    localparam [6:0]  FILL_HIGH     = 7'd72;
    localparam [6:0]  FILL_LOW      = 7'd56;
    localparam [3:0]  NDF_NORMAL    = 4'b0110;
    localparam [3:0]  NDF_ENABLED   = 4'b1001;
    localparam [7:0]  I_BITS_LOW    = 8'hAA;
    localparam [7:0]  D_BITS_LOW    = 8'h55;

    // The counter leads the output register by four slots. A frame mark
    // loads every stage with its slot of the new frame at once, C1 at the
    // output and C1 plus four in the counter, so the C1 copy keeps its
    // latency even when the frame moves. Slots 24 to 28 are section
    // overhead, so the stages in between only carry zero bytes.
    localparam [10:0] RESTART_COL   = 11'd28;

    // ------------------------------------------------------------------------
    // Offset arithmetic modulo 765
    // ------------------------------------------------------------------------

    function [9:0] offset_step;
        input [9:0] value;
        input       up;
        input       down;
        begin
            if (up) begin
                offset_step = (value == OFFSET_LAST) ? 10'd0 : value + 10'd1;
            end else if (down) begin
                offset_step = (value == 10'd0) ? OFFSET_LAST : value - 10'd1;
            end else begin
                offset_step = value;
            end
        end
    endfunction

    function [9:0] row_base;
        input [3:0] row_index;
        begin
            case (row_index)
                4'd0:    row_base = 10'd595;
                4'd1:    row_base = 10'd680;
                4'd3:    row_base = 10'd85;
                4'd4:    row_base = 10'd170;
                4'd5:    row_base = 10'd255;
                4'd6:    row_base = 10'd340;
                4'd7:    row_base = 10'd425;
                4'd8:    row_base = 10'd510;
                default: row_base = 10'd0;
            endcase
        end
    endfunction

    // ------------------------------------------------------------------------
    // Frame marker spine
    // ------------------------------------------------------------------------

    // Single spine register between the drop and add pads, placed by the flow
    reg spine_mark;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            spine_mark <= 1'b0;
        end else begin
            spine_mark <= frame_mark;
        end
    end

    // ------------------------------------------------------------------------
    // Add slot counter
    // ------------------------------------------------------------------------

    reg  [3:0]  row;
    reg  [10:0] col;
    reg  [1:0]  tug;
    reg  [6:0]  tug_col;

    wire [8:0]  stm1_col = col[10:2];
    wire [1:0]  au4      = col[1:0];

    // A frame mark moves the frame unless the counter would have reached its
    // restart slot at the same edge anyway. The offsets measured before a
    // move belong to the old frame, so a pending new data flag is dropped
    // and the next J1 is measured again in the new one.
    wire        frame_moved = spine_mark && !((row == 4'd0) && (col == RESTART_COL - 11'd1));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row     <= 4'd0;
            col     <= 11'd0;
            tug     <= 2'd0;
            tug_col <= 7'd0;
        end else if (spine_mark) begin
            row     <= 4'd0;
            col     <= RESTART_COL;
            tug     <= 2'd0;
            tug_col <= 7'd0;
        end else begin
            if (col == COL_LAST) begin
                col <= 11'd0;
                row <= (row == ROW_LAST) ? 4'd0 : row + 4'd1;
            end else begin
                col <= col + 11'd1;
            end

            if (au4 == 2'd3) begin
                if (stm1_col == TUG3_FIRST - 9'd1) begin
                    tug     <= 2'd0;
                    tug_col <= 7'd0;
                end else if (tug == 2'd2) begin
                    tug     <= 2'd0;
                    tug_col <= tug_col + 7'd1;
                end else begin
                    tug <= tug + 2'd1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot decode
    // ------------------------------------------------------------------------

    wire       in_tug3       = (stm1_col >= TUG3_FIRST);
    wire       pointer_col   = in_tug3 && (tug_col == 7'd0);
    wire [3:0] chan_now      = {au4, 1'b0} + {2'b00, au4} + {2'b00, tug};
    wire [9:0] offset_now    = row_base(row) + {3'b000, tug_col} - 10'd1;
    wire       mark_now      = (row == 4'd0) && ((col == C1_COL) || (stm1_col == POH_COL));

    reg        slot_h1;
    reg        slot_h2;
    reg        slot_h3;
    reg        slot_payload;
    reg        slot_late;
    reg        slot_first;
    reg        slot_mark;
    reg  [3:0] slot_chan;
    reg  [9:0] slot_offset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_h1      <= 1'b0;
            slot_h2      <= 1'b0;
            slot_h3      <= 1'b0;
            slot_payload <= 1'b0;
            slot_late    <= 1'b0;
            slot_first   <= 1'b0;
            slot_mark    <= 1'b0;
            slot_chan    <= 4'd0;
            slot_offset  <= 10'd0;
        end else begin
            slot_h1      <= pointer_col && (row == 4'd0) && !spine_mark;
            slot_h2      <= pointer_col && (row == 4'd1) && !spine_mark;
            slot_h3      <= pointer_col && (row == 4'd2) && !spine_mark;
            slot_payload <= in_tug3 && (tug_col != 7'd0) && !spine_mark;
            slot_late    <= (row < 4'd2);
            slot_first   <= (row == 4'd2) && (tug_col == 7'd1);
            slot_mark    <= mark_now && !spine_mark;
            slot_chan    <= chan_now;
            slot_offset  <= offset_now;
        end
    end

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------

    // pointer_value is the value carried by the current frame's H1 and H2;
    // an increment or decrement flagged there takes effect at the next H1.
    reg  [119:0] pointer_value;
    reg  [11:0]  pointer_valid;
    reg  [11:0]  inc_now;
    reg  [11:0]  dec_now;
    reg  [23:0]  quiet_frames;
    reg  [11:0]  ndf_pending;
    reg  [119:0] ndf_value;
    reg  [11:0]  store_stopped;

    assign tx_pointer = pointer_value;

    wire [9:0] cur_pointer = pointer_value[slot_chan*10 +: 10];
    wire       cur_valid   = pointer_valid[slot_chan];
    wire       cur_inc     = inc_now[slot_chan];
    wire       cur_dec     = dec_now[slot_chan];
    wire [1:0] cur_quiet   = quiet_frames[slot_chan*2 +: 2];
    wire       cur_pending = ndf_pending[slot_chan];
    wire [9:0] cur_ndf     = ndf_value[slot_chan*10 +: 10];
    wire [6:0] cur_fill    = tx_fill[slot_chan*7 +: 7];
    wire       cur_active  = tx_active[slot_chan];
    wire       cur_stopped = store_stopped[slot_chan];

    // ------------------------------------------------------------------------
    // Pointer decision at H1
    // ------------------------------------------------------------------------

    wire [9:0] cur_adjusted = offset_step(cur_pointer, cur_inc, cur_dec);
    wire [9:0] next_pointer = cur_pending ? cur_ndf : cur_adjusted;
    wire       next_valid   = cur_active && ((cur_valid && !cur_stopped) || cur_pending);
    wire       send_ndf     = cur_active && cur_pending;
    wire       may_justify  = next_valid && !send_ndf && (cur_quiet == 2'd3);
    wire       send_dec     = may_justify && (cur_fill > FILL_HIGH);
    wire       send_inc     = may_justify && (cur_fill < FILL_LOW);

    // Value bit 9 is an I bit and bit 8 a D bit
    wire [1:0] h1_value = next_pointer[9:8] ^ {send_inc, send_dec};
    wire [7:0] h2_value = cur_pointer[7:0] ^ (cur_inc ? I_BITS_LOW : 8'h00) ^ (cur_dec ? D_BITS_LOW : 8'h00);
    wire [7:0] h1_byte  = next_valid ? {(send_ndf ? NDF_ENABLED : NDF_NORMAL), 2'b10, h1_value} : 8'hFF;
    wire [7:0] h2_byte  = cur_valid ? h2_value : 8'hFF;

    // ------------------------------------------------------------------------
    // Store request
    // ------------------------------------------------------------------------

    // Payload is read before the pointer is valid so that the first J1 is
    // found. Until then the TU-3 carries all ones.
    wire       read_payload = slot_payload && cur_active && !(cur_inc && slot_first);
    wire       read_h3      = slot_h3 && cur_active && cur_dec;
    wire       read_now     = read_payload || read_h3;
    wire       ais_fill     = !cur_valid && (slot_h3 || slot_payload);

    // A J1 read in rows 0 and 1 belongs to the previous payload, and its
    // next copy is moved by this frame's justification. H3 data carries a
    // J1 only after a decrement from offset 0, which leaves it at 764.
    wire [9:0] measured  = slot_h3 ? OFFSET_LAST : slot_offset;
    wire [9:0] expected  = slot_late ? cur_pointer : cur_adjusted;
    wire [9:0] candidate = slot_late ? offset_step(slot_offset, cur_inc, cur_dec) : measured;
    wire       in_place  = cur_valid && !cur_stopped && (measured == expected);

    reg  [7:0] const_now;

    always @(*) begin
        if (slot_h1) begin
            const_now = h1_byte;
        end else if (slot_h2) begin
            const_now = h2_byte;
        end else if (ais_fill) begin
            const_now = 8'hFF;
        end else begin
            const_now = 8'h00;
        end
    end

    reg        request_store;
    reg  [7:0] request_const;
    reg        request_mark;
    reg        request_check;
    reg        request_in_place;
    reg  [9:0] request_candidate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en             <= 1'b0;
            rd_chan           <= 4'd0;
            request_store     <= 1'b0;
            request_const     <= 8'h00;
            request_mark      <= 1'b0;
            request_check     <= 1'b0;
            request_in_place  <= 1'b0;
            request_candidate <= 10'd0;
        end else begin
            rd_en             <= read_now && !spine_mark;
            rd_chan           <= slot_chan;
            request_store     <= read_now && cur_valid && !spine_mark;
            request_const     <= spine_mark ? 8'h00 : const_now;
            request_mark      <= slot_mark && !spine_mark;
            request_check     <= read_now && !spine_mark;
            request_in_place  <= in_place;
            request_candidate <= candidate;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM access
    // ------------------------------------------------------------------------

    reg        access_store;
    reg  [7:0] access_const;
    reg        access_mark;
    reg        access_check;
    reg        access_in_place;
    reg  [3:0] access_chan;
    reg  [9:0] access_candidate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_store     <= 1'b0;
            access_const     <= 8'h00;
            access_mark      <= 1'b0;
            access_check     <= 1'b0;
            access_in_place  <= 1'b0;
            access_chan      <= 4'd0;
            access_candidate <= 10'd0;
        end else begin
            access_store     <= request_store && !spine_mark;
            access_const     <= spine_mark ? 8'h00 : request_const;
            access_mark      <= request_mark && !spine_mark;
            access_check     <= request_check && !spine_mark;
            access_in_place  <= request_in_place;
            access_chan      <= rd_chan;
            access_candidate <= request_candidate;
        end
    end

    // Stores not addressed drive zero, so the four read ports are ORed
    wire [7:0] fetched_byte = store_rd_byte[7:0] | store_rd_byte[15:8] | store_rd_byte[23:16] | store_rd_byte[31:24];
    wire       fetched_j1   = |store_rd_j1;

    // ------------------------------------------------------------------------
    // J1 position check
    // ------------------------------------------------------------------------

    wire j1_mismatch = access_check && fetched_j1 && !spine_mark && !access_in_place;

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_byte <= 8'h00;
            add_mark <= 1'b0;
        end else if (spine_mark) begin
            add_byte <= 8'h00;
            add_mark <= 1'b1;
        end else begin
            add_byte <= access_store ? fetched_byte : access_const;
            add_mark <= access_mark;
        end
    end

    // ------------------------------------------------------------------------
    // Channel state update
    // ------------------------------------------------------------------------

    // H1 writes at the request edge and the J1 check at the output edge.
    // Slots of one channel are at least 12 cycles apart, so the two writes
    // never meet and each decode sees the result of the slots before it.
    // A frame mark drops the slots in flight together with their results.
    wire [1:0] next_quiet = (send_ndf || send_inc || send_dec) ? 2'd0 :
                            (cur_quiet == 2'd3) ? 2'd3 : cur_quiet + 2'd1;

    genvar n;

    generate
        for (n = 0; n < 12; n = n + 1) begin : g_state
            localparam [3:0] CHANNEL = n;

            wire pointer_enable = slot_h1 && !spine_mark && (slot_chan == CHANNEL);
            wire ndf_enable     = j1_mismatch && (access_chan == CHANNEL);
            wire pointer_clk;
            wire ndf_clk;

            hb_clock_gate u_pointer_gate (
                .clk         (clk),
                .enable      (pointer_enable),
                .test_enable (scan_en),
                .gclk        (pointer_clk)
            );

            hb_clock_gate u_ndf_gate (
                .clk         (clk),
                .enable      (ndf_enable),
                .test_enable (scan_en),
                .gclk        (ndf_clk)
            );

            // Pointer decision
            always @(posedge pointer_clk or negedge rst_n) begin
                if (!rst_n) begin
                    pointer_value[n*10 +: 10] <= 10'd0;
                    pointer_valid[n]          <= 1'b0;
                    inc_now[n]                <= 1'b0;
                    dec_now[n]                <= 1'b0;
                    quiet_frames[n*2 +: 2]    <= 2'd0;
                end else begin
                    pointer_value[n*10 +: 10] <= next_pointer;
                    pointer_valid[n]          <= next_valid;
                    inc_now[n]                <= send_inc;
                    dec_now[n]                <= send_dec;
                    quiet_frames[n*2 +: 2]    <= next_quiet;
                end
            end

            // New data flag value
            always @(posedge ndf_clk or negedge rst_n) begin
                if (!rst_n) begin
                    ndf_value[n*10 +: 10] <= 10'd0;
                end else begin
                    ndf_value[n*10 +: 10] <= access_candidate;
                end
            end

            // A J1 mismatch wins over the clear at H1; a frame move clears
            // the flag too (no mismatch is judged at a frame mark). An
            // inactive store drops it, since its J1 is measured again.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    ndf_pending[n] <= 1'b0;
                end else begin
                    if (!tx_active[n]) begin
                        ndf_pending[n] <= 1'b0;
                    end else if (ndf_enable) begin
                        ndf_pending[n] <= 1'b1;
                    end else if (pointer_enable || frame_moved) begin
                        ndf_pending[n] <= 1'b0;
                    end
                end
            end

            // A store that stopped between two H1s restarts near its old
            // centre, so its J1 would read as in place. The pointer in force
            // stops counting until the next H1 decision, which then sends
            // TU-AIS or an NDF.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    store_stopped[n] <= 1'b0;
                end else if (!tx_active[n]) begin
                    store_stopped[n] <= 1'b1;
                end else if (pointer_enable) begin
                    store_stopped[n] <= 1'b0;
                end
            end
        end
    endgenerate

endmodule
