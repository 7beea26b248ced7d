set level acc_slice
source [file join [file dirname [info script]] .. common.tcl]

read_verilog [setting NETLIST [file join $out_dir 1_synth.v]]
link_design $level

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# SRAMS BY ROLE
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams [$inst getName]
    }
}
set staging [lsort -dictionary [lsearch -all -inline $srams *staging*]]
set buffers [lsort -dictionary [lsearch -all -inline $srams *block*]]
if {[llength $staging] != 4 || [llength $buffers] != 2 || [llength $srams] != 6} {
    error "expected four staging and two block-buffer SRAMs, found: $srams"
}

set sram_master [[$block findInst [lindex $srams 0]] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]
set sram_area [expr {6 * $sram_width * $sram_height}]

# CELL AREA
# Flops are swapped for their scan twins after the floorplan, so they count here at the twin's size.
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin ne "NULL"} {
            set master $twin
        }
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}
set utilization [expr {[setting UTILIZATION 56] / 100.0}]
puts [format "standard-cell area %.0f um2 from synthesis" $cell_area]

# Scan insertion and placement repair add about 3% to the netlist's area, so the outline is sized for the area
# that run R4 measured after them (57.9% where the outline followed the netlist).
set outline_area [setting CELL_AREA 16029.0]
puts [format "outline sized for %.0f um2 at a utilization of %.0f%%" $outline_area [expr {100 * $utilization}]]

# OUTLINE
# The core stands back from the die so that straps and rails end short of the edge pins.
set margin_x $x_step
set margin_y [expr {2 * $row_height}]

# The columns start about 12 um up so that stream pins can use the whole south edge.
set south_clearance [snap 12.0 $y_step]
set column_pitch [snap_up $sram_height $y_step]
set column_top [expr {$south_clearance + 2 * $column_pitch + $sram_height}]

# Room above the columns for the north port registers and the clock entry.
set north_clearance 10.0
set rows [expr {int(ceil(($column_top + $north_clearance - 2 * $margin_y) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]

# SRAM keep-outs: a hard halo for the pin escape, then a zone that global placement leaves free and that later
# hold repair fills, sized for about five hold buffers an SRAM input.
set halo_x [expr {5 * $x_step}]
set halo_y [expr {4 * $row_height}]
set hold_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu) / $dbu}]
set hold_inputs 0
foreach name $srams {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [[$iterm getMTerm] getName] ne "clk"} {
            incr hold_inputs
        }
    }
}
set hold_area [expr {5.0 * $hold_inputs / [llength $srams] * $hold_buffer_area}]
set hold_zone [expr {$hold_area / $sram_height}]
puts [format "hold zone %.1f um beside each SRAM for %d inputs" $hold_zone [expr {$hold_inputs / [llength $srams]}]]

# The height follows the columns and the width the area. A small netlist still gets the keep-outs and 40 um of
# logic between the columns.
set core_width [expr {($outline_area / $utilization + $sram_area) / $core_height}]
set least_width [expr {2 * ($sram_width + $halo_x + $hold_zone) + 40.0}]
set die_width [snap_up [expr {max($core_width, $least_width) + 2 * $margin_x}] $x_step]
puts [format "slice outline %.3f x %.3f um" $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM COLUMNS
# West column mirrored so that both columns face the logic between them with their pins.
# Staging SRAMs 0 and 1 go west, 2 and 3 east, each below its column's block buffer.
set west_x $margin_x
set east_x [expr {floor(($die_width - $margin_x - $sram_width) / $site_width) * $site_width}]
set columns [list \
    $west_x MY [list [lindex $staging 0] [lindex $staging 1] [lindex $buffers 0]] \
    $east_x R0 [list [lindex $staging 2] [lindex $staging 3] [lindex $buffers 1]]]

foreach {x orientation names} $columns {
    set y $south_clearance
    foreach name $names {
        place_macro -macro_name $name -location [list $x $y] -orientation $orientation
        set y [expr {$y + $column_pitch}]
    }
}

set logic_west [expr {$west_x + $sram_width + $halo_x}]
set logic_east [expr {$east_x - $halo_x}]
create_blockage -soft -region [list $logic_west $south_clearance [expr {$logic_west + $hold_zone}] $column_top]
create_blockage -soft -region [list [expr {$logic_east - $hold_zone}] $south_clearance $logic_east $column_top]

# ROWS AND TAPS
# The columns sit flush with the core's side edges, so no short row piece is left outside them.
tapcell -distance 20 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# Spill and reload bits pair up along the south edge, low bits west next to staging SRAMs 0 and 1.
set edge_begin [expr {$margin_x + 1.0}]
set edge_end [expr {$die_width - $margin_x - 1.0}]
set centre [expr {$die_width / 2}]

set south_data [interleave [bus_bits sp_data] [bus_bits rl_data]]
set south_half [expr {[llength $south_data] / 2}]
set south_control [lsort -dictionary [lmap port [get_ports {sp_* rl_*}] {
    set name [get_full_name $port]
    if {[string match *_data* $name]} continue
    set name
}]]
set south [concat [lrange $south_data 0 $south_half-1] $south_control [lrange $south_data $south_half end]]
place_edge_pins $south bottom $edge_begin $edge_end {M3 M5}

# Block words and read words pair up along the north edge, around the clock at its centre.
set north_data [interleave [bus_bits cw_data] [bus_bits cr_data]]
set north_half [expr {[llength $north_data] / 2}]
set north_control [lsort -dictionary [lmap port [get_ports {cw_* cr_* core_rst_n scan_*}] {
    set name [get_full_name $port]
    if {[string match *_data\\\[* $name]} continue
    set name
}]]
set control_half [expr {[llength $north_control] / 2}]
set north_west [concat [lrange $north_data 0 $north_half-1] [lrange $north_control 0 $control_half-1]]
set north_east [concat [lrange $north_control $control_half end] [lrange $north_data $north_half end]]
place_edge_pins $north_west top $edge_begin [expr {$centre - 0.3}] {M3 M5}
place_edge_pins $north_east top [expr {$centre + 0.3}] $edge_end {M3 M5}
place_edge_pins core_clk top [expr {$centre - 0.1}] [expr {$centre + 0.1}] M5

foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

hook POST_FLOORPLAN_TCL

write_stage 2_1_floorplan
