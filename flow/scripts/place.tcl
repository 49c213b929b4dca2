source [file dirname [info script]]/open.tcl

set design $::env(DESIGN)
set reports $::env(OUT)/reports
file mkdir $reports
read_db $::env(OUT)/place/${design}_gpl.odb
read_constraints $::env(SDC)
check_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_dont_use $::env(DONT_USE)

# electrical repair; scan_en and test_mode switch in the shift mode, so their
# nets are repaired too
# High-fanout nets are split here, ahead of the tree. One net of fanout 60,
# 27 um across, read up to 366 ps of slew after routing (slice-8) where the
# placement estimate had passed it, most of it from the wire's resistance.
estimate_parasitics -placement
if {$::env(MAX_FANOUT) ne ""} {
  set_max_fanout $::env(MAX_FANOUT) [current_design]
}
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# setup repair in the functional mode, then legal placement
report_wns
report_tns
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# checks
write_db $::env(OUT)/place/$design.odb.tmp
check_macros
check_supplies

# reports
set timing $reports/place_timing.rpt
report_tns > $timing
report_wns >> $timing
report_worst_slack -max >> $timing
report_worst_slack -min >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing

# modify loop: bank read data through the update back to the bank's write port
set banks [get_cells -filter "ref_name == fakeregfile_64x64" $::env(MODIFY_LOOP)]
report_checks -path_delay max -through [get_pins -of_objects $banks -filter "name =~ rdata_out*"] \
  -to [get_pins -of_objects $banks -filter "name =~ wdata_in*"] \
  -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/place_modify_loop.rpt

# utilization and threshold voltage flavours
set area $reports/place_area.rpt
report_power > $area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy] / $dbu / $dbu}]
set areas {logic 0.0 tap 0.0 macro 0.0}
set counts {logic 0 tap 0 macro 0}
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } else {
    set kind logic
    regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
    dict incr flavours $flavour
  }
  dict incr counts $kind
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set output [open $area a]
puts $output [format "core %.1f um2, cells %.1f um2, taps %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area [dict get $areas logic] [dict get $areas tap] [dict get $areas macro] \
  [expr {100.0 * ([dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]) / $core_area}]]
puts $output "instances: [dict get $counts logic] cells, [dict get $counts tap] taps, [dict get $counts macro] macros"
dict for {flavour count} $flavours {
  puts $output [format "flavour %s: %d cells, %.1f%%" $flavour $count [expr {100.0 * $count / [dict get $counts logic]}]]
}
close $output
foreach file [list $timing $area] {
  set input [open $file]
  puts [read $input]
  close $input
}

file rename -force $::env(OUT)/place/$design.odb.tmp $::env(OUT)/place/$design.odb
