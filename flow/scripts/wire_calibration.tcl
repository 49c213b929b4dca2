# Extracted against estimated wire capacitance on a routed stage: the
# measurement behind the ECO's ECO_WIRE_RC_SCALE. It reads the stage folder
# CALIBRATE_FROM with its SPEF, takes one in SAMPLE_EVERY (15 by default) of
# the signal nets with 2 to 12 instance pins and no port, and writes to
# CALIBRATION_OUT each net's pin box half-perimeter (um), its extracted wire
# capacitance and its placement estimate with the platform's signal wire RC
# (fF), then the ratio of the two by length to the log, and the same for the
# nets that CALIBRATE_NETS names. A net whose wire capacitance cannot be
# read, or a length bin without a net, stops it.
source [file dirname [info script]]/open.tcl
source [file dirname [info script]]/corners.tcl

set design $::env(DESIGN)
set stage $::env(OUT)/$::env(CALIBRATE_FROM)
set every [expr {[info exists ::env(SAMPLE_EVERY)] ? $::env(SAMPLE_EVERY) : 15}]
read_db $stage/$design.odb
read_constraints $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [lindex $corners 0]
read_spef -corner $corner $stage/$design.spef

proc wire_cap {name} {
  utl::teeStringBegin
  report_net -corner $::corner -digits 4 $name
  set text [utl::teeStringEnd]
  if {![regexp {Wire capacitance: (-?[0-9.]+(?:e[-+]?[0-9]+)?)(?:-(-?[0-9.]+(?:e[-+]?[0-9]+)?))?} $text -> low high]} {
    error "wire_calibration: no wire capacitance for $name in:\n$text"
  }
  return [expr {$high eq "" ? $low : $high}]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc half_perimeter {net} {
  set box [$net getTermBBox]
  return [expr {double([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / $::dbu}]
}
set sample {}
set count 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [$db_net getITermCount]
  if {$pins < 2 || $pins > 12 || [$db_net getBTermCount] > 0} {
    continue
  }
  incr count
  if {$count % $every} {
    continue
  }
  set name [get_full_name $net]
  lappend sample [list $name [half_perimeter $db_net] [wire_cap $name]]
}
set named {}
if {[info exists ::env(CALIBRATE_NETS)]} {
  foreach name $::env(CALIBRATE_NETS) {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] != 1} {
      error "wire_calibration: no net $name"
    }
    lappend named [list $name [half_perimeter [sta::sta_to_db_net $net]] [wire_cap $name]]
  }
}
estimate_parasitics -placement
set output [open $::env(CALIBRATION_OUT) w]
puts $output "net\thpwl_um\textracted_fF\testimated_fF"
set rows {}
foreach entry $sample {
  lassign $entry name length extracted
  set estimated [wire_cap $name]
  puts $output "$name\t[format %.3f $length]\t$extracted\t$estimated"
  lappend rows [list $length $extracted $estimated]
}
close $output
foreach entry $named {
  lassign $entry name length extracted
  puts [format "wire calibration: net %s, %.1f um, extracted %.3f fF, estimated %.3f fF" \
    $name $length $extracted [wire_cap $name]]
}
puts "wire calibration: [llength $rows] nets of $count, one in $every, from $stage"

proc median {values} {
  set values [lsort -real $values]
  set n [llength $values]
  if {$n % 2} {
    return [lindex $values [expr {$n / 2}]]
  }
  return [expr {([lindex $values [expr {$n / 2 - 1}]] + [lindex $values [expr {$n / 2}]]) / 2.0}]
}
foreach {low high} {0 5 5 10 10 20 20 40 40 80 80 1e9} {
  set ratios {}
  set sum_extracted 0.0
  set sum_estimated 0.0
  foreach row $rows {
    lassign $row length extracted estimated
    if {$length >= $low && $length < $high && $estimated > 0} {
      lappend ratios [expr {$extracted / $estimated}]
      set sum_extracted [expr {$sum_extracted + $extracted}]
      set sum_estimated [expr {$sum_estimated + $estimated}]
    }
  }
  if {![llength $ratios]} {
    error "wire_calibration: no sampled net from $low to $high um"
  }
  puts [format "wire calibration: %s to %s um: %d nets, extracted over estimated median %.2f, sum %.2f" \
    $low [expr {$high >= 1e9 ? "any" : $high}] [llength $ratios] [median $ratios] [expr {$sum_extracted / $sum_estimated}]]
}
