--- a/tb/bushtit_vmc_tb.sv
+++ b/tb/bushtit_vmc_tb.sv
@@ -267,6 +267,8 @@
   logic [15:0]  cull_back_model = '0;
   logic         cull_back_known = 1'b1;     // cleared by a write whose effect is open
   logic [15:0]  cull_back_open = '0;        // views whose bit a CULL_BACK write in progress changes
+  logic         keep_zero_model = 1'b0;     // CURRENT_VERSION bit 8, release 1.3.1
+  logic         keep_zero_open = 1'b0;      // a write in progress changes KEEP_ZERO
   logic [15:0]  credit_error_model = '0;
 
   // staging word of the view-state writes
@@ -283,9 +285,9 @@
   logic [17:0]  expect_clip_tag [VIEWS][$];
   int           expect_clip_serial [VIEWS][$];
 
-  // A back face is kept in its view's queue even when culled, since a CULL_BACK write with the copy in
-  // flight may let it through. The fate of each entry says whether its record may come, may be missing,
-  // or either.
+  // A copy that only CULL_BACK or KEEP_ZERO culls is kept in its view's queue, since a write of the register
+  // with the copy in flight may let it through. The fate of each entry says whether its record must come,
+  // must not come, or may come.
   localparam logic [1:0] FATE_SENT   = 2'b01;
   localparam logic [1:0] FATE_CULLED = 2'b10;
   localparam logic [1:0] FATE_EITHER = 2'b11;
@@ -294,6 +296,8 @@
   int           serial = 0;
   int           either_sent = 0;            // copies of either fate that were sent
   int           either_culled = 0;
+  int           zero_records [VIEWS];       // records of zero area by view
+  int           zero_in_flight = 0;         // zero-area copies in the block at KEEP_ZERO writes
   int           front_records [VIEWS][2];   // records by view and front bit
   int           prims_accepted = 0;
   int           records_seen = 0;
@@ -351,6 +355,7 @@
       records_by_view[v] = 0;
       clips_by_view[v] = 0;
       front_records[v] = '{0, 0};
+      zero_records[v] = 0;
       raster_occupancy[v] = 0;
       for (int n = 0; n < 4; n++) outcome_count[v][n] = 0;
       for (int n = 0; n < 4; n++) state_model[n][v] = 'x;
@@ -366,21 +371,36 @@
   end
 
   // EXPECTATIONS
+  // Fate of a copy that reaches setup with a box that is not empty, over the register values that may judge it.
+  function automatic logic [1:0] register_fate(input logic [255:0] record, input int view);
+    logic [1:0] fate;
+    fate = '0;
+    for (int choice = 0; choice < 4; choice++) begin
+      logic cull_back;
+      logic keep_zero;
+      cull_back = cull_back_model[view] ^ (choice[0] && cull_back_open[view]);
+      keep_zero = keep_zero_model ^ (choice[1] && keep_zero_open);
+      fate |= model_register_cull(record[179:148] == 32'h0, record[252], cull_back, keep_zero) ? FATE_CULLED
+                                                                                            : FATE_SENT;
+    end
+    return fate;
+  endfunction
+
   function automatic void expect_copies(input logic [415:0] prim, input int intent);
     logic [1:0]   outcome;
     logic [255:0] record;
     logic [383:0] vertices;
-    logic         back_culled;
+    logic         register_culled;
     for (int v = 0; v < VIEWS; v++) begin
       if (prim[384+v]) begin
         if (!state_written[version_model][v])
           fail($sformatf("bench: view %0d of version %0d used before it was programmed", v, version_model));
-        outcome = model_copy(prim, state_model[version_model][v], 4'(v), version_model, cull_back_model[v], record,
-                             vertices);
-        back_culled = 1'b0;
-        if (outcome == 2'd3 && cull_back_model[v])
-          back_culled = model_copy(prim, state_model[version_model][v], 4'(v), version_model, 1'b0, record,
-                                   vertices) == 2'd0;
+        outcome = model_copy(prim, state_model[version_model][v], 4'(v), version_model, cull_back_model[v],
+                             keep_zero_model, record, vertices);
+        register_culled = 1'b0;
+        if (outcome == 2'd3 && (cull_back_model[v] || !keep_zero_model))
+          register_culled = model_copy(prim, state_model[version_model][v], 4'(v), version_model, 1'b0, 1'b1,
+                                       record, vertices) == 2'd0;
         outcome_count[v][outcome]++;
         version_copies[version_model]++;
         if (outcome >= 2'd2) version_dropped[version_model]++;
@@ -391,13 +411,13 @@
           2'd0: begin
             expect_record[v].push_back(record);
             expect_record_serial[v].push_back(serial);
-            expect_record_fate[v].push_back((cull_back_open[v] && !record[252]) ? FATE_EITHER : FATE_SENT);
+            expect_record_fate[v].push_back(register_fate(record, v));
           end
           2'd3: begin
-            if (back_culled) begin
+            if (register_culled) begin
               expect_record[v].push_back(record);
               expect_record_serial[v].push_back(serial);
-              expect_record_fate[v].push_back(cull_back_open[v] ? FATE_EITHER : FATE_CULLED);
+              expect_record_fate[v].push_back(register_fate(record, v));
             end
           end
           2'd1: begin
@@ -537,6 +557,7 @@
       version_model = 2'd0;
       cull_back_model = '0;
       cull_back_known = 1'b1;
+      keep_zero_model = 1'b0;
       credit_error_model = '0;
       rast_credit <= extra_credit;
       extra_credit = '0;
@@ -586,14 +607,19 @@
           expected = expect_record[view].pop_front();
           number = expect_record_serial[view].pop_front();
           fate = expect_record_fate[view].pop_front();
-          if (fate == FATE_CULLED)
+          if (fate == FATE_CULLED && expected[179:148] == 32'h0)
+            fail($sformatf("record of primitive %0d on view %0d sent, a zero-area copy culled with KEEP_ZERO 0: %s",
+                           number, view, record_text(rast_record)));
+          else if (fate == FATE_CULLED)
             fail($sformatf("record of primitive %0d on view %0d sent, a back face culled by CULL_BACK %04h: %s",
                            number, view, cull_back_model, record_text(rast_record)));
           else if (rast_record !== expected)
-            fail($sformatf("record of primitive %0d on view %0d\n    expected %s\n    observed %s", number, view,
+            fail($sformatf("record of primitive %0d on view %0d%s\n    expected %s\n    observed %s", number, view,
+                           expected[179:148] == 32'h0 ? ", a zero-area copy kept by KEEP_ZERO, missing or changed" : "",
                            record_text(expected), record_text(rast_record)));
           either_sent += int'(fate == FATE_EITHER);
           front_records[view][rast_record[252] === 1'b1]++;
+          zero_records[view] += int'(rast_record[179:148] === 32'h0);
           version_seen[expected[254:253]]++;
           records_by_version[expected[254:253]]++;
         end
@@ -1120,10 +1146,16 @@
   endtask
 
   // REGISTERS
+  // A write to CURRENT_VERSION sets KEEP_ZERO too, so the version is written with KEEP_ZERO as it stands.
   task automatic set_version(input logic [1:0] version);
+    set_current_version(version, keep_zero_model);
+  endtask
+
+  task automatic set_current_version(input logic [1:0] version, input logic keep_zero);
     pause_intake();
-    ahb_write(CURRENT_VERSION, {30'h0, version}, 1'b0, "CURRENT_VERSION");
+    ahb_write(CURRENT_VERSION, model_current_version(version, keep_zero), 1'b0, "CURRENT_VERSION");
     version_model = version;
+    keep_zero_model = keep_zero;
     resume_intake();
   endtask
 
@@ -1141,7 +1173,7 @@
     for (int v = 0; v < VIEWS; v++)
       if (changed[v])
         foreach (expect_record_fate[v][n])
-          if (expect_record_fate[v][n] == FATE_CULLED || !expect_record[v][n][252])
+          if (expect_record[v][n][179:148] != 32'h0 && !expect_record[v][n][252])
             expect_record_fate[v][n] = FATE_EITHER;
     cull_back_open = changed;
     ahb_write(CULL_BACK, {16'h0, mask}, 1'b0, "CULL_BACK with copies in flight");
@@ -1149,6 +1181,24 @@
     cull_back_open = '0;
   endtask
 
+  // A KEEP_ZERO write with copies in the block, the version written as it stands. Until its OKAY, zero-area copies
+  // may be judged under either value, and primitives taken after it are judged under the new one.
+  task automatic set_keep_zero_in_flight(input logic keep_zero);
+    if (keep_zero != keep_zero_model) begin
+      for (int v = 0; v < VIEWS; v++)
+        for (int n = 0; n < expect_record_fate[v].size(); n++)
+          if (expect_record[v][n][179:148] == 32'h0) begin
+            zero_in_flight += int'(expect_record_fate[v][n] != FATE_EITHER);
+            expect_record_fate[v][n] = FATE_EITHER;
+          end
+      keep_zero_open = 1'b1;
+    end
+    ahb_write(CURRENT_VERSION, model_current_version(version_model, keep_zero), 1'b0,
+              "KEEP_ZERO with copies in flight");
+    keep_zero_model = keep_zero;
+    keep_zero_open = 1'b0;
+  endtask
+
   // One view-state word, with the response predicted from the staging rules. The caller states
   // whether the version still has copies in the block.
   task automatic vstate_write_now(input logic [1:0] version, input logic [3:0] view, input int word,
@@ -1185,7 +1235,7 @@
   endtask
 
   task automatic check_registers(input string what);
-    ahb_read_check(CURRENT_VERSION, {30'h0, version_model}, what);
+    ahb_read_check(CURRENT_VERSION, model_current_version(version_model, keep_zero_model), what);
     ahb_read_check(CULL_BACK, {16'h0, cull_back_model}, what);
     check_credit_error(what);
   endtask
@@ -1866,8 +1916,8 @@
     send(triangle(vertex(-0.1, 0.7, 0.5, 1.0), vertex(0.15, 0.7, 0.5, 1.0), vertex(0.02, 0.95, 0.5, 1.0), 16'h0010,
                   take_handle()), RECORD);
     outcome = model_copy(triangle(vertex(-0.1, 0.7, 0.5, 1.0), vertex(0.15, 0.7, 0.5, 1.0),
-                                  vertex(0.02, 0.95, 0.5, 1.0), 16'h0010, 16'h0), edge_state, 4'd4, 2'd1, 1'b0, record,
-                         vertices);
+                                  vertex(0.02, 0.95, 0.5, 1.0), 16'h0010, 16'h0), edge_state, 4'd4, 2'd1, 1'b0, 1'b0,
+                         record, vertices);
     if (outcome != 2'(RECORD) || record[221:208] != 14'd16383 || record[235:222] != 14'd16383 ||
         record[193:180] < 14'd14000)
       fail($sformatf("model: box across pixel 16383 is %0d %0d %0d %0d", record[193:180], record[207:194],
@@ -2231,8 +2281,9 @@
     cull_back_model = 16'hFFFF;
     ahb_read_check(CULL_BACK, 32'h0000_FFFF, "CULL_BACK upper bits");
     set_cull_back(16'h0000);
+    // Bit 8 is KEEP_ZERO in release 1.3.1, so the unlisted bits are written as ones around it.
     for (int n = 3; n >= 0; n--) begin
-      ahb_write(CURRENT_VERSION, 32'hFFFF_FFFC | 32'(n), 1'b0, "CURRENT_VERSION");
+      ahb_write(CURRENT_VERSION, 32'hFFFF_FEFC | 32'(n), 1'b0, "CURRENT_VERSION");
       ahb_read_check(CURRENT_VERSION, 32'(n), "CURRENT_VERSION");
     end
     ahb_write(CREDIT_ERROR, 32'hFFFF_FFFF, 1'b0, "CREDIT_ERROR");
@@ -2320,6 +2371,7 @@
     logic [255:0] state;
     int           base;
     int           other;
+    int           view_base [VIEWS];
     point = vertex(0.125, -0.25, 0.5, 1.0);
     set_version(2'd1);
 
@@ -2417,7 +2469,31 @@
     set_version(2'd0);
     for (int i = 0; i < 4; i++) send(visible_triangle(1'b1, 16'h0040, take_handle()), RECORD);
     drain("version 0 after the commit");
+
+    // Every version busy at once, with counts of 1, 2, 80 and 3, so that STATUS and each count read apart. Version 2
+    // first spends every credit, and its count has bits above the four of STATUS.
+    raster_hold = '1;
+    set_version(2'd2);
+    view_base = records_by_view;
+    for (int i = 0; i < CREDITS + 5; i++) send(visible_triangle(1'b1, 16'hFFFF, take_handle()), RECORD);
+    for (int v = 0; v < VIEWS; v++) wait_view_records(v, view_base[v] + CREDITS, 4000);
+    wait_intake_idle(1000);
+    set_version(2'd3);
+    for (int i = 0; i < 3; i++) send(visible_triangle(1'b1, 16'h0002, take_handle()), RECORD);
+    wait_intake_idle(1000);
+    set_version(2'd0);
+    send(visible_triangle(1'b1, 16'h0040, take_handle()), RECORD);
+    wait_intake_idle(1000);
     set_version(2'd1);
+    for (int i = 0; i < 2; i++) send(visible_triangle(1'b1, 16'h0004, take_handle()), RECORD);
+    wait_intake_idle(1000);
+    core_cycles(100);
+    ahb_read_check(STATUS, 32'h0000_000F, "STATUS with every version busy");
+    for (int n = 0; n < 4; n++)
+      ahb_read_check(VERSION_COUNT + 12'(4 * n), (n == 0) ? 32'd1 : (n == 1) ? 32'd2 : (n == 2) ? 32'd80 : 32'd3,
+                     $sformatf("VERSION_COUNT %0d with every version busy", n));
+    raster_hold = '0;
+    drain("every version busy");
     check_counts_zero("after the version counts");
   endtask
 
@@ -3190,8 +3266,9 @@
       end else if (rule == 0 && !error) begin
         if (address == CREDIT_ERROR && rdata !== 32'h0)
           fail($sformatf("CREDIT_ERROR reads %08h around a reset, 0 expected", rdata));
-        if (address == CURRENT_VERSION && rdata !== {30'h0, version_model})
-          fail($sformatf("CURRENT_VERSION reads %08h around a reset, %0d expected", rdata, version_model));
+        if (address == CURRENT_VERSION && rdata !== model_current_version(version_model, keep_zero_model))
+          fail($sformatf("CURRENT_VERSION reads %08h around a reset, %08h expected", rdata,
+                         model_current_version(version_model, keep_zero_model)));
         if (address == CULL_BACK && cull_back_known && rdata !== {16'h0, cull_back_model})
           fail($sformatf("CULL_BACK reads %08h around a reset, %04h expected", rdata, cull_back_model));
       end
@@ -3596,6 +3673,307 @@
     check_counts_zero("end of the winding run");
   endtask
 
+  // KEEP_ZERO
+  // Views 0 to 5 are fine views. front_cw is clear in views 0, 2 and 4 and set in views 1, 3 and 5, CULL_BACK is
+  // set in views 2 to 4, and the box of every vertex near the origin is empty in views 4 and 5. Views 6 and 7 are
+  // screen views that cull back faces, the second mirrored on x with front_cw set. Views 8 to 15 take visible
+  // traffic. Versions 0 and 1 hold the same entries in views 0 to 7.
+  localparam logic [15:0] KEPT_VIEWS = 16'h00CF;       // zero-area copies of the cases are sent with KEEP_ZERO
+  localparam logic [15:0] EMPTY_VIEWS = 16'h0030;
+  localparam logic [15:0] KEEP_ZERO_CULL_BACK = 16'h00DC;
+  localparam int          ZERO_CASES = 14;
+
+  function automatic logic [255:0] keep_zero_entry(input int view);
+    case (view)
+      0, 2:    return fine_state(1'b0, 16'd0, 16'd0, 16'd1919, 16'd1079);
+      1, 3:    return fine_state(1'b1, 16'd0, 16'd0, 16'd1919, 16'd1079);
+      4:       return fine_state(1'b0, 16'd200, 16'd0, 16'd1919, 16'd1079);
+      5:       return fine_state(1'b1, 16'd0, 16'd0, 16'd1919, 16'd50);
+      6:       return mirrored_state(1'b0, 1'b0, 1'b0, 0.0, 0.0);
+      7:       return mirrored_state(1'b1, 1'b0, 1'b1, 0.0, 0.0);
+      default: return screen_state(random_real(-0.1, 0.1), random_real(-0.1, 0.1));
+    endcase
+  endfunction
+
+  // Collinear vertices in 1/256 pixel, each case followed by its reverse order. In some orders, such as (2, 0),
+  // (1, 0), (0, 0), setup's first product carries a sign although D = 0. The products are zero in some cases and
+  // equal and nonzero in others.
+  function automatic logic [415:0] zero_triangle(input int index, input logic [15:0] mask, input logic [15:0] handle);
+    int c [6];
+    case (index)
+      0:       c = '{2, 0, 1, 0, 0, 0};
+      1:       c = '{0, 0, 1, 0, 2, 0};
+      2:       c = '{100, 100, 101, 101, 102, 102};
+      3:       c = '{102, 102, 101, 101, 100, 100};
+      4:       c = '{0, 0, 0, 1, 0, 2};
+      5:       c = '{0, 2, 0, 1, 0, 0};
+      6:       c = '{0, 0, 3, 5, 6, 10};
+      7:       c = '{6, 10, 3, 5, 0, 0};
+      8:       c = '{0, 0, 3, -5, 6, -10};
+      9:       c = '{6, -10, 3, -5, 0, 0};
+      10:      c = '{-7, 3, -7, 3, 40, -20};
+      11:      c = '{40, -20, -7, 3, -7, 3};
+      12:      c = '{-60, 90, -60, 90, -60, 90};
+      default: c = '{50, -30, -90, 60, 50, -30};
+    endcase
+    return triangle(fine_vertex(c[0], c[1], 0), fine_vertex(c[2], c[3], 0), fine_vertex(c[4], c[5], 0), mask, handle);
+  endfunction
+
+  // The smallest triangle, D = +1 in a fine view, or D = -1 with negative set.
+  function automatic logic [415:0] unit_triangle(input logic negative, input logic [15:0] mask,
+                                                 input logic [15:0] handle);
+    if (negative) return triangle(fine_vertex(0, 1, 0), fine_vertex(1, 0, 0), fine_vertex(0, 0, 0), mask, handle);
+    return triangle(fine_vertex(0, 0, 0), fine_vertex(1, 0, 0), fine_vertex(0, 1, 0), mask, handle);
+  endfunction
+
+  // Zero-area, unit and visible copies in random views. Zero-area copies go to views without lens coefficients.
+  task automatic keep_zero_traffic();
+    logic [15:0] mask;
+    logic [15:0] plain;
+    mask = 16'($urandom) | 16'(1 << random_int(0, 15));
+    plain = (mask & 16'h00FF) | 16'(1 << random_int(0, 7));
+    case (random_int(0, 3))
+      0, 1:    send(random_line(plain, take_handle()), ANY);
+      2:       send(unit_triangle(random_int(0, 1) == 1, plain, take_handle()), ANY);
+      default: send(visible_triangle(random_int(0, 1) == 1, mask, take_handle()), ANY);
+    endcase
+  endtask
+
+  task automatic keep_zero_entries();
+    for (int v = 0; v < VIEWS; v++) program_entry(2'd1, 4'(v), keep_zero_entry(v));
+    set_current_version(2'd1, 1'b0);
+    for (int v = 0; v < VIEWS; v++) program_entry(2'd0, 4'(v), keep_zero_entry(v));
+    set_cull_back(KEEP_ZERO_CULL_BACK);
+  endtask
+
+  // Every case with KEEP_ZERO clear and set, unit triangles of both signs between them.
+  task automatic keep_zero_copies();
+    logic [1:0]   outcome;
+    logic [255:0] record;
+    logic [383:0] vertices;
+    int           base [VIEWS];
+
+    // the model on the first case in view 2, which culls back faces
+    outcome = model_copy(zero_triangle(0, 16'h0004, 16'h0), state_model[1][2], 4'd2, 2'd1, 1'b1, 1'b0, record,
+                         vertices);
+    if (outcome != 2'(CULLED)) fail($sformatf("model: zero area without KEEP_ZERO has outcome %0d", outcome));
+    outcome = model_copy(zero_triangle(0, 16'h0004, 16'h0), state_model[1][2], 4'd2, 2'd1, 1'b1, 1'b1, record,
+                         vertices);
+    if (outcome != 2'(RECORD) || record[179:148] != 32'h0 || record[252] != 1'b0 || record[72:48] != 25'd0 ||
+        record[97:73] != 25'h1FF_FFFF || record[122:98] != 25'd0 || record[147:123] != 25'h1FF_FFFF ||
+        record[23:0] != 24'd25602 || record[193:180] != 14'd100 || record[235:222] != 14'd100)
+      fail($sformatf("model: zero area kept in view 2 has outcome %0d, %s", outcome, record_text(record)));
+
+    for (int round = 0; round < 2; round++) begin
+      logic keep_zero;
+      keep_zero = round == 1;
+      set_current_version(2'd1, keep_zero);
+      base = zero_records;
+      for (int n = 0; n < ZERO_CASES; n++) begin
+        send(zero_triangle(n, KEPT_VIEWS, take_handle()), keep_zero ? RECORD : CULLED);
+        send(zero_triangle(n, EMPTY_VIEWS, take_handle()), CULLED);
+        send(unit_triangle(n % 2 == 1, KEPT_VIEWS | EMPTY_VIEWS, take_handle()), ANY);
+      end
+      drain(keep_zero ? "zero area with KEEP_ZERO set" : "zero area with KEEP_ZERO clear");
+      for (int v = 0; v < 8; v++)
+        if (zero_records[v] - base[v] != ((keep_zero && KEPT_VIEWS[v]) ? ZERO_CASES : 0))
+          fail($sformatf("view %0d with KEEP_ZERO %b: %0d records of zero area", v, keep_zero,
+                         zero_records[v] - base[v]));
+    end
+  endtask
+
+  // Read-back of both fields, writes that set both, and writes that set neither.
+  task automatic keep_zero_registers();
+    logic [31:0] value;
+    for (int n = 0; n < 4; n++) begin
+      set_current_version(2'(n), n % 2 == 0);
+      ahb_read_check(CURRENT_VERSION, {23'h0, 1'(n % 2 == 0), 6'h0, 2'(n)}, "KEEP_ZERO and version");
+    end
+    ahb_write(CURRENT_VERSION, 32'hFFFF_FFFF, 1'b0, "KEEP_ZERO with every bit written");
+    version_model = model_written_version(32'hFFFF_FFFF);
+    keep_zero_model = model_written_keep_zero(32'hFFFF_FFFF);
+    ahb_read_check(CURRENT_VERSION, 32'h0000_0103, "KEEP_ZERO with every bit written");
+    set_current_version(2'd2, 1'b0);
+    ahb_read_check(CURRENT_VERSION, 32'h0000_0002, "KEEP_ZERO cleared by a version write");
+    ahb_expect_error(1'b1, CURRENT_VERSION, 3'd1, "halfword write to CURRENT_VERSION");
+    ahb_expect_error(1'b1, CURRENT_VERSION, 3'd0, "byte write to CURRENT_VERSION");
+    ahb_expect_error(1'b1, CURRENT_VERSION + 12'd1, 3'd2, "unaligned write to CURRENT_VERSION");
+    ahb_write(CULL_BACK, 32'hFFFF_FFFF, 1'b0, "CULL_BACK with bit 8 set");
+    cull_back_model = 16'hFFFF;
+    ahb_read(CURRENT_VERSION, value);
+    if (value !== 32'h0000_0002) fail($sformatf("CURRENT_VERSION reads %08h after refused writes, 00000002 expected",
+                                                value));
+    set_current_version(2'd1, 1'b0);
+    set_cull_back(KEEP_ZERO_CULL_BACK);
+    check_registers("after the KEEP_ZERO writes");
+  endtask
+
+  // Kept copies spend their credits and leave their version count on the raster transfer, and culled ones return
+  // their credits. With every credit of views 0 to 3 held, 16 records leave and the last copy of each view waits.
+  task automatic keep_zero_credits();
+    int base [VIEWS];
+    for (int round = 0; round < 2; round++) begin
+      logic keep_zero;
+      keep_zero = round == 0;
+      set_current_version(2'd1, keep_zero);
+      base = records_by_view;
+      raster_hold = 16'h000F;
+      for (int i = 0; i < CREDITS; i++) begin
+        send(zero_triangle(i % ZERO_CASES, 16'h000F, take_handle()), keep_zero ? RECORD : CULLED);
+        if (!keep_zero) begin
+          send(unit_triangle(1'b0, 16'h0005, take_handle()), RECORD);
+          send(unit_triangle(1'b1, 16'h000A, take_handle()), RECORD);
+        end
+      end
+      send(zero_triangle(0, 16'h000F, take_handle()), keep_zero ? RECORD : CULLED);
+      for (int v = 0; v < 4; v++) wait_view_records(v, base[v] + CREDITS, 4000);
+      core_cycles(100);
+      for (int v = 0; v < 4; v++)
+        if (records_by_view[v] != base[v] + CREDITS)
+          fail($sformatf("view %0d with KEEP_ZERO %b: %0d records on %0d credits", v, keep_zero,
+                         records_by_view[v] - base[v], CREDITS));
+      ahb_read_check(VERSION_COUNT + 12'd4, 32'd4, keep_zero ? "VERSION_COUNT with kept copies waiting for credit"
+                                                              : "VERSION_COUNT with zero-area copies culled");
+      ahb_read_check(STATUS, 32'h0000_0002, "STATUS with copies waiting for credit");
+      raster_hold = '0;
+      drain(keep_zero ? "credits of kept copies" : "credits of culled zero-area copies");
+      check_counts_zero("credits of zero-area copies");
+    end
+  endtask
+
+  // KEEP_ZERO written with zero-area copies in flight, and in one round CULL_BACK too. Each copy is judged under
+  // one value, and those taken after the write's OKAY under the new one.
+  task automatic keep_zero_in_flight();
+    logic [31:0] count;
+    int          in_flight_before;
+    in_flight_before = zero_in_flight;
+    set_current_version(2'd1, 1'b0);
+    raster_delay = 6;
+    raster_jitter = 10;
+    for (int round = 0; round < 4; round++) begin
+      int base;
+      int marked;
+      raster_hold = (round % 2 == 1) ? 16'h0041 : 16'h0000;
+      base = records_seen;
+      for (int i = 0; i < 60; i++) keep_zero_traffic();
+      for (int waited = 0; waited < 4000 && records_seen < base + 40; waited++) core_cycles(1);
+      marked = zero_in_flight;
+      set_keep_zero_in_flight(!keep_zero_model);
+      if (zero_in_flight == marked) fail("bench: no zero-area copy in flight at a KEEP_ZERO write");
+      ahb_read(VERSION_COUNT + 12'd4, count);
+      if (count == 32'h0) fail("bench: no copy in the block after a KEEP_ZERO write");
+      for (int n = 0; n < 4; n++)
+        send(zero_triangle(n, KEPT_VIEWS, take_handle()), keep_zero_model ? RECORD : CULLED);
+      if (round == 2) set_cull_back_in_flight(16'($urandom));
+      for (int i = 0; i < 20; i++) keep_zero_traffic();
+      core_cycles(200);
+      raster_hold = '0;
+      drain("KEEP_ZERO written with copies in flight");
+    end
+    $display("NOTE zero-area copies in flight at KEEP_ZERO writes: %0d", zero_in_flight - in_flight_before);
+    raster_delay = 4;
+    raster_jitter = 0;
+    check_credit_error("KEEP_ZERO written with copies in flight");
+    check_counts_zero("KEEP_ZERO written with copies in flight");
+  endtask
+
+  // A core reset alone in traffic clears KEEP_ZERO, and the primitive offered through it is taken on the first edge
+  // after it and judged so. A fabric reset alone leaves KEEP_ZERO, and a read taken on the first edge after the
+  // bridge leaves reset shows it.
+  task automatic keep_zero_resets();
+    logic [31:0] value;
+    logic        error;
+    logic        aborted;
+    int          taken;
+    int          base;
+    set_current_version(2'd1, 1'b1);
+
+    // core reset
+    base = records_seen;
+    for (int i = 0; i < 60; i++) keep_zero_traffic();
+    for (int waited = 0; waited < 4000 && records_seen < base + 30; waited++) core_cycles(1);
+    @(posedge core_clk);
+    #(0.4 * core_period);
+    clear_of_fab_edges();
+    core_rst_n = 1'b0;
+    intake_flush = 1'b1;
+    core_cycles(24);
+    taken = prims_accepted;
+    send(zero_triangle(0, KEPT_VIEWS, take_handle()), CULLED);
+    send(zero_triangle(1, KEPT_VIEWS, take_handle()), CULLED);
+    core_cycles(4);
+    @(posedge core_clk);
+    #(0.4 * core_period);
+    clear_of_fab_edges();
+    core_rst_n = 1'b1;
+    core_rise_time = $realtime;
+    fork
+      core_first_access(taken);
+      begin
+        ahb_transfer(1'b0, CURRENT_VERSION, '0, 3'd2, 1'b1, value, error, aborted);
+        if (!error) fail("read in the first fab_clk cycle after a core reset answered OKAY, ERROR expected");
+      end
+    join
+    base = zero_records[0];
+    drain("zero area after a core reset with KEEP_ZERO set");
+    if (zero_records[0] != base) fail("zero-area record after a core reset with KEEP_ZERO set");
+    check_registers("after a core reset with KEEP_ZERO set");
+    set_current_version(2'd1, 1'b1);
+    set_cull_back(KEEP_ZERO_CULL_BACK);
+
+    // Fabric reset, the master not on it, with a read presented during the reset. The read waits for the fourth
+    // edge after the fall, since the bridge may enter reset as late as the third and would then owe it an ERROR.
+    base = records_seen;
+    for (int i = 0; i < 60; i++) keep_zero_traffic();
+    for (int waited = 0; waited < 4000 && records_seen < base + 20; waited++) core_cycles(1);
+    master_on_fab_reset = 1'b0;
+    @(posedge fab_clk);
+    #0.7;
+    fab_rst_n = 1'b0;
+    fork
+      begin
+        fab_cycles(4);
+        ahb_transfer(1'b0, CURRENT_VERSION, '0, 3'd2, 1'b1, value, error, aborted);
+      end
+      begin
+        #22.0;
+        @(posedge fab_clk);
+        #1.7;
+        fab_rst_n = 1'b1;
+      end
+    join
+    master_on_fab_reset = 1'b1;
+    if (error || aborted || value !== model_current_version(2'd1, 1'b1))
+      fail($sformatf("read in the first cycle after a fabric reset with KEEP_ZERO set gave %08h, error %b", value,
+                     error));
+    if (ahb_address_time != fab_rise_edge_time[fab_leave_edge + 1])
+      fail($sformatf("first address phase after a fabric reset taken at %t, %s (%t) expected", ahb_address_time,
+                     "the first edge after the bridge left reset", fab_rise_edge_time[fab_leave_edge + 1]));
+    for (int n = 0; n < 4; n++) send(zero_triangle(n, KEPT_VIEWS, take_handle()), RECORD);
+    drain("zero area across a fabric reset");
+    check_registers("after a fabric reset with KEEP_ZERO set");
+  endtask
+
+  task automatic test_keep_zero();
+    power_on();
+    raster_delay = 4;
+    raster_jitter = 0;
+    raster_hold = '0;
+    intake_spacing = 1;
+    keep_zero_entries();
+    keep_zero_copies();
+    keep_zero_registers();
+    keep_zero_credits();
+    keep_zero_in_flight();
+    keep_zero_resets();
+    program_screens(2'd2);
+    set_cull_back(16'h0000);
+    set_current_version(2'd2, 1'b0);
+    credit_audit(16'hFFFF, "KEEP_ZERO");
+    check_registers("end of the KEEP_ZERO run");
+    check_counts_zero("end of the KEEP_ZERO run");
+  endtask
+
   // WATCHDOG
   initial begin
     forever begin
@@ -3713,6 +4091,13 @@
     test_done = 1'b1;
   end
 
+  initial begin
+    wait (test_index == 14);
+    if (seed_given) void'($urandom(seed));
+    test_keep_zero();
+    test_done = 1'b1;
+  end
+
   // The seed is applied in the test's own process, since each process draws its own numbers. A run may name
   // several tests, separated by commas, which run one after the other.
   initial begin
@@ -3745,6 +4130,7 @@
         "random":    begin budget = 120000.0; test_index = 11; end
         "reset_traffic": begin budget = 200000.0; test_index = 12; end
         "winding":   begin budget = 100000.0; test_index = 13; end
+        "keep_zero": begin budget = 100000.0; test_index = 14; end
         default: begin
           fail($sformatf("no test named %s", test_name));
           test_done = 1'b1;
--- a/tb/vmc_model_pkg.sv
+++ b/tb/vmc_model_pkg.sv
@@ -297,10 +297,19 @@
     return fp_round(d[49], wide_t'(mag), 0);
   endfunction
 
+  // REGISTER CULLS
+  // A zero-area copy is neither front- nor back-facing, so CULL_BACK never culls it, and KEEP_ZERO (release 1.3.1)
+  // sends it to the rasterizer. The scissor's empty box is judged apart and culls every copy.
+  function automatic logic model_register_cull(input logic zero, input logic front, input logic cull_back,
+                                               input logic keep_zero);
+    return zero ? !keep_zero : !front && cull_back;
+  endfunction
+
   // ONE COPY
   function automatic logic [1:0] model_copy(input logic [415:0] prim, input logic [255:0] state, input logic [3:0] view,
                                             input logic [1:0] version, input logic cull_back,
-                                            output logic [255:0] record, output logic [383:0] clip_vertex);
+                                            input logic keep_zero, output logic [255:0] record,
+                                            output logic [383:0] clip_vertex);
     logic [31:0]        x [3];
     logic [31:0]        y [3];
     logic [31:0]        z [3];
@@ -329,7 +338,7 @@
     logic               front;
     record      = '0;
     clip_vertex = '0;
-    if ($isunknown({prim[415:400], prim[383:0], state, version, cull_back})) begin
+    if ($isunknown({prim[415:400], prim[383:0], state, version, cull_back, keep_zero})) begin
       record      = 'x;
       clip_vertex = 'x;
       return 'x;
@@ -387,8 +396,7 @@
 
     // facing, with front_cw in bit 207 of the entry, then the culls
     front = d != 50'sd0 && ((d > 50'sd0) != state[207]);
-    if (d == 50'sd0) return 2'd3;
-    if (!front && cull_back) return 2'd3;
+    if (model_register_cull(d == 50'sd0, front, cull_back, keep_zero)) return 2'd3;
     if (xmin > xmax || ymin > ymax) return 2'd3;
 
     // record
@@ -409,6 +417,27 @@
     return 2'd0;
   endfunction
 
+  // CURRENT_VERSION
+  // Every write sets both fields, the version from bits [1:0] and KEEP_ZERO from bit 8, and a core reset clears
+  // both. The other bits read as 0.
+  localparam int KEEP_ZERO_BIT = 8;
+
+  function automatic logic [31:0] model_current_version(input logic [1:0] version, input logic keep_zero);
+    logic [31:0] value;
+    value = '0;
+    value[1:0] = version;
+    value[KEEP_ZERO_BIT] = keep_zero;
+    return value;
+  endfunction
+
+  function automatic logic [1:0] model_written_version(input logic [31:0] wdata);
+    return wdata[1:0];
+  endfunction
+
+  function automatic logic model_written_keep_zero(input logic [31:0] wdata);
+    return wdata[KEEP_ZERO_BIT];
+  endfunction
+
   // COMMIT CHECK
   // A commit gets ERROR when a scissor bound of the entry is above 16383. Bit 15 of xmin is front_cw and is not
   // part of the bound.
--- a/tb/vmc_tb_stim_pkg.sv
+++ b/tb/vmc_tb_stim_pkg.sv
@@ -142,6 +142,43 @@
                       16'd0, 16'd1919, 16'd1079);
   endfunction
 
+  // A view of unit scale without lens coefficients, its origin at pixel (100, 100), so that a vertex at x/w and
+  // y/w of k/256 snaps to 25600 + k. The reciprocal of a power of two is exact, so such vertices snap exactly.
+  function automatic logic [255:0] fine_state(input logic front_cw, input logic [15:0] xmin, input logic [15:0] ymin,
+                                              input logic [15:0] xmax, input logic [15:0] ymax);
+    /*verilator no_inline_task*/
+    return view_state(0.0, 0.0, 1.0, 1.0, 100.0, 100.0, {front_cw, xmin[14:0]}, ymin, xmax, ymax);
+  endfunction
+
+  // A vertex at (x, y) in 1/256 pixel from the origin of a fine view, with w a power of two.
+  function automatic logic [127:0] fine_vertex(input int x, input int y, input int w_log2);
+    /*verilator no_inline_task*/
+    real w;
+    w = (w_log2 >= 0) ? real'(1 << w_log2) : 1.0 / real'(1 << -w_log2);
+    return vertex(real'(x) / 256.0 * w, real'(y) / 256.0 * w, 0.5 * w, w);
+  endfunction
+
+  // Three points on a line near the origin, two of them possibly equal, in any order. They stay collinear after
+  // snapping in every view without lens coefficients whose scales are whole numbers.
+  function automatic logic [415:0] random_line(input logic [15:0] mask, input logic [15:0] handle);
+    /*verilator no_inline_task*/
+    int           base_x;
+    int           base_y;
+    int           step_x;
+    int           step_y;
+    logic [127:0] v [3];
+    base_x = random_int(-200, 200);
+    base_y = random_int(-200, 200);
+    step_x = random_int(-40, 40);
+    step_y = random_int(-40, 40);
+    for (int k = 0; k < 3; k++) begin
+      int t;
+      t = (k == 0) ? 0 : random_int(-3, 3);
+      v[k] = fine_vertex(base_x + t * step_x, base_y + t * step_y, random_int(-1, 2));
+    end
+    return triangle(v[0], v[1], v[2], mask, handle);
+  endfunction
+
   // TRIANGLES
   // The sign of det[x y w] over the three vertices is the facing after projection, whatever A and
   // B are, as long as every w' is positive.
