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

# Floorplan: size, memories, taps, power grid and pins, then every flop on its scan twin
$(SEGMENT)-floorplan: $(SEGMENT)-synth
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/2_floorplan.stamp --log $(SEGMENT_BUILD)/logs/2_floorplan.log \
	  --inputs $(SEGMENT)/floorplan.py $(SEGMENT)/pdn.tcl common/floorplan_checks.py common/scan_swap.py \
	    $(SEGMENT_BUILD)/1_synth.v $(TECH_LEF) $(SC_LEFS) $(SEGMENT_MACRO_LEFS) $(SLOW_LIBS) $(trie_segment_MACRO_LIBS) \
	  --outputs $(SEGMENT_BUILD)/2_1_floorplan.odb $(SEGMENT_BUILD)/2_floorplan.odb -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_FLOORPLAN) PLACE_SITE=$(PLACE_SITE) TAP_CELL=$(TAP_CELL) \
	    TAP_DISTANCE=$(TAP_DISTANCE) PDN_TCL=$(SEGMENT)/pdn.tcl \
	    SYNTH_NETLIST=$(SEGMENT_BUILD)/1_synth.v OUTPUT=$(SEGMENT_BUILD)/2_1_floorplan.odb \
	  sh -c 'openroad -no_splash -python -threads $(THREADS) $(SEGMENT)/floorplan.py && \
	    openroad -no_splash -exit -python common/scan_swap.py $(SEGMENT_BUILD)/2_1_floorplan.odb $(SEGMENT_BUILD)/2_floorplan.odb'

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

# Scan chains stitched by placement. The global placement database stays unstitched
# for the scan insertion test, which stitches its own copy.
SEGMENT_CHAINS := $(SEGMENT_BUILD)/scan_chains.txt
$(SEGMENT)-scan: $(SEGMENT)-place-global
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/3_scan.stamp --log $(SEGMENT_BUILD)/logs/3_scan.log \
	  --inputs common/scan_stitch.py $(SEGMENT_BUILD)/3_place_global.odb \
	  --outputs $(SEGMENT_BUILD)/3_scan.odb $(SEGMENT_CHAINS) -- \
	  openroad -no_splash -exit -python common/scan_stitch.py \
	    $(SEGMENT_BUILD)/3_place_global.odb $(SEGMENT_BUILD)/3_scan.odb $(SEGMENT_CHAINS)

# Repair, legalization and timing repair at both corners
$(SEGMENT)-place: $(SEGMENT)-scan
	@mkdir -p $(SEGMENT_BUILD)/reports
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/4_place_detail.stamp --log $(SEGMENT_BUILD)/logs/4_place_detail.log \
	  --inputs $(SEGMENT)/place_detail.tcl common/corners.tcl common/read_sdc.tcl $(SEGMENT_SDC) \
	    $(SEGMENT_BUILD)/3_scan.odb $(SLOW_LIBS) $(FAST_LIBS) $(trie_segment_MACRO_LIBS) \
	  --outputs $(SEGMENT_BUILD)/4_place_detail.odb -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_PLACE) SDC="$(SEGMENT_SDC)" DONT_USE="$(DONT_USE)" SLVT_CELLS="$(SLVT_CELLS)" \
	    INPUT=$(SEGMENT_BUILD)/3_scan.odb OUTPUT=$(SEGMENT_BUILD)/4_place_detail.odb \
	    REPORTS=$(SEGMENT_BUILD)/reports \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/place_detail.tcl

# Floorplan and scan targets, always checked afresh
$(SEGMENT)-check: $(SEGMENT)-place
	@echo "$@: checking $(SEGMENT_BUILD)/4_place_detail.odb"
	@openroad -no_splash -python checks/placed_design.py $(SEGMENT_BUILD)/4_place_detail.odb checks/$(SEGMENT).toml \
	  > $(SEGMENT_BUILD)/logs/check.log 2>&1; status=$$?; \
	  grep -v "ORD-0039\|swig/python" $(SEGMENT_BUILD)/logs/check.log; exit $$status
	@openroad -no_splash -exit -python common/scan_chains.py $(SEGMENT_BUILD)/4_place_detail.odb checks/$(SEGMENT).toml \
	  > $(SEGMENT_BUILD)/logs/check_chains.log 2>&1; status=$$?; \
	  grep -v "ORD-0039\|swig/python" $(SEGMENT_BUILD)/logs/check_chains.log; exit $$status

# Settings of the clock tree, routing and fill. Hold repair on the propagated tree keeps
# 35 ps because extraction takes about 22 ps of hold from the global-route estimate, and
# flat timing at the block takes another 4 to 6 ps.
SEGMENT_CTS := POST_CTS_HOLD_MARGIN=35 CLOCK_ROOT_BUFFER=BUFx12_ASAP7_75t_L \
	CLOCK_BUFFERS="BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L" CLOCK_WIRE_LAYER=M5 \
	DATA_PORTS="in_* upd_* out_* rst_n"
SEGMENT_ROUTE := ROUTING_ADJUSTMENT=0.25 \
	FILL_CELLS="$(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))"
SEGMENT_IMAGE_WIRES := M2 M3 M4
SEGMENT_TIMING_INPUTS := common/corners.tcl common/read_sdc.tcl common/clock_report.tcl $(SEGMENT_SDC) \
	$(SLOW_LIBS) $(FAST_LIBS) $(trie_segment_MACRO_LIBS)
SEGMENT_ENV := env $(SEGMENT_VIEWS) $(SEGMENT_PLACE) $(SEGMENT_CTS) $(SEGMENT_ROUTE) SDC="$(SEGMENT_SDC)" \
	DONT_USE="$(DONT_USE)" SLVT_CELLS="$(SLVT_CELLS)" REPORTS=$(SEGMENT_BUILD)/reports

.PHONY: $(SEGMENT)-cts $(SEGMENT)-route-global $(SEGMENT)-route $(SEGMENT)-final $(SEGMENT)-gds
.PHONY: $(SEGMENT)-views $(SEGMENT)-scan-check $(SEGMENT)-check-final $(SEGMENT)-image-final

# Clock tree, then setup and hold repair against the propagated clock
$(SEGMENT)-cts: $(SEGMENT)-place
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/5_cts.stamp --log $(SEGMENT_BUILD)/logs/5_cts.log \
	  --inputs $(SEGMENT)/cts.tcl $(SEGMENT_TIMING_INPUTS) $(SEGMENT_BUILD)/4_place_detail.odb \
	  --outputs $(SEGMENT_BUILD)/5_cts.odb -- \
	  $(SEGMENT_ENV) INPUT=$(SEGMENT_BUILD)/4_place_detail.odb OUTPUT=$(SEGMENT_BUILD)/5_cts.odb \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/cts.tcl

# Global route, antenna check and repair on the routes
$(SEGMENT)-route-global: $(SEGMENT)-cts
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/6_route_global.stamp --log $(SEGMENT_BUILD)/logs/6_route_global.log \
	  --inputs $(SEGMENT)/route_global.tcl $(SEGMENT_TIMING_INPUTS) $(SEGMENT_BUILD)/5_cts.odb \
	  --outputs $(SEGMENT_BUILD)/6_route_global.odb -- \
	  $(SEGMENT_ENV) INPUT=$(SEGMENT_BUILD)/5_cts.odb OUTPUT=$(SEGMENT_BUILD)/6_route_global.odb \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/route_global.tcl

# Detailed route
$(SEGMENT)-route: $(SEGMENT)-route-global
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/7_route.stamp --log $(SEGMENT_BUILD)/logs/7_route.log \
	  --inputs $(SEGMENT)/route_detail.tcl $(SEGMENT_BUILD)/6_route_global.odb \
	  --outputs $(SEGMENT_BUILD)/7_route.odb -- \
	  $(SEGMENT_ENV) INPUT=$(SEGMENT_BUILD)/6_route_global.odb OUTPUT=$(SEGMENT_BUILD)/7_route.odb \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/route_detail.tcl

# Fill, final database, DEF and netlist, and extracted parasitics
SEGMENT_FINAL_FILES := $(SEGMENT_BUILD)/final.odb $(SEGMENT_BUILD)/final.def $(SEGMENT_BUILD)/final.v \
	$(SEGMENT_BUILD)/final.spef
SEGMENT_FINAL_INPUT ?= $(SEGMENT_BUILD)/7_route.odb
$(SEGMENT)-final: $(SEGMENT)-route
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/final.stamp --log $(SEGMENT_BUILD)/logs/8_final.log \
	  --inputs $(SEGMENT)/final.tcl $(SEGMENT_TIMING_INPUTS) $(SEGMENT_FINAL_INPUT) \
	  --outputs $(SEGMENT_FINAL_FILES) -- \
	  $(SEGMENT_ENV) INPUT=$(SEGMENT_FINAL_INPUT) OUTPUT=$(SEGMENT_BUILD)/final.odb \
	    FINAL_DEF=$(SEGMENT_BUILD)/final.def FINAL_NETLIST=$(SEGMENT_BUILD)/final.v \
	    FINAL_SPEF=$(SEGMENT_BUILD)/final.spef \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/final.tcl

# Stream out with KLayout. The technology file is written next to the DEF, because the
# platform's template lists its LEFs relative to the DEF's folder. The memories have no
# layout in the platform and stay empty cells.
SEGMENT_GDS_FILES := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(SEGMENT)-gds: $(SEGMENT)-final
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/gds.stamp --log $(SEGMENT_BUILD)/logs/9_gds.log \
	  --inputs $(SEGMENT_BUILD)/final.def $(TECH_LEF) $(SC_LEFS) $(SEGMENT_MACRO_LEFS) $(SEGMENT_GDS_FILES) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --outputs $(SEGMENT_BUILD)/final.gds -- \
	  sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --output $(SEGMENT_BUILD)/klayout.lyt --lef-files $(TECH_LEF) $(SC_LEFS) $(SEGMENT_MACRO_LEFS) \
	      --reference-dir $(SEGMENT_BUILD) && \
	    env GDS_ALLOW_EMPTY="fakeram.*" QT_QPA_PLATFORM=offscreen klayout -zz \
	      -rd design_name=$(SEGMENT) -rd in_def=$(SEGMENT_BUILD)/final.def -rd in_files="$(SEGMENT_GDS_FILES)" \
	      -rd seal_file= -rd out_file=$(SEGMENT_BUILD)/final.gds -rd tech_file=$(SEGMENT_BUILD)/klayout.lyt \
	      -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py'

# Scan shift through the final netlist
$(SEGMENT)-scan-check: $(SEGMENT)-final
	@echo "$@: shifting through $(SEGMENT_BUILD)/final.v"
	@python3 ../tests/scan/shift_check.py --netlist $(SEGMENT_BUILD)/final.v --chains $(SEGMENT_CHAINS) \
	  --top $(SEGMENT) --work $(SEGMENT_BUILD)/shift_check

# Floorplan, scan and chain targets on the final database
$(SEGMENT)-check-final: $(SEGMENT)-final
	@echo "$@: checking $(SEGMENT_BUILD)/final.odb"
	@openroad -no_splash -python checks/placed_design.py $(SEGMENT_BUILD)/final.odb checks/$(SEGMENT).toml \
	  > $(SEGMENT_BUILD)/logs/check_final.log 2>&1; status=$$?; \
	  grep -v "ORD-0039\|swig/python" $(SEGMENT_BUILD)/logs/check_final.log; exit $$status
	@openroad -no_splash -exit -python common/scan_chains.py $(SEGMENT_BUILD)/final.odb checks/$(SEGMENT).toml \
	  > $(SEGMENT_BUILD)/logs/check_final_chains.log 2>&1; status=$$?; \
	  grep -v "ORD-0039\|swig/python" $(SEGMENT_BUILD)/logs/check_final_chains.log; exit $$status

# Views for the block: one LEF, and one timing model a corner, each in its own session.
# The routed views go to views/, which the block reads. The placed abstract lets the
# block start before the partition is routed.
SEGMENT_VIEWS_DIR := $(SEGMENT_BUILD)/views
SEGMENT_PLACED_VIEWS_DIR := $(SEGMENT_BUILD)/views_placed
SEGMENT_ABSTRACT = $(STAGE) --name $@-$(1) --stamp $(4)/$(1).stamp --log $(SEGMENT_BUILD)/logs/abstract_$(notdir $(4))_$(1).log \
	  --inputs $(SEGMENT)/abstract.tcl common/read_sdc.tcl common/model_early_arcs.py $(SEGMENT_SDC) $(5) $(6) $(2) $(trie_segment_MACRO_LIBS) \
	  --outputs $(4)/$(SEGMENT)_$(1).lib $(if $(6),$(4)/$(SEGMENT)_$(1).lib.insertion) $(3) -- \
	  env $(SEGMENT_VIEWS) $(SEGMENT_PLACE) SDC="$(SEGMENT_SDC)" SKIP_DRIVING_CELLS=1 CORNER=$(1) CORNER_LIBS="$(2)" \
	    INPUT=$(5) TIMING_MODEL=$(4)/$(SEGMENT)_$(1).lib $(if $(3),ABSTRACT_LEF=$(3)) $(if $(6),SPEF=$(6)) \
	    $(if $(7),VIEW_SDC=$(7)) \
	  $(SEGMENT_OPENROAD) $(SEGMENT)/abstract.tcl
$(SEGMENT)-abstract: $(SEGMENT)-place
	@mkdir -p $(SEGMENT_PLACED_VIEWS_DIR)
	@$(call SEGMENT_ABSTRACT,slow,$(call sc_libs,SS,LVT RVT SLVT),$(SEGMENT_PLACED_VIEWS_DIR)/$(SEGMENT).lef,$(SEGMENT_PLACED_VIEWS_DIR),$(SEGMENT_BUILD)/4_place_detail.odb)
	@$(call SEGMENT_ABSTRACT,fast,$(call sc_libs,FF,LVT RVT SLVT),,$(SEGMENT_PLACED_VIEWS_DIR),$(SEGMENT_BUILD)/4_place_detail.odb)

# Routed views: LEF, timing models at slow, fast and typical from the extracted
# parasitics, the final netlist, the SPEF and the constraints as read
$(SEGMENT)-views: $(SEGMENT)-final
	@mkdir -p $(SEGMENT_VIEWS_DIR)
	@$(call SEGMENT_ABSTRACT,slow,$(call sc_libs,SS,LVT RVT SLVT),$(SEGMENT_VIEWS_DIR)/$(SEGMENT).lef,$(SEGMENT_VIEWS_DIR),$(SEGMENT_BUILD)/final.odb,$(SEGMENT_BUILD)/final.spef,$(SEGMENT_VIEWS_DIR)/$(SEGMENT).sdc)
	@$(call SEGMENT_ABSTRACT,fast,$(call sc_libs,FF,LVT RVT SLVT),,$(SEGMENT_VIEWS_DIR),$(SEGMENT_BUILD)/final.odb,$(SEGMENT_BUILD)/final.spef)
	@$(call SEGMENT_ABSTRACT,typical,$(call sc_libs,TT,LVT RVT SLVT),,$(SEGMENT_VIEWS_DIR),$(SEGMENT_BUILD)/final.odb,$(SEGMENT_BUILD)/final.spef)
	@cp $(SEGMENT_BUILD)/final.v $(SEGMENT_VIEWS_DIR)/$(SEGMENT).v
	@cp $(SEGMENT_BUILD)/final.spef $(SEGMENT_VIEWS_DIR)/$(SEGMENT).spef
	@cp $(SEGMENT_CHAINS) $(SEGMENT_VIEWS_DIR)/$(SEGMENT)_scan_chains.txt
	@echo "$@: views in $(SEGMENT_VIEWS_DIR)"; ls $(SEGMENT_VIEWS_DIR)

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

# Layout picture of the routed partition
$(SEGMENT)-image-final: $(SEGMENT)-final
	@$(STAGE) --name $@ --stamp $(SEGMENT_BUILD)/image_final.stamp --log $(SEGMENT_BUILD)/logs/image_final.log \
	  --inputs common/layout_image.py $(SEGMENT_BUILD)/final.def \
	  --outputs $(SEGMENT_BUILD)/final.png -- \
	  env QT_QPA_PLATFORM=offscreen DEF=$(SEGMENT_BUILD)/final.def IMAGE=$(SEGMENT_BUILD)/final.png \
	    WIRE_LAYERS="$(SEGMENT_IMAGE_WIRES)" LEFS="$(TECH_LEF) $(SC_LEFS) $(SEGMENT_MACRO_LEFS)" \
	  klayout -zz -r common/layout_image.py
