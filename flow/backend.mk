# Physical design flow of uls_rank on ASAP7, from the placed database to GDS

ROUTE_THREADS ?= 8
OPENROAD_ROUTE := openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)

# FF libraries for hold, beside the SS set
export FAST_LIBS ?= $(call cell_libs,$(VT_LIST),FF)

# 9. Clock trees
export CTS_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER := BUFx16f_ASAP7_75t_L
export CTS_GATE_CELL := ICGx4_ASAP7_75t_L
export CTS_MAX_WIRE_LENGTH := 40
export CTS_UPPER_WIRE_LENGTH := 80
export CTS_CLUSTER_SIZE := 16
export CTS_CLUSTER_DIAMETER := 25
export CTS_GATE_CLUSTER_SIZE := 4
export CTS_GATE_CLUSTER_DIAMETER := 60
export CTS_WIRE_LAYER := M5
export MIN_CLOCK_LAYER := M4
export MACRO_CLOCK_PIN := clk
export MACRO_CLOCK_BUFFER := BUFx8_ASAP7_75t_L
export CTS_DELAY_BUFFER := BUFx2_ASAP7_75t_L
export CTS_LONG_DELAY_BUFFER := HB4xp67_ASAP7_75t_L
export CTS_LONG_DELAY_STEPS := 2.3
export CTS_DELAY_STEP := 20
# Leaves within 15 ps of the target take no delay buffer. At 8 ps they took
# 250 more and the spread between p5 and p95 did not shrink
# (runs/clock_tree_1_1.rst).
export CTS_BALANCE_TOLERANCE := 15
export CTS_BALANCE_QUANTILE := 0.95
CTS_DB := $(FLOW_DIR)/4_1_cts.odb

$(CTS_DB): $(PLACE_DB) flow/cts.tcl $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_stage,4_1_cts,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/cts.tcl)

# 10. Timing repair at SS and FF. Setup lost 61 ps from placement to global
# route and 4 ps more to detailed route (runs/routed_design.rst), so the setup
# margin covers 65 ps and a little more. Slew and capacitance keep 20% in hand
# for the nets that the router detours. A longest wire of 50 um added 3,330
# buffers and doubled the global router's overflow passes, and the detoured
# nets are short by their Steiner trees, so none is set.
# Hold repair uses the RVT delay cells where setup keeps its margin, and a
# second pass after legalization gives back what the moves took. On release
# 1.0's tree, BUFx2 at a 20 ps margin took 11,264 cells, the delay cells 7,180,
# and the delay cells at a 10 ps margin 2,462 (runs/hold_repair.rst); the
# routed ECO's slower threshold voltages take what routing costs after that.
export SETUP_MARGIN := 75
export HOLD_MARGIN := 10
export HOLD_CELLS := HB*xp67_ASAP7_75t_R
export HOLD_CELL_REACH := 5
export SLEW_MARGIN := 20
export CAP_MARGIN := 20
REPAIR_DB := $(FLOW_DIR)/4_2_repair.odb

$(REPAIR_DB): $(CTS_DB) flow/repair_timing.tcl flow/session.tcl flow/repair_sdc.tcl flow/timing_report.tcl $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_stage,4_2_repair,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/repair_timing.tcl)

# 11. Global route. Horizontal tracks (M2, M4, M6) are what the sorter and the
# SRAM band lack, so those layers keep the most.
export GRT_LAYER_ADJUSTMENTS := M2 0.3 M3 0.3 M4 0.1 M5 0.2 M6 0.1 M7 0.2
# Design-rule repair on the global-route parasitics, with the repair stage's
# margins: the routed design had 1,169 slew pins where these parasitics showed 805
export GRT_SLEW_MARGIN := 20
export GRT_CAP_MARGIN := 20
export GRT_REPAIR_ROUNDS := 2
# A maximum wire length for the design-rule rounds (0 is none). At 100 um it
# split 1,414 nets with 2,800 buffers, the stage took 44 minutes and setup at SS
# fell from -13 to -59 ps (runs/release_1_3.rst); 80 um stopped the
# incremental route with GRT-0183.
export GRT_MAX_WIRE_LENGTH ?= 0
GLOBAL_ROUTE_DB := $(FLOW_DIR)/5_1_global_route.odb

$(GLOBAL_ROUTE_DB): $(REPAIR_DB) flow/global_route.tcl flow/session.tcl flow/repair_sdc.tcl flow/timing_report.tcl $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_stage,5_1_global_route,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/global_route.tcl)

# 12. Detailed route
export DRT_END_ITERATION := 64
ROUTE_DB := $(FLOW_DIR)/5_2_route.odb

$(ROUTE_DB): $(GLOBAL_ROUTE_DB) flow/detail_route.tcl flow/timing_report.tcl
	$(call run_stage,5_2_route,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_ROUTE) flow/detail_route.tcl)

# 13. Timing ECO on the routed design: threshold-voltage swaps for setup on the
# extracted parasitics, which keep every pin and wire. Changes that need new
# wires stay out of it: routed among the kept wires they stopped the router
# with DRT-1231 (runs/closure.rst). The extraction runs in a session of its
# own, because it re-encodes the wires of the database it reads. The ECO
# reached +25.3 ps at a 25 ps margin in release 1.0, and the slew stage and the
# final extraction left +20.2 ps; 35 ps keeps the final slack above that.
export ECO_SETUP_MARGIN := 35
export ECO_HOLD_MARGIN := 3
export ECO_HOLD_SETUP_GUARD := 40
export ECO_HOLD_ROUNDS := 20
export ECO_SLEW_MARGIN := 2
ECO_SPEF := $(FLOW_DIR)/5_2_route.spef
ECO_DB := $(FLOW_DIR)/5_3_eco.odb

$(ECO_SPEF): $(ROUTE_DB) flow/eco_extract.tcl
	$(call run_stage,5_3_extract,INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl)

ECO_SWAPS := $(FLOW_DIR)/5_3_eco_swaps.txt

$(ECO_SWAPS): $(ROUTE_DB) $(ECO_SPEF) flow/route_eco.tcl flow/slew.tcl flow/session.tcl flow/repair_sdc.tcl flow/timing_report.tcl \
  $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_stage,5_3_eco,INPUT_DB=$< ECO_SPEF=$(ECO_SPEF) SWAP_LIST=$@ $(OPENROAD_ROUTE) flow/route_eco.tcl)

$(ECO_DB): $(ROUTE_DB) $(ECO_SWAPS) flow/scripts/apply_swaps.py
	$(call run_stage,5_4_swap,INPUT_DB=$< SWAP_LIST=$(ECO_SWAPS) OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/apply_swaps.py)

# 14. Slew and hold ECO: buffers from repair_design on the nets that the swaps
# leave over their slew limit, delay cells on the hold endpoints that they leave
# short, and a detailed route of the changed nets among the kept wires. With no
# such net the database passes unchanged. A round's result is extracted and
# checked by the next round, since the new routes can come out long; the last
# round only checks.
export SLEW_TARGET := 313.6
# Drivers of the nets over ECO_UPSIZE_SHARE percent of the target step up
# through these sizes, within their threshold voltage. A stronger driver keeps
# the net whole, where the buffers' new nets found no M6 track across the SRAM
# band, and the share leaves room for the whole-design route that follows
# (runs/release_1_3.rst).
export ECO_UPSIZE_BUF := 2 3 4 4f 5 6f 8 10 12 12f 16f
export ECO_UPSIZE_INV := 1 2 3 4 5 6 8 11 13
export ECO_UPSIZE_SHARE := 80
export ECO_BUFFER_SLEW_MARGIN := 20
export ECO_BUFFER_MAX_WIRE_LENGTH := 50
export ECO_ROUTE_ATTEMPTS := 4
# Each whole-design route moves other long nets' detours, so a round can leave a
# few new pins just over the target (release 1.4: 59, 43, then 3); four rounds
# may change the design and the fifth only checks.
export ECO_SLEW_ROUNDS := 5
SLEW_DB := $(FLOW_DIR)/5_5_slew.odb
SLEW_INPUTS := flow/route_slew.tcl flow/route_procs.tcl flow/slew.tcl flow/session.tcl flow/repair_sdc.tcl flow/timing_report.tcl \
  $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
slew_round = $(call run_stage,5_5_slew_$(1),SLEW_ROUND=$(1) INPUT_DB=$(2) ECO_SPEF=$(3) OUTPUT_DB=$(4) \
  $(OPENROAD_ROUTE) flow/route_slew.tcl)

$(FLOW_DIR)/5_5_slew_1.odb: $(ECO_DB) $(ECO_SPEF) $(SLEW_INPUTS)
	$(call slew_round,1,$<,$(ECO_SPEF),$@)

$(FLOW_DIR)/5_5_slew_%.spef: $(FLOW_DIR)/5_5_slew_%.odb flow/eco_extract.tcl
	$(call run_stage,5_5_extract_$*,INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl)

SLEW_ROUND_NUMBERS := $(shell seq 1 $(ECO_SLEW_ROUNDS))

define slew_round_rule
$(FLOW_DIR)/5_5_slew_$(1).odb: $(FLOW_DIR)/5_5_slew_$(2).odb $(FLOW_DIR)/5_5_slew_$(2).spef $(SLEW_INPUTS)
	$$(call slew_round,$(1),$$<,$(FLOW_DIR)/5_5_slew_$(2).spef,$$@)
endef
$(foreach round,$(wordlist 2,$(ECO_SLEW_ROUNDS),$(SLEW_ROUND_NUMBERS)),\
  $(eval $(call slew_round_rule,$(round),$(shell expr $(round) - 1))))

$(SLEW_DB): $(FLOW_DIR)/5_5_slew_$(ECO_SLEW_ROUNDS).odb
	cp $< $@

# 15. The swaps of step 13 again on the slew stage's result. Each whole-design
# route of the slew stage moves long nets, and release 1.4's three routes took
# setup at SS from +35.3 to +20.2 ps. Swaps keep every wire, so no route follows.
# The reports go to a folder of their own, since flow/route_eco.tcl names them
# after step 13.
SLEW_SPEF := $(FLOW_DIR)/5_6_extract.spef
SLEW_SWAPS := $(FLOW_DIR)/5_6_eco_swaps.txt
SLEW_SWAP_REPORTS := $(REPORTS_DIR)/5_6_eco
SLEW_SWAP_DB := $(FLOW_DIR)/5_6_swap.odb

$(SLEW_SPEF): $(SLEW_DB) flow/eco_extract.tcl
	$(call run_stage,5_6_extract,INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl)

$(SLEW_SWAPS): $(SLEW_DB) $(SLEW_SPEF) flow/route_eco.tcl flow/slew.tcl flow/session.tcl flow/repair_sdc.tcl \
  flow/timing_report.tcl $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_stage,5_6_eco,mkdir -p $(SLEW_SWAP_REPORTS) && REPORTS_DIR=$(SLEW_SWAP_REPORTS) INPUT_DB=$< \
	  ECO_SPEF=$(SLEW_SPEF) SWAP_LIST=$@ $(OPENROAD_ROUTE) flow/route_eco.tcl)

$(SLEW_SWAP_DB): $(SLEW_DB) $(SLEW_SWAPS) flow/scripts/apply_swaps.py
	$(call run_stage,5_6_swap,INPUT_DB=$< SWAP_LIST=$(SLEW_SWAPS) OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/apply_swaps.py)

# 16. Fill, final views and final timing in both modes
export FILL_CELLS := $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
export RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
export FINAL_SPEF := $(FLOW_DIR)/6_final.spef
SHIFT_SDC := constraints/uls_rank.shift.sdc
FINAL_DB := $(FLOW_DIR)/6_final.odb
FINAL_REPORTS := $(REPORTS_DIR)/6_final_func.txt $(REPORTS_DIR)/6_final_shift.txt

$(FINAL_DB): $(SLEW_SWAP_DB) flow/final.tcl flow/session.tcl flow/timing_report.tcl $(SDC_FILE) $(SLOW_LIBS) $(FAST_LIBS)
	$(call run_stage,6_1_final,INPUT_DB=$< OUTPUT_DB=$@ MODE_SDC=$(SDC_FILE) $(OPENROAD) flow/final.tcl)

# The functional report, the DEF, the netlist and the SPEF come with the database
$(REPORTS_DIR)/6_final_func.txt $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FINAL_SPEF): $(FINAL_DB) ;

$(REPORTS_DIR)/6_final_shift.txt: $(FINAL_DB) $(SHIFT_SDC)
	$(call run_stage,6_2_shift_report,INPUT_DB=$< MODE_SDC=$(SHIFT_SDC) $(OPENROAD) flow/final.tcl)

# GDS: the platform's merge script, layer map and technology, with the cells'
# layouts. The fakeram macros have no layout in the kit and stay empty cells,
# as in the platform's own flow.
KLAYOUT_TECH := $(FLOW_DIR)/klayout.lyt
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
FINAL_GDS := $(FLOW_DIR)/6_final.gds

# LEF paths are absolute, so the vias do not depend on where the DEF lies
$(KLAYOUT_TECH): $(PLATFORM_DIR)/KLayout/asap7.lyt
	sed -e 's|<base-path>.*</base-path>|<base-path>$(PLATFORM_DIR)/KLayout/</base-path>|' \
	  -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS),<lef-files>$(lef)</lef-files>)|' \
	  $< > $@

$(FINAL_GDS): $(FLOW_DIR)/6_final.def $(KLAYOUT_TECH) $(CELL_GDS)
	$(call run_stage,6_3_gds,GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(DESIGN_TOP) \
	  -rd in_def=$(FLOW_DIR)/6_final.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$@ -rd tech_file=$(KLAYOUT_TECH) -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py)

.PHONY: backend backend_times
backend: $(FINAL_GDS) $(FINAL_REPORTS)

BACKEND_STAGES := 4_1_cts 4_2_repair 5_1_global_route 5_2_route 5_3_extract 5_3_eco 5_4_swap \
  $(foreach round,$(SLEW_ROUND_NUMBERS),5_5_slew_$(round) $(if $(filter $(ECO_SLEW_ROUNDS),$(round)),,5_5_extract_$(round))) \
  5_6_extract 5_6_eco 5_6_swap 6_1_final 6_2_shift_report 6_3_gds

backend_times:
	@cat $(foreach stage,$(BACKEND_STAGES),$(LOG_DIR)/$(stage).time)
