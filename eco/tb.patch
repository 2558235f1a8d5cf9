--- a/tb/vmc_model_pkg.sv
+++ b/tb/vmc_model_pkg.sv
@@ -326,6 +326,7 @@
     logic signed [16:0] ymin;
     logic signed [16:0] xmax;
     logic signed [16:0] ymax;
+    logic               front;
     record      = '0;
     clip_vertex = '0;
     if ($isunknown({prim[415:400], prim[383:0], state, version, cull_back})) begin
@@ -384,9 +385,10 @@
     xmax = (17'(max_x >>> 8) < sc_xmax) ? 17'(max_x >>> 8) : sc_xmax;
     ymax = (17'(max_y >>> 8) < sc_ymax) ? 17'(max_y >>> 8) : sc_ymax;
 
-    // culls
+    // facing, with front_cw in bit 207 of the entry, then the culls
+    front = d != 50'sd0 && ((d > 50'sd0) != state[207]);
     if (d == 50'sd0) return 2'd3;
-    if (d < 50'sd0 && cull_back) return 2'd3;
+    if (!front && cull_back) return 2'd3;
     if (xmin > xmax || ymin > ymax) return 2'd3;
 
     // record
@@ -402,10 +404,18 @@
     record[221:208] = xmax[13:0];
     record[235:222] = ymax[13:0];
     record[251:236] = prim[415:400];
-    record[252]     = d > 50'sd0;
+    record[252]     = front;
     record[254:253] = version;
     return 2'd0;
   endfunction
 
+  // COMMIT CHECK
+  // A commit gets ERROR when a scissor bound of the entry is above 16383. Bit 15 of xmin is front_cw and is not
+  // part of the bound.
+  function automatic logic model_scissor_refused(input logic [31:0] word6, input logic [31:0] word7);
+    if ($isunknown({word6, word7})) return 'x;
+    return word6[14] || word6[31:30] != 2'd0 || word7[15:14] != 2'd0 || word7[31:30] != 2'd0;
+  endfunction
+
   // verilator lint_on UNUSEDSIGNAL
 endpackage
--- a/tb/vmc_tb_stim_pkg.sv
+++ b/tb/vmc_tb_stim_pkg.sv
@@ -134,6 +134,14 @@
     return view_state(a, b, 960.0, 540.0, 960.0, 540.0, 16'd0, 16'd0, 16'd1919, 16'd1079);
   endfunction
 
+  // A 1920x1080 view mirrored on x, y or both, with its front_cw bit (bit 15 of xmin).
+  function automatic logic [255:0] mirrored_state(input logic mirror_x, input logic mirror_y, input logic front_cw,
+                                                  input real a, input real b);
+    /*verilator no_inline_task*/
+    return view_state(a, b, mirror_x ? -960.0 : 960.0, mirror_y ? -540.0 : 540.0, 960.0, 540.0, {front_cw, 15'd0},
+                      16'd0, 16'd1919, 16'd1079);
+  endfunction
+
   // TRIANGLES
   // The sign of det[x y w] over the three vertices is the facing after projection, whatever A and
   // B are, as long as every w' is positive.
--- a/tb/bushtit_vmc_tb.sv
+++ b/tb/bushtit_vmc_tb.sv
@@ -266,6 +266,7 @@
   logic [1:0]   version_model = 2'd0;
   logic [15:0]  cull_back_model = '0;
   logic         cull_back_known = 1'b1;     // cleared by a write whose effect is open
+  logic [15:0]  cull_back_open = '0;        // views whose bit a CULL_BACK write in progress changes
   logic [15:0]  credit_error_model = '0;
 
   // staging word of the view-state writes
@@ -277,12 +278,23 @@
   // expected outputs in per-view order
   logic [255:0] expect_record [VIEWS][$];
   int           expect_record_serial [VIEWS][$];
+  logic [1:0]   expect_record_fate [VIEWS][$];
   logic [383:0] expect_clip_vertex [VIEWS][$];
   logic [17:0]  expect_clip_tag [VIEWS][$];
   int           expect_clip_serial [VIEWS][$];
 
+  // A back face is kept in its view's queue even when culled, since a CULL_BACK write with the copy in
+  // flight may let it through. The fate of each entry says whether its record may come, may be missing,
+  // or either.
+  localparam logic [1:0] FATE_SENT   = 2'b01;
+  localparam logic [1:0] FATE_CULLED = 2'b10;
+  localparam logic [1:0] FATE_EITHER = 2'b11;
+
   // counts
   int           serial = 0;
+  int           either_sent = 0;            // copies of either fate that were sent
+  int           either_culled = 0;
+  int           front_records [VIEWS][2];   // records by view and front bit
   int           prims_accepted = 0;
   int           records_seen = 0;
   int           clips_seen = 0;
@@ -338,6 +350,7 @@
     for (int v = 0; v < VIEWS; v++) begin
       records_by_view[v] = 0;
       clips_by_view[v] = 0;
+      front_records[v] = '{0, 0};
       raster_occupancy[v] = 0;
       for (int n = 0; n < 4; n++) outcome_count[v][n] = 0;
       for (int n = 0; n < 4; n++) state_model[n][v] = 'x;
@@ -357,12 +370,17 @@
     logic [1:0]   outcome;
     logic [255:0] record;
     logic [383:0] vertices;
+    logic         back_culled;
     for (int v = 0; v < VIEWS; v++) begin
       if (prim[384+v]) begin
         if (!state_written[version_model][v])
           fail($sformatf("bench: view %0d of version %0d used before it was programmed", v, version_model));
         outcome = model_copy(prim, state_model[version_model][v], 4'(v), version_model, cull_back_model[v], record,
                              vertices);
+        back_culled = 1'b0;
+        if (outcome == 2'd3 && cull_back_model[v])
+          back_culled = model_copy(prim, state_model[version_model][v], 4'(v), version_model, 1'b0, record,
+                                   vertices) == 2'd0;
         outcome_count[v][outcome]++;
         version_copies[version_model]++;
         if (outcome >= 2'd2) version_dropped[version_model]++;
@@ -373,6 +391,14 @@
           2'd0: begin
             expect_record[v].push_back(record);
             expect_record_serial[v].push_back(serial);
+            expect_record_fate[v].push_back((cull_back_open[v] && !record[252]) ? FATE_EITHER : FATE_SENT);
+          end
+          2'd3: begin
+            if (back_culled) begin
+              expect_record[v].push_back(record);
+              expect_record_serial[v].push_back(serial);
+              expect_record_fate[v].push_back(cull_back_open[v] ? FATE_EITHER : FATE_CULLED);
+            end
           end
           2'd1: begin
             expect_clip_vertex[v].push_back(vertices);
@@ -390,6 +416,7 @@
     for (int v = 0; v < VIEWS; v++) begin
       expect_record[v].delete();
       expect_record_serial[v].delete();
+      expect_record_fate[v].delete();
       expect_clip_vertex[v].delete();
       expect_clip_tag[v].delete();
       expect_clip_serial[v].delete();
@@ -401,13 +428,30 @@
     end
   endfunction
 
+  function automatic int records_due(input int view);
+    int total;
+    total = 0;
+    foreach (expect_record_fate[view][n]) total += int'(expect_record_fate[view][n] == FATE_SENT);
+    return total;
+  endfunction
+
   function automatic int expectations_left();
     int total;
     total = 0;
-    for (int v = 0; v < VIEWS; v++) total += expect_record[v].size() + expect_clip_vertex[v].size();
+    for (int v = 0; v < VIEWS; v++) total += records_due(v) + expect_clip_vertex[v].size();
     return total;
   endfunction
 
+  // Drops the copies left that may have been culled, once every copy has left the block.
+  function automatic void drop_culled();
+    for (int v = 0; v < VIEWS; v++) begin
+      foreach (expect_record_fate[v][n]) either_culled += int'(expect_record_fate[v][n] == FATE_EITHER);
+      expect_record[v].delete();
+      expect_record_serial[v].delete();
+      expect_record_fate[v].delete();
+    end
+  endfunction
+
   // CORE-SIDE CHECKS, RASTERIZER MODEL AND INTAKE DRIVER
   always @(posedge core_clk) begin
     logic        handshake;
@@ -523,16 +567,33 @@
       // raster records
       if (rast_valid === 1'b1) begin
         view = int'(rast_view);
+        if (!$isunknown(rast_view)) begin
+          // copies ahead of this record that may have been culled were culled
+          while (expect_record[view].size() > 0 && expect_record_fate[view][0][1] &&
+                 rast_record !== expect_record[view][0]) begin
+            either_culled += int'(expect_record_fate[view][0] == FATE_EITHER);
+            void'(expect_record[view].pop_front());
+            void'(expect_record_serial[view].pop_front());
+            void'(expect_record_fate[view].pop_front());
+          end
+        end
         if ($isunknown(rast_view)) begin
           fail("unknown rast_view with rast_valid");
         end else if (expect_record[view].size() == 0) begin
           fail($sformatf("unexpected record on view %0d: %s", view, record_text(rast_record)));
         end else begin
+          logic [1:0] fate;
           expected = expect_record[view].pop_front();
           number = expect_record_serial[view].pop_front();
-          if (rast_record !== expected)
+          fate = expect_record_fate[view].pop_front();
+          if (fate == FATE_CULLED)
+            fail($sformatf("record of primitive %0d on view %0d sent, a back face culled by CULL_BACK %04h: %s",
+                           number, view, cull_back_model, record_text(rast_record)));
+          else if (rast_record !== expected)
             fail($sformatf("record of primitive %0d on view %0d\n    expected %s\n    observed %s", number, view,
                            record_text(expected), record_text(rast_record)));
+          either_sent += int'(fate == FATE_EITHER);
+          front_records[view][rast_record[252] === 1'b1]++;
           version_seen[expected[254:253]]++;
           records_by_version[expected[254:253]]++;
         end
@@ -1072,6 +1133,22 @@
     cull_back_model = mask;
   endtask
 
+  // A CULL_BACK write with copies in the block. Until its OKAY, back faces of the views whose bit changes may be
+  // judged under either value, and primitives taken after it are judged under the new one.
+  task automatic set_cull_back_in_flight(input logic [15:0] mask);
+    logic [15:0] changed;
+    changed = mask ^ cull_back_model;
+    for (int v = 0; v < VIEWS; v++)
+      if (changed[v])
+        foreach (expect_record_fate[v][n])
+          if (expect_record_fate[v][n] == FATE_CULLED || !expect_record[v][n][252])
+            expect_record_fate[v][n] = FATE_EITHER;
+    cull_back_open = changed;
+    ahb_write(CULL_BACK, {16'h0, mask}, 1'b0, "CULL_BACK with copies in flight");
+    cull_back_model = mask;
+    cull_back_open = '0;
+  endtask
+
   // One view-state word, with the response predicted from the staging rules. The caller states
   // whether the version still has copies in the block.
   task automatic vstate_write_now(input logic [1:0] version, input logic [3:0] view, input int word,
@@ -1080,7 +1157,7 @@
     if (version == version_model || busy) expect_error = 1'b1;
     else if (word < 7) expect_error = 1'b0;
     else expect_error = !(stage_valid && stage_tag == {version, view} && stage_mask == 7'h7F) ||
-                        scissor_out_of_range({data, stage_data[223:192]});
+                        model_scissor_refused(stage_data[223:192], data);
     ahb_write(vstate_address(version, view, word), data, expect_error,
               $sformatf("%s, view state (%0d, %0d) word %0d", what, version, view, word));
     if (!expect_error) begin
@@ -1101,11 +1178,6 @@
   endtask
 
 
-  // Any scissor bound above 16383 in words 6 and 7.
-  function automatic logic scissor_out_of_range(input logic [63:0] words);
-    return |{words[63:62], words[47:46], words[31:30], words[15:14]};
-  endfunction
-
   // A screen view for every view, with lens coefficients within 0.1.
   task automatic program_screens(input logic [1:0] version);
     for (int v = 0; v < VIEWS; v++)
@@ -1144,9 +1216,9 @@
     if (expectations_left() > 0) begin
       fail($sformatf("%s: %0d outputs missing", what, expectations_left()));
       for (int v = 0; v < VIEWS; v++)
-        if (expect_record[v].size() > 0 || expect_clip_vertex[v].size() > 0)
+        if (records_due(v) > 0 || expect_clip_vertex[v].size() > 0)
           $display("    view %0d: %0d records and %0d clip transfers missing, %0d held by the rasterizer", v,
-                   expect_record[v].size(), expect_clip_vertex[v].size(), raster_occupancy[v]);
+                   records_due(v), expect_clip_vertex[v].size(), raster_occupancy[v]);
       flush_expectations();
     end
     for (int poll = 0; poll < 200; poll++) begin
@@ -1155,6 +1227,7 @@
     end
     if (status != 32'h0) fail($sformatf("%s: STATUS stays %08h with nothing queued", what, status));
     core_cycles(LANE_DEPTH + SETUP_LAT + 24);
+    drop_culled();
     for (int n = 0; n < 4; n++) begin
       version_copies[n] = 0;
       version_seen[n] = 0;
@@ -3232,6 +3305,297 @@
     check_counts_zero("end of the reset traffic run");
   endtask
 
+  // WINDING
+  // Views 0 to 7 of version 1 are mirrored on x, y, both or neither. Views 0 to 3 set front_cw exactly where the
+  // mirroring reverses the winding and views 4 to 7 do the opposite, so a triangle that faces the eye is front-facing
+  // in views 0 to 3 and back-facing in views 4 to 7. Version 2 holds the same entries with front_cw inverted.
+  localparam logic [15:0] MATCHED    = 16'h000F;
+  localparam logic [15:0] MISMATCHED = 16'h00F0;
+  localparam logic [15:0] CLOCKWISE  = 16'h00A6;   // views 0 to 7 with front_cw set
+
+  logic [255:0] winding_entry [VIEWS];
+
+  function automatic logic [255:0] inverted_winding(input logic [255:0] state);
+    logic [255:0] result;
+    result = state;
+    result[207] = !state[207];
+    return result;
+  endfunction
+
+  // Three points on a line of constant y, which has zero area in views without lens coefficients.
+  function automatic logic [415:0] collinear_triangle(input logic [15:0] mask, input logic [15:0] handle);
+    return triangle(vertex(-0.5, 0.25, 0.1, 1.0), vertex(0.5, 0.25, 0.2, 1.0), vertex(0.0, 0.25, 0.9, 1.0), mask,
+                    handle);
+  endfunction
+
+  // Writes a whole entry after checking that the model's commit check agrees with the intended answer.
+  task automatic commit_intended(input logic [1:0] version, input logic [3:0] view, input logic [255:0] state,
+                                 input logic refused, input string what);
+    if (model_scissor_refused(state[223:192], state[255:224]) !== refused)
+      fail($sformatf("model: %s is %s by the commit check, %s intended", what, refused ? "accepted" : "refused",
+                     refused ? "refusal" : "acceptance"));
+    for (int word = 0; word < 8; word++) vstate_write(version, view, word, state[32*word +: 32], 1'b0, what);
+  endtask
+
+  // Entries of versions 1 and 2, and commits that the scissor check accepts and refuses in version 3.
+  task automatic winding_commits();
+    logic [255:0] state;
+    string        name [8];
+    winding_entry[0] = mirrored_state(1'b0, 1'b0, 1'b0, 0.0, 0.0);
+    winding_entry[1] = mirrored_state(1'b1, 1'b0, 1'b1, 0.0, 0.0);
+    winding_entry[2] = mirrored_state(1'b0, 1'b1, 1'b1, 0.05, -0.03);
+    winding_entry[3] = mirrored_state(1'b1, 1'b1, 1'b0, -0.04, 0.02);
+    winding_entry[4] = mirrored_state(1'b1, 1'b0, 1'b0, 0.0, 0.0);
+    winding_entry[5] = mirrored_state(1'b0, 1'b0, 1'b1, 0.0, 0.0);
+    winding_entry[6] = mirrored_state(1'b0, 1'b1, 1'b0, 0.03, 0.05);
+    winding_entry[7] = mirrored_state(1'b1, 1'b1, 1'b1, -0.02, -0.06);
+    for (int v = 8; v < VIEWS; v++)
+      winding_entry[v] = mirrored_state(1'($urandom), 1'($urandom), 1'($urandom), random_real(-0.1, 0.1),
+                                        random_real(-0.1, 0.1));
+    winding_entry[9][255:192] = {16'd600, 16'd1000, 16'd400, winding_entry[9][207], 15'd800};
+
+    commit_intended(2'd1, 4'd1, winding_entry[1], 1'b0, "commit with front_cw set");
+    for (int v = 0; v < VIEWS; v++) begin
+      if (v != 1) commit_intended(2'd1, 4'(v), winding_entry[v], 1'b0, "version 1");
+      commit_intended(2'd2, 4'(v), inverted_winding(winding_entry[v]), 1'b0, "version 2");
+    end
+
+    // front_cw set beside bounds of exactly 16383
+    commit_intended(2'd3, 4'd14, view_state(0.02, 0.0, 16000.0, 9000.0, 16000.0, 9000.0, 16'h8000, 16'd0, 16'd16383,
+                                            16'd16383), 1'b0, "bounds of 16383 with front_cw set");
+    commit_intended(2'd3, 4'd15, view_state(0.0, 0.0, 960.0, 540.0, 960.0, 540.0, 16'hBFFF, 16'd0, 16'd1919,
+                                            16'd1079), 1'b0, "xmin of 16383 with front_cw set");
+
+    // Each refused entry differs from the committed one in its offset and front_cw, so a write would show in
+    // the records.
+    for (int v = 10; v < 14; v++)
+      commit_intended(2'd3, 4'(v), mirrored_state(1'(v % 2), 1'b0, 1'(v % 2), 0.0, 0.0), 1'b0, "version 3");
+    name = '{"xmin of 16384", "xmin of 16389 with front_cw set", "ymin with bit 14 set", "ymin with bit 15 set",
+             "xmax with bit 14 set", "xmax with bit 15 set", "ymax with bit 14 set", "ymax with bit 15 set"};
+    for (int n = 0; n < 8; n++) begin
+      logic [3:0] view;
+      view = 4'(10 + n / 2);
+      state = inverted_winding(state_model[3][view]);
+      state[159:128] = fp32(900.0);
+      case (n)
+        0: state[207:192] = 16'h4000;
+        1: state[207:192] = 16'hC005;
+        2: state[223:208] = 16'h4003;
+        3: state[223:208] = 16'h8000;
+        4: state[239:224] = 16'h477F;
+        5: state[239:224] = 16'h877F;
+        6: state[255:240] = 16'h4437;
+        default: state[255:240] = 16'h8437;
+      endcase
+      commit_intended(2'd3, view, state, 1'b1, {"commit with ", name[n]});
+
+      // the staging is kept, so a word 7 within bounds commits the refused entry's other words
+      if (n == 5) vstate_write(2'd3, view, 7, {16'd1079, 16'd1919}, 1'b0, "word 7 after a refused commit");
+    end
+  endtask
+
+  // Both facings in every view, with CULL_BACK clear and set, zero area, and the credits of culled back faces.
+  task automatic winding_facing();
+    logic [127:0] point;
+    int           front_base [VIEWS][2];
+    int           base [VIEWS];
+    set_version(2'd1);
+    point = vertex(0.125, -0.25, 0.5, 1.0);
+    for (int round = 0; round < 2; round++) begin
+      logic culled;
+      culled = round == 1;
+      set_cull_back(culled ? 16'hFFFF : 16'h0000);
+      front_base = front_records;
+      for (int i = 0; i < 6; i++) begin
+        send(visible_triangle(1'b1, MATCHED, take_handle()), RECORD);
+        send(visible_triangle(1'b0, MATCHED, take_handle()), culled ? CULLED : RECORD);
+        send(visible_triangle(1'b1, MISMATCHED, take_handle()), culled ? CULLED : RECORD);
+        send(visible_triangle(1'b0, MISMATCHED, take_handle()), RECORD);
+        send(visible_triangle(random_int(0, 1) == 1, 16'hFF00, take_handle()), ANY);
+        send(visible_triangle(random_int(0, 1) == 1, 16'hFF00, take_handle()), ANY);
+      end
+
+      // zero area where front_cw is set: culled whatever CULL_BACK holds
+      send(triangle(point, point, point, CLOCKWISE, take_handle()), CULLED);
+      send(collinear_triangle(16'h0022, take_handle()), CULLED);
+      drain(culled ? "facing with CULL_BACK set" : "facing with CULL_BACK clear");
+      for (int v = 0; v < 8; v++)
+        if (front_records[v][1] - front_base[v][1] != 6 || front_records[v][0] - front_base[v][0] != (culled ? 0 : 6))
+          fail($sformatf("view %0d with CULL_BACK %s: %0d front and %0d back records, 6 and %0d expected", v,
+                         culled ? "set" : "clear", front_records[v][1] - front_base[v][1],
+                         front_records[v][0] - front_base[v][0], culled ? 0 : 6));
+    end
+
+    // Every view of 0 to 7 is offered 17 visible copies with a back face between each two. With every credit
+    // held, exactly 16 records leave, so each culled copy returned exactly its own credit.
+    for (int v = 0; v < VIEWS; v++) base[v] = records_by_view[v];
+    raster_hold = 16'h00FF;
+    for (int i = 0; i < CREDITS + 1; i++) begin
+      send(visible_triangle(1'b1, 16'h00FF, take_handle()), ANY);
+      send(visible_triangle(1'b0, 16'h00FF, take_handle()), ANY);
+      if (i % 4 == 0) send(triangle(point, point, point, CLOCKWISE, take_handle()), CULLED);
+    end
+    for (int v = 0; v < 8; v++) wait_view_records(v, base[v] + CREDITS, 4000);
+    core_cycles(200);
+    for (int v = 0; v < 8; v++)
+      if (records_by_view[v] != base[v] + CREDITS)
+        fail($sformatf("view %0d: %0d records on %0d credits with back faces culled between them", v,
+                       records_by_view[v] - base[v], CREDITS));
+    raster_hold = '0;
+    drain("credits of culled back faces");
+  endtask
+
+  // CURRENT_VERSION switches between the entries of versions 1 and 2 with copies of the old version in flight.
+  task automatic winding_versions();
+    logic [31:0] count;
+    int          base;
+    set_cull_back(16'h0F0F);
+    raster_delay = 6;
+    raster_jitter = 10;
+
+    // views 4 and 5 run out of credit, so copies of version 1 wait in their FIFOs across the switch
+    raster_hold = 16'h0030;
+    base = records_by_view[4];
+    for (int i = 0; i < 30; i++)
+      send(visible_triangle(random_int(0, 1) == 1, 16'h0030 | 16'($urandom), take_handle()), ANY);
+    wait_view_records(4, base + CREDITS, 4000);
+    wait_intake_idle(4000);
+    set_version(2'd2);
+    ahb_read(VERSION_COUNT + 12'd4, count);
+    if (count == 32'h0) fail("bench: no copy of version 1 in the block when version 2 became current");
+    for (int i = 0; i < 30; i++)
+      send(visible_triangle(random_int(0, 1) == 1, 16'h0030 | 16'($urandom), take_handle()), ANY);
+    core_cycles(100);
+    raster_hold = '0;
+    drain("switch from version 1 to version 2");
+
+    // back to version 1 with copies of version 2 in the lane and setup
+    base = records_seen;
+    for (int i = 0; i < 60; i++)
+      send(visible_triangle(random_int(0, 1) == 1, 16'($urandom) | 16'(1 << random_int(0, 15)), take_handle()), ANY);
+    for (int waited = 0; waited < 4000 && records_seen < base + 30; waited++) core_cycles(1);
+    set_version(2'd1);
+    ahb_read(VERSION_COUNT + 12'd8, count);
+    if (count == 32'h0) fail("bench: no copy of version 2 in the block when version 1 became current");
+    for (int i = 0; i < 30; i++)
+      send(visible_triangle(random_int(0, 1) == 1, 16'($urandom) | 16'(1 << random_int(0, 15)), take_handle()), ANY);
+    drain("switch from version 2 to version 1");
+    raster_delay = 4;
+    raster_jitter = 0;
+  endtask
+
+  // CULL_BACK written while back faces are in flight. Their records may come or not, each copy on its own, and
+  // primitives taken after the write's OKAY are judged under the new value.
+  task automatic winding_cull_writes();
+    logic [31:0] count;
+    int          sent_before;
+    int          culled_before;
+    sent_before = either_sent;
+    culled_before = either_culled;
+    for (int round = 0; round < 4; round++) begin
+      logic [15:0] next;
+      int          base;
+      next = (round == 0) ? 16'h0FF0 : 16'($urandom);
+      raster_hold = (round % 2 == 1) ? 16'h0101 : 16'h0000;
+      base = records_seen;
+      for (int i = 0; i < 60; i++)
+        send(visible_triangle(random_int(0, 1) == 1, 16'($urandom) | 16'h0F0F, take_handle()), ANY);
+      for (int waited = 0; waited < 4000 && records_seen < base + 40; waited++) core_cycles(1);
+      set_cull_back_in_flight(next);
+      ahb_read(VERSION_COUNT + 12'd4, count);
+      if (count == 32'h0) fail("bench: no copy in the block after a CULL_BACK write");
+
+      // from 0F0F to 0FF0, views 0 to 3 keep back faces and views 4 to 7 cull them
+      if (round == 0) begin
+        for (int i = 0; i < 4; i++) begin
+          send(visible_triangle(1'b0, MATCHED, take_handle()), RECORD);
+          send(visible_triangle(1'b1, MISMATCHED, take_handle()), CULLED);
+        end
+      end
+      for (int i = 0; i < 20; i++)
+        send(visible_triangle(random_int(0, 1) == 1, 16'($urandom) | 16'h0F0F, take_handle()), ANY);
+      core_cycles(200);
+      raster_hold = '0;
+      drain("CULL_BACK written with copies in flight");
+    end
+    $display("NOTE back faces in flight at CULL_BACK writes: %0d sent, %0d culled", either_sent - sent_before,
+             either_culled - culled_before);
+    if (either_sent + either_culled == sent_before + culled_before)
+      fail("bench: no back face in flight at a CULL_BACK write");
+    check_credit_error("CULL_BACK written with copies in flight");
+    check_counts_zero("CULL_BACK written with copies in flight");
+  endtask
+
+  // The entries of version 3 after the refused commits.
+  task automatic winding_kept();
+    set_cull_back(16'h0000);
+    set_version(2'd3);
+    for (int i = 0; i < 6; i++) begin
+      send(visible_triangle(random_int(0, 1) == 1, 16'h3C00, take_handle()), RECORD);
+      send(visible_triangle(random_int(0, 1) == 1, 16'h4000, take_handle()), ANY);
+      send(visible_triangle(random_int(0, 1) == 1, 16'h8000, take_handle()), CULLED);
+    end
+    drain("entries kept after refused commits");
+  endtask
+
+  // Random entries in version 0, with about one commit in eight refused, and random traffic across a CULL_BACK
+  // write.
+  task automatic winding_random();
+    logic [255:0] state;
+    int           base;
+    for (int v = 0; v < VIEWS; v++) begin
+      state = mirrored_state(1'($urandom), 1'($urandom), 1'($urandom), random_real(-0.1, 0.1), random_real(-0.1, 0.1));
+      state[206:192] = 15'(random_int(0, 900));
+      state[223:208] = 16'(random_int(0, 500));
+      state[239:224] = 16'(random_int(1000, 16383));
+      state[255:240] = 16'(random_int(600, 16383));
+      if (random_int(0, 7) == 0) state[192 + 16 * random_int(0, 3) + random_int(14, 15)] = 1'b1;
+      if (state[206:192] == 15'd0 && random_int(0, 1) == 1) state[206] = 1'b1;
+      program_entry(2'd0, 4'(v), state);
+      if (!state_written[0][v]) program_entry(2'd0, 4'(v), mirrored_state(1'b1, 1'b0, 1'b1, 0.0, 0.0));
+    end
+    set_version(2'd0);
+    set_cull_back(16'($urandom));
+    clip_ready_random = 1'b1;
+    clip_ready_percent = 60;
+    base = records_seen;
+    for (int i = 0; i < 200; i++) begin
+      logic [15:0] mask;
+      mask = 16'($urandom) | 16'(1 << random_int(0, 15));
+      case (random_int(0, 9))
+        0: send(clipped_triangle(random_int(0, 5), mask, take_handle()), ANY);
+        1: send(rejected_triangle(random_int(0, 5), mask, take_handle()), ANY);
+        2: send(collinear_triangle(mask, take_handle()), ANY);
+        default: send(visible_triangle(random_int(0, 1) == 1, mask, take_handle()), ANY);
+      endcase
+    end
+    for (int waited = 0; waited < 4000 && records_seen < base + 100; waited++) core_cycles(1);
+    set_cull_back_in_flight(16'($urandom));
+    drain("random entries");
+    clip_ready_random = 1'b0;
+    @(negedge core_clk);
+    clip_ready = 1'b1;
+  endtask
+
+  task automatic test_winding();
+    power_on();
+    raster_delay = 4;
+    raster_jitter = 0;
+    raster_hold = '0;
+    intake_spacing = 1;
+    winding_commits();
+    winding_facing();
+    winding_versions();
+    winding_cull_writes();
+    winding_kept();
+    winding_random();
+    set_cull_back(16'h0000);
+    set_version(2'd1);
+    credit_audit(16'hFDFF, "winding");
+    check_registers("end of the winding run");
+    check_counts_zero("end of the winding run");
+  endtask
+
   // WATCHDOG
   initial begin
     forever begin
@@ -3342,34 +3706,55 @@
     test_done = 1'b1;
   end
 
-  // The seed is applied in the test's own process, since each process draws its own numbers.
   initial begin
+    wait (test_index == 13);
+    if (seed_given) void'($urandom(seed));
+    test_winding();
+    test_done = 1'b1;
+  end
+
+  // The seed is applied in the test's own process, since each process draws its own numbers. A run may name
+  // several tests, separated by commas, which run one after the other.
+  initial begin
+    string   test_list;
+    int      start;
+    realtime budget;
     $timeformat(-9, 3, " ns", 12);
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
     void'($value$plusargs("fail_limit=%d", fail_limit));
     seed_given = $value$plusargs("seed=%d", seed);
-    $display("TEST %s", test_name);
-    case (test_name)
-      "workload":  begin watchdog_ns = 60000.0; test_index = 0; end
-      "partial":   begin watchdog_ns = 30000.0; test_index = 1; end
-      "idle":      begin watchdog_ns = 20000.0; test_index = 2; end
-      "credits":   begin watchdog_ns = 80000.0; test_index = 3; end
-      "clip":      begin watchdog_ns = 80000.0; test_index = 4; end
-      "culls":     begin watchdog_ns = 80000.0; test_index = 5; end
-      "fpspecial": begin watchdog_ns = 80000.0; test_index = 6; end
-      "ahb":       begin watchdog_ns = 80000.0; test_index = 7; end
-      "reset":     begin watchdog_ns = 120000.0; test_index = 8; end
-      "version":   begin watchdog_ns = 120000.0; test_index = 9; end
-      "rates":     begin watchdog_ns = 40000.0; test_index = 10; end
-      "random":    begin watchdog_ns = 120000.0; test_index = 11; end
-      "reset_traffic": begin watchdog_ns = 200000.0; test_index = 12; end
-      default: begin
-        fail($sformatf("no test named %s", test_name));
-        test_done = 1'b1;
-      end
-    endcase
-    wait (test_done);
-    $display("SUMMARY test %s: %0d primitives, %0d records, %0d clip transfers, %0d errors, %0d cycles", test_name,
+    start = 0;
+    for (int i = 0; i <= test_list.len(); i++) begin
+      if (i < test_list.len() && test_list.getc(i) != ",") continue;
+      test_name = test_list.substr(start, i - 1);
+      start = i + 1;
+      $display("TEST %s", test_name);
+      budget = 0.0;
+      case (test_name)
+        "workload":  begin budget = 60000.0; test_index = 0; end
+        "partial":   begin budget = 30000.0; test_index = 1; end
+        "idle":      begin budget = 20000.0; test_index = 2; end
+        "credits":   begin budget = 80000.0; test_index = 3; end
+        "clip":      begin budget = 80000.0; test_index = 4; end
+        "culls":     begin budget = 80000.0; test_index = 5; end
+        "fpspecial": begin budget = 80000.0; test_index = 6; end
+        "ahb":       begin budget = 80000.0; test_index = 7; end
+        "reset":     begin budget = 120000.0; test_index = 8; end
+        "version":   begin budget = 120000.0; test_index = 9; end
+        "rates":     begin budget = 40000.0; test_index = 10; end
+        "random":    begin budget = 120000.0; test_index = 11; end
+        "reset_traffic": begin budget = 200000.0; test_index = 12; end
+        "winding":   begin budget = 100000.0; test_index = 13; end
+        default: begin
+          fail($sformatf("no test named %s", test_name));
+          test_done = 1'b1;
+        end
+      endcase
+      watchdog_ns = $realtime + budget;
+      wait (test_done);
+      test_done = 1'b0;
+    end
+    $display("SUMMARY test %s: %0d primitives, %0d records, %0d clip transfers, %0d errors, %0d cycles", test_list,
              prims_accepted, records_seen, clips_seen, errors, cycle);
     $display("WINDOW core_entry 2:%0d 3:%0d open:%0d", core_entry_edges[2], core_entry_edges[3], core_entry_unknown);
     $display("WINDOW core_leave 4:%0d 5:%0d open:0", core_leave_edges[4], core_leave_edges[5]);
