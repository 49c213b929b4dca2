# times the top with every slice flat, from each level's final netlist and
# parasitics at one corner; run in sta with TOP, SLICE, TOP_NETLIST,
# SLICE_NETLIST, TOP_SPEF, SLICE_SPEF, LIBS, SDC and CORNER set. PLACED=1
# is a trial on placed netlists: clocks stay ideal, since no tree is built
# yet, and the parasitics may be left out.
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

set corner $::env(CORNER)
set placed [expr {[info exists ::env(PLACED)] && $::env(PLACED)}]
set parasitics [expr {!$placed || ([info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne "")}]
set inputs [concat $::env(LIBS) $::env(SDC) $::env(TOP_NETLIST) $::env(SLICE_NETLIST)]
if {$parasitics} {
  lappend inputs $::env(TOP_SPEF) $::env(SLICE_SPEF)
}
foreach path $inputs {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
if {$failures} {
  puts "FLAT TIMING FAIL at $corner: inputs missing"
  exit 1
}

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set slices [get_cells -filter "ref_name == $::env(SLICE)" *]
puts "[llength $slices] instances of $::env(SLICE)"
if {[llength $slices] != 8} {
  fail "expected 8 instances of $::env(SLICE)"
}

# each SPEF is read with its own hierarchy divider, which need not be the
# netlist's
proc read_parasitics {spef args} {
  set divider /
  set file [open $spef]
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef {*}$args $spef
  sta::set_path_divider /
}
if {$parasitics} {
  read_parasitics $::env(TOP_SPEF)
  foreach slice $slices {
    read_parasitics $::env(SLICE_SPEF) -path [get_full_name $slice]
  }
  report_parasitic_annotation
}

# clock gates
# every ICG's ENA and SE are left unknown before the SDC is read. Where a mode
# holds either pin at 1 (SE by scan_en or test_mode in shift mode), OpenSTA
# drops the gate's rising CLK to GCLK arc although the gate then passes every
# pulse, so the clocks behind it lose their latency or never rise. The SDC's
# mean clock arrivals then see the whole tree. Warning 1521, which each such
# pin repeats at every update, is suppressed.
set gate_enables {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] in {ENA SE}} {
      lappend gate_enables $pin
    }
  }
}
suppress_msg 1521
if {[llength $gate_enables]} {
  set_logic_dc $gate_enables
}
puts "note: ENA and SE of [expr {[llength $gate_enables] / 2}] clock gates left unknown"

# clocks propagated through the built trees of both levels
set ::clock_tree_built [expr {!$placed}]
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
if {!$placed} {
  set_propagated_clock [all_clocks]
}

report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1
report_tns -digits 1

# unconstrained endpoints
# a held port still drives the enables left unknown above, so they start no
# path and may stay unconstrained. Any other such endpoint fails.
set enable_names [dict create]
foreach pin $gate_enables {
  dict set enable_names [get_full_name $pin] 1
}
set untimed {}
foreach warning [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $warning 1 end] {
    if {![dict exists $enable_names $name]} {
      lappend untimed $name
    }
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] unconstrained endpoints at $corner, such as [lindex $untimed 0]"
}

if {[info exists ::env(HOLD_PINS_OUT)] && $::env(HOLD_PINS_OUT) ne ""} {
  source [file dirname [info script]]/flat_hold_pins.tcl
}

foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e20 || $slack < -1e20} {
    fail "$name at $corner: no constrained path"
    continue
  }
  set slack_ps [expr {$slack * 1e12}]
  puts [format "%s WNS at %s: %.1f ps" $name $corner [expr {min($slack_ps, 0.0)}]]
  puts [format "%s worst slack at %s: %.1f ps" $name $corner $slack_ps]
  if {$slack_ps < 0} {
    fail [format "%s slack %.1f ps at %s" $name $slack_ps $corner]
  }
}

if {$placed} {
  puts "note: placed netlists with ideal clocks[expr {$parasitics ? "" : " and no parasitics"}]"
}
if {$failures} {
  puts "FLAT TIMING FAIL at $corner: $failures failures"
  exit 1
}
puts "FLAT TIMING PASS at $corner"
