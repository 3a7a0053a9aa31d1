Revision 2: trailer bit 67 flags order or overflow errors of the frame, and ID reads 0x52444802.

--- a/rtl/rdh_merger.sv
+++ b/rtl/rdh_merger.sv
@@ -443,6 +443,7 @@
       beat_low[64] = frames_lost;
       beat_low[65] = set_chirp[judge_parity];
       beat_low[66] = set_no_candidates[judge_parity];
+      beat_low[67] = judge_data[10:0] != 11'd0 || judge_data[31:21] != 11'd0;
     end else begin
       beat_low[12:0] = judge_data[12:0];
       beat_low[23:16] = judge_data[20:13];
--- a/rtl/rdh_regfile.sv
+++ b/rtl/rdh_regfile.sv
@@ -191,7 +191,7 @@
     ahb_hrdata = 32'd0;
     if (pending && !pending_write) begin
       case (pending_address)
-        ADDRESS_ID: ahb_hrdata = 32'h5244_4801;
+        ADDRESS_ID: ahb_hrdata = 32'h5244_4802;
         ADDRESS_STATUS: ahb_hrdata = {30'd0, core_ready, busy};
         ADDRESS_SCALE_A: ahb_hrdata = {24'd0, scale_a};
         ADDRESS_SPAN_A: ahb_hrdata = {17'd0, span_a};
