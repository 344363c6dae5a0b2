# ------------------------------------------------------------------------------
# rtl.patch : SRAM clock gates, applied to the revision 3 copy
# ------------------------------------------------------------------------------

--- a/rtl/veq.sv
+++ b/rtl/veq.sv
@@ -342,6 +342,7 @@
   veq_kernel_store u_kernel_store (
     .clk        (clk),
     .rst        (rst),
+    .test_enable (scan_en),
     .rst_timed  (rst_timed),
     .fch_req    (fch_req),
     .fch_addr   (fch_addr),
@@ -429,6 +430,7 @@
   ) u_centroids (
     .clk        (clk),
     .rst        (rst),
+    .test_enable (scan_en),
     .rd_en      (rd_en),
     .rd_addr    (rd_addr),
     .rd_sample  (s19_sample),
@@ -452,6 +454,7 @@
   ) u_rls (
     .clk             (clk),
     .rst             (rst),
+    .test_enable     (scan_en),
     .rst_timed       (rst_timed),
     .beat_en         (beat_en),
     .s10_valid       (s10_valid),
--- a/rtl/veq_centroid_ram.sv
+++ b/rtl/veq_centroid_ram.sv
@@ -5,6 +5,8 @@
 module veq_centroid_ram (
   input  logic        clk,
   input  logic        enable,
+  input  logic        gate_enable,
+  input  logic        test_enable,
   input  logic        write,
   input  logic [7:0]  address,
   input  logic [23:0] write_data,
@@ -16,8 +18,20 @@
   logic [31:0] macro_read_data;
   /* verilator lint_on UNUSEDSIGNAL */
 
+  // The macro's clock edge passes only while the gate enable is set. It is set
+  // in every cycle with the macro enable set, so the macro acts as before; an
+  // edge with the macro enable low changes nothing in the macro.
+  logic macro_clk;
+
+  veq_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_256x32 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/veq_centroids.sv
+++ b/rtl/veq_centroids.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic               clk,
   input  logic               rst,
+  input  logic               test_enable,
   input  logic [LANES-1:0]   rd_en,
   input  logic [LANES*9-1:0] rd_addr,
   input  logic [LANES-1:0]   rd_sample,
@@ -41,6 +42,7 @@
   logic [TABLES-1:0] sample_hit;
   logic [TABLES-1:0] ahb_hit;
   logic [1:0]        ahb_read_hit;
+  logic [TABLES-1:0] table_gate;
 
   // A write goes to both lanes' copies, a read to lane 0's only. A slicer read
   // on a table that the AHB takes is not performed.
@@ -51,6 +53,11 @@
         ahb_hit[lane*2+half]      = ahb_gnt && (ahb_addr[8] == half[0]) && (ahb_we || lane == 0);
         table_enable[lane*2+half] = ahb_hit[lane*2+half] || (rd_en[lane] && (rd_addr[lane*9+8] == half[0]));
         table_write[lane*2+half]  = ahb_hit[lane*2+half] && ahb_we;
+        // Clock gate of the table: the read-stage table select or a pending
+        // AHB access, without the beat enable and the grant, which come late.
+        // It covers table_enable, since each of its terms implies one here.
+        table_gate[lane*2+half]   = (rd_addr[lane*9+8] == half[0]) ||
+                                    (ahb_req && (ahb_addr[8] == half[0]) && (ahb_we || lane == 0));
       end
     end
   end
@@ -71,6 +78,8 @@
     veq_centroid_ram u_ram (
       .clk        (clk),
       .enable     (table_enable[table_index]),
+      .gate_enable (table_gate[table_index]),
+      .test_enable (test_enable),
       .write      (table_write[table_index]),
       .address    (address),
       .write_data (ahb_wdata),
--- a/rtl/veq_kernel_ram.sv
+++ b/rtl/veq_kernel_ram.sv
@@ -4,6 +4,8 @@
 
 module veq_kernel_ram (
   input  logic        clk,
+  input  logic        gate_enable,
+  input  logic        test_enable,
   input  logic        ce_in,
   input  logic        we_in,
   input  logic [5:0]  addr_in,
@@ -11,8 +13,19 @@
   output logic [27:0] rd_out
 );
 
+  // The macro's clock edge passes only while the gate enable is set, which it
+  // is in every cycle with ce_in set.
+  logic macro_clk;
+
+  veq_clock_gate u_clock_gate (
+    .clk         (clk),
+    .enable      (gate_enable),
+    .test_enable (test_enable),
+    .gated_clk   (macro_clk)
+  );
+
   fakeram7_64x28 u_ram (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (ce_in),
     .we_in   (we_in),
     .addr_in (addr_in),
--- a/rtl/veq_kernel_store.sv
+++ b/rtl/veq_kernel_store.sv
@@ -5,6 +5,7 @@
 module veq_kernel_store (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic        rst_timed,
 
   input  logic        fch_req,
@@ -66,8 +67,11 @@
 
   assign ram_wdata = krn_req ? krn_wdata : ahb_wdata;
 
+  // The memory's clock gate takes the macro enable itself
   veq_kernel_ram u_ram (
     .clk     (clk),
+    .gate_enable (ram_ce),
+    .test_enable (test_enable),
     .ce_in   (ram_ce),
     .we_in   (ram_we),
     .addr_in (ram_addr),
--- a/rtl/veq_matrix_bank.sv
+++ b/rtl/veq_matrix_bank.sv
@@ -3,6 +3,7 @@
 // ----------------------------------------------------------------------------
 module veq_matrix_bank (
   input  logic        clk,
+  input  logic        test_enable,
   input  logic        ren,
   input  logic [6:0]  raddr,
   output logic [63:0] rdata,
@@ -11,13 +12,32 @@
   input  logic [63:0] wdata
 );
 
+  // Each port's clock edge passes only while that port's enable is set. Both
+  // enables are registers, so the gates take them unchanged.
+  logic read_clk;
+  logic write_clk;
+
+  veq_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (ren),
+    .test_enable (test_enable),
+    .gated_clk   (read_clk)
+  );
+
+  veq_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (wen),
+    .test_enable (test_enable),
+    .gated_clk   (write_clk)
+  );
+
   // Whole words are always written, so the mask is tied high.
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (wen),
     .waddr_in  (waddr),
     .wdata_in  (wdata),
--- a/rtl/veq_rls.sv
+++ b/rtl/veq_rls.sv
@@ -6,6 +6,7 @@
 ) (
   input  logic                    clk,
   input  logic                    rst,
+  input  logic                    test_enable,
   input  logic                    rst_timed,
   input  logic                    beat_en,
   input  logic                    s10_valid,
@@ -377,6 +378,7 @@
   veq_rls_matrix u_matrix (
     .clk         (clk),
     .rst         (rst),
+    .test_enable (test_enable),
     .ctx         (upd_ctx),
     .reinit      (upd_reinit),
     .delta       (upd_delta),
--- a/rtl/veq_rls_matrix.sv
+++ b/rtl/veq_rls_matrix.sv
@@ -4,6 +4,7 @@
 module veq_rls_matrix (
   input  logic        clk,
   input  logic        rst,
+  input  logic        test_enable,
   input  logic [2:0]  ctx,
   input  logic        reinit,
   input  logic [27:0] delta,
@@ -169,6 +170,7 @@
   for (genvar b = 0; b < 4; b++) begin : g_bank
     veq_matrix_bank u_bank (
       .clk   (clk),
+      .test_enable (test_enable),
       .ren   (read_enable[b]),
       .raddr (read_address),
       .rdata (bank_rdata[b]),
