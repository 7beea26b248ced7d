set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram {fakeram7_64x256 fakeram7_2048x39} {
    read_lef $platform_dir/lef/$sram.lef
}
foreach lef [split [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]] {
    if {$lef ne ""} {
        read_lef $lef
    }
}

read_def $::env(DEF)

# VIEW
# Cells, macros and the routed wires on M4 and above: the clock trunk, the stream buses and the long crossings.
# Fill, supply straps and the crowded lower layers would hide the rest at this scale.
set options {}
foreach {control value} {
    Nets/Power false
    Nets/Ground false
    {Instances/Physical/Fill cell} false
    Layers/M1 false
    Layers/M2 false
    Layers/M3 false
} {
    lappend options -display_option [list $control $value]
}

save_image -width [expr {[info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200}] {*}$options $::env(PNG)
