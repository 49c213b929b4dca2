source [file dirname [info script]]/../scripts/open.tcl
source [file dirname [info script]]/../scripts/corners.tcl
source [file dirname [info script]]/../scripts/reports.tcl

set design $::env(DESIGN)
set reports $::env(OUT)/reports
file mkdir $::env(OUT)/cts $reports
read_db $::env(OUT)/place/$design.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# The slices' clock pins leave the tree builder. Left on, it puts them on
# one macro tree with the clock gates and pads that tree with thousands of
# delay buffers against the slices' insertion delay.
set block [ord::get_db_block]
set clock_net [[$block findBTerm core_clk] getNet]
set slice_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend slice_pins [list [lindex [$iterm getAvgXY] 1] $iterm]
  }
}
set slice_pins [lmap entry [lsort -integer -index 0 $slice_pins] {lindex $entry 1}]
foreach iterm $slice_pins {
  $iterm disconnect
}

# register tree
# The tree's root stands in the channel between slices 3 and 4 below the
# clock pin, and its upper levels run along the band.
repair_clock_inverters
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set register_loads [$clock_net getITerms]
set_propagated_clock [all_clocks]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Takes a buffer out, its loads back on its input net.
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

# The builder's latency balancing sees the divider's clock gate as a leaf,
# since cfg_clk's tree below it is another clock, and pads its input with
# about 600 ps of delay buffers. They come out, and cfg_clk is balanced below
# with the slices.
set divider [sta::sta_to_db_inst [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*" *divider*] 0]]
set divider_clock [$divider findITerm CLK]
set removed 0
while {[set driver [driver_of [$divider_clock getNet]]] ne "NULL" &&
       [string match delaybuf_* [[$driver getInst] getName]]} {
  bypass [$driver getInst]
  incr removed
}
puts "divider clock gate: $removed delay buffers removed"

# clock gates
# The builder puts core_clk's clock gates on a tree of their own, apart from
# the registers, and clusters them up to 242 um wide; in top-6 that tree
# ran 43 gates from eleven buffers along the band, its clock net repair
# added wire buffers of 60 to 90 ps each on the long runs, and gated groups
# came up to 300 ps after their neighbours at FF after routing (hold -97 ps
# on scan hops out of them). Each gate on core_clk now hangs beside the
# register tree's leaf buffer nearest to it, on that buffer's input net,
# the gates' own tree is taken out, and the register groups are levelled
# below.
proc on_cfg_clk {inst divider} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set cell [$driver getInst]
    if {$cell eq $divider} {
      return 1
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      set input [$cell findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set leaf_inputs {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf_*_core_clk_regs [$inst getName]]} {
    lassign [$inst getLocation] x y
    lappend leaf_inputs [list $x $y [[$inst findITerm A] getNet]]
  }
}
if {![llength $leaf_inputs]} {
  error "no leaf buffers of core_clk's register tree"
}
set rehung 0
foreach inst [$block getInsts] {
  if {$inst eq $divider || ![string match ICG* [[$inst getMaster] getName]] || [on_cfg_clk $inst $divider]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best {}
  foreach entry $leaf_inputs {
    lassign $entry leaf_x leaf_y net
    set gap [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $gap < [lindex $best 0]} {
      set best [list $gap $net]
    }
  }
  set clock_pin [$inst findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect [lindex $best 1]
  incr rehung
}
# buffers left without a load go, up the tree
set pruned 0
for {set changed 1} {$changed} {} {
  set changed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK" ||
        ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [$output getNet]
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr pruned
      set changed 1
    }
  }
}
puts "clock gates: $rehung moved onto the register tree's leaf nets, $pruned buffers of their own tree removed"

proc place_near {inst x y} {
  set row_height [[[$inst getMaster] getSite] getHeight]
  $inst setLocation [expr {round($x)}] [expr {round($y) / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}

# Moves the loads of a net behind a new buffer placed at (x, y), and
# returns the buffer.
proc insert_ahead {loads master name x y} {
  set block [ord::get_db_block]
  set net [[lindex $loads 0] getNet]
  set buffer [odb::dbInst_create $block $master $name]
  # a net named as an instance reads in SPEF as that instance's pin
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near $buffer $x $y
  return $buffer
}

# register groups
# The builder left core_clk's registers 163 ps apart at the slow corner
# (top-6's first clock tree), whole gated branches early or late by a few
# buffers, and hold repair then took 7,320 cells, most of them on the slice
# outputs into the merge nodes' late input buffers. The registers behind one
# clock gate, or else behind one leaf buffer, form a group. In top-6 a late
# group moved its gate or leaf one net up the tree; that hung five leaf
# buffers in the west on a net driven 250 um away, whose inputs then saw
# 517 ps of slew after routing, and it narrowed the spread by 18 ps only.
# Groups are now only padded: every group that comes early against the
# CLOCK_LEVEL_PERCENTILE of the groups' arrivals gets delay buffers ahead of
# its gate or leaf, and the few groups later than that stay as built.
proc group_head {inst} {
  set leaf ""
  set net [[$inst findITerm CLK] getNet]
  for {set level 0} {$level < 64 && $net ne "NULL"} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      return [$cell findITerm CLK]
    }
    set input [$cell findITerm A]
    if {$input eq "NULL"} {
      break
    }
    if {$level == 0} {
      set leaf $input
    }
    set net [$input getNet]
  }
  return $leaf
}

proc register_groups {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set groups {}
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {![dict exists $arrivals core_clk]} {
      continue
    }
    set head [group_head $inst]
    if {$head ne ""} {
      dict lappend groups $head [sta::time_sta_ui [dict get $arrivals core_clk slow]]
    }
  }
  set offsets {}
  set mean [mean_clock_arrival core_clk slow]
  dict for {head times} $groups {
    dict set offsets $head [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
  }
  return $offsets
}

proc spread {offsets} {
  set values [dict values $offsets]
  if {![llength $values]} {
    error "no register groups on core_clk"
  }
  return [format "%.1f to %+.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc level_target {offsets} {
  set values [lsort -real [dict values $offsets]]
  return [lindex $values [expr {int($::env(CLOCK_LEVEL_PERCENTILE) / 100.0 * ([llength $values] - 1))}]]
}

set level_step $::env(CLOCK_DELAY_STEP)
set level_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set level_count 0
set offsets [register_groups]
puts "register groups: [dict size $offsets], [spread $offsets] against the mean"
# two rounds: the first pads by the nominal step, the second takes up what
# the step's estimate missed; a group is never padded past the target
for {set round 0} {$round < 2} {incr round} {
  set target [level_target $offsets]
  set inserted 0
  dict for {head offset} $offsets {
    lassign [[$head getInst] getLocation] x y
    for {set count 0} {$count < round(($target - $offset) / $level_step - 0.25)} {incr count} {
      insert_ahead [list $head] $level_master clock_level_[incr level_count] $x $y
      incr inserted
    }
  }
  set offsets [register_groups]
  puts [format "leveling round %d: target %+.1f ps, %d delay buffers, groups %s against the new mean" \
    $round $target $inserted [spread $offsets]]
}

# scan chains follow the built tree: flip-flops on one leaf net follow each
# other, so that fewer hops see skew between branches and need hold delay
source [file dirname [info script]]/../scripts/scan_reorder.tcl

# Repeaters from a driver at (x0, y0) to loads at (x1, y1), one every
# CLOCK_MAX_WIRE, along y0 first and then along x1, so that none lands on a
# slice. Placed evenly, so that mirrored runs of the slice branch get the
# same delay; repair_clock_nets, which did this in top-5, also cut nets of
# the register tree that the tree builder had balanced and left its
# registers 200 ps apart.
set repeater_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set repeater_count 0
proc repeat_run {loads x0 y0 x1 y1} {
  global repeater_master repeater_count
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set rise [expr {abs($y0 - $y1)}]
  set length [expr {abs($x1 - $x0) + $rise}]
  set count [expr {int(floor($length / double($dbu) / $::env(CLOCK_MAX_WIRE)))}]
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * double($index) / ($count + 1)}]
    if {$distance <= $rise} {
      set x $x1
      set y [expr {$y1 + ($y0 > $y1 ? $distance : -$distance)}]
    } else {
      set x [expr {$x1 + ($x0 > $x1 ? 1 : -1) * ($distance - $rise)}]
      set y $y0
    }
    set buffer [insert_ahead $loads $repeater_master clock_repeater_[incr repeater_count] $x $y]
    set loads [list [$buffer findITerm A]]
  }
}

# slice branch
# The slices' clock pins sit in a row at the middle of their north edges, in
# pairs about the clock pin. A binary tree of buffers in the north strip,
# each above the midpoint of the pins that it serves, gives every slice the
# same wire from the clock pin. A driver above each pin takes the slice's
# clock load.
set branch_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set strip_y [expr {[lindex [[lindex $slice_pins 0] getAvgXY] 2] + 3 * [[$branch_master getSite] getHeight]}]
set branch_count 0
set slice_drivers {}

proc build_branch {net pins parent_x parent_y} {
  global branch_master strip_y branch_count slice_drivers
  set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set name slice_clock_[incr branch_count]
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $branch_master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near $buffer [expr {$x - [$branch_master getWidth] / 2}] $strip_y
  repeat_run [list [$buffer findITerm A]] $parent_x $parent_y $x $strip_y
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $output
    lappend slice_drivers $buffer
    return
  }
  set half [expr {[llength $pins] / 2}]
  build_branch $output [lrange $pins 0 [expr {$half - 1}]] $x $strip_y
  build_branch $output [lrange $pins $half end] $x $strip_y
}

set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
build_branch $clock_net $slice_pins $root_x $strip_y

# balance
# A slice's registers see its pin's arrival plus the slice's own insertion
# delay, which its Liberty gives as the clock tree path of core_clk. At the
# slow corner, delay buffers first go ahead of the register tree until every
# slice is early, then ahead of each slice's driver until the slice meets the
# registers' mean arrival within half a buffer; cfg_clk follows.
proc slice_insertion {libs} {
  set lib [lsearch -inline -glob $libs *saida_slice*]
  set input [open $lib]
  set text [read $input]
  close $input
  # found step by step: Tcl's regular expressions take one greediness for
  # the whole expression, and a single pattern read 72.8 ps for 229.8
  set start [string first {pin("core_clk")} $text]
  if {$start < 0} {
    set start [string first {pin(core_clk)} $text]
  }
  set path [expr {$start < 0 ? -1 : [string first max_clock_tree_path $text $start]}]
  if {$path < 0 || ![regexp -start $path {values\("([-0-9.eE]+)"\)} $text -> value]} {
    error "$lib gives no clock tree path for core_clk"
  }
  return $value
}
# Views of the placed slice are written with ideal clocks, so their arcs
# carry no insertion delay, whatever clock tree path they state.
if {$::env(SLICE_VIEWS_FROM) ne "place"} {
  set insertion [dict create slow [slice_insertion $::env(SLOW_LIBS)] fast [slice_insertion $::env(FAST_LIBS)]]
} else {
  set insertion {slow 0.0 fast 0.0}
}

proc pin_arrival {iterm corner} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [sta::time_sta_ui [dict get $arrivals core_clk $corner]]
}

# each slice's registers against the mean of the top's, in ps
proc slice_offsets {corner} {
  global slice_pins insertion
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk $corner]
  set offsets {}
  foreach iterm $slice_pins {
    lappend offsets [expr {[pin_arrival $iterm $corner] + [dict get $insertion $corner] - $mean}]
  }
  return $offsets
}

set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set step $::env(CLOCK_DELAY_STEP)
set delay_count 0

# cfg_clk: its registers sit behind the divider's gate and a tree of their
# own, so with the gate on a leaf of the register tree they come late (about
# 80 ps in top-3). A tap buffer beside the clock pin's buffer feeds the gate
# from the top of the tree, and the register tree's delay buffers below make
# up what cfg_clk's own tree needs more; the long wire to the gate loads the
# tap, not a net of the register tree (the gate's own wire on a high net
# made the whole register tree 200 ps later in a trial). In a trial on the
# placed slice's views, hanging the tap on each net up the branch left
# cfg_clk at least 84 ps late.
proc cfg_late {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}]
}
set cfg_tap [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_BUFFERS)] cfg_clock_tap]
set cfg_tap_net [odb::dbNet_create $block cfg_clock_tap_net]
$cfg_tap_net setSigType CLOCK
[$cfg_tap findITerm Y] connect $cfg_tap_net
$divider_clock disconnect
$divider_clock connect $cfg_tap_net
[$cfg_tap findITerm A] connect $clock_net
place_near $cfg_tap $root_x $strip_y
lassign [$divider getLocation] divider_x divider_y
repeat_run [list $divider_clock] $root_x $strip_y $divider_x $divider_y
puts "clock repeaters on the slice branch and cfg_clk's tap: $repeater_count"
set cfg_late [cfg_late]
puts [format "balance: cfg_clk registers %.1f ps after core_clk's with the gate at the clock pin" $cfg_late]

set offsets [slice_offsets slow]
puts "balance: slices against the registers [join [lmap offset $offsets {format %.1f $offset}] " "] ps"
set late [tcl::mathfunc::max {*}$offsets $cfg_late]
for {set count 0} {$count < ceil($late / $step + 0.5)} {incr count} {
  set buffer [insert_ahead $register_loads $delay_master clock_delay_[incr delay_count] $root_x $strip_y]
  set register_loads [list [$buffer findITerm A]]
}
for {set round 0} {$round < 6} {incr round} {
  set offsets [slice_offsets slow]
  puts "balance round $round: slices against the registers [join [lmap offset $offsets {format %.1f $offset}] " "] ps"
  set inserted 0
  foreach offset $offsets driver $slice_drivers {
    lassign [$driver getLocation] x y
    for {set count 0} {$count < round(-$offset / $step)} {incr count} {
      insert_ahead [list [$driver findITerm A]] $delay_master clock_delay_[incr delay_count] $x $y
      incr inserted
    }
  }
  if {!$inserted} {
    break
  }
}

# what is left of cfg_clk's lead once the slices are balanced
set cfg_early [expr {-[cfg_late]}]
lassign [$divider getLocation] x y
for {set count 0} {$count < round($cfg_early / $step)} {incr count} {
  insert_ahead [list $divider_clock] $delay_master clock_delay_[incr delay_count] $x $y
}
puts [format "balance: cfg_clk registers %+.1f ps against core_clk's" [cfg_late]]

global_connect
detailed_placement
estimate_parasitics -placement

# port budgets and propagated clocks follow the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
check_constraints
estimate_parasitics -placement
set before [report_corners "cts before repair"]
puts $before

# Setup repair swapped 14 of the tree's buffers to SLVT in a trial on
# top-5's placement and moved the registers' mean arrival 26 ps away from
# the slices' balance. The tree's cells are held.
set held 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output eq "NULL"} {
    set output [$inst findITerm GCLK]
  }
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "clock tree cells held: $held"

# long nets first: the scan input of each chain's first flip-flop ran about
# 1 mm unbuffered from the west pins to the register block in the east, and
# setup repair left it 285 ps short
repair_design -max_wire_length $::env(DATA_MAX_WIRE) -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

# setup repair at the slow corner
# Hold is repaired in a session of its own with the fast corner alone: with
# both corners in one session, cfg_clk's latency up to its divider mixes
# them, and repair chased hold misses of 350 to 600 ps on cfg_clk's paths
# that sign-off, one corner at a time, does not see (top-3).
# Buffer removal took 97 buffers out in top-5 and left the timestamp
# registers' inputs at up to 561 ps of slew, so it is skipped, and the slew
# and capacitance repair runs again behind the setup repair.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -max_iterations $::env(SETUP_ITERATIONS) \
  -skip_buffer_removal
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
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
puts $output "clock delay buffers: $delay_count, clock repeaters: $repeater_count"
puts $output [report_register_clocks core_clk]
foreach corner {slow} {
  set offsets [slice_offsets $corner]
  puts $output [format "%s corner: top registers' mean arrival %.1f ps, slice insertion %.1f ps" \
    $corner [mean_clock_arrival core_clk $corner] [dict get $insertion $corner]]
  foreach iterm $slice_pins offset $offsets {
    puts $output [format "  %s: pin %.1f ps, registers %+.1f ps against the top's" \
      [[$iterm getInst] getName] [pin_arrival $iterm $corner] $offset]
  }
  puts $output [format "  cfg_clk registers' mean arrival %.1f ps" [mean_clock_arrival cfg_clk $corner]]
}
puts $output [report_cells]
close $output
report_clock_skew >> $timing
report_clock_skew -hold >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing
set input [open $timing]
puts [read $input]
close $input

file rename -force $::env(OUT)/cts/$design.odb.tmp $::env(OUT)/cts/$design.odb
