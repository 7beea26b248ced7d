# Arguments: the boxes' ports, the pins (INSTANCE/PIN[BIT], one a line), then the designs to rewrite in place
set designs [lassign $argv boxes list]

proc fail {text} {
  puts stderr "free_pins: $text"
  exit 1
}

# Bits of a connection, most significant first. A plain name inside a concatenation is one bit, as in the
# netlists that layout writes; the width check below catches any other reading.
proc expand {expression {inside 0}} {
  set expression [string trim $expression]
  if {[regexp {^\{(.*)\}$} $expression -> inner]} {
    set bits {}
    foreach part [split $inner ,] {
      lappend bits {*}[expand $part 1]
    }
    return $bits
  }
  if {[regexp {^(\\?\S+?)\s*\[(\d+):(\d+)\]$} $expression -> name high low]} {
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set i $high} {$i != $low + $step} {incr i $step} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  if {[regexp {^(\\?\S+?)\s*\[\d+\]$} $expression] || [regexp {^1'[bh][01xz]$} $expression]} {
    return [list $expression]
  }
  if {$inside && [regexp {^(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)$} $expression]} {
    return [list $expression]
  }
  fail "cannot split the connection '$expression' into bits"
}

proc read_file {name} {
  set file [open $name]
  set text [read $file]
  close $file
  return $text
}

# Port widths of the boxes
set widths {}
set module ""
foreach line [split [read_file $boxes] \n] {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
    continue
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low port]} {
    set width [expr {$high eq "" ? 1 : abs($high - $low) + 1}]
    dict set widths $module $port $width
  }
}

set wanted {}
foreach line [split [read_file $list] \n] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {![regexp {^([^/]+)/([^\[]+)\[(\d+)\]$} $line -> instance pin bit]} {
    fail "cannot read the pin '$line'"
  }
  dict lappend wanted $instance $pin $bit
}

foreach design $designs {
  set text [read_file $design]
  dict for {instance pins} $wanted {
    set escaped [string map {. \\. [ \\[ ] \\] $ \\$} $instance]
    if {![regexp -indices "\n\\s*(\\S+)\\s+\\\\?$escaped\\s*\\(" $text header type]} {
      fail "no instance $instance in $design"
    }
    set module [string range $text {*}$type]
    set start [lindex $header 1]
    set end [string first ");" $text $start]
    set body [string range $text $start $end]
    foreach {pin bit} $pins {
      if {![dict exists $widths $module $pin]} {
        fail "$module has no box port $pin"
      }
      if {![regexp -indices "\\.$pin\\s*\\((\[^()\]*)\\)" $body -> range]} {
        fail "$instance has no connection of $pin in $design"
      }
      set bits [expand [string range $body {*}$range]]
      set width [llength $bits]
      if {$width != [dict get $widths $module $pin]} {
        fail "$instance/$pin is read as $width bits in $design, and the box has [dict get $widths $module $pin]"
      }
      if {$bit >= $width} {
        fail "$instance/$pin has no bit $bit"
      }
      lset bits [expr {$width - 1 - $bit}] 1'bx
      set body [string replace $body {*}$range "\{ [join $bits {, }] \}"]
    }
    set text [string replace $text $start $end $body]
  }
  set file [open $design w]
  puts -nonewline $file $text
  close $file
}
puts "[expr {[llength [join [dict values $wanted]]] / 2}] box pins are left open in [llength $designs] files"
