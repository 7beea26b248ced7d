read_db $::env(DATABASE)

# PHYSICAL CELLS
# Fill, decap and tap cells have supply pins only and no Liberty model, so they stay out of the netlist.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)

# REWIRED MACRO SCAN INPUTS
# The scan stops feed some of the slices' scan inputs from top flops instead of the input ports that the RTL
# connects. Every macro scan input whose source, through buffers and inverters, is a flop is listed, and the job
# leaves exactly these pins out of the comparison. A pin with any other source stays compared.
proc scan_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return open
    }
    if {[llength [$net getBTerms]]} {
      return port
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return open
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      return flop
    }
    if {![regexp {^(BUF|HB|INV)} [$master getName]]} {
      return logic
    }
    set net [[$inst findITerm A] getNet]
  }
  return logic
}

set rewired [open $::env(REWIRED) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_in* $pin] && [$iterm isInputSignal] && [scan_source [$iterm getNet]] eq "flop"} {
      puts $rewired "[$inst getName]/$pin"
      incr count
    }
  }
}
close $rewired
puts "$count macro scan inputs are fed from the layout's own scan stops"
