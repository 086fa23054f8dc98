# Trie segment partition

SEGMENT := trie_segment
SEGMENT_BUILD := $(BUILD)/$(SEGMENT)

# Synthesis
trie_segment_RTL := ../rtl/fib_pkg.sv ../rtl/trie_segment.sv
trie_segment_LIBDIR := ../rtl
trie_segment_MACRO_LIBS := $(LIB_DIR)/fakeram_256x64.lib
trie_segment_CLOCK_PERIOD_PS := 941
$(eval $(call synth_stage,$(SEGMENT)))

# Settings by stage
SEGMENT_MACRO_LEFS := $(LEF_DIR)/fakeram_256x64.lef
SEGMENT_FLOORPLAN := CORE_UTILIZATION=0.53 CORE_ASPECT=2.0 CORE_MARGIN=1.08 \
	PIN_CHANNEL_MIN=3.0 MACRO_HALO=1.0 PIN_LAYER=M5 PIN_DEPTH=0.4 CLOCK_PIN_GAP_TRACKS=8 \
	MEMORY_PIN_LAYER=M4 MEMORY_ADDRESS_PIN=addr_in
SEGMENT_PLACE := PLACE_DENSITY=0.60 CELL_PAD=1 MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 \
	SETUP_MARGIN=0.0 HOLD_MARGIN=20
SEGMENT_SDC ?= $(wildcard ../constraints/trie_segment.sdc ../constraints/trie_segment_scan.sdc)
SEGMENT_VIEWS := TECH_LEF=$(TECH_LEF) SC_LEFS="$(SC_LEFS)" MACRO_LEFS="$(SEGMENT_MACRO_LEFS)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" MACRO_LIBS="$(trie_segment_MACRO_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) FLOW_COMMON=common THREADS=$(THREADS) DESIGN=$(SEGMENT)
SEGMENT_OPENROAD := openroad -no_splash -exit -threads $(THREADS)

.PHONY: $(SEGMENT)-floorplan $(SEGMENT)-place-global $(SEGMENT)-place $(SEGMENT)-check $(SEGMENT)-abstract $(SEGMENT)-image

# Floorplan: size, memories, taps, power grid and pins
$(SEGMENT)-floorplan: $(SEGMENT)-synth
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/2_floorplan.stamp --log $(SEGMENT_BUILD)/logs/2_floorplan.log \
	  --inputs $(SEGMENT)/floorplan.py $(SEGMENT)/pdn.tcl common/floorplan_checks.py $(SEGMENT_BUILD)/1_synth.v \
	    $(TECH_LEF) $(SC_LEFS) $(SEGMENT_MACRO_LEFS) $(SLOW_LIBS) $(trie_segment_MACRO_LIBS) \
	  --outputs $(SEGMENT_BUILD)/2_floorplan.odb -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_FLOORPLAN) PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) \
	    TAP_DISTANCE=$(TAP_DISTANCE) PDN_TCL=$(SEGMENT)/pdn.tcl \
	    SYNTH_NETLIST=$(SEGMENT_BUILD)/1_synth.v OUTPUT=$(SEGMENT_BUILD)/2_floorplan.odb \
	  openroad -no_splash -python -threads $(THREADS) $(SEGMENT)/floorplan.py

# Global placement, which also rejects bad constraints
$(SEGMENT)-place-global: $(SEGMENT)-floorplan
	@test -n "$(SEGMENT_SDC)" || { echo "$@: no constraints/trie_segment.sdc (or SEGMENT_SDC=...)" >&2; exit 1; }
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/3_place_global.stamp --log $(SEGMENT_BUILD)/logs/3_place_global.log \
	  --inputs $(SEGMENT)/place_global.tcl common/corners.tcl common/read_sdc.tcl $(SEGMENT_SDC) \
	    $(SEGMENT_BUILD)/2_floorplan.odb $(SLOW_LIBS) $(FAST_LIBS) $(trie_segment_MACRO_LIBS) \
	  --outputs $(SEGMENT_BUILD)/3_place_global.odb -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_PLACE) SDC="$(SEGMENT_SDC)" DONT_USE="$(DONT_USE)" SLVT_CELLS="$(SLVT_CELLS)" \
	    INPUT=$(SEGMENT_BUILD)/2_floorplan.odb OUTPUT=$(SEGMENT_BUILD)/3_place_global.odb \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/place_global.tcl

# Repair, legalization and timing repair at both corners
$(SEGMENT)-place: $(SEGMENT)-place-global
	@mkdir -p $(SEGMENT_BUILD)/reports
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/4_place_detail.stamp --log $(SEGMENT_BUILD)/logs/4_place_detail.log \
	  --inputs $(SEGMENT)/place_detail.tcl common/corners.tcl common/read_sdc.tcl $(SEGMENT_SDC) \
	    $(SEGMENT_BUILD)/3_place_global.odb $(SLOW_LIBS) $(FAST_LIBS) $(trie_segment_MACRO_LIBS) \
	  --outputs $(SEGMENT_BUILD)/4_place_detail.odb -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_PLACE) SDC="$(SEGMENT_SDC)" DONT_USE="$(DONT_USE)" SLVT_CELLS="$(SLVT_CELLS)" \
	    INPUT=$(SEGMENT_BUILD)/3_place_global.odb OUTPUT=$(SEGMENT_BUILD)/4_place_detail.odb \
	    REPORTS=$(SEGMENT_BUILD)/reports \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/place_detail.tcl

# Floorplan and scan targets, always checked afresh
$(SEGMENT)-check: $(SEGMENT)-place
	@echo "$@: checking $(SEGMENT_BUILD)/4_place_detail.odb"
	@openroad -no_splash -python checks/placed_design.py $(SEGMENT_BUILD)/4_place_detail.odb checks/$(SEGMENT).toml \
	  > $(SEGMENT_BUILD)/logs/check.log 2>&1; status=$$?; \
	  grep -v "ORD-0039\|swig/python" $(SEGMENT_BUILD)/logs/check.log; exit $$status

# Placed abstract for the block: one LEF, and one timing model a corner, each in its own session
SEGMENT_VIEWS_DIR := $(SEGMENT_BUILD)/views
SEGMENT_ABSTRACT = $(STAGE) --name $@-$(1) --stamp $(SEGMENT_VIEWS_DIR)/$(1).stamp --log $(SEGMENT_BUILD)/logs/abstract_$(1).log \
	  --inputs $(SEGMENT)/abstract.tcl common/read_sdc.tcl $(SEGMENT_SDC) $(SEGMENT_BUILD)/4_place_detail.odb \
	    $(2) $(trie_segment_MACRO_LIBS) \
	  --outputs $(SEGMENT_VIEWS_DIR)/$(SEGMENT)_$(1).lib $(3) -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_PLACE) SDC="$(SEGMENT_SDC)" SKIP_DRIVING_CELLS=1 CORNER=$(1) CORNER_LIBS="$(2)" \
	    INPUT=$(SEGMENT_BUILD)/4_place_detail.odb TIMING_MODEL=$(SEGMENT_VIEWS_DIR)/$(SEGMENT)_$(1).lib \
	    $(if $(3),ABSTRACT_LEF=$(3)) \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/abstract.tcl
$(SEGMENT)-abstract: $(SEGMENT)-place
	@mkdir -p $(SEGMENT_VIEWS_DIR)
	@$(call SEGMENT_ABSTRACT,slow,$(call sc_libs,SS,LVT RVT SLVT),$(SEGMENT_VIEWS_DIR)/$(SEGMENT).lef)
	@$(call SEGMENT_ABSTRACT,fast,$(call sc_libs,FF,LVT RVT SLVT),)

# Layout picture of the placed partition
$(SEGMENT)-image: $(SEGMENT)-place
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/image.stamp --log $(SEGMENT_BUILD)/logs/image.log \
	  --inputs common/layout_image.py $(SEGMENT_BUILD)/4_place_detail.odb \
	  --outputs $(SEGMENT_BUILD)/4_place_detail.png -- \
	  sh -c 'echo "read_db $(SEGMENT_BUILD)/4_place_detail.odb; write_def $(SEGMENT_BUILD)/4_place_detail.def" \
	      | openroad -no_splash -exit && \
	    env QT_QPA_PLATFORM=offscreen DEF=$(SEGMENT_BUILD)/4_place_detail.def IMAGE=$(SEGMENT_BUILD)/4_place_detail.png \
	      LEFS="$(TECH_LEF) $(SC_LEFS) $(SEGMENT_MACRO_LEFS)" klayout -zz -r common/layout_image.py'

# Continuous integration: the partition through placement, then its targets
ci: $(SEGMENT)-check
