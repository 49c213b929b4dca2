source [file dirname [info script]]/../scripts/open.tcl
source [file dirname [info script]]/../scripts/corners.tcl
source [file dirname [info script]]/../scripts/reports.tcl
source [file dirname [info script]]/clock_report.tcl

set design $::env(DESIGN)
set reports $::env(OUT)/reports
file mkdir $::env(OUT)/cts $reports
read_db $::env(OUT)/place/$design.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# Signal wires are estimated with M2's and M3's RC, the layers on which the
# global router laid the band's long nets: in top-8, a 131 um net between two
# merge nodes ran 78% on M2 (46 ohm/um against the platform's mean of 32) and
# its far gate's input read 282 ps of slew at global route against a clean
# estimate, so paths that met after the tree missed by 114 ps.
set_wire_rc -signal -layers $::env(SIGNAL_RC_LAYERS)
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)
source [file dirname [info script]]/scan_padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm core_clk] getNet]
repair_clock_inverters

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc place_near {inst x y} {
  set row_height [[[$inst getMaster] getSite] getHeight]
  $inst setLocation [expr {round($x)}] [expr {round($y) / $row_height * $row_height}]
  $inst setPlacementStatus PLACED
}

proc new_clock_buffer {master name net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  # a net named as an instance reads in SPEF as that instance's pin
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_near $buffer $x $y
  return $buffer
}

# Moves the loads of a net behind a new buffer placed at (x, y), and
# returns the buffer.
proc insert_ahead {loads master name x y} {
  set buffer [new_clock_buffer $master $name [[lindex $loads 0] getNet] $x $y]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

# Repeaters on a run from (x0, y0) to loads at (x1, y1), one every
# CLOCK_MAX_WIRE, along y0 first and then along x1, so that none lands on a
# slice. They stand evenly, so that mirrored runs get the same delay.
set repeater_count 0
proc repeat_run {loads x0 y0 x1 y1} {
  global repeater_count dbu
  set rise [expr {abs($y0 - $y1)}]
  set length [expr {abs($x1 - $x0) + $rise}]
  set count [expr {int(floor($length / double($dbu) / $::env(CLOCK_MAX_WIRE)))}]
  for {set index $count} {$index >= 1} {incr index -1} {
    set distance [expr {$length * double($index) / ($count + 1)}]
    set run [expr {abs($x1 - $x0)}]
    if {$distance <= $run} {
      set x [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}]
      set y $y0
    } else {
      set x $x1
      set y [expr {$y0 + ($y1 > $y0 ? 1 : -1) * ($distance - $run)}]
    }
    set buffer [insert_ahead $loads $::env(CTS_ROOT_BUFFER) clock_repeater_[incr repeater_count] $x $y]
    set loads [list [$buffer findITerm A]]
  }
}

# floorplan by query: the slice row, the band below it and the east region
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices [list [lindex [$inst getLocation] 0] $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set first [[lindex $slices 0] getBBox]
set last [[lindex $slices end] getBBox]
set pitch [expr {[lindex [[lindex $slices 1] getLocation] 0] - [lindex [[lindex $slices 0] getLocation] 0]}]
set channel [expr {$pitch - ([$first xMax] - [$first xMin])}]
set row_left [expr {[$first xMin] - $channel / 2}]
set row_right [expr {[$last xMax] + $channel / 2}]
set core [$block getCoreArea]
set spine_y [expr {([$core yMin] + [$first yMin]) / 2}]
set port_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
puts [format "clock spine: slice row %.3f to %.3f um, pitch %.3f um, spine at y %.3f um, clock pin at x %.3f um" \
  [expr {$row_left / double($dbu)}] [expr {$row_right / double($dbu)}] [expr {$pitch / double($dbu)}] \
  [expr {$spine_y / double($dbu)}] [expr {$root_x / double($dbu)}]]
if {abs($root_x - ($row_left + $row_right) / 2) > $channel} {
  error "the clock pin is not at the middle of the slice row"
}

# the slices' clock pins and core_clk's own sinks leave the clock net
set slice_pins {}
foreach inst $slices {
  set pin [$inst findITerm core_clk]
  $pin disconnect
  lappend slice_pins $pin
}
set divider [sta::sta_to_db_inst [lindex [get_cells -hierarchical -filter "ref_name =~ ICG*" *divider*] 0]]
set divider_clock [$divider findITerm CLK]
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {$iterm ne $divider_clock} {
    lappend sinks $iterm
  }
  $iterm disconnect
}

# Spine. A root in the channel beside the clock pin drives the trunk down
# to the band, where a balanced binary tree runs along it, one node over
# each half, quarter and eighth of the slice row, so every path from the
# root to a slice is the same run of wire and buffers. The node over a pair
# of slices drives a buffer beside each of their clock pins, one buffer ahead of the band's
# registers for the slices' own deeper trees, and the node over a slice
# drives two taps over its halves. Each tap drives the clock gates below it
# and a buffer for the ungated registers, which get a tree of their own.
# Paths between a slice and the band under it share the spine down to the
# pair's node.
set node_count 0
set taps {}
set slice_nodes {}
proc build_spine {net parent_x left right} {
  global spine_y pitch node_count taps slice_nodes slice_pins tap_nodes
  set x [expr {($left + $right) / 2}]
  set node [new_clock_buffer $::env(CTS_ROOT_BUFFER) clock_spine_[incr node_count] $net $x $spine_y]
  repeat_run [list [$node findITerm A]] $parent_x $spine_y $x $spine_y
  set output [[$node findITerm Y] getNet]
  if {$right - $left > 2.5 * $pitch} {
    build_spine $output $x $left $x
    build_spine $output $x $x $right
    return
  }
  if {$right - $left > 1.5 * $pitch} {
    # Each slice's pin hangs on a buffer of its own beside the pin, so that
    # the node's net reaches buffers alone. In top-9's first runs the global
    # router laid the four node nets that reached slice pins on M2 to M4, out
    # of the clock layers that it kept to on every other net of the spine,
    # and the node over slices 2 and 3 came 42 ps slower than its mirror.
    foreach pin $slice_pins {
      lassign [$pin getAvgXY] ok pin_x pin_y
      if {$pin_x > $left && $pin_x < $right} {
        set row [[[[ord::get_db] findMaster $::env(CTS_BUFFERS)] getSite] getHeight]
        set driver [new_clock_buffer $::env(CTS_BUFFERS) clock_slice_[llength $slice_nodes] $output \
          $pin_x [expr {$pin_y - 2 * $row}]]
        $pin connect [[$driver findITerm Y] getNet]
        lappend slice_nodes [list $node $pin]
      }
    }
    build_spine $output $x $left $x
    build_spine $output $x $x $right
    return
  }
  foreach tap_x [list [expr {($left + $x) / 2}] [expr {($x + $right) / 2}]] {
    set tap [new_clock_buffer $::env(CTS_BUFFERS) clock_tap_[llength $taps] $output $tap_x $spine_y]
    lappend taps [list $tap_x $tap]
  }
  lappend tap_nodes [list $x $node]
}
set tap_nodes {}
set root_master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
set root_y [expr {[$port_box yMin] - 2 * [[$root_master getSite] getHeight]}]
set root [new_clock_buffer $::env(CTS_ROOT_BUFFER) clock_root $clock_net \
  [expr {$root_x - [$root_master getWidth] / 2}] $root_y]
set centre [new_clock_buffer $::env(CTS_ROOT_BUFFER) clock_spine_centre [[$root findITerm Y] getNet] $root_x $spine_y]
set centre_net [[$centre findITerm Y] getNet]
build_spine $centre_net $root_x $row_left $root_x
build_spine $centre_net $root_x $root_x $row_right
if {[llength $slice_nodes] != [llength $slices]} {
  error "[llength $slice_nodes] of [llength $slices] slice clock pins found a spine node"
}

# The east region's registers hang on taps of their own, one for about
# every 200 of them, each in the middle of a band of the region by height.
# They sit below an east node fed from the node over the last pair of
# slices, as deep as a node over a slice; the divider's gate hangs on the
# east node. With one tap for the region's 804 registers, its tree came 69 ps
# late, and levelling padded every other group by that (top-8's first try).
set east_group 200
set east_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
  lassign [$iterm getAvgXY] ok x y
  if {$x > $row_right} {
    lappend east_sinks [list $y $x $iterm]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
}
set east_sinks [lsort -real -index 0 $east_sinks]
set east_x [expr {$sum_x / [llength $east_sinks]}]
set east_y [expr {$sum_y / [llength $east_sinks]}]
set pair_node [lindex $slice_nodes end 0]
lassign [$pair_node getLocation] node_x node_y
set east_node [new_clock_buffer $::env(CTS_ROOT_BUFFER) clock_spine_east [[$pair_node findITerm Y] getNet] \
  $east_x $east_y]
repeat_run [list [$east_node findITerm A]] $node_x $spine_y $east_x $east_y
$divider_clock connect [[$east_node findITerm Y] getNet]
set group_count [expr {int(ceil([llength $east_sinks] / double($east_group)))}]
set east_taps {}
set east_tap_of {}
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $east_sinks [expr {$group * [llength $east_sinks] / $group_count}] \
    [expr {($group + 1) * [llength $east_sinks] / $group_count - 1}]]
  set group_x [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 1}]] / [llength $members]}]
  set group_y [expr {[tcl::mathop::+ {*}[lmap entry $members {lindex $entry 0}]] / [llength $members]}]
  set tap [new_clock_buffer $::env(CTS_BUFFERS) clock_tap_east_$group [[$east_node findITerm Y] getNet] \
    $group_x $group_y]
  lappend east_taps [list $group_x $tap]
  foreach entry $members {
    dict set east_tap_of [lindex $entry 2] $tap
  }
}

# Every sink goes on its nearest tap along the band, a clock gate on the
# tap itself, a register or latch on the tap's register buffer.
set register_buffers {}
foreach entry [concat $taps $east_taps] {
  set tap [lindex $entry 1]
  lassign [$tap getLocation] x y
  dict set register_buffers $tap [new_clock_buffer $::env(CTS_BUFFERS) [$tap getName]_registers \
    [[$tap findITerm Y] getNet] $x $y]
}
foreach iterm $sinks {
  if {[dict exists $east_tap_of $iterm]} {
    set tap [dict get $east_tap_of $iterm]
  } else {
    lassign [$iterm getAvgXY] ok x y
    set best ""
    foreach entry $taps {
      lassign $entry tap_x candidate
      if {$best eq "" || abs($tap_x - $x) < [lindex $best 0]} {
        set best [list [expr {abs($tap_x - $x)}] $candidate]
      }
    }
    set tap [lindex $best 1]
  }
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [[$tap findITerm Y] getNet]
  } else {
    $iterm connect [[[dict get $register_buffers $tap] findITerm Y] getNet]
  }
}
set tap_nets [lmap buffer [dict values $register_buffers] {[[$buffer findITerm Y] getNet] getName}]

# every gated net gets a tree of its own, cfg_clk's too
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend gated_nets [$output getName]
    }
  }
}
puts "clock spine: $node_count nodes, [llength $taps] taps, [llength $east_taps] east taps for [llength $east_sinks] sinks,\
  $repeater_count repeaters, [llength $gated_nets] gated nets"

# local trees under the taps and the gates
# names go in as one string: a list would brace those with escaped brackets
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets] " "] -root_buf $::env(CTS_BUFFERS) \
  -buf_list $::env(CTS_BUFFERS) -sink_clustering_enable -dont_use_dummy_load
set_propagated_clock [all_clocks]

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
puts "clock tree: $pruned buffers left without a load removed"

# register groups
# The registers behind one clock gate, or else behind one leaf buffer, form
# a group. Every group that comes early against the CLOCK_LEVEL_PERCENTILE
# of the groups' arrivals gets delay buffers ahead of its gate or leaf; the
# few later groups stay as built.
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

set step $::env(CLOCK_DELAY_STEP)
set delay_master $::env(CLOCK_DELAY_BUFFER)
set delay_count 0
set offsets [register_groups]
puts "register groups: [dict size $offsets], [spread $offsets] against the mean"

# two rounds: the first pads by the nominal step, the second takes up what
# the step's estimate missed; a group is never padded past the target
for {set round 0} {$round < 2} {incr round} {
  set target [level_target $offsets]
  set inserted 0
  dict for {head offset} $offsets {
    lassign [[$head getInst] getLocation] x y
    for {set count 0} {$count < round(($target - $offset) / $step - 0.25)} {incr count} {
      insert_ahead [list $head] $delay_master clock_delay_[incr delay_count] $x $y
      incr inserted
    }
  }
  set offsets [register_groups]
  puts [format "leveling round %d: target %+.1f ps, %d delay buffers, groups %s against the new mean" \
    $round $target $inserted [spread $offsets]]
}

# balance
# A slice's registers see its pin's arrival plus the slice's own insertion
# delay. At the slow corner, when the slices come late, every tap gets the
# same delay buffers ahead of it; then each early slice gets buffers ahead
# of its pin until it meets the registers' mean within half a buffer.
if {$::env(SLICE_VIEWS_FROM) ne "place"} {
  set insertion [slice_insertion $::env(SLOW_LIBS)]
} else {
  # views of the placed slice are written with ideal clocks
  set insertion 0.0
}
proc slice_offsets {} {
  global slice_pins insertion
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set offsets {}
  foreach iterm $slice_pins {
    set pin [get_pins [[$iterm getInst] getName]/core_clk]
    lappend offsets [expr {[pin_clock_arrival $pin slow] + $insertion - $mean}]
  }
  return $offsets
}
set offsets [slice_offsets]
puts "balance: slices against the registers [join [lmap offset $offsets {format %+.1f $offset}] " "] ps"
# Tap and slice padding uses the tree's own buffer, which drives the taps'
# wires and a slice's clock pin, about 27 ps a stage at SS: a small delay
# cell there took 55 to 200 ps in a trial.
set pad_master $::env(CTS_BUFFERS)
set pad_step 27.0
set tap_inputs {}
foreach entry [concat $taps $east_taps] {
  set net [[[lindex $entry 1] findITerm A] getNet]
  if {$net ni $tap_inputs} {
    lappend tap_inputs $net
  }
}
set tap_delay 0
for {set round 0} {$round < 4 && [tcl::mathfunc::max {*}$offsets] > $pad_step / 2} {incr round} {
  set next_inputs {}
  foreach net $tap_inputs {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $divider_clock} {
        lappend loads $iterm
      }
    }
    lassign [[[driver_of $net] getInst] getLocation] x y
    set buffer [insert_ahead $loads $pad_master clock_pad_[incr delay_count] $x $y]
    lappend next_inputs [[$buffer findITerm Y] getNet]
  }
  set tap_inputs $next_inputs
  incr tap_delay
  set offsets [slice_offsets]
  puts "balance: slices against the registers [join [lmap offset $offsets {format %+.1f $offset}] " "] ps\
    with $tap_delay buffers ahead of every tap"
}
# one buffer at a time ahead of each early slice, taken out again where it
# left the slice further from the registers than before: ahead of a slice's
# pin the tree's buffer takes about 49 ps
set settled {}
for {set round 0} {$round < 4} {incr round} {
  set offsets [slice_offsets]
  puts "balance round $round: slices against the registers [join [lmap offset $offsets {format %+.1f $offset}] " "] ps"
  set inserted {}
  foreach offset $offsets iterm $slice_pins {
    if {-$offset > $pad_step / 2 && $iterm ni $settled} {
      set x [lindex [$iterm getAvgXY] 1]
      lappend inserted [list $iterm [insert_ahead [list $iterm] $pad_master clock_pad_[incr delay_count] $x $spine_y] \
        $offset]
    }
  }
  if {![llength $inserted]} {
    break
  }
  set after [slice_offsets]
  set undone 0
  foreach entry $inserted {
    lassign $entry iterm buffer offset
    set now [lindex $after [lsearch -exact $slice_pins $iterm]]
    if {abs($now) >= abs($offset)} {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      $iterm disconnect
      $iterm connect $input
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      lappend settled $iterm
      incr undone
    }
  }
  if {$undone == [llength $inserted]} {
    break
  }
}

# cfg_clk: its gate stands beside its tree, so its delay buffers drive no
# long wire
proc cfg_late {} {
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival cfg_clk slow] - [mean_clock_arrival core_clk slow]}]
}
lassign [$divider getLocation] x y
for {set count 0} {$count < round(-[cfg_late] / $step)} {incr count} {
  insert_ahead [list $divider_clock] $delay_master clock_delay_[incr delay_count] $x $y
}
puts [format "balance: cfg_clk registers %+.1f ps against core_clk's" [cfg_late]]

# scan chains follow the built tree: flip-flops on one leaf clock net follow
# each other, so that fewer hops see skew between branches and need hold
# delay; each chain's pieces at the top, one ahead of every slice and one
# after the last, are reordered and counted one by one
# At the top a chain also passes the AND gate with scan_en ahead of a lockup
# latch, so the shared script runs with that gate among the cells that it
# follows; the shared file stays as the slice's signed-off stage read it.
set ::env(SCAN_CHAINS) [expr {$::env(SCAN_CHAINS) * ([llength $slices] + 1)}]
set reorder_file [open [file dirname [info script]]/../scripts/scan_reorder.tcl]
set reorder [read $reorder_file]
close $reorder_file
if {[regsub -all {\^\(BUF\|INV\|HB\)} $reorder {^(BUF|INV|HB|AND2)} reorder] != 1} {
  error "scan_reorder.tcl: the pattern of followed cells was not found once"
}
eval $reorder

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

# The tree's buffers are held: setup repair swapped 14 of them to SLVT in a
# trial on top-5's placement and moved the registers' mean arrival 26 ps
# away from the slices' balance. The clock gates are kept from swaps by
# dont_use instead, because a held gate's enable, which is data, cannot be
# buffered (RSZ-3006 on u_ctl_bridge.issue at top-21's tree stage).
set held 0
foreach inst [$block getInsts] {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "clock tree cells held: $held"
set_dont_use ICG*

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
puts $output "clock spine: $node_count nodes, [llength $taps] taps, [llength $east_taps] east taps, $repeater_count repeaters,\
  $delay_count delay buffers"
puts $output [report_top_clock $::env(SLOW_LIBS)]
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
