# ------------------------------------------------------------------------------
# spares_r2s.tcl : spare cell clusters added to the routed revision 2 database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] backend.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] settings_r2s.tcl]

set start_db  $::env(SPARE_START)
set spare_dir $::env(SPARE_DIR)
file mkdir $spare_dir

read_corner_libraries
read_db $start_db
set_wire_values
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
constrain_scan_ports
foreach corner $corner_names {
    read_spef -corner $corner [file rootname $start_db].$corner.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

proc dbu_of {value} {
    global dbu
    return [expr {round($value * $dbu)}]
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Rows and filler runs
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set row_height ""
set site_width ""
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
    set site_width [[$row getSite] getWidth]
}

# Free runs of each row: stretches covered by fill cells alone, merged where they abut
set fill_by_row {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $filler_cells} continue
    set box [$inst getBBox]
    dict lappend fill_by_row [$box yMin] [list [$box xMin] [$box xMax]]
}
set runs {}
set fill_area 0
dict for {y pieces} $fill_by_row {
    set merged {}
    foreach piece [lsort -integer -index 0 $pieces] {
        lassign $piece low high
        set fill_area [expr {$fill_area + ($high - $low) * $row_height}]
        if {[llength $merged] && [lindex $merged end 1] == $low} {
            lset merged end 1 $high
        } else {
            lappend merged [list $low $high]
        }
    }
    dict set runs $y $merged
}
puts [format "spare: %d filler runs in %d rows, %.1f um2 of fill" \
    [tcl::mathop::+ {*}[lmap y [dict keys $runs] {llength [dict get $runs $y]}]] [dict size $runs] \
    [expr {double($fill_area) / $dbu / $dbu}]]

# ------------------------------------------------------------------------------
# Wires and vias of other nets on the cleared layers
# ------------------------------------------------------------------------------

# Each shape is filed under every row that it overlaps, as an x interval.
set blocked {}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set blocking_shapes 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getBottomLayer] getName] ni $spare_clear_layers} continue
        } elseif {[[$shape getTechLayer] getName] ni $spare_clear_layers} {
            continue
        }
        incr blocking_shapes
        set y_low  [$shape yMin]
        set y_high [$shape yMax]
        set first [expr {[$core yMin] + (($y_low - [$core yMin]) / $row_height) * $row_height}]
        for {set y $first} {$y < $y_high} {incr y $row_height} {
            if {$y + $row_height <= $y_low} continue
            dict lappend blocked $y [list [$shape xMin] [$shape xMax]]
        }
    }
}
puts "spare: $blocking_shapes wire and via shapes of signal nets on [join $spare_clear_layers {, }]"

proc crossed {y low high} {
    global blocked
    if {![dict exists $blocked $y]} {
        return 0
    }
    foreach span [dict get $blocked $y] {
        if {[lindex $span 0] < $high && $low < [lindex $span 1]} {
            return 1
        }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Keep-outs and the AHB region
# ------------------------------------------------------------------------------

set halo_x [dbu_of $macro_halo_x]
set halo_y [dbu_of $macro_halo_y]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}] [$inst getName]]
}

proc keep_out_at {x y} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $box
        }
    }
    return ""
}

# The AHB slave's region is the bounding box of the registers on hclk.
set ahb_box ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [clock_root $clock_pin] ne "hclk"} continue
    set box [$inst getBBox]
    if {$ahb_box eq ""} {
        set ahb_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        lassign $ahb_box x0 y0 x1 y1
        set ahb_box [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
}
if {$ahb_box eq ""} {
    error "spare: no register on hclk"
}
puts [format "spare: AHB region %.2f %.2f to %.2f %.2f" {*}[lmap value $ahb_box {um $value}]]

# ------------------------------------------------------------------------------
# Grid points
# ------------------------------------------------------------------------------

set pitch_x [dbu_of $spare_pitch_x]
set pitch_y [dbu_of $spare_pitch_y]
set edge_gap [dbu_of $spare_edge_gap]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set grid_rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
set points {}
set moved_points 0
set dropped_points 0
for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set x [expr {[$core xMin] + $pitch_x / 2 + $i * $pitch_x}]
        set y [expr {[$core yMin] + $pitch_y / 2 + $j * $pitch_y}]
        if {$x >= [$core xMax] || $y >= [$core yMax]} continue
        set box [keep_out_at $x $y]
        if {$box ne ""} {
            # Past the nearer side edge of the keep-out, beside the macro column
            lassign $box x0 y0 x1 y1
            set west [expr {$x0 - $edge_gap}]
            set east [expr {$x1 + $edge_gap}]
            set candidates [expr {$x - $x0 <= $x1 - $x ? [list $west $east] : [list $east $west]}]
            set x ""
            foreach candidate $candidates {
                if {$candidate > [$core xMin] && $candidate < [$core xMax] && [keep_out_at $candidate $y] eq ""} {
                    set x $candidate
                    break
                }
            }
            if {$x eq ""} {
                incr dropped_points
                continue
            }
            incr moved_points
        }
        lappend points [list $x $y]
    }
}
puts "spare: [llength $points] grid points, $moved_points moved beside a macro, $dropped_points dropped"

# ------------------------------------------------------------------------------
# Sites
# ------------------------------------------------------------------------------

set refused_gap   {}
set refused_wire  {}
set refused_sites {}

# Nearest free site of one cell around a point: the footprint must lie in a filler run and cross no
# shape on the cleared layers. The run is split so that no other spare takes the same sites.
proc take_site {master x y} {
    global runs row_height site_width spare_reach_x spare_reach_y refused_gap refused_wire refused_sites
    set width [$master getWidth]
    set reach_x [dbu_of $spare_reach_x]
    set reach_y [dbu_of $spare_reach_y]
    set best ""
    set name [$master getName]
    dict for {row_y pieces} $runs {
        set dy [expr {abs($row_y + $row_height / 2 - $y)}]
        if {$dy > $reach_y} continue
        set index 0
        foreach piece $pieces {
            lassign $piece low high
            if {$high < $x - $reach_x || $low > $x + $reach_x} {
                incr index
                continue
            }
            if {$high - $low < $width} {
                dict incr refused_gap $name
                incr index
                continue
            }

            # Sites of the run from the one nearest the point outward
            set ideal [expr {$x - $width / 2}]
            set start [expr {min(max($ideal, $low), $high - $width)}]
            set start [expr {$low + (($start - $low) / $site_width) * $site_width}]
            set found ""
            for {set step 0} {$step <= ($high - $low) / $site_width} {incr step} {
                foreach sign {1 -1} {
                    set at [expr {$start + $sign * $step * $site_width}]
                    if {$at < $low || $at + $width > $high} continue
                    if {[crossed $row_y $at [expr {$at + $width}]]} {
                        dict incr refused_sites $name
                        continue
                    }
                    set found $at
                    break
                }
                if {$found ne ""} break
            }
            if {$found eq ""} {
                dict incr refused_wire $name
                incr index
                continue
            }
            set distance [expr {abs($found + $width / 2 - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $row_y $index $found]
            }
            incr index
        }
    }
    if {$best eq ""} {
        return ""
    }

    lassign $best distance row_y index at
    set pieces [dict get $runs $row_y]
    lassign [lindex $pieces $index] low high
    set split {}
    if {$at > $low} {
        lappend split [list $low $at]
    }
    if {$at + $width < $high} {
        lappend split [list [expr {$at + $width}] $high]
    }
    dict set runs $row_y [lreplace $pieces $index $index {*}$split]
    return [list $at $row_y]
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

proc make_net {block name} {
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "spare: net $name exists"
    }
    return $net
}

set clusters {}
set spares {}
set spare_flops {}
set fill_removed 0
set index 0
foreach point $points {
    lassign $point x y
    lassign $ahb_box ax0 ay0 ax1 ay1
    set clock [expr {$x >= $ax0 && $x <= $ax1 && $y >= $ay0 && $y <= $ay1 ? "hclk" : "clk"}]
    set label [format "%s_%02d" $spare_prefix $index]
    set tie_high [make_net $block ${label}_tiehi]
    set tie_low  [make_net $block ${label}_tielo]
    set members {}
    set number 0
    foreach {master_name count role} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare: no master $master_name"
        }
        for {set copy 0} {$copy < $count} {incr copy} {
            set site [take_site $master $x $y]
            if {$site eq ""} {
                error [format "spare: no free site for %s of %s near %.2f %.2f" $master_name $label [um $x] [um $y]]
            }
            lassign $site at row_y
            set inst [odb::dbInst_create $block $master [format "%s_%s_%d" $label [string tolower [lindex [split $master_name _] 0]] $copy]]
            $inst setOrient [lindex [dict get $rows $row_y] 2]
            $inst setLocation $at $row_y
            $inst setPlacementStatus FIRM
            incr number

            switch $role {
                tie {
                    if {$master_name eq $spare_tie_high} {
                        [$inst findITerm H] connect $tie_high
                    } else {
                        [$inst findITerm L] connect $tie_low
                    }
                }
                flop {
                    [$inst findITerm D]  connect $tie_low
                    lappend spare_flops [list $inst $clock]
                }
                default {
                    set tie [expr {$role eq "high" ? $tie_high : $tie_low}]
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect $tie
                        }
                    }
                }
            }
            lappend members $inst
            lappend spares $inst
        }
    }
    lappend clusters [list $label $clock $x $y $members]
    incr index
}
puts "spare: [llength $clusters] clusters, [llength $spares] cells, [llength $spare_flops] registers"
foreach name [lsort [dict keys $refused_gap]] {
    puts [format "spare: refused %-24s %6d runs too short" $name [dict get $refused_gap $name]]
}
puts "spare: [tcl::mathop::+ 0 {*}[dict values $refused_sites]] sites refused because a wire or via crosses them on [join $spare_clear_layers /]"
foreach name [lsort [dict keys $refused_sites]] {
    puts [format "spare: refused %-24s %6d sites crossed on %s" $name [dict get $refused_sites $name] \
        [join $spare_clear_layers /]]
}
foreach name [lsort [dict keys $refused_wire]] {
    puts [format "spare: refused %-24s %6d runs crossed on %s" $name [dict get $refused_wire $name] \
        [join $spare_clear_layers /]]
}

# Fill under the spare cells goes, and is put back around them once the chains are repaired
set spare_boxes {}
foreach inst $spares {
    lappend spare_boxes [$inst getBBox]
}
set fill {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $filler_cells} {
        lappend fill [list [$inst getName] $master [$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Leaf nets of the ungated register tree of each clock: nets reached from the port through buffers and
# inverters only, that clock at least one register. A clock gate's output never counts.
proc leaf_nets {block port} {
    set leaves {}
    set pending [list [find_port_net $block $port]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
                set out [$inst findITerm Y]
                if {[$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential] &&
                      ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
                lappend registers $inst
            }
        }
        if {[llength $registers]} {
            lappend leaves [list $net $registers]
        }
    }
    return $leaves
}

# A spare register joins the leaf net with the earliest registers among those whose driver lies within
# spare_leaf_reach of the nearest driver. A spare on the leaf of its nearest register hung on the far end
# of that leaf's wire, and two spares of veq-lp arrived 5 ps after the latest register (30.8 ps of skew at
# SS, bound 30); the nearest driver alone still left them 4 ps after it.
proc leaf_arrival {registers} {
    set pin [get_pins [[lindex $registers 0] getName]/CLK]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "spare: no rising clock arrival at [get_full_name $pin]"
    }
    return $late
}

proc driver_location {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
    error "spare: leaf net [$net getName] has no driver"
}

set touched {}
set leaf_loads {}
set arrivals {}
foreach port {clk hclk} {
    set leaves($port) [leaf_nets $block $port]
    puts "spare: [llength $leaves($port)] ungated leaf nets on $port"
    foreach leaf $leaves($port) {
        lassign $leaf net registers
        dict set arrivals [$net getName] [leaf_arrival $registers]
    }
}
foreach entry $spare_flops {
    lassign $entry flop clock
    lassign [$flop getLocation] fx fy
    set candidates {}
    foreach leaf $leaves($clock) {
        lassign $leaf net registers
        if {[dict exists $leaf_loads [$net getName]] && [dict get $leaf_loads [$net getName]] >= $spare_leaf_share} {
            continue
        }
        lassign [driver_location $net] x y
        lappend candidates [list $net [expr {abs($x - $fx) + abs($y - $fy)}] [dict get $arrivals [$net getName]]]
    }
    set nearest [lindex [lsort -integer -index 1 $candidates] 0 1]
    set best ""
    foreach candidate $candidates {
        lassign $candidate net distance arrival
        if {$distance <= $nearest + [dbu_of $spare_leaf_reach] && ($best eq "" || $arrival < [lindex $best 2])} {
            set best $candidate
        }
    }
    lassign $best net distance
    [$flop findITerm CLK] connect $net
    dict set touched [$net getName] 1
    dict incr leaf_loads [$net getName]
}
puts "spare: spare registers on [dict size $leaf_loads] leaf nets, at most [tcl::mathfunc::max {*}[dict values $leaf_loads]] on one"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# SE takes the scan enable net of the nearest register, so that the enable's buffer tree keeps its shape.
set enable_sinks {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SE]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [lsearch -exact $spares $inst] >= 0} continue
    lappend enable_sinks [list {*}[$inst getLocation] [$pin getNet]]
}
set enable_loads {}
foreach entry $spare_flops {
    set flop [lindex $entry 0]
    lassign [$flop getLocation] fx fy
    set best ""
    foreach sink $enable_sinks {
        lassign $sink x y net
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
            set best [list $net $distance]
        }
    }
    if {$best eq ""} {
        error "spare: no register has a scan enable"
    }
    set net [lindex $best 0]
    [$flop findITerm SE] connect $net
    dict set touched [$net getName] 1
    dict incr enable_loads [$net getName]
}
puts "spare: spare registers on [dict size $enable_loads] scan enable nets"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc scan_input_of {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            if {[regexp {^(BUF|HB|INV|CKINV)} [[[$iterm getInst] getMaster] getName]]} {
                lappend pending [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc trace_chains {block} {
    set chains {}
    for {set index 0} {[$block findBTerm scan_in\[$index\]] ne "NULL"} {incr index} {
        set flops {}
        set next [scan_input_of [[$block findBTerm scan_in\[$index\]] getNet]]
        while {$next ne ""} {
            set flop [$next getInst]
            lappend flops $flop
            if {[llength $flops] > 100000} {
                error "spare: chain $index loops"
            }
            set next [scan_input_of [[$flop findITerm QN] getNet]]
        }
        lappend chains $flops
    }
    return $chains
}

set chains [trace_chains $block]
set chain_clock {}
set index 0
foreach flops $chains {
    dict set chain_clock $index [clock_root [[lindex $flops 0] findITerm CLK]]
    incr index
}

proc place_of {object} {
    if {[$object getTypeName] eq "dbBTerm"} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [$object getLocation]
}

proc span {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# A chain register whose output starts a path with little setup slack keeps its link, because the
# detour to a spare would load that output.
set tight {}
foreach flops $chains {
    foreach flop $flops {
        set slack [get_property [get_pins "[$flop getName]/QN"] slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $spare_link_slack} {
            dict set tight $flop 1
        }
    }
}
puts "spare: [dict size $tight] chain registers below $spare_link_slack ps of setup slack keep their links"

# The chains of a clock were dealt out as strips from west to east. The spares of that clock are dealt
# out the same way, so that each chain takes its share and its spares lie in or beside its strip.
proc mean_x {flops} {
    set total 0.0
    foreach flop $flops {
        set total [expr {$total + [lindex [$flop getLocation] 0]}]
    }
    return [expr {$total / [llength $flops]}]
}

set plan {}
foreach clock [lsort -unique [dict values $chain_clock]] {
    set members {}
    set index 0
    foreach flops $chains {
        if {[dict get $chain_clock $index] eq $clock} {
            lappend members [list $index [mean_x $flops]]
        }
        incr index
    }
    set members [lsort -real -index 1 $members]
    set mine {}
    foreach entry $spare_flops {
        if {[lindex $entry 1] eq $clock} {
            lappend mine [list [lindex $entry 0] [lindex [[lindex $entry 0] getLocation] 0]]
        }
    }
    set mine [lsort -integer -index 1 $mine]
    set total [llength $mine]
    set count [llength $members]

    # Where the level's settings ask for it, each chain takes as many spares as keep the chains of the clock
    # within one flop of each other, the longer chains ending one flop longer.
    set shares {}
    if {[info exists spare_balance_chains] && $spare_balance_chains} {
        set lengths {}
        set sum $total
        foreach member $members {
            set length [llength [lindex $chains [lindex $member 0]]]
            lappend lengths $length
            incr sum $length
        }
        set longer [expr {$sum % $count}]
        foreach item [lsort -integer -decreasing -index 1 [lmap length $lengths k [lsearch -all $lengths *] \
                          {list $k $length}]] {
            lassign $item k length
            set share [expr {$sum / $count + ($longer > 0 ? 1 : 0) - $length}]
            if {$share < 0} {
                error "spare: chain [lindex $members $k 0] is longer than the balance allows"
            }
            dict set shares $k $share
            incr longer -1
        }
    }
    set start 0
    for {set k 0} {$k < $count} {incr k} {
        if {[dict size $shares]} {
            set end [expr {$start + [dict get $shares $k]}]
        } else {
            set end [expr {($total * ($k + 1)) / $count}]
        }
        set index [lindex $members $k 0]
        set flops [lindex $chains $index]
        set ends [concat $flops [list [$block findBTerm scan_out\[$index\]]]]
        foreach entry [lrange $mine $start [expr {$end - 1}]] {
            set flop [lindex $entry 0]
            set here [$flop getLocation]

            # The link whose detour through the spare adds the least wire
            set best ""
            # The link into scan_out stays, because its net carries the port's name.
            for {set position 0} {$position < [llength $flops] - 1} {incr position} {
                if {[dict exists $tight [lindex $flops $position]]} continue
                set previous [place_of [lindex $ends $position]]
                set next [place_of [lindex $ends [expr {$position + 1}]]]
                set cost [expr {[span $previous $here] + [span $here $next] - [span $previous $next]}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost [lindex $flops $position]]
                }
            }
            if {$best eq ""} {
                error "spare: no link of chain $index for [$flop getName]"
            }
            lappend plan [list $flop [lindex $best 1] $index [lindex $best 0]]
        }
        set start $end
    }
}
if {[llength $plan] != [llength $spare_flops]} {
    error "spare: [expr {[llength $spare_flops] - [llength $plan]}] spare registers found no chain"
}

set link_nets {}
foreach step $plan {
    lassign $step flop previous index cost
    set output [make_net $block "[$flop getName]_qn"]
    [$flop findITerm QN] connect $output
    set next [scan_input_of [[$previous findITerm QN] getNet]]
    set link [$next getNet]
    $next disconnect
    $next connect $output
    [$flop findITerm SI] connect $link
    dict set touched [$link getName] 1
    dict set touched [$output getName] 1
    lappend link_nets [$link getName] [$output getName]
    puts [format "spare: %s stitched into chain %d after %s, %.1f um of added chain wire" [$flop getName] \
        $index [$previous getName] [um $cost]]
}
set index 0
foreach flops [trace_chains $block] {
    set first [lindex $flops 0]
    puts [format "scan: chain %2d  %-5s %5d flops  from x %.1f" $index [clock_root [$first findITerm CLK]] \
        [llength $flops] [um [lindex [$first getLocation] 0]]]
    incr index
}

# ------------------------------------------------------------------------------
# Global route and hold repair of the chain links
# ------------------------------------------------------------------------------

foreach inst $spares {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

proc clear_wires {block names} {
    set count 0
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    return $count
}

puts "spare: [clear_wires $block [dict keys $touched]] nets to route"
global_route -end_incremental -congestion_report_file $report_dir/spares_r2s_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing spares_r2s_global_route

# Only the chain links may be buffered for hold. Every other cell and net is held.
# The cells are also locked in place, because the repair otherwise shifts a
# neighbour of a new buffer by a site, onto fill that is put back later.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
unset_dont_touch [get_nets [lsort -unique $link_nets]]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {PLACED FIRM}} {
        lappend placed [list $inst [$inst getPlacementStatus] [$inst getLocation]]
        $inst setPlacementStatus LOCKED
    }
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
set moved 0
foreach entry $placed {
    lassign $entry inst status location
    if {[$inst getLocation] ne $location} {
        incr moved
    }
    $inst setPlacementStatus $status
}
if {$moved > 0} {
    error "spare: the hold repair moved $moved placed cells"
}

set hold_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] && [lsearch -exact $spares $inst] < 0} {
        lappend hold_buffers $inst
    }
}
puts "spare: [llength $hold_buffers] hold buffers on the chain links"
set repair_nets {}
foreach inst $hold_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set repair_nets [$net getName] 1
        }
    }
}

# The hold buffers are legalized into the free sites, every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $hold_buffers $inst] < 0 && [$inst getPlacementStatus] in {PLACED FIRM}} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
        lappend locked [list $inst $status]
    }
}
detailed_placement
foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
}
foreach inst $hold_buffers {
    lassign [$inst getLocation] x y
    puts [format "spare: hold buffer %-40s %-24s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [um $x] [um $y]]
}
foreach name [dict keys $repair_nets] {
    dict set touched $name 1
}
clear_wires $block [dict keys $repair_nets]
global_route -end_incremental -congestion_report_file $report_dir/spares_r2s_congestion.rpt
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set violations_file $report_dir/spares_r2s_drc.rpt
set guards [guard_memory_pins]
detailed_route -output_drc $violations_file -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -droute_end_iter $route_end_iteration -verbose 1
release_guards $guards
set violations [count_markers $violations_file]
puts "spare: $violations router violations"

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

set new_cells [concat $spares $hold_buffers]
set restored 0
set dropped {}
foreach entry $fill {
    lassign $entry name master_name location orient
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    $inst setSourceType DIST
    set box [$inst getBBox]
    set clash 0
    foreach cell $new_cells {
        set other [$cell getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            set clash 1
            break
        }
    }
    if {$clash} {
        odb::dbInst_destroy $inst
        lappend dropped $name
    } else {
        incr restored
    }
}
filler_placement $filler_cells
puts "spare: $restored fill cells put back, [llength $dropped] under new cells"
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

write_db  $spare_dir/final.odb
write_def $spare_dir/final.def
write_verilog -remove_cells [list $tap_cell {*}$filler_cells] $spare_dir/final.v

set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name] || [[$inst getMaster] isFiller]} continue
    lassign [dict get $start_cells $name] master location
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
puts "spare: $moved start cells moved, $resized resized"

# ------------------------------------------------------------------------------
# Record
# ------------------------------------------------------------------------------

# Cluster table, and the distance from each register of the design to the nearest cluster
set record [open $spare_dir/spares.txt w]
puts $record "# spare clusters of veq-r2s, written by flow/spares_r2s.tcl"
puts $record "# cluster clock point_x point_y centre_x centre_y cells"
set centres {}
foreach cluster $clusters {
    lassign $cluster label clock x y members
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lappend centres [list $cx $cy]
    puts $record [format "%s %-4s %8.2f %8.2f %8.2f %8.2f %d" $label $clock [um $x] [um $y] [um $cx] [um $cy] \
        [llength $members]]
}
foreach inst $spares {
    lassign [$inst getLocation] x y
    puts $record [format "cell %-28s %-24s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y]]
}
foreach inst $hold_buffers {
    puts $record "hold [$inst getName] [[$inst getMaster] getName]"
}
close $record

set distances {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[lsearch -exact $spares $inst] >= 0} continue
    lassign [$inst getLocation] x y
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    lappend distances $nearest
}
set distances [lsort -real $distances]
set p99 [lindex $distances [expr {int(0.99 * ([llength $distances] - 1))}]]
puts [format "spare: register to nearest cluster over %d registers: median %.1f um, 99th percentile %.1f um, largest %.1f um (goal about %.0f)" \
    [llength $distances] [um [lindex $distances [expr {[llength $distances] / 2}]]] [um $p99] \
    [um [lindex $distances end]] $spare_reach_goal]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $extraction_rules
foreach corner $view_corners {
    write_spef $spare_dir/final.$corner.spef
}
foreach corner $corner_names {
    read_spef -corner $corner $spare_dir/final.$corner.spef
}
report_corner_timing spares_r2s
set final_setup [corner_slack slow max]
set final_hold  [corner_slack fast min]
report_clock_tree
report_port_spread
report_check_types -max_slew -max_capacitance -max_fanout -violators

foreach entry $spare_flops {
    set flop [lindex $entry 0]
    foreach corner $corner_names {
        set side [expr {$corner eq "slow" ? "max" : "min"}]
        set paths [find_timing_paths -through [get_pins [$flop getName]/SI] -path_delay $side \
            -corner $corner -group_path_count 1]
        if {[llength $paths]} {
            puts [format "spare: %-28s SI %-5s slack %8.1f ps" [$flop getName] $corner \
                [get_property [lindex $paths 0] slack]]
        }
    }
}

if {$violations > 0 || $final_setup < 0 || $final_hold < 0} {
    error [format "spare: %d router violations, setup %.1f ps at SS, hold %.1f ps at FF" $violations \
        $final_setup $final_hold]
}
