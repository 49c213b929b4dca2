# chains reordered by clock branch once the tree stands: each chain keeps
# its flip-flops, and those on one leaf clock net follow each other in the
# order in which the chain first reaches that net, so that only the hops
# between branches see clock skew and need hold delay
set block [ord::get_db_block]

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the cells that a chain is followed through: buffers and inverters that
# repair put on the way (the top adds the AND gate ahead of a lockup latch)
proc followed {master} {
  regexp {^(BUF|INV|HB)} $master
}

# a gate's output carries the chain on: in a slice it drives the scan
# output, at the top a lockup latch ahead of the next slice; buffers and
# inverters that repair put on the way are followed
proc leads_on {output {depth 0}} {
  set net [$output getNet]
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* $master]} {
      return 1
    }
    set next [$inst findITerm Y]
    if {$depth < 4 && [followed $master] && $next ne "NULL" && [$next getNet] ne "NULL" &&
        [leads_on $next [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}

# a gate's output that carries the chain on and nothing else: every load
# leads on to the scan output or a lockup latch
proc scan_only {output {depth 0}} {
  set net [$output getNet]
  foreach port [$net getBTerms] {
    if {![string match scan_out* [$port getName]]} {
      return 0
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* $master]} {
      continue
    }
    set next [$inst findITerm Y]
    if {$depth < 4 && [followed $master] && $next ne "NULL" && [$next getNet] ne "NULL" &&
        [scan_only $next [expr {$depth + 1}]]} {
      continue
    }
    return 0
  }
  return 1
}

# The pins past a shared buffer that carry the chain on. Where repair put a
# buffer on the last flip-flop's output that drives functional loads as well
# as the way on to the scan output or a lockup latch, the buffer stays on
# that flip-flop with its functional loads, and only the pins past it that
# lead on move to the new last flip-flop: moved whole, the buffer took the
# functional loads with it (top-11: equiv found 834 registers whose next
# state differed). The way is followed through buffers alone, so the pins
# keep their polarity; a shared inverter or gate stops the stage.
proc shared_scan_pins {net {depth 0}} {
  set pins {}
  set ports {}
  foreach port [$net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend ports $port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [string match DLL* $master]} {
      lappend pins $iterm
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ![leads_on $output]} {
      continue
    }
    if {[scan_only $output]} {
      lappend pins $iterm
    } elseif {$depth < 4 && [regexp {^(BUF|HB)} $master]} {
      lassign [shared_scan_pins [$output getNet] [expr {$depth + 1}]] more more_ports
      lappend pins {*}$more
      lappend ports {*}$more_ports
    } else {
      error "scan: [$inst getName] ($master) drives functional loads and the way on to the scan output"
    }
  }
  return [list $pins $ports]
}

proc scan_output_net {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    [$inst findITerm QN] connect $net
  }
  return $net
}

# the net that feeds a scan input, back through the buffers that repair
# put on the way: a flip-flop behind a fanout buffer continues its chain
proc scan_source_net {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# flip-flops by the net that feeds their scan input
set flops {}
set by_scan_net {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    dict set by_scan_net [[scan_source_net [[$inst findITerm SI] getNet]] getName] $inst
  }
}

# every chain from its head, found before any is changed
set chains {}
foreach head $flops {
  set driver [driver_iterm [scan_source_net [[$head findITerm SI] getNet]]]
  if {$driver ne "NULL" && [string match SDF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set chain [list $head]
  set inst $head
  while {[[$inst findITerm QN] getNet] ne "NULL" &&
         [dict exists $by_scan_net [[[$inst findITerm QN] getNet] getName]]} {
    set inst [dict get $by_scan_net [[[$inst findITerm QN] getNet] getName]]
    lappend chain $inst
  }
  lappend chains $chain
}

proc branch_changes {order} {
  set changes 0
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

set reordered 0
set split_tails 0
set continued 0
set changes_before 0
set changes_after 0
foreach chain $chains {
  # the scan input's net and the pins that lead to the scan output
  set head_net [[[lindex $chain 0] findITerm SI] getNet]
  set tail_net [[[lindex $chain end] findITerm QN] getNet]
  set tail_pins {}
  set shared_pins {}
  set shared_ports {}
  foreach iterm [$tail_net getITerms] {
    set output [[$iterm getInst] findITerm Y]
    if {[$iterm isOutputSignal] || $output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    if {![leads_on $output]} {
      continue
    }
    if {[scan_only $output]} {
      lappend tail_pins $iterm
    } elseif {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [shared_scan_pins [$output getNet]] more more_ports
      lappend shared_pins {*}$more
      lappend shared_ports {*}$more_ports
    } else {
      error "scan: [[$iterm getInst] getName] drives functional loads and the way on to the scan output"
    }
  }
  set tail_ports {}
  foreach port [$tail_net getBTerms] {
    if {[string match scan_out* [$port getName]]} {
      lappend tail_ports $port
    }
  }

  # new order by leaf clock net
  set groups {}
  foreach inst $chain {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set order [concat {*}[dict values $groups]]
  set end [lindex $order end]
  foreach pattern $::env(SCAN_NOT_LAST) {
    if {[string match $pattern [$end getName]]} {
      set order [lreplace $order end-1 end $end [lindex $order end-1]]
    }
  }

  incr changes_before [branch_changes $chain]
  incr changes_after [branch_changes $order]

  # stitch in the new order and move the scan output to the new last one
  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_output_net $inst]
  }
  foreach iterm $tail_pins {
    $iterm disconnect
    $iterm connect $previous
  }
  foreach port $tail_ports {
    $port disconnect
    $port connect $previous
  }
  if {$previous ne $tail_net} {
    foreach iterm $shared_pins {
      $iterm disconnect
      $iterm connect $previous
    }
    foreach port $shared_ports {
      $port disconnect
      $port connect $previous
    }
    incr split_tails [expr {[llength $shared_pins] + [llength $shared_ports] > 0}]
  }
  incr reordered [llength $chain]
  if {[llength $tail_pins] || [llength $tail_ports] || [llength $shared_pins] || [llength $shared_ports]} {
    incr continued
  }
}
if {$continued != $::env(SCAN_CHAINS)} {
  error "scan: $continued chains lead on to a scan output or a lockup latch, not $::env(SCAN_CHAINS)"
}

# scan nets left without a load, and the buffers that fed a chain's
# flip-flops before the new order
foreach net [$block getNets] {
  if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    [lindex [$net getITerms] 0] disconnect
    odb::dbNet_destroy $net
  }
}
set unloaded 0
for {set changed 1} {$changed} {} {
  set changed 0
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set net [$output getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 1 &&
        ![llength [$net getBTerms]]} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unloaded
      set changed 1
    }
  }
}
puts "scan: $unloaded buffers left without a load removed"
puts "scan: $split_tails chain ends behind a buffer with functional loads, only the pins past it moved"
puts "scan: $reordered flip-flops in [llength $chains] chains reordered, hops between leaf clock nets from $changes_before to $changes_after"
