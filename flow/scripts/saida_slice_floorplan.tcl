source [file dirname [info script]]/open.tcl

set design $::env(DESIGN)
read_verilog $::env(NETLIST)
link_design $design
set block [ord::get_db_block]
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

read_constraints $::env(SDC)
check_constraints

# scan flip-flops in place of the plain ones, before the area is counted
source [file dirname [info script]]/scan_swap.tcl

# split the synthesis tie cells, one for each load
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# register files by name
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}
set banks [macros_matching $::env(BANK_MACROS)]
set fifo_low [macros_matching $::env(FIFO_LOW_MACRO)]
set fifo_high [macros_matching $::env(FIFO_HIGH_MACRO)]
if {[llength $banks] != 8 || [llength $fifo_low] != 1 || [llength $fifo_high] != 1} {
  error "expected 8 bank and 2 FIFO macros, found [llength $banks], [llength $fifo_low] and [llength $fifo_high]"
}
set macro_master [[lindex $banks 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]

# cell area from the netlist, macros at their outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
# the core height is set so that eight slices fit the top's slice pitch; the
# four banks of a column spread over it on the M4 track grid (0.048 um)
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_L]
set site [$tap_master getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set track_m4 0.048
set margin $::env(CORE_MARGIN)
set core_height [expr {round($::env(CORE_HEIGHT) / $row_height) * $row_height}]
set column_base [expr {ceil($margin / $track_m4 - 1e-6) * $track_m4}]
set column_top [expr {$margin + $core_height - $macro_height}]
set bank_pitch [expr {floor(($column_top - $column_base) / 3.0 / $track_m4 + 1e-6) * $track_m4}]
if {$bank_pitch < $macro_height} {
  error "a core of $core_height um cannot hold four banks of $macro_height um"
}

# taps: an end cap at each end of about two segments a row, and a tap every
# 50 um of row
set tap_area [expr {[microns [$tap_master getWidth]] * $row_height}]
set utilization $::env(UTILIZATION)
set core_width [expr {($cell_area + $macro_area) / $utilization / $core_height}]
set rows [expr {round($core_height / $row_height)}]
set taps [expr {$rows * (4 + $core_width / (2.0 * $::env(TAP_DISTANCE)))}]
set core_width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization / $core_height}]

# the die width is a multiple of the site, the M5 and the M7 pitch (1.728 um),
# so every slice copy lands on the same tracks of the top
set die_step 1.728
set die_width [expr {ceil(($core_width + 2 * $margin) / $die_step) * $die_step}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
puts [format "outline: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" \
  $die_width $die_height [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $cell_area $macro_area]

# macros
# banks 0 to 3 stand on the west edge and 4 to 7 on the east edge, north to
# south; pins always face the core's middle
proc place_fixed {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus LOCKED
}
for {set index 0} {$index < 8} {incr index} {
  set y [expr {$column_base + (3 - $index % 4) * $bank_pitch}]
  if {$index < 4} {
    place_fixed [lindex $banks $index] $core_left $y MY
  } else {
    place_fixed [lindex $banks $index] [expr {$core_right - $macro_width}] $y R0
  }
}

# the FIFO macros stand back to back at the south centre, low half west
set middle [expr {round(($core_left + $core_right) / 2.0 / $site_width) * $site_width}]
place_fixed $fifo_low [expr {$middle - $macro_width}] $column_base R0
place_fixed $fifo_high $middle $column_base MY

# end caps and taps; rows too short to hold a tap are removed
set halo $::env(MACRO_HALO)
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# power grid
source [file dirname [info script]]/${design}_pdn.tcl

# pins
# lanes on the north edge above their logic; the band's signals on the
# south edge, records on each side of the FIFO macros
set span_left [expr {$core_left + $macro_width + $halo}]
set span_right [expr {$core_right - $macro_width - $halo}]
set lane_width [expr {($span_right - $span_left) / 4.0}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [list "smp_valid\[$lane\]"]
  for {set bit 0} {$bit < 9} {incr bit} {
    lappend names "smp_queue\[[expr {9 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 20} {incr bit} {
    lappend names "smp_depth\[[expr {20 * $lane + $bit}]\]"
  }
  set from [expr {$span_left + $lane * $lane_width + 1.0}]
  set to [expr {$span_left + ($lane + 1) * $lane_width - 1.0}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $from $to] -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set fifo_left [expr {$middle - $macro_width - $halo}]
set fifo_right [expr {$middle + $macro_width + $halo}]
set west_pins [concat [bus scan_in 8] scan_en test_mode core_rst_n \
  ctl_accept ctl_clear_all ctl_valid ctl_sel [bus ctl_op 2] [bus ctl_addr 9] [bus ctl_data 40] \
  [bus ts_value 48] [bus rec_data 64]]
set east_pins [concat [lrange [bus rec_data 128] 64 end] rec_valid rec_ready [bus rec_horizon 48] \
  sts_ready sts_done [bus sts_rdata 32] [bus scan_out 8]]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $span_left $fifo_left] -pin_names $west_pins
set_io_pin_constraint -group -order -pin_names $west_pins
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $fifo_right $span_right] -pin_names $east_pins
set_io_pin_constraint -group -order -pin_names $east_pins

# The clock enters on the south edge at the FIFO macros' seam, facing the
# top's clock spine in the band. Its M5 feed runs up over the macros, which
# block only M1 to M4.
place_pin -pin_name core_clk -layer M5 -location [list [expr {$middle + 0.012}] 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# checks
write_db $::env(OUT)/floorplan/$design.odb.tmp
check_macros
check_supplies floorplan
report_design_area
file rename -force $::env(OUT)/floorplan/$design.odb.tmp $::env(OUT)/floorplan/$design.odb
