# chains
# Chain i runs from scan_in[i] through the top's own flip-flops of the chain,
# east along the band and back west, into the rtl's gate and lockup latch
# ahead of slice 0, and on through chain i of slices 0 to 7 to scan_out[i].
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

set slices {}
set flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "saida_slice"} {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slices $index $inst
  } elseif {[string match SDF* $master_name]} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
if {[llength $flops] < 2 * $chains} {
  error "scan: [llength $flops] flip-flops for $chains chains"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc distance {x1 y1 x2 y2} {
  return [ord::dbu_to_microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
}

# lockup latches and their gates
# The rtl feeds each slice's scan input from a latch, and the latch from an
# AND with scan_en, so the links between slices stay as synthesized. The
# gate ahead of slice 0 takes scan_in[i], which the end of the top's segment
# replaces. Each latch and its gate are put beside the slice's pin.
set entries {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set link [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach index [lsort -integer [dict keys $slices]] {
    set slice [dict get $slices $index]
    set slice_in [$slice findITerm "scan_in\[$chain\]"]
    set latch_out [driver [$slice_in getNet]]
    if {$latch_out eq "NULL" || ![string match DLL* [[[$latch_out getInst] getMaster] getName]]} {
      error "scan: no lockup latch drives [$slice getName]/scan_in\[$chain\]"
    }
    set latch [$latch_out getInst]
    set gate_out [driver [[$latch findITerm D] getNet]]
    if {$gate_out eq "NULL" || ![string match AND2* [[[$gate_out getInst] getMaster] getName]]} {
      error "scan: no AND gate ahead of [$latch getName]"
    }
    set gate [$gate_out getInst]
    set gate_in NULL
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq $link} {
        set gate_in $iterm
      }
    }
    if {$gate_in eq "NULL"} {
      error "scan: [$gate getName] ahead of [$slice getName] is not on chain $chain"
    }
    if {$index == 0} {
      dict set entries $chain $gate_in
    }

    lassign [$slice_in getAvgXY] found x y
    set height [[$latch getMaster] getHeight]
    $latch setLocation $x [expr {$y - 2 * $height}]
    $latch setPlacementStatus PLACED
    $gate setLocation $x [expr {$y - 3 * $height}]
    $gate setPlacementStatus PLACED

    set link [[$slice findITerm "scan_out\[$chain\]"] getNet]
  }
  if {[[$block findBTerm "scan_out\[$chain\]"] getNet] ne $link} {
    error "scan: scan_out\[$chain\] is not driven by chain $chain of the last slice"
  }
}

# cfg_clk's flip-flops lie behind the divider's clock gate, whatever other
# gates and buffers stand between
proc on_cfg_clk {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver [driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver [$driver getInst]
    if {[string match *u_clock_divider* [$driver getName]]} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      error "scan: no clock input on [$driver getName] ahead of [$inst getName]"
    }
    set net [$input getNet]
  }
  error "scan: no clock source found for [$inst getName]"
}

set cfg_flops {}
set core_flops {}
foreach flop $flops {
  if {[on_cfg_clk [lindex $flop 2]]} {
    lappend cfg_flops $flop
  } else {
    lappend core_flops $flop
  }
}
puts "scan: [llength $cfg_flops] flip-flops on cfg_clk, [llength $core_flops] on core_clk"

# first flip-flops
# Functional mode times scan_in[i] to the first scan input at 909 ps less the
# 410 ps port delay, so each chain starts at the core_clk flip-flop nearest
# its pin, and the long runs lie between flip-flops.
set firsts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest -1
  set best {}
  set position 0
  foreach flop $core_flops {
    lassign $flop x y
    set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest < 0 || $gap < $best} {
      set nearest $position
      set best $gap
    }
    incr position
  }
  dict set firsts $chain [lindex $core_flops $nearest]
  set core_flops [lreplace $core_flops $nearest $nearest]
}

# segments
# The rest is dealt out in order of x. A chain's core_clk flip-flops west of
# slice 0's scan pin and every other one further east go out along the band,
# the others come back, so the segment ends next to slice 0. cfg_clk's
# flip-flops sit at the east turn.
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [[dict get $entries $chain] getAvgXY] found entry_x entry_y
  set out {}
  set back {}
  set position 0
  foreach flop [lrange $core_flops $chain end] {
    if {$position % $chains == 0} {
      if {[lindex $flop 0] < $entry_x || ($position / $chains) % 2 == 0} {
        lappend out $flop
      } else {
        lappend back $flop
      }
    }
    incr position
  }
  set turn {}
  set position 0
  foreach flop [lrange $cfg_flops $chain end] {
    if {$position % $chains == 0} {
      lappend turn $flop
    }
    incr position
  }
  set segment [concat [list [dict get $firsts $chain]] $out $turn [lreverse $back]]

  # a synchronizer's first stage never ends the segment
  set end [lindex $segment end 2]
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [$end getName]]} {
      set segment [lreplace $segment end-1 end [lindex $segment end] [lindex $segment end-1]]
    }
  }

  # stitch
  # A core_clk flip-flop ahead of a cfg_clk one is a hold risk in shift,
  # because cfg_clk comes later through the divider's gate; hold repair
  # covers the few that the turn leaves.
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set hold_risks 0
  set last_on_cfg 1
  foreach flop $segment {
    set inst [lindex $flop 2]
    set on_cfg [expr {[lsearch -exact $turn $flop] >= 0}]
    if {$on_cfg && !$last_on_cfg} {
      incr hold_risks
    }
    set last_on_cfg $on_cfg
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }
  set entry [dict get $entries $chain]
  $entry disconnect
  $entry connect $previous

  set pin [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lassign [lindex $segment 0] first_x first_y
  lassign [lindex $segment end] last_x last_y
  set to_first [distance [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] $first_x $first_y]
  set to_slice [distance $last_x $last_y $entry_x $entry_y]
  puts [format "scan: chain %d has %d flip-flops of the top and 8 slices, the first %.1f um from scan_in\[%d\],\
    the last %.1f um from slice 0, %d core_clk to cfg_clk links" \
    $chain [llength $segment] $to_first $chain $to_slice $hold_risks]
}
