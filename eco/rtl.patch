--- a/rtl/vmc_regs.sv
+++ b/rtl/vmc_regs.sv
@@ -150,8 +150,8 @@
   assign entry_ready = staged_mask == 7'h7f && staged_entry == entry;
 
   // Scissor bounds must fit the record's 14-bit box: xmin and ymin from the staged word 6, xmax and ymax from word 7.
-  assign scissor_ok = staging[207:206] == 2'd0 && staging[223:222] == 2'd0 && wdata[15:14] == 2'd0
-                      && wdata[31:30] == 2'd0;
+  // Bit 15 of xmin (entry bit 207) is the view's front_cw bit and is not checked.
+  assign scissor_ok = !staging[206] && staging[223:222] == 2'd0 && wdata[15:14] == 2'd0 && wdata[31:30] == 2'd0;
 
   for (genvar k = 0; k < 7; k++) begin : g_stage
     logic        stage_clk;
--- a/rtl/vmc_setup.sv
+++ b/rtl/vmc_setup.sv
@@ -82,11 +82,13 @@
   logic [TAG_W-1:0] tag0_q;
   logic [55:0]      scissor_q;    // xmin, ymin, xmax, ymax, 14 bits each
   logic [55:0]      scissor_bounds;
+  logic             front_cw_q;   // front faces wind clockwise (D < 0)
 
   vmc_icg u_vertex0_gate (.clk(clk), .en(take0), .test_en(test_en), .gclk(vertex0_clk));
   vmc_icg u_vertex1_gate (.clk(clk), .en(take1), .test_en(test_en), .gclk(vertex1_clk));
 
-  // A committed entry has no scissor bound above 16383, so the top two bits of each field are dropped.
+  // A committed entry has no scissor bound above 16383, so the top two bits of each field are dropped. Bit 15 of
+  // xmin is the view's winding, not part of the bound.
   for (genvar i = 0; i < 4; i++) begin : g_bound
     assign scissor_bounds[14*i +: 14] = out_scissor[16*i +: 14];
   end
@@ -96,6 +98,7 @@
     y0_q      <= out_y;
     tag0_q    <= out_tag;
     scissor_q <= scissor_bounds;
+    front_cw_q <= out_scissor[15];
     inside0_q <= &out_inside;
   end
 
@@ -177,6 +180,7 @@
   logic [23:0]      y0_e;
   logic [TAG_W-1:0] tag_e;
   logic [55:0]      scissor_e;
+  logic             front_cw_e;
   logic [24:0]      a0_e;
   logic [24:0]      b0_e;
   logic [24:0]      a1_e;
@@ -195,6 +199,7 @@
     y0_e      <= y0_q;
     tag_e     <= tag0_q;
     scissor_e <= scissor_q;
+    front_cw_e <= front_cw_q;
     a0_e      <= a0;
     b0_e      <= b0;
     a1_e      <= a1;
@@ -351,6 +356,7 @@
   logic [TAG_W-1:0] tag_h;
   logic [55:0]      box_h;
   logic             empty_h;
+  logic             front_cw_h;
 
   always_ff @(posedge stage_clk[HOLD]) begin
     x0_h    <= x0_e;
@@ -359,6 +365,7 @@
     tag_h   <= tag_e;
     box_h   <= box_b;
     empty_h <= empty_b;
+    front_cw_h <= front_cw_e;
   end
 
   // STAGE LEAD
@@ -419,11 +426,14 @@
   // CULLS
   logic [3:0] view_h;
   logic       cull;
+  logic       back;
   logic       front;
 
+  // A view with front_cw set takes D < 0 as front-facing. Zero area is neither front nor back.
   assign view_h = tag_h[3:0];
-  assign cull   = zero_r || (d_neg_r && cull_back[view_h]) || empty_h;
-  assign front  = !d_neg_r && !zero_r;
+  assign back   = d_neg_r ^ front_cw_h;
+  assign cull   = zero_r || (back && cull_back[view_h]) || empty_h;
+  assign front  = !back && !zero_r;
 
   // OUTPUT REGISTERS
   logic         view_clk;
