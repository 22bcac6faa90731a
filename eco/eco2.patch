diff --git a/rtl/mirandela.sv b/rtl/mirandela.sv
index 3d5e005..627c3cf 100644
--- a/rtl/mirandela.sv
+++ b/rtl/mirandela.sv
@@ -485,6 +485,15 @@ module mirandela
   logic [24:0] snap_sumsq [8];
   logic        snap_half;
   logic        warp_half;
+  logic        stats_slot;
+  logic [7:0]  stats_mask;
+
+  // Region masks of the row at the statistics, from its stored headers
+  always_comb begin
+    for (int region = 0; region < 8; region++) begin
+      stats_mask[region] = hdr_reserved[stats_slot][region][0];
+    end
+  end
 
   region_stats u_region_stats (
     .clk        (clk),
@@ -496,6 +505,7 @@ module mirandela
     .in_row     (c5_row),
     .in_index   (c5_index),
     .in_rr_last (c5_rr_last),
+    .in_mask    (stats_mask),
     .snap_valid (snap_valid),
     .snap_sum   (snap_sum),
     .snap_sumsq (snap_sumsq)
@@ -583,6 +593,7 @@ module mirandela
     .rr_start         (rr_start),
     .rr_hdr_slot      (hdr_warp_slot),
     .warp_half        (warp_half),
+    .wr_hdr_slot      (stats_slot),
     .wr_valid         (c5_valid),
     .wr_pixel         (interp_pixel),
     .wr_infield       (c5_infield),
@@ -699,6 +710,10 @@ module mirandela
   a_header_held: assert property (@(posedge clk) disable iff (!core_rst_n)
     grp_valid |-> hdr_valid[fetch_slot])
     else $error("group fetched while its header slot is not valid");
+
+  a_mask_held: assert property (@(posedge clk) disable iff (!core_rst_n)
+    c5_valid |-> hdr_valid[stats_slot])
+    else $error("statistics took a group whose header slot is not valid");
   // verilator lint_on SYNCASYNCNET
 `endif
 
diff --git a/rtl/pingpong_ctrl.sv b/rtl/pingpong_ctrl.sv
index 7c4bb40..b817950 100644
--- a/rtl/pingpong_ctrl.sv
+++ b/rtl/pingpong_ctrl.sv
@@ -12,6 +12,7 @@ module pingpong_ctrl
   input  logic        rr_start,
   input  logic        rr_hdr_slot,
   output logic        warp_half,
+  output logic        wr_hdr_slot,
   input  logic        wr_valid,
   input  logic [7:0]  wr_pixel [4],
   input  logic [3:0]  wr_infield,
@@ -118,6 +119,9 @@ module pingpong_ctrl
     end
   end
 
+  // Header slot of the region row whose groups the statistics take
+  assign wr_hdr_slot = row_slot[write_half];
+
   // --------------------------------------------------------------------------
   // Readout sequencing (P0)
   // --------------------------------------------------------------------------
diff --git a/rtl/region_stats.sv b/rtl/region_stats.sv
index 8414582..e67003b 100644
--- a/rtl/region_stats.sv
+++ b/rtl/region_stats.sv
@@ -14,6 +14,7 @@ module region_stats
   input  logic [3:0]  in_row,
   input  logic [5:0]  in_index,
   input  logic        in_rr_last,
+  input  logic [7:0]  in_mask,
   output logic        snap_valid,
   output logic [16:0] snap_sum [8],
   output logic [24:0] snap_sumsq [8]
@@ -31,6 +32,9 @@ module region_stats
   logic [16:0] group_sumsq_high;
   logic [15:0] square [4];
 
+  // A group of a masked region is dropped here, so its region's gate stays
+  // closed for the row and the accumulators keep the zero of their restart.
+  // group_last still marks the row end when region 7 is masked.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       group_valid <= 1'b0;
@@ -39,7 +43,7 @@ module region_stats
       group_valid <= 1'b0;
       group_last  <= 1'b0;
     end else begin
-      group_valid <= in_valid;
+      group_valid <= in_valid && !in_mask[in_index[5:3]];
       group_last  <= in_valid && in_rr_last;
     end
   end
@@ -74,7 +78,7 @@ module region_stats
       row_end    <= 1'b0;
       snap_valid <= 1'b0;
     end else begin
-      row_end    <= group_valid && group_last;
+      row_end    <= group_last;
       snap_valid <= row_end;
     end
   end
diff --git a/rtl/result_packer.sv b/rtl/result_packer.sv
index 0727c33..fb8b860 100644
--- a/rtl/result_packer.sv
+++ b/rtl/result_packer.sv
@@ -53,6 +53,11 @@ module result_packer (
   logic [9:0]  oof_count [8];
   logic [2:0]  oof_beat;
   logic        row_open;
+  logic [63:0] defect_clear;
+
+  // Bit 0 of the echoed reserved field masks the region, which clears the
+  // defect flags of its pixel beats and keeps their residuals.
+  assign defect_clear = echo[in_region][0] ? 64'h0200_0200_0200_0200 : '0;
 
   assign oof_beat = 3'(in_data[10]) + 3'(in_data[26]) + 3'(in_data[42]) + 3'(in_data[58]);
 
@@ -113,7 +118,7 @@ module result_packer (
       push_kind = KIND_REGION;
       push_last = in_last;
     end else begin
-      push_data = in_data;
+      push_data = in_data & ~defect_clear;
       push_kind = KIND_PIXEL;
       push_last = 1'b0;
     end
diff --git a/tb/gtd_model_pkg.sv b/tb/gtd_model_pkg.sv
index bf62598..915138a 100644
--- a/tb/gtd_model_pkg.sv
+++ b/tb/gtd_model_pkg.sv
@@ -158,6 +158,7 @@ package gtd_model_pkg;
     int     pixel [ROW_PIXELS];
     bit     oof   [ROW_PIXELS];
     bit     half  [ROW_PIXELS];
+    bit     masked    [REGIONS];
     longint sum       [REGIONS];
     longint square    [REGIONS];
     int     oof_count [REGIONS];
@@ -273,6 +274,8 @@ package gtd_model_pkg;
       logic [63:0]   header;
       row = new();
       for (k = 0; k < REGIONS; k++) begin
+        header           = stripe.header_beat[n * REGIONS + k];
+        row.masked[k]    = header[32];
         row.sum[k]       = 0;
         row.square[k]    = 0;
         row.oof_count[k] = 0;
@@ -285,8 +288,10 @@ package gtd_model_pkg;
           row.pixel[index] = pixel;
           row.oof[index]   = oof;
           row.half[index]  = half;
-          row.sum[k]       += pixel;
-          row.square[k]    += pixel * pixel;
+          if (!row.masked[k]) begin
+            row.sum[k]    += pixel;
+            row.square[k] += pixel * pixel;
+          end
           if (oof) row.oof_count[k]++;
         end
       end
@@ -353,6 +358,7 @@ package gtd_model_pkg;
                                             int'(bounds[16 * j +: 8]),
                                             int'(bounds[16 * j + 8 +: 8]),
                                             row.oof[index]);
+          if (row.masked[k]) beat.data[16 * j + 9] = 1'b0;
         end
         results.push_back(beat);
       end
diff --git a/tb/gtd_stim_pkg.sv b/tb/gtd_stim_pkg.sv
index d3788aa..6e86860 100644
--- a/tb/gtd_stim_pkg.sv
+++ b/tb/gtd_stim_pkg.sv
@@ -82,7 +82,8 @@ package gtd_stim_pkg;
     PATTERN_TEXTURE,
     PATTERN_LEVELS,
     PATTERN_NOISE,
-    PATTERN_FLAT
+    PATTERN_FLAT,
+    PATTERN_FAINT
   } gtd_pattern_e;
 
   typedef enum int {
@@ -104,6 +105,7 @@ package gtd_stim_pkg;
     bit        header_gaps;
     bit        masked;
     int        rows_to_send;
+    int        after_reset;
   endclass
 
   // ---------------------------------------------------------------------------
@@ -114,6 +116,8 @@ package gtd_stim_pkg;
     gtd_random rng;
     bit        junk_reserved = 1;
     bit        edge_bounds   = 0;
+    int        mask_pct      = 0;
+    bit [7:0]  row_masks [$];
 
     function new(gtd_random generator);
       rng = generator;
@@ -184,6 +188,9 @@ package gtd_stim_pkg;
               if (col / REGION_WIDTH != 3) value = value + rng.range(-2, 2) + (col + row) % 5;
             end
             PATTERN_FLAT: value = 90 + (row / 37);
+            PATTERN_FAINT: begin
+              value = base[col / REGION_WIDTH] + rng.range(-2, 2);
+            end
             default:      value = rng.range(0, 255);
           endcase
           stripe.live[row * STRIPE_WIDTH + col] = 8'(clamp(value, 0, 255));
@@ -200,6 +207,7 @@ package gtd_stim_pkg;
       int            mean_field;
       int            dev_field;
       logic [12:0]   unused;
+      logic [15:0]   reserved;
       row = gtd_model::region_row(stripe, cfg, n);
       for (int k = 0; k < REGIONS; k++) begin
         root      = isqrt(512 * row.square[k] - row.sum[k] * row.sum[k]);
@@ -223,8 +231,11 @@ package gtd_stim_pkg;
           mean_field = rng.range(0, 65535);
           dev_field  = rng.range(0, 65535);
         end
-        unused = junk_reserved ? 13'(rng.next()) : '0;
-        stripe.header_beat[n * REGIONS + k] = {unused, 3'(k), 16'(rng.next()),
+        unused   = junk_reserved ? 13'(rng.next()) : '0;
+        reserved = 16'(rng.next());
+        if (n < row_masks.size()) reserved[0] = row_masks[n][k];
+        else                      reserved[0] = mask_pct > 0 && rng.chance(mask_pct);
+        stripe.header_beat[n * REGIONS + k] = {unused, 3'(k), reserved,
                                                16'(dev_field), 16'(mean_field)};
       end
     endfunction
@@ -282,6 +293,7 @@ package gtd_stim_pkg;
       rows = (cfg.check_code() == 0) ? cfg.live_rows + extra_rows : rng.range(1, 24);
       fill_live(stripe, rows, pattern);
       stripe.header_beat    = new[REGIONS * cfg.region_rows];
+      foreach (stripe.header_beat[i]) stripe.header_beat[i] = '0;
       stripe.tolerance_beat = new[GROUP_BEATS * cfg.region_rows];
       for (int n = 0; n < cfg.region_rows; n++) begin
         if (cfg.check_code() == 0) begin
diff --git a/tb/mirandela_tb.sv b/tb/mirandela_tb.sv
index c7b4f85..f43884b 100644
--- a/tb/mirandela_tb.sv
+++ b/tb/mirandela_tb.sv
@@ -102,6 +102,12 @@ module mirandela_tb;
     bit [3:0]  half;
     bit [3:0]  at_min;
     bit [3:0]  at_max;
+    bit        mask_check;
+    bit        region_masked;
+    bit        was_masked;
+    int        after_reset;
+    bit [63:0] header;
+    gtd_beat_t plain;
   } expect_t;
 
   string        test_name   = "aligned";
@@ -131,6 +137,13 @@ module mirandela_tb;
   int     half_checked [4] = '{default: 0};
   int     min_checked  [4] = '{default: 0};
   int     max_checked  [4] = '{default: 0};
+  int     masked_records    = 0;
+  int     defects_cleared   = 0;
+  int     neighbour_beats   = 0;
+  int     masks_set         = 0;
+  int     masks_released    = 0;
+  int     core_reset_masked = 0;
+  int     isp_reset_masked  = 0;
 
   function automatic void fail(string message);
     errors++;
@@ -329,6 +342,7 @@ module mirandela_tb;
       fail($sformatf("result mismatch in stripe %0d row %0d beat %0d: got %s (last %0d), expected %s (last %0d)",
                      want.stripe, want.row, want.index, describe(got), got.last,
                      describe(want.beat), want.beat.last));
+    if (want.mask_check) check_mask(got, want);
     if (got.user == RES_PIXEL) begin
       if (!first_pixel.exists(want.stripe)) first_pixel[want.stripe] = clk_cycle;
       last_pixel[want.stripe] = clk_cycle;
@@ -460,9 +474,11 @@ module mirandela_tb;
 
   function automatic void expect_job(gtd_job job);
     gtd_model model;
+    gtd_model plain;
     expect_t  entry;
     model = new();
     model.predict(job.stripe);
+    plain = unmasked_model(job);
     foreach (model.results[i]) begin
       entry.beat   = model.results[i];
       entry.stripe = job.id;
@@ -470,10 +486,82 @@ module mirandela_tb;
       entry.index  = job.valid ? i % (GROUP_BEATS + REGIONS) : 0;
       entry.masked = job.masked;
       mark_edges(entry, job, model);
+      mark_mask(entry, job, model, plain, i);
       expected.push_back(entry);
     end
   endfunction
 
+  // Prediction of a stripe with masks as if no region were masked, or null
+  // for a stripe without a mask
+  function automatic gtd_model unmasked_model(gtd_job job);
+    gtd_model  model;
+    gtd_stripe copy;
+    bit        any;
+    if (!job.valid || job.masked) return null;
+    any = 1'b0;
+    foreach (job.stripe.header_beat[i]) any |= job.stripe.header_beat[i][32];
+    if (!any) return null;
+    copy                = new();
+    copy.config_beat    = job.stripe.config_beat;
+    copy.header_beat    = job.stripe.header_beat;
+    copy.tolerance_beat = job.stripe.tolerance_beat;
+    copy.live           = job.stripe.live;
+    copy.live_rows_sent = job.stripe.live_rows_sent;
+    foreach (copy.header_beat[i]) copy.header_beat[i][32] = 1'b0;
+    model = new();
+    model.predict(copy);
+    return model;
+  endfunction
+
+  function automatic void mark_mask(ref expect_t entry, input gtd_job job, input gtd_model model,
+                                    input gtd_model plain, input int i);
+    int k;
+    entry.mask_check = plain != null;
+    if (!entry.mask_check) return;
+    k = (entry.beat.user == RES_REGION) ? entry.index - GROUP_BEATS
+                                        : 4 * (entry.index % LIVE_ROW_BEATS) / REGION_WIDTH;
+    entry.plain         = plain.results[i];
+    entry.header        = job.stripe.header_beat[entry.row * REGIONS + k];
+    entry.region_masked = model.rows[entry.row].masked[k];
+    entry.was_masked    = entry.row > 0 && model.rows[entry.row - 1].masked[k];
+    entry.after_reset   = (entry.row == 0) ? job.after_reset : 0;
+  endfunction
+
+  // A masked region's pixel beats carry no defect and its record the solver's
+  // result for S = Q = 0. Every other beat is as if no region were masked.
+  function automatic void check_mask(gtd_beat_t got, expect_t want);
+    logic [63:0] record;
+    if (!want.region_masked) begin
+      if (got != want.plain)
+        fail($sformatf("stripe %0d row %0d beat %0d beside a masked region: got %s, unmasked %s",
+                       want.stripe, want.row, want.index, describe(got), describe(want.plain)));
+      neighbour_beats++;
+      if (got.user == RES_REGION && want.was_masked) masks_released++;
+      return;
+    end
+    if (got.user == RES_PIXEL) begin
+      for (int j = 0; j < 4; j++) begin
+        if (got.data[16 * j + 9])
+          fail($sformatf("stripe %0d row %0d beat %0d: defect in a masked region, lane %0d",
+                         want.stripe, want.row, want.index, j));
+        defects_cleared += int'(want.plain.data[16 * j + 9]);
+      end
+      return;
+    end
+    record        = want.plain.data;
+    record[15:0]  = want.header[47:32];
+    record[31:16] = 16'd4096;
+    record[49:32] = 18'(want.header[15:4]);
+    record[63]    = 1'b1;
+    if (got.data != record)
+      fail($sformatf("stripe %0d row %0d: masked region record %s, expected %h",
+                     want.stripe, want.row, describe(got), record));
+    masked_records++;
+    if (want.row > 0 && !want.was_masked) masks_set++;
+    if (want.after_reset == 1) core_reset_masked++;
+    if (want.after_reset == 2) isp_reset_masked++;
+  endfunction
+
   // Lanes of a pixel beat whose vertical fraction is exactly one half, or
   // whose in-field value equals its minimum or maximum
   function automatic void mark_edges(ref expect_t entry, input gtd_job job, input gtd_model model);
@@ -493,8 +581,8 @@ module mirandela_tb;
       k     = (4 * (entry.index % LIVE_ROW_BEATS) + j) / REGION_WIDTH;
       norm  = gtd_model::normalize(row.gain[k], row.offset[k], row.pixel[index]);
       entry.half[j]   = row.half[index];
-      entry.at_min[j] = !row.oof[index] && norm == int'(bounds[16 * j +: 8]);
-      entry.at_max[j] = !row.oof[index] && norm == int'(bounds[16 * j + 8 +: 8]);
+      entry.at_min[j] = !row.oof[index] && !row.masked[k] && norm == int'(bounds[16 * j +: 8]);
+      entry.at_max[j] = !row.oof[index] && !row.masked[k] && norm == int'(bounds[16 * j + 8 +: 8]);
     end
   endfunction
 
@@ -962,7 +1050,8 @@ module mirandela_tb;
     wait_done();
   endtask
 
-  // Vertical fractions of exactly one half and pixels on their bounds
+  // Vertical fractions of exactly one half, pixels on their bounds and
+  // region masks
   task automatic test_eco();
     gtd_job jobs [$];
     builder.edge_bounds = 1'b1;
@@ -972,8 +1061,76 @@ module mirandela_tb;
     jobs[0].early_next = 1'b1;
     load(jobs);
     wait_done();
+
+    // Masked regions between unmasked ones, masks that change between rows,
+    // region 7 masked at the row end and a row with every region masked
+    jobs.delete();
+    builder.row_masks = '{8'b0000_1000, 8'b1010_0001, 8'b0000_1001};
+    jobs.push_back(job_for(0.8, 1.0, 1.0, 3.0, 1.0, 3, PATTERN_TEXTURE));
+    builder.row_masks = '{8'b1000_0000, 8'b1111_1111};
+    jobs.push_back(job_for(-1.2, 1.0, 1.0, 5.0, 2.0, 2, PATTERN_TEXTURE));
+    builder.row_masks.delete();
+    jobs[0].early_next = 1'b1;
+    load(jobs);
+    wait_done();
+
+    // One region in four masked at random, with a stalling consumer
+    jobs.delete();
+    builder.mask_pct = 25;
+    ready_mode       = READY_RANDOM;
+    ready_pct        = 70;
+    jobs.push_back(job_for(-2.0, 1.02, 0.98, 6.0, 3.0, 3, PATTERN_TEXTURE));
+    jobs.push_back(job_for(1.6, 0.98, 1.02, 4.0, 0.0, 2, PATTERN_NOISE));
+    builder.mask_pct = 0;
+    jobs[0].early_next = 1'b1;
+    load(jobs);
+    wait_done();
+    ready_mode = READY_ALWAYS;
+
+    // Masks in the first region row after a core reset
+    jobs.delete();
+    jobs.push_back(job_for(1.0, 1.0, 1.0, 3.0, 2.0, 2, PATTERN_TEXTURE));
+    load(jobs);
+    wait_taken(jobs[0].id, 0, 300 + rng.range(0, 200));
+    #(rng.uniform(0.3, 7.0));
+    rst_n = 1'b0;
+    flush_tolerance();
+    expected.delete();
+    flush_live();
+    wait_clk(12);
+    jobs.delete();
+    builder.row_masks = '{8'b0100_0010};
+    jobs.push_back(job_for(-0.7, 1.0, 1.0, 2.0, 1.0, 2, PATTERN_TEXTURE));
+    builder.row_masks.delete();
+    jobs[0].after_reset = 1;
+    load(jobs);
+    #(rng.uniform(0.3, 7.0));
+    rst_n = 1'b1;
+    wait_done();
+
+    // Masks in the first region row after an ISP reset
+    jobs.delete();
+    jobs.push_back(job_for(0.5, 1.0, 1.0, 2.0, 1.0, 2, PATTERN_TEXTURE));
+    load(jobs);
+    wait_taken(jobs[0].id, 1, rng.range(100, 600));
+    jobs.delete();
+    builder.row_masks = '{8'b0001_0100, 8'b0010_0000};
+    jobs.push_back(restart_job(1.2, 2));
+    builder.row_masks.delete();
+    jobs[0].after_reset = 2;
+    isp_reset_and_restart(jobs, 1'b0);
+    wait_done();
+
+    // Faint regions, whose roots lie between 512 and 1,024, so that the lowest
+    // radicand bits reach the gain
+    jobs.delete();
+    jobs.push_back(job_for(0.0, 1.0, 1.0, 0.0, 0.0, 3, PATTERN_FAINT));
+    load(jobs);
+    wait_done();
+
     builder.edge_bounds = 1'b0;
     check_edges();
+    check_masks();
   endtask
 
   // Every lane must have been checked on each edge case
@@ -991,6 +1148,22 @@ module mirandela_tb;
     end
   endfunction
 
+  // Every mask case must have been checked
+  function automatic void check_masks();
+    $display("masked region records checked %0d, defects cleared %0d, beats beside masked regions %0d",
+             masked_records, defects_cleared, neighbour_beats);
+    $display("masks set between rows %0d, released between rows %0d", masks_set, masks_released);
+    $display("masked records in the first row after a core reset %0d, after an ISP reset %0d",
+             core_reset_masked, isp_reset_masked);
+    if (masked_records == 0)    fail("no masked region record checked");
+    if (defects_cleared == 0)   fail("no defect cleared by a mask");
+    if (neighbour_beats == 0)   fail("no beat beside a masked region checked");
+    if (masks_set == 0)         fail("no mask set between region rows");
+    if (masks_released == 0)    fail("no mask released between region rows");
+    if (core_reset_masked == 0) fail("no masked region in the first row after a core reset");
+    if (isp_reset_masked == 0)  fail("no masked region in the first row after an ISP reset");
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
