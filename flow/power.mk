# point-to-point resistance from the bumps to every register file, on the
# routed grids of the top and of the slice
POWER_OUT ?= $(BUILD)/power
P2P_TOP_ODB ?= $(saida_mbt_OUT)/final/saida_mbt.odb
P2P_SLICE_ODB ?= $(saida_slice_OUT)/eco/saida_slice.odb
P2P_BUMPS := signoff/saida_mbt.bumps.toml
SUPPLY_V := 0.63

# set_layer_rc takes the units of the first Liberty read
P2P_ENV := PLATFORM_DIR=$(PLATFORM_DIR) LAYER_RC=flow/top/layer_rc.tcl \
  UNITS_LIB=$(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
P2P := $(PIN) env OPENBLAS_NUM_THREADS=$(THREADS) $(PYTHON_EXE) scripts/p2p_resistance.py --macro $(MACRO_LIB)

# the supply wires of one database: $(call p2p_grid,ODB,GRID)
p2p_grid = env $(P2P_ENV) ODB=$(1) GRID=$(2) $(OPENROAD) $(2:.grid=.log) scripts/p2p_resistance.tcl

.PHONY: power-p2p power-p2p-bad power-ir-maps
power-p2p:
	@mkdir -p $(POWER_OUT)
	$(call p2p_grid,$(P2P_TOP_ODB),$(POWER_OUT)/saida_mbt.grid)
	$(call p2p_grid,$(P2P_SLICE_ODB),$(POWER_OUT)/saida_slice.grid)
	$(P2P) --grid $(POWER_OUT)/saida_mbt.grid --block $(POWER_OUT)/saida_slice.grid --bumps $(P2P_BUMPS) \
	  --count 80 --macro-power signoff/saida_slice.limits.toml --volts $(SUPPLY_V) --report $(POWER_OUT)/p2p_resistance.txt

# a register file whose strap reaches no feed point; this must fail
power-p2p-bad:
	@mkdir -p $(POWER_OUT)
	$(P2P) --grid tests/cases/p2p_disconnected_macro.grid --count 2 --report $(POWER_OUT)/p2p_bad.txt

# pictures of the static drop that sign-off found at each level, coloured
# up to the level's own limit
IR_TOP ?= $(SIGNOFF_OUT)/saida_mbt/ir
IR_SLICE ?= $(SIGNOFF_OUT)/saida_slice/ir
IR_MAP := $(PIN) $(PYTHON_EXE) scripts/ir_map.py --volts $(SUPPLY_V)

power-ir-maps:
	@mkdir -p $(POWER_OUT)
	$(call p2p_grid,$(P2P_TOP_ODB),$(POWER_OUT)/saida_mbt.grid)
	$(IR_MAP) --vdd $(IR_TOP)/VDD.voltage.csv --vss $(IR_TOP)/VSS.voltage.csv --blocks $(POWER_OUT)/saida_mbt.grid \
	  --size 1050.048 150.048 --limits signoff/saida_mbt.limits.toml --output $(POWER_OUT)/saida_mbt_ir.png
	$(call p2p_grid,$(P2P_SLICE_ODB),$(POWER_OUT)/saida_slice.grid)
	$(IR_MAP) --vdd $(IR_SLICE)/VDD.voltage.csv --vss $(IR_SLICE)/VSS.voltage.csv --blocks $(POWER_OUT)/saida_slice.grid \
	  --size 120.96 119.88 --zoom 3 --stack columns --limits signoff/saida_slice.limits.toml \
	  --output $(POWER_OUT)/saida_slice_ir.png
