HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF

# Each level's views come from its ECO database (eco), or from the routed one
# (final) where there is no ECO yet. TOP_STAGE picks the top's.
SLICE_STAGE ?= eco
HANDOFF_RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# netlist, constraints of each mode and parasitics of each corner:
# $(call handoff_level,LEVEL,STAGE,RC_TCL)
define handoff_level
$(1)_HANDOFF_FROM := $$($(1)_OUT)/$(2)
$(1)_HANDOFF_SDC := $$(addprefix $(HANDOFF)/$(1)/,$$(notdir $$($(1)_SDC) $$($(1)_SHIFT_SDC)))
$(1)_HANDOFF_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef)

$(HANDOFF)/$(1)/copies.sha: FORCE
	$$(call stamp,$$($(1)_SDC) $$($(1)_SHIFT_SDC),$(2))

$(HANDOFF)/$(1)/$(1).v: $(HANDOFF)/$(1)/copies.sha $$($(1)_HANDOFF_FROM)/$(1).v
	cp $$($(1)_HANDOFF_FROM)/$(1).v $$@

$$($(1)_HANDOFF_SDC) &: $(HANDOFF)/$(1)/copies.sha
	cp $$($(1)_SDC) $$($(1)_SHIFT_SDC) $(HANDOFF)/$(1)/

$(HANDOFF)/$(1)/spef.sha: FORCE
	$$(call stamp,flow/scripts/handoff_spef.tcl $(3) $(HANDOFF_RCX_RULES),$(2) $(HANDOFF_CORNERS))

$$($(1)_HANDOFF_SPEF) &: $(HANDOFF)/$(1)/spef.sha $$($(1)_HANDOFF_FROM)/$(1).odb
	@mkdir -p $(HANDOFF)/logs
	env DESIGN=$(1) ODB=$$($(1)_HANDOFF_FROM)/$(1).odb RC_TCL=$(3) RCX_RULES=$(HANDOFF_RCX_RULES) \
	  CORNERS='$(HANDOFF_CORNERS)' SPEF_DIR=$(HANDOFF)/$(1) \
	  $$(OPENROAD) $(HANDOFF)/logs/$(1)_spef.log flow/scripts/handoff_spef.tcl
endef

$(eval $(call handoff_level,saida_slice,$(SLICE_STAGE),))
$(eval $(call handoff_level,saida_mbt,$(TOP_STAGE),$(TOP_FLOW)/layer_rc.tcl))

# stream-out as in the stages, with the technology file copied into the
# hand-off folder: $(call handoff_stream,LEVEL,DEF,LEF FILES,GDS FILES)
# Only the register file may stay empty, so a missing slice layout stops
# the top's stream-out.
define handoff_stream
@mkdir -p $(HANDOFF)/logs $(HANDOFF)/$(1)
$(PYTHON_EXE) $(KLAYOUT_TECH_COPY) --template $(KLAYOUT_TECH) --output $(HANDOFF)/$(1)/klayout.lyt \
  --lef-files $(3) --reference-dir $(dir $(2))
GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files='$(4)' \
  -rd seal_file= -rd out_file=$@.tmp.gds -rd tech_file=$(HANDOFF)/$(1)/klayout.lyt -rd layer_map= \
  -r $(DEF2STREAM) > $(HANDOFF)/logs/$(1)_gds.log 2>&1
mv $@.tmp.gds $@
endef

HANDOFF_SLICE_GDS := $(HANDOFF)/saida_slice/saida_slice.gds
HANDOFF_TOP_GDS := $(HANDOFF)/saida_mbt/saida_mbt.gds

$(HANDOFF)/gds.sha: FORCE
	$(call stamp,$(KLAYOUT_TECH) $(KLAYOUT_TECH_COPY) $(DEF2STREAM) $(GDS_FILES),$(SLICE_STAGE) $(TOP_STAGE) $(GDS_ALLOW_EMPTY))

$(HANDOFF_SLICE_GDS): $(HANDOFF)/gds.sha $(saida_slice_HANDOFF_FROM)/saida_slice.def
	$(call handoff_stream,saida_slice,$(saida_slice_HANDOFF_FROM)/saida_slice.def,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),$(GDS_FILES))

$(HANDOFF_TOP_GDS): $(HANDOFF)/gds.sha $(saida_mbt_HANDOFF_FROM)/saida_mbt.def $(HANDOFF_SLICE_GDS) $(SLICE_LEF)
	$(call handoff_stream,saida_mbt,$(saida_mbt_HANDOFF_FROM)/saida_mbt.def,$(TECH_LEF) $(CELL_LEFS) $(SLICE_LEF),$(GDS_FILES) $(HANDOFF_SLICE_GDS))

# timing model of the top at each corner and its abstract, written by the
# stages' own views script with the slice's Liberty of the corner
HANDOFF_TOP_VIEWS := $(HANDOFF)/saida_mbt/views
HANDOFF_TOP_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/saida_mbt_$(corner).lib)
HANDOFF_TOP_LEF := $(HANDOFF_TOP_VIEWS)/saida_mbt.lef

$(HANDOFF_TOP_VIEWS)/inputs.sha: FORCE
	$(call stamp,flow/scripts/views.tcl flow/scripts/open.tcl $(saida_mbt_SDC),$(TOP_STAGE) $(LIB_FLAVOURS) $(SLICE_VIEWS))

$(HANDOFF_TOP_VIEWS)/saida_mbt_%.lib: $(HANDOFF_TOP_VIEWS)/inputs.sha $(saida_mbt_HANDOFF_FROM)/saida_mbt.odb \
  $(HANDOFF)/saida_mbt/saida_mbt_%.spef $(SLICE_VIEWS)/saida_slice_%.lib $(SLICE_LEF) $(KIT)/kit.done
	@mkdir -p $(HANDOFF)/logs
	env $(saida_mbt_ENV) OUT=$(HANDOFF)/saida_mbt CORNER=$* \
	  LIBS='$(call kit_libs,$*,$(LIB_FLAVOURS)) $(SLICE_VIEWS)/saida_slice_$*.lib' \
	  VIEWS_ODB=$(saida_mbt_HANDOFF_FROM)/saida_mbt.odb VIEWS_SPEF=$(HANDOFF)/saida_mbt/saida_mbt_$*.spef \
	  $(OPENROAD) $(HANDOFF)/logs/saida_mbt_views_$*.log flow/scripts/views.tcl

# Every session rewrites the views' SDC before it reads it, so the corners
# run one after another even under make -j.
$(HANDOFF_TOP_VIEWS)/saida_mbt_TT.lib: | $(HANDOFF_TOP_VIEWS)/saida_mbt_SS.lib
$(HANDOFF_TOP_VIEWS)/saida_mbt_FF.lib: | $(HANDOFF_TOP_VIEWS)/saida_mbt_TT.lib
$(HANDOFF_TOP_LEF): $(HANDOFF_TOP_VIEWS)/saida_mbt_SS.lib

HANDOFF_VIEWS := $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_LEF) $(HANDOFF_TOP_LIBS) \
  $(foreach level,saida_mbt saida_slice,$(HANDOFF)/$(level)/$(level).v $($(level)_HANDOFF_SPEF) $($(level)_HANDOFF_SDC))

# checks on what is handed over
handoff_check_libs = $(foreach corner,$(HANDOFF_CORNERS),\
  LIBS_$(corner)='$(call kit_libs,$(corner),$(LIB_FLAVOURS)) $(subst CORNER,$(corner),$(1))')
HANDOFF_CHECK_SLICE := env DESIGN=saida_slice CORNERS='$(HANDOFF_CORNERS)' OUT=$(HANDOFF)/checks \
  NETLIST=$(HANDOFF)/saida_slice/saida_slice.v SPEFS='$(saida_slice_HANDOFF_SPEF)' BLOCKS=$(MACRO_LIB):10 \
  $(call handoff_check_libs,$(KIT)/$(MACRO_LIB).lib)
HANDOFF_CHECK_TOP := env DESIGN=saida_mbt CORNERS='$(HANDOFF_CORNERS)' OUT=$(HANDOFF)/checks \
  NETLIST=$(HANDOFF)/saida_mbt/saida_mbt.v SPEFS='$(saida_mbt_HANDOFF_SPEF)' BLOCKS=saida_slice:8 \
  MODEL_CLOCK=core_clk MODEL_OUTPUT=m_axis_tvalid $(call handoff_check_libs,$(SLICE_VIEWS)/saida_slice_CORNER.lib)
HANDOFF_STA := $(PIN) sta -no_init -no_splash -exit -threads $(THREADS) flow/scripts/handoff_check.tcl

# a check's output goes to its log, and its summary to the terminal:
# $(call handoff_check,LOG,COMMAND)
handoff_check = $(2) > $(HANDOFF)/logs/$(1).log 2>&1 ; status=$$? ; \
  grep -E '^(FAIL|note|model|HANDOFF)' $(HANDOFF)/logs/$(1).log ; exit $$status

$(HANDOFF)/checks/inputs.sha: FORCE
	$(call stamp,flow/scripts/handoff_check.tcl flow/scripts/handoff_check_lef.tcl flow/scripts/handoff_check_gds.py,$(HANDOFF_CORNERS))

$(HANDOFF)/checks/passed: $(HANDOFF)/checks/inputs.sha $(HANDOFF_VIEWS) $(KIT)/kit.done
	$(call handoff_check,check_saida_slice,$(HANDOFF_CHECK_SLICE) $(HANDOFF_STA))
	$(call handoff_check,check_saida_mbt,$(HANDOFF_CHECK_TOP) MODEL_LIBS='$(HANDOFF_TOP_LIBS)' $(HANDOFF_STA))
	$(call handoff_check,check_lef,DESIGN=saida_mbt LEF=$(HANDOFF_TOP_LEF) LIBERTY=$(HANDOFF_TOP_VIEWS)/saida_mbt_SS.lib \
	  $(OPENROAD) /dev/null flow/scripts/handoff_check_lef.tcl)
	$(call handoff_check,check_gds,$(KLAYOUT) -zz -rd gds=$(HANDOFF_TOP_GDS) -rd design=saida_mbt -rd blocks=saida_slice:8 \
	  -rd allow_empty='$(GDS_ALLOW_EMPTY)' -r flow/scripts/handoff_check_gds.py)
	touch $@

.PHONY: handoff handoff-bad
handoff: $(HANDOFF)/checks/passed

# the SS model given for every corner must fail the corner order
handoff-bad: $(HANDOFF_VIEWS) $(KIT)/kit.done
	$(call handoff_check,check_bad,$(HANDOFF_CHECK_TOP) \
	  MODEL_LIBS='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_VIEWS)/saida_mbt_SS.lib)' $(HANDOFF_STA))
