source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/hold.tcl

set design $::env(DESIGN)
set reports $::env(OUT)/reports
file mkdir $::env(OUT)/cts $reports
read_db $::env(OUT)/place/$design.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# the platform estimates clock wires at 51 ohm/um, and the tree's long
# branches run on M5 at 19
set_wire_rc -clock -layer M5

# register file clocks leave the tree builder, which would balance them on a
# tree of their own; they are hung on the register tree once it stands
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# register tree
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
source [file dirname [info script]]/scan_reorder.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at a pin in ps, midway between early and late, measured as
# the sign-off helper that the SDC sources measures it
proc clock_arrival {pin corner} {
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals core_clk $corner]} {
    return ""
  }
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

# mean clock arrival over a list of pins
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# macro clock branches
# each macro gets a driver beside its clock pins and a tap beside the tree
# buffer that feeds it, so the register tree sees one small load. The taps
# climb the branch of the macro's nearest register until the macro leads the
# registers of its fan-in by its hold time at the slow corner.
set lead $::env(MACRO_CLOCK_LEAD)
set driver_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_DRIVER)]
set tap_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_TAP)]
set halo [expr {round($::env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
set row_height [[$driver_master getSite] getHeight]

proc hang_tap {tap net} {
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  lassign [[[driver_iterm $net] getInst] getLocation] x y
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
}

# A macro clock driver draws about 50 times the current of a logic cell. At
# the end of a row beside the macro's keep-out, 4 um of rail from the
# nearest M5 strap, the slice's worst static drop was 0.71% on VDD and 0.82%
# on VSS at these drivers (slice-7). Each driver now stands on the nearest
# VDD and VSS strap pair of the core grid on the logic side of its macro.
# Returns the driver's x: edge is the macro side's limit, side -1 to the left
# of it, 1 to the right.
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [list $net_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
proc strap_x {edge row_y side} {
  global straps driver_master row_height
  set width [$driver_master getWidth]
  set site [[$driver_master getSite] getWidth]
  set best ""
  foreach vdd $straps {
    lassign $vdd net x0 y0 x1 y1
    if {$net ne "VDD" || $y0 > $row_y || $y1 < $row_y + $row_height} {
      continue
    }
    # its VSS partner beside it, on either side
    foreach vss $straps {
      lassign $vss other v0 w0 v1 w1
      if {$other ne "VSS" || $w0 > $row_y || $w1 < $row_y + $row_height ||
          ($v0 - $x1 > 200 || $x0 - $v1 > 200) || ($v0 < $x1 && $x0 < $v1)} {
        continue
      }
      set centre [expr {([tcl::mathfunc::min $x0 $v0] + [tcl::mathfunc::max $x1 $v1]) / 2}]
      set x [expr {($centre - $width / 2) / $site * $site}]
      if {($side < 0 && $x + $width <= $edge) || ($side > 0 && $x >= $edge)} {
        set distance [expr {abs($x - $edge)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x]
        }
      }
    }
  }
  if {$best eq ""} {
    error "no M5 strap pair spans row $row_y on side $side of $edge"
  }
  return [lindex $best 1]
}

sta::worst_slack_cmd max
set hung {}
foreach inst $macros {
  set macro [get_cells [$inst getName]]
  set name [get_full_name $macro]
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  set box [[$inst findITerm rclk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set registers {}
  set nearest ""
  set nearest_distance inf
  foreach clock_pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[clock_arrival $clock_pin slow] eq ""} {
      continue
    }
    lappend registers $clock_pin
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $clock_pin]] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $nearest_distance} {
      set nearest_distance $distance
      set nearest $clock_pin
    }
  }
  if {![llength $registers]} {
    error "macro $name has no clocked register in its fan-in"
  }

  # the branch from the nearest register up to the root
  set branch {}
  set net [[sta::sta_to_db_pin $nearest] getNet]
  while {$net ne "NULL" && [driver_iterm $net] ne "NULL"} {
    lappend branch $net
    set driver [[driver_iterm $net] getInst]
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }

  set index [dict size $hung]
  set driver [odb::dbInst_create $block $driver_master macro_clock_driver_$index]
  set clock_net [odb::dbNet_create $block macro_clock_$index]
  $clock_net setSigType CLOCK
  [$driver findITerm Y] connect $clock_net
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $clock_net
  }
  set row_y [expr {$pin_y / $row_height * $row_height}]
  if {[$inst getOrient] eq "MY"} {
    set x [strap_x [expr {[[$inst getBBox] xMax] + $halo}] $row_y 1]
  } else {
    set x [strap_x [expr {[[$inst getBBox] xMin] - $halo}] $row_y -1]
  }
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $row_y} {
      $driver setOrient [$row getOrient]
    }
  }
  $driver setLocation $x $row_y
  # held there: legalization moves the cells around it instead
  $driver setPlacementStatus FIRM

  set tap [odb::dbInst_create $block $tap_master macro_clock_tap_$index]
  set tap_net [odb::dbNet_create $block macro_clock_tap_$index]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$driver findITerm A] connect $tap_net
  hang_tap $tap [lindex $branch 0]
  dict set hung $name [dict create tap $tap registers $registers branch $branch level 0 leads {}]
}

set climbing 1
while {$climbing} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set climbing 0
  dict for {name entry} $hung {
    set level [dict get $entry level]
    if {[dict exists $entry leads $level]} {
      continue
    }
    set early [expr {[mean_arrival [dict get $entry registers] slow] - [clock_arrival [get_pins $name/rclk] slow]}]
    dict set entry leads $level $early
    if {$early < $lead && $level + 1 < [llength [dict get $entry branch]]} {
      incr level
      hang_tap [dict get $entry tap] [lindex [dict get $entry branch] $level]
      dict set entry level $level
      set climbing 1
    }
    dict set hung $name $entry
  }
}
dict for {name entry} $hung {
  set best 0
  dict for {level early} [dict get $entry leads] {
    if {abs($early - $lead) < abs([dict get $entry leads $best] - $lead)} {
      set best $level
    }
  }
  hang_tap [dict get $entry tap] [lindex [dict get $entry branch] $best]
  dict set hung $name branch [[lindex [dict get $entry branch] $best] getName]
  puts [format "%s: leads %s ps by level, level %d kept" $name \
    [join [lmap early [dict values [dict get $entry leads]] {format %.1f $early}] " "] $best]
}
global_connect
detailed_placement
estimate_parasitics -placement

# port budgets and propagated clocks follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
estimate_parasitics -placement
set before [report_corners "cts before repair"]
puts $before

# Slew and capacitance with a margin: after routing, 19 to 23 pins of one
# net of fanout 60 read up to 363 ps against the 320 ps limit (slice-7),
# where the placement estimate had passed them.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

# setup repair at the slow corner, then hold repair at both
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100
set hold [repair_hold_outside_loop $::env(MODIFY_LOOP) $::env(HOLD_MARGIN) $::env(HOLD_CELLS)]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# checks
write_db $::env(OUT)/cts/$design.odb.tmp
check_macros
check_supplies

# reports
set timing $reports/cts_timing.rpt
set output [open $timing w]
puts $output $before
puts $output [report_corners "cts"]
puts $output [report_modify_loop $::env(MODIFY_LOOP) $reports/cts_modify_loop.rpt]
puts $output $hold
sta::worst_slack_cmd max
dict for {name entry} $hung {
  set line [format "%s on %s:" $name [dict get $entry branch]]
  foreach corner {slow fast} {
    set arrival [clock_arrival [get_pins $name/rclk] $corner]
    set early [expr {[mean_arrival [dict get $entry registers] $corner] - $arrival}]
    append line [format " %s %.1f ps, %.1f ps before its registers" $corner $arrival $early]
  }
  puts $output $line
}
puts $output [report_register_clocks core_clk]
puts $output [report_cells]
close $output
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing
set input [open $timing]
puts [read $input]
close $input

file rename -force $::env(OUT)/cts/$design.odb.tmp $::env(OUT)/cts/$design.odb
