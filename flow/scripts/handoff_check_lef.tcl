set design $::env(DESIGN)
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

foreach path [list $::env(LEF) $::env(LIBERTY)] {
  if {![file readable $path] || [file size $path] == 0} {
    puts "HANDOFF LEF FAIL for $design: missing or empty $path"
    exit 1
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
read_liberty $::env(LIBERTY)

set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  puts "HANDOFF LEF FAIL for $design: no macro $design in $::env(LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "%s: %s, %.3f by %.3f um, %d pins, %d obstructions" $design [$master getType] \
  [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] \
  [llength [$master getMTerms]] [llength [$master getObstructions]]]
if {![$master isBlock]} {
  fail "$design is [$master getType], not a block"
}
if {[llength [$master getObstructions]] == 0} {
  fail "$design has no obstructions"
}

# every pin drawn, supplies present, signal pins as in the timing model
set signals {}
set supplies [dict create]
foreach mterm [$master getMTerms] {
  if {[llength [$mterm getMPins]] == 0} {
    fail "pin [$mterm getName] has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies [$mterm getName] [$mterm getSigType]
  } else {
    lappend signals [$mterm getName]
  }
}
foreach type {POWER GROUND} {
  if {$type ni [dict values $supplies]} {
    fail "$design has no $type pin"
  }
}

# The timing model lists the supplies as plain inputs, without pg_pin.
set cell [lindex [get_lib_cells -quiet */$design] 0]
if {$cell eq ""} {
  puts "HANDOFF LEF FAIL for $design: no cell $design in $::env(LIBERTY)"
  exit 1
}
set bits 0
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin has_members] || [$pin is_pwr_gnd]} {
    continue
  }
  if {[dict exists $supplies [get_name $pin]]} {
    puts "note: supply [get_name $pin] is an input pin of the timing model"
  } else {
    incr bits
  }
}
set missing {}
foreach name $signals {
  if {[$cell find_liberty_port $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing] || $bits != [llength $signals]} {
  fail "[llength $signals] signal pins against $bits in the Liberty model, [llength $missing] not in it: [lrange $missing 0 9]"
}

if {$failures} {
  puts "HANDOFF LEF FAIL for $design: $failures failures"
  exit 1
}
puts "HANDOFF LEF PASS for $design"
