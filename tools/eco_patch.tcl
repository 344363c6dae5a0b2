# ------------------------------------------------------------------------------
# eco_patch.tcl : functional patch between a routed database and a new netlist
# ------------------------------------------------------------------------------
# Run by laypnr in a scratch session. ECO_START is the routed database, ECO_NETLIST the resynthesized
# netlist and ECO_PATCH the patch file that flow/eco_r2.tcl applies to the routed database.

source [file join [file dirname [info script]] .. flow backend.tcl]

read_corner_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Connections before
# ------------------------------------------------------------------------------

proc connections {block} {
    set pins {}
    foreach inst [$block getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set pins [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
    return $pins
}

# Net that drives the single input of a buffer, keyed by the buffer's output net
set through {}
foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm Y] getNet]
    if {$in ne "NULL" && $out ne "NULL"} {
        dict set through [$out getName] [$in getName]
    }
}

set before [connections $block]
set nets_before {}
foreach net [$block getNets] {
    dict set nets_before [$net getName] 1
}
set ports_before {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    dict set ports_before [$bterm getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# ------------------------------------------------------------------------------
# New netlist
# ------------------------------------------------------------------------------

update_netlist $::env(ECO_NETLIST)
set after [connections $block]

# A buffer chain of the start database between two nets makes them one signal.
proc same_signal {through from to} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$from eq $to} {
            return 1
        }
        if {![dict exists $through $from]} {
            return 0
        }
        set from [dict get $through $from]
    }
    return 0
}

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

set patch [open $::env(ECO_PATCH) w]
puts $patch "# functional patch written by tools/eco_patch.tcl"
set used_nets {}
set added 0
set moved 0

# New cells. Ties that the new netlist puts on the scan outputs are left out, since the chains drive them.
dict for {name entry} $after {
    if {[dict exists $before $name]} continue
    lassign $entry master nets
    set to_scan 0
    if {[string match TIE* $master]} {
        dict for {pin net} $nets {
            set n [$block findNet $net]
            foreach bterm [$n getBTerms] {
                if {[string match scan_out* [$bterm getName]]} {
                    set to_scan 1
                }
            }
        }
    }
    if {$to_scan} continue
    puts $patch [list cell $name $master $nets]
    dict for {pin net} $nets {
        dict set used_nets $net 1
    }
    incr added
}

# Pins of cells that stay and now read another signal. A move that only skips buffers of the start
# database is no change of function, and neither is a register's change of kind, which drops SE and SI.
dict for {name entry} $after {
    if {![dict exists $before $name]} continue
    lassign $entry master nets
    set old_nets [lindex [dict get $before $name] 1]
    dict for {pin net} $nets {
        if {![dict exists $old_nets $pin]} {
            puts $patch [list pin $name $pin $net]
            dict set used_nets $net 1
            incr moved
            continue
        }
        set old [dict get $old_nets $pin]
        if {$old eq $net || [same_signal $through $old $net]} continue
        puts $patch [list pin $name $pin $net]
        dict set used_nets $net 1
        incr moved
    }
}

# Nets that the patch names and the start database lacks
set new_nets 0
foreach net [dict keys $used_nets] {
    if {![dict exists $nets_before $net]} {
        puts $patch [list net $net]
        incr new_nets
    }
}

# Ports other than the scan outputs keep their nets
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[string match scan_out* $port]} continue
    set net [$bterm getNet]
    set name [expr {$net eq "NULL" ? "" : [$net getName]}]
    if {$name ne [dict get $ports_before $port] && ![same_signal $through [dict get $ports_before $port] $name]} {
        puts $patch [list port $port $name]
    }
}
close $patch
puts "eco patch: $added cells, $moved pins moved, $new_nets nets"
