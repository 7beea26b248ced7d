set level acc_top
source [file join [file dirname [info script]] .. common.tcl]

read_verilog [setting NETLIST [file join $out_dir 1_synth.v]]
link_design $level

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# BLOCKS BY ROLE
set slices {}
set tables {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        acc_slice { lappend slices [$inst getName] }
        fakeram7_2048x39 { lappend tables [$inst getName] }
    }
}
set slices [lsort -dictionary $slices]
set tables [lsort -dictionary $tables]
if {[llength $slices] != 4 || [llength $tables] != 2} {
    error "expected four slices and two table SRAMs, found $slices and $tables"
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}
lassign [master_size acc_slice] slice_width slice_height
lassign [master_size fakeram7_2048x39] table_width table_height

# OUTLINE
# The slices stand in a row with plain channels between them, which must stay under 10 um.
set channel [snap 8.0 $x_step]

# The south band carries the spill bus out to all four slices and gathers the reload bus back from them. Each
# spill bit crosses the band's central cut once and each reload bit of the two slices beyond it once more, so
# 3,072 nets cross there. The band's height gives them 55% of the M4 and M6 tracks. A band of 90.7 um, sized
# for 2,048 nets, overflowed by up to 150% where the buses turn into the slices' south pins.
set cut_nets [expr {[llength [get_ports npu_spill_data*]] + 2 * [llength [get_ports npu_reload_data*]]}]
set tracks_per_um [expr {1 / 0.048 + 1 / 0.064}]
set south_band [snap_up [expr {$cut_nets / ($tracks_per_um * 0.55)}] $y_step]

# The north band holds the upright table SRAMs with a few rows above them, where the AXI side turns to its pins.
set north_band [snap_up [expr {$table_height + 12 * $y_step}] $y_step]

# The die stays 2:1, so the bands' height sets the width, and the strips beside the slice row take the rest.
set die_height [expr {$south_band + $slice_height + $north_band}]
set side [snap_up [expr {$die_height - 2 * $slice_width - 1.5 * $channel}] $x_step]
if {$side < 10.0} {
    error "side strips of $side um are too narrow for the clock and scan buffers beside the slices"
}
set die_width [expr {2 * $side + 4 * $slice_width + 3 * $channel}]
set die_height [snap [expr {$die_width / 2}] 0.001]
set slice_y $south_band
set slice_top [expr {$slice_y + $slice_height}]
if {$slice_top + $table_height + 2 * $y_step > $die_height} {
    error "the north band ([expr {$die_height - $slice_top}] um) has no room for the table SRAMs"
}
puts [format "die %.3f x %.3f um, %d nets over the south band's cut, south band %.2f um, north band %.2f um" \
    $die_width $die_height $cut_nets $south_band [expr {$die_height - $slice_top}]]

set margin_x $x_step
set margin_y [expr {2 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# SLICES
set index 0
foreach name $slices {
    set x [expr {$side + $index * ($slice_width + $channel)}]
    place_macro -macro_name $name -location [list $x $slice_y] -orientation R0
    incr index
}

# TABLE SRAMS
# The pair faces each other over the central channel, through which requests come up from the south band.
# The table logic sits between them, the AXI engines east of them below the AXI pins.
set centre [expr {$die_width / 2}]
set table_gap [snap 40.0 $x_step]
set table_y [snap_up [expr {$slice_top + $y_step}] $y_step]
place_macro -macro_name [lindex $tables 0] -orientation MY \
    -location [list [snap [expr {$centre - $table_gap / 2 - $table_width}] $site_width] $table_y]
place_macro -macro_name [lindex $tables 1] -orientation R0 \
    -location [list [snap [expr {$centre + $table_gap / 2}] $site_width] $table_y]

# ROWS AND TAPS
# Channels and the side strips beside the slices would hold rows too short to reach a tap, so rows narrower
# than 14 um are dropped and the slice band holds no cells.
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x [expr {2 * $x_step}] -halo_width_y [expr {4 * $row_height}] -row_min_width 14

# PINS
# NPU streams along the south edge under the slice row, spill and reload bits in pairs, with the control in the
# middle below the central channel.
set edge_begin [expr {$margin_x + 2.0}]
set south_data [interleave [bus_bits npu_spill_data] [bus_bits npu_reload_data]]
set south_half [expr {[llength $south_data] / 2}]
set south_control [lsort -dictionary [lmap port [get_ports npu_*] {
    set name [get_full_name $port]
    if {[string match *_data\\\[* $name]} continue
    set name
}]]
set south [concat [lrange $south_data 0 $south_half-1] $south_control [lrange $south_data $south_half end]]
place_edge_pins $south bottom $side [expr {$die_width - $side}] {M3 M5}

# AXI on the east half of the north edge: the address and response channels first, next to the table, then
# write and read data in pairs out to the north-east corner.
set axi_data [interleave [bus_bits axi_wdata] [bus_bits axi_rdata]]
set axi_control [concat \
    [lsort -dictionary [lmap port [get_ports {axi_ar* axi_r*}] {
        set name [get_full_name $port]
        if {[string match axi_rdata* $name]} continue
        set name
    }]] \
    [lsort -dictionary [lmap port [get_ports {axi_aw* axi_w* axi_b*}] {
        set name [get_full_name $port]
        if {[string match axi_wdata* $name]} continue
        set name
    }]]]
place_edge_pins [concat $axi_control $axi_data] top $centre [expr {$die_width - $edge_begin}] {M3 M5}

# West edge beside the south band: the scan ports of chains 32 and 33. The top's chains are cut from its flops
# ordered by height, and the south band holds more than a third of them, so these two chains start and end there.
set south_chains {32 33}
set south_scan {}
foreach chain $south_chains {
    lappend south_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $south_scan left [expr {$margin_y + 2.0}] [expr {$slice_y - 2.0}] {M4 M6}

# West edge over the north band: the core clock lowest, level with the trunk above the slices, then the reset,
# the scan controls, each remaining chain's input beside its output, and the register port with its own clock,
# reset and chain.
set north_scan {}
foreach chain [lsort -integer [lmap port [get_ports scan_in*] { regsub {.*\[(\d+)\]} [get_full_name $port] {\1} }]] {
    if {$chain ni $south_chains} {
        lappend north_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
}
set west_register [concat reg_clk reg_rst_n [lsort -dictionary [lmap port [get_ports csr_*] { get_full_name $port }]]]
place_edge_pins [concat core_clk core_rst_n scan_en scan_mode $north_scan $west_register] left \
    [expr {$slice_top + $y_step}] [expr {$die_height - $margin_y - 2.0}] {M4 M6}

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

hook POST_FLOORPLAN_TCL

write_stage 2_1_floorplan
