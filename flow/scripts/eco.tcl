# ECO on a routed database: slew, setup and hold repair with the extracted
# parasitics, then legal placement, new wires for the nets that changed, and
# fill. It reads the stage folder ECO_FROM (final by default) and writes
# ECO_TO (eco), and repairs what ECO_REPAIR lists (design, setup, hold);
# ECO_SETUP_ARGS and ECO_HOLD_ARGS add arguments to the two repairs;
# ECO_WIRE_RC_SCALE and ECO_GATE_ENABLE_SLEW are described where they act.
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/reports.tcl
source [file dirname [info script]]/hold.tcl
source [file dirname [info script]]/fill.tcl
source [file dirname [info script]]/slice_scope.tcl

set design $::env(DESIGN)
set reports $::env(OUT)/reports
proc setting {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set routed $::env(OUT)/[setting ECO_FROM final]
set eco $::env(OUT)/[setting ECO_TO eco]
set repairs [setting ECO_REPAIR "design setup hold"]
set stage [file tail $eco]
file mkdir $eco $reports
read_db $routed/$design.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
# A net that repair changes, or on which it tries a move and takes it back,
# leaves its extracted parasitics for a placement estimate. ECO_WIRE_RC_SCALE
# scales the platform's signal wire resistance and capacitance for those
# estimates (flow/saida_mbt.mk gives the measurement behind the top's value).
set scale [setting ECO_WIRE_RC_SCALE ""]
if {$scale ne ""} {
  set input [open $::env(PLATFORM_DIR)/setRC.tcl]
  set text [read $input]
  close $input
  if {![regexp -line {^\s*set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)\s*$} $text -> r c]} {
    error "eco: no signal wire RC in the platform's setRC.tcl to scale"
  }
  set_wire_rc -signal -resistance [expr {$r * $scale}] -capacitance [expr {$c * $scale}]
  puts "eco: signal wire RC of the estimates scaled by $scale"
}
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
# the top's repairs of paths into its slices (slice_scope.tcl gives the reason)
scope_slice_checks
# and of paths out of them, against the models' delays at SLICE_HOLD_DERATE
# times the SDC's early derate, as in the top's hold stage (flow/top/hold.tcl
# gives the reason): top-14's ECO repaired hold without it, and flat timing
# then read u_slice6/rec_data[15] into g_band[6]'s merge node at -5.2 ps at
# FF where sign-off on the models passed
if {[setting SLICE_HOLD_DERATE ""] ne ""} {
  set slice_cells [get_lib_cells -quiet */saida_slice]
  if {![llength $slice_cells]} {
    error "eco: no saida_slice model to derate"
  }
  set_timing_derate -early -cell_delay [expr {$::env(SDC_EARLY_DERATE) * $::env(SLICE_HOLD_DERATE)}] $slice_cells
  puts "eco: early delays of [llength $slice_cells] slice models derated by $::env(SLICE_HOLD_DERATE)"
}

# A net that bears an instance's name reads in SPEF as that instance's pin
# (STA-1652), and loses its parasitics: the slice's clock tree stage named
# its macro clock tap nets after the tap buffers. Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "eco: $renamed nets renamed apart from instances"

# what the repair may change: cell masters and places, and net pins
set block [ord::get_db_block]
proc snapshot {} {
  set block [ord::get_db_block]
  set insts {}
  foreach inst [$block getInsts] {
    dict set insts [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
  }
  return [list $insts $nets]
}

# The incremental global route starts ahead of the parasitics, which it
# refuses to join once they are read (EST-0104). Nets that repair changes
# fall back on placement estimates; every other net keeps its extracted
# parasitics.
remove_fillers
lassign [snapshot] insts_before nets_before
global_route -start_incremental
estimate_parasitics -placement
foreach corner $corners {
  read_spef -corner $corner $routed/$design.spef
}
set before [report_corners "$stage before repair"]
puts $before

# A clock gate's enable is checked against the gate's own clock, which
# arrives ahead of its registers' clocks, and the gate's setup time grows
# with the enable's slew: 57 ps at 185 ps on ICGx1 at SS. On the extracted
# parasitics, before repair, every clock gate enable with less setup slack
# than the ECO's margin and a slew over ECO_GATE_ENABLE_SLEW ps (100 by
# default; 'none' turns this off) gets a buffer beside its driver,
# which then drives the enable's wire. Setup repair had left such a wire as
# it was: in top-19c, g_band[4]'s spare gate enable, 43 um from the
# AOI211x1 that drives it with 11.1 fF of wire, read -3.9 ps extracted.
proc buffer_gate_enables {slew_limit margin master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no buffer $master_name for clock gate enables"
  }
  set found {}
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -quiet -of_objects $cell] {
      if {[get_property $pin lib_pin_name] ne "ENA"} {
        continue
      }
      set slew [get_property $pin slew_max]
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slew] || ![string is double -strict $slack]} {
        error "eco: no slew or slack at [get_full_name $pin] ($slew, $slack)"
      }
      if {$slew > $slew_limit && $slack < $margin} {
        lappend found [list $pin $slew $slack [get_full_name $pin]]
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach entry $found {
    lassign $entry pin slew slack name
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "eco: the enable $name has no driving cell"
    }
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $master_name -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name gate_enable_buffer_$count -net_name gate_enable_buffer_${count}_net
    puts [format "eco: clock gate enable %s, slew %.1f ps, setup slack %.1f ps: buffered beside %s" \
      $name $slew $slack [[$driver getInst] getName]]
    incr count
  }
  puts "eco: $count clock gate enables buffered"
}
if {[setting ECO_GATE_ENABLE_SLEW 100] ne "none"} {
  buffer_gate_enables [setting ECO_GATE_ENABLE_SLEW 100] $::env(SETUP_MARGIN) \
    [setting ECO_GATE_ENABLE_BUFFER BUFx4f_ASAP7_75t_SL]
}

# A net that repair_design leaves over the slew limit, which it did with
# the slice's one net of fanout 60 after routing (slice-8), is split: the
# half of its loads further from the driver move to a copy of the driver
# placed among them.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet $name]
      if {[llength $pin]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $nets $net] < 0} {
          lappend nets $net
        }
      }
    }
  }
  return $nets
}

proc split_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 4 || [[$driver getInst] findITerm A] eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  lassign [$source getLocation] x0 y0
  set ranked [lsort -integer -index 0 [lmap iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    list [expr {abs($x - $x0) + abs($y - $y0)}] $iterm
  }]]
  set far [lmap entry [lrange $ranked [expr {[llength $ranked] / 2}] end] {lindex $entry 1}]
  set name "[$net getName]_split"
  set copy [odb::dbInst_create $block [$source getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  [$copy findITerm A] connect [[$source findITerm A] getNet]
  [$copy findITerm Y] connect $output
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $output
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $copy setPlacementStatus PLACED
  return 1
}

# The top's tree stage holds its clock gates with the tree, but a gate's
# enable is data that repair must be able to buffer: a trial repair at
# top-9c's global route stopped on RSZ-3006 at a held gate's enable.
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [string match ICG* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 0
  }
}

# The margin is the one that placement and the tree stage repair with:
# top-9c's sign-off, on its own extraction, read 8 pins up to 344 ps
# against the 320 ps limit that this flow's extraction had passed.
if {"design" in $repairs} {
  set margin [setting SLEW_MARGIN 0]
  repair_design -slew_margin $margin -cap_margin $margin
  set split 0
  foreach net [slew_violators] {
    incr split [split_net $net]
  }
  puts "eco: $split nets over the slew limit split"
}
if {"setup" in $repairs} {
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}[setting ECO_SETUP_ARGS ""]
}
set hold "no hold repair"
if {"hold" ni $repairs} {
} elseif {$::env(MODIFY_LOOP) ne ""} {
  set hold [repair_hold_outside_loop $::env(MODIFY_LOOP) $::env(HOLD_MARGIN) $::env(HOLD_CELLS)]
} else {
  # scan_en and test_mode are freed, so that the shift paths are repaired too
  set existing [llength [$block getInsts]]
  set test_ports [get_ports -quiet {scan_en test_mode}]
  foreach port $test_ports {
    unset_case_analysis $port
  }
  # with both corners loaded, a divided clock's latency mixes them: the
  # crossings between core_clk and cfg_clk are left out of this repair, as
  # in the top's hold stage (flow/top/hold.tcl gives the reason)
  set divided [expr {[llength $corners] > 1 && [llength [get_clocks -quiet cfg_clk]] && [llength [get_clocks -quiet core_clk]]}]
  if {$divided} {
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  }
  unset_dont_use $::env(HOLD_CELLS)
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}[setting ECO_HOLD_ARGS ""]
  set_dont_use $::env(HOLD_CELLS)
  # Hold repair resizes drivers after the slew repair above has run. With
  # ECO_SLEW_AFTER_HOLD at 1, slew is repaired once more, with the test
  # ports still free, so that their nets are repaired too.
  if {"design" in $repairs && [setting ECO_SLEW_AFTER_HOLD 0]} {
    set margin [setting SLEW_MARGIN 0]
    repair_design -slew_margin $margin -cap_margin $margin
    set split 0
    foreach net [slew_violators] {
      incr split [split_net $net]
    }
    puts "eco: $split nets over the slew limit split after hold repair"
  }
  if {$divided} {
    unset_path_exceptions -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
    unset_path_exceptions -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
  }
  foreach port $test_ports {
    set_case_analysis 0 $port
  }
  set hold "hold buffers: [expr {[llength [$block getInsts]] - $existing}] added"
}
# listed hold endpoints get delay cells in front of them, for the few
# misses that sign-off or flat timing reads and the repair's view does not.
# Each entry is a pin, or a pin and a number of cells. ECO_HOLD_PINS lists
# entries; ECO_HOLD_PINS_FILE names a file of them, one a line, where '#'
# begins a comment. A pin with less setup slack than ECO_HOLD_SETUP_FLOOR ps
# (50 by default) gets none.
proc delay_hold_pins {entries master_name setup_floor} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset_dont_use $master_name
  set count 0
  set skipped 0
  foreach entry $entries {
    set name [lindex $entry 0]
    set cells [expr {[llength $entry] > 1 ? [lindex $entry 1] : 1}]
    if {![string is integer -strict $cells] || $cells < 1} {
      error "eco: '$entry' is no pin and number of hold delay cells"
    }
    # brackets are bus indices of a slice's pin, which the plain name
    # finds, or part of a flattened register's name, which needs them
    # escaped; either way the pin found must bear the name
    set pin {}
    foreach pattern [list $name [string map [list "\[" "\\\[" "\]" "\\\]"] $name]] {
      foreach candidate [get_pins -quiet $pattern] {
        if {[string map {\\ {}} [get_full_name $candidate]] eq $name} {
          set pin $candidate
        }
      }
      if {[llength $pin]} {
        break
      }
    }
    if {[llength $pin] != 1} {
      error "eco: no pin $name for a hold delay cell"
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup < $setup_floor} {
      puts "eco: no hold delay before $name: setup slack $setup ps, under $setup_floor ps"
      incr skipped
      continue
    }
    # beside the pin itself, which on a slice lies on its edge
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    for {set index 0} {$index < $cells} {incr index} {
      insert_buffer -buffer_cell $master_name -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name hold_delay_$count -net_name hold_delay_${count}_net
      incr count
    }
    puts "eco: $cells hold delay cells $master_name before $name (setup slack $setup, hold slack $hold before)"
  }
  set_dont_use $master_name
  puts "eco: $count hold delay cells before [expr {[llength $entries] - $skipped}] pins; $skipped pins left for their setup slack"
}
set hold_pins [setting ECO_HOLD_PINS ""]
set hold_file [setting ECO_HOLD_PINS_FILE ""]
if {$hold_file ne ""} {
  set input [open $hold_file]
  foreach line [split [read $input] \n] {
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line ne ""} {
      lappend hold_pins $line
    }
  }
  close $input
}
if {[llength $hold_pins]} {
  delay_hold_pins $hold_pins [setting ECO_HOLD_DELAY_CELL HB1xp67_ASAP7_75t_L] [setting ECO_HOLD_SETUP_FLOOR 50]
}

# Leaf clock nets whose registers lie far from their buffer. The global
# router keeps only the tree's inner nets to the clock layers and lays a
# leaf net on the signal layers: in top-21, the leaf buffer of a payload
# clock gate at x 921 um reached two of its 12 registers 54 and 80 um away
# over M1 to M4, and sign-off read 104.8 and 111.6 ps of slew at their clock
# pins at TT, against 60. With ECO_CLOCK_SPLIT_DISTANCE set (um), every
# register clock pin further than that from its leaf buffer moves to a copy
# of the buffer placed among those pins; the copy is fed from the leaf
# buffer's input net, an inner net of the tree, so the pins keep the leaf's
# depth in buffers. Far pins within ECO_CLOCK_SPLIT_SPAN um of each other
# share one copy.
proc split_far_clock_sinks {distance span} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$distance * $dbu}]
  set reach [expr {$span * $dbu}]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm $sinks {
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] ne "CLK" || [string match ICG* [$master getName]] || [$master isBlock]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves [list $net $driver $sinks]
    }
  }
  set count 0
  set moved 0
  foreach entry $leaves {
    lassign $entry net driver sinks
    lassign [$driver getAvgXY] ok x0 y0
    set far {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if {abs($x - $x0) + abs($y - $y0) > $limit} {
        lappend far [list $x $y $iterm]
      }
    }
    if {![llength $far]} {
      continue
    }
    # groups along x, each within the span of its first pin
    set groups {}
    set group {}
    foreach pin [lsort -integer -index 0 $far] {
      if {[llength $group] && abs([lindex $pin 0] - [lindex $group 0 0]) + abs([lindex $pin 1] - [lindex $group 0 1]) > $reach} {
        lappend groups $group
        set group {}
      }
      lappend group $pin
    }
    lappend groups $group
    set source [$driver getInst]
    set input [[$source findITerm A] getNet]
    foreach group $groups {
      set name clock_split_$count
      set copy [odb::dbInst_create $block [$source getMaster] $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $output
      set sum_x 0
      set sum_y 0
      set names {}
      foreach pin $group {
        lassign $pin x y iterm
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
        lappend names [[$iterm getInst] getName]
        incr moved
      }
      set x [expr {$sum_x / [llength $group] - [[$source getMaster] getWidth] / 2}]
      set y [expr {$sum_y / [llength $group]}]
      set row [[[$source getMaster] getSite] getHeight]
      $copy setLocation $x [expr {$y / $row * $row}]
      $copy setPlacementStatus PLACED
      puts [format "eco: clock split %s: %d registers of %s (buffer %s at %.1f, %.1f um) onto %s at %.1f, %.1f um: %s" \
        $name [llength $group] [$net getName] [$source getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [[$copy getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [join $names " "]]
      incr count
    }
  }
  puts "eco: $count leaf clock buffers copied for $moved registers further than $distance um from their leaf buffer"
}
set split_distance [setting ECO_CLOCK_SPLIT_DISTANCE ""]
if {$split_distance ne ""} {
  split_far_clock_sinks $split_distance [setting ECO_CLOCK_SPLIT_SPAN 30]
}
global_connect

# Cells that repair left alone are locked while the new and resized ones are
# legalized; unlocked, legalization moved a third of the slice's cells.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] &&
      [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
lassign [snapshot] insts_after nets_after

# a cell counts as changed where it is new, moved, turned
# or changed to a master of another width; a threshold voltage swap keeps
# the pins where they were
set moved {}
set db [ord::get_db]
dict for {name state} $insts_after {
  if {![dict exists $insts_before $name]} {
    dict set moved $name 1
    continue
  }
  lassign [dict get $insts_before $name] master location orient
  if {$location ne [lindex $state 1] || $orient ne [lindex $state 2] ||
      [[$db findMaster $master] getWidth] != [[$db findMaster [lindex $state 0]] getWidth]} {
    dict set moved $name 1
  }
}

# the nets of every cell within ECO_HALO microns of a changed cell are
# rewired too, so that their pins are reached again beside the new cells
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round([setting ECO_HALO 2.0] * $dbu)}]
set bucket [expr {4 * $halo}]
set buckets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  for {set bx [expr {[$box xMin] / $bucket}]} {$bx <= [$box xMax] / $bucket} {incr bx} {
    for {set by [expr {[$box yMin] / $bucket}]} {$by <= [$box yMax] / $bucket} {incr by} {
      dict lappend buckets "$bx,$by" $inst
    }
  }
}
set neighbours {}
foreach name [dict keys $moved] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} {
        continue
      }
      foreach inst [dict get $buckets "$bx,$by"] {
        set other [$inst getBBox]
        if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
          dict set neighbours [$inst getName] 1
        }
      }
    }
  }
}
set rewired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $neighbours [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}

# The router cuts its wires where its work areas end, on gcell lines, and the
# database keeps the cuts. A cut that lies on a pin of the net itself stops a
# later route with DRT-1231 once a work area ends on that line with the pin's
# access points beyond it (slice-9, far from the changed cell), so such nets
# are rewired as well.
proc nets_cut_on_own_pin {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines {}
  foreach x [$grid getGridX] {
    dict set lines x$x 1
  }
  foreach y [$grid getGridY] {
    dict set lines y$y 1
  }
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set cuts {}
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
        set last ""
        continue
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
        continue
      }
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        set point [$decoder getPoint_ext]
      } else {
        set point [concat [$decoder getPoint] -1]
      }
      if {$last ne "" && [lrange $last 0 1] ne [lrange $point 0 1]} {
        set axis [expr {[lindex $last 1] == [lindex $point 1] ? "x" : "y"}]
        foreach end [list $last $point] {
          lassign $end x y extension
          if {$extension == 0 && [dict exists $lines $axis[set $axis]]} {
            lappend cuts [list [[$decoder getLayer] getName] $x $y]
          }
        }
      }
      set last $point
    }
    if {![llength $cuts]} {
      continue
    }
    foreach iterm [$net getITerms] {
      foreach shape [$iterm getGeometries] {
        lassign $shape layer box
        foreach cut $cuts {
          lassign $cut name x y
          if {$name eq [$layer getName] && $x >= [$box xMin] && $x <= [$box xMax] &&
              $y >= [$box yMin] && $y <= [$box yMax]} {
            lappend found [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName]]
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}
set cut_pins [nets_cut_on_own_pin]
set recut 0
foreach entry $cut_pins {
  set net [$block findNet [lindex $entry 1]]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr recut
  }
}
puts "eco: [llength $cut_pins] pins with a wire cut on them at a gcell line ([join [lmap entry $cut_pins {lindex $entry 0}] {, }]); $recut more nets rewired"

set changes [format "$stage: %d cells added, moved or changed, %d cells within %.1f um of them; %d nets rewired, %d more cut on their own pin" \
  [dict size $moved] [dict size $neighbours] [setting ECO_HALO 2.0] $rewired $recut]
puts $changes
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt

# fill again, then route what changed
filler_placement -prefix FILL_ [in_every_flavour [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]]
global_connect
check_placement -verbose
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
set input [open $reports/${stage}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $input]]
close $input

# final database, written before extraction, which drops the router's patches
write_db $eco/$design.odb.tmp
check_macros
check_supplies
write_def $eco/$design.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $eco/$design.v

# extracted timing
if {[info exists ::env(ECO_RC_TCL)] && $::env(ECO_RC_TCL) ne ""} {
  source $::env(ECO_RC_TCL)
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco/$design.spef
foreach corner $corners {
  read_spef -corner $corner $eco/$design.spef
}

set timing $reports/${stage}_timing.rpt
set output [open $timing w]
puts $output $before
puts $output $changes
puts $output $hold
puts $output "detailed route: $violations violations"
puts $output [report_corners $stage]
if {$::env(MODIFY_LOOP) ne ""} {
  puts $output [report_modify_loop $::env(MODIFY_LOOP) $reports/${stage}_modify_loop.rpt]
}
puts $output [report_register_clocks core_clk]
puts $output [report_cells]
close $output
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
foreach corner $corners {
  report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing
  report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 >> $timing
}
set input [open $timing]
puts [read $input]
close $input

file rename -force $eco/$design.odb.tmp $eco/$design.odb
