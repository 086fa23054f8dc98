# Block back end

FL_BACKEND_INPUT ?= $(FL_BUILD)/4_place_detail.odb
FL_BUILD_BACKEND ?= $(FL_BUILD)
FL_BACKEND_REPORTS := $(FL_BUILD_BACKEND)/reports
FL_BACKEND_LOGS := $(FL_BUILD_BACKEND)/logs

# Rebuild the placement only when the back end reads the block's own placed database
FL_BACKEND_PLACE := $(if $(filter $(FL_BUILD)/4_place_detail.odb,$(FL_BACKEND_INPUT)),$(FL)-place)

# Settings of the clock tree and routing
# The partition's insertion is the mean clock arrival at its registers from its clock pin,
# measured on its extracted final database with the pin driven ideally, as its timing
# models were written; its views record it at each corner, and the tree stage reads it there.
# Hold repair keeps 10 ps. At 20 ps, 2,681 shift links within 10 to
# 20 ps at FF each took a buffer, and the placement's 3,510 flops brought 7,168 hold buffers
# (block run 15).
FL_HOLD_MARGIN := 10
FL_ALLOW_CONGESTION ?= 0
FL_GRT_REPAIR_TIMING ?= 1
FL_GRT_REPAIR_DESIGN ?= 1
FL_FILL_CELLS := $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
FL_BACKEND_SCRIPTS := $(FL_SCRIPTS) common/clock_report.tcl $(FL)/report_timing.tcl $(FL_SDC) $(FL_VIEWS)
FL_BACKEND_ENV := $(FL_ENV) THREADS=$(THREADS) \
	HOLD_MARGIN_PS=$(FL_HOLD_MARGIN) FILL_CELLS="$(FL_FILL_CELLS)"

.PHONY: $(FL)-cts $(FL)-route-global $(FL)-route-detail $(FL)-final $(FL)-gds

# Register tree, trunk to the partitions, then setup and hold repair on the built tree
$(FL)-cts: $(FL_BACKEND_PLACE)
	@mkdir -p $(FL_BACKEND_REPORTS)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/5_cts.stamp --log $(FL_BACKEND_LOGS)/5_cts.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/cts.tcl $(FL_BACKEND_INPUT) \
	  --outputs $(FL_BUILD_BACKEND)/5_cts.odb -- \
	  $(FL_BACKEND_ENV) INPUT=$(FL_BACKEND_INPUT) OUTPUT=$(FL_BUILD_BACKEND)/5_cts.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/cts \
	  $(FL_OPENROAD) $(FL)/cts.tcl

# Global route, repair on its parasitics, and antenna repair
$(FL)-route-global: $(FL)-cts
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/6_route_global.stamp \
	  --log $(FL_BACKEND_LOGS)/6_route_global.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/route.tcl $(FL_BUILD_BACKEND)/5_cts.odb \
	  --outputs $(FL_BUILD_BACKEND)/6_route_global.odb -- \
	  $(FL_BACKEND_ENV) ALLOW_CONGESTION=$(FL_ALLOW_CONGESTION) GRT_REPAIR_TIMING=$(FL_GRT_REPAIR_TIMING) \
	    GRT_REPAIR_DESIGN=$(FL_GRT_REPAIR_DESIGN) \
	    ROUTE_STEP=global INPUT=$(FL_BUILD_BACKEND)/5_cts.odb \
	    OUTPUT=$(FL_BUILD_BACKEND)/6_route_global.odb REPORT_DIR=$(FL_BACKEND_REPORTS)/route_global \
	  $(FL_OPENROAD) $(FL)/route.tcl

# Detailed route, on a thread count of its own since it takes most of the flow's time, and
# with its output line-buffered so that its progress can be read in the log
# The ECO rounds route on the same count. Fourteen threads leave one core of the fifteen for
# the session; the router repeats exactly only at a fixed count.
FL_ROUTE_THREADS := 14
$(FL)-route-detail: $(FL)-route-global
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_route.stamp --log $(FL_BACKEND_LOGS)/7_route.log \
	  --inputs $(FL_SCRIPTS) $(FL)/route_detail.tcl $(FL_BUILD_BACKEND)/6_route_global.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_route.odb -- \
	  $(FL_BACKEND_ENV) THREADS=$(FL_ROUTE_THREADS) INPUT=$(FL_BUILD_BACKEND)/6_route_global.odb \
	    OUTPUT=$(FL_BUILD_BACKEND)/7_route.odb REPORT_DIR=$(FL_BACKEND_REPORTS)/route_detail \
	  stdbuf -oL -eL openroad -no_splash -no_init -exit -threads $(FL_ROUTE_THREADS) $(FL)/route_detail.tcl

# Fill, final database, DEF, netlists and extracted parasitics
# The final stage reads the database of the last ECO step (FL_ECO: 1 to 3 for the rounds, 4
# for the threshold swaps after them), or with FL_ECO=0 the detailed route's, for a run that
# has to stop earlier.
FL_ECO ?= 4
FL_FINAL_ODB := $(if $(filter 0,$(FL_ECO)),,$(word $(FL_ECO),7_eco.odb 7_eco2.odb 7_eco3.odb 7_eco_vt.odb))
FL_FINAL_STAGE := $(if $(filter 0,$(FL_ECO)),,$(word $(FL_ECO),eco eco2 eco3 eco-vt))
FL_FINAL_INPUT := $(FL_BUILD_BACKEND)/$(if $(FL_FINAL_ODB),$(FL_FINAL_ODB),7_route.odb)
FL_FINAL_AFTER := $(FL)-$(if $(FL_FINAL_STAGE),$(FL_FINAL_STAGE),route-detail)
FL_FINAL_FILES := $(addprefix $(FL_BUILD_BACKEND)/,final.odb final.def final.v final_logic.v final.spef)
$(FL)-final: $(FL_FINAL_AFTER)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/final.stamp --log $(FL_BACKEND_LOGS)/8_final.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/final.tcl $(FL_FINAL_INPUT) \
	  --outputs $(FL_FINAL_FILES) -- \
	  $(FL_BACKEND_ENV) INPUT=$(FL_FINAL_INPUT) OUTPUT_DIR=$(FL_BUILD_BACKEND) \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/final \
	  $(FL_OPENROAD) $(FL)/final.tcl

# Stream out with KLayout, the partitions from their own GDS
# The technology file is written next to the DEF, because the platform's template lists
# its LEFs relative to the DEF's folder. The memories have no layout in the platform and
# stay empty cells.
FL_LEFS := $(TECH_LEF) $(SC_LEFS) $(foreach memory,fakeram7_256x256 fakeram7_2048x39 fakeram7_256x34,$(LEF_DIR)/$(memory).lef) \
	$(BUILD)/trie_segment/views/trie_segment.lef
FL_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FL_PARTITION_GDS := $(BUILD)/trie_segment/final.gds
FL_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(FL)-gds: $(FL)-final
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/gds.stamp --log $(FL_BACKEND_LOGS)/9_gds.log \
	  --inputs $(FL)/gds.py $(FL_BUILD_BACKEND)/final.def $(FL_LEFS) $(FL_CELL_GDS) $(FL_PARTITION_GDS) \
	    $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --outputs $(FL_BUILD_BACKEND)/final.gds -- \
	  sh -c 'python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	      --output $(FL_BUILD_BACKEND)/klayout.lyt --lef-files $(FL_LEFS) --reference-dir $(FL_BUILD_BACKEND) && \
	    $(FL_PYTHON) $(FL)/gds.py --def $(FL_BUILD_BACKEND)/final.def --tech $(FL_BUILD_BACKEND)/klayout.lyt \
	      --tech-lef $(TECH_LEF) \
	      --top $(FL) --cells $(FL_CELL_GDS) --partition trie_segment $(FL_PARTITION_GDS) --instances 4 \
	      --allow-empty "fakeram.*" --output $(FL_BUILD_BACKEND)/final.gds'
