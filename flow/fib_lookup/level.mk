# Forwarding lookup block

FL := fib_lookup
FL_BUILD := $(BUILD)/$(FL)

# The partition's views once its flow has written them, else the planning abstract
FL_VIEWS := $(sort $(wildcard $(BUILD)/trie_segment/views/trie_segment*.lef $(BUILD)/trie_segment/views/trie_segment*.lib \
	$(BUILD)/trie_segment/views/trie_segment*.lib.insertion))

# Synthesis, with the partition as a black box of its RTL ports
# This stage has its own script because the common one cannot keep a partition
# out of a flat elaboration.
fib_lookup_RTL := ../rtl/fib_pkg.sv ../rtl/fib_lookup.sv
fib_lookup_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram7_2048x39.lib \
	$(LIB_DIR)/fakeram7_256x34.lib $(LIB_DIR)/fakeram_256x64.lib

.PHONY: $(FL)-synth
$(FL)-synth:
	@mkdir -p $(FL_BUILD)/logs $(FL_BUILD)/reports
	@$(STAGE) --name $@ --stamp $(FL_BUILD)/1_synth.stamp --log $(FL_BUILD)/logs/1_synth.log \
	  --inputs $(FL)/synth.tcl common/cell_count.py $(wildcard ../rtl/*.sv) $(SYNTH_LIBS) $(fib_lookup_MACRO_LIBS) \
	  --outputs $(FL_BUILD)/1_synth.v -- \
	  env TMPDIR=/tmp CLOCK_PERIOD_PS=941 THREADS=$(THREADS) \
	    RTL_FILES="$(fib_lookup_RTL)" RTL_LIBDIR=../rtl \
	    SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(fib_lookup_MACRO_LIBS)" \
	    DONT_USE="$(DONT_USE)" TIEHI_CELL_AND_PORT="$(TIEHI_CELL_AND_PORT)" \
	    TIELO_CELL_AND_PORT="$(TIELO_CELL_AND_PORT)" MIN_BUF_CELL_AND_PORTS="$(MIN_BUF_CELL_AND_PORTS)" \
	    SYNTH_NETLIST=$(FL_BUILD)/1_synth.v SYNTH_REPORT=$(FL_BUILD)/reports/synth_stat.txt \
	  sh -c 'yosys -m slang -c $(FL)/synth.tcl && python3 common/cell_count.py $(FL_BUILD)/1_synth.v \
	    | tee $(FL_BUILD)/reports/synth_cells.txt'

FL_SCRIPTS := $(FL)/settings.tcl $(FL)/planning_abstract.py
FL_SDC := ../constraints/fib_lookup.sdc ../constraints/fib_lookup_scan.sdc
FL_ENV := env FLOW_HOME=$(FLOW_HOME) FIB_LOOKUP_BUILD=$(FL_BUILD)
FL_OPENROAD := openroad -no_splash -no_init -exit -threads $(THREADS)

.PHONY: $(FL)-floorplan $(FL)-place-global $(FL)-scan $(FL)-place $(FL)-route $(FL)-check $(FL)-picture \
	$(FL)-picture-routed

# Floorplan: partitions, memories, pins, taps and power grid
$(FL)-floorplan: $(FL)-synth
	@$(STAGE) --name $@ --stamp $(FL_BUILD)/2_floorplan.stamp --log $(FL_BUILD)/logs/2_floorplan.log \
	  --inputs $(FL_SCRIPTS) $(FL)/floorplan.tcl $(FL)/place_pins.tcl $(FL)/pdn.tcl \
	    common/scan_swap.py $(FL)/port_registers.py $(FL_BUILD)/1_synth.v $(FL_VIEWS) \
	  --outputs $(FL_BUILD)/2_floorplan.odb -- \
	  $(FL_ENV) sh -c 'python3 $(FL)/planning_abstract.py $(FL_BUILD)/planning && \
	    $(FL_OPENROAD) $(FL)/floorplan.tcl && \
	    openroad -no_splash -exit -python common/scan_swap.py $(FL_BUILD)/2_1_floorplan.odb $(FL_BUILD)/2_2_scan_swap.odb && \
	    openroad -no_splash -exit -python $(FL)/port_registers.py $(FL_BUILD)/2_2_scan_swap.odb \
	      $(FL_BUILD)/2_floorplan.odb --report $(FL_BUILD)/reports/port_registers.txt'

# Timing-driven global placement around the port registers
$(FL)-place-global: $(FL)-floorplan
	@$(STAGE) --name $@ --stamp $(FL_BUILD)/3_place_global.stamp --log $(FL_BUILD)/logs/3_place_global.log \
	  --inputs $(FL_SCRIPTS) $(FL)/place_global.tcl $(FL_SDC) $(FL_VIEWS) $(FL_BUILD)/2_floorplan.odb \
	  --outputs $(FL_BUILD)/3_place_global.odb -- \
	  $(FL_ENV) $(FL_OPENROAD) $(FL)/place_global.tcl

# Block chains stitched by placement, each through its partitions' chains
# The flops behind each clock gate stay together, since neighbours on different branches
# of the tree made 3,025 of the shift links hold misses at FF (block run 15). Each
# partition's chain sits between two of the block's flops near its pins, so that no chain
# port drives a partition pin across the die.
FL_CHAINS := $(FL_BUILD)/scan_chains.txt
$(FL)-scan: $(FL)-place-global
	@$(STAGE) --name $@ --stamp $(FL_BUILD)/3_scan.stamp --log $(FL_BUILD)/logs/3_scan.log \
	  --inputs common/scan_stitch.py $(FL_BUILD)/3_place_global.odb \
	  --outputs $(FL_BUILD)/3_scan.odb $(FL_CHAINS) -- \
	  openroad -no_splash -exit -python common/scan_stitch.py --order clock-groups --partition-position nearest \
	    $(FL_BUILD)/3_place_global.odb $(FL_BUILD)/3_scan.odb $(FL_CHAINS)

# Repair, legalization and timing repair at both corners
$(FL)-place: $(FL)-scan
	@$(STAGE) --name $@ --stamp $(FL_BUILD)/4_place_detail.stamp --log $(FL_BUILD)/logs/4_place.log \
	  --inputs $(FL_SCRIPTS) $(FL)/place.tcl $(FL)/report_timing.tcl $(FL_SDC) $(FL_VIEWS) $(FL_BUILD)/3_scan.odb \
	  --outputs $(FL_BUILD)/4_place_detail.odb -- \
	  $(FL_ENV) $(FL_OPENROAD) $(FL)/place.tcl

# Global route and congestion map
$(FL)-route: $(FL)-place
	@$(STAGE) --name $@ --stamp $(FL_BUILD)/5_route_global.stamp --log $(FL_BUILD)/logs/5_route_global.log \
	  --inputs $(FL_SCRIPTS) $(FL)/route_layers.tcl $(FL)/route_global.tcl $(FL_SDC) $(FL_BUILD)/4_place_detail.odb \
	  --outputs $(FL_BUILD)/5_route_global.odb -- \
	  $(FL_ENV) $(FL_OPENROAD) $(FL)/route_global.tcl

# Floorplan and placement checks on the placed block
$(FL)-check: $(FL)-place
	$(FL_ENV) openroad -no_splash -python -exit $(FL)/check_block.py $(FL_BUILD)/4_place_detail.odb

ci: $(FL)-check

# Layout and congestion pictures for the run records
$(FL)-picture: $(FL)-route
	$(FL_ENV) PICTURE_DIR=../runs/fib_lookup QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -gui -threads 1 $(FL)/picture.tcl

# Routed block picture for the run records
$(FL)-picture-routed: $(FL)-final
	$(FL_ENV) PICTURE_DIR=../runs/fib_lookup QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -no_init -gui -threads 1 $(FL)/picture_routed.tcl

# Clock tree, routing, fill and GDS
include fib_lookup/backend.mk
include fib_lookup/eco.mk
