# ------------------------------------------------------------------------------
# floorplan_veq.tcl : bands, macros and pins of veq
# ------------------------------------------------------------------------------
# Sourced by floorplan.tcl once the outline and tracks are made.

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
