# traces every scan chain of a gate-level netlist through its hierarchy and
# writes the shift testbench for it
# usage: tclsh scripts/scan_shift.tcl OUT_DIR TOP CELL_MODELS NETLIST... [-- MODEL...]
set out [lindex $argv 0]
set top [lindex $argv 1]
set cell_models [lindex $argv 2]
set netlists [lrange $argv 3 end]
set models {}
if {[set split [lsearch -exact $netlists --]] >= 0} {
  set models [lrange $netlists [expr {$split + 1}] end]
  set netlists [lrange $netlists 0 [expr {$split - 1}]]
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# net aliases from assign statements
proc root {module net} {
  global alias
  while {[info exists alias($module|$net)]} {
    set net $alias($module|$net)
  }
  return $net
}

proc iota {count} {
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result $index
  }
  return $result
}

proc net_name {token} {
  set token [string trim $token]
  if {[string index $token 0] eq "\\"} {
    return [string range $token 1 end]
  }
  return $token
}

# the bits of a connection, most significant first
proc bits {module expression} {
  global ranges
  set expression [string trim $expression]
  if {$expression eq ""} {
    return {}
  }
  if {[string index $expression 0] eq "\{"} {
    set result {}
    foreach part [split [string range $expression 1 end-1] ,] {
      lappend result {*}[bits $module $part]
    }
    return $result
  }
  if {[regexp {^(\d+)'[bhd]} $expression]} {
    return [list "'constant"]
  }
  set name [net_name $expression]
  if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $name -> base msb lsb]} {
    set result {}
    set step [expr {$msb >= $lsb ? -1 : 1}]
    for {set bit $msb} {$bit != $lsb + $step} {incr bit $step} {
      lappend result "$base\[$bit\]"
    }
    return $result
  }
  if {[string index $expression 0] ne "\\" && [dict exists $ranges $module $name]} {
    return [bits $module "$name\[[join [dict get $ranges $module $name] :]\]"]
  }
  return [list $name]
}

# netlists
set ranges [dict create]
set ports [dict create]
set instances [dict create]
foreach path $netlists {
  set text [read_text $path]
  regsub -all {/\*.*?\*/} $text {} text
  regsub -all {//[^\n]*} $text {} text
  foreach body [regexp -all -inline {module\s.*?endmodule} $text] {
    regexp {module\s+([^\s(;]+)} $body -> module
    dict set ports $module {}
    dict set instances $module {}
    set statements [split [regsub {^module[^;]*;} $body {}] \;]
    foreach statement $statements {
      set statement [string trim $statement]
      if {[regexp {^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)$} $statement -> kind msb lsb names]} {
        foreach name [split $names ,] {
          set name [net_name $name]
          if {$msb ne ""} {
            dict set ranges $module $name [list $msb $lsb]
          }
          if {$kind ne "wire"} {
            dict set ports $module $name $kind
          }
        }
      } elseif {[regexp {^assign\s+(.+?)\s*=\s*(.+)$} $statement -> left right]} {
        foreach target [bits $module $left] source [bits $module $right] {
          if {$source in {"" "'constant"} || $target eq ""} {
            continue
          }
          set source [root $module $source]
          set target [root $module $target]
          if {$source ne $target} {
            set alias($module|$source) $target
          }
        }
      } elseif {[regexp {^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$} $statement -> type name connections]} {
        set pins [dict create]
        foreach {-> pin expression} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} $connections] {
          dict set pins $pin [bits $module $expression]
        }
        dict set instances $module [net_name $name] [list $type $pins]
      }
    }
  }
}
if {![dict exists $instances $top]} {
  puts "SCAN SHIFT FAIL: no module $top in $netlists"
  exit 1
}

# loads of every net, after aliases
dict for {module members} $instances {
  dict for {name entry} $members {
    lassign $entry type pins
    dict for {pin nets} $pins {
      foreach net $nets position [iota [llength $nets]] {
        lappend sinks($module|[root $module $net]) [list $name $pin $position]
      }
    }
  }
}

# a port bit by the position of its bit in a connection
proc port_bit {module port position} {
  global ranges
  if {![dict exists $ranges $module $port]} {
    return $port
  }
  lassign [dict get $ranges $module $port] msb lsb
  set bit [expr {$msb >= $lsb ? $msb - $position : $msb + $position}]
  return "$port\[$bit\]"
}

proc pin_net {module inst pin} {
  global instances
  set pins [lindex [dict get $instances $module $inst] 1]
  if {![dict exists $pins $pin]} {
    return ""
  }
  return [root $module [lindex [dict get $pins $pin] 0]]
}

# nets that the held inputs drive through buffers
proc held_nets {module} {
  global instances sinks held_cache
  if {[info exists held_cache($module)]} {
    return $held_cache($module)
  }
  set found [dict create]
  set queue [lmap port [setting SCAN_HELD "scan_en test_mode"] {root $module $port}]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $found $net]} {
      continue
    }
    dict set found $net 1
    if {![info exists sinks($module|$net)]} {
      continue
    }
    foreach sink $sinks($module|$net) {
      lassign $sink inst pin
      if {[regexp {^(BUF|HB)} [lindex [dict get $instances $module $inst] 0]] && $pin eq "A"} {
        lappend queue [pin_net $module $inst Y]
      }
    }
  }
  set held_cache($module) $found
  return $found
}

# scan elements reached from a net through buffers, inverters and the AND
# gates that a held input opens
proc reach {module net} {
  global instances sinks ports
  set found {}
  set queue [list [list [root $module $net] 0 0]]
  while {[llength $queue]} {
    set queue [lassign $queue head]
    lassign $head net inversions depth
    if {$depth > 16} {
      continue
    }
    if {[regexp {^scan_out\[\d+\]$} $net] && [dict exists $ports $module scan_out]} {
      lappend found [list port $net $inversions]
    }
    if {![info exists sinks($module|$net)]} {
      continue
    }
    foreach sink $sinks($module|$net) {
      lassign $sink inst pin position
      set type [lindex [dict get $instances $module $inst] 0]
      if {[string match SDF* $type] && $pin eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {[regexp {^D[HL]L} $type] && $pin eq "D"} {
        lappend found [list latch $inst $inversions]
      } elseif {[regexp {^(BUF|HB)} $type] && $pin eq "A"} {
        lappend queue [list [pin_net $module $inst Y] $inversions [expr {$depth + 1}]]
      } elseif {[string match INV* $type] && $pin eq "A"} {
        lappend queue [list [pin_net $module $inst Y] [expr {$inversions + 1}] [expr {$depth + 1}]]
      } elseif {[string match AND2* $type] && $pin in {A B}} {
        set other [pin_net $module $inst [expr {$pin eq "A" ? "B" : "A"}]]
        if {[dict exists [held_nets $module] $other]} {
          lappend queue [list [pin_net $module $inst Y] $inversions [expr {$depth + 1}]]
        }
      } elseif {[dict exists $instances $type] && $pin eq "scan_in"} {
        lappend found [list block $inst $inversions $position]
      }
    }
  }
  return $found
}

# walks from an input port bit to the scan output it reaches:
# returns flip-flops, inversions and the output port bit
proc walk {module start} {
  global instances walked
  if {[dict exists $walked $module $start]} {
    return [dict get $walked $module $start]
  }
  set net [root $module $start]
  set length 0
  set inversions 0
  set seen [dict create]
  while 1 {
    set found [reach $module $net]
    if {[llength $found] != 1} {
      set names [lmap item $found {lindex $item 1}]
      error "$module: the chain from $start has [llength $found] successors after $length flip-flops at net $net ($names)"
    }
    lassign [lindex $found 0] kind object through position
    incr inversions $through
    if {$kind eq "port"} {
      break
    }
    if {[dict exists $seen $object]} {
      error "$module: the chain from $start passes $object twice"
    }
    dict set seen $object 1
    if {$kind eq "flop"} {
      incr length
      incr inversions
      set net [pin_net $module $object QN]
    } elseif {$kind eq "latch"} {
      set net [pin_net $module $object Q]
    } else {
      set type [lindex [dict get $instances $module $object] 0]
      lassign [walk $type [port_bit $type scan_in $position]] inner_length inner_inversions end
      incr length $inner_length
      incr inversions $inner_inversions
      if {![regexp {^scan_out\[(\d+)\]$} $end -> bit]} {
        error "$module: chain through $object ends at $end"
      }
      set pins [lindex [dict get $instances $module $object] 1]
      set outputs [dict get $pins scan_out]
      lassign [dict get $::ranges $type scan_out] msb lsb
      set net [root $module [lindex $outputs [expr {$msb >= $lsb ? $msb - $bit : $bit - $msb}]]]
    }
    if {$net eq ""} {
      error "$module: the chain from $start ends open at $object"
    }
  }
  set result [list $length $inversions $object]
  dict set walked $module $start $result
  return $result
}

# scan flip-flops below a module
proc scan_flops {module} {
  global instances
  set count 0
  dict for {name entry} [dict get $instances $module] {
    set type [lindex $entry 0]
    if {[string match SDF* $type]} {
      incr count
    } elseif {[dict exists $instances $type]} {
      incr count [scan_flops $type]
    }
  }
  return $count
}

# chains
set chains [setting SCAN_CHAINS 8]
set walked [dict create]
set lengths {}
set parities {}
set total 0
set failed 0
for {set chain 0} {$chain < $chains} {incr chain} {
  if {[catch {walk $top "scan_in\[$chain\]"} result]} {
    puts "chain $chain: $result"
    incr failed
    continue
  }
  lassign $result length inversions end
  puts [format "chain %d: %5d flip-flops, %5d inversions, ends at %s" $chain $length $inversions $end]
  if {$end ne "scan_out\[$chain\]"} {
    puts "chain $chain ends at $end, not at scan_out\[$chain\]"
    incr failed
  }
  lappend lengths $length
  lappend parities [expr {$inversions % 2}]
  incr total $length
}
set flops [scan_flops $top]
puts "chains hold $total of $flops scan flip-flops"
if {$failed || $total != $flops} {
  puts "SCAN SHIFT FAIL: the chains do not trace"
  exit 1
}

# empty models for cells without pins (taps, fill and decap)
set defined [dict create]
foreach path [concat $cell_models $models] {
  foreach {-> name} [regexp -all -inline -line {^\s*module\s+(\w+)} [read_text $path]] {
    dict set defined $name 1
  }
}
set stubs [open $out/stubs.v w]
set missing {}
dict for {module members} $instances {
  dict for {name entry} $members {
    lassign $entry type pins
    if {[dict exists $defined $type] || [dict exists $instances $type]} {
      continue
    }
    if {[dict size $pins]} {
      lappend missing $type
      continue
    }
    puts $stubs "module $type;\nendmodule"
    dict set defined $type 1
  }
}
close $stubs
if {[llength $missing]} {
  puts "SCAN SHIFT FAIL: no model for [lsort -unique $missing]"
  exit 1
}

# testbench: every port of the top, the clock and the held inputs
set clock [setting SCAN_CLOCK core_clk]
set held [setting SCAN_HELD "scan_en test_mode"]
set period [setting SCAN_PERIOD_NS 5.0]
set declarations {}
set connections {}
foreach {port kind} [dict get $ports $top] {
  set width ""
  if {[dict exists $ranges $top $port]} {
    set width "\[[join [dict get $ranges $top $port] :]\] "
  }
  if {$kind eq "output"} {
    lappend declarations "  wire $width$port;"
  } elseif {$port eq $clock} {
    lappend declarations "  logic $width$port = 1'b0;"
  } elseif {$port in $held} {
    lappend declarations "  logic $width$port = '1;"
  } else {
    lappend declarations "  logic $width$port = '0;"
  }
  lappend connections "    .$port\($port\)"
}
set longest [tcl::mathfunc::max {*}$lengths]
set cycles [expr {$longest + 128}]

set file [open $out/scan_shift_tb.sv w]
puts $file "`timescale 1ns/1ps

module scan_shift_tb;

[join $declarations \n]

  localparam int CHAINS = $chains;
  localparam int CYCLES = $cycles;
  localparam real PERIOD = $period;
  localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};
  localparam bit INVERT \[CHAINS\] = '{[join $parities {, }]};

  $top dut (
[join $connections ,\n]
  );

  bit sent \[CHAINS\]\[CYCLES + 1\];
  int errors \[CHAINS\];
  int first_error \[CHAINS\];
  logic \[15:0\] lfsr \[CHAINS\];
  int failed;
  bit expected;

  // each bit is applied while the clock is low, and the outputs are sampled
  // late in the low phase, once the lockup latches have passed the bit
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr\[chain\] = 16'hACE1 ^ 16'(chain * 16'h1F35);
      errors\[chain\] = 0;
      first_error\[chain\] = -1;
    end
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr\[chain\] = {lfsr\[chain\]\[14:0\], lfsr\[chain\]\[15\] ^ lfsr\[chain\]\[13\] ^ lfsr\[chain\]\[12\] ^ lfsr\[chain\]\[10\]};
        sent\[chain\]\[cycle\] = lfsr\[chain\]\[0\];
        scan_in\[chain\] = lfsr\[chain\]\[0\];
      end
      #(PERIOD / 4) $clock = 1'b1;
      #(PERIOD / 2) $clock = 1'b0;
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH\[chain\]) begin
          expected = sent\[chain\]\[cycle - LENGTH\[chain\] + 1\] ^ INVERT\[chain\];
          if (scan_out\[chain\] !== expected) begin
            if (errors\[chain\] == 0) first_error\[chain\] = cycle;
            errors\[chain\]++;
          end
        end
      end
      #(PERIOD / 8);
    end
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors\[chain\] == 0) begin
        \$display(\"chain %0d: %0d flip-flops, %0s, %0d bits out as sent\", chain, LENGTH\[chain\],
                 INVERT\[chain\] ? \"inverting\" : \"not inverting\", CYCLES - LENGTH\[chain\] + 1);
      end else begin
        \$display(\"chain %0d: %0d flip-flops, %0s, %0d of %0d bits wrong, the first at shift %0d\", chain, LENGTH\[chain\],
                 INVERT\[chain\] ? \"inverting\" : \"not inverting\", errors\[chain\], CYCLES - LENGTH\[chain\] + 1, first_error\[chain\]);
        failed++;
      end
    end
    if (failed == 0) \$display(\"SCAN SHIFT PASS: %0d chains, %0d shifts\", CHAINS, CYCLES);
    else \$display(\"SCAN SHIFT FAIL: %0d of %0d chains\", failed, CHAINS);
    \$finish;
  end

endmodule"
close $file
