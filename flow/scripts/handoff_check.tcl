set design $::env(DESIGN)
set corners $::env(CORNERS)
set model_libs [expr {[info exists ::env(MODEL_LIBS)] ? $::env(MODEL_LIBS) : ""}]
set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# inputs
set inputs [concat $::env(NETLIST) $::env(SPEFS) $model_libs]
foreach corner $corners {
  set inputs [concat $inputs $::env(LIBS_$corner)]
}
foreach path $inputs {
  if {![file readable $path] || [file size $path] == 0} {
    fail "missing or empty $path"
  }
}
if {$failures} {
  puts "HANDOFF CHECK FAIL for $design: inputs missing"
  exit 1
}

define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}

# timing model
# The probe instantiates the model before the netlist is read, so that its
# cell resolves to the Liberty cell and not to the netlist's module.
if {$model_libs ne ""} {
  foreach corner $corners lib $model_libs {
    read_liberty -corner $corner $lib
  }
  foreach cell [get_lib_cells */$design] {
    set roles {}
    foreach arcs [$cell timing_arc_sets] {
      dict incr roles [$arcs role]
    }
    foreach role {setup hold {Reg Clk to Q}} {
      if {![dict exists $roles $role]} {
        fail "[get_full_name $cell] has no $role arc"
      }
    }
  }

  set clock $::env(MODEL_CLOCK)
  set output $::env(MODEL_OUTPUT)
  set probe $::env(OUT)/${design}_probe.v
  set file [open $probe w]
  puts $file "module ${design}_probe ($clock, $output);"
  puts $file "  input $clock;"
  puts $file "  output $output;"
  puts $file "  $design block (.$clock\($clock\), .$output\($output\));"
  puts $file "endmodule"
  close $file
  read_verilog $probe
  link_design ${design}_probe
  if {[get_lib_cells -quiet -of_objects [get_cells block]] eq ""} {
    fail "the probe's $design instance is not the Liberty model"
  }
  create_clock -name $clock -period 1000 [get_ports $clock]
  set_output_delay 0 -clock $clock [get_ports $output]

  # With an ideal clock the timer subtracts the model's insertion delay from
  # its clock to output, and takes that insertion from the first library read
  # at every corner. The clock is therefore propagated here.
  set_propagated_clock [all_clocks]

  # Each corner's view is written in a session of its own. A view written
  # with slower corners loaded keeps their clock to output, so the corners
  # must come out strictly faster in the order given.
  set previous ""
  foreach corner $corners {
    set path [find_timing_paths -to [get_ports $output] -path_delay max -corner $corner]
    if {$path eq ""} {
      fail "no path from $clock to $output in the $corner model"
      continue
    }
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    puts [format "model clock to %s at %s: %.1f ps" $output $corner $arrival]
    if {$previous ne "" && $arrival >= $previous} {
      fail [format "model clock to %s at %s is not faster than at the corner before it" $output $corner]
    }
    set previous $arrival
  }
}

# netlist
read_verilog $::env(NETLIST)
link_design $design
set ports {}
foreach port [get_ports *] {
  lappend ports [get_full_name $port]
}
puts "$design netlist: [llength $ports] ports, [llength [get_cells -hierarchical *]] instances"
foreach block $::env(BLOCKS) {
  lassign [split $block :] name count
  set found [llength [get_cells -quiet -filter "ref_name == $name" *]]
  if {$found != $count} {
    fail "$found instances of $name in the $design netlist, expected $count"
  }
}

# pins of the model against the netlist's ports
if {$model_libs ne ""} {
  foreach cell [get_lib_cells */$design] {
    set missing {}
    foreach port $ports {
      if {[$cell find_liberty_port $port] eq "NULL"} {
        lappend missing $port
      }
    }
    if {[llength $missing]} {
      fail "[get_full_name $cell] lacks [llength $missing] ports of the netlist: [lrange $missing 0 9]"
    }
    set extra {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {![$pin has_members] && [get_name $pin] ni $ports} {
        lappend extra [get_name $pin]
      }
    }
    if {[llength $extra]} {
      puts "note: [get_full_name $cell] has pins that the netlist lacks: [lrange $extra 0 9]"
    }
  }
}

# parasitics of every corner
# A driver without loads (the slice's unused test_mode input) has no wire to
# annotate and is only listed.
foreach corner $corners spef $::env(SPEFS) {
  read_spef -name $corner -corner $corner $spef
}
foreach corner $corners {
  set annotation $::env(OUT)/${design}_annotation_$corner.rpt
  report_parasitic_annotation -name $corner -report_unannotated > $annotation
  set file [open $annotation]
  set report [read $file]
  close $file
  if {![regexp -line {^Found \d+ unannotated drivers} $report]} {
    fail "no annotation report for $design at $corner"
  }
  set unannotated {}
  set idle {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
      continue
    }
    set name [string trim $line]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {$pin ne "" ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    set loads [expr {$net ne "" ? [get_pins -quiet -of_objects $net -filter "direction == input"] : ""}]
    if {$section eq "unannotated" && $loads eq ""} {
      lappend idle $name
    } else {
      lappend unannotated "$section $name"
    }
  }
  if {[llength $idle]} {
    puts "note: [llength $idle] drivers of $design without loads at $corner: [lrange $idle 0 12]"
  }
  if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers of $design not annotated at $corner: [lrange $unannotated 0 9]"
  }
}

if {$failures} {
  puts "HANDOFF CHECK FAIL for $design: $failures failures"
  exit 1
}
puts "HANDOFF CHECK PASS for $design"
