# Physical flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
BUILD := ../build/flow
STAGE := python3 common/run_stage.py

.PHONY: help
help:
	@echo "levels: $(LEVELS)"
	@echo "targets: LEVEL-synth LEVEL-floorplan LEVEL-place-global LEVEL-place LEVEL-check"
	@echo "         LEVEL-abstract LEVEL-image ci clean"

# Platform views
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_R
TAP_DISTANCE := 25

vt_tag = $(patsubst %VT,%,$(1))
sc_lefs = $(foreach vt,$(1),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
sc_libs = $(foreach vt,$(2),\
	$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

# Threshold flavours. Synthesis maps to LVT and RVT, and only timing repair may use SLVT.
SYNTH_LIBS := $(call sc_libs,SS,LVT RVT)
SC_LEFS := $(call sc_lefs,LVT RVT SLVT)
SLOW_LIBS := $(call sc_libs,SS,LVT RVT SLVT)
FAST_LIBS := $(call sc_libs,FF,LVT RVT SLVT)
SLVT_CELLS := *_ASAP7_75t_SL

# Cells kept out of mapping and repair. The kit bars the xp and x1p sizes, and only
# DFFHQNx1 to x3 have scan twins (SDFHx1 to x3), so every other flop is barred too.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
TIEHI_CELL_AND_PORT := TIEHIx1_ASAP7_75t_L H
TIELO_CELL_AND_PORT := TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_L A Y

# Synthesis of one level, $(1). The level sets $(1)_RTL (files in elaboration order),
# $(1)_LIBDIR (folder searched for other modules, or empty), $(1)_MACRO_LIBS (views of
# memories and hardened partitions) and $(1)_CLOCK_PERIOD_PS.
define synth_stage
.PHONY: $(1)-synth
$(1)-synth:
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@$(STAGE) --name $(1)-synth \
	  --stamp $(BUILD)/$(1)/1_synth.stamp --log $(BUILD)/$(1)/logs/1_synth.log \
	  --inputs common/synth.tcl common/cell_count.py $(wildcard ../rtl/*.sv) $(SYNTH_LIBS) $($(1)_MACRO_LIBS) \
	  --outputs $(BUILD)/$(1)/1_synth.v -- \
	  env TMPDIR=/tmp DESIGN=$(1) CLOCK_PERIOD_PS=$($(1)_CLOCK_PERIOD_PS) THREADS=$(THREADS) \
	    RTL_FILES="$($(1)_RTL)" RTL_LIBDIR="$($(1)_LIBDIR)" RTL_DEFINES="$($(1)_DEFINES)" \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
	    DONT_USE="$(DONT_USE)" TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" \
	    TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" MIN_BUF_CELL_AND_PORTS="$(MIN_BUF_CELL_AND_PORTS)" \
	    SYNTH_NETLIST=$(BUILD)/$(1)/1_synth.v SYNTH_REPORT=$(BUILD)/$(1)/reports/synth_stat.txt \
	    CELL_COUNT_REPORT=$(BUILD)/$(1)/reports/synth_cells.txt \
	  sh -c 'yosys -c common/synth.tcl && python3 common/cell_count.py $$$$SYNTH_NETLIST | tee $$$$CELL_COUNT_REPORT'
endef

# Levels, each a block of rules in LEVEL/level.mk. A level adds its own checks to ci.
.PHONY: ci
LEVELS := $(patsubst %/level.mk,%,$(wildcard */level.mk))
include $(wildcard */level.mk)

.PHONY: clean
clean:
	rm -rf $(BUILD)
