source [file dirname [info script]]/../scripts/open.tcl

set design $::env(DESIGN)
read_verilog $::env(NETLIST)
link_design $design
read_constraints $::env(SDC)
check_constraints

# scan flip-flops in place of the plain ones
source [file dirname [info script]]/../scripts/scan_swap.tcl
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

# outline
# The die is 21 by 3 bump pitches of 50 um. The extra 48 nm puts the die
# edges, where the M7 to M9 straps end, on the 24 and 32 nm grids of M4 to M7.
set die_width 1050.048
set die_height 150.048
set row_height 0.27

set slice_master [[ord::get_db] findMaster saida_slice]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Above the slices lie a halo of two rows, a north strip of four rows for the
# lane port buffers, and a gap of at least 1 um for the routes from the pins.
set core_left 1.728
set core_bottom 1.08
set slice_rows [expr {int(ceil($slice_height / $row_height - 1e-6))}]
set strip_rows 6
set core_rows [expr {int(floor(($die_height - 1.0 - $core_bottom) / $row_height))}]
set core_top [expr {$core_bottom + $core_rows * $row_height}]
set slice_y [expr {$core_top - ($strip_rows + $slice_rows) * $row_height}]

# band
# About 349 wires cross the band at its worst cut. At most 40% of the M4 and
# M6 tracks go to them, and M6 loses 13% to the band's straps, so the band
# needs 349 / (0.4 * (20.8 + 0.87 * 15.6)) = 25.4 um, 94 rows.
set band_rows_min 94
set slice_halo 1.08
set band_rows [expr {int(round(($slice_y - $slice_halo - $core_bottom) / $row_height))}]
if {$band_rows < $band_rows_min} {
  error "the band has $band_rows rows below the slices, at least $band_rows_min are needed"
}

# slice pitch
# The M7 straps repeat every 6.912 um, a multiple of every vertical track pitch
# and of the site. The slice pitch is a multiple of it and the slice origins
# lie on it, so each slice meets the same straps at the same offsets. The
# pitch is the widest that keeps the channel within 10 um and leaves the east
# region at least 25 um for the export, AXI4-Lite, the bridge and the divider.
set strap_pitch 6.912
set east_min 25.0
set slice_x0 $strap_pitch
set core_right [expr {$die_width - $core_left}]
set slice_pitch [expr {floor(($slice_width + 10.0) / $strap_pitch) * $strap_pitch}]
while {$slice_x0 + 7 * $slice_pitch + $slice_width > $core_right - $east_min} {
  set slice_pitch [expr {$slice_pitch - $strap_pitch}]
}
if {$slice_pitch < $slice_width} {
  set widest [expr {floor(($core_right - $east_min - $slice_x0) / 8 / $strap_pitch) * $strap_pitch}]
  error [format "eight slices of %.3f um do not fit beside a %.1f um east region, %.3f um at most" \
    $slice_width $east_min $widest]
}
set channel [expr {$slice_pitch - $slice_width}]

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$core_left $core_bottom $core_right $core_top" -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

source [file dirname [info script]]/slices.tcl

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 0.54

source [file dirname [info script]]/pins.tcl
source [file dirname [info script]]/pdn.tcl

puts [format "die %.3f x %.3f um, core rows %d, band rows %d, north strip rows %d" \
  $die_width $die_height $core_rows $band_rows $strip_rows]
puts [format "slice %.3f x %.3f um at pitch %.3f um, channel %.3f um, row y %.3f um, east region from x %.3f um" \
  $slice_width $slice_height $slice_pitch $channel $slice_y [expr {$slice_x0 + 7 * $slice_pitch + $slice_width}]]

# checks
file mkdir $::env(OUT)/floorplan
write_db $::env(OUT)/floorplan/$design.odb.tmp
check_macros
check_supplies floorplan
file rename -force $::env(OUT)/floorplan/$design.odb.tmp $::env(OUT)/floorplan/$design.odb
