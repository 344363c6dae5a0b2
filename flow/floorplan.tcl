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
# Macro and pin placement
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

# ------------------------------------------------------------------------------
# Bands, macros and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] floorplan_$design_top.tcl]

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
