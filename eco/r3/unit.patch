# ------------------------------------------------------------------------------
# unit.patch : revision 3 of the AHB and register unit bench, applied to a copy
# ------------------------------------------------------------------------------

--- a/tests/unit/ahb/Makefile
+++ b/tests/unit/ahb/Makefile
@@ -31,7 +31,7 @@
                    --sched-zero-delay --top-module tb_ahb -O1
 
 .PHONY: run run-rtl run-jitter run-bound run-slow lint mutant mutant-reset-value mutant-osat-clear ratio-fail \
-        reset-faults clean
+        flag-faults reset-faults clean
 
 # ----------------------------------------------------------------------------
 # Bench
@@ -81,7 +81,7 @@
 # Checks seen to fail
 # ----------------------------------------------------------------------------
 
-mutant: mutant-reset-value mutant-osat-clear ratio-fail
+mutant: mutant-reset-value mutant-osat-clear flag-faults ratio-fail
 
 # A wrong MU reset value must make the bench fail
 mutant-reset-value:
@@ -121,6 +121,24 @@
 	  grep -m 1 'clock period ratio' $(UNIT_BUILD)/ratio-fail.log && echo "hclk period below the bound detected"; \
 	fi
 
+# Faulty copies of the GCLAMP logic of the RTL under test, each of which must
+# trip the checks named in faults.py
+FLAG_DIR := $(UNIT_BUILD)/flag-faults
+
+flag-faults:
+	rm -rf $(FLAG_DIR)
+	$(PYTHON) faults.py --write-flags $(RTL_DIR) $(FLAG_DIR)
+	for fault in $$($(PYTHON) faults.py --list-flags); do \
+	  verilator $(VERILATOR_FLAGS) --Mdir $(FLAG_DIR)/$$fault/obj \
+	    $(addprefix $(FLAG_DIR)/$$fault/rtl/, $(notdir $(RTL))) $(BENCH) > $(FLAG_DIR)/$$fault/build.log 2>&1 \
+	    || { cat $(FLAG_DIR)/$$fault/build.log; exit 1; }; \
+	  if $(FLAG_DIR)/$$fault/obj/Vtb_ahb +verilator+seed+$(SEED) +error_prints=100000 \
+	      > $(FLAG_DIR)/$$fault/run.log 2>&1; then \
+	    echo "$$fault: bench passed"; exit 1; \
+	  fi; \
+	  $(PYTHON) faults.py --check $$fault $(FLAG_DIR)/$$fault/run.log || exit 1; \
+	done
+
 # Faulty copies of the RTL of revision FAULT_REV, each of which must trip the
 # reset checks named in faults.py
 FAULT_REV  ?= 6966ac0
--- a/tests/unit/ahb/faults.py
+++ b/tests/unit/ahb/faults.py
@@ -1,6 +1,6 @@
 #!/usr/bin/env python3
 # ------------------------------------------------------------------------------
-# faults.py : faulty RTL copies for the reset checks
+# faults.py : faulty RTL copies for the reset and flag checks
 # ------------------------------------------------------------------------------
 
 import argparse
@@ -15,14 +15,15 @@
 # while the RTL moves on. The first fault is that revision as it stands, with
 # a second core reset answered by the handshake of the first.
 #
-# Every copy first gets the register block ports and ID of revision 2, so
-# that the bench builds against it. The OSAT flags stay unimplemented, so the
-# flag test fails in every copy, and only the expected messages count.
-REVISION_2 = [
+# Every copy first gets the register block ports and ID of revision 3, so
+# that the bench builds against it. The OSAT and GCLAMP flags stay
+# unimplemented, so the flag tests fail in every copy, and only the expected
+# messages count.
+REVISION_3 = [
     ("veq_regs.sv", "  input  logic             st_ssat,\n",
-     "  input  logic             st_ssat,\n  input  logic [1:0]       st_tap_sat,\n"
-     "  input  logic             st_tap_loaded,\n"),
-    ("veq_regs.sv", "ID_VALUE    = 32'h5645_5101", "ID_VALUE    = 32'h5645_5102"),
+     "  input  logic             st_ssat,\n  input  logic             st_gamma_clamp,\n"
+     "  input  logic [1:0]       st_tap_sat,\n  input  logic             st_tap_loaded,\n"),
+    ("veq_regs.sv", "ID_VALUE    = 32'h5645_5101", "ID_VALUE    = 32'h5645_5103"),
 ]
 
 FAULTS = {
@@ -84,6 +85,73 @@
 }
 
 
+# Faults of the GCLAMP flag, made on the RTL under test itself
+GCLAMP_SET = "st_gclamp    <= (st_gclamp & ~gclamp_clear) | st_gamma_clamp;"
+GCLAMP_CLEAR = "gclamp_clear <= write & global_sel & (global_index == ADDR_STATUS) & cmd_wdata[3];"
+STATUS_READ = "ADDR_STATUS:       global_rdata = {28'b0, st_gclamp, st_osat, st_ssat};"
+
+FLAG_FAULTS = {
+    "gclamp_clear_wins": {
+        "edits": [("veq_regs.sv", GCLAMP_SET, "st_gclamp    <= (st_gclamp | st_gamma_clamp) & ~gclamp_clear;")],
+        "expect": ["GCLAMP set in the cycle of its clear by a STATUS write"],
+    },
+    "gclamp_clear_on_any_write": {
+        "edits": [("veq_regs.sv", GCLAMP_CLEAR,
+                   "gclamp_clear <= write & global_sel & (global_index == ADDR_STATUS);")],
+        "expect": ["GCLAMP after a write of 0", "GCLAMP after a write of 1 to SSAT, OSAT0 and OSAT1"],
+    },
+    "gclamp_clear_by_bit_0": {
+        "edits": [("veq_regs.sv", GCLAMP_CLEAR,
+                   "gclamp_clear <= write & global_sel & (global_index == ADDR_STATUS) & cmd_wdata[0];")],
+        "expect": ["GCLAMP after a write of 1 to SSAT, OSAT0 and OSAT1", "write of 1 to GCLAMP alone"],
+    },
+    "gclamp_not_sticky": {
+        "edits": [("veq_regs.sv", GCLAMP_SET, "st_gclamp    <= st_gamma_clamp;")],
+        "expect": ["GCLAMP after a one-cycle clamp"],
+    },
+    "gclamp_kept_in_core_reset": {
+        "edits": [("veq_regs.sv", "      gclamp_clear <= 1'b0;\n      st_gclamp    <= 1'b0;\n",
+                   "      gclamp_clear <= 1'b0;\n")],
+        "expect": ["GCLAMP after a core reset"],
+    },
+    "gclamp_missed_when_saturated": {
+        "edits": [("veq_regs.sv", GCLAMP_SET,
+                   "st_gclamp    <= (st_gclamp & ~gclamp_clear) | (st_gamma_clamp & (st_gamma_clamps != 16'hFFFF));")],
+        "expect": ["GCLAMP after a clamp with GAMMA_CLAMPS saturated"],
+    },
+    "gclamp_from_counter": {
+        "edits": [("veq_regs.sv", STATUS_READ,
+                   "ADDR_STATUS:       global_rdata = {28'b0, st_gamma_clamps != 16'h0, st_osat, st_ssat};")],
+        "expect": ["GCLAMP set by GAMMA_CLAMPS", "GCLAMP after a write of 1"],
+    },
+    "gclamp_in_bit_4": {
+        "edits": [("veq_regs.sv", STATUS_READ,
+                   "ADDR_STATUS:       global_rdata = {27'b0, st_gclamp, 1'b0, st_osat, st_ssat};")],
+        "expect": ["GCLAMP after a one-cycle clamp"],
+    },
+    "id_of_revision_2": {
+        "edits": [("veq_regs.sv", "ID_VALUE    = 32'h5645_5103", "ID_VALUE    = 32'h5645_5102")],
+        "expect": ["ID read wrong after power-up"],
+    },
+}
+
+
+def apply(name, edits, texts):
+    for file, old, new in edits:
+        if texts[file].count(old) != 1:
+            sys.exit(f"{name}: edit not found once in {file}: {old}")
+        texts[file] = texts[file].replace(old, new)
+
+
+def write_flags(rtl, folder):
+    for name, fault in FLAG_FAULTS.items():
+        texts = {file: (rtl / file).read_text() for file in FILES}
+        apply(name, fault["edits"], texts)
+        (folder / name / "rtl").mkdir(parents=True, exist_ok=True)
+        for file, text in texts.items():
+            (folder / name / "rtl" / file).write_text(text)
+
+
 def write(revision, folder):
     for name, fault in FAULTS.items():
         rtl = folder / name / "rtl"
@@ -92,17 +160,15 @@
         for file in FILES:
             texts[file] = subprocess.run(["git", "-C", str(REPO), "show", f"{revision}:rtl/{file}"],
                                          check=True, capture_output=True, text=True).stdout
-        for file, old, new in REVISION_2 + fault["edits"]:
-            if texts[file].count(old) != 1:
-                sys.exit(f"{name}: edit not found once in {file}: {old}")
-            texts[file] = texts[file].replace(old, new)
+        apply(name, REVISION_3 + fault["edits"], texts)
         for file, text in texts.items():
             (rtl / file).write_text(text)
 
 
 def check(name, log):
     text = log.read_text()
-    missing = [message for message in FAULTS[name]["expect"] if message not in text]
+    fault = FAULTS[name] if name in FAULTS else FLAG_FAULTS[name]
+    missing = [message for message in fault["expect"] if message not in text]
     for message in missing:
         print(f"{name}: no '{message}' in {log}")
     if missing:
@@ -115,12 +181,19 @@
     parser = argparse.ArgumentParser(description="Faulty RTL copies for the reset checks of the AHB bench.")
     parser.add_argument("--list", action="store_true", help="print the fault names")
     parser.add_argument("--write", nargs=2, metavar=("REVISION", "FOLDER"), help="write the copies")
+    parser.add_argument("--list-flags", action="store_true", help="print the flag fault names")
+    parser.add_argument("--write-flags", nargs=2, metavar=("RTL", "FOLDER"),
+                        help="write the flag fault copies of the RTL in folder RTL")
     parser.add_argument("--check", nargs=2, metavar=("FAULT", "LOG"), help="look for the expected errors")
     args = parser.parse_args()
     if args.list:
         print(" ".join(FAULTS))
+    if args.list_flags:
+        print(" ".join(FLAG_FAULTS))
     if args.write:
         write(args.write[0], Path(args.write[1]))
+    if args.write_flags:
+        write_flags(Path(args.write_flags[0]), Path(args.write_flags[1]))
     if args.check:
         return check(args.check[0], Path(args.check[1]))
     return 0
--- a/tests/unit/ahb/tb_ahb.sv
+++ b/tests/unit/ahb/tb_ahb.sv
@@ -7,7 +7,7 @@
   timeunit 1ps;
   timeprecision 10fs;
 
-  localparam logic [31:0] ID_VALUE    = 32'h5645_5102;
+  localparam logic [31:0] ID_VALUE    = 32'h5645_5103;
   localparam logic [31:0] MU_RESET    = 32'h0400_0000;
   localparam logic [31:0] DELTA_RESET = 32'h0100_0000;
   localparam int          TIMEOUT     = 4000;
@@ -96,8 +96,9 @@
   logic [31:0]          st_max_interval;
   logic [15:0]          st_gamma_clamps;
   logic                 st_ssat;
-  logic [1:0]           st_tap_sat    = 2'b00;
-  logic                 st_tap_loaded = 1'b0;
+  logic [1:0]           st_tap_sat     = 2'b00;
+  logic                 st_tap_loaded  = 1'b0;
+  logic                 st_gamma_clamp = 1'b0;
 
   logic                 krn_ahb_req;
   logic                 krn_ahb_we;
@@ -190,6 +191,7 @@
     .st_max_interval (st_max_interval),
     .st_gamma_clamps (st_gamma_clamps),
     .st_ssat         (st_ssat),
+    .st_gamma_clamp  (st_gamma_clamp),
     .st_tap_sat      (st_tap_sat),
     .st_tap_loaded   (st_tap_loaded),
     .kernel_req      (krn_ahb_req),
@@ -287,6 +289,7 @@
   logic [31:0] model_mu;
   logic [31:0] model_delta;
   logic [1:0]  model_osat;
+  logic        model_gclamp;
   logic [31:0] model_context [8][7];
   logic [27:0] model_kernel [64];
   logic [23:0] model_centroid [512];
@@ -312,10 +315,11 @@
   endfunction
 
   function automatic void model_reset();
-    model_ctrl  = 32'h0;
-    model_mu    = MU_RESET;
-    model_delta = DELTA_RESET;
-    model_osat  = 2'b00;
+    model_ctrl   = 32'h0;
+    model_mu     = MU_RESET;
+    model_delta  = DELTA_RESET;
+    model_osat   = 2'b00;
+    model_gclamp = 1'b0;
     for (int c = 0; c < 8; c++) begin
       for (int f = 0; f < 7; f++) begin
         model_context[c][f] = 32'h0;
@@ -331,7 +335,10 @@
       16'h0004: model_ctrl  = {31'b0, data[0]};
       16'h0008: model_mu    = {4'b0, data[27:0]};
       16'h000C: model_delta = {4'b0, data[27:0]};
-      16'h0020: model_osat  = model_osat & ~data[2:1];
+      16'h0020: begin
+        model_osat   = model_osat & ~data[2:1];
+        model_gclamp = model_gclamp & ~data[3];
+      end
       default: begin
         if (address >= 16'h0100 && address <= 16'h01FC) begin
           model_context[address[7:5]][address[4:2]] = data & field_mask(address[4:2]);
@@ -354,7 +361,7 @@
       16'h0014: return st_pub_count;
       16'h0018: return st_max_interval;
       16'h001C: return {16'b0, st_gamma_clamps};
-      16'h0020: return {29'b0, model_osat, st_ssat};
+      16'h0020: return {28'b0, model_gclamp, model_osat, st_ssat};
       default: begin
         if (address >= 16'h0100 && address <= 16'h01FC) begin
           return model_context[address[7:5]][address[4:2]];
@@ -1021,11 +1028,12 @@
   int clk_edges   = 0;
   int clear_cycle = -1;
   int clear_count = 0;
-  int set_cycle [2];
+  int set_cycle [3];
 
   // A STATUS write clears all its flags in one cycle, so the cycle in which
   // st_ssat_clear is high is the cycle in which the write's clear of OSAT
-  // acts. Cycles are numbered by the clk edge that ends them.
+  // and GCLAMP acts. Cycles are numbered by the clk edge that ends them.
+  // Flags 0 and 1 are OSAT0 and OSAT1, flag 2 is GCLAMP.
   always @(posedge clk) begin
     if (rst === 1'b0) begin
       if (st_ssat_clear) begin
@@ -1037,6 +1045,9 @@
           set_cycle[lane] = clk_edges;
         end
       end
+      if (st_gamma_clamp) begin
+        set_cycle[2] = clk_edges;
+      end
     end
     clk_edges++;
   end
@@ -1054,6 +1065,31 @@
     model_osat    = model_osat | saturated;
   endtask
 
+  // Gamma clamp event of the RLS engine, high for the given clk cycles
+  task automatic clamp_pulse(int cycles = 1);
+    @(negedge clk);
+    st_gamma_clamp = 1'b1;
+    repeat (cycles) @(negedge clk);
+    st_gamma_clamp = 1'b0;
+    model_gclamp   = 1'b1;
+  endtask
+
+  function automatic logic [31:0] flag_bit(int flag);
+    return 32'h2 << flag;
+  endfunction
+
+  function automatic string flag_name(int flag);
+    return (flag == 2) ? "GCLAMP" : $sformatf("OSAT%0d", flag);
+  endfunction
+
+  task automatic flag_pulse(int flag);
+    if (flag == 2) begin
+      clamp_pulse();
+    end else begin
+      tap_pulse(2'b01 << flag);
+    end
+  endtask
+
   task automatic status_check(logic [31:0] expected, string message);
     bit          resp;
     logic [31:0] rdata;
@@ -1063,6 +1099,80 @@
           $sformatf("%s: STATUS 0x%08h, resp %0d, expected 0x%08h", message, rdata, resp, expected));
   endtask
 
+  // One set swept over the cycles of a STATUS write that clears the flag
+  task automatic sweep_flag(int flag);
+    logic [31:0] clear_data;
+    int          id;
+    int          span;
+    int          earliest;
+    int          latest;
+    int          meetings;
+    bit          met_before;
+    bit          met_after;
+
+    clear_data = ($urandom & 32'hFFFF_FFF0) | flag_bit(flag) | 32'h1;
+    @(negedge clk);
+    span = clk_edges;
+    id   = issue(1'b1, 16'h0020, clear_data);
+    wait_done(id);
+    @(negedge clk);
+    span = clk_edges - span + 4;
+
+    earliest   = span;
+    latest     = -span;
+    meetings   = 0;
+    met_before = 1'b0;
+    met_after  = 1'b0;
+    for (int pass = 0; pass < SWEEP_PASSES && !(meetings != 0 && met_before && met_after); pass++) begin
+      for (int position = 0; position < span; position++) begin
+        int          offset;
+        logic [31:0] expected;
+
+        flag_pulse(flag);
+        repeat ($urandom_range(2, 20)) @(negedge clk);
+        clear_cycle     = -1;
+        clear_count     = 0;
+        set_cycle[flag] = -1;
+        clear_data      = ($urandom & 32'hFFFF_FFF0) | flag_bit(flag) | 32'h1;
+        id = issue(1'b1, 16'h0020, clear_data);
+        fork
+          begin
+            repeat (position) @(negedge clk);
+            flag_pulse(flag);
+          end
+          wait_done(id);
+        join
+        @(negedge clk);
+
+        if (clear_count != 1 || set_cycle[flag] < 0) begin
+          fail($sformatf("%s sweep: %0d clear cycles and set cycle %0d for one STATUS write",
+                         flag_name(flag), clear_count, set_cycle[flag]));
+          continue;
+        end
+        offset     = set_cycle[flag] - clear_cycle;
+        earliest   = offset < earliest ? offset : earliest;
+        latest     = offset > latest ? offset : latest;
+        meetings   += offset == 0;
+        met_before |= offset == -1;
+        met_after  |= offset == 1;
+        expected   = (offset >= 0) ? flag_bit(flag) : 32'h0;
+        if (offset == 0) begin
+          status_check(expected, $sformatf("%s set in the cycle of its clear by a STATUS write", flag_name(flag)));
+        end else begin
+          status_check(expected, $sformatf("%s set %0d cycles from its clear by a STATUS write",
+                                           flag_name(flag), offset));
+        end
+        model_osat   = expected[2:1];
+        model_gclamp = expected[3];
+      end
+    end
+    $display("%s sweep: sets from %0d to %0d cycles after the clear, %0d in the cycle of the clear",
+             flag_name(flag), earliest, latest, meetings);
+    check(meetings != 0 && met_before && met_after,
+          $sformatf("%s sweep never set the flag in the cycle before, of and after its clear", flag_name(flag)));
+    write_check(16'h0020, flag_bit(flag));
+  endtask
+
   task automatic test_output_flags();
     bit          resp;
     logic [31:0] rdata;
@@ -1128,76 +1238,8 @@
     // before each write keeps those phases from following the position,
     // which they do with hclk near twice the clk period.
     gap_percent = 0;
-    for (int lane = 0; lane < 2; lane++) begin
-      logic [1:0] saturated;
-      int         id;
-      int         span;
-      int         earliest;
-      int         latest;
-      int         meetings;
-      bit         met_before;
-      bit         met_after;
-
-      saturated = 2'b01 << lane;
-      @(negedge clk);
-      span = clk_edges;
-      id   = issue(1'b1, 16'h0020, {29'($urandom), saturated, 1'b1});
-      wait_done(id);
-      @(negedge clk);
-      span = clk_edges - span + 4;
-
-      earliest   = span;
-      latest     = -span;
-      meetings   = 0;
-      met_before = 1'b0;
-      met_after  = 1'b0;
-      for (int pass = 0; pass < SWEEP_PASSES && !(meetings != 0 && met_before && met_after); pass++) begin
-        for (int position = 0; position < span; position++) begin
-          int          offset;
-          logic [31:0] expected;
-
-          tap_pulse(saturated);
-          repeat ($urandom_range(2, 20)) @(negedge clk);
-          clear_cycle     = -1;
-          clear_count     = 0;
-          set_cycle[lane] = -1;
-          id = issue(1'b1, 16'h0020, {29'($urandom), saturated, 1'b1});
-          fork
-            begin
-              repeat (position) @(negedge clk);
-              tap_pulse(saturated);
-            end
-            wait_done(id);
-          join
-          @(negedge clk);
-
-          if (clear_count != 1 || set_cycle[lane] < 0) begin
-            fail($sformatf("OSAT%0d sweep: %0d clear cycles and set cycle %0d for one STATUS write",
-                           lane, clear_count, set_cycle[lane]));
-            continue;
-          end
-          offset     = set_cycle[lane] - clear_cycle;
-          earliest   = offset < earliest ? offset : earliest;
-          latest     = offset > latest ? offset : latest;
-          meetings   += offset == 0;
-          met_before |= offset == -1;
-          met_after  |= offset == 1;
-          expected   = (offset >= 0) ? {29'b0, saturated, 1'b0} : 32'h0;
-          if (offset == 0) begin
-            status_check(expected, $sformatf("OSAT%0d set in the cycle of its clear by a STATUS write", lane));
-          end else begin
-            status_check(expected, $sformatf("OSAT%0d set %0d cycles from its clear by a STATUS write",
-                                             lane, offset));
-          end
-          model_osat = expected[2:1];
-        end
-      end
-      $display("OSAT%0d sweep: sets from %0d to %0d cycles after the clear, %0d in the cycle of the clear",
-               lane, earliest, latest, meetings);
-      check(meetings != 0 && met_before && met_after,
-            $sformatf("OSAT%0d sweep never set the flag in the cycle before, of and after its clear", lane));
-      write_check(16'h0020, 32'h0000_0006);
-    end
+    sweep_flag(0);
+    sweep_flag(1);
     gap_percent = 20;
 
     @(negedge clk);
@@ -1207,6 +1249,113 @@
     check_events_settled("after the flag test");
   endtask
 
+  // Gamma clamp flag
+  task automatic test_gamma_clamp_flag();
+    bit          resp;
+    logic [31:0] rdata;
+    bit          was_lost;
+
+    wait_all();
+    st_ssat         = 1'b0;
+    st_gamma_clamps = 16'h0000;
+    status_check(32'h0, "flags set before the gamma clamp test");
+
+    // The counter alone sets nothing
+    for (int value = 0; value < 4; value++) begin
+      st_gamma_clamps = (value == 3) ? 16'hFFFF : 16'($urandom_range(1, 16'hFFFE));
+      repeat (4) @(posedge clk);
+      status_check(32'h0, $sformatf("GCLAMP set by GAMMA_CLAMPS at 0x%04h without a clamp", st_gamma_clamps));
+    end
+    st_gamma_clamps = 16'h0001;
+
+    // A one-cycle clamp sets the flag and it stays set
+    clamp_pulse();
+    status_check(32'h8, "GCLAMP after a one-cycle clamp");
+    repeat (40) @(posedge clk);
+    status_check(32'h8, "GCLAMP 40 cycles after a clamp");
+
+    // Writes of 0 to bit 3 leave it, a write of 1 clears it
+    write_check(16'h0020, 32'h0000_0000);
+    status_check(32'h8, "GCLAMP after a write of 0");
+    write_check(16'h0020, 32'h0000_0007);
+    status_check(32'h8, "GCLAMP after a write of 1 to SSAT, OSAT0 and OSAT1");
+    write_check(16'h0020, $urandom & 32'hFFFF_FFF7);
+    status_check(32'h8, "GCLAMP after a write of 0 to bit 3 with other bits random");
+    write_check(16'h0020, 32'h0000_0008);
+    status_check(32'h0, "GCLAMP after a write of 1");
+    clamp_pulse();
+    write_check(16'h0020, $urandom | 32'h0000_0008);
+    status_check(32'h0, "GCLAMP after a write of 1 with other bits random");
+
+    // The other flags do not move it, and it does not move them
+    tap_pulse(2'b11);
+    status_check(32'h6, "OSAT set with GCLAMP clear");
+    clamp_pulse();
+    st_ssat = 1'b1;
+    status_check(32'hF, "GCLAMP with SSAT, OSAT0 and OSAT1");
+    write_check(16'h0020, 32'h0000_0008);
+    status_check(32'h7, "write of 1 to GCLAMP alone");
+    write_check(16'h0020, 32'h0000_0007);
+    st_ssat = 1'b0;
+    @(negedge clk);
+    st_tap_sat = 2'b00;
+    status_check(32'h0, "other flags cleared");
+
+    // Clamps on every cycle hold it set across a clear
+    fork
+      clamp_pulse(400);
+      begin
+        repeat (20) @(posedge clk);
+        write_check(16'h0020, 32'h0000_0008);
+        status_check(32'h8, "GCLAMP cleared while the clamp input is held high");
+      end
+    join
+    write_check(16'h0020, 32'h0000_0008);
+    status_check(32'h0, "GCLAMP after the held clamp ended and a clear");
+
+    // Set with the counter saturated
+    st_gamma_clamps = 16'hFFFF;
+    clamp_pulse();
+    access(1'b0, 16'h001C, $urandom, resp, rdata, was_lost);
+    check(!resp && rdata == 32'h0000_FFFF, $sformatf("GAMMA_CLAMPS 0x%08h, expected 0x0000FFFF", rdata));
+    status_check(32'h8, "GCLAMP after a clamp with GAMMA_CLAMPS saturated");
+    write_check(16'h0020, 32'h0000_0008);
+    status_check(32'h0, "GCLAMP cleared with GAMMA_CLAMPS saturated");
+    st_gamma_clamps = 16'h0002;
+
+    // Resets
+    clamp_pulse();
+    ahb_reset($urandom_range(1, 3));
+    status_check(32'h8, "GCLAMP after an AHB reset");
+    fork
+      ahb_reset($urandom_range(1, 3));
+      begin
+        repeat ($urandom_range(0, 4)) @(posedge clk);
+        clamp_pulse();
+      end
+    join
+    status_check(32'h8, "GCLAMP set during an AHB reset");
+    core_reset($urandom_range(1, 6));
+    wait_ready("after the core reset of the gamma clamp test");
+    model_reset();
+    status_check(32'h0, "GCLAMP after a core reset");
+    clamp_pulse();
+    status_check(32'h8, "GCLAMP set again after the core reset");
+    core_reset_pulse();
+    wait_ready("after the core reset pulse of the gamma clamp test");
+    model_reset();
+    status_check(32'h0, "GCLAMP after a core reset pulse");
+
+    // Set and clear in one cycle, swept as for OSAT
+    gap_percent = 0;
+    sweep_flag(2);
+    gap_percent = 20;
+
+    status_check(32'h0, "flags left set after the gamma clamp test");
+    wait_all();
+    check_events_settled("after the gamma clamp test");
+  endtask
+
   task automatic test_errors();
     logic [15:0] unmapped [] = '{16'h0024, 16'h0028, 16'h003C, 16'h0040, 16'h00FC, 16'h011C,
                                  16'h013C, 16'h01FC, 16'h0200, 16'h0FFC, 16'h1800, 16'h1FFC,
@@ -1782,6 +1931,8 @@
     test_events();
     $display("test: output saturation flags");
     test_output_flags();
+    $display("test: gamma clamp flag");
+    test_gamma_clamp_flag();
     $display("test: ERROR responses");
     test_errors();
     $display("test: memory windows");
