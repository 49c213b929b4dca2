# holds a placed slice and its flow settings to the floorplan and scan targets
# of the specification; run with ODB, SETTINGS and the usual kit variables set
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(ODB)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "pass $message"
}

# settings of the level, as make reads them
set settings [dict create]
set file [open $::env(SETTINGS)]
foreach line [split [read $file] \n] {
  if {[regexp {^saida_slice_(\w+)\s*:=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $file
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    fail "setting $key is missing"
    return ""
  }
  return [dict get $settings $key]
}

# targets
# the outline is sized at 52% (the setting), and the placed design may not
# exceed it, since the routed slice is held to at most 52% (Saida-MBT
# specification, Floorplan)
set target_utilization 52.0
set min_halo 2.0
set chains 8
set top_layer M6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# settings against the targets
if {[setting UTILIZATION] != $target_utilization / 100.0} {
  fail "utilization setting [setting UTILIZATION], target [expr {$target_utilization / 100.0}]"
}
if {[setting MACRO_HALO] eq "" || [setting MACRO_HALO] < $min_halo} {
  fail "macro keep-out setting [setting MACRO_HALO] um, at least $min_halo um"
}
if {[setting SCAN_CHAINS] != $chains} {
  fail "scan chain setting [setting SCAN_CHAINS], target $chains"
}
foreach key {SIGNAL_LAYERS CLOCK_LAYERS} {
  if {![string match "*-$top_layer" [setting $key]]} {
    fail "$key [setting $key] does not end at $top_layer"
  }
}

# utilization: cells, taps and macros over the core
set area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $area / $core_area}]
if {$utilization > $target_utilization} {
  fail [format "utilization %.2f%%, at most %.1f%%" $utilization $target_utilization]
} else {
  pass [format "utilization %.2f%%, at most %.1f%%" $utilization $target_utilization]
}

# macros: banks in two columns with pins toward the middle, FIFO pair south
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, expected 10"
}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set west [expr {[$box xMax] <= $middle}]
  if {[string match *bank* $name]} {
    set expected [expr {$west ? "MY" : "R0"}]
    set edge [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    if {!$edge} {
      fail "bank macro $name does not stand at the core edge"
    }
  } else {
    set expected [expr {$west ? "R0" : "MY"}]
    if {[$box yMin] - [$core yMin] > 2 * $dbu} {
      fail "FIFO macro $name does not stand at the south edge"
    }
  }
  if {$orient ne $expected} {
    fail "macro $name is $orient, expected $expected"
  }
}

# keep-outs: no cell but taps within the halo of a macro
set halo [expr {round($min_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 5} {
        puts "  [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "macro keep-outs clear"
}

# pin sides and layers: lanes north, the rest south, none above M6
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set wrong_side 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] ne $top_layer} {
          fail "supply pin $name on [[$shape getTechLayer] getName], expected $top_layer"
        }
      }
    }
    continue
  }
  set north [string match smp_* $name]
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
    set side [expr {[$box yMax] == [$die yMax] ? "north" : [$box yMin] == [$die yMin] ? "south" : "other"}]
    if {($north && $side ne "north") || (!$north && $side ne "south")} {
      incr wrong_side
      if {$wrong_side <= 5} {
        puts "  pin $name on the $side side"
      }
    }
  }
}
if {$wrong_side} {
  fail "$wrong_side pins on the wrong side"
} else {
  pass "pin sides"
}

# scan chains: walk each from scan_in to scan_out through buffers and inverters
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
proc next_stage {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      return [list flop $inst [[$inst findITerm QN] getNet]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          return [list buffer $inst [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [list port [$bterm getName] NULL]
    }
  }
  return [list none {} NULL]
}
set walked 0
set visited [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set length 0
  set end ""
  for {set step 0} {$step < 100000 && $net ne "NULL"} {incr step} {
    lassign [next_stage $net] kind object net
    if {$kind eq "flop"} {
      if {[dict exists $visited [$object getName]]} {
        fail "chain $chain visits [$object getName] twice"
        break
      }
      dict set visited [$object getName] $chain
      incr length
    } elseif {$kind eq "port"} {
      set end $object
      break
    } elseif {$kind eq "none"} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at '$end' after $length flip-flops, not at scan_out\[$chain\]"
  } elseif {$length == 0} {
    fail "chain $chain holds no flip-flop"
  } else {
    incr walked $length
  }
}
if {$walked != $scan_flops} {
  fail "chains hold $walked of $scan_flops scan flip-flops"
} else {
  pass "$chains chains hold all $scan_flops scan flip-flops"
}

if {$failures} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: all targets held"
