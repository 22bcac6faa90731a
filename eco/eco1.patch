diff --git a/rtl/bilinear_interp.sv b/rtl/bilinear_interp.sv
index 427e2f6..4b18141 100644
--- a/rtl/bilinear_interp.sv
+++ b/rtl/bilinear_interp.sv
@@ -74,7 +74,7 @@ module bilinear_interp (
     end
   end
 
-  assign pixel    = w_q[23:16];
+  assign pixel    = w_q[23:16] + {7'd0, w_q[15]};
   assign fraction = w_q[15:0];
 
 endmodule
diff --git a/rtl/norm_compare.sv b/rtl/norm_compare.sv
index 1ab32f0..4b6e42e 100644
--- a/rtl/norm_compare.sv
+++ b/rtl/norm_compare.sv
@@ -127,7 +127,7 @@ module norm_compare
       bound_min = p3_carry[16 * j +: 8];
       bound_max = p3_carry[16 * j + 8 +: 8];
       middle    = ({1'b0, bound_min} + {1'b0, bound_max}) >> 1;
-      defect    = !p3_oof[j] && (p3_norm[j] <= bound_min || p3_norm[j] >= bound_max);
+      defect    = !p3_oof[j] && (p3_norm[j] < bound_min || p3_norm[j] > bound_max);
       residual  = {1'b0, p3_norm[j]} - middle;
 
       pixel_data[16 * j +: 16] = {5'd0, p3_oof[j], defect, residual};
diff --git a/tb/gtd_model_pkg.sv b/tb/gtd_model_pkg.sv
index 2ddabc4..bf62598 100644
--- a/tb/gtd_model_pkg.sv
+++ b/tb/gtd_model_pkg.sv
@@ -157,6 +157,7 @@ package gtd_model_pkg;
   class gtd_region_row;
     int     pixel [ROW_PIXELS];
     bit     oof   [ROW_PIXELS];
+    bit     half  [ROW_PIXELS];
     longint sum       [REGIONS];
     longint square    [REGIONS];
     int     oof_count [REGIONS];
@@ -170,11 +171,13 @@ package gtd_model_pkg;
   // ---------------------------------------------------------------------------
 
   class gtd_model;
-    gtd_beat_t results [$];
+    gtd_beat_t     results [$];
+    gtd_region_row rows [$];
 
-    // Interpolation of golden pixel (u, v)
+    // Interpolation of golden pixel (u, v), where half marks a vertical
+    // fraction of exactly one half, which rounds up
     static function void warp(gtd_stripe stripe, gtd_config cfg, int u, int v,
-                              output int pixel, output bit oof);
+                              output int pixel, output bit oof, output bit half);
       longint      x;
       longint      y;
       logic [31:0] x_word;
@@ -211,7 +214,8 @@ package gtd_model_pkg;
          + longint'(stripe.live_pixel(cy1, cx1)) * fx;
       w  = h0 * (256 - fy) + h1 * fy;
 
-      pixel = int'(w >>> 16);
+      pixel = int'((w + 32768) >>> 16);
+      half  = (w % 65536) == 32768;
       oof   = !(xi >= 0 && xi <= STRIPE_WIDTH - 2 && yi >= 0 && yi <= cfg.live_rows - 2);
     endfunction
 
@@ -249,7 +253,7 @@ package gtd_model_pkg;
       int          residual;
       logic [15:0] field;
       norm     = normalize(gain, offset, pixel);
-      defect   = !oof && (norm <= low || norm >= high);
+      defect   = !oof && (norm < low || norm > high);
       residual = norm - ((low + high) >> 1);
       field        = '0;
       field[8:0]   = residual[8:0];
@@ -263,6 +267,7 @@ package gtd_model_pkg;
       gtd_region_row row;
       int            pixel;
       bit            oof;
+      bit            half;
       int            index;
       int            k;
       logic [63:0]   header;
@@ -274,11 +279,12 @@ package gtd_model_pkg;
       end
       for (int r = 0; r < REGION_HEIGHT; r++) begin
         for (int u = 0; u < STRIPE_WIDTH; u++) begin
-          warp(stripe, cfg, u, REGION_HEIGHT * n + r, pixel, oof);
+          warp(stripe, cfg, u, REGION_HEIGHT * n + r, pixel, oof, half);
           index            = r * STRIPE_WIDTH + u;
           k                = u / REGION_WIDTH;
           row.pixel[index] = pixel;
           row.oof[index]   = oof;
+          row.half[index]  = half;
           row.sum[k]       += pixel;
           row.square[k]    += pixel * pixel;
           if (oof) row.oof_count[k]++;
@@ -334,6 +340,7 @@ package gtd_model_pkg;
       int            index;
       int            k;
       row = region_row(stripe, cfg, n);
+      rows.push_back(row);
       for (int i = 0; i < GROUP_BEATS; i++) begin
         bounds    = stripe.tolerance_beat[n * GROUP_BEATS + i];
         beat.user = RES_PIXEL;
diff --git a/tb/gtd_stim_pkg.sv b/tb/gtd_stim_pkg.sv
index 704cd72..d3788aa 100644
--- a/tb/gtd_stim_pkg.sv
+++ b/tb/gtd_stim_pkg.sv
@@ -113,6 +113,7 @@ package gtd_stim_pkg;
   class gtd_builder;
     gtd_random rng;
     bit        junk_reserved = 1;
+    bit        edge_bounds   = 0;
 
     function new(gtd_random generator);
       rng = generator;
@@ -245,7 +246,19 @@ package gtd_stim_pkg;
           norm  = gtd_model::normalize(row.gain[k], row.offset[k], row.pixel[index]);
           low   = int'(clamp(norm - rng.range(0, 7), 0, 255));
           high  = int'(clamp(norm + rng.range(0, 7), 0, 255));
-          if (rng.chance(random_pct)) begin
+          if (edge_bounds) begin
+            case (rng.range(0, 5))
+              0:       low  = norm;
+              1:       high = norm;
+              2: begin
+                low  = norm;
+                high = norm;
+              end
+              3:       low  = int'(clamp(norm + 1, 0, 255));
+              4:       high = int'(clamp(norm - 1, 0, 255));
+              default: ;
+            endcase
+          end else if (rng.chance(random_pct)) begin
             low  = rng.range(0, 255);
             high = rng.range(0, 255);
           end
diff --git a/tb/mirandela_tb.sv b/tb/mirandela_tb.sv
index 41c22ce..c7b4f85 100644
--- a/tb/mirandela_tb.sv
+++ b/tb/mirandela_tb.sv
@@ -99,6 +99,9 @@ module mirandela_tb;
     int        row;
     int        index;
     bit        masked;
+    bit [3:0]  half;
+    bit [3:0]  at_min;
+    bit [3:0]  at_max;
   } expect_t;
 
   string        test_name   = "aligned";
@@ -125,6 +128,9 @@ module mirandela_tb;
   longint live_beats      = 0;
   longint first_pixel [int];
   longint last_pixel  [int];
+  int     half_checked [4] = '{default: 0};
+  int     min_checked  [4] = '{default: 0};
+  int     max_checked  [4] = '{default: 0};
 
   function automatic void fail(string message);
     errors++;
@@ -312,6 +318,13 @@ module mirandela_tb;
     endcase
     if (want.masked) same = (got.user == want.beat.user) && (got.last == want.beat.last);
     else             same = (got == want.beat);
+    if (same && !want.masked && got.user == RES_PIXEL) begin
+      for (int j = 0; j < 4; j++) begin
+        half_checked[j] += int'(want.half[j]);
+        min_checked[j]  += int'(want.at_min[j]);
+        max_checked[j]  += int'(want.at_max[j]);
+      end
+    end
     if (!same)
       fail($sformatf("result mismatch in stripe %0d row %0d beat %0d: got %s (last %0d), expected %s (last %0d)",
                      want.stripe, want.row, want.index, describe(got), got.last,
@@ -456,10 +469,35 @@ module mirandela_tb;
       entry.row    = job.valid ? i / (GROUP_BEATS + REGIONS) : -1;
       entry.index  = job.valid ? i % (GROUP_BEATS + REGIONS) : 0;
       entry.masked = job.masked;
+      mark_edges(entry, job, model);
       expected.push_back(entry);
     end
   endfunction
 
+  // Lanes of a pixel beat whose vertical fraction is exactly one half, or
+  // whose in-field value equals its minimum or maximum
+  function automatic void mark_edges(ref expect_t entry, input gtd_job job, input gtd_model model);
+    gtd_region_row row;
+    logic [63:0]   bounds;
+    int            index;
+    int            k;
+    int            norm;
+    entry.half   = '0;
+    entry.at_min = '0;
+    entry.at_max = '0;
+    if (!job.valid || entry.beat.user != RES_PIXEL) return;
+    row    = model.rows[entry.row];
+    bounds = job.stripe.tolerance_beat[entry.row * GROUP_BEATS + entry.index];
+    for (int j = 0; j < 4; j++) begin
+      index = (entry.index / LIVE_ROW_BEATS) * STRIPE_WIDTH + 4 * (entry.index % LIVE_ROW_BEATS) + j;
+      k     = (4 * (entry.index % LIVE_ROW_BEATS) + j) / REGION_WIDTH;
+      norm  = gtd_model::normalize(row.gain[k], row.offset[k], row.pixel[index]);
+      entry.half[j]   = row.half[index];
+      entry.at_min[j] = !row.oof[index] && norm == int'(bounds[16 * j +: 8]);
+      entry.at_max[j] = !row.oof[index] && norm == int'(bounds[16 * j + 8 +: 8]);
+    end
+  endfunction
+
   function automatic void number_jobs(gtd_job jobs [$]);
     foreach (jobs[j]) begin
       jobs[j].id = next_stripe;
@@ -924,6 +962,35 @@ module mirandela_tb;
     wait_done();
   endtask
 
+  // Vertical fractions of exactly one half and pixels on their bounds
+  task automatic test_eco();
+    gtd_job jobs [$];
+    builder.edge_bounds = 1'b1;
+    jobs.push_back(job_for(0.0, 1.0, 1.0, 2.0, 0.5, 2, PATTERN_NOISE));
+    jobs.push_back(job_for(0.0, 1.0, 1.0, 2.5, 3.5, 1, PATTERN_TEXTURE));
+    jobs.push_back(job_for(1.0, 1.0, 1.0, 3.0, 1.0, 2, PATTERN_TEXTURE));
+    jobs[0].early_next = 1'b1;
+    load(jobs);
+    wait_done();
+    builder.edge_bounds = 1'b0;
+    check_edges();
+  endtask
+
+  // Every lane must have been checked on each edge case
+  function automatic void check_edges();
+    $display("half fractions checked by lane: %0d %0d %0d %0d",
+             half_checked[0], half_checked[1], half_checked[2], half_checked[3]);
+    $display("pixels at their minimum checked by lane: %0d %0d %0d %0d",
+             min_checked[0], min_checked[1], min_checked[2], min_checked[3]);
+    $display("pixels at their maximum checked by lane: %0d %0d %0d %0d",
+             max_checked[0], max_checked[1], max_checked[2], max_checked[3]);
+    for (int j = 0; j < 4; j++) begin
+      if (half_checked[j] == 0) fail($sformatf("no half fraction checked in lane %0d", j));
+      if (min_checked[j] == 0)  fail($sformatf("no pixel at its minimum checked in lane %0d", j));
+      if (max_checked[j] == 0)  fail($sformatf("no pixel at its maximum checked in lane %0d", j));
+    end
+  endfunction
+
   // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
@@ -949,6 +1016,7 @@ module mirandela_tb;
       "geometry":   test_geometry();
       "levels":     test_levels();
       "gaps":       test_gaps();
+      "eco":        test_eco();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     report_and_finish();
