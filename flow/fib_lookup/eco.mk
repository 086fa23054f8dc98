# Block post-route timing ECO

# Three rounds, each on the extracted parasitics of the one before. Block runs 29 to 33 took
# five rounds; from an empty folder the five took the whole flow to about 7 hours, since each
# round's detailed route passes over the whole die whatever the number of changed nets (59 to
# 777 nets took 41 to 58 minutes), and `make signoff` has to finish within a working session.
# The rounds keep every step of the five: the slew step joins the first round, the second
# round is the former third (clock moves under the clock slew guard, slew step, setup aimed
# 20 ps above zero), and the third joins the former fourth and fifth (leaves, launch buffers
# and the input hold guard).

FL_ECO_SETUP_MARGIN ?= 0
FL_ECO_DIR := $(FL_BUILD_BACKEND)/eco
FL_ECO_SLEW_ENV := ECO_WIDE=1 SLEW_DETOUR_UM=40 SLEW_REPEATER=BUFx12f_ASAP7_75t_R

.PHONY: $(FL)-eco

# Extraction, then repair, legalization and rerouting of the changed nets
# Each runs in a session of its own, because extraction rewrites the open database's wires.
# The slew step (eco_slew.tcl) puts a repeater where a slew violator's route detours more than
# 40 um from its span, since repair on placement estimates sees only the straight span.
$(FL)-eco: $(FL)-route-detail
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco.stamp --log $(FL_BACKEND_LOGS)/7_eco.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL)/eco_slew.tcl $(FL_BUILD_BACKEND)/7_route.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO_SLEW_ENV) SETUP_MARGIN_PS=$(FL_ECO_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_route.odb \
	    SPEF_DIR=$(FL_ECO_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco.odb REPORT_DIR=$(FL_BACKEND_REPORTS)/eco \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ROUTE_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ROUTE_THREADS) $(FL)/eco.tcl'

# Second round on the first round's routed result
# The first round repairs on placement estimates of the nets that it changes, and run 29
# came out of it 14 ps short of its own hold figure at FF. The second round sees those nets
# extracted, and it also moves clock pins (eco_clock.tcl): late launches onto the net above
# their leaf, and the leaves of late port registers one size up. Run 30, the result of a round
# that moved clock pins without a guard, came out at 62.5 ps of clock slew at TT on the moved
# registers, so the moves keep the clock slew under 58 ps. Setup repair aims 20 ps above zero,
# since the moved clock pins and the changed nets are timed on estimates there, and run 30
# came out 26 ps below them.
FL_ECO2_DIR := $(FL_BUILD_BACKEND)/eco2
FL_ECO2_ENV := ECO_CLOCK=1 HOLD_KEEPS_SETUP=1 CLOCK_ADVANCE_MARGIN_PS=10 CLOCK_ADVANCE_SETUP_PS=150 \
	PORT_SKEW_LIMIT_PS=47.05 PORT_SKEW_GUARD_PS=3 CLOCK_SLEW_GUARD_PS=58 $(FL_ECO_SLEW_ENV)
FL_ECO_LATER_SETUP_MARGIN := 20

.PHONY: $(FL)-eco2
$(FL)-eco2: $(FL)-eco
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO2_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco2.stamp --log $(FL_BACKEND_LOGS)/7_eco2.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL)/eco_clock.tcl $(FL)/eco_slew.tcl $(FL_BUILD_BACKEND)/7_eco.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco2.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO2_ENV) SETUP_MARGIN_PS=$(FL_ECO_LATER_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco.odb SPEF_DIR=$(FL_ECO2_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco2.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco2 \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ROUTE_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ROUTE_THREADS) $(FL)/eco.tcl'

# Third round on the second round's result
# It moves no clock pins. Run 31 came out of sign-off at -2.6 ps of setup on a read-back word
# whose segment 0 register drives 60 um of wire, and at 65.3 ps of clock slew at TT on the three
# read-back selects that hang 80 um from their driver: the round gives such selects a leaf
# buffer of their own and the slow launches a buffer beside their register (eco_leaf.tcl).
# Run 32 met every sign-off figure of the block, and flat timing missed hold at FF by 1.0 ps on
# register port inputs, which the block alone read at +12.9 ps (eco.tcl, input guard): the round
# also buffers the endpoints of input port paths under 20 ps of hold at the fast corner, where
# their setup keeps 50 ps. Then it repairs as before.
# Block run 34, the clean build, missed flat hold by 1.8 ps on register port inputs that the
# guard had buffered, and sign-off's slew by 15.3 ps on a 168 um read-back wire without a
# detour (runs/clean_build.rst, section Block run 34): the guard is 30 ps, and loads over
# 300 ps of slew more than 80 um from their driver get a repeater halfway (eco_leaf.tcl).
FL_ECO3_DIR := $(FL_BUILD_BACKEND)/eco3
FL_ECO3_ENV := ECO_LEAF=1 HOLD_KEEPS_SETUP=1 CLOCK_SLEW_GUARD_PS=58 CLOCK_LEAF_SPAN_UM=40 \
	CLOCK_LEAF_CELL=BUFx4_ASAP7_75t_L LAUNCH_SLEW_PS=100 LAUNCH_SPAN_UM=30 \
	LAUNCH_BUFFER=BUFx6f_ASAP7_75t_L INPUT_HOLD_GUARD_PS=30 INPUT_HOLD_SETUP_PS=50 \
	WIRE_SLEW_GUARD_PS=300 WIRE_SPAN_UM=80 WIRE_REPEATER=BUFx12f_ASAP7_75t_R

.PHONY: $(FL)-eco3
$(FL)-eco3: $(FL)-eco2
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO3_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco3.stamp --log $(FL_BACKEND_LOGS)/7_eco3.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/route_layers.tcl $(FL)/eco_extract.tcl $(FL)/eco.tcl $(FL)/eco_access.py \
	    $(FL)/eco_leaf.tcl $(FL_BUILD_BACKEND)/7_eco2.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco3.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO3_ENV) SETUP_MARGIN_PS=$(FL_ECO_LATER_SETUP_MARGIN) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco2.odb SPEF_DIR=$(FL_ECO3_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco3.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco3 \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && \
	    env THREADS=$(FL_ROUTE_THREADS) stdbuf -oL -eL openroad -no_splash -no_init -exit \
	      -threads $(FL_ROUTE_THREADS) $(FL)/eco.tcl'

# Threshold swaps on the third round's routed result (eco_vt.tcl)
# Block run 36 came out of the third round at -3.4 ps of functional setup at SS on two
# read-back words (u_update_unit.read_select to reg_rdata) and at 340.0 ps of slew on one key
# bit's inverter, against Liberty's 320 ps, which sign-off applies. The round's own figures,
# on estimates for its changed nets, were +20.3 ps and no slew miss. The step extracts the
# routed database and swaps cells to a faster threshold flavour of the same outline, so
# nothing is rerouted and its figures are timed on the parasitics that sign-off reads. A fresh
# session then times the written database and fails the stage on a miss.
FL_ECO_VT_DIR := $(FL_BUILD_BACKEND)/eco_vt
FL_ECO_VT_ENV := SETUP_MARGIN_PS=5 SLEW_LIMIT_PS=320 SLEW_MARGIN_PERCENT=5 MAX_PASSES=8

.PHONY: $(FL)-eco-vt
$(FL)-eco-vt: $(FL)-eco3
	@mkdir -p $(FL_BACKEND_REPORTS) $(FL_ECO_VT_DIR)
	@$(STAGE) --name $@ --stamp $(FL_BUILD_BACKEND)/7_eco_vt.stamp --log $(FL_BACKEND_LOGS)/7_eco_vt.log \
	  --inputs $(FL_BACKEND_SCRIPTS) $(FL)/eco_extract.tcl $(FL)/eco_vt.tcl $(FL_BUILD_BACKEND)/7_eco3.odb \
	  --outputs $(FL_BUILD_BACKEND)/7_eco_vt.odb -- \
	  $(FL_BACKEND_ENV) $(FL_ECO_VT_ENV) \
	    INPUT=$(FL_BUILD_BACKEND)/7_eco3.odb SPEF_DIR=$(FL_ECO_VT_DIR) OUTPUT=$(FL_BUILD_BACKEND)/7_eco_vt.odb \
	    REPORT_DIR=$(FL_BACKEND_REPORTS)/eco_vt \
	  sh -c '$(FL_OPENROAD) $(FL)/eco_extract.tcl && $(FL_OPENROAD) $(FL)/eco_vt.tcl && \
	    env CHECK_ONLY=1 INPUT=$(FL_BUILD_BACKEND)/7_eco_vt.odb $(FL_OPENROAD) $(FL)/eco_vt.tcl'
