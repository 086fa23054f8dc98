# Block post-route timing ECO

FL_ECO_SETUP_MARGIN ?= 0
FL_ECO_DIR := $(FL_BUILD_BACKEND)/eco

.PHONY: $(FL)-eco

# Extraction, then repair, legalization and rerouting of the changed nets
# Each runs in a session of its own, because extraction rewrites the open database's wires.
$(FL)-eco: $(FL)-route-detail
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco.stamp --log $(FL_BACKEND_LOGS)/7_eco.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL_BUILD_BACKEND)/7_route.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco.odb -- \
	  $(FL_BACKEND_ENV) SETUP_MARGIN_PS=$(FL_ECO_SETUP_MARGIN) INPUT=$(FL_BUILD_BACKEND)/7_route.odb \
	    SPEF_DIR=$(FL_ECO_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco.odb REPORT_DIR=$(FL_BACKEND_REPORTS)/eco \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ROUTE_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ROUTE_THREADS) $(FL)/eco.tcl'

# Second round on the first round's routed result
# The first round repairs on placement estimates of the nets that it changes, and run 29
# came out of it 14 ps short of its own hold figure at FF. The second round sees those nets
# extracted, and it also moves clock pins (eco_clock.tcl): late launches onto the net above
# their leaf, and the leaves of late port registers one size up.
FL_ECO2_DIR := $(FL_BUILD_BACKEND)/eco2
FL_ECO2_ENV := ECO_CLOCK=1 HOLD_KEEPS_SETUP=1 CLOCK_ADVANCE_MARGIN_PS=10 CLOCK_ADVANCE_SETUP_PS=150 \
	PORT_SKEW_LIMIT_PS=47.05 PORT_SKEW_GUARD_PS=3

.PHONY: $(FL)-eco2
$(FL)-eco2: $(FL)-eco
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO2_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco2.stamp --log $(FL_BACKEND_LOGS)/7_eco2.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL)/eco_clock.tcl $(FL_BUILD_BACKEND)/7_eco.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco2.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO2_ENV) SETUP_MARGIN_PS=$(FL_ECO_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco.odb SPEF_DIR=$(FL_ECO2_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco2.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco2 \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ROUTE_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ROUTE_THREADS) $(FL)/eco.tcl'

# Third round on the second round's routed result
# Run 30, the second round's result, came out of sign-off at -11.5 ps of setup (the
# read-back select's leaf net had grown long), -9.3 ps of hold at FF, 62.5 ps of clock slew
# at TT on the moved registers, and 2 pins over the slew limit on read-back words that
# detour round a partition. The third round moves clock pins again on the extracted result,
# upsizes the drivers of slow clock edges, and puts a repeater where the detoured words turn (eco_slew.tcl).
FL_ECO3_DIR := $(FL_BUILD_BACKEND)/eco3
FL_ECO3_ENV := $(FL_ECO2_ENV) CLOCK_SLEW_GUARD_PS=58 ECO_WIDE=1 SLEW_DETOUR_UM=40 \
	SLEW_REPEATER=BUFx12f_ASAP7_75t_R

# Setup repair aims 20 ps above zero, since the moved clock pins and the changed nets are
# timed on estimates there, and the second round's result came out 26 ps below them.
FL_ECO3_SETUP_MARGIN := 20

.PHONY: $(FL)-eco3
$(FL)-eco3: $(FL)-eco2
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO3_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco3.stamp --log $(FL_BACKEND_LOGS)/7_eco3.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL)/eco_clock.tcl $(FL)/eco_slew.tcl $(FL_BUILD_BACKEND)/7_eco2.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco3.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO3_ENV) SETUP_MARGIN_PS=$(FL_ECO3_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco2.odb SPEF_DIR=$(FL_ECO3_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco3.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco3 \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ROUTE_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ROUTE_THREADS) $(FL)/eco.tcl'

# Fourth round on the third round's result
# Run 31, the third round's result, came out of sign-off at -2.6 ps of setup on a read-back
# word whose segment 0 register drives 60 um of wire, and at 65.3 ps of clock slew at TT on
# the three read-back selects that hang 80 um from their driver. The fourth round moves no
# clock pins. It gives those selects a leaf buffer of their own and the slow launches a
# buffer beside their register (eco_leaf.tcl), then repairs as before. It runs at 10 threads
# so that 5 cores stay free for other work.
FL_ECO4_DIR := $(FL_BUILD_BACKEND)/eco4
FL_ECO4_THREADS := 10
FL_ECO4_ENV := ECO_LEAF=1 HOLD_KEEPS_SETUP=1 CLOCK_SLEW_GUARD_PS=58 CLOCK_LEAF_SPAN_UM=40 \
	CLOCK_LEAF_CELL=BUFx4_ASAP7_75t_L LAUNCH_SLEW_PS=100 LAUNCH_SPAN_UM=30 \
	LAUNCH_BUFFER=BUFx6f_ASAP7_75t_L

.PHONY: $(FL)-eco4
$(FL)-eco4: $(FL)-eco3
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO4_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco4.stamp --log $(FL_BACKEND_LOGS)/7_eco4.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL)/eco_leaf.tcl $(FL_BUILD_BACKEND)/7_eco3.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco4.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO4_ENV) SETUP_MARGIN_PS=$(FL_ECO3_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco3.odb SPEF_DIR=$(FL_ECO4_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco4.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco4 \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ECO4_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ECO4_THREADS) $(FL)/eco.tcl'

# Fifth round on the fourth round's result
# Run 32 met every sign-off figure of the block, and flat timing missed hold at FF by 1.0 ps
# on register port inputs, which the block alone reads at +12.9 ps (eco.tcl, input guard). The
# fifth round buffers the endpoints of input port paths under 20 ps of hold at the fast
# corner, where their setup keeps 50 ps, and repairs as before.
FL_ECO5_DIR := $(FL_BUILD_BACKEND)/eco5
FL_ECO5_ENV := HOLD_KEEPS_SETUP=1 INPUT_HOLD_GUARD_PS=20 INPUT_HOLD_SETUP_PS=50

.PHONY: $(FL)-eco5
$(FL)-eco5: $(FL)-eco4
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO5_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco5.stamp --log $(FL_BACKEND_LOGS)/7_eco5.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL_BUILD_BACKEND)/7_eco4.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco5.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO5_ENV) SETUP_MARGIN_PS=$(FL_ECO3_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco4.odb SPEF_DIR=$(FL_ECO5_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco5.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco5 \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ECO4_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ECO4_THREADS) $(FL)/eco.tcl'
