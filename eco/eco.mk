# ECO 1 (release 1.2) on release 1.1's final database

# The ECO calls the release flow's own rules with its folders in place of the
# flow's; those calls leave these rules out, since some of their targets are
# the same files
ifeq ($(ECO_INNER),)

ECO_DIR := build/eco
ECO_FLOW := $(ECO_DIR)/flow
ECO_LOG_DIR := $(ECO_FLOW)/logs
ECO_REPORTS := $(ECO_FLOW)/reports
ECO_HANDOFF := $(ECO_DIR)/handoff

include eco/src.mk

# Stage runner: as the flow's, with the ECO's logs and reports
define eco_stage
	@mkdir -p $(ECO_LOG_DIR) $(ECO_REPORTS)
	@echo "[$(1)] $(ECO_LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	if ! ( REPORTS_DIR=$(ECO_REPORTS) $(2) ) > $(ECO_LOG_DIR)/$(1).log 2>&1; then tail -30 $(ECO_LOG_DIR)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(ECO_LOG_DIR)/$(1).time; \
	cat $(ECO_LOG_DIR)/$(1).time
endef

# 1. Synthesis of the patched RTL with the release flow's settings; sign-off's
# equiv check proves the ECO's database against this netlist
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/1_synth.v
ECO_RTL = $(filter-out %/clock_gate.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

$(ECO_SYNTH): $(ECO_SOURCE_ID) flow/synth.tcl
	$(MAKE) --no-print-directory ECO_INNER=1 FLOW_DIR=$(ECO_SYNTH_DIR) DESIGN_FILES="$(ECO_RTL)" $@

# The copy is made again only when its committed inputs change, and its stamp
# keeps its date otherwise
.PHONY: FORCE
$(ECO_SOURCE_ID): FORCE
	@$(MAKE) --no-print-directory eco-src

# 2. Netlist edit: the rate term in front of each lane's eligibility register.
# The registers are found by these names in every lane.
export ECO_ELIGIBLE := u_metric_lane.stage1_eligible
export ECO_SE_INDEX := u_metric_lane.capture_se_index
export ECO_PRB := u_metric_lane.sweep_prb
export ECO_CELL_SUFFIX := ASAP7_75t_L
ECO_START_CELLS := $(ECO_FLOW)/start_cells.tsv
ECO_EDIT_DB := $(ECO_FLOW)/eco_1_edit.odb

$(ECO_EDIT_DB): $(FINAL_DB) eco/netlist_edit.py
	$(call eco_stage,eco_1_edit,INPUT_DB=$< OUTPUT_DB=$@ START_CELLS=$(ECO_START_CELLS) \
	  $(OPENROAD_PYTHON) eco/netlist_edit.py)

# 3. Legalization with every start cell locked, and the route of the changed nets
ECO_SESSION := flow/session.tcl flow/repair_sdc.tcl flow/timing_report.tcl eco/start_cells.tcl $(SDC_FILE) \
  $(SLOW_LIBS) $(FAST_LIBS)
ECO_ROUTE_DB := $(ECO_FLOW)/eco_2_route.odb

$(ECO_ROUTE_DB): $(ECO_EDIT_DB) eco/eco_route.tcl $(ECO_SESSION)
	$(call eco_stage,eco_2_route,INPUT_DB=$< OUTPUT_DB=$@ START_CELLS=$(ECO_START_CELLS) \
	  $(OPENROAD_ROUTE) eco/eco_route.tcl)

$(ECO_FLOW)/%.spef: $(ECO_FLOW)/%.odb flow/eco_extract.tcl
	$(call eco_stage,$*_extract,INPUT_DB=$< OUTPUT_SPEF=$@ $(OPENROAD) flow/eco_extract.tcl)

# 4. Slew and hold rounds on the extracted result; the third only checks
eco_round = $(call eco_stage,eco_3_round_$(1),ECO_ROUND=$(1) INPUT_DB=$(2) ECO_SPEF=$(3) OUTPUT_DB=$(4) \
  START_CELLS=$(ECO_START_CELLS) $(OPENROAD_ROUTE) eco/eco_round.tcl)
ECO_ROUND_INPUTS := eco/eco_round.tcl flow/slew.tcl $(ECO_SESSION)

$(ECO_FLOW)/eco_3_round_1.odb: $(ECO_ROUTE_DB) $(ECO_FLOW)/eco_2_route.spef $(ECO_ROUND_INPUTS)
	$(call eco_round,1,$<,$(ECO_FLOW)/eco_2_route.spef,$@)

$(ECO_FLOW)/eco_3_round_2.odb: $(ECO_FLOW)/eco_3_round_1.odb $(ECO_FLOW)/eco_3_round_1.spef $(ECO_ROUND_INPUTS)
	$(call eco_round,2,$<,$(ECO_FLOW)/eco_3_round_1.spef,$@)

$(ECO_FLOW)/eco_3_round_3.odb: $(ECO_FLOW)/eco_3_round_2.odb $(ECO_FLOW)/eco_3_round_2.spef $(ECO_ROUND_INPUTS)
	$(call eco_round,3,$<,$(ECO_FLOW)/eco_3_round_2.spef,$@)

# 5. Fill, final database, views and timing in both modes, by the release
# flow's own script; then every start cell is checked once more
ECO_FINAL_DB := $(ECO_FLOW)/6_final.odb
ECO_FINAL_SPEF := $(ECO_FLOW)/6_final.spef
ECO_FINAL_REPORTS := $(ECO_REPORTS)/6_final_func.txt $(ECO_REPORTS)/6_final_shift.txt
ECO_FINAL_GDS := $(ECO_FLOW)/6_final.gds

$(ECO_FINAL_DB): $(ECO_FLOW)/eco_3_round_3.odb flow/final.tcl flow/session.tcl flow/timing_report.tcl $(SDC_FILE) \
  $(SLOW_LIBS) $(FAST_LIBS)
	$(call eco_stage,eco_4_final,INPUT_DB=$< OUTPUT_DB=$@ MODE_SDC=$(SDC_FILE) FINAL_SPEF=$(ECO_FINAL_SPEF) \
	  $(OPENROAD) flow/final.tcl)

$(ECO_REPORTS)/6_final_func.txt $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.v $(ECO_FINAL_SPEF): $(ECO_FINAL_DB) ;

$(ECO_REPORTS)/6_final_shift.txt: $(ECO_FINAL_DB) $(SHIFT_SDC)
	$(call eco_stage,eco_5_shift_report,INPUT_DB=$< MODE_SDC=$(SHIFT_SDC) FINAL_SPEF=$(ECO_FINAL_SPEF) \
	  $(OPENROAD) flow/final.tcl)

ECO_CHECK := $(ECO_REPORTS)/eco_6_start_cells.txt

$(ECO_CHECK): $(ECO_FINAL_DB) eco/check_start.tcl eco/start_cells.tcl
	$(call eco_stage,eco_6_start_cells,INPUT_DB=$< START_CELLS=$(ECO_START_CELLS) OUTPUT=$@ \
	  $(OPENROAD) eco/check_start.tcl)

# The release flow's own rules, with the ECO's folder as theirs; its final
# database is taken as made
ECO_SUBMAKE := $(MAKE) --no-print-directory ECO_INNER=1 FLOW_DIR=$(ECO_FLOW) HANDOFF_DIR=$(ECO_HANDOFF) -o $(ECO_FINAL_DB)

$(ECO_FLOW)/lib:
	@mkdir -p $(ECO_FLOW)
	ln -sfn ../../flow/lib $@

$(ECO_FINAL_GDS): $(ECO_FLOW)/6_final.def | $(ECO_FLOW)/lib
	$(ECO_SUBMAKE) $@

.PHONY: eco1 eco1-handoff eco1-routed-checks eco1-times
eco1: $(ECO_SYNTH) $(ECO_FINAL_GDS) $(ECO_FINAL_REPORTS) $(ECO_CHECK)

eco1-handoff: eco1 | $(ECO_FLOW)/lib
	$(ECO_SUBMAKE) handoff

# The release flow's routed checks, and the clone record, which must equal
# release 1.1's since the ECO adds and removes no register. The reset
# simulation reads the locked cases: its three runs are equal in the copy.
# The stage and fanout reports name each register's unit from the hierarchy
# that synthesis writes; release 1.2's is its own synthesis's.
# The clone record's header names the routed database that it read, so the
# comparison starts after the header (the title and the paragraph that names
# the databases) and takes every line of the record's body.
ECO_HIERARCHY := $(ECO_REPORTS)/hierarchy.tsv
ECO_CLONE_RECORD := $(ECO_REPORTS)/clone_record.rst
record_body = awk 'blank >= 2; /^$$/ { blank++ }' $(1)

$(ECO_HIERARCHY): $(ECO_SYNTH)
	@mkdir -p $(@D)
	cp $(ECO_SYNTH_DIR)/reports/hierarchy.tsv $@

eco1-routed-checks: eco1 $(ECO_HIERARCHY) | $(ECO_FLOW)/lib
	@status=0; \
	$(ECO_SUBMAKE) -k RESET_SIM_FINAL=$(ECO_DIR)/reset_sim_final SCAN_SIM_FINAL=$(ECO_DIR)/scan_sim_final \
	  routed-checks || status=1; \
	PRE_CLONE_DB=$(GLOBAL_PLACE_DB) ROUTED_DB=$(ECO_FINAL_DB) CLONE_RECORD=$(ECO_CLONE_RECORD) \
	  $(OPENROAD_PYTHON) scripts/clone_record.py || status=1; \
	$(MAKE) --no-print-directory eco1-clone-compare || status=1; \
	exit $$status

.PHONY: eco1-clone-compare
eco1-clone-compare:
	@$(call record_body,runs/clone_record.rst) > $(ECO_CLONE_RECORD).release_1_1.body; \
	$(call record_body,$(ECO_CLONE_RECORD)) > $(ECO_CLONE_RECORD).body; \
	lines=$$(wc -l < $(ECO_CLONE_RECORD).release_1_1.body); \
	if [ "$$lines" -lt 10 ]; then echo "FAIL  runs/clone_record.rst has $$lines lines after its header"; exit 1; fi; \
	if diff $(ECO_CLONE_RECORD).release_1_1.body $(ECO_CLONE_RECORD).body; then \
	  echo "PASS  clone record of $(ECO_FINAL_DB) equals runs/clone_record.rst after the header ($$lines lines)"; \
	else echo "FAIL  clone record of $(ECO_FINAL_DB) differs from runs/clone_record.rst"; exit 1; fi

ECO_STAGES := eco_1_edit eco_2_route eco_2_route_extract eco_3_round_1 eco_3_round_1_extract eco_3_round_2 \
  eco_3_round_2_extract eco_3_round_3 eco_4_final eco_5_shift_report 6_3_gds eco_6_start_cells

eco1-times:
	@cat $(ECO_SYNTH_DIR)/logs/1_synth.time $(foreach stage,$(ECO_STAGES),$(ECO_LOG_DIR)/$(stage).time)

# A round with the slew target lowered below the worst changed sweep_prb net
# (258.9 ps at SS on eco1_lane1_prb_low_zero_and5/A after the ECO's route), in
# a folder of its own: the round must buffer that net and move no start cell
ECO_PROBE_DIR := $(ECO_DIR)/slew_probe
ECO_PROBE_SLEW := 255
ECO_PROBE_PIN := eco1_lane1_prb_low_zero_and5/A

.PHONY: eco1-slew-probe
eco1-slew-probe: $(ECO_ROUTE_DB) $(ECO_FLOW)/eco_2_route.spef
	@mkdir -p $(ECO_PROBE_DIR)
	REPORTS_DIR=$(ECO_PROBE_DIR) SLEW_TARGET=$(ECO_PROBE_SLEW) ECO_ROUND=1 INPUT_DB=$(ECO_ROUTE_DB) \
	  ECO_SPEF=$(ECO_FLOW)/eco_2_route.spef OUTPUT_DB=$(ECO_PROBE_DIR)/eco_3_round_1.odb \
	  START_CELLS=$(ECO_START_CELLS) $(OPENROAD_ROUTE) eco/eco_round.tcl > $(ECO_PROBE_DIR)/round.log 2>&1
	grep -q "^  $(ECO_PROBE_PIN) " $(ECO_PROBE_DIR)/eco_3_round_1.txt
	grep "start cells in place\|^Round 1:" $(ECO_PROBE_DIR)/round.log $(ECO_PROBE_DIR)/eco_3_round_1.txt

endif
