LEVELS += saida_mbt

saida_mbt_OUT := $(BUILD)/saida_mbt
TOP_FLOW := flow/top

# slice views: the floorplan reads the abstract's outline and pins, timing
# reads the slice's own Liberty
SLICE_VIEWS ?= $(BUILD)/saida_slice/views
SLICE_LEF ?= $(SLICE_VIEWS)/saida_slice.lef
SLICE_LIB_SS ?= $(SLICE_VIEWS)/saida_slice_SS.lib

# synthesis, with the slices as black boxes
saida_mbt_VERILOG := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
saida_mbt_CLOCK_PERIOD_PS := 909

# constraints
saida_mbt_SDC := constraints/saida_mbt_func.sdc
saida_mbt_SHIFT_SDC := constraints/saida_mbt_shift.sdc

# scan: the divider and the reset synchronizers stay out of the chains
saida_mbt_SCAN_CHAINS := 8
saida_mbt_SCAN_EXCLUDE := *u_clock_divider.* *u_reset_ctrl.u_core_sync.* *u_reset_ctrl.u_cfg_sync.* \
  core_run?_DFF* cfg_run?_DFF*
saida_mbt_SCAN_NOT_LAST := *.meta?_DFF*

# placement
saida_mbt_PLACE_DENSITY := 0.60

saida_mbt_LIBS_SS := $(call kit_libs,SS,$(LIB_FLAVOURS)) $(SLICE_LIB_SS)
# Data nets longer than this are buffered at placement and after the tree.
# A BUFx4 at SS (about 0.6 kohm) driving 200 um of M4 (20.3 ohm/um and
# 0.189 fF/um in the platform's RC) reaches about 240 ps of slew at the far
# end, inside the 320 ps limit less the 20% margin.
saida_mbt_DATA_MAX_WIRE := 200
# slew and capacitance margin of every repair, in percent
saida_mbt_SLEW_MARGIN := 20

# layers whose RC stands for signal wires in the estimates up to the tree
saida_mbt_SIGNAL_RC_LAYERS := M2 M3

saida_mbt_ENV := DESIGN=saida_mbt OUT=$(saida_mbt_OUT) SDC=$(saida_mbt_SDC) SHIFT_SDC=$(saida_mbt_SHIFT_SDC) \
  TOP_FLOW=$(TOP_FLOW) MACRO_LEFS='$(SLICE_LEF)' LIBS='$(saida_mbt_LIBS_SS)' \
  DATA_MAX_WIRE=$(saida_mbt_DATA_MAX_WIRE) SLEW_MARGIN=$(saida_mbt_SLEW_MARGIN) \
  SCAN_CHAINS=$(saida_mbt_SCAN_CHAINS) SCAN_EXCLUDE='$(saida_mbt_SCAN_EXCLUDE)' \
  SCAN_NOT_LAST='$(saida_mbt_SCAN_NOT_LAST)' PLACE_DENSITY=$(saida_mbt_PLACE_DENSITY) DONT_USE='$(PLACE_DONT_USE)' \
  SIGNAL_RC_LAYERS='$(saida_mbt_SIGNAL_RC_LAYERS)'

$(saida_mbt_OUT)/synth/inputs.sha: FORCE
	$(call stamp,flow/scripts/synth.tcl $(TOP_FLOW)/synth_views.tcl $(ABC_SCRIPT) $(saida_mbt_VERILOG),$(SYNTH_FLAVOURS) $(DONT_USE) $(saida_mbt_CLOCK_PERIOD_PS))

$(saida_mbt_OUT)/synth/saida_mbt.v: $(saida_mbt_OUT)/synth/inputs.sha $(KIT)/kit.done
	@mkdir -p $(saida_mbt_OUT)/logs
	DESIGN=saida_mbt RESULTS=$(saida_mbt_OUT)/synth/yosys VERILOG_FILES='$(saida_mbt_VERILOG)' \
	  MAP_LIBS='$(call kit_libs,SS,$(SYNTH_FLAVOURS))' \
	  OTHER_LIBS='$(KIT)/$(MACRO_LIB).lib $(call kit_libs,SS,RVT)' \
	  BLACKBOXES='$(MACRO_LIB) saida_slice' DONT_USE='$(DONT_USE)' CLOCK_PERIOD_PS=$(saida_mbt_CLOCK_PERIOD_PS) \
	  ABC_SCRIPT=$(ABC_SCRIPT) ABC_DRIVER='BUFx2_ASAP7_75t_L' ABC_LOAD_FF=3.898 \
	  TIEHI='TIEHIx1_ASAP7_75t_L H' TIELO='TIELOx1_ASAP7_75t_L L' \
	  CELL_SWAPS='ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L' \
	  $(YOSYS) $(saida_mbt_OUT)/logs/synth.log -c flow/scripts/synth.tcl
	tclsh $(TOP_FLOW)/synth_views.tcl $(saida_mbt_OUT)/synth/yosys/saida_mbt.v $@

# floorplan: die, slice row, pins, taps and the power grid
$(saida_mbt_OUT)/floorplan/inputs.sha: FORCE
	$(call stamp,$(wildcard $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/slices.tcl $(TOP_FLOW)/pins.tcl $(TOP_FLOW)/pdn.tcl) \
	  flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/scan_swap.tcl $(saida_mbt_SDC) $(SLICE_LEF) $(SLICE_LIB_SS),$(saida_mbt_ENV))

$(saida_mbt_OUT)/floorplan/saida_mbt.odb: $(saida_mbt_OUT)/floorplan/inputs.sha $(saida_mbt_OUT)/synth/saida_mbt.v
	@mkdir -p $(saida_mbt_OUT)/logs
	env $(saida_mbt_ENV) NETLIST=$(saida_mbt_OUT)/synth/saida_mbt.v \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/floorplan.log $(TOP_FLOW)/floorplan.tcl

# bump feed points for sign-off, from the floorplan's grid
$(saida_mbt_OUT)/floorplan/bumps.sha: FORCE
	$(call stamp,$(TOP_FLOW)/bumps.tcl,)

signoff/saida_mbt.bumps.toml: $(saida_mbt_OUT)/floorplan/bumps.sha $(saida_mbt_OUT)/floorplan/saida_mbt.odb
	env $(saida_mbt_ENV) ODB=$(saida_mbt_OUT)/floorplan/saida_mbt.odb BUMPS=$@ \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/bumps.log $(TOP_FLOW)/bumps.tcl

# global placement, scan chains and port buffers
$(saida_mbt_OUT)/place/global.sha: FORCE
	$(call stamp,$(TOP_FLOW)/place_global.tcl $(TOP_FLOW)/scan_padding.tcl $(TOP_FLOW)/scan_stitch.tcl flow/scripts/open.tcl \
	  flow/scripts/checks.tcl $(saida_mbt_SDC),$(saida_mbt_ENV))

$(saida_mbt_OUT)/place/saida_mbt_gpl.odb: $(saida_mbt_OUT)/place/global.sha $(saida_mbt_OUT)/floorplan/saida_mbt.odb
	env $(saida_mbt_ENV) $(OPENROAD) $(saida_mbt_OUT)/logs/place_global.log $(TOP_FLOW)/place_global.tcl

# repair, legal placement and timing at the slow corner
$(saida_mbt_OUT)/place/inputs.sha: FORCE
	$(call stamp,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_padding.tcl $(TOP_FLOW)/image.tcl flow/scripts/open.tcl flow/scripts/checks.tcl \
	  $(saida_mbt_SDC),$(saida_mbt_ENV))

$(saida_mbt_OUT)/place/saida_mbt.odb: $(saida_mbt_OUT)/place/inputs.sha $(saida_mbt_OUT)/place/saida_mbt_gpl.odb
	env $(saida_mbt_ENV) $(OPENROAD) $(saida_mbt_OUT)/logs/place.log $(TOP_FLOW)/place.tcl
	env $(saida_mbt_ENV) ODB=$@ IMAGE=$(saida_mbt_OUT)/place/saida_mbt.png QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -log $(saida_mbt_OUT)/logs/place_image.log $(TOP_FLOW)/image.tcl

# static drop of the placed grid from the bumps, at burst-storm power
SLICE_W_PER_MM2 ?= 2.6
$(saida_mbt_OUT)/place/ir.rpt: $(saida_mbt_OUT)/place/saida_mbt.odb signoff/saida_mbt.bumps.toml $(TOP_FLOW)/ir.tcl
	env $(saida_mbt_ENV) ODB=$< VSRC=$(saida_mbt_OUT)/floorplan SLICE_W_PER_MM2=$(SLICE_W_PER_MM2) REPORT=$@ \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/ir.log $(TOP_FLOW)/ir.tcl

.PHONY: top-synth top-floorplan top-bumps top-place-global top-place top-ir
top-synth: $(saida_mbt_OUT)/synth/saida_mbt.v
top-floorplan: $(saida_mbt_OUT)/floorplan/saida_mbt.odb
top-bumps: signoff/saida_mbt.bumps.toml
top-place-global: $(saida_mbt_OUT)/place/saida_mbt_gpl.odb
top-place: $(saida_mbt_OUT)/place/saida_mbt.odb
top-ir: $(saida_mbt_OUT)/place/ir.rpt

# clock tree, routing and stream-out read the slice's own Liberty of each
# corner; each stage names the corners of its session
SLICE_LIB_FF ?= $(SLICE_VIEWS)/saida_slice_FF.lib
SLICE_GDS ?= $(BUILD)/saida_slice/eco/saida_slice.gds

saida_mbt_SIGNAL_LAYERS := M2-M7
# The tree's horizontal runs all go on M6: with M4 in the range, the
# global route (top-9a) laid mirrored spine runs partly on M4 and partly on M6, and
# mirrored taps, level after the tree, came 118 ps apart (371 and 489 ps).
# Its estimates take M6 across and M5 up and down.
saida_mbt_CLOCK_LAYERS := M5-M7
saida_mbt_CLOCK_RC_LAYERS := M5 M6

# clock tree
saida_mbt_CTS_BUFFERS := BUFx12_ASAP7_75t_L
saida_mbt_CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
# spine segments: about 0.62 ps a micron at SS whether cut at 60 or 124 um,
# so the longer cut saves stages (trial on top-7's placement)
saida_mbt_CLOCK_MAX_WIRE := 130
saida_mbt_CLOCK_DELAY_BUFFER := BUFx4f_ASAP7_75t_L
saida_mbt_CLOCK_DELAY_STEP := 18
# register groups are padded up to this percentile of the groups' arrivals
saida_mbt_CLOCK_LEVEL_PERCENTILE := 95
saida_mbt_SETUP_MARGIN := 5
saida_mbt_HOLD_MARGIN := 8
saida_mbt_HOLD_CELLS := HB*xp67_ASAP7_75t_L
saida_mbt_SETUP_ITERATIONS := 1500
saida_mbt_HOLD_BUFFER_PERCENT := 5
# The hold stage and the ECO repair paths out of the slices against their
# models' delays derated by this factor on top of the SDC's early derate:
# flat timing of top-11 read those paths up to 16 ps worse than the models
# did (flow/top/hold.tcl gives the path), and of top-14, whose ECO lacked
# the derate, 5.2 ps short of hold at FF (flow/scripts/eco.tcl).
saida_mbt_SLICE_HOLD_DERATE := 0.88
saida_mbt_SDC_EARLY_DERATE := 0.95
# Paths into the slices are repaired, in the hold stage and the ECO,
# against a hold uncertainty at the slices' clock pins of the SDC's 10 ps and
# 15 ps more, and in the ECO against the models' setup checks derated by
# 1.15: flat timing of top-12 read smp_depth[146] into u_slice1 12.8 ps
# worse at FF, and the reset into u_slice1 54 ps worse at SS, than sign-off
# on the models did (flow/scripts/slice_scope.tcl).
saida_mbt_SLICE_PIN_HOLD_UNCERTAINTY := 25
saida_mbt_SLICE_SETUP_CHECK_DERATE := 1.15
# the hold stage's own bound: the first session of top-7's first trial
# stopped at 5% with 1,874 endpoints left at the fast corner
saida_mbt_HOLD_STAGE_BUFFER_PERCENT := 10

# routing
# M2 and M3 give up more of their capacity, so that the band's long nets
# go up to M4 and above: at a flat 0.25, top-8's global route laid a 131 um
# net between merge nodes 78% on M2, the slowest horizontal layer, and M2
# held 58% of the detailed route's first-pass violations
saida_mbt_ROUTE_ADJUSTMENT := M2 0.6 M3 0.45 M4 0.15 M5 0.15 M6 0.15 M7 0.15
saida_mbt_DECAP_CELLS := DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L \
  DECAPx1_ASAP7_75t_L
saida_mbt_FILL_CELLS := FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L

saida_mbt_BACKEND_ENV := $(saida_mbt_ENV) LIBS= \
  SLOW_LIBS='$(call kit_libs,SS,$(LIB_FLAVOURS)) $(SLICE_LIB_SS)' \
  FAST_LIBS='$(call kit_libs,FF,$(LIB_FLAVOURS)) $(SLICE_LIB_FF)' \
  SIGNAL_LAYERS=$(saida_mbt_SIGNAL_LAYERS) CLOCK_LAYERS=$(saida_mbt_CLOCK_LAYERS) CLOCK_RC_LAYERS='$(saida_mbt_CLOCK_RC_LAYERS)' \
  CTS_BUFFERS='$(saida_mbt_CTS_BUFFERS)' CTS_ROOT_BUFFER=$(saida_mbt_CTS_ROOT_BUFFER) \
  CLOCK_MAX_WIRE=$(saida_mbt_CLOCK_MAX_WIRE) CLOCK_DELAY_BUFFER=$(saida_mbt_CLOCK_DELAY_BUFFER) \
  CLOCK_DELAY_STEP=$(saida_mbt_CLOCK_DELAY_STEP) CLOCK_LEVEL_PERCENTILE=$(saida_mbt_CLOCK_LEVEL_PERCENTILE) SLICE_VIEWS_FROM=$(VIEWS_FROM) SETUP_MARGIN=$(saida_mbt_SETUP_MARGIN) \
  HOLD_MARGIN=$(saida_mbt_HOLD_MARGIN) HOLD_CELLS='$(saida_mbt_HOLD_CELLS)' \
  SETUP_ITERATIONS=$(saida_mbt_SETUP_ITERATIONS) HOLD_BUFFER_PERCENT=$(saida_mbt_HOLD_BUFFER_PERCENT) \
  ROUTE_ADJUSTMENT='$(saida_mbt_ROUTE_ADJUSTMENT)' DECAP_CELLS='$(saida_mbt_DECAP_CELLS)' \
  FILL_CELLS='$(saida_mbt_FILL_CELLS)' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

# clock tree, balanced to the slices' insertion delay, and setup repair,
# with the slow corner alone
$(saida_mbt_OUT)/cts/inputs.sha: FORCE
	$(call stamp,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/scan_padding.tcl $(TOP_FLOW)/clock_report.tcl flow/scripts/scan_reorder.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl $(saida_mbt_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF),$(saida_mbt_BACKEND_ENV))

$(saida_mbt_OUT)/cts/saida_mbt.odb: $(saida_mbt_OUT)/cts/inputs.sha $(saida_mbt_OUT)/place/saida_mbt.odb
	env $(saida_mbt_BACKEND_ENV) CORNERS=slow $(OPENROAD) $(saida_mbt_OUT)/logs/cts.log $(TOP_FLOW)/cts.tcl

# hold repair with the slow and fast corners, the crossings between core_clk
# and cfg_clk aside, then those crossings with the fast corner alone
$(saida_mbt_OUT)/hold/inputs.sha: FORCE
	$(call stamp,$(TOP_FLOW)/hold.tcl $(TOP_FLOW)/scan_padding.tcl flow/scripts/slice_scope.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl $(saida_mbt_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(SLICE_LIB_FF),$(saida_mbt_BACKEND_ENV) \
	  $(saida_mbt_HOLD_STAGE_BUFFER_PERCENT) $(saida_mbt_SLICE_HOLD_DERATE) $(saida_mbt_SDC_EARLY_DERATE) \
	  $(saida_mbt_SLICE_PIN_HOLD_UNCERTAINTY))

$(saida_mbt_OUT)/hold/saida_mbt.odb: $(saida_mbt_OUT)/hold/inputs.sha $(saida_mbt_OUT)/cts/saida_mbt.odb
	env $(saida_mbt_BACKEND_ENV) HOLD_BUFFER_PERCENT=$(saida_mbt_HOLD_STAGE_BUFFER_PERCENT) CORNERS='slow fast' \
	  SLICE_HOLD_DERATE=$(saida_mbt_SLICE_HOLD_DERATE) SDC_EARLY_DERATE=$(saida_mbt_SDC_EARLY_DERATE) \
	  SLICE_PIN_HOLD_UNCERTAINTY=$(saida_mbt_SLICE_PIN_HOLD_UNCERTAINTY) HOLD_TO=$(saida_mbt_OUT)/hold/saida_mbt_both.odb \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/hold_both.log $(TOP_FLOW)/hold.tcl
	env $(saida_mbt_BACKEND_ENV) CORNERS=fast HOLD_FROM=$(saida_mbt_OUT)/hold/saida_mbt_both.odb HOLD_CROSSINGS_ONLY=1 \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/hold.log $(TOP_FLOW)/hold.tcl

# global route, reported at the slow corner
$(saida_mbt_OUT)/route/global.sha: FORCE
	$(call stamp,$(TOP_FLOW)/groute.tcl $(TOP_FLOW)/scan_padding.tcl $(TOP_FLOW)/clock_report.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl $(saida_mbt_SDC) $(SLICE_LEF) $(SLICE_LIB_SS),$(saida_mbt_BACKEND_ENV))

$(saida_mbt_OUT)/route/saida_mbt_grt.odb: $(saida_mbt_OUT)/route/global.sha $(saida_mbt_OUT)/hold/saida_mbt.odb
	env $(saida_mbt_BACKEND_ENV) CORNERS=slow $(OPENROAD) $(saida_mbt_OUT)/logs/groute.log $(TOP_FLOW)/groute.tcl

# detailed routing, fill, extraction and timing at the slow corner
$(saida_mbt_OUT)/route/inputs.sha: FORCE
	$(call stamp,$(TOP_FLOW)/route.tcl flow/scripts/fill.tcl $(TOP_FLOW)/clock_report.tcl $(TOP_FLOW)/layer_rc.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl $(saida_mbt_SDC) $(SLICE_LEF) $(SLICE_LIB_SS),$(saida_mbt_BACKEND_ENV))

$(saida_mbt_OUT)/final/saida_mbt.odb: $(saida_mbt_OUT)/route/inputs.sha $(saida_mbt_OUT)/route/saida_mbt_grt.odb
	env $(saida_mbt_BACKEND_ENV) CORNERS=slow $(OPENROAD) $(saida_mbt_OUT)/logs/route.log $(TOP_FLOW)/route.tcl

$(saida_mbt_OUT)/final/saida_mbt.def $(saida_mbt_OUT)/final/saida_mbt.spef $(saida_mbt_OUT)/final/saida_mbt.v: \
  $(saida_mbt_OUT)/final/saida_mbt.odb

# ECO on the routed database in one session with the slow and fast
# corners: slew, setup and hold repair, the crossings between core_clk and
# cfg_clk left out of the hold repair (each detailed route of the top costs
# a pass over the whole die, so there is one); the platform's M8 and M9 take
# the extraction rules' resistance first. Top-9c's ECO at a 2 um halo
# rewired 19,561 nets around 378 changed cells, most of a detailed route;
# 0.5 um takes the cells beside a change in its row and the rows above and
# below, and nets cut on their own pins are rewired whatever the halo.
# The ECO repairs setup to a margin of its own, since the nets that repair
# changes are timed on estimates: top-11's ECO read +5.2 ps on its estimates
# after repair and -17.9 ps once the changed nets were rerouted and
# extracted, and top-12's at a 25 ps margin +25.1 and -0.7 ps. On top-12b's
# database, placement and global-route estimates read the worst path across
# the band about 40 ps better than its extracted wires (runs/top_backend.rst),
# so the margin exceeds that: at 50 ps, with the slice-scoped checks below,
# an ECO on top-12's routed database read +5.6 ps extracted, and sign-off
# read setup +5.6 ps and hold +3.4 ps (top-12c).
saida_mbt_ECO_SETUP_MARGIN := 50
# The setup repair removes no buffer, as in the top's tree and global-route
# stages. Removing one joins the global routes of its two nets, which come
# from the routed database's guides here; on top-18's routed database that
# join stopped on GRT-0703 (no segment of the route reaches a pin's
# position) in the first iteration, with the ECO's slew repair, and without
# it ended in a segmentation fault in the same setup repair.
saida_mbt_ECO_SETUP_ARGS := -skip_buffer_removal
# The hold repair's extra arguments and cells. Top-19's hold repair, with no
# setup margin and the HB cells, put HB4xp67 cells (77 ps at SS) on D pins
# whose long paths it read on estimates, and sign-off read -42.4 ps there
# (runs/top_backend.rst). '-setup_margin 45' with HB1xp67_ASAP7_75t_L alone
# keeps its cells off paths with less estimated setup slack than the
# estimates' error there (if the repair kept their setup slack at zero or
# more, top-19's head paths read at least 42 ps better on its estimates than
# extracted) and adds delay in smaller steps. An ECO with these settings on
# top-19's routed database (top-19b) added 1,066 cells, routed with no
# violation, and sign-off's slack check read hold +2.3 ps and setup -22.5 ps
# on one endpoint alone, a clock gate's enable (see ECO_WIRE_RC_SCALE).
saida_mbt_ECO_HOLD_ARGS ?= -setup_margin 45
saida_mbt_ECO_HOLD_CELLS ?= HB1xp67_ASAP7_75t_L
# Scale of the signal wire RC behind the ECO's estimates. Repair takes back
# the moves that do not gain, but the nets they touched keep a placement
# estimate in place of their extracted parasitics. Top-19b's setup repair
# ended at +29.4 ps on g_band[4]'s spare clock gate enable, on which it had
# changed no cell, and the extracted ECO read -22.5 ps there: the enable's
# net, 43 um from an AOI211x1 across the band, read 7.5 fF of wire on the
# platform's estimate and 11.0 fF extracted. On a sample of 1 in 15 of
# top-19b's signal nets with 2 to 12 pins, the extracted wire capacitance
# over the estimate had a median of 1.26 for nets of 20 to 40 um, 1.29 for
# 40 to 80 um and 1.32 beyond (0.89 under 5 um, where wire is a small part
# of the load; make top-wire-calibration); the ECO's estimates take 1.3.
saida_mbt_ECO_WIRE_RC_SCALE := 1.3
# Before repair, the ECO buffers each clock gate enable with less setup
# slack than its margin and a slew over 100 ps (ECO_GATE_ENABLE_SLEW in
# flow/scripts/eco.tcl, left at its default at both levels): top-19c, the
# ECO with the settings above on top-19's routed database, read -3.9 ps
# extracted on g_band[4]'s spare gate enable, still behind an AOI211x1 with
# 11.1 fF of wire and 57 ps of gate setup time. On top-19's routed database
# it buffers that enable and g_band[1]'s slice buffer spare gate enable;
# on slice-19's ECO input it buffers none.
# The hold repair resizes drivers after the slew repair: in top-20 it made a
# hold-stage cell that drives 44 u_ts_pipe scan enable pins a BUFx2, and
# sign-off read those pins at 324.3 ps against the 320 ps limit at SS. The
# top's ECO repairs slew once more after hold (ECO_SLEW_AFTER_HOLD in
# flow/scripts/eco.tcl); the slice's ECO leaves it off.
saida_mbt_ECO_SLEW_AFTER_HOLD := 1
saida_mbt_ECO_ENV := $(saida_mbt_BACKEND_ENV) MODIFY_LOOP= ECO_RC_TCL=$(TOP_FLOW)/layer_rc.tcl ECO_HALO=0.5 \
  ECO_WIRE_RC_SCALE=$(saida_mbt_ECO_WIRE_RC_SCALE) ECO_SLEW_AFTER_HOLD=$(saida_mbt_ECO_SLEW_AFTER_HOLD) \
  SETUP_MARGIN=$(saida_mbt_ECO_SETUP_MARGIN) SLICE_PIN_HOLD_UNCERTAINTY=$(saida_mbt_SLICE_PIN_HOLD_UNCERTAINTY) \
  SLICE_SETUP_CHECK_DERATE=$(saida_mbt_SLICE_SETUP_CHECK_DERATE) SLICE_HOLD_DERATE=$(saida_mbt_SLICE_HOLD_DERATE) \
  SDC_EARLY_DERATE=$(saida_mbt_SDC_EARLY_DERATE)
$(saida_mbt_OUT)/eco/inputs.sha: FORCE
	$(call stamp,flow/scripts/eco.tcl flow/scripts/slice_scope.tcl flow/scripts/fill.tcl $(TOP_FLOW)/layer_rc.tcl flow/scripts/open.tcl flow/scripts/checks.tcl \
	  flow/scripts/corners.tcl flow/scripts/reports.tcl flow/scripts/hold.tcl $(saida_mbt_SDC) $(SLICE_LEF) \
	  $(SLICE_LIB_SS) $(SLICE_LIB_FF),$(saida_mbt_ECO_ENV) $(saida_mbt_ECO_SETUP_ARGS) $(saida_mbt_ECO_HOLD_ARGS) $(saida_mbt_ECO_HOLD_CELLS))

$(saida_mbt_OUT)/eco/saida_mbt.odb: $(saida_mbt_OUT)/eco/inputs.sha $(saida_mbt_OUT)/final/saida_mbt.odb
	env $(saida_mbt_ECO_ENV) CORNERS='slow fast' ECO_FROM=final ECO_TO=eco ECO_REPAIR='design setup hold' \
	  ECO_SETUP_ARGS='$(saida_mbt_ECO_SETUP_ARGS)' ECO_HOLD_ARGS='$(saida_mbt_ECO_HOLD_ARGS)' HOLD_CELLS='$(saida_mbt_ECO_HOLD_CELLS)' \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/eco.log flow/scripts/eco.tcl

$(saida_mbt_OUT)/eco/saida_mbt.def $(saida_mbt_OUT)/eco/saida_mbt.spef $(saida_mbt_OUT)/eco/saida_mbt.v: \
  $(saida_mbt_OUT)/eco/saida_mbt.odb

# a second round on the ECO's database, setup repair alone, for what the
# first round's rerouting took back: top-12's ECO read +25.1 ps on its
# estimates and -0.7 ps on one endpoint once its 5,527 changed nets were
# rerouted and extracted. The round sizes cells, swaps their threshold
# voltage and swaps pins; it inserts, removes and clones no cell: with
# buffer removal, repair_timing crashed on top-12's ECO database
# (segmentation fault in UnbufferMove), and with buffering it stopped on
# RSZ-0074 (a net's global route tree reached one of its two pins). Sizing
# alone took top-12's ECO database from -0.7 ps to +25.1 ps on estimates,
# with 142 cells resized and 950 nets rewired, and to -0.8 ps once rerouted
# and extracted (top-12b): sizing alone gains only on estimates, and the
# round now runs with no repair (saida_mbt_ECO2_REPAIR below).
saida_mbt_ECO2_SETUP_ARGS := -skip_buffering -skip_buffer_removal -skip_gate_cloning
# The round can instead put delay cells in front of listed hold pins and
# repair nothing else (saida_mbt_ECO2_REPAIR none). Top-21's sign-off read
# one hold miss at FF, -3.8 ps from g_band[3]'s head register into
# g_band[4]'s spare register, where the capture clock comes 72 ps after the
# launch clock; the ECO's hold repair, with its 45 ps setup margin, had
# left that endpoint at its own view's +3.9 ps. Flat timing of top-21 at FF
# read that miss and 113 more, on paths from input ports: it takes the port
# clock from the register nearest the mean of every register of the engine,
# mostly the slices' (353.7 ps at FF as the hold check launches it), and
# the export's registers capture at about 436 ps and the slices' lane
# registers at up to about 398 ps, so that m_axis_tready into export_valid
# read -9.9 ps and smp_depth[629] into slice 7 -2.8 ps; top-21b, the
# round's result, passed sign-off and flat timing. The list (flow/top/eco2_hold_pins.txt,
# written by make top-eco2-hold-pins) holds every hold endpoint of that
# flat timing under 2.5 ps, each as the top-level pin ahead of it. It holds
# for top-21's database: a rebuilt top can miss elsewhere, since the tree
# stage does not repeat bit for bit.
saida_mbt_ECO2_REPAIR := none
saida_mbt_ECO2_HOLD_PINS_FILE := $(TOP_FLOW)/eco2_hold_pins.txt
saida_mbt_ECO2_HOLD_DELAY_CELL := HB1xp67_ASAP7_75t_L
# The round also moves the registers that lie more than 45 um from their
# leaf clock buffer onto a copy of that buffer among them, where pins within
# 30 um of each other share one copy (ECO_CLOCK_SPLIT_DISTANCE in
# flow/scripts/eco.tcl). Top-21's sign-off read six register clock pins over
# the 60 ps slew limit at TT, up to 111.6 ps, all on leaf nets that reach
# 54 to 84 um, which the router laid on M1 to M4; on top-21's ECO database
# the setting copies five leaf buffers for nine registers, and top-21b's
# sign-off read 34.6 ps.
saida_mbt_ECO2_CLOCK_SPLIT_DISTANCE := 45
saida_mbt_ECO2_CLOCK_SPLIT_SPAN := 30
# The detailed router repeats its result only at one thread count, and the
# hold pin list fits the database of top-21b's round, which ran at 8: the
# round runs at 8 threads whatever THREADS make is given.
saida_mbt_ECO2_THREADS := 8
$(saida_mbt_OUT)/eco2/inputs.sha: FORCE
	$(call stamp,flow/scripts/eco.tcl flow/scripts/slice_scope.tcl flow/scripts/fill.tcl $(TOP_FLOW)/layer_rc.tcl flow/scripts/open.tcl flow/scripts/checks.tcl \
	  flow/scripts/corners.tcl flow/scripts/reports.tcl flow/scripts/hold.tcl $(saida_mbt_SDC) $(SLICE_LEF) \
	  $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(saida_mbt_ECO2_HOLD_PINS_FILE),$(saida_mbt_ECO_ENV) $(saida_mbt_ECO2_REPAIR) \
	  $(saida_mbt_ECO2_SETUP_ARGS) $(saida_mbt_ECO2_HOLD_DELAY_CELL) $(saida_mbt_ECO2_CLOCK_SPLIT_DISTANCE) \
	  $(saida_mbt_ECO2_CLOCK_SPLIT_SPAN) threads $(saida_mbt_ECO2_THREADS))

$(saida_mbt_OUT)/eco2/saida_mbt.odb: $(saida_mbt_OUT)/eco2/inputs.sha $(saida_mbt_OUT)/eco/saida_mbt.odb
	env $(saida_mbt_ECO_ENV) CORNERS='slow fast' ECO_FROM=eco ECO_TO=eco2 ECO_REPAIR='$(saida_mbt_ECO2_REPAIR)' \
	  ECO_SETUP_ARGS='$(saida_mbt_ECO2_SETUP_ARGS)' ECO_HOLD_PINS_FILE=$(saida_mbt_ECO2_HOLD_PINS_FILE) \
	  ECO_HOLD_DELAY_CELL=$(saida_mbt_ECO2_HOLD_DELAY_CELL) ECO_CLOCK_SPLIT_DISTANCE=$(saida_mbt_ECO2_CLOCK_SPLIT_DISTANCE) \
	  ECO_CLOCK_SPLIT_SPAN=$(saida_mbt_ECO2_CLOCK_SPLIT_SPAN) \
	  $(call openroad_at,$(saida_mbt_ECO2_THREADS)) $(saida_mbt_OUT)/logs/eco2.log flow/scripts/eco.tcl

$(saida_mbt_OUT)/eco2/saida_mbt.def $(saida_mbt_OUT)/eco2/saida_mbt.spef $(saida_mbt_OUT)/eco2/saida_mbt.v: \
  $(saida_mbt_OUT)/eco2/saida_mbt.odb

# the measurement behind saida_mbt_ECO_WIRE_RC_SCALE, on a routed stage's
# database and SPEF (CALIBRATE_FROM, eco by default), at the slow corner:
# flow/scripts/wire_calibration.tcl
CALIBRATE_FROM ?= eco
.PHONY: top-wire-calibration
top-wire-calibration: $(saida_mbt_OUT)/$(CALIBRATE_FROM)/saida_mbt.odb
	env $(saida_mbt_ECO_ENV) CORNERS=slow CALIBRATE_FROM=$(CALIBRATE_FROM) \
	  CALIBRATION_OUT=$(saida_mbt_OUT)/reports/wire_calibration_$(CALIBRATE_FROM).tsv \
	  $(OPENROAD) $(saida_mbt_OUT)/logs/wire_calibration_$(CALIBRATE_FROM).log flow/scripts/wire_calibration.tcl

# stream-out of a stage's database (final or eco) with the slice's layout
# merged in; until the slice is streamed, its cell stays empty
saida_mbt_GDS_FILES := $(GDS_FILES) $(wildcard $(SLICE_GDS))
saida_mbt_GDS_ALLOW_EMPTY := $(GDS_ALLOW_EMPTY)$(if $(wildcard $(SLICE_GDS)),,|saida_slice)

$(saida_mbt_OUT)/gds/inputs.sha: FORCE
	$(call stamp,$(KLAYOUT_TECH) $(KLAYOUT_TECH_COPY) $(DEF2STREAM) $(saida_mbt_GDS_FILES) $(SLICE_LEF),$(saida_mbt_GDS_ALLOW_EMPTY))

$(saida_mbt_OUT)/%/saida_mbt.gds: $(saida_mbt_OUT)/gds/inputs.sha $(saida_mbt_OUT)/%/saida_mbt.odb
	$(PYTHON_EXE) $(KLAYOUT_TECH_COPY) --template $(KLAYOUT_TECH) \
	  --output $(saida_mbt_OUT)/$*/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF) \
	  --reference-dir $(saida_mbt_OUT)/$*
	GDS_ALLOW_EMPTY='$(saida_mbt_GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=saida_mbt \
	  -rd in_def=$(saida_mbt_OUT)/$*/saida_mbt.def -rd in_files='$(saida_mbt_GDS_FILES)' -rd seal_file= \
	  -rd out_file=$@.tmp.gds -rd tech_file=$(saida_mbt_OUT)/$*/klayout.lyt -rd layer_map= \
	  -r $(DEF2STREAM) > $(saida_mbt_OUT)/logs/gds_$*.log 2>&1
	mv $@.tmp.gds $@

$(saida_mbt_OUT)/%/saida_mbt.png: $(saida_mbt_OUT)/%/saida_mbt.odb
	env $(saida_mbt_ENV) ODB=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -no_splash -log $(saida_mbt_OUT)/logs/image_$*.log $(TOP_FLOW)/image.tcl

.PHONY: top-cts top-hold top-groute top-route top-eco top-eco2 top-gds
top-cts: $(saida_mbt_OUT)/cts/saida_mbt.odb
top-hold: $(saida_mbt_OUT)/hold/saida_mbt.odb
top-groute: $(saida_mbt_OUT)/route/saida_mbt_grt.odb
top-route: $(saida_mbt_OUT)/final/saida_mbt.odb
top-eco: $(saida_mbt_OUT)/eco/saida_mbt.odb
top-eco2: $(saida_mbt_OUT)/eco2/saida_mbt.odb
# the stage that is streamed out and signed off: the second ECO round's,
# whose delay cells and clock buffer copies top-21b's sign-off passed with
# (see eco2's rule); TOP_STAGE=eco takes the first round's
TOP_STAGE ?= eco2
top-gds: $(saida_mbt_OUT)/$(TOP_STAGE)/saida_mbt.gds $(saida_mbt_OUT)/$(TOP_STAGE)/saida_mbt.png

# the README's small picture of the top's last stage: the viewer draws no
# cell below a few pixels, so the full picture is scaled down
.PHONY: readme-image
readme-image: $(saida_mbt_OUT)/$(TOP_STAGE)/saida_mbt.png
	magick $< -resize 700x runs/saida_mbt_small.png
