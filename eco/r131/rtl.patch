--- a/rtl/bushtit_vmc.sv
+++ b/rtl/bushtit_vmc.sv
@@ -252,6 +252,7 @@
 
   // SETUP
   logic [VIEWS-1:0] cull_back;
+  logic             keep_zero;
   logic             rec_valid;
   logic [3:0]       rec_view;
   logic [255:0]     rec_data;
@@ -269,6 +270,7 @@
     .out_tag      (out_tag),
     .out_scissor  (out_scissor),
     .cull_back    (cull_back),
+    .keep_zero    (keep_zero),
     .rec_valid    (rec_valid),
     .rec_view     (rec_view),
     .rec_data     (rec_data),
@@ -368,6 +370,7 @@
     .bridge_error    (bridge_error),
     .cur_version     (cur_version),
     .cull_back       (cull_back),
+    .keep_zero       (keep_zero),
     .wr_req          (vs_wr_req),
     .wr_addr         (vs_wr_addr),
     .wr_data         (vs_wr_data),
--- a/rtl/vmc_regs.sv
+++ b/rtl/vmc_regs.sv
@@ -16,6 +16,7 @@
   // REGISTERS
   output logic [1:0]   cur_version,
   output logic [15:0]  cull_back,
+  output logic         keep_zero,         // CURRENT_VERSION bit 8
 
   // VIEW-STATE WRITE PORT
   output logic         wr_req,
@@ -203,11 +204,15 @@
     .gclk    (version_clk)
   );
 
+  // A write to CURRENT_VERSION sets both fields, KEEP_ZERO from bit 8.
   always_ff @(posedge version_clk) begin
-    if (!rst_n)
+    if (!rst_n) begin
       cur_version <= '0;
-    else
+      keep_zero   <= 1'b0;
+    end else begin
       cur_version <= wdata[1:0];
+      keep_zero   <= wdata[8];
+    end
   end
 
   vmc_icg u_cull_gate (
@@ -314,7 +319,10 @@
     read_data = '0;
     if (is_register && mapped) begin
       case (word)
-        3'd0:    read_data[1:0]  = cur_version;
+        3'd0:    begin
+                   read_data[1:0] = cur_version;
+                   read_data[8]   = keep_zero;
+                 end
         3'd1:    read_data[15:0] = cull_back;
         3'd2:    read_data[3:0]  = version_active;
         3'd3:    read_data[15:0] = credit_error;
--- a/rtl/vmc_setup.sv
+++ b/rtl/vmc_setup.sv
@@ -17,6 +17,7 @@
 
   // REGISTERS
   input  logic [VIEWS-1:0] cull_back,
+  input  logic             keep_zero,
 
   // RECORD AND CULL
   output logic             rec_valid,
@@ -407,7 +408,8 @@
   end
 
   // STAGE ROUND
-  // A carry out of the fraction leaves it zero and raises the exponent by one.
+  // A carry out of the fraction leaves it zero and raises the exponent by one. For D = 0 the magnitude is 0, so the
+  // fraction, its rounding and the carry are 0, and forcing the sign and exponent to 0 gives an area of +0.0.
   logic        round_up;
   logic        carry;
   logic [31:0] area_r;
@@ -418,7 +420,7 @@
   assign carry    = round_up && (&frac_n);
 
   always_ff @(posedge stage_clk[ROUND]) begin
-    area_r  <= {d_neg_n, exp_n + {7'd0, carry}, frac_n + {22'd0, round_up}};
+    area_r  <= {d_neg_n && !zero_n, zero_n ? 8'd0 : exp_n + {7'd0, carry}, frac_n + {22'd0, round_up}};
     d_neg_r <= d_neg_n;
     zero_r  <= zero_n;
   end
@@ -429,10 +431,12 @@
   logic       back;
   logic       front;
 
-  // A view with front_cw set takes D < 0 as front-facing. Zero area is neither front nor back.
+  // A view with front_cw set takes D < 0 as front-facing. Zero area is neither front nor back: D = 0 can come with
+  // d_neg_r set, so the back-face cull is qualified with a nonzero D. A zero-area copy is culled unless KEEP_ZERO is
+  // set, and the scissor's empty box culls every copy.
   assign view_h = tag_h[3:0];
   assign back   = d_neg_r ^ front_cw_h;
-  assign cull   = zero_r || (back && cull_back[view_h]) || empty_h;
+  assign cull   = zero_r && !keep_zero || back && !zero_r && cull_back[view_h] || empty_h;
   assign front  = !back && !zero_r;
 
   // OUTPUT REGISTERS
