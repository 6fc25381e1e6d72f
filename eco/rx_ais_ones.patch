# ----------------------------------------------------------------------------
# rx_ais_ones.patch
# All-ones receive substitute under RX_AIS_ENABLE
# ----------------------------------------------------------------------------
#
# On TU-AIS or loss of pointer, a channel whose RX_AIS_ENABLE bit
# (CHAN_CTRL bit 3) is set sends all ones on rx_data_N from the next frame,
# as given in the Specification, section 8. Applied with patch -p1 from the
# repository root to a copy of rtl/, never to rtl/ itself.
#
# hb_regs.v      RX_AIS_ENABLE is brought out as rx_ais_enable.
# hb_rx_store.v  Each channel's read side gets an output multiplexer after
#                its staging register. The substitute is a nominal-rate VC-3
#                of ones, framed by the read side's own 765-byte count (now a
#                row and column pair) and reported with a fill of 64 bytes.
#                The read side itself still sees every pop from the slice,
#                so the logic in front of the SRAM pins is unchanged, and the
#                store is drained while the substitute runs.
# hingeback.v    The enable, the CHAN_STATUS alarm level (TU_AIS or TU_LOP)
#                and the E3 bit are wired to the four receive stores.
#
# The slices, the pads, the macros and every port of hingeback are left as
# frozen. With the bit at 0, as after rst_n, every output of the stores is
# the frozen one.
#
--- a/rtl/hb_regs.v
+++ b/rtl/hb_regs.v
@@ -29,6 +29,7 @@
     output wire [11:0]  chan_core_reset,
     output wire [11:0]  chan_line_reset,
     output wire [11:0]  rdi,
+    output wire [11:0]  rx_ais_enable,
     output reg          irq_n,
 
     input  wire         drop_clk_lost,
@@ -442,6 +443,7 @@
             assign status_ais[k]         = ais_core[k];
             assign status_lop[k]         = lop_core[k] | drop_clk_lost | underflow_frame | underflow_last;
             assign rdi[k]                = status_ais[k] | status_lop[k];
+            assign rx_ais_enable[k]      = ctrl_q[3];
             assign chan_irq[k]           = |(event_q & mask_q);
         end
     endgenerate
--- a/rtl/hb_rx_store.v
+++ b/rtl/hb_rx_store.v
@@ -19,6 +19,9 @@
     input  wire        core_rst_n,
     input  wire [2:0]  chan_reset_core,
     input  wire        bus_reset_req,
+    input  wire [2:0]  e3_mode,
+    input  wire [2:0]  ones_enable,
+    input  wire [2:0]  alarm,
     output wire [2:0]  rx_valid,
     output wire [23:0] rx_byte,
     output wire [2:0]  rx_j1,
@@ -30,7 +33,8 @@
 
     localparam [6:0] CENTRE    = 7'd64;
     localparam [6:0] OVERFLOW  = 7'd120;
-    localparam [9:0] VC3_LAST  = 10'd764;
+    localparam [3:0] ROW_LAST    = 4'd8;
+    localparam [6:0] COLUMN_LAST = 7'd84;
 
     function [6:0] to_gray;
         input [6:0] value;
@@ -39,6 +43,26 @@
         end
     endfunction
 
+    // VC-3 byte of the all-ones substitute. Every bit is 1 except the
+    // control bits of the opportunities that carry data: S in DS3 rows 2, 5
+    // and 8, and S2 in every E3 subframe. That gives the nominal bit count.
+    function [7:0] ones_pattern;
+        input       e3;
+        input [3:0] row;
+        input [6:0] column;
+        reg         last_of_three;
+        begin
+            last_of_three = row == 4'd2 || row == 4'd5 || row == 4'd8;
+            ones_pattern  = 8'hff;
+            if (!e3 && last_of_three && column == 7'd3)
+                ones_pattern = 8'hdf;
+            if (!e3 && last_of_three && (column == 7'd30 || column == 7'd58))
+                ones_pattern = 8'h3f;
+            if (e3 && (column == 7'd39 || (column == 7'd81 && !last_of_three)))
+                ones_pattern = 8'hfe;
+        end
+    endfunction
+
     function [6:0] from_gray;
         input [6:0] gray;
         integer     i;
@@ -281,7 +305,6 @@
             reg        stage_valid;
             reg [7:0]  stage_byte;
             reg        stage_j1;
-            reg [9:0]  vc3_position;
             reg [6:0]  fill_q;
             reg        recentre_q;
             reg        underflow_q;
@@ -390,19 +413,17 @@
                 end
             end
 
-            // Staging and VC-3 position, cleared only by the channel's own
-            // reset so that they keep running without the write half
+            // Staging, cleared only by the channel's own reset so that it keeps
+            // running without the write half
             always @(posedge core_clk or negedge core_rst_n) begin
                 if (!core_rst_n) begin
                     stage_valid  <= 1'b0;
                     stage_byte   <= 8'd0;
                     stage_j1     <= 1'b0;
-                    vc3_position <= 10'd0;
                 end else if (chan_reset_core[g]) begin
                     stage_valid  <= 1'b0;
                     stage_byte   <= 8'd0;
                     stage_j1     <= 1'b0;
-                    vc3_position <= 10'd0;
                 end else begin
                     if (stage_load) begin
                         stage_valid <= 1'b1;
@@ -411,23 +432,99 @@
                     end else if (rx_pop[g]) begin
                         stage_valid <= 1'b0;
                     end
+                end
+            end
 
-                    if (rx_pop[g] && stage_valid) begin
-                        if (stage_j1) begin
-                            vc3_position <= 10'd1;
-                        end else if (vc3_position == VC3_LAST) begin
-                            vc3_position <= 10'd0;
-                        end else begin
-                            vc3_position <= vc3_position + 10'd1;
-                        end
+            // ----------------------------------------------------------------
+            // All-ones substitute
+            // ----------------------------------------------------------------
+
+            reg        ones_enabled;
+            reg        ones_wanted;
+            reg        ones_select;
+            reg [3:0]  vc3_row;
+            reg [6:0]  vc3_column;
+            reg [3:0]  next_row;
+            reg [6:0]  next_column;
+            reg [7:0]  ones_byte;
+            reg        ones_j1;
+
+            // The substitute hands over to stored data only at a stored J1,
+            // so the demapper is framed again by the first byte it takes
+            wire       stored_j1  = stage_valid && stage_j1;
+            wire       ones_out   = ones_select && (ones_wanted || !stored_j1);
+            wire       out_valid  = ones_out || stage_valid;
+            wire       out_j1     = ones_out ? ones_j1 : stage_j1;
+            wire       delivered  = rx_pop[g] && out_valid;
+            wire       boundary   = vc3_row == 4'd0 && vc3_column == 7'd0;
+            wire       read_idle  = !started && !stage_valid;
+            wire       frame_end  = delivered && vc3_row == ROW_LAST && vc3_column == COLUMN_LAST;
+            wire       ones_enter = !ones_select && ones_wanted && !rx_pop[g] && (boundary || read_idle);
+
+            // Position of the next byte delivered, J1 = row 0, column 0
+            always @(*) begin
+                next_row    = vc3_row;
+                next_column = vc3_column;
+                if (delivered && out_j1) begin
+                    next_row    = 4'd0;
+                    next_column = 7'd1;
+                end else if (delivered && vc3_column == COLUMN_LAST) begin
+                    next_row    = (vc3_row == ROW_LAST) ? 4'd0 : vc3_row + 4'd1;
+                    next_column = 7'd0;
+                end else if (delivered) begin
+                    next_column = vc3_column + 7'd1;
+                end else if (ones_enter) begin
+                    next_row    = 4'd0;
+                    next_column = 7'd0;
+                end
+            end
+
+            always @(posedge core_clk or negedge core_rst_n) begin
+                if (!core_rst_n) begin
+                    ones_enabled <= 1'b0;
+                    ones_wanted  <= 1'b0;
+                end else begin
+                    ones_enabled <= ones_enable[g];
+                    ones_wanted  <= ones_enable[g] && alarm[g];
+                end
+            end
+
+            // The substitute byte is registered from the next position, so
+            // that only the output multiplexer lies before the slice pins
+            always @(posedge core_clk or negedge core_rst_n) begin
+                if (!core_rst_n) begin
+                    ones_select <= 1'b0;
+                    vc3_row     <= 4'd0;
+                    vc3_column  <= 7'd0;
+                    ones_byte   <= 8'hff;
+                    ones_j1     <= 1'b1;
+                end else if (chan_reset_core[g]) begin
+                    ones_select <= 1'b0;
+                    vc3_row     <= 4'd0;
+                    vc3_column  <= 7'd0;
+                    ones_byte   <= 8'hff;
+                    ones_j1     <= 1'b1;
+                end else begin
+                    vc3_row    <= next_row;
+                    vc3_column <= next_column;
+                    ones_byte  <= ones_pattern(e3_mode[g], next_row, next_column);
+                    ones_j1    <= next_row == 4'd0 && next_column == 7'd0;
+
+                    // Switched off at a frame end, which is always followed by
+                    // two cycles without a pop, so the slice sees valid fall
+                    // before it can pop again
+                    if (ones_enter) begin
+                        ones_select <= 1'b1;
+                    end else if (!ones_out || (frame_end && !ones_enabled)) begin
+                        ones_select <= 1'b0;
                     end
                 end
             end
 
-            assign rx_valid[g]         = stage_valid;
-            assign rx_byte[g*8 +: 8]   = stage_byte;
-            assign rx_j1[g]            = stage_j1;
-            assign rx_fill[g*7 +: 7]   = fill_q;
+            assign rx_valid[g]         = out_valid;
+            assign rx_byte[g*8 +: 8]   = ones_out ? ones_byte : stage_byte;
+            assign rx_j1[g]            = out_j1;
+            assign rx_fill[g*7 +: 7]   = ones_out ? CENTRE : fill_q;
             assign recentre[g]         = recentre_q;
             assign underflow[g]        = underflow_q;
         end
--- a/rtl/hingeback.v
+++ b/rtl/hingeback.v
@@ -620,6 +620,7 @@
     wire [31:0]  mem_rdata;
     wire [11:0]  e3_mode;
     wire [11:0]  rdi;
+    wire [11:0]  rx_ais_enable;
     wire         frame_sync;
     wire [3:0]   frame_count;
     wire [95:0]  tx_j1_byte;
@@ -679,6 +680,7 @@
         .chan_core_reset    (chan_core_reset),
         .chan_line_reset    (chan_line_reset),
         .rdi                (rdi),
+        .rx_ais_enable      (rx_ais_enable),
         .irq_n              (irq_n_out),
         .drop_clk_lost      (drop_clk_lost),
         .bus_reset_req_core (bus_reset_req_core),
@@ -836,6 +838,9 @@
         .core_rst_n      (core_rst_n_s),
         .chan_reset_core ({chan_core_reset[1], chan_core_reset[0], chan_core_reset[10]}),
         .bus_reset_req   (bus_reset_req_core),
+        .e3_mode         ({e3_mode[1], e3_mode[0], e3_mode[10]}),
+        .ones_enable     ({rx_ais_enable[1], rx_ais_enable[0], rx_ais_enable[10]}),
+        .alarm           ({rdi[1], rdi[0], rdi[10]}),
         .rx_valid        ({rx_valid[1], rx_valid[0], rx_valid[10]}),
         .rx_byte         ({rx_byte[15:8], rx_byte[7:0], rx_byte[87:80]}),
         .rx_j1           ({rx_j1[1], rx_j1[0], rx_j1[10]}),
@@ -860,6 +865,9 @@
         .core_rst_n      (core_rst_n_s),
         .chan_reset_core ({chan_core_reset[4], chan_core_reset[3], chan_core_reset[2]}),
         .bus_reset_req   (bus_reset_req_core),
+        .e3_mode         ({e3_mode[4], e3_mode[3], e3_mode[2]}),
+        .ones_enable     ({rx_ais_enable[4], rx_ais_enable[3], rx_ais_enable[2]}),
+        .alarm           ({rdi[4], rdi[3], rdi[2]}),
         .rx_valid        ({rx_valid[4], rx_valid[3], rx_valid[2]}),
         .rx_byte         ({rx_byte[39:32], rx_byte[31:24], rx_byte[23:16]}),
         .rx_j1           ({rx_j1[4], rx_j1[3], rx_j1[2]}),
@@ -884,6 +892,9 @@
         .core_rst_n      (core_rst_n_s),
         .chan_reset_core ({chan_core_reset[6], chan_core_reset[5], chan_core_reset[11]}),
         .bus_reset_req   (bus_reset_req_core),
+        .e3_mode         ({e3_mode[6], e3_mode[5], e3_mode[11]}),
+        .ones_enable     ({rx_ais_enable[6], rx_ais_enable[5], rx_ais_enable[11]}),
+        .alarm           ({rdi[6], rdi[5], rdi[11]}),
         .rx_valid        ({rx_valid[6], rx_valid[5], rx_valid[11]}),
         .rx_byte         ({rx_byte[55:48], rx_byte[47:40], rx_byte[95:88]}),
         .rx_j1           ({rx_j1[6], rx_j1[5], rx_j1[11]}),
@@ -908,6 +919,9 @@
         .core_rst_n      (core_rst_n_s),
         .chan_reset_core ({chan_core_reset[9], chan_core_reset[8], chan_core_reset[7]}),
         .bus_reset_req   (bus_reset_req_core),
+        .e3_mode         ({e3_mode[9], e3_mode[8], e3_mode[7]}),
+        .ones_enable     ({rx_ais_enable[9], rx_ais_enable[8], rx_ais_enable[7]}),
+        .alarm           ({rdi[9], rdi[8], rdi[7]}),
         .rx_valid        ({rx_valid[9], rx_valid[8], rx_valid[7]}),
         .rx_byte         ({rx_byte[79:72], rx_byte[71:64], rx_byte[63:56]}),
         .rx_j1           ({rx_j1[9], rx_j1[8], rx_j1[7]}),
