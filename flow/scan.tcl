# ------------------------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Flop swap
# ------------------------------------------------------------------------------

# Scan twin of a plain rising-edge flop, or "" for a cell that has none.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc find_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: port $port is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${port}_net]
        $bterm connect $net
    }
    return $net
}

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is made again under its own name with the
# same nets. SE goes to scan_en, which the functional constraints hold at 0.
proc swap_scan_flops {} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [find_port_net $block scan_en]
    set swapped 0
    set kept {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
        set twin_name [scan_twin [$master getName]]
        if {$twin_name eq ""} {
            lappend kept "[$inst getName] ([$master getName])"
            continue
        }
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} {
            error "scan: no master $twin_name"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_inst findITerm $pin] connect $net
            }
        }
        [$scan_inst findITerm SE] connect $scan_enable
        incr swapped
    }

    puts "scan: $swapped flops swapped to scan flops, [llength $kept] kept"
    foreach line $kept {
        puts "scan: kept $line"
    }
}

# ------------------------------------------------------------------------------
# Clock domains
# ------------------------------------------------------------------------------

# Port at the root of a clock pin, walked back through buffers, inverters and clock gates.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# ------------------------------------------------------------------------------
# Chain stitching
# ------------------------------------------------------------------------------

# One chain: the strip's west half runs south to north, its east half back south, so both ends stay
# near the scan pins on the south edge.
proc order_strip {flops} {
    set by_x [lsort -real -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set up   [lsort -real -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $up $down]
}

proc split_domain {flops count} {
    set by_x [lsort -real -index 1 $flops]
    set total [llength $by_x]
    set chains {}
    set start 0
    for {set i 0} {$i < $count} {incr i} {
        set end [expr {($total * ($i + 1)) / $count}]
        lappend chains [order_strip [lrange $by_x $start [expr {$end - 1}]]]
        set start $end
    }
    return $chains
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$inst getName]_scan_qn]
        $iterm connect $net
    }
    return $net
}

# The scan outputs are tied low in the netlist. The tie cell goes once its port is taken off.
proc reconnect_output {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        remove_tie_chain $old
    }
    $bterm connect $net
}

# The RTL ties each scan output low, and synthesis may have put a port buffer after the tie. Once the port
# is on its chain, that tie and buffer drive a net that still bears the port's name, which a netlist written
# from the layout would read as a second driver of the port, so the whole dead chain is removed.
proc remove_tie_chain {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                return
            }
            set driver [$iterm getInst]
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set master [[$driver getMaster] getName]
        set next "NULL"
        if {[string match BUF* $master]} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal]} {
                    set next [$iterm getNet]
                }
            }
        } elseif {![string match TIE* $master]} {
            return
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

proc stitch_scan_chains {chain_count sync_first_pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Scan flops by clock domain. Registers on gated clocks count to the clock at the gate's input.
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [clock_root [$inst findITerm CLK]]
        if {$root eq ""} {
            error "scan: clock of [$inst getName] not traced to a port"
        }
        lassign [$inst getLocation] x y
        set first [string match $sync_first_pattern [$inst getName]]
        dict lappend domains $root [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $first]
    }
    if {[dict size $domains] > $chain_count} {
        error "scan: [dict size $domains] clock domains for $chain_count chains"
    }

    # Chains per domain in proportion to its flops, one at least
    set total 0
    dict for {root flops} $domains {
        incr total [llength $flops]
    }
    set shares {}
    set given 0
    dict for {root flops} $domains {
        set share [expr {max(1, int(round(double($chain_count) * [llength $flops] / $total)))}]
        dict set shares $root $share
        incr given $share
    }
    set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
    dict incr shares $largest [expr {$chain_count - $given}]

    # The largest domain takes the first indices, each further domain the next ones, so that the
    # constraints can name the ports of the small domains' chains.
    set order [lsort -integer -decreasing -stride 2 -index 1 [dict map {root flops} $domains {llength $flops}]]
    set chains {}
    foreach {root count} $order {
        set domain_chains {}
        foreach chain [split_domain [dict get $domains $root] [dict get $shares $root]] {
            # A chain never ends on a synchronizer's first stage
            set last [expr {[llength $chain] - 1}]
            for {set i $last} {$i > 0 && [lindex $chain $i 3]} {incr i -1} {}
            if {$i != $last} {
                set end [lindex $chain $i]
                set chain [lreplace $chain $i $i]
                lappend chain $end
            }
            lappend domain_chains [list [lindex $chain 0 1] $root $chain]
        }
        set chains [concat $chains [lsort -real -index 0 $domain_chains]]
    }

    # Scan pins run west to east in bit order, so a domain's chains are numbered by the x of their start
    set index 0
    foreach entry $chains {
        lassign $entry start_x root chain
        set previous [find_port_net $block scan_in\[$index\]]
        foreach flop $chain {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [output_net $block $inst]
        }
        reconnect_output $block scan_out\[$index\] $previous
        puts [format "scan: chain %2d  %-5s %5d flops  from x %.1f" $index $root [llength $chain] $start_x]
        incr index
    }
}
