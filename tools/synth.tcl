# ------------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of veq and veq1 at the slow corner
# ------------------------------------------------------------------------------
# Run as: gatesyn tools/synth.tcl OUT_DIR FILE_LIST SDC THREADS [LANES]
# The top is veq unless SYNTH_TOP names another, such as the one-lane derivative veq1. SYNTH_GOAL gives the
# goal of synthesize, balanced if unset.

lassign $argv out_dir file_list sdc_file threads lanes
set top [expr {[info exists ::env(SYNTH_TOP)] && $::env(SYNTH_TOP) ne "" ? $::env(SYNTH_TOP) : "veq"}]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# LVT is the working flavour. SLVT is capped at 35% of the cells, so it is left to the layout's repair.
foreach group {AO_LVT_SS_nldm_211120 INVBUF_LVT_SS_nldm_220122 OA_LVT_SS_nldm_211120 SIMPLE_LVT_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# The clock-gate wrapper names the RVT gate, whose simulation model the kit ships. No other RVT cell is used.
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $lef_dir/$macro.lef
}

# Cells the layout can't use: fractional sizes, scan flops (swapped in after the floorplan), clock gates
# other than the instantiated ones, latches, falling-edge flops, and DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

set sources {}
foreach line [split [string trim [read [open $file_list]]] "\n"] {
    if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}

# Registers keep their names and are not joined, so the sign-off comparison with the RTL pairs them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_thread_count $threads

set rtl_options {}
if {$lanes ne ""} { lappend rtl_options -parameter LANES=$lanes }
read_rtl -top $top {*}$rtl_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

set goal [expr {[info exists ::env(SYNTH_GOAL)] && $::env(SYNTH_GOAL) ne "" ? $::env(SYNTH_GOAL) : "balanced"}]
synthesize -goal $goal -stages $out_dir/stages
report_results > $out_dir/results.txt
report_checks -path_delay max -group_path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/$top.v
