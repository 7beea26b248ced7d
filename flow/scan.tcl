# CHAINS BY LEVEL
# Scan ports by clock domain. At the top, chains 0 to 31 run through the slices: scan_in[8s+k] and
# scan_out[8s+k] belong to chain k of u_slice<s>.
set scan_chains {
  acc_slice {core_clk {0 1 2 3 4 5 6 7}}
  acc_top   {core_clk {32 33 34} reg_clk {35}}
}
set scan_slices {u_slice0 u_slice1 u_slice2 u_slice3}
set scan_chains_per_slice 8

# Levels whose scan inputs and outputs share one die edge, so that each chain goes out and comes back
set scan_round_trips {acc_top}

set scan_buffer BUFx4_ASAP7_75t_L
set scan_inverter INVx2_ASAP7_75t_L
set scan_enable_fanout 20
set scan_stop_reach 300.0

proc scan_error {text} {
  error "scan: $text"
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || $master eq ""} {
    scan_error "no cell $name in the libraries"
  }
  return $master
}

proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    scan_error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] [scan_unique_name scan_net_]]
    $iterm connect $net
  }
  return $net
}

proc scan_unique_name {prefix} {
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst $prefix$index] ne "NULL" || [$block findNet $prefix$index] ne "NULL"} {
    incr index
  }
  return $prefix$index
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A synchroniser's first stage stays a plain flop and joins no chain. In the netlist it is the register meta of
# an acc_sync instance, beside its register stable.
proc scan_first_stages {} {
  set names [lmap inst [[ord::get_db_block] getInsts] { $inst getName }]
  set wrappers {}
  foreach name $names {
    if {[regexp {^(.+)[./]stable\$} $name -> wrapper]} {
      dict set wrappers $wrapper 1
    }
  }
  set first {}
  foreach name $names {
    if {[regexp {^(.+)[./]meta\$} $name -> wrapper] && [dict exists $wrappers $wrapper]} {
      dict set first $name 1
    }
  }
  return $first
}

# Follows a clock pin back through clock gates, buffers and inverters to its clock port.
proc scan_clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [scan_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Takes a tied output port off its tie cell and the buffers behind it, and removes those that drive nothing then.
proc scan_free_output {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  set driver [scan_driver $net]
  if {$driver eq ""} {
    $bterm disconnect
    return
  }
  set chain {}
  while {$driver ne ""} {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match TIELO* $master]} {
      lappend chain $inst
      break
    } elseif {[string match BUF* $master]} {
      lappend chain $inst
      set driver [scan_driver [[$inst findITerm A] getNet]]
    } else {
      scan_error "$name is driven by [$inst getName] ($master), not by a tie cell"
    }
  }
  if {![llength $chain] || ![string match TIELO* [[[lindex $chain end] getMaster] getName]]} {
    scan_error "$name is not tied low"
  }
  $bterm disconnect
  foreach inst $chain {
    set out_net [[scan_output $inst] getNet]
    if {[llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]]} {
      break
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
  }
}

# Places a new cell where the cells it serves are, for the legaliser to settle.
proc scan_place {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

proc scan_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders a chain out along one half of its flops and back along the other, split at their median height, so that
# both ends lie on the side where the chain started. Each half runs in columns, up and down in turn.
proc scan_round_trip {members band} {
  set heights [lsort -integer [lmap inst $members { lindex [$inst getLocation] 1 }]]
  set middle [lindex $heights [expr {[llength $heights] / 2}]]
  set out {}
  set back {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set column [expr {$x / $band}]
    set along [expr {$column % 2 ? -$y : $y}]
    if {$y >= $middle} {
      lappend out [list $column $along $inst]
    } else {
      lappend back [list [expr {-$column}] $along $inst]
    }
  }
  set ordered {}
  foreach half [list $out $back] {
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $half]] {
      lappend ordered [lindex $item 2]
    }
  }
  return $ordered
}

# SWAP
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set first [scan_first_stages]
  set enable [scan_port_net scan_en]
  set swapped 0
  set kept 0

  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} {
      if {[[$inst getMaster] isSequential] && ![string match ICG* $master] && ![[$inst getMaster] isBlock]} {
        scan_error "[$inst getName] is a $master, which has no scan twin"
      }
      continue
    }
    set name [$inst getName]
    if {[dict exists $first $name]} {
      incr kept
      continue
    }

    # The scan twin has two more pins, so the flop is built anew under its own name.
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set placed [$inst isPlaced]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [scan_master SDFHx${drive}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL" && $net ne ""} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
    if {$placed} {
      $scan setLocation {*}$location
      $scan setOrient $orient
      $scan setPlacementStatus PLACED
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $kept synchroniser first stages kept"
}

# STITCH
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set level [$block getName]
  if {![dict exists $::scan_chains $level]} {
    scan_error "no chains are planned for $level"
  }
  set plan [dict get $::scan_chains $level]

  # Scan flops by clock domain
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set input [[$inst findITerm SI] getNet]
    if {$input ne "NULL" && $input ne ""} {
      scan_error "[$inst getName] is stitched already"
    }
    set clock [scan_clock_port [$inst findITerm CLK]]
    if {![dict exists $plan $clock]} {
      scan_error "[$inst getName] is clocked from '$clock', which has no chain"
    }
    dict lappend domains $clock $inst
  }

  # Stops on the slice chains
  # A slice chain runs from its port on the west edge to its slice and back, and in the functional mode its ports
  # keep 20% of the period outside like any other. A chain whose slice stands far from its ports therefore passes
  # through top flops on the way, about one every scan_stop_reach, which leave the top's own chains for it.
  set stops {}
  if {$level eq "acc_top"} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set reach [expr {$::scan_stop_reach * $dbu}]
    set free [dict get $domains core_clk]
    foreach slice $::scan_slices {
      set inst [$block findInst $slice]
      if {$inst eq "NULL"} {
        scan_error "no slice $slice"
      }
      set base [expr {[string index $slice end] * $::scan_chains_per_slice}]
      for {set k 0} {$k < $::scan_chains_per_slice} {incr k} {
        set chain [expr {$base + $k}]
        foreach {direction pin_name slice_pin} [list in "scan_in\[$chain\]" "scan_in\[$k\]" out "scan_out\[$chain\]" "scan_out\[$k\]"] {
          set box [[lindex [[$block findBTerm $pin_name] getBPins] 0] getBBox]
          set port_point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
          lassign [[$inst findITerm $slice_pin] getAvgXY] ok x y
          if {!$ok} {
            scan_error "$slice/$slice_pin has no place"
          }
          set slice_point [list $x $y]
          lassign [expr {$direction eq "in" ? [list $port_point $slice_point] : [list $slice_point $port_point]}] from to
          lassign $from x0 y0
          lassign $to x1 y1
          set count [expr {int((abs($x1 - $x0) + abs($y1 - $y0)) / $reach)}]
          set taken {}
          for {set j 1} {$j <= $count} {incr j} {
            set px [expr {$x0 + ($x1 - $x0) * $j / ($count + 1)}]
            set py [expr {$y0 + ($y1 - $y0) * $j / ($count + 1)}]
            set best -1
            set nearest 0
            set index 0
            foreach flop $free {
              lassign [$flop getLocation] fx fy
              set distance [expr {abs($fx - $px) + abs($fy - $py)}]
              if {$best < 0 || $distance < $nearest} {
                set best $index
                set nearest $distance
              }
              incr index
            }
            lappend taken [lindex $free $best]
            set free [lreplace $free $best $best]
          }
          dict set stops $chain $direction $taken
        }
      }
    }
    dict set domains core_clk $free
  }

  # Serpentine order
  # The flops of a domain are ordered in horizontal bands, alternately left to right and right to left, and the
  # order is cut into chains of equal length, so each chain is a compact run of neighbours.
  set core [$block getCoreArea]
  set folder [expr {[info exists ::env(OUT)] ? $::env(OUT) : "."}]
  set report [open [file join $folder scan_chains.tsv] w]
  puts $report "chain\tposition\tinstance\tclock\tinverted"
  dict for {clock ports} $plan {
    if {![dict exists $domains $clock]} {
      scan_error "no scan flop is clocked from $clock"
    }
    set flops [dict get $domains $clock]
    set count [llength $flops]
    set band [expr {max(1, int(4.0 * sqrt(double([$core dx]) * [$core dy] / $count)))}]
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set row [expr {($y - [$core yMin]) / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]

    set chains [llength $ports]
    for {set index 0} {$index < $chains} {incr index} {
      set chain [lindex $ports $index]
      set members [lrange $ordered [expr {$index * $count / $chains}] [expr {($index + 1) * $count / $chains - 1}]]
      if {$level in $::scan_round_trips} {
        set members [scan_round_trip $members $band]
      }

      # The end nearer to the scan input pin starts the chain.
      set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
      if {$pin ne "" && [$pin getPlacementStatus] ne "NONE"} {
        set box [$pin getBBox]
        lassign [[lindex $members 0] getLocation] x0 y0
        lassign [[lindex $members end] getLocation] x1 y1
        set to_first [expr {abs($x0 - [$box xMin]) + abs($y0 - [$box yMin])}]
        set to_last [expr {abs($x1 - [$box xMin]) + abs($y1 - [$box yMin])}]
        if {$to_last < $to_first} {
          set members [lreverse $members]
        }
      }

      set previous [scan_port_net "scan_in\[$chain\]"]
      set position 0
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [scan_output_net [$inst findITerm QN]]
        puts $report "$chain\t$position\t[$inst getName]\t$clock\t[expr {$position % 2}]"
        incr position
      }

      # Each flop stores the inverse of its scan input, so a chain of odd length ends on an inverter and one of
      # even length on a buffer, and scan_out repeats scan_in.
      scan_free_output "scan_out\[$chain\]"
      set master [expr {[llength $members] % 2 ? $::scan_inverter : $::scan_buffer}]
      set end [odb::dbInst_create $block [scan_master $master] [scan_unique_name scan_out_${chain}_]]
      [$end findITerm A] connect $previous
      set out_net [odb::dbNet_create $block [scan_unique_name scan_out_${chain}_net_]]
      [$end findITerm Y] connect $out_net
      [$block findBTerm "scan_out\[$chain\]"] connect $out_net
      scan_place $end {*}[[lindex $members end] getLocation]
    }
    puts "scan: $count flops of $clock in [llength $ports] chains"
  }
  # Chains through the slices
  if {$level eq "acc_top"} {
    foreach slice $::scan_slices {
      set inst [$block findInst $slice]
      set base [expr {[string index $slice end] * $::scan_chains_per_slice}]
      for {set k 0} {$k < $::scan_chains_per_slice} {incr k} {
        set chain [expr {$base + $k}]
        set previous [scan_port_net "scan_in\[$chain\]"]
        set position 0
        foreach flop [dict get $stops $chain in] {
          [$flop findITerm SI] connect $previous
          set previous [scan_output_net [$flop findITerm QN]]
          puts $report "$chain\t$position\t[$flop getName]\tcore_clk\t[expr {$position % 2}]"
          incr position
        }
        set input [$inst findITerm "scan_in\[$k\]"]
        if {[$input getNet] ne $previous} {
          $input disconnect
          $input connect $previous
        }

        # The slice's chain repeats its input, so only the stops' count decides the end cell.
        set output [$inst findITerm "scan_out\[$k\]"]
        set out_stops [dict get $stops $chain out]
        set bterm [$block findBTerm "scan_out\[$chain\]"]
        if {$position + [llength $out_stops] == 0} {
          if {[$output getNet] eq "NULL" || [$output getNet] ne [$bterm getNet]} {
            scan_free_output "scan_out\[$chain\]"
            $bterm connect [scan_output_net $output]
          }
          continue
        }
        # Where the slice drove the port directly, the port keeps its net and the slice's pin gets a new one, so
        # that the port's net keeps the port's name in the netlist and the parasitics.
        set out_net [$bterm getNet]
        if {$out_net ne "NULL" && [$output getNet] eq $out_net} {
          $output disconnect
          set previous [odb::dbNet_create $block [scan_unique_name scan_net_]]
          $output connect $previous
        } else {
          scan_free_output "scan_out\[$chain\]"
          set previous [scan_output_net $output]
          set out_net [odb::dbNet_create $block [scan_unique_name scan_out_${chain}_net_]]
          $bterm connect $out_net
        }
        foreach flop $out_stops {
          [$flop findITerm SI] connect $previous
          set previous [scan_output_net [$flop findITerm QN]]
          puts $report "$chain\t$position\t[$flop getName]\tcore_clk\t[expr {$position % 2}]"
          incr position
        }
        set master [expr {$position % 2 ? $::scan_inverter : $::scan_buffer}]
        set end [odb::dbInst_create $block [scan_master $master] [scan_unique_name scan_out_${chain}_]]
        [$end findITerm A] connect $previous
        [$end findITerm Y] connect $out_net
        if {[llength $out_stops]} {
          scan_place $end {*}[[lindex $out_stops end] getLocation]
        } else {
          scan_place $end {*}[lrange [$output getAvgXY] 1 2]
        }
        puts "scan: chain $chain passes [llength [dict get $stops $chain in]] top flops in and [llength $out_stops] out"
      }
    }
  }
  close $report

  # Scan enable tree
  # The enable's loads are split in halves along the longer side until a group fits one buffer, which stands at
  # the group's centre; the buffers then become the loads of the next level, up to one buffer at the port.
  set root [scan_port_net scan_en]
  set loads [$root getITerms]
  set level_count 0
  while {[llength $loads] > 1 || $level_count == 0} {
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
      set group [lindex $groups 0]
      set groups [lrange $groups 1 end]
      if {[llength $group] <= $::scan_enable_fanout} {
        lappend done $group
        continue
      }
      set points [lmap iterm $group { list {*}[scan_center $iterm] $iterm }]
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set sorted [lmap point [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points] { lindex $point 2 }]
      set half [expr {[llength $sorted] / 2}]
      lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set next {}
    foreach group $done {
      set buffer [odb::dbInst_create $block [scan_master $::scan_buffer] [scan_unique_name scan_en_buffer_]]
      set net [odb::dbNet_create $block [scan_unique_name scan_en_net_]]
      set x 0
      set y 0
      foreach iterm $group {
        lassign [scan_center $iterm] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      scan_place $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
      lappend next [$buffer findITerm A]
    }
    set loads $next
    incr level_count
  }
  puts "scan: scan_en drives a tree of $level_count levels"
}

# STEP
# The first call, after the floorplan, swaps the flops, and the next, after a first global placement, stitches
# the chains. SCAN_STEP (swap or stitch) names the step instead.
set scan_step [expr {[info exists ::env(SCAN_STEP)] ? $::env(SCAN_STEP) : ""}]
if {$scan_step eq ""} {
  set scan_step stitch
  set first_stages [scan_first_stages]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFFHQN* [[$inst getMaster] getName]] && ![dict exists $first_stages [$inst getName]]} {
      set scan_step swap
      break
    }
  }
}
switch $scan_step {
  swap { swap_scan_flops }
  stitch { stitch_scan_chains }
  default { scan_error "unknown step $scan_step" }
}
