# ------------------------------------------------------------------------------
# floorplan.tcl : outline, macros, pins, M7 reservation, taps, scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $netlist
link_design $design_top
set_wire_values
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
    return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Flops are counted at the area of their scan twins, which replace them below.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set table_master  [$db findMaster $centroid_macro]
set bank_master   [$db findMaster $matrix_macro]
set kernel_master [$db findMaster $kernel_macro]
set table_width   [microns [$table_master getWidth]]
set table_height  [microns [$table_master getHeight]]
set bank_width    [microns [$bank_master getWidth]]
set bank_height   [microns [$bank_master getHeight]]
set kernel_width  [microns [$kernel_master getWidth]]
set kernel_height [microns [$kernel_master getHeight]]

# Macro origins sit on rows and put their M4 pins on M4 tracks, whose common step is 2.16 um (eight
# rows). The core is a whole number of rows and sites, so an edge macro is rounded up to whole rows or
# sites and stands within one row or site of the core edge. For the northern tables to keep the step,
# the row count is 4 more than a multiple of 8, since a table takes 156 rows.
set macro_step  2.16

# A macro in N has its M4 pins at the west edge, reaching 24 or 36 nm in from its origin. With the origin
# on the 48 nm M5 pitch, an M5 track runs 12 nm in, through every pin. Such origins step by 0.432 um from
# the core edge (eight sites, nine tracks), which the matrix banks and the kernel memory in N take. The
# eastern tables stay flush with the core edge, and a macro in FN cannot be on both grids.
set macro_step_x 0.432
if {abs($core_margin / 0.048 - round($core_margin / 0.048)) > 1e-6} {
    error "floorplan: the core edge at $core_margin um is off the M5 tracks"
}

set table_rows  [expr {int(ceil($table_height / $row_height - 1e-6))}]
set table_sites [expr {int(ceil($table_width / $site_width - 1e-6))}]

# The outline was sized at the RTL freeze for the target utilization and aspect, and is kept since: the
# die must not grow. The cell area may move the utilization within its tolerance only.
if {($core_rows - $table_rows) % 8 != 0} {
    error "floorplan: $core_rows rows break the 2.16 um macro step of the northern tables"
}
set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($utilization - $core_utilization) > $utilization_margin} {
    error [format "floorplan: utilization %.2f %% of the frozen core is off the %.0f %% target" \
        [expr {100.0 * $utilization}] [expr {100.0 * $core_utilization}]]
}

set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_margin}]
set die_y1  [expr {$core_y1 + $core_margin}]

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
    $cell_area $macro_area $core_width $core_height $die_x1 $die_y1]
puts [format "floorplan: utilization %.2f %%, aspect %.3f" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {$core_width / $core_height}]]

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# M2 follows the cell rows with seven tracks a row
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset $reserved_offset -x_pitch $reserved_pitch -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

set_routing_layers -signal $signal_layer_min-$signal_layer_max -clock $clock_layer_min-$clock_layer_max

# ------------------------------------------------------------------------------
# Bands
# ------------------------------------------------------------------------------

if {abs($band_north + $band_middle + $band_south - 1.0) > 1e-6} {
    error "floorplan: band fractions do not add up to 1"
}
set south_top    [expr {$core_y0 + $band_south * $core_height}]
set north_bottom [expr {$core_y1 - $band_north * $core_height}]
set middle_y     [expr {($south_top + $north_bottom) / 2}]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc put_macro {name x y orientation {x_step ""}} {
    if {$x_step eq ""} {
        set x_step $::site_width
    }
    set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $x_step]}]
    set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::macro_step]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$::block findInst $name]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %-48s %-20s %9.3f %9.3f %s" $name [[$inst getMaster] getName] $x $y $orientation]
    return $x
}

set tables [macros_of $centroid_macro]
set banks  [macros_of $matrix_macro]
set kernel [macros_of $kernel_macro]
if {[llength $tables] != 4 || [llength $banks] != 4 || [llength $kernel] != 1} {
    error "floorplan: expected 4 $centroid_macro, 4 $matrix_macro and 1 $kernel_macro"
}

# Centroid tables: lane 0 against the north edge, lane 1 against the south edge, both at the east
# end. The pins are on the west edge of the LEF, so the western table is mirrored (MY, DEF FN) and
# both face the shared channel.
set table_east_x [expr {$core_x1 - $table_sites * $site_width}]
set table_west_x [expr {$table_east_x - $table_channel - $table_width}]
foreach {lane y} [list 0 [expr {$core_y1 - $table_rows * $row_height}] 1 $core_y0] {
    set pair [lrange $tables [expr {2 * $lane}] [expr {2 * $lane + 1}]]
    set west_x [put_macro [lindex $pair 0] $table_west_x $y MY]
    put_macro [lindex $pair 1] $table_east_x $y R0
}

# Matrix banks: two facing pairs west of the table columns, centred on the middle band. The MAC and the
# kernel memory sit in the gap between the pairs.
set bank_y [expr {$middle_y - $bank_height / 2}]
set east_x [expr {$west_x - $bank_gap_table - $bank_width}]
set pair_west {}
foreach pair {1 0} {
    set bank_east [lindex $banks [expr {2 * $pair + 1}]]
    set bank_west [lindex $banks [expr {2 * $pair}]]
    set placed_x [put_macro $bank_east $east_x $bank_y R0 $macro_step_x]
    set placed_x [put_macro $bank_west [expr {$placed_x - $bank_channel - $bank_width}] $bank_y MY]
    lappend pair_west $placed_x
    set east_x [expr {$placed_x - $bank_gap_mac - $bank_width}]
}

# Kernel memory in the middle of the MAC gap, between the coefficient strips, pins to the west. The row
# pieces beside it are too short for taps and stay empty, which leaves its pins open.
set gap_x [expr {[lindex $pair_west 0] - $bank_gap_mac}]
put_macro [lindex $kernel 0] [expr {$gap_x + ($bank_gap_mac - $kernel_width) / 2}] \
    [expr {$middle_y - $kernel_height / 2}] R0 $macro_step_x

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc port_bits {pattern} {
    set bits {}
    foreach bterm [$::block getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} {
            lappend bits $name
        }
    }
    return [lsort -dictionary $bits]
}

# Ports in the given order, evenly spaced along one edge from a start point
proc put_pins {ports edge start pitch layer} {
    set step 0
    foreach port $ports {
        set along [expr {$start + $step * $pitch}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list $::die_x1 $along] }
            north { set location [list $along $::die_y1] }
            south { set location [list $along 0.0] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr step
    }
}

proc centred_start {centre count pitch} {
    return [expr {$centre - ($count - 1) * $pitch / 2.0}]
}

# Input stream: lane 0 north, lane 1 south, valid and user bits in the middle band, each north to south
set lane_bits 20
set stream_in [port_bits s_axis_tdata*]
set lane0_in [lreverse [lrange $stream_in 0 [expr {$lane_bits - 1}]]]
set lane1_in [lreverse [lrange $stream_in $lane_bits end]]
set control_in [lreverse [concat [port_bits s_axis_tuser*] [port_bits s_axis_tvalid]]]
set north_centre [expr {($north_bottom + $core_y1) / 2}]
set south_centre [expr {($core_y0 + $south_top) / 2}]
put_pins $lane0_in west [centred_start $north_centre $lane_bits $pin_pitch_side] $pin_pitch_side $pin_layer_side
put_pins $control_in west [centred_start $middle_y [llength $control_in] $pin_pitch_side] $pin_pitch_side $pin_layer_side
put_pins $lane1_in west [centred_start $south_centre $lane_bits $pin_pitch_side] $pin_pitch_side $pin_layer_side

# Output stream between the table columns of the two lanes, bit 0 northmost
set stream_out [lreverse [concat [port_bits m_axis_tdata*] [port_bits m_axis_tuser*] [port_bits m_axis_tvalid]]]
set out_pitch [expr {min($pin_pitch_side, ($core_height - 2 * ($table_height + $macro_halo_y)) / [llength $stream_out])}]
set out_pitch [snap $out_pitch 0.048]
put_pins $stream_out east [centred_start $middle_y [llength $stream_out] $out_pitch] $out_pitch $pin_layer_side

# North edge: clk at the middle, rst_n west of it, the AHB port east of it with hclk first
set middle_x [expr {$die_x1 / 2}]
place_pin -pin_name clk -layer $pin_layer_top -location [list $middle_x $die_y1] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_top -location [list [expr {$middle_x - 4 * $pin_pitch_top}] $die_y1] \
    -force_to_die_boundary
set bus_ports {hclk hresetn hsel hwrite hready}
foreach group {htrans* hsize* haddr* hwdata*} {
    set bus_ports [concat $bus_ports [port_bits $group]]
}
set bus_ports [concat $bus_ports {hreadyout hresp} [port_bits hrdata*]]
put_pins $bus_ports north [expr {$middle_x + 4 * $pin_pitch_top}] $pin_pitch_top $pin_layer_top

# South edge: scan_in and scan_out pairs spread west to east in bit order, scan_en at the middle, which
# lies halfway between scan_out[7] and scan_in[8]
set chain_pitch [expr {$core_width / $scan_chain_count}]
for {set i 0} {$i < $scan_chain_count} {incr i} {
    set x [expr {$core_x0 + ($i + 0.5) * $chain_pitch}]
    place_pin -pin_name scan_in\[$i\] -layer $pin_layer_top -location [list [expr {$x - $pin_pitch_scan / 2}] 0.0] \
        -force_to_die_boundary
    place_pin -pin_name scan_out\[$i\] -layer $pin_layer_top -location [list [expr {$x + $pin_pitch_scan / 2}] 0.0] \
        -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_top -location [list $middle_x 0.0] \
    -force_to_die_boundary

# ------------------------------------------------------------------------------
# M7 reservation
# ------------------------------------------------------------------------------

reserve_m7_tracks

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

swap_scan_flops

save_stage 1_floorplan
