# set_layer_rc takes the units of the first Liberty read, so one kit
# library is read before the platform's RC data.
read_liberty $::env(UNITS_LIB)
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(LAYER_RC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [open $::env(GRID).tmp w]
puts $grid "design [$block getName]"
puts $grid "units [$block getDbUnitsPerMicron]"

# layer resistances
# ohm per square for metal, ohm per cut for vias, after set_layer_rc
foreach layer [$tech getLayers] {
  set ohms [$layer getResistance]
  if {$ohms <= 0} {
    continue
  }
  switch [$layer getType] {
    ROUTING { puts $grid "sheet [$layer getName] $ohms" }
    CUT { puts $grid "cut [$layer getName] $ohms" }
  }
}

# placed blocks and macros
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    puts $grid "block $name [$master getName] [$inst getOrient] $x $y [$master getWidth] [$master getHeight]"
  }
}

# A bar-shaped cut counts as the number of cuts of its cut class (a V5 bar
# of 0.024 x 0.288 um is eight), as the kit's rules and the drop analysis
# count it.
proc cut_count {layer width length} {
  foreach rule [$layer getTechLayerCutClassRules] {
    if {![$rule isCutsValid]} {
      continue
    }
    set rule_width [$rule getWidth]
    set rule_length [$rule getLength]
    foreach {across along} [list $width $length $length $width] {
      if {$across == $rule_width && (![$rule isLengthValid] || $along == $rule_length)} {
        return [$rule getNumCuts]
      }
    }
  }
  return 1
}

# Via shapes are stored once per via definition, relative to its origin:
# the cut layer, the cut count and outline, and the two metal enclosures.
proc via_shape {via} {
  global via_shapes
  set name [$via getName]
  if {[info exists via_shapes($name)]} {
    return $via_shapes($name)
  }
  set bottom [[$via getBottomLayer] getName]
  set top [[$via getTopLayer] getName]
  set cuts 0
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getType] eq "CUT"} {
      set cut_layer [$layer getName]
      incr cuts [cut_count $layer [$box getDX] [$box getDY]]
      if {[dict exists $boxes cut]} {
        lassign [dict get $boxes cut] x0 y0 x1 y1
        set rect [list [expr {min($x0, [lindex $rect 0])}] [expr {min($y0, [lindex $rect 1])}] \
          [expr {max($x1, [lindex $rect 2])}] [expr {max($y1, [lindex $rect 3])}]]
      }
      dict set boxes cut $rect
    } else {
      dict set boxes [$layer getName] $rect
    }
  }
  if {$cuts == 0 || ![dict exists $boxes $bottom] || ![dict exists $boxes $top]} {
    error "via $name has no cut or no enclosure on $bottom and $top"
  }
  set via_shapes($name) [list $cut_layer $bottom $top $cuts \
    [dict get $boxes cut] [dict get $boxes $bottom] [dict get $boxes $top]]
  return $via_shapes($name)
}

proc shifted {rect x y} {
  lassign $rect x0 y0 x1 y1
  return "[expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]"
}

# supply wires, vias and macro pins of each rail
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "[$block getName] has no net $net_name"
  }
  puts $grid "net $net_name"
  set wires 0
  set vias 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $grid "wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        incr wires
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      lassign [via_shape $via] cut_layer bottom top cuts cut_rect bottom_rect top_rect
      lassign [$box getViaXY] x y
      puts $grid "via $cut_layer $bottom $top $cuts [shifted $cut_rect $x $y]\
        [shifted $bottom_rect $x $y] [shifted $top_rect $x $y]"
      incr vias
    }
  }

  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        puts $grid "port [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }

  set pins 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      puts $grid "pin $name [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]"
      incr pins
    }
  }
  puts "$net_name: $wires wires, $vias vias, $pins block pin shapes"
}

close $grid
file rename -force $::env(GRID).tmp $::env(GRID)
