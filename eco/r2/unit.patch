# ------------------------------------------------------------------------------
# unit.patch : revision 2 of the AHB and register unit bench, applied to a copy
# ------------------------------------------------------------------------------

diff --git a/tests/unit/ahb/Makefile b/tests/unit/ahb/Makefile
index 9e5d11b..79e1b8e 100644
--- a/tests/unit/ahb/Makefile
+++ b/tests/unit/ahb/Makefile
@@ -30,7 +30,8 @@ JITTER := $(filter-out %/veq_sync2.sv, $(RTL)) tb_sync2_jitter.sv
 VERILATOR_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal -Wno-lint -Wno-style \
                    --sched-zero-delay --top-module tb_ahb -O1
 
-.PHONY: run run-rtl run-jitter run-bound run-slow lint mutant mutant-reset-value ratio-fail reset-faults clean
+.PHONY: run run-rtl run-jitter run-bound run-slow lint mutant mutant-reset-value mutant-osat-clear ratio-fail \
+        reset-faults clean
 
 # ----------------------------------------------------------------------------
 # Bench
@@ -80,7 +81,7 @@ lint:
 # Checks seen to fail
 # ----------------------------------------------------------------------------
 
-mutant: mutant-reset-value ratio-fail
+mutant: mutant-reset-value mutant-osat-clear ratio-fail
 
 # A wrong MU reset value must make the bench fail
 mutant-reset-value:
@@ -96,6 +97,21 @@ mutant-reset-value:
 	  grep -m 3 ERROR $(UNIT_BUILD)/mutant/run.log; echo "mutant detected"; \
 	fi
 
+# An OSAT clear that wins over a set in the same cycle must fail the sweep
+mutant-osat-clear:
+	mkdir -p $(UNIT_BUILD)/mutant-osat
+	sed "s/(st_osat & ~osat_clear) | (st_tap_sat & {2{st_tap_loaded}})/(st_osat | (st_tap_sat \& {2{st_tap_loaded}})) \& ~osat_clear/" \
+	  $(RTL_DIR)/veq_regs.sv > $(UNIT_BUILD)/mutant-osat/veq_regs.sv
+	! cmp -s $(RTL_DIR)/veq_regs.sv $(UNIT_BUILD)/mutant-osat/veq_regs.sv
+	verilator $(VERILATOR_FLAGS) --Mdir $(UNIT_BUILD)/mutant-osat \
+	  $(filter-out %/veq_regs.sv, $(RTL)) $(UNIT_BUILD)/mutant-osat/veq_regs.sv $(BENCH) > $(UNIT_BUILD)/mutant-osat.log 2>&1 \
+	  || (cat $(UNIT_BUILD)/mutant-osat.log; exit 1)
+	if $(UNIT_BUILD)/mutant-osat/Vtb_ahb +verilator+seed+$(SEED) > $(UNIT_BUILD)/mutant-osat/run.log 2>&1; then \
+	  echo "mutant not detected"; exit 1; \
+	else \
+	  grep -m 2 'in the cycle of its clear' $(UNIT_BUILD)/mutant-osat/run.log && echo "mutant detected"; \
+	fi
+
 # An hclk period just below the bound must stop the bench
 ratio-fail: $(UNIT_BUILD)/run/Vtb_ahb
 	if $(UNIT_BUILD)/run/Vtb_ahb +verilator+seed+$(SEED) +hclk_ps=$(HCLK_OUT) +clk_ps=$(CLK_PS) $(RATIO_ARGS) \
diff --git a/tests/unit/ahb/faults.py b/tests/unit/ahb/faults.py
index 06ae1e8..8a87564 100644
--- a/tests/unit/ahb/faults.py
+++ b/tests/unit/ahb/faults.py
@@ -14,6 +14,17 @@ FILES = ["veq_sync2.sv", "veq_reset_sync.sv", "veq_ahb_slave.sv", "veq_ahb_cdc.s
 # Edits are made on the RTL of one fixed revision, so their text stays valid
 # while the RTL moves on. The first fault is that revision as it stands, with
 # a second core reset answered by the handshake of the first.
+#
+# Every copy first gets the register block ports and ID of revision 2, so
+# that the bench builds against it. The OSAT flags stay unimplemented, so the
+# flag test fails in every copy, and only the expected messages count.
+REVISION_2 = [
+    ("veq_regs.sv", "  input  logic             st_ssat,\n",
+     "  input  logic             st_ssat,\n  input  logic [1:0]       st_tap_sat,\n"
+     "  input  logic             st_tap_loaded,\n"),
+    ("veq_regs.sv", "ID_VALUE    = 32'h5645_5101", "ID_VALUE    = 32'h5645_5102"),
+]
+
 FAULTS = {
     "handshake_reused": {
         "edits": [],
@@ -81,7 +92,7 @@ def write(revision, folder):
         for file in FILES:
             texts[file] = subprocess.run(["git", "-C", str(REPO), "show", f"{revision}:rtl/{file}"],
                                          check=True, capture_output=True, text=True).stdout
-        for file, old, new in fault["edits"]:
+        for file, old, new in REVISION_2 + fault["edits"]:
             if texts[file].count(old) != 1:
                 sys.exit(f"{name}: edit not found once in {file}: {old}")
             texts[file] = texts[file].replace(old, new)
diff --git a/tests/unit/ahb/tb_ahb.sv b/tests/unit/ahb/tb_ahb.sv
index 33d355a..9d626b6 100644
--- a/tests/unit/ahb/tb_ahb.sv
+++ b/tests/unit/ahb/tb_ahb.sv
@@ -7,7 +7,7 @@ module tb_ahb;
   timeunit 1ps;
   timeprecision 10fs;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5645_5101;
+  localparam logic [31:0] ID_VALUE    = 32'h5645_5102;
   localparam logic [31:0] MU_RESET    = 32'h0400_0000;
   localparam logic [31:0] DELTA_RESET = 32'h0100_0000;
   localparam int          TIMEOUT     = 4000;
@@ -96,6 +96,8 @@ module tb_ahb;
   logic [31:0]          st_max_interval;
   logic [15:0]          st_gamma_clamps;
   logic                 st_ssat;
+  logic [1:0]           st_tap_sat    = 2'b00;
+  logic                 st_tap_loaded = 1'b0;
 
   logic                 krn_ahb_req;
   logic                 krn_ahb_we;
@@ -188,6 +190,8 @@ module tb_ahb;
     .st_max_interval (st_max_interval),
     .st_gamma_clamps (st_gamma_clamps),
     .st_ssat         (st_ssat),
+    .st_tap_sat      (st_tap_sat),
+    .st_tap_loaded   (st_tap_loaded),
     .kernel_req      (krn_ahb_req),
     .kernel_we       (krn_ahb_we),
     .kernel_addr     (krn_ahb_addr),
@@ -282,6 +286,7 @@ module tb_ahb;
   logic [31:0] model_ctrl;
   logic [31:0] model_mu;
   logic [31:0] model_delta;
+  logic [1:0]  model_osat;
   logic [31:0] model_context [8][7];
   logic [27:0] model_kernel [64];
   logic [23:0] model_centroid [512];
@@ -310,6 +315,7 @@ module tb_ahb;
     model_ctrl  = 32'h0;
     model_mu    = MU_RESET;
     model_delta = DELTA_RESET;
+    model_osat  = 2'b00;
     for (int c = 0; c < 8; c++) begin
       for (int f = 0; f < 7; f++) begin
         model_context[c][f] = 32'h0;
@@ -325,6 +331,7 @@ module tb_ahb;
       16'h0004: model_ctrl  = {31'b0, data[0]};
       16'h0008: model_mu    = {4'b0, data[27:0]};
       16'h000C: model_delta = {4'b0, data[27:0]};
+      16'h0020: model_osat  = model_osat & ~data[2:1];
       default: begin
         if (address >= 16'h0100 && address <= 16'h01FC) begin
           model_context[address[7:5]][address[4:2]] = data & field_mask(address[4:2]);
@@ -347,7 +354,7 @@ module tb_ahb;
       16'h0014: return st_pub_count;
       16'h0018: return st_max_interval;
       16'h001C: return {16'b0, st_gamma_clamps};
-      16'h0020: return {31'b0, st_ssat};
+      16'h0020: return {29'b0, model_osat, st_ssat};
       default: begin
         if (address >= 16'h0100 && address <= 16'h01FC) begin
           return model_context[address[7:5]][address[4:2]];
@@ -1008,6 +1015,198 @@ module tb_ahb;
     check_events_settled("after the event test");
   endtask
 
+  // Output saturation flags
+  localparam int SWEEP_PASSES = 16;
+
+  int clk_edges   = 0;
+  int clear_cycle = -1;
+  int clear_count = 0;
+  int set_cycle [2];
+
+  // A STATUS write clears all its flags in one cycle, so the cycle in which
+  // st_ssat_clear is high is the cycle in which the write's clear of OSAT
+  // acts. Cycles are numbered by the clk edge that ends them.
+  always @(posedge clk) begin
+    if (rst === 1'b0) begin
+      if (st_ssat_clear) begin
+        clear_cycle = clk_edges;
+        clear_count++;
+      end
+      for (int lane = 0; lane < 2; lane++) begin
+        if (st_tap_loaded && st_tap_sat[lane]) begin
+          set_cycle[lane] = clk_edges;
+        end
+      end
+    end
+    clk_edges++;
+  end
+
+  // S13 qualifier high for the given clk cycles. The inputs change on the
+  // falling edge, because the register block can take a change that a task
+  // makes at the rising edge at that same edge. The lane flags hold
+  // afterwards, as the S13 flag registers do over idle cycles.
+  task automatic tap_pulse(logic [1:0] saturated, int cycles = 1);
+    @(negedge clk);
+    st_tap_sat    = saturated;
+    st_tap_loaded = 1'b1;
+    repeat (cycles) @(negedge clk);
+    st_tap_loaded = 1'b0;
+    model_osat    = model_osat | saturated;
+  endtask
+
+  task automatic status_check(logic [31:0] expected, string message);
+    bit          resp;
+    logic [31:0] rdata;
+    bit          was_lost;
+    access(1'b0, 16'h0020, $urandom, resp, rdata, was_lost);
+    check(!resp && rdata == expected,
+          $sformatf("%s: STATUS 0x%08h, resp %0d, expected 0x%08h", message, rdata, resp, expected));
+  endtask
+
+  task automatic test_output_flags();
+    bit          resp;
+    logic [31:0] rdata;
+    bit          was_lost;
+
+    wait_all();
+    st_ssat = 1'b0;
+    access(1'b0, 16'h0000, $urandom, resp, rdata, was_lost);
+    check(!resp && rdata == ID_VALUE, $sformatf("ID read 0x%08h, expected 0x%08h", rdata, ID_VALUE));
+    status_check(32'h0, "flags set before the flag test");
+
+    // One set in each lane
+    tap_pulse(2'b01);
+    status_check(32'h2, "set of lane 0");
+    write_check(16'h0020, 32'h0000_0002);
+    status_check(32'h0, "write of 1 to OSAT0 after a lane 0 set");
+    tap_pulse(2'b10);
+    status_check(32'h4, "set of lane 1");
+    write_check(16'h0020, 32'h0000_0004);
+    status_check(32'h0, "write of 1 to OSAT1 after a lane 1 set");
+
+    // Lane flags or qualifier alone
+    @(negedge clk);
+    st_tap_sat = 2'b11;
+    repeat (24) @(posedge clk);
+    status_check(32'h0, "OSAT set by lane flags without the S13 qualifier");
+    tap_pulse(2'b00, 24);
+    status_check(32'h0, "OSAT set by the S13 qualifier without a lane flag");
+
+    // Write of 1 to one bit
+    tap_pulse(2'b11);
+    st_ssat = 1'b1;
+    status_check(32'h7, "sets of both lanes with SSAT");
+    write_check(16'h0020, 32'h0000_0001);
+    status_check(32'h6, "write of 1 to SSAT");
+    write_check(16'h0020, $urandom & 32'hFFFF_FFF8);
+    status_check(32'h6, "write of 0 to every flag");
+    write_check(16'h0020, 32'h0000_0002);
+    status_check(32'h4, "write of 1 to OSAT0 with both flags set");
+    tap_pulse(2'b01);
+    write_check(16'h0020, 32'h0000_0004);
+    status_check(32'h2, "write of 1 to OSAT1 with both flags set");
+    write_check(16'h0020, 32'h0000_0002);
+    status_check(32'h0, "write of 1 to OSAT0");
+
+    // Resets
+    tap_pulse(2'b11);
+    @(negedge clk);
+    st_tap_sat = 2'b00;
+    ahb_reset($urandom_range(1, 3));
+    status_check(32'h6, "AHB reset");
+    core_reset($urandom_range(1, 6));
+    wait_ready("after the core reset of the flag test");
+    model_reset();
+    status_check(32'h0, "core reset");
+
+    // Set and clear in one cycle. A first write gives the span in clk cycles
+    // from its queueing to the end of its transfer, and the set is then swept
+    // over every cycle of that span and four more, one STATUS write for each
+    // position. The sweep repeats until sets one cycle before, in and one
+    // cycle after the clear have all been seen, because the clock phases can
+    // move the clear by a cycle or two between writes. The random wait
+    // before each write keeps those phases from following the position,
+    // which they do with hclk near twice the clk period.
+    gap_percent = 0;
+    for (int lane = 0; lane < 2; lane++) begin
+      logic [1:0] saturated;
+      int         id;
+      int         span;
+      int         earliest;
+      int         latest;
+      int         meetings;
+      bit         met_before;
+      bit         met_after;
+
+      saturated = 2'b01 << lane;
+      @(negedge clk);
+      span = clk_edges;
+      id   = issue(1'b1, 16'h0020, {29'($urandom), saturated, 1'b1});
+      wait_done(id);
+      @(negedge clk);
+      span = clk_edges - span + 4;
+
+      earliest   = span;
+      latest     = -span;
+      meetings   = 0;
+      met_before = 1'b0;
+      met_after  = 1'b0;
+      for (int pass = 0; pass < SWEEP_PASSES && !(meetings != 0 && met_before && met_after); pass++) begin
+        for (int position = 0; position < span; position++) begin
+          int          offset;
+          logic [31:0] expected;
+
+          tap_pulse(saturated);
+          repeat ($urandom_range(2, 20)) @(negedge clk);
+          clear_cycle     = -1;
+          clear_count     = 0;
+          set_cycle[lane] = -1;
+          id = issue(1'b1, 16'h0020, {29'($urandom), saturated, 1'b1});
+          fork
+            begin
+              repeat (position) @(negedge clk);
+              tap_pulse(saturated);
+            end
+            wait_done(id);
+          join
+          @(negedge clk);
+
+          if (clear_count != 1 || set_cycle[lane] < 0) begin
+            fail($sformatf("OSAT%0d sweep: %0d clear cycles and set cycle %0d for one STATUS write",
+                           lane, clear_count, set_cycle[lane]));
+            continue;
+          end
+          offset     = set_cycle[lane] - clear_cycle;
+          earliest   = offset < earliest ? offset : earliest;
+          latest     = offset > latest ? offset : latest;
+          meetings   += offset == 0;
+          met_before |= offset == -1;
+          met_after  |= offset == 1;
+          expected   = (offset >= 0) ? {29'b0, saturated, 1'b0} : 32'h0;
+          if (offset == 0) begin
+            status_check(expected, $sformatf("OSAT%0d set in the cycle of its clear by a STATUS write", lane));
+          end else begin
+            status_check(expected, $sformatf("OSAT%0d set %0d cycles from its clear by a STATUS write",
+                                             lane, offset));
+          end
+          model_osat = expected[2:1];
+        end
+      end
+      $display("OSAT%0d sweep: sets from %0d to %0d cycles after the clear, %0d in the cycle of the clear",
+               lane, earliest, latest, meetings);
+      check(meetings != 0 && met_before && met_after,
+            $sformatf("OSAT%0d sweep never set the flag in the cycle before, of and after its clear", lane));
+      write_check(16'h0020, 32'h0000_0006);
+    end
+    gap_percent = 20;
+
+    @(negedge clk);
+    st_tap_sat = 2'b00;
+    status_check(32'h0, "flags left set after the flag test");
+    wait_all();
+    check_events_settled("after the flag test");
+  endtask
+
   task automatic test_errors();
     logic [15:0] unmapped [] = '{16'h0024, 16'h0028, 16'h003C, 16'h0040, 16'h00FC, 16'h011C,
                                  16'h013C, 16'h01FC, 16'h0200, 16'h0FFC, 16'h1800, 16'h1FFC,
@@ -1581,6 +1780,8 @@ module tb_ahb;
     test_registers();
     $display("test: events and status");
     test_events();
+    $display("test: output saturation flags");
+    test_output_flags();
     $display("test: ERROR responses");
     test_errors();
     $display("test: memory windows");
