# synthesis
saida_slice_VERILOG := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
saida_slice_CLOCK_PERIOD_PS := 909

# constraints
saida_slice_SDC := constraints/saida_slice_func.sdc
saida_slice_SHIFT_SDC := constraints/saida_slice_shift.sdc

# floorplan
saida_slice_UTILIZATION := 0.52
saida_slice_CORE_MARGIN := 0.54
# eight slices and their channels fit the top's pitch of 124.416 um at 52%
saida_slice_CORE_HEIGHT := 118.8
saida_slice_BANK_MACROS := *g_bank*
saida_slice_FIFO_LOW_MACRO := *u_record_fifo*u_low*
saida_slice_FIFO_HIGH_MACRO := *u_record_fifo*u_high*
saida_slice_MACRO_HALO := 2.0
saida_slice_TAP_DISTANCE := 25

# power grid
saida_slice_STRAP_M5 := 0.12 5.4
saida_slice_STRAP_M6 := 0.288 5.4
saida_slice_MACRO_STRAP_M5 := 0.12 2.16

# scan
saida_slice_SCAN_CHAINS := 8
saida_slice_SCAN_EXCLUDE :=
saida_slice_SCAN_NOT_LAST := *.meta?_DFF*

# placement
saida_slice_SIGNAL_LAYERS := M2-M6
saida_slice_CLOCK_LAYERS := M4-M6
saida_slice_PLACE_DENSITY := 0.62
saida_slice_MODIFY_LOOP := *g_bank*
# nets above this fanout are split at placement and after the tree; at 24
# the splits took 815 buffers (62 um2), at 32 they take 469 (36 um2) and the
# tree stage's slack falls from 39.3 to 33.5 ps (runs/slice_area.rst); at 40
# the tree's spread rose to 53 ps and hold cells by 37 um2
saida_slice_MAX_FANOUT := 32

# clock tree
# The tree builder gives every gated clock net a tree of its own, with the
# root buffer at its root and at its first branches: with BUFx16f there, 440
# of them (141 um2) drove 4 to 18 loads each, and BUFx12 leaves drove about
# ten registers. BUFx8 serves both, for 141.9 um2 of tree against 210.7 and
# 18 ps more insertion (mean 261 ps at SS), and the hold cells fell from 973
# to 653 with it (runs/slice_area.rst).
saida_slice_CTS_BUFFERS := BUFx8_ASAP7_75t_L
saida_slice_CTS_ROOT_BUFFER := BUFx8_ASAP7_75t_L
saida_slice_MACRO_CLOCK_DRIVER := BUFx12f_ASAP7_75t_L
saida_slice_MACRO_CLOCK_TAP := BUFx4f_ASAP7_75t_L
saida_slice_MACRO_CLOCK_LEAD := 50
# the first global route (slice-5) read about 39 ps less setup slack than
# the clock tree stage's estimate, and global route repairs nothing
saida_slice_SETUP_MARGIN := 40
saida_slice_HOLD_MARGIN := 8
# slew and capacitance margin of the repair after the tree, in percent
saida_slice_SLEW_MARGIN := 20
saida_slice_HOLD_CELLS := HB*xp67_ASAP7_75t_L

# routing
saida_slice_ROUTE_ADJUSTMENT := M2 0.5 M3 0.4 M4 0.15 M5 0.15 M6 0.15
saida_slice_DECAP_CELLS := $(foreach flavour,L SL R,$(foreach size,10 6 4 2 1,DECAPx$(size)_ASAP7_75t_$(flavour)))
saida_slice_FILL_CELLS := $(foreach flavour,L SL R,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))

# ECO: threshold-voltage swaps on the routed slice (flow/scripts/eco_swap.tcl,
# the swap stage), then hold repair with delay cells on the swapped database
# (flow/scripts/eco.tcl). The swaps alone left hold at -1.4 ps at FF in the
# flow and -3.1 ps in sign-off on one scan input of the area-10 slice
# (runs/slice_area.rst), a port path that no swap can lengthen. eco.tcl
# stopped on DRT-1231 in slice-7 and slice-9, where the pins lay on wires
# that the first route had cut at a gcell line on the pin itself; it now
# rewires such nets before it routes. Its margin covers the 1.7 ps by which
# sign-off read that endpoint worse than the flow.
saida_slice_ECO_SCRIPT := flow/scripts/eco.tcl
saida_slice_ECO_FROM := swap
saida_slice_ECO_REPAIR := hold
saida_slice_ECO_HOLD_MARGIN := 5
