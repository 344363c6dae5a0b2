# ------------------------------------------------------------------------------
# rtl.patch : revision 2 of the RTL, applied to a copy
# ------------------------------------------------------------------------------

--- a/rtl/veq.sv
+++ b/rtl/veq.sv
@@ -72,6 +72,8 @@
   logic [15:0]          st_gamma_clamps;
   logic                 st_ssat;
   logic                 st_ssat_clear;
+  logic [1:0]           tap_sat;
+  logic                 tap_loaded;
 
   logic                 kernel_req;
   logic                 kernel_we;
@@ -175,6 +177,8 @@
     .st_max_interval (st_max_interval),
     .st_gamma_clamps (st_gamma_clamps),
     .st_ssat         (st_ssat),
+    .st_tap_sat      (tap_sat),
+    .st_tap_loaded   (tap_loaded),
     .kernel_req      (kernel_req),
     .kernel_we       (kernel_we),
     .kernel_addr     (kernel_addr),
@@ -249,7 +253,8 @@
     .s19_ctx         (s19_ctx),
     .s19_frame_start (s19_frame_start),
     .s19_sample      (s19_sample),
-    .m_axis_tvalid   (m_axis_tvalid)
+    .m_axis_tvalid   (m_axis_tvalid),
+    .s13_loaded      (tap_loaded)
   );
 
   // --------------------------------------------------------------------------
@@ -376,7 +381,8 @@
       .phi         (s10_phi[192*lane +: 192]),
       .digits      (digits[288*lane +: 288]),
       .correction  (correction[32*lane +: 32]),
-      .s13_y       (s13_y)
+      .s13_y       (s13_y),
+      .s13_saturated (tap_sat[lane])
     );
 
     // The slicer's reset clears only its S19 output registers. It is held until the first beat after a
@@ -402,6 +408,11 @@
     assign m_axis_tuser[6*lane +: 6]   = s19_index;
   end
 
+  // One lane leaves OSAT1 clear
+  if (LANES < 2) begin : g_one_lane
+    assign tap_sat[1] = 1'b0;
+  end
+
   assign m_axis_tuser[6*LANES +: 4] = {s19_frame_start, s19_ctx};
 
   // --------------------------------------------------------------------------
--- a/rtl/veq_beat_ctrl.sv
+++ b/rtl/veq_beat_ctrl.sv
@@ -26,7 +26,8 @@
   output logic             s19_frame_start,
   output logic [LANES-1:0] s19_sample,
 
-  output logic             m_axis_tvalid
+  output logic             m_axis_tvalid,
+  output logic             s13_loaded
 );
 
   localparam int LAST = 19;
@@ -121,4 +122,18 @@
     end
   end
 
+  // --------------------------------------------------------------------------
+  // S13 load
+  // --------------------------------------------------------------------------
+
+  // High for one cycle after each enabled edge that loads a beat into S13, so that the tap arrays'
+  // saturation flags set STATUS once for each beat and never for a bubble or an idle cycle
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      s13_loaded <= 1'b0;
+    end else begin
+      s13_loaded <= beat_en & valid[12];
+    end
+  end
+
 endmodule
--- a/rtl/veq_regs.sv
+++ b/rtl/veq_regs.sv
@@ -33,6 +33,8 @@
   input  logic [31:0]      st_max_interval,
   input  logic [15:0]      st_gamma_clamps,
   input  logic             st_ssat,
+  input  logic [1:0]       st_tap_sat,
+  input  logic             st_tap_loaded,
 
   // Kernel window
   output logic             kernel_req,
@@ -53,7 +55,7 @@
   input  logic [23:0]      centroid_rdata
 );
 
-  localparam logic [31:0] ID_VALUE    = 32'h5645_5101;
+  localparam logic [31:0] ID_VALUE    = 32'h5645_5102;
   localparam logic [27:0] MU_RESET    = 28'h400_0000;
   localparam logic [27:0] DELTA_RESET = 28'h100_0000;
 
@@ -189,6 +191,24 @@
   end
 
   // --------------------------------------------------------------------------
+  // Output saturation flags
+  // --------------------------------------------------------------------------
+
+  // A set and a clear in the same cycle leave the flag set, as for SSAT.
+  logic [1:0] st_osat;
+  logic [1:0] osat_clear;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      osat_clear <= 2'b0;
+      st_osat    <= 2'b0;
+    end else begin
+      osat_clear <= {2{write & global_sel & (global_index == ADDR_STATUS)}} & cmd_wdata[2:1];
+      st_osat    <= (st_osat & ~osat_clear) | (st_tap_sat & {2{st_tap_loaded}});
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // Window master
   // --------------------------------------------------------------------------
 
@@ -240,7 +260,7 @@
       ADDR_PUB_COUNT:    global_rdata = st_pub_count;
       ADDR_MAX_INTERVAL: global_rdata = st_max_interval;
       ADDR_GAMMA_CLAMPS: global_rdata = {16'b0, st_gamma_clamps};
-      ADDR_STATUS:       global_rdata = {31'b0, st_ssat};
+      ADDR_STATUS:       global_rdata = {29'b0, st_osat, st_ssat};
       default:           global_rdata = 32'b0;
     endcase
   end
--- a/rtl/veq_taps.sv
+++ b/rtl/veq_taps.sv
@@ -15,7 +15,8 @@
   input  logic [8*2*6*3-1:0] digits,
   input  logic [31:0]        correction,
 
-  output logic [23:0]        s13_y
+  output logic [23:0]        s13_y,
+  output logic               s13_saturated
 );
 
   localparam int WIDTH = 28;
@@ -50,6 +51,8 @@
   // One sum per output component
   // --------------------------------------------------------------------------
 
+  logic [1:0] saturated;
+
   // Output I sums wtI*phiI - wtQ*phiQ and output Q sums wtI*phiQ + wtQ*phiI. The coefficients arrive as
   // radix-4 Booth digits {neg, two, one}, so the subtraction only inverts the neg bit of the wtQ digits.
   // Every row is a 13-bit digit product with its sign bit inverted, and one more row corrects the sum
@@ -151,6 +154,7 @@
     logic               tie;
     logic signed [17:0] rounded;
     logic [11:0]        s13_value;
+    logic               s13_clipped;
 
     veq_csa_tree #(
       .WIDTH    (WIDTH),
@@ -175,7 +179,15 @@
       end
     end
 
+    // Saturation flag of the component, a datapath register beside the result
+    always_ff @(posedge taps_clk) begin
+      s13_clipped <= (rounded > 18'sd2047) | (rounded < -18'sd2048);
+    end
+
     assign s13_y[12*out +: 12] = s13_value;
+    assign saturated[out]      = s13_clipped;
   end
 
+  assign s13_saturated = |saturated;
+
 endmodule
