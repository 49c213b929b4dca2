# Cell area of a level by class at each stage database, with the utilization
# as the targets check measures it (cells, taps and macros over the core;
# fill, decap and spacers left out).
#
#   STAGES  list of NAME=DATABASE pairs, in flow order
#   TABLE   the table written (text); also printed
#
# Fails on a database that is missing or unreadable, on an instance that no
# class takes, and when the classes do not add up to the counted area.

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# classes in the order of the table; the first rule that matches an
# instance decides its class
set classes {
  macro        "macros"
  tap          "tap cells"
  sequential   "sequential cells"
  clock_gate   "clock gates"
  macro_clock  "macro clock drivers and taps"
  clock_tree   "clock tree buffers and inverters"
  hold         "hold cells"
  port         "port buffers"
  place_buffer "placement buffers (timing-driven placement)"
  fanout       "fanout buffers"
  slew         "slew and capacitance buffers"
  setup        "setup buffers, clones and splits"
  logic        "combinational logic"
}
set hold_causes {
  scan_cross   "hold cells: scan hops between leaf clock nets"
  scan_same    "hold cells: scan hops within a leaf clock net"
  regfile      "hold cells: paths into the register files"
  port_in      "hold cells: port inputs"
  functional   "hold cells: functional paths"
}

proc dget {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc physical_only {master} {
  return [expr {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]}]
}

proc is_buffer_like {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_of {inst} {
  foreach name {CLK CK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc is_sequential {master} {
  return [expr {[$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} [$master getName]]}]
}

# the cause of a hold cell: its fan-out cone, through buffers and logic, up
# to the first register, register file or port, and its source back through
# buffers and delay cells
proc hold_cause {inst} {
  set sinks {}
  set seen {}
  set front [list $inst]
  while {[llength $front] && [dict size $seen] < 4000} {
    set next {}
    foreach cell $front {
      if {[dict exists $seen [$cell getName]]} {
        continue
      }
      dict set seen [$cell getName] 1
      foreach iterm [$cell getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        set net [$iterm getNet]
        if {[llength [$net getBTerms]]} {
          lappend sinks port
        }
        foreach load [$net getITerms] {
          if {![$load isInputSignal]} {
            continue
          }
          if {[is_sequential [[$load getInst] getMaster]]} {
            lappend sinks $load
          } else {
            lappend next [$load getInst]
          }
        }
      }
    }
    set front $next
  }
  set cell $inst
  set source ""
  for {set hops 0} {$hops < 64} {incr hops} {
    set iterm [input_iterm $cell]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      set source port
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[is_buffer_like [$driver getMaster]]} {
      set cell $driver
      continue
    }
    set source $driver
    break
  }

  foreach sink $sinks {
    if {$sink ne "port" && [[[$sink getInst] getMaster] isBlock]} {
      return regfile
    }
  }
  if {$source eq "port" || [string match input* [$cell getName]]} {
    return port_in
  }
  set scan 0
  foreach sink $sinks {
    if {$sink ne "port" && [[$sink getMTerm] getName] eq "SI"} {
      incr scan
    }
  }
  if {$scan && $scan == [llength $sinks]} {
    if {$source ne "" && [clock_of $source] ne "" &&
        [clock_of $source] ne [clock_of [[lindex $sinks 0] getInst]]} {
      return scan_cross
    }
    return scan_same
  }
  return functional
}

proc classify {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    return macro
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $cell]} {
    return tap
  }
  if {[string match ICG* $cell]} {
    return clock_gate
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $cell]} {
    return sequential
  }
  if {[string match macro_clock_* $name]} {
    return macro_clock
  }
  if {[string match HB* $cell]} {
    return hold
  }
  if {[regexp {^(BUF|INV|CKINV)} $cell]} {
    set net [output_net $inst]
    if {[regexp {^(clkbuf|clkinv|delaybuf|clkload)} $name] ||
        ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
      return clock_tree
    }
    if {[regexp {^(input|output)[0-9]} $name]} {
      return port
    }
    if {[regexp {^place[0-9]} $name]} {
      return place_buffer
    }
    if {[regexp {^fanout[0-9]} $name]} {
      return fanout
    }
    if {[regexp {^(wire|load_slew|max_cap|max_length|slew)[0-9]} $name]} {
      return slew
    }
    if {[regexp {^(rebuffer|split|clone|buffer)[0-9]} $name]} {
      return setup
    }
    if {[regexp {^hold[0-9]} $name]} {
      return hold
    }
  }
  if {[regexp {^(rebuffer|split|clone)[0-9]} $name]} {
    return setup
  }
  return logic
}

set table {}
set stages {}
foreach pair $::env(STAGES) {
  if {![regexp {^([^=]+)=(.+)$} $pair -> stage path]} {
    fail "stage entry '$pair' is not NAME=DATABASE"
    continue
  }
  if {![file readable $path]} {
    fail "$stage: no database at $path"
    continue
  }
  set database [odb::dbDatabase_create]
  if {[catch {odb::read_db $database $path} message]} {
    fail "$stage: $path is not a database ($message)"
    continue
  }
  set chip [$database getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    fail "$stage: $path holds no block"
    continue
  }
  set block [$chip getBlock]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  if {$core_area <= 0} {
    fail "$stage: $path has no core area"
    continue
  }
  set areas {}
  set counts {}
  set counted 0.0
  set physical 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[physical_only $master]} {
      set physical [expr {$physical + $area}]
      continue
    }
    set counted [expr {$counted + $area}]
    set class [classify $inst]
    if {![dict exists $classes $class]} {
      fail "$stage: [$inst getName] ([$master getName]) falls in no class"
      continue
    }
    dict set areas $class [expr {[dget $areas $class 0.0] + $area}]
    dict incr counts $class
    if {$class eq "hold"} {
      set cause [hold_cause $inst]
      dict set areas $cause [expr {[dget $areas $cause 0.0] + $area}]
      dict incr counts $cause
    }
  }
  set sum 0.0
  dict for {class label} $classes {
    set sum [expr {$sum + [dget $areas $class 0.0]}]
  }
  if {abs($sum - $counted) > 1e-3} {
    fail [format "%s: classes add up to %.3f um2, counted %.3f um2" $stage $sum $counted]
  }
  set hold_sum 0.0
  dict for {cause label} $hold_causes {
    set hold_sum [expr {$hold_sum + [dget $areas $cause 0.0]}]
  }
  if {abs($hold_sum - [dget $areas hold 0.0]) > 1e-3} {
    fail [format "%s: hold causes add up to %.3f um2, hold cells %.3f um2" $stage $hold_sum [dget $areas hold 0.0]]
  }
  dict set table $stage [dict create areas $areas counts $counts core $core_area \
    counted $counted physical $physical design [$block getName]]
  lappend stages $stage
}

if {![llength $stages]} {
  fail "no stage database read"
} else {
  set lines {}
  set first [dict get $table [lindex $stages 0]]
  lappend lines [format "Cell area by class of %s (count, um2, points of utilization over a core of %.1f um2)" \
    [dict get $first design] [dict get $first core]]
  lappend lines "generated by scripts/area_by_class.tcl; do not edit"
  set header [format "%-52s" class]
  foreach stage $stages {
    append header [format " | %22s" $stage]
  }
  lappend lines $header
  lappend lines [string repeat - [string length $header]]
  foreach {class label} [concat $classes $hold_causes] {
    set row [format "%-52s" $label]
    foreach stage $stages {
      set entry [dict get $table $stage]
      set area [dget [dict get $entry areas] $class 0.0]
      set count [dget [dict get $entry counts] $class 0]
      append row [format " | %6d %8.1f %5.2f" $count $area [expr {100.0 * $area / [dict get $entry core]}]]
    }
    lappend lines $row
  }
  lappend lines [string repeat - [string length $header]]
  foreach {key label} {counted "counted (cells, taps, macros)" physical "fill, decap and spacers (not counted)"} {
    set row [format "%-52s" $label]
    foreach stage $stages {
      set entry [dict get $table $stage]
      set area [dict get $entry $key]
      append row [format " | %6s %8.1f %5.2f" "" $area [expr {100.0 * $area / [dict get $entry core]}]]
    }
    lappend lines $row
  }
  set row [format "%-52s" "utilization"]
  foreach stage $stages {
    set entry [dict get $table $stage]
    append row [format " | %21.2f%%" [expr {100.0 * [dict get $entry counted] / [dict get $entry core]}]]
  }
  lappend lines $row
  set text [join $lines \n]
  puts $text
  if {[info exists ::env(TABLE)] && $::env(TABLE) ne ""} {
    file mkdir [file dirname $::env(TABLE)]
    set output [open $::env(TABLE) w]
    puts $output $text
    close $output
  }
}

if {$failures} {
  puts "area by class: $failures failures"
  exit 1
}
puts "area by class: [llength $stages] stages read"
