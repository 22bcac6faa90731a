--- a/rtl/result_packer.sv
+++ b/rtl/result_packer.sv
@@ -56,8 +56,10 @@
   logic [63:0] defect_clear;
 
   // Bit 0 of the echoed reserved field masks the region, which clears the
-  // defect flags of its pixel beats and keeps their residuals.
-  assign defect_clear = echo[in_region][0] ? 64'h0200_0200_0200_0200 : '0;
+  // defect flags of its pixel beats and keeps their residuals. Bit 1 marks a
+  // label region, whose flags are cleared the same way while it stays in the
+  // statistics.
+  assign defect_clear = (echo[in_region][0] || echo[in_region][1]) ? 64'h0200_0200_0200_0200 : '0;
 
   assign oof_beat = 3'(in_data[10]) + 3'(in_data[26]) + 3'(in_data[42]) + 3'(in_data[58]);
 
--- a/tb/gtd_model_pkg.sv
+++ b/tb/gtd_model_pkg.sv
@@ -159,6 +159,7 @@
     bit     oof   [ROW_PIXELS];
     bit     half  [ROW_PIXELS];
     bit     masked    [REGIONS];
+    bit     label     [REGIONS];
     longint sum       [REGIONS];
     longint square    [REGIONS];
     int     oof_count [REGIONS];
@@ -276,6 +277,7 @@
       for (k = 0; k < REGIONS; k++) begin
         header           = stripe.header_beat[n * REGIONS + k];
         row.masked[k]    = header[32];
+        row.label[k]     = header[33];
         row.sum[k]       = 0;
         row.square[k]    = 0;
         row.oof_count[k] = 0;
@@ -358,7 +360,7 @@
                                             int'(bounds[16 * j +: 8]),
                                             int'(bounds[16 * j + 8 +: 8]),
                                             row.oof[index]);
-          if (row.masked[k]) beat.data[16 * j + 9] = 1'b0;
+          if (row.masked[k] || row.label[k]) beat.data[16 * j + 9] = 1'b0;
         end
         results.push_back(beat);
       end
--- a/tb/gtd_stim_pkg.sv
+++ b/tb/gtd_stim_pkg.sv
@@ -117,7 +117,9 @@
     bit        junk_reserved = 1;
     bit        edge_bounds   = 0;
     int        mask_pct      = 0;
-    bit [7:0]  row_masks [$];
+    int        label_pct     = 0;
+    bit [7:0]  row_masks  [$];
+    bit [7:0]  row_labels [$];
 
     function new(gtd_random generator);
       rng = generator;
@@ -235,6 +237,8 @@
         reserved = 16'(rng.next());
         if (n < row_masks.size()) reserved[0] = row_masks[n][k];
         else                      reserved[0] = mask_pct > 0 && rng.chance(mask_pct);
+        if (n < row_labels.size()) reserved[1] = row_labels[n][k];
+        else                       reserved[1] = label_pct > 0 && rng.chance(label_pct);
         stripe.header_beat[n * REGIONS + k] = {unused, 3'(k), reserved,
                                                16'(dev_field), 16'(mean_field)};
       end
--- a/tb/mirandela_tb.sv
+++ b/tb/mirandela_tb.sv
@@ -108,6 +108,10 @@
     int        after_reset;
     bit [63:0] header;
     gtd_beat_t plain;
+    bit        label_check;
+    bit [1:0]  region_bits;
+    bit [1:0]  previous_bits;
+    gtd_beat_t unlabelled;
   } expect_t;
 
   string        test_name   = "aligned";
@@ -144,6 +148,15 @@
   int     masks_released    = 0;
   int     core_reset_masked = 0;
   int     isp_reset_masked  = 0;
+  int     label_records     = 0;
+  int     label_masked      = 0;
+  int     labels_cleared    = 0;
+  int     residuals_kept    = 0;
+  int     labels_set        = 0;
+  int     labels_released   = 0;
+  int     labels_held       = 0;
+  int     core_reset_labels = 0;
+  int     isp_reset_labels  = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -279,6 +292,7 @@
   int          taken_stripe  = -1;
   int          taken_row     = -1;
   int          taken_index   = -1;
+  bit          res_waited    = 1'b0;
 
   function automatic bit next_ready();
     case (ready_mode)
@@ -343,6 +357,7 @@
                      want.stripe, want.row, want.index, describe(got), got.last,
                      describe(want.beat), want.beat.last));
     if (want.mask_check) check_mask(got, want);
+    if (want.label_check) check_label(got, want);
     if (got.user == RES_PIXEL) begin
       if (!first_pixel.exists(want.stripe)) first_pixel[want.stripe] = clk_cycle;
       last_pixel[want.stripe] = clk_cycle;
@@ -355,8 +370,14 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       res_tready <= 1'b0;
+      res_waited = 1'b0;
     end else begin
-      if (res_tvalid && res_tready) check_result({res_tuser, res_tlast, res_tdata});
+      if (res_tvalid && res_tready) begin
+        check_result({res_tuser, res_tlast, res_tdata});
+        res_waited = 1'b0;
+      end else if (res_tvalid) begin
+        res_waited = 1'b1;
+      end
       res_tready <= next_ready();
     end
   end
@@ -475,10 +496,12 @@
   function automatic void expect_job(gtd_job job);
     gtd_model model;
     gtd_model plain;
+    gtd_model unlabelled;
     expect_t  entry;
     model = new();
     model.predict(job.stripe);
-    plain = unmasked_model(job);
+    plain      = model_without(job, 32);
+    unlabelled = model_without(job, 33);
     foreach (model.results[i]) begin
       entry.beat   = model.results[i];
       entry.stripe = job.id;
@@ -487,19 +510,20 @@
       entry.masked = job.masked;
       mark_edges(entry, job, model);
       mark_mask(entry, job, model, plain, i);
+      mark_label(entry, job, unlabelled, i);
       expected.push_back(entry);
     end
   endfunction
 
-  // Prediction of a stripe with masks as if no region were masked, or null
-  // for a stripe without a mask
-  function automatic gtd_model unmasked_model(gtd_job job);
+  // Prediction of a stripe with one header bit cleared in every region (32
+  // for the mask, 33 for the label), or null for a stripe without that bit
+  function automatic gtd_model model_without(gtd_job job, int header_bit);
     gtd_model  model;
     gtd_stripe copy;
     bit        any;
     if (!job.valid || job.masked) return null;
     any = 1'b0;
-    foreach (job.stripe.header_beat[i]) any |= job.stripe.header_beat[i][32];
+    foreach (job.stripe.header_beat[i]) any |= job.stripe.header_beat[i][header_bit];
     if (!any) return null;
     copy                = new();
     copy.config_beat    = job.stripe.config_beat;
@@ -507,7 +531,7 @@
     copy.tolerance_beat = job.stripe.tolerance_beat;
     copy.live           = job.stripe.live;
     copy.live_rows_sent = job.stripe.live_rows_sent;
-    foreach (copy.header_beat[i]) copy.header_beat[i][32] = 1'b0;
+    foreach (copy.header_beat[i]) copy.header_beat[i][header_bit] = 1'b0;
     model = new();
     model.predict(copy);
     return model;
@@ -562,6 +586,52 @@
     if (want.after_reset == 2) isp_reset_masked++;
   endfunction
 
+  function automatic void mark_label(ref expect_t entry, input gtd_job job, input gtd_model unlabelled,
+                                     input int i);
+    int k;
+    entry.label_check = unlabelled != null;
+    if (!entry.label_check) return;
+    k = (entry.beat.user == RES_REGION) ? entry.index - GROUP_BEATS
+                                        : 4 * (entry.index % LIVE_ROW_BEATS) / REGION_WIDTH;
+    entry.unlabelled    = unlabelled.results[i];
+    entry.region_bits   = job.stripe.header_beat[entry.row * REGIONS + k][33:32];
+    entry.previous_bits = 2'b00;
+    if (entry.row > 0) entry.previous_bits = job.stripe.header_beat[(entry.row - 1) * REGIONS + k][33:32];
+    entry.after_reset   = (entry.row == 0) ? job.after_reset : 0;
+  endfunction
+
+  // A label region's pixel beats carry no defect, and every other field of
+  // every beat is as if no region had a label, the statistics included. The
+  // record still echoes the label bit.
+  function automatic void check_label(gtd_beat_t got, expect_t want);
+    gtd_beat_t plain;
+    plain = want.unlabelled;
+    if (got.user == RES_REGION) plain.data[1] = want.region_bits[1];
+    if (got.user == RES_PIXEL && want.region_bits[1]) begin
+      for (int j = 0; j < 4; j++) begin
+        if (got.data[16 * j + 9])
+          fail($sformatf("stripe %0d row %0d beat %0d: defect in a label region, lane %0d",
+                         want.stripe, want.row, want.index, j));
+        if (plain.data[16 * j + 9]) begin
+          labels_cleared++;
+          if (got.data[16 * j +: 9] == plain.data[16 * j +: 9]) residuals_kept++;
+        end
+        plain.data[16 * j + 9] = 1'b0;
+      end
+      if (res_waited && want.region_bits == 2'b10) labels_held++;
+    end
+    if (got != plain)
+      fail($sformatf("stripe %0d row %0d beat %0d with labels: got %s, without labels %s",
+                     want.stripe, want.row, want.index, describe(got), describe(plain)));
+    if (got.user != RES_REGION) return;
+    if (want.region_bits == 2'b10) label_records++;
+    if (want.region_bits == 2'b11) label_masked++;
+    if (want.row > 0 && want.region_bits == 2'b10 && want.previous_bits == 2'b00) labels_set++;
+    if (want.row > 0 && want.region_bits == 2'b00 && want.previous_bits == 2'b10) labels_released++;
+    if (want.region_bits == 2'b10 && want.after_reset == 1) core_reset_labels++;
+    if (want.region_bits == 2'b10 && want.after_reset == 2) isp_reset_labels++;
+  endfunction
+
   // Lanes of a pixel beat whose vertical fraction is exactly one half, or
   // whose in-field value equals its minimum or maximum
   function automatic void mark_edges(ref expect_t entry, input gtd_job job, input gtd_model model);
@@ -581,8 +651,10 @@
       k     = (4 * (entry.index % LIVE_ROW_BEATS) + j) / REGION_WIDTH;
       norm  = gtd_model::normalize(row.gain[k], row.offset[k], row.pixel[index]);
       entry.half[j]   = row.half[index];
-      entry.at_min[j] = !row.oof[index] && !row.masked[k] && norm == int'(bounds[16 * j +: 8]);
-      entry.at_max[j] = !row.oof[index] && !row.masked[k] && norm == int'(bounds[16 * j + 8 +: 8]);
+      entry.at_min[j] = !row.oof[index] && !row.masked[k] && !row.label[k]
+                        && norm == int'(bounds[16 * j +: 8]);
+      entry.at_max[j] = !row.oof[index] && !row.masked[k] && !row.label[k]
+                        && norm == int'(bounds[16 * j + 8 +: 8]);
     end
   endfunction
 
@@ -1050,8 +1122,8 @@
     wait_done();
   endtask
 
-  // Vertical fractions of exactly one half, pixels on their bounds and
-  // region masks
+  // Vertical fractions of exactly one half, pixels on their bounds, region
+  // masks and label regions
   task automatic test_eco();
     gtd_job jobs [$];
     builder.edge_bounds = 1'b1;
@@ -1074,20 +1146,37 @@
     load(jobs);
     wait_done();
 
-    // One region in four masked at random, with a stalling consumer
+    // Labels alone and on a masked region, labels that come and go between
+    // rows, then a row with every region labelled
+    jobs.delete();
+    builder.row_labels = '{8'b0000_0110, 8'b1100_0011, 8'b0010_0001};
+    builder.row_masks  = '{8'b0000_0100, 8'b0001_0000, 8'b0000_0000};
+    jobs.push_back(job_for(0.6, 1.0, 1.0, 2.0, 1.0, 3, PATTERN_TEXTURE));
+    builder.row_labels = '{8'b1111_1111};
+    builder.row_masks.delete();
+    jobs.push_back(job_for(-1.0, 1.0, 1.0, 4.0, 2.0, 1, PATTERN_NOISE));
+    builder.row_labels.delete();
+    jobs[0].early_next = 1'b1;
+    load(jobs);
+    wait_done();
+
+    // One region in four masked and one in four labelled at random, with a
+    // stalling consumer
     jobs.delete();
-    builder.mask_pct = 25;
-    ready_mode       = READY_RANDOM;
-    ready_pct        = 70;
+    builder.mask_pct  = 25;
+    builder.label_pct = 25;
+    ready_mode        = READY_RANDOM;
+    ready_pct         = 70;
     jobs.push_back(job_for(-2.0, 1.02, 0.98, 6.0, 3.0, 3, PATTERN_TEXTURE));
     jobs.push_back(job_for(1.6, 0.98, 1.02, 4.0, 0.0, 2, PATTERN_NOISE));
-    builder.mask_pct = 0;
+    builder.mask_pct  = 0;
+    builder.label_pct = 0;
     jobs[0].early_next = 1'b1;
     load(jobs);
     wait_done();
     ready_mode = READY_ALWAYS;
 
-    // Masks in the first region row after a core reset
+    // Masks and labels in the first region row after a core reset
     jobs.delete();
     jobs.push_back(job_for(1.0, 1.0, 1.0, 3.0, 2.0, 2, PATTERN_TEXTURE));
     load(jobs);
@@ -1099,24 +1188,28 @@
     flush_live();
     wait_clk(12);
     jobs.delete();
-    builder.row_masks = '{8'b0100_0010};
+    builder.row_masks  = '{8'b0100_0010};
+    builder.row_labels = '{8'b0010_0100};
     jobs.push_back(job_for(-0.7, 1.0, 1.0, 2.0, 1.0, 2, PATTERN_TEXTURE));
     builder.row_masks.delete();
+    builder.row_labels.delete();
     jobs[0].after_reset = 1;
     load(jobs);
     #(rng.uniform(0.3, 7.0));
     rst_n = 1'b1;
     wait_done();
 
-    // Masks in the first region row after an ISP reset
+    // Masks and labels in the first region row after an ISP reset
     jobs.delete();
     jobs.push_back(job_for(0.5, 1.0, 1.0, 2.0, 1.0, 2, PATTERN_TEXTURE));
     load(jobs);
     wait_taken(jobs[0].id, 1, rng.range(100, 600));
     jobs.delete();
-    builder.row_masks = '{8'b0001_0100, 8'b0010_0000};
+    builder.row_masks  = '{8'b0001_0100, 8'b0010_0000};
+    builder.row_labels = '{8'b1001_1000, 8'b0000_0100};
     jobs.push_back(restart_job(1.2, 2));
     builder.row_masks.delete();
+    builder.row_labels.delete();
     jobs[0].after_reset = 2;
     isp_reset_and_restart(jobs, 1'b0);
     wait_done();
@@ -1131,6 +1224,7 @@
     builder.edge_bounds = 1'b0;
     check_edges();
     check_masks();
+    check_labels();
   endtask
 
   // Every lane must have been checked on each edge case
@@ -1164,6 +1258,25 @@
     if (isp_reset_masked == 0)  fail("no masked region in the first row after an ISP reset");
   endfunction
 
+  // Every label case must have been checked
+  function automatic void check_labels();
+    $display("label region records checked %0d, labelled and masked %0d", label_records, label_masked);
+    $display("defects cleared by a label %0d, residuals kept %0d", labels_cleared, residuals_kept);
+    $display("labels set between rows %0d, released between rows %0d", labels_set, labels_released);
+    $display("label pixel beats held by res_tready %0d", labels_held);
+    $display("label records in the first row after a core reset %0d, after an ISP reset %0d",
+             core_reset_labels, isp_reset_labels);
+    if (label_records == 0)     fail("no label region record checked");
+    if (label_masked == 0)      fail("no region both labelled and masked checked");
+    if (labels_cleared == 0)    fail("no defect cleared by a label");
+    if (residuals_kept == 0)    fail("no residual checked beside a cleared defect");
+    if (labels_set == 0)        fail("no label set between region rows");
+    if (labels_released == 0)   fail("no label released between region rows");
+    if (labels_held == 0)       fail("no label pixel beat held by res_tready");
+    if (core_reset_labels == 0) fail("no label region in the first row after a core reset");
+    if (isp_reset_labels == 0)  fail("no label region in the first row after an ISP reset");
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
