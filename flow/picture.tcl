# ------------------------------------------------------------------------------
# picture.tcl : PNG of a stage's DEF
# ------------------------------------------------------------------------------

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeregfile_128x64 fakeram7_64x28} {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Marked cells, drawn as boxes on the unused Pad layer. The boxes stay in this session only.
if {[info exists ::env(PICTURE_MARK)]} {
    set block [ord::get_db_block]
    set layer [[[ord::get_db] getTech] findLayer Pad]
    set margin_um [expr {[info exists ::env(PICTURE_MARGIN)] ? $::env(PICTURE_MARGIN) : 0.4}]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        set marked 0
        foreach pattern $::env(PICTURE_MARK) {
            if {[string match $pattern [$inst getName]]} {
                set marked 1
            }
        }
        if {!$marked} continue
        set box [$inst getBBox]
        odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    }
}

# Cells and macros, without the grid and the pin labels
save_image -resolution 0.1 \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} -display_option {Layers/M8 false} \
    -display_option {Layers/M9 false} -display_option {Misc/Instances/Pins false} \
    $::env(PICTURE_PNG)
