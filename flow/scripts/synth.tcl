yosys -import

set design $::env(DESIGN)
set results $::env(RESULTS)
file mkdir $results

# cell libraries
foreach lib [concat $::env(MAP_LIBS) $::env(OTHER_LIBS)] {
  read_liberty -lib -overwrite $lib
}

set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set liberty {}
foreach lib $::env(MAP_LIBS) {
  lappend liberty -liberty $lib
}

# rtl
set blackboxes {}
foreach cell $::env(BLACKBOXES) {
  lappend blackboxes --blackboxed-module $cell
}
read_slang -D SYNTHESIS --top $design --ignore-assertions {*}$blackboxes {*}$::env(VERILOG_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis
synth -flatten -top $design -run :fine
synth -top $design -run fine: -noabc
chformal -remove
opt -purge

# registers and latches keep their rtl names for the equivalence checks
splitnets
yosys rename -wire t:*DFF* t:*DLATCH*

dfflibmap {*}$liberty {*}$dont_use
opt
setundef -zero

# the delay script maps for the clock, with a wire load of four inputs
set constraints [open $results/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_FF)"
close $constraints
abc -script $::env(ABC_SCRIPT) {*}$liberty {*}$dont_use -constr $results/abc.constr -D $::env(CLOCK_PERIOD_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI) -locell {*}$::env(TIELO)

# the rtl clock gates join the clock tree's flavour
foreach {from to} $::env(CELL_SWAPS) {
  chtype -map $from $to
}

tee -o $results/check.rpt check
check -assert -mapped
set stat_liberty $liberty
foreach lib $::env(OTHER_LIBS) {
  lappend stat_liberty -liberty $lib
}
tee -o $results/stat.rpt stat {*}$stat_liberty
write_verilog -noattr -noexpr -nohex -nodec $results/$design.v.tmp
file rename -force $results/$design.v.tmp $results/$design.v
