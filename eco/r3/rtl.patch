# ------------------------------------------------------------------------------
# rtl.patch : revision 3 of the RTL, applied to the revision 2 copy
# ------------------------------------------------------------------------------

--- a/rtl/veq.sv
+++ b/rtl/veq.sv
@@ -72,6 +72,7 @@
   logic [15:0]          st_gamma_clamps;
   logic                 st_ssat;
   logic                 st_ssat_clear;
+  logic                 gamma_clamp;
   logic [1:0]           tap_sat;
   logic                 tap_loaded;
 
@@ -173,6 +174,7 @@
     .ev_reinit       (ev_reinit),
     .ev_ctx          (ev_ctx),
     .st_ssat_clear   (st_ssat_clear),
+    .st_gamma_clamp  (gamma_clamp),
     .st_pub_count    (st_pub_count),
     .st_max_interval (st_max_interval),
     .st_gamma_clamps (st_gamma_clamps),
@@ -479,7 +481,8 @@
     .st_max_interval (st_max_interval),
     .st_gamma_clamps (st_gamma_clamps),
     .st_ssat         (st_ssat),
-    .st_ssat_clear   (st_ssat_clear)
+    .st_ssat_clear   (st_ssat_clear),
+    .st_gamma_clamp  (gamma_clamp)
   );
 
 endmodule
--- a/rtl/veq_regs.sv
+++ b/rtl/veq_regs.sv
@@ -33,6 +33,7 @@
   input  logic [31:0]      st_max_interval,
   input  logic [15:0]      st_gamma_clamps,
   input  logic             st_ssat,
+  input  logic             st_gamma_clamp,
   input  logic [1:0]       st_tap_sat,
   input  logic             st_tap_loaded,
 
@@ -55,7 +56,7 @@
   input  logic [23:0]      centroid_rdata
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h5645_5102;
+  localparam logic [31:0] ID_VALUE    = 32'h5645_5103;
   localparam logic [27:0] MU_RESET    = 28'h400_0000;
   localparam logic [27:0] DELTA_RESET = 28'h100_0000;
 
@@ -191,12 +192,14 @@
   end
 
   // --------------------------------------------------------------------------
-  // Output saturation flags
+  // Output saturation and gamma clamp flags
   // --------------------------------------------------------------------------
 
   // A set and a clear in the same cycle leave the flag set, as for SSAT.
   logic [1:0] st_osat;
   logic [1:0] osat_clear;
+  logic       st_gclamp;
+  logic       gclamp_clear;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -208,6 +211,19 @@
     end
   end
 
+  // GCLAMP is built in the metal ECO of release 1.5 from one spare cluster's two flops and a few
+  // gates, so it keeps the two-register form of the OSAT flags: a registered clear from the STATUS
+  // write decode and the flag itself, both on the ungated clock.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      gclamp_clear <= 1'b0;
+      st_gclamp    <= 1'b0;
+    end else begin
+      gclamp_clear <= write & global_sel & (global_index == ADDR_STATUS) & cmd_wdata[3];
+      st_gclamp    <= (st_gclamp & ~gclamp_clear) | st_gamma_clamp;
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Window master
   // --------------------------------------------------------------------------
@@ -260,7 +276,7 @@
       ADDR_PUB_COUNT:    global_rdata = st_pub_count;
       ADDR_MAX_INTERVAL: global_rdata = st_max_interval;
       ADDR_GAMMA_CLAMPS: global_rdata = {16'b0, st_gamma_clamps};
-      ADDR_STATUS:       global_rdata = {29'b0, st_osat, st_ssat};
+      ADDR_STATUS:       global_rdata = {28'b0, st_gclamp, st_osat, st_ssat};
       default:           global_rdata = 32'b0;
     endcase
   end
--- a/rtl/veq_rls.sv
+++ b/rtl/veq_rls.sv
@@ -35,7 +35,8 @@
   output logic [31:0]             st_max_interval,
   output logic [15:0]             st_gamma_clamps,
   output logic                    st_ssat,
-  input  logic                    st_ssat_clear
+  input  logic                    st_ssat_clear,
+  output logic                    st_gamma_clamp
 );
 
   // --------------------------------------------------------------------------
@@ -401,6 +402,8 @@
   // --------------------------------------------------------------------------
   // Status
   // --------------------------------------------------------------------------
+  assign st_gamma_clamp = gamma_clamp;
+
   logic [31:0] since_pub;
   logic        seen_pub;
 
