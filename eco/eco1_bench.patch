Revision 2 bench: the model sets trailer bit 67 (list errors) and reads ID 0x52444802, and the errors run checks both values of the bit.

--- a/tb/rdh_model_pkg.sv
+++ b/tb/rdh_model_pkg.sv
@@ -19,7 +19,7 @@
   localparam int STITCH_WINDOW = 8;
   localparam int LATENCY_LIMIT = 26;
 
-  localparam logic [31:0] ID_VALUE = 32'h5244_4801;
+  localparam logic [31:0] ID_VALUE = 32'h5244_4802;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_CTRL = 12'h004;
@@ -178,9 +178,9 @@
   endfunction
 
   function automatic string describe_trailer(logic [127:0] data);
-    return $sformatf("frame %0d peaks %0d detections %0d dropped %0d lost %0d chirp %0d nocand %0d rsv %h",
+    return $sformatf("frame %0d peaks %0d detections %0d dropped %0d lost %0d chirp %0d nocand %0d listerr %0d rsv %h",
                      data[15:0], data[31:16], data[47:32], data[63:48], data[64], data[65],
-                     data[66], data[127:67]);
+                     data[66], data[67], data[127:68]);
   endfunction
 
   class frame_c;
@@ -242,7 +242,9 @@
     int err_format;
     int slice_order[SLICES];
     int slice_overflow[SLICES];
+    int neighbour_overflow;
     logic [127:0] trailer;
+    logic [127:0] trailer_out;
     logic [127:0] det_q[SLICES][$];
     int det_seq[SLICES][$];
     int slice_of[];
@@ -630,6 +632,7 @@
         if (k > 0 && p.r - base < cfg.gr) begin
           if (cur_hi[k-1].size() >= EDGE_RECORDS) begin
             e.slice_overflow[k-1]++;
+            e.neighbour_overflow++;
           end else begin
             cur_hi[k-1].push_back(rec);
             e.list_writes[k-1]++;
@@ -638,6 +641,7 @@
         if (k < SLICES - 1 && base + SLICE_BINS - 1 - p.r < cfg.gr) begin
           if (cur_lo[k+1].size() >= EDGE_RECORDS) begin
             e.slice_overflow[k+1]++;
+            e.neighbour_overflow++;
           end else begin
             cur_lo[k+1].push_back(rec);
             e.list_writes[k+1]++;
@@ -679,6 +683,7 @@
       e.trailer[64] = e.lost;
       e.trailer[65] = e.chirp;
       e.trailer[66] = e.no_candidates;
+      e.trailer[67] = e.err_order != 0 || e.err_overflow != 0;
 
       for (int k = 0; k < SLICES; k++) begin
         prev_lo[k] = cur_lo[k];
--- a/tb/rdh_top_tb.sv
+++ b/tb/rdh_top_tb.sv
@@ -351,6 +351,7 @@
                        describe_trailer(e.trailer)));
       end
       e.trailer_cycle = cycle;
+      e.trailer_out = data;
       trailers_seen++;
       $display("FRAME %0d chirp %0d: %0d peaks, %0d detections, %0d dropped, %0d resolved, trailer at cycle %0d",
                e.number, e.chirp, e.peak_count, e.detections, e.dropped, e.resolved_count, cycle);
@@ -1485,6 +1486,7 @@
     expect_c first;
     expect_c probes;
     expect_c edge_overflow;
+    expect_c order_only;
     config_t c;
     c = default_config();
     c.ga = 0;
@@ -1554,13 +1556,16 @@
     arrange(f, peaks, 0);
     void'(send_frame(f));
 
+    // bin 500 after bin 511 is an order error alone
     f = random_frame(0);
     peaks.delete();
     for (int i = 0; i < 16; i++) begin
       peaks.push_back(clutter_peak(0, 511));
     end
     arrange(f, peaks, 0);
-    void'(send_frame(f));
+    f.peaks.push_back(make_peak(511, 2, 5, 1400));
+    f.peaks.push_back(make_peak(500, 2, 5, 1401));
+    order_only = send_frame(f);
 
     // slice 6 fills its upper records and overflows once, then takes a lower record, which
     // counts no overflow
@@ -1574,6 +1579,16 @@
     if (edge_overflow.err_overflow != 1) begin
       fail($sformatf("model: %0d overflow errors at slice 6, expected 1", edge_overflow.err_overflow));
     end
+    if (edge_overflow.err_order != 0 || edge_overflow.neighbour_overflow != 1) begin
+      fail($sformatf("model: slice 6 frame has %0d order errors and %0d neighbour record overflows, expected 0 and 1",
+                     edge_overflow.err_order, edge_overflow.neighbour_overflow));
+    end
+    expect_list_errors(edge_overflow, 1, "a neighbour record overflow alone");
+    if (order_only.err_order != 1 || order_only.err_overflow != 0) begin
+      fail($sformatf("model: %0d order and %0d overflow errors in frame %0d, expected 1 and 0", order_only.err_order,
+                     order_only.err_overflow, order_only.number));
+    end
+    expect_list_errors(order_only, 1, "an order error alone");
     if (probes.resolved_count != 2 + 8 + EDGE_RECORDS) begin
       fail($sformatf("model: %0d probes resolve, expected %0d", probes.resolved_count, 2 + 8 + EDGE_RECORDS));
     end
@@ -1595,8 +1610,50 @@
     if (model.total_format != COUNTER_LIMIT) begin
       fail($sformatf("model: %0d format errors, expected %0d", model.total_format, COUNTER_LIMIT));
     end
+    check_list_errors();
   endtask
 
+  // list errors bit over every trailer of the run
+  function automatic void check_list_errors();
+    int set_count;
+    int clear_count;
+    int format_only;
+    set_count = 0;
+    clear_count = 0;
+    format_only = 0;
+    foreach (by_id[id]) begin
+      expect_c e;
+      e = by_id[id];
+      if (e.trailer_cycle < 0) begin
+        continue;
+      end
+      if (e.trailer_out[67] === 1'b1) begin
+        set_count++;
+      end else begin
+        clear_count++;
+      end
+      if (e.err_format > 0 && e.err_order == 0 && e.err_overflow == 0) begin
+        format_only++;
+        expect_list_errors(e, 0, "format errors alone");
+      end
+    end
+    $display("LIST ERRORS %0d trailers set, %0d clear, %0d with format errors alone", set_count, clear_count,
+             format_only);
+    if (set_count == 0 || clear_count == 0) begin
+      fail($sformatf("list errors is never %0d on a trailer of the run", (set_count == 0) ? 1 : 0));
+    end
+    if (format_only == 0) begin
+      fail("no trailer of a frame with format errors alone");
+    end
+  endfunction
+
+  function automatic void expect_list_errors(expect_c e, bit value, string cause);
+    if (e.trailer_cycle < 0 || e.trailer[67] !== value || e.trailer_out[67] !== value) begin
+      fail($sformatf("frame %0d: list errors %b with %s, model %b, expected %b", e.number, e.trailer_out[67], cause,
+                     e.trailer[67], value));
+    end
+  endfunction
+
   // backpressure on both streams, output held across a frame edge
   task automatic test_backpressure();
     target_t targets[$];
