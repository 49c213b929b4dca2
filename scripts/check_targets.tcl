# holds the slice and top databases and their sign-off figures to the targets
# of the specification that the sign-off command does not measure; run with
# SLICE_ODB, TOP_ODB and either SLICE_REPORT and TOP_REPORT (sign-off
# report.json) or SLICE_IR_PCT and TOP_IR_PCT
package require json

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

# targets
set max_slvt_pct 35.0
# the slice's utilization is a ceiling on the routed database (Saida-MBT
# specification, Floorplan): the outline is frozen, so a lower figure only leaves room
set max_utilization 52.0
set max_channel_um 10.0
set slices_expected 8
set strap_layer M7
set ir_limit_pct 3.0
set ir_power_factor 1.25

proc given {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

proc open_block {variable} {
  if {![given $variable] || ![file readable $::env($variable)]} {
    fail "no database in $variable"
    return ""
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $::env($variable)
  return [[$database getChip] getBlock]
}

proc physical {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
                || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# standard cells and the SLVT ones among them
proc count_cells {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical $master]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

set slice [open_block SLICE_ODB]
set top [open_block TOP_ODB]

# slices of the top, west to east
set slices {}
if {$top ne "" && $slice ne ""} {
  foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq [$slice getName]} {
      lappend slices [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
  if {[llength $slices] != $slices_expected} {
    fail "[llength $slices] slices in the top, expected $slices_expected"
  }
}

# threshold voltage mix over the engine: the top's own cells and every slice
if {$top ne "" && $slice ne ""} {
  lassign [count_cells $slice] slice_cells slice_slvt
  lassign [count_cells $top] top_cells top_slvt
  set copies [llength $slices]
  set cells [expr {$top_cells + $copies * $slice_cells}]
  set slvt [expr {$top_slvt + $copies * $slice_slvt}]
  puts [format "  slice %d cells, %d SLVT; top %d cells, %d SLVT" $slice_cells $slice_slvt $top_cells $top_slvt]
  set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
  if {$cells == 0} {
    fail "no standard cells counted"
  } elseif {$slvt_pct > $max_slvt_pct} {
    fail [format "SLVT %.1f%% of %d cells, at most %.0f%%" $slvt_pct $cells $max_slvt_pct]
  } else {
    pass [format "SLVT %.1f%% of %d cells" $slvt_pct $cells]
  }
}

# slice utilization: cells, taps and macros over the core
if {$slice ne ""} {
  set dbu [$slice getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$slice getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$slice getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  if {$utilization > $max_utilization} {
    fail [format "slice utilization %.2f%%, at most %.1f%%" $utilization $max_utilization]
  } else {
    pass [format "slice utilization %.2f%%, at most %.1f%%" $utilization $max_utilization]
  }
}

# channels between neighbouring slices
if {[llength $slices] > 1} {
  set dbu [$top getDbUnitsPerMicron]
  set widest 0.0
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set gap [expr {double([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
    if {$gap > $widest} {
      set widest $gap
    }
  }
  if {$widest > $max_channel_um} {
    fail [format "channel of %.2f um between slices, at most %.1f um" $widest $max_channel_um]
  } else {
    pass [format "channels between slices at most %.2f um" $widest]
  }
}

# top straps over each slice, from the slice's origin
if {[llength $slices]} {
  set layer [[$top getTech] findLayer $strap_layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set first ""
  set differ {}
  foreach inst $slices {
    set box [$inst getBBox]
    set offsets {}
    foreach net [$top getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne $strap_layer} {
            continue
          }
          if {$vertical} {
            if {[$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
              continue
            }
            lappend offsets [list [$net getName] [expr {[$wire xMin] - [$box xMin]}] [$wire getDX]]
          } else {
            if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]} {
              continue
            }
            lappend offsets [list [$net getName] [expr {[$wire yMin] - [$box yMin]}] [$wire getDY]]
          }
        }
      }
    }
    set offsets [lsort -unique $offsets]
    if {$first eq ""} {
      set first $offsets
    } elseif {$offsets ne $first} {
      lappend differ [$inst getName]
    }
  }
  if {[llength $first] == 0} {
    fail "no $strap_layer straps over [[lindex $slices 0] getName]"
  } elseif {[llength $differ]} {
    fail "$differ meet the $strap_layer straps at other offsets than [[lindex $slices 0] getName]"
  } else {
    pass "every slice meets [llength $first] $strap_layer straps at the same offsets"
  }
}

# static drop: the top's and the slice's add, and the limit holds at 1.25
# times the burst-storm power that sign-off runs
proc ir_drop {level} {
  if {[given ${level}_IR_PCT]} {
    return $::env(${level}_IR_PCT)
  }
  if {![given ${level}_REPORT] || ![file readable $::env(${level}_REPORT)]} {
    fail "no sign-off report in ${level}_REPORT and no ${level}_IR_PCT"
    return ""
  }
  set file [open $::env(${level}_REPORT)]
  set report [json::json2dict [read $file]]
  close $file
  if {![dict exists $report figures ir_drop_pct]} {
    fail "$::env(${level}_REPORT) gives no ir_drop_pct"
    return ""
  }
  return [dict get $report figures ir_drop_pct]
}
set top_drop [ir_drop TOP]
set slice_drop [ir_drop SLICE]
if {$top_drop ne "" && $slice_drop ne ""} {
  set total [expr {$top_drop + $slice_drop}]
  set scaled [expr {$ir_power_factor * $total}]
  set message [format "static drop %.2f%% top + %.2f%% slice = %.2f%% at burst-storm power, %.2f%% at %.2f times" \
    $top_drop $slice_drop $total $scaled $ir_power_factor]
  if {$scaled > $ir_limit_pct} {
    fail "$message, at most $ir_limit_pct%"
  } else {
    pass $message
  }
}

if {$failures} {
  puts "target check: $failures failures"
  exit 1
}
puts "target check: all targets held"
