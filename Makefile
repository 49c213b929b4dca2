PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLATFORM_LIB := $(PLATFORM_DIR)/lib/NLDM
BUILD := build
KIT := $(BUILD)/kit
THREADS := 4

# the slice's tools stay on four cores where the machine has eight or more
CPUS ?= $(shell [ $$(nproc) -ge 8 ] && echo 4-7)
PIN := $(if $(CPUS),taskset -c $(CPUS))

# every tool run appends its wall time and target to one file
STAGE_TIMES = /usr/bin/time -a -o $(BUILD)/stage_times.log -f "%e s $@"
YOSYS = $(PIN) $(STAGE_TIMES) yosys -q -l
# openroad_at names its thread count, for a stage pinned to the count of its run of record
openroad_at = $(PIN) $(STAGE_TIMES) env THREADS=$(1) openroad -no_init -no_splash -exit -threads $(1) -log
OPENROAD = $(call openroad_at,$(THREADS))

.DELETE_ON_ERROR:
.PHONY: FORCE
FORCE:

# a stamp changes only when the content of its inputs or the settings change,
# so a fresh checkout with new file dates rebuilds nothing
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1) ; echo '$(subst ','\'',$(2))' ; } > $@.new
@if cmp -s $@.new $@ ; then rm $@.new ; else mv $@.new $@ ; fi
endef

# kit
MACRO_LIB := fakeregfile_64x64
KIT_FLAVOURS := LVT SLVT RVT
KIT_CORNERS := SS TT FF
KIT_SOURCES := $(foreach flavour,$(KIT_FLAVOURS),$(foreach corner,$(KIT_CORNERS),\
  $(PLATFORM_LIB)/asap7sc7p5t_AO_$(flavour)_$(corner)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(flavour)_$(corner)_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_OA_$(flavour)_$(corner)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(flavour)_$(corner)_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(flavour)_$(corner)_nldm_220123.lib))

$(KIT)/inputs.sha: FORCE
	$(call stamp,flow/scripts/kit.tcl $(KIT_SOURCES) $(PLATFORM_LIB)/$(MACRO_LIB).lib)

$(KIT)/kit.done: $(KIT)/inputs.sha
	@echo "kit: unpacking libraries into $(KIT)"
	@tclsh flow/scripts/kit.tcl $(KIT) $(PLATFORM_LIB) $(MACRO_LIB) $(KIT_SOURCES)
	touch $@

.PHONY: kit
kit: $(KIT)/kit.done

# unpacked libraries of a corner: $(call kit_libs,CORNER,FLAVOURS)
kit_libs = $(patsubst %.gz,%,$(addprefix $(KIT)/lib/,$(notdir $(filter \
  $(foreach flavour,$(2),%_$(flavour)_$(1)_nldm_211120.lib.gz %_$(flavour)_$(1)_nldm_220122.lib.gz %_$(flavour)_$(1)_nldm_220123.lib),\
  $(KIT_SOURCES)))))

# settings shared by the levels
SYNTH_FLAVOURS := LVT
LIB_FLAVOURS := LVT SLVT RVT
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
PLACE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* *_ASAP7_75t_R
ABC_SCRIPT := $(FLOW_HOME)/scripts/abc_speed.script

TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach tag,L SL R,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
MACRO_LEFS := $(PLATFORM_DIR)/lef/$(MACRO_LIB).lef

export PLATFORM_DIR THREADS TECH_LEF CELL_LEFS MACRO_LEFS

# stream-out
KLAYOUT = $(PIN) $(STAGE_TIMES) klayout
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
KLAYOUT_TECH_COPY := $(FLOW_HOME)/util/generate_klayout_tech.py
PYTHON_EXE ?= python3
DEF2STREAM := $(FLOW_HOME)/util/def2stream.py
GDS_FILES := $(foreach tag,L SL R,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY := $(MACRO_LIB)

# source of the timing views and the abstract: the routed database with its
# extracted parasitics by default, the placed one for an early top
VIEWS_FROM ?= eco

# stages of a level: $(call level_stages,LEVEL,SHORT NAME)
define level_stages
$(1)_OUT ?= $(BUILD)/$(1)
$(1)_LIBS_SS := $(call kit_libs,SS,$(LIB_FLAVOURS)) $(KIT)/$(MACRO_LIB).lib
$(1)_ENV := DESIGN=$(1) OUT=$$($(1)_OUT) SDC=$($(1)_SDC) SHIFT_SDC=$($(1)_SHIFT_SDC) \
  CLOCK_PERIOD_PS=$($(1)_CLOCK_PERIOD_PS) UTILIZATION=$($(1)_UTILIZATION) CORE_MARGIN=$($(1)_CORE_MARGIN) CORE_HEIGHT=$($(1)_CORE_HEIGHT) \
  BANK_MACROS='$($(1)_BANK_MACROS)' \
  FIFO_LOW_MACRO='$($(1)_FIFO_LOW_MACRO)' FIFO_HIGH_MACRO='$($(1)_FIFO_HIGH_MACRO)' MACRO_HALO=$($(1)_MACRO_HALO) \
  TAP_DISTANCE=$($(1)_TAP_DISTANCE) STRAP_M5='$($(1)_STRAP_M5)' STRAP_M6='$($(1)_STRAP_M6)' \
  MACRO_STRAP_M5='$($(1)_MACRO_STRAP_M5)' SCAN_CHAINS=$($(1)_SCAN_CHAINS) \
  SCAN_EXCLUDE='$($(1)_SCAN_EXCLUDE)' SCAN_NOT_LAST='$($(1)_SCAN_NOT_LAST)' PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
  SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) \
  MODIFY_LOOP='$($(1)_MODIFY_LOOP)' MAX_FANOUT=$($(1)_MAX_FANOUT) DONT_USE='$(PLACE_DONT_USE)'

$(1)_SYNTH_ENV := DESIGN=$(1) RESULTS=$$($(1)_OUT)/synth VERILOG_FILES='$($(1)_VERILOG)' \
  MAP_LIBS='$(call kit_libs,SS,$(SYNTH_FLAVOURS))' \
  OTHER_LIBS='$(KIT)/$(MACRO_LIB).lib $(call kit_libs,SS,RVT)' \
  BLACKBOXES='$(MACRO_LIB)' DONT_USE='$(DONT_USE)' CLOCK_PERIOD_PS=$($(1)_CLOCK_PERIOD_PS) \
  ABC_SCRIPT=$(ABC_SCRIPT) ABC_DRIVER='BUFx2_ASAP7_75t_L' ABC_LOAD_FF=3.898 \
  TIEHI='TIEHIx1_ASAP7_75t_L H' TIELO='TIELOx1_ASAP7_75t_L L' \
  CELL_SWAPS='ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L'

$$($(1)_OUT)/synth/inputs.sha: FORCE
	$$(call stamp,flow/scripts/synth.tcl $(ABC_SCRIPT) $($(1)_VERILOG),$$($(1)_SYNTH_ENV))

$$($(1)_OUT)/synth/$(1).v: $$($(1)_OUT)/synth/inputs.sha $(KIT)/kit.done
	@mkdir -p $$($(1)_OUT)/logs
	env $$($(1)_SYNTH_ENV) $$(YOSYS) $$($(1)_OUT)/logs/synth.log -c flow/scripts/synth.tcl

$$($(1)_OUT)/floorplan/inputs.sha: FORCE
	$$(call stamp,flow/scripts/$(1)_floorplan.tcl flow/scripts/$(1)_pdn.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/scan_swap.tcl $($(1)_SDC),$$($(1)_ENV))

$$($(1)_OUT)/floorplan/$(1).odb: $$($(1)_OUT)/floorplan/inputs.sha $$($(1)_OUT)/synth/$(1).v
	env $$($(1)_ENV) LIBS='$$($(1)_LIBS_SS)' NETLIST=$$($(1)_OUT)/synth/$(1).v \
	  $$(OPENROAD) $$($(1)_OUT)/logs/floorplan.log flow/scripts/$(1)_floorplan.tcl

$$($(1)_OUT)/place/global.sha: FORCE
	$$(call stamp,flow/scripts/place_global.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/scan_stitch.tcl $($(1)_SDC),$$($(1)_ENV))

$$($(1)_OUT)/place/$(1)_gpl.odb: $$($(1)_OUT)/place/global.sha $$($(1)_OUT)/floorplan/$(1).odb
	env $$($(1)_ENV) LIBS='$$($(1)_LIBS_SS)' \
	  $$(OPENROAD) $$($(1)_OUT)/logs/place_global.log flow/scripts/place_global.tcl

$$($(1)_OUT)/place/inputs.sha: FORCE
	$$(call stamp,flow/scripts/place.tcl flow/scripts/open.tcl flow/scripts/checks.tcl $($(1)_SDC),$$($(1)_ENV))

$$($(1)_OUT)/place/$(1).odb: $$($(1)_OUT)/place/inputs.sha $$($(1)_OUT)/place/$(1)_gpl.odb
	env $$($(1)_ENV) LIBS='$$($(1)_LIBS_SS)' \
	  $$(OPENROAD) $$($(1)_OUT)/logs/place.log flow/scripts/place.tcl

$$($(1)_OUT)/place/$(1).png: $$($(1)_OUT)/place/$(1).odb
	env $$($(1)_ENV) ODB=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) $$($(1)_OUT)/logs/place_image.log flow/scripts/image.tcl

# clock tree, routing and stream-out read both corners in one session
$(1)_LIBS_FF := $(call kit_libs,FF,$(LIB_FLAVOURS)) $(KIT)/$(MACRO_LIB).lib
$(1)_BACKEND_ENV := $$($(1)_ENV) LIBS= SLOW_LIBS='$$($(1)_LIBS_SS)' FAST_LIBS='$$($(1)_LIBS_FF)' \
  CTS_BUFFERS='$($(1)_CTS_BUFFERS)' CTS_ROOT_BUFFER=$($(1)_CTS_ROOT_BUFFER) \
  MACRO_CLOCK_DRIVER=$($(1)_MACRO_CLOCK_DRIVER) MACRO_CLOCK_TAP=$($(1)_MACRO_CLOCK_TAP) \
  MACRO_CLOCK_LEAD=$($(1)_MACRO_CLOCK_LEAD) SETUP_MARGIN=$($(1)_SETUP_MARGIN) SLEW_MARGIN=$($(1)_SLEW_MARGIN) HOLD_MARGIN=$($(1)_HOLD_MARGIN) \
  HOLD_CELLS='$($(1)_HOLD_CELLS)' ROUTE_ADJUSTMENT='$($(1)_ROUTE_ADJUSTMENT)' \
  DECAP_CELLS='$($(1)_DECAP_CELLS)' FILL_CELLS='$($(1)_FILL_CELLS)' RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules

$$($(1)_OUT)/cts/inputs.sha: FORCE
	$$(call stamp,flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl flow/scripts/open.tcl flow/scripts/checks.tcl \
	  flow/scripts/corners.tcl flow/scripts/reports.tcl flow/scripts/hold.tcl $($(1)_SDC),$$($(1)_BACKEND_ENV))

$$($(1)_OUT)/cts/$(1).odb: $$($(1)_OUT)/cts/inputs.sha $$($(1)_OUT)/place/$(1).odb
	env $$($(1)_BACKEND_ENV) $$(OPENROAD) $$($(1)_OUT)/logs/cts.log flow/scripts/cts.tcl

$$($(1)_OUT)/route/global.sha: FORCE
	$$(call stamp,flow/scripts/groute.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl flow/scripts/hold.tcl $($(1)_SDC),$$($(1)_BACKEND_ENV))

$$($(1)_OUT)/route/$(1)_grt.odb: $$($(1)_OUT)/route/global.sha $$($(1)_OUT)/cts/$(1).odb
	env $$($(1)_BACKEND_ENV) $$(OPENROAD) $$($(1)_OUT)/logs/groute.log flow/scripts/groute.tcl

$$($(1)_OUT)/route/inputs.sha: FORCE
	$$(call stamp,flow/scripts/route.tcl flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl flow/scripts/hold.tcl $($(1)_SDC),$$($(1)_BACKEND_ENV))

$$($(1)_OUT)/final/$(1).odb: $$($(1)_OUT)/route/inputs.sha $$($(1)_OUT)/route/$(1)_grt.odb
	env $$($(1)_BACKEND_ENV) $$(OPENROAD) $$($(1)_OUT)/logs/route.log flow/scripts/route.tcl

$$($(1)_OUT)/final/$(1).def $$($(1)_OUT)/final/$(1).spef $$($(1)_OUT)/final/$(1).v: $$($(1)_OUT)/final/$(1).odb

# ECO on the routed database with its extracted parasitics; its database is
# the level's last
# ECO_FROM names the stage that it starts from: final, or swap, the
# threshold-voltage swaps of flow/scripts/eco_swap.tcl on the routed database
$(1)_ECO_SCRIPT ?= flow/scripts/eco.tcl
$(1)_ECO_FROM ?= final
$(1)_ECO_REPAIR ?= design setup hold
$(1)_ECO_HALO ?= 2.0
# the ECO's own hold margin, where it differs from the tree stage's
$(1)_ECO_HOLD_MARGIN ?=
$(1)_ECO_ENV = $$($(1)_BACKEND_ENV) ECO_FROM=$$($(1)_ECO_FROM) ECO_TO=eco ECO_REPAIR='$$($(1)_ECO_REPAIR)' \
  ECO_HALO=$$($(1)_ECO_HALO) $$(if $$($(1)_ECO_HOLD_MARGIN),HOLD_MARGIN=$$($(1)_ECO_HOLD_MARGIN))
$$($(1)_OUT)/eco/inputs.sha: FORCE
	$$(call stamp,$$($(1)_ECO_SCRIPT) flow/scripts/open.tcl flow/scripts/checks.tcl flow/scripts/corners.tcl \
	  flow/scripts/reports.tcl flow/scripts/hold.tcl flow/scripts/fill.tcl flow/scripts/slice_scope.tcl $($(1)_SDC),$$($(1)_ECO_ENV))

$$($(1)_OUT)/eco/$(1).odb: $$($(1)_OUT)/eco/inputs.sha $$($(1)_OUT)/$$($(1)_ECO_FROM)/$(1).odb
	env $$($(1)_ECO_ENV) $$(OPENROAD) $$($(1)_OUT)/logs/eco.log $$($(1)_ECO_SCRIPT)

$$($(1)_OUT)/swap/inputs.sha: FORCE
	$$(call stamp,flow/scripts/eco_swap.tcl flow/scripts/open.tcl flow/scripts/corners.tcl flow/scripts/reports.tcl \
	  $($(1)_SDC),$$($(1)_BACKEND_ENV))

$$($(1)_OUT)/swap/$(1).odb: $$($(1)_OUT)/swap/inputs.sha $$($(1)_OUT)/final/$(1).odb
	env $$($(1)_BACKEND_ENV) ECO_FROM=final ECO_TO=swap $$(OPENROAD) $$($(1)_OUT)/logs/swap.log flow/scripts/eco_swap.tcl

$$($(1)_OUT)/eco/$(1).def $$($(1)_OUT)/eco/$(1).spef $$($(1)_OUT)/eco/$(1).v: $$($(1)_OUT)/eco/$(1).odb

# stream-out through a run-time copy of the platform's technology file,
# whose LEF paths count from the folder of the DEF
$$($(1)_OUT)/gds/inputs.sha: FORCE
	$$(call stamp,$(KLAYOUT_TECH) $(KLAYOUT_TECH_COPY) $(DEF2STREAM) $(GDS_FILES),$(GDS_ALLOW_EMPTY))

$$($(1)_OUT)/eco/$(1).gds: $$($(1)_OUT)/gds/inputs.sha $$($(1)_OUT)/eco/$(1).odb
	$(PYTHON_EXE) $(KLAYOUT_TECH_COPY) --template $(KLAYOUT_TECH) \
	  --output $$($(1)_OUT)/eco/klayout.lyt --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --reference-dir $$($(1)_OUT)/eco
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $$(KLAYOUT) -zz -rd design_name=$(1) \
	  -rd in_def=$$($(1)_OUT)/eco/$(1).def -rd in_files='$(GDS_FILES)' -rd seal_file= \
	  -rd out_file=$$@.tmp.gds -rd tech_file=$$($(1)_OUT)/eco/klayout.lyt -rd layer_map= \
	  -r $(DEF2STREAM) > $$($(1)_OUT)/logs/gds.log 2>&1
	mv $$@.tmp.gds $$@

$$($(1)_OUT)/eco/$(1).png: $$($(1)_OUT)/eco/$(1).odb
	env $$($(1)_ENV) ODB=$$< IMAGE=$$@ QT_QPA_PLATFORM=offscreen \
	  $$(OPENROAD) $$($(1)_OUT)/logs/final_image.log flow/scripts/image.tcl

# views from the placed database (VIEWS_FROM=place) or the last one with
# its extracted parasitics (VIEWS_FROM=eco)
$(1)_VIEWS_ODB = $$($(1)_OUT)/$$(VIEWS_FROM)/$(1).odb
$(1)_VIEWS_SPEF = $$(if $$(filter-out place,$$(VIEWS_FROM)),$$($(1)_OUT)/$$(VIEWS_FROM)/$(1).spef)

$$($(1)_OUT)/views/inputs.sha: FORCE
	$$(call stamp,flow/scripts/views.tcl flow/scripts/open.tcl $($(1)_SDC),$$($(1)_ENV) VIEWS_FROM=$$(VIEWS_FROM))

$$($(1)_OUT)/views/$(1)_%.lib: $$($(1)_OUT)/views/inputs.sha $$($(1)_VIEWS_ODB) $$($(1)_VIEWS_SPEF)
	env $$($(1)_ENV) CORNER=$$* LIBS='$$(call kit_libs,$$*,$(LIB_FLAVOURS)) $(KIT)/$(MACRO_LIB).lib' \
	  VIEWS_ODB=$$($(1)_VIEWS_ODB) VIEWS_SPEF=$$($(1)_VIEWS_SPEF) \
	  $$(OPENROAD) $$($(1)_OUT)/logs/views_$$*.log flow/scripts/views.tcl

$$($(1)_OUT)/views/$(1).lef: $$($(1)_OUT)/views/$(1)_SS.lib

.PHONY: $(2)-synth $(2)-floorplan $(2)-place-global $(2)-place $(2)-cts $(2)-groute $(2)-route $(2)-eco $(2)-gds $(2)-views
$(2)-synth: $$($(1)_OUT)/synth/$(1).v
$(2)-floorplan: $$($(1)_OUT)/floorplan/$(1).odb
$(2)-place-global: $$($(1)_OUT)/place/$(1)_gpl.odb
$(2)-place: $$($(1)_OUT)/place/$(1).odb $$($(1)_OUT)/place/$(1).png
$(2)-cts: $$($(1)_OUT)/cts/$(1).odb
$(2)-groute: $$($(1)_OUT)/route/$(1)_grt.odb
$(2)-route: $$($(1)_OUT)/final/$(1).odb
$(2)-eco: $$($(1)_OUT)/eco/$(1).odb
$(2)-gds: $$($(1)_OUT)/eco/$(1).gds $$($(1)_OUT)/eco/$(1).png
$(2)-views: $(foreach corner,$(KIT_CORNERS),$$($(1)_OUT)/views/$(1)_$(corner).lib) $$($(1)_OUT)/views/$(1).lef
endef

.DEFAULT_GOAL := slice-views

include flow/saida_slice.mk
$(eval $(call level_stages,saida_slice,slice))

# the top level's settings and stages, with targets named top-STAGE
-include flow/saida_mbt.mk

# point-to-point resistance of the supply grid and the drop maps
include flow/power.mk

# continuous integration
.PHONY: ci ci-flow
ci-flow: slice-place-global
ci:
	scripts/ci_steps.sh

# own checks
.PHONY: check-floorplan check-floorplan-bad xcheck xcheck-bad
check-floorplan: $(saida_slice_OUT)/place/saida_slice_gpl.odb
	ODB=$< SETTINGS=flow/saida_slice.mk $(OPENROAD) $(saida_slice_OUT)/logs/check_floorplan.log scripts/check_floorplan.tcl
check-floorplan-bad: $(saida_slice_OUT)/place/saida_slice_gpl.odb
	ODB=$< SETTINGS=tests/cases/saida_slice_bad.mk $(OPENROAD) $(saida_slice_OUT)/logs/check_floorplan_bad.log scripts/check_floorplan.tcl

XCHECK_FILES := $(sort $(wildcard rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv)) models/fakeregfile_64x64.sv
xcheck:
	scripts/xcheck.sh $(BUILD)/xcheck $(XCHECK_FILES)
xcheck-bad:
	scripts/xcheck.sh $(BUILD)/xcheck_bad tests/cases/xcheck_unreset_valid.sv

# The release order of cfg_rst_n's two synchronizers needs a forced first
# stage, which the sign-off bench may not use, so this bench runs here.
.PHONY: check-reset-release check-reset-release-bad
check-reset-release:
	scripts/reset_release.sh $(BUILD)/reset_release
check-reset-release-bad:
	scripts/reset_release.sh $(BUILD)/reset_release_bad tests/cases/axil_regs_unmasked_accept.patch

SIGNOFF_OUT ?= $(BUILD)/signoff

# scan shift through every chain of the slice and of the whole engine
SCAN_SLICE ?= $(SIGNOFF_OUT)/saida_slice/layout/final.v
SCAN_TOP ?= $(SIGNOFF_OUT)/saida_mbt/layout/final.v
SCAN_SHIFT := LIBS='$(call kit_libs,TT,$(LIB_FLAVOURS))' $(PIN) scripts/scan_shift.sh
SCAN_OUT ?= $(BUILD)/scan_shift
.PHONY: check-scan-shift check-scan-shift-slice check-scan-shift-bad check-scan-shift-top-place check-scan-shift-ungated
check-scan-shift: check-scan-shift-slice
	$(SCAN_SHIFT) $(SCAN_OUT)/saida_mbt saida_mbt $(SCAN_TOP) $(SCAN_SLICE) -- models/$(MACRO_LIB).sv
check-scan-shift-slice: $(KIT)/kit.done
	$(SCAN_SHIFT) $(SCAN_OUT)/saida_slice saida_slice $(SCAN_SLICE) -- models/$(MACRO_LIB).sv
check-scan-shift-bad: $(KIT)/kit.done
	$(SCAN_SHIFT) $(SCAN_OUT)/bad saida_scan_case tests/cases/scan_shift_broken.v

# the placed top with the slice's netlist, before the top is routed
SCAN_TOP_PLACED ?= $(saida_mbt_OUT)/place/saida_mbt.odb
SCAN_SLICE_NETLIST ?= $(saida_slice_OUT)/eco/saida_slice.v
check-scan-shift-top-place: $(KIT)/kit.done
	$(SCAN_SHIFT) $(SCAN_OUT)/saida_mbt_place saida_mbt $(SCAN_TOP_PLACED) $(SCAN_SLICE_NETLIST) -- models/$(MACRO_LIB).sv
check-scan-shift-ungated: $(KIT)/kit.done
	SCAN_CHAINS=1 $(SCAN_SHIFT) $(SCAN_OUT)/ungated saida_scan_case_ungated tests/cases/scan_shift_broken.v

# targets that the sign-off command does not measure
TARGETS_STAGE ?= eco
TARGETS_ENV = SLICE_ODB=$(BUILD)/saida_slice/$(TARGETS_STAGE)/saida_slice.odb \
  TOP_ODB=$(BUILD)/saida_mbt/$(TOP_STAGE)/saida_mbt.odb
.PHONY: check-targets check-targets-bad
check-targets:
	@mkdir -p $(BUILD)/checks
	$(TARGETS_ENV) SLICE_REPORT=$(SIGNOFF_OUT)/saida_slice/report.json TOP_REPORT=$(SIGNOFF_OUT)/saida_mbt/report.json \
	  $(OPENROAD) $(BUILD)/checks/targets.log scripts/check_targets.tcl
check-targets-bad:
	@mkdir -p $(BUILD)/checks
	$(TARGETS_ENV) SLICE_REPORT=tests/cases/saida_slice_ir_report.json TOP_REPORT=tests/cases/saida_mbt_ir_report.json \
	  $(OPENROAD) $(BUILD)/checks/targets_bad.log scripts/check_targets.tcl

# the slice's cell area by class at each stage database
AREA_LEVEL ?= saida_slice
AREA_DIR = $(BUILD)/$(AREA_LEVEL)
AREA_STAGES ?= gpl=$(AREA_DIR)/place/$(AREA_LEVEL)_gpl.odb place=$(AREA_DIR)/place/$(AREA_LEVEL).odb cts=$(AREA_DIR)/cts/$(AREA_LEVEL).odb \
  grt=$(AREA_DIR)/route/$(AREA_LEVEL)_grt.odb routed=$(AREA_DIR)/final/$(AREA_LEVEL).odb eco=$(AREA_DIR)/eco/$(AREA_LEVEL).odb
.PHONY: area-by-class area-by-class-bad
area-by-class:
	@mkdir -p $(BUILD)/checks
	STAGES='$(AREA_STAGES)' TABLE=$(BUILD)/checks/area_by_class_$(AREA_LEVEL).txt \
	  $(OPENROAD) $(BUILD)/checks/area_by_class.log scripts/area_by_class.tcl
area-by-class-bad:
	@mkdir -p $(BUILD)/checks
	STAGES='gpl=$(AREA_DIR)/place/$(AREA_LEVEL)_gpl.odb bad=tests/cases/area_not_a_database.txt' \
	  $(OPENROAD) $(BUILD)/checks/area_by_class_bad.log scripts/area_by_class.tcl

# flat timing of the engine in every mode and at every corner
FLAT_MODES := func shift
FLAT_CORNERS := SS TT FF
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/saida_mbt/layout/final.v
FLAT_SLICE_NETLIST ?= $(SIGNOFF_OUT)/saida_slice/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/saida_mbt/parasitics/CORNER.spef
FLAT_SLICE_SPEF ?= $(SIGNOFF_OUT)/saida_slice/parasitics/CORNER.spef
FLAT_PLACED ?= 0
FLAT_OUT ?= $(BUILD)/flat_timing

# one session: $(call flat_timing,OUT_DIR,MODE,CORNER,EXTRA_SDC)
flat_timing = echo "flat timing, $(2) mode, $(3) corner$(if $(4), with $(4))" ; \
  env TOP=saida_mbt SLICE=saida_slice CORNER=$(3) SDC='constraints/saida_mbt_$(2).sdc $(4)' PLACED=$(FLAT_PLACED) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(subst CORNER,$(3),$(FLAT_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$(3),$(FLAT_SLICE_SPEF)) \
  LIBS='$(call kit_libs,$(3),$(LIB_FLAVOURS)) $(KIT)/$(MACRO_LIB).lib' \
  $(PIN) sta -no_init -no_splash -exit -threads $(THREADS) scripts/flat_timing.tcl > $(1)/$(2)_$(3).log 2>&1 || status=1 ; \
  grep -E '^(FAIL|setup WNS|hold WNS|note|FLAT TIMING)' $(1)/$(2)_$(3).log ;

.PHONY: check-flat-timing check-flat-timing-bad
check-flat-timing: $(KIT)/kit.done
	@mkdir -p $(FLAT_OUT)
	@status=0 ; $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(call flat_timing,$(FLAT_OUT),$(mode),$(corner),))) exit $$status
# the hold delay list of the top's second ECO round, from flat timing of
# the signed-off views at FF in functional mode (scripts/flat_hold_pins.tcl)
HOLD_PINS_RUN ?= the views in $(SIGNOFF_OUT)
.PHONY: top-eco2-hold-pins
top-eco2-hold-pins: $(KIT)/kit.done
	@mkdir -p $(FLAT_OUT)/hold_pins
	@status=0 ; export HOLD_PINS_OUT=flow/top/eco2_hold_pins.txt HOLD_PINS_RUN='$(HOLD_PINS_RUN)' HOLD_PINS_SLACK=2.5 HOLD_PINS_TARGET=4 \
	  HOLD_PINS_STEP=11 ; $(call flat_timing,$(FLAT_OUT)/hold_pins,func,FF,) status=0 ; grep -q '^note: .* hold delay pins written' \
	  $(FLAT_OUT)/hold_pins/func_FF.log || status=1 ; exit $$status
FLAT_BAD_CASES := tests/cases/flat_timing_hold_margin.sdc tests/cases/flat_timing_gate_held.sdc
check-flat-timing-bad: $(KIT)/kit.done
	@mkdir -p $(foreach case,$(FLAT_BAD_CASES),$(FLAT_OUT)/$(basename $(notdir $(case))))
	@status=0 ; $(foreach case,$(FLAT_BAD_CASES),$(call flat_timing,$(FLAT_OUT)/$(basename $(notdir $(case))),func,SS,$(case))) exit $$status

# every level from the checkout to GDS, then the sign-off command and the
# project's own scripts; this takes hours, so it runs outside CI
.PHONY: signoff
signoff:
	scripts/signoff_all.sh

# hand-off views for chip integration
-include flow/handoff.mk
