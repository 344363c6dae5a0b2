# ------------------------------------------------------------------------------
# pdn.tcl : power grid from M1 rails to the M9 block pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

open_stage 1_floorplan

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M5 straps join the M8 mesh through via stacks one cut wide that cross M7. Each strap is centred on
# an M7 track that is not reserved, and VDD and VSS straps stand a whole number of reserved periods apart,
# so that every M7 landing stays off the reserved tracks.
set period [expr {$reserved_every * $reserved_pitch}]
set first_track [expr {int(ceil(($core_x0 - $reserved_offset) / $reserved_pitch))}]
while {($first_track - $reserved_phase) % $reserved_every == 0} {
    incr first_track
}
set m5_centre [expr {$reserved_offset + $first_track * $reserved_pitch}]
set m5_offset [expr {$m5_centre - $core_x0}]
set m5_pitch  [expr {round($m5_strap_pitch / $period) * $period}]
set m5_gap    [expr {round($m5_pitch / 2 / $period) * $period - $m5_strap_width}]

# Each VDD and VSS pair of M8 straps is centred in the gap between two M6 pairs, so that the split M6 pads
# of the stacks under M8 keep clear of the M6 straps.
set m8_offset [expr {$m6_strap_offset + ($m6_strap_width + $m6_strap_spacing + $m6_strap_pitch - $m8_strap_pitch / 2) / 2}]

define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_gap -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing -pitch $m6_strap_pitch \
    -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# One M6 shape over the whole M8 strap would stand far taller than the 640 nm that M6 allows, so M6 is split
# into a pad for each cut. The pads grow to 54 x 54 nm for the M6 minimum area, and pads that wide need
# 72 nm between them, so the cuts stand two M6 tracks (128 nm) apart. The V7 column is held to twelve cuts
# too, so that on a whole stack it stands on the V6 cuts; its M7 enclosure is set after pdngen (below).
set stack_pitch 0.128
set stack_cuts  12
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $stack_pitch -max_columns 1 -max_rows $stack_cuts \
    -ongrid M7 -min_width_layers M7 -split_cuts [list M6 $stack_pitch]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The memories' supply pins are M4 bars across the macro. Extra M5 straps over each macro meet every bar
# and join each M8 strap that crosses them through the core grid's kind of via stack. The straps sit on M7
# tracks that are not reserved, with VDD and VSS a whole number of reserved periods apart, so that these
# stacks land off the reserved tracks too. The grid's halo is half the row halo, so that the core straps
# still reach the rail next to the macro. pdngen adds no M5 to M6 vias to a macro grid that also has the
# M5 to M8 stack, so the memories reach the core grid through M8 alone.
set macro_pitch [expr {2 * round($macro_m5_pitch / 2 / $period) * $period}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set macro_x0 [expr {double([[$inst getBBox] xMin]) / $dbu}]
    set track [expr {int(ceil(($macro_x0 + $macro_m5_inset - $reserved_offset) / $reserved_pitch))}]
    while {($track - $reserved_phase) % $reserved_every == 0} {
        incr track
    }
    set offset [expr {$reserved_offset + $track * $reserved_pitch - $macro_x0}]
    define_pdn_grid -name $name -macro -instances [list "^[regsub -all {[][\\.*+?(){}^$|]} $name {\\&}]\$"] \
        -halo [expr {$macro_halo_y / 2}] -voltage_domains Core
    add_pdn_stripe -grid $name -layer M5 -width $m5_strap_width -pitch $macro_pitch -offset $offset
    add_pdn_connect -grid $name -layers {M4 M5}
    add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch $stack_pitch -max_columns 1 -max_rows $stack_cuts \
        -ongrid M7 -min_width_layers M7 -split_cuts [list M6 $stack_pitch]
}

# pdngen refuses every via near an obstruction, even at legal spacing, so the reserved tracks are taken
# off while it runs and laid again after it. The strap positions above keep the vias off them.
release_m7_tracks
pdngen -failed_via_report $report_dir/pdn_failed_vias.rpt

# ------------------------------------------------------------------------------
# V7 enclosure
# ------------------------------------------------------------------------------

# The kit's M8_M7 rule gives V7 no M7 enclosure, and rule V7.M7.EN.1 asks 11 nm on two opposite sides. Where an
# M8 strap crosses a whole M5 strap, the twelve V7 cuts stand on the twelve V6 cuts, whose M7 pads give them the
# 11 nm. Where the two overlap only in part (at the end of a strap, beside a macro), pdngen lays a different
# number of V6 and V7 cuts, the columns stand half a pitch apart, and the end V7 cuts meet the end of the M7
# bar flush. Every M8_M7 via therefore gets 11 nm of M7 beyond its end cuts, along the M7 direction. On a whole
# stack this M7 lies within the V6 pads that are there already.
set m7 [[[ord::get_db] getTech] findLayer $reserved_layer]
set v7_enclosure [expr {round(0.011 * $dbu)}]
set m7_vertical  [expr {[$m7 getDirection] eq "VERTICAL"}]
set v7_vias 0
foreach via [$block getVias] {
    set rule [$via getViaGenerateRule]
    if {$rule eq "NULL" || [$rule getName] ne "M8_M7" || ![$via hasParams]} continue
    set params [$via getViaParams]
    if {[[$params getBottomLayer] getName] ne $reserved_layer} {
        error "pdn: via [$via getName] of rule M8_M7 has bottom layer [[$params getBottomLayer] getName]"
    }
    if {$m7_vertical} {
        if {[$params getYBottomEnclosure] >= $v7_enclosure} continue
        $params setYBottomEnclosure $v7_enclosure
    } else {
        if {[$params getXBottomEnclosure] >= $v7_enclosure} continue
        $params setXBottomEnclosure $v7_enclosure
    }
    $via setViaParams $params
    incr v7_vias
}
puts "pdn: $v7_vias M8_M7 via definitions given $v7_enclosure database units of M7 beyond their end cuts"

# ------------------------------------------------------------------------------
# Reserved tracks
# ------------------------------------------------------------------------------

# pdngen adds straps of its own beside the kernel memory to feed the short rows there. They keep to no
# pattern, and their vias to M8 can land on a reserved track. Every supply via within the M7 spacing of
# a reserved track is removed, and so is every via or fill patch that lies wholly within such a via's
# outline, which takes the rest of its stack to M5. The M2 to M5 stacks on the same strap keep their M3
# patches, which are wider than the outline. The strap still joins the grid through M6.
proc near_reserved {x_min x_max} {
    global reserved_offset reserved_pitch reserved_every reserved_phase reserved_width reserved_spacing dbu
    set reach [expr {$reserved_width / 2 + $reserved_spacing}]
    set low  [expr {int(floor((double($x_min) / $dbu - $reach - $reserved_offset) / $reserved_pitch))}]
    set high [expr {int(ceil((double($x_max) / $dbu + $reach - $reserved_offset) / $reserved_pitch))}]
    for {set track $low} {$track <= $high} {incr track} {
        if {($track - $reserved_phase) % $reserved_every != 0} continue
        set centre [expr {$reserved_offset + $track * $reserved_pitch}]
        if {double($x_min) / $dbu < $centre + $reach - 1e-6 && double($x_max) / $dbu > $centre - $reach + 1e-6} {
            return 1
        }
    }
    return 0
}

set removed {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            foreach shape [$sbox getViaBoxes] {
                if {[$shape getTechLayer] eq $m7 && [near_reserved [$shape xMin] [$shape xMax]]} {
                    lappend removed [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    odb::dbSBox_destroy $sbox
                    break
                }
            }
        }
    }
}
set inside 0
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
            foreach box $removed {
                lassign $box x0 y0 x1 y1
                if {[$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 && [$sbox yMin] >= $y0 && [$sbox yMax] <= $y1} {
                    odb::dbSBox_destroy $sbox
                    incr inside
                    break
                }
            }
        }
    }
}
puts "pdn: [llength $removed] supply vias removed from reserved tracks, with $inside shapes of their stacks"

reserve_m7_tracks

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $report_dir/grid_$net.rpt
}

save_stage 2_pdn
