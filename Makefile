# uls_rank build targets

include flow/flow.mk
include flow/backend.mk
include flow/handoff.mk

.PHONY: synth floorplan place cts repair groute route eco final gds handoff clean

synth: $(SYNTH_NETLIST)

floorplan: $(FLOORPLAN_DB)

place: $(PLACE_DB) $(PLACE_REPORT)

cts: $(CTS_DB)

repair: $(REPAIR_DB)

groute: $(GLOBAL_ROUTE_DB)

route: $(ROUTE_DB)

eco: $(SLEW_SWAP_DB)

final: $(FINAL_DB) $(FINAL_REPORTS)

gds: $(FINAL_GDS)

handoff: $(HANDOFF_MANIFEST)

clean:
	rm -rf $(FLOW_DIR) $(HANDOFF_DIR)

# Checks
SIGNOFF_CONFIG := signoff/uls_rank.toml
SIGNOFF_CORES ?= 8

.PHONY: signoff model-test cases-check extra-bench bench-check reset-sim early placed-check scan-sim picture routed-picture ci

# Full sign-off from a clean checkout: the block to GDS and its hand-off
# views (which sign-off compares with the committed ones in views/), the
# command, then our own checks on the routed design. Every part runs, and any
# failure fails the target.
SIGNOFF_OUT := build/signoff/uls_rank
SIGNOFF_FLAGS ?=

signoff: $(FINAL_GDS) $(FINAL_REPORTS)
	@status=0; \
	$(MAKE) --no-print-directory handoff || status=1; \
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory routed-checks || status=1; \
	exit $$status

# Our own checks on the routed design
FINAL_NETLIST := $(FLOW_DIR)/6_final.v
RESET_SIM_FINAL ?= build/reset_sim_final
SCAN_SIM_FINAL ?= build/scan_sim_final
.PHONY: routed-checks design-report routed-stage-report routed-fanout-report reset-sim-final scan-sim-final \
  port-skew slew-check clone-record hold-origin spare-record
routed-checks: design-report routed-stage-report routed-fanout-report reset-sim-final scan-sim-final port-skew \
  slew-check spare-record

design-report: $(FINAL_DB)
	$(OPENROAD_PYTHON) scripts/design_report.py $(FINAL_DB)

routed-stage-report: $(FINAL_DB) $(FINAL_SPEF)
	INPUT_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) STAGE_REPORT=$(REPORTS_DIR)/6_final_stage_report.txt \
	  $(OPENROAD) scripts/stage_report.tcl

routed-fanout-report: $(FINAL_DB)
	INPUT_DB=$(FINAL_DB) FANOUT_REPORT=$(REPORTS_DIR)/6_final_fanout_report.txt \
	  $(OPENROAD_PYTHON) scripts/fanout_report.py

reset-sim-final: $(FINAL_NETLIST)
	NETLIST=$(FINAL_NETLIST) RESET_SIM_BUILD=$(RESET_SIM_FINAL) scripts/reset_sim.sh

scan-sim-final: $(FINAL_DB)
	SCAN_SIM_BUILD=$(SCAN_SIM_FINAL) scripts/scan_sim.sh $(FINAL_DB)

# Port-register clock arrival, one session a corner; every corner runs
PORT_SKEW_CORNERS := SS TT FF
port-skew: $(FINAL_DB) $(FINAL_SPEF)
	@status=0; for corner in $(PORT_SKEW_CORNERS); do \
	  CORNER=$$corner INPUT_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) VT_LIST="$(VT_LIST)" \
	    $(OPENROAD) scripts/port_skew_report.tcl || status=1; \
	done; exit $$status

# Worst slew against 98% of its limit, one session a corner; every corner runs
slew-check: $(FINAL_DB) $(FINAL_SPEF)
	@status=0; for corner in $(PORT_SKEW_CORNERS); do \
	  CORNER=$$corner INPUT_DB=$(FINAL_DB) SPEF=$(FINAL_SPEF) VT_LIST="$(VT_LIST)" \
	    $(OPENROAD) scripts/slew_report.tcl || status=1; \
	done; exit $$status

# Hold buffers of the final database by the corner and margin that asked for them
HOLD_LIST := $(REPORTS_DIR)/hold_buffers.txt
hold-origin: $(CTS_DB) $(FINAL_DB)
	HOLD_LIST=$(HOLD_LIST) $(OPENROAD_PYTHON) scripts/design_report.py $(FINAL_DB)
	INPUT_DB=$(CTS_DB) HOLD_LIST=$(HOLD_LIST) $(OPENROAD) scripts/hold_origin.tcl

# Spare cells: the record that the next metal-only ECO takes its spares from,
# and the checks of scripts/spare_record.py (mix, ties, scan, worst distance)
export SPARE_MAX_DISTANCE := 20
SPARE_RECORD := $(REPORTS_DIR)/spare_cells.tsv
spare-record: $(FINAL_DB)
	$(OPENROAD_PYTHON) scripts/spare_record.py $(FINAL_DB) $(SPARE_RECORD)

.PHONY: placed-spares
placed-spares: place
	$(OPENROAD_PYTHON) scripts/spare_record.py $(PLACE_DB) $(REPORTS_DIR)/spare_cells_placed.tsv

# Each of the record's checks must fail on its own damaged copy of the placed
# database, with its own FAIL line and no traceback, and the distance check on
# the placed database with a 15 um limit, below its worst
SPARE_PROBE := build/spare_probe
.PHONY: spare-record-probe
spare-record-probe: place
	@rm -rf $(SPARE_PROBE) && mkdir -p $(SPARE_PROBE)
	$(OPENROAD_PYTHON) scripts/spare_record_probe.py $(PLACE_DB) $(SPARE_PROBE)
	@printf 'distance\t%s\t15\tfrom the nearest complete cluster (limit 15)\n' $(PLACE_DB) >> $(SPARE_PROBE)/damages.tsv
	@tab=$$(printf '\t'); caught=0; missed=0; \
	while IFS="$$tab" read -r damage database limit expected; do \
	  log=$(SPARE_PROBE)/$$damage.log; \
	  if SPARE_MAX_DISTANCE=$$limit $(OPENROAD_PYTHON) scripts/spare_record.py $$database \
	      $(SPARE_PROBE)/$$damage.tsv < /dev/null > $$log 2>&1; then miss="the record passed"; \
	  elif grep -q "Traceback (most recent call last)" $$log; then miss="Python traceback"; \
	  elif ! grep "^FAIL" $$log | grep -qF -- "$$expected"; then miss="no FAIL line with \"$$expected\""; \
	  else miss=; fi; \
	  if [ -n "$$miss" ]; then missed=$$((missed + 1)); echo "FAIL  $$damage: $$miss, see $$log"; \
	  else caught=$$((caught + 1)); echo "PASS  $$damage: $$(grep "^FAIL" $$log | grep -F -m1 -- "$$expected" \
	    | cut -c7-130) (FAIL lines: $$(grep -c "^FAIL" $$log))"; fi; \
	done < $(SPARE_PROBE)/damages.tsv; \
	if [ $$missed -gt 0 ]; then echo "FAIL  scripts/spare_record.py missed $$missed of $$((caught + missed)) damages"; \
	  exit 1; fi; \
	echo "PASS  scripts/spare_record.py caught all $$caught damages"

# Register clones, from the databases before cloning and after routing
clone-record: $(GLOBAL_PLACE_DB) $(FINAL_DB)
	PRE_CLONE_DB=$(GLOBAL_PLACE_DB) ROUTED_DB=$(FINAL_DB) $(OPENROAD_PYTHON) scripts/clone_record.py

model-test:
	python3 -m pytest -q model

# The case generator writes tests/cases again, in a copy of the committed model
# and cases, and each file must equal the committed one
CASES_COPY := build/cases_check
cases-check:
	@rm -rf $(CASES_COPY) && mkdir -p $(CASES_COPY)
	@git archive HEAD model tests/cases | tar -x -C $(CASES_COPY)
	@cd $(CASES_COPY) && PYTHONDONTWRITEBYTECODE=1 python3 model/gen_cases.py > generator.log
	@status=0; count=0; \
	for file in $$(cd tests/cases && find . -type f | sort) $$(cd $(CASES_COPY)/tests/cases && find . -type f | sort); do \
	  cmp tests/cases/$$file $(CASES_COPY)/tests/cases/$$file || status=1; count=$$((count + 1)); \
	done; \
	echo "cases-check: $$((count / 2)) files of tests/cases compared"; \
	if [ $$status = 0 ]; then echo "cases-check: the generator's files equal tests/cases"; \
	else echo "cases-check: FAIL"; fi; exit $$status

# The cases large_levels and large_saturated on the bench in Verilator, outside
# sign-off's twelve runs; the coverage and mutant checks run them too, as
# [[extra_bench]]
EXTRA_CASES := large_levels large_saturated
extra-bench:
	@status=0; for test in $(EXTRA_CASES); do \
	  BENCH_BUILD=build/extra_bench tb/run_bench.sh +test=$$test || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "extra-bench: $(words $(EXTRA_CASES)) runs passed"; \
	else echo "extra-bench: FAIL"; fi; exit $$status

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench \
	  -j $(SIGNOFF_CORES)

# Unit benches of the lane, the sorter and the whole block, on both simulators
.PHONY: unit-test
unit-test:
	@mkdir -p build; status=0; \
	tests/unit/run_metric_lane.sh > build/unit_metric_lane.log 2>&1 || status=1; \
	for simulator in verilator iverilog; do \
	  tests/unit/run_sorter.sh $$simulator > build/unit_sorter_$$simulator.log 2>&1 || status=1; \
	  tests/unit/run_smoke.sh $$simulator > build/unit_smoke_$$simulator.log 2>&1 || status=1; \
	done; \
	grep -h "^PASS\|^FAIL" build/unit_*.log; exit $$status

reset-sim:
	scripts/reset_sim.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DB) --out build/signoff/ci_early -j $(SIGNOFF_CORES)

placed-check: place
	openroad -python -no_splash -exit scripts/check_floorplan.py $(PLACE_DB)
	PLACED_DB=$(PLACE_DB) openroad -no_init -no_splash -exit scripts/check_placed.tcl

scan-sim: place
	scripts/scan_sim.sh $(PLACE_DB)

picture: place
	openroad -python -no_splash -exit scripts/layout_picture.py $(PLACE_DB) doc/images/placed.png

PYTHON_EXE ?= python3

routed-picture: $(FINAL_GDS)
	$(PYTHON_EXE) scripts/gds_picture.py $(FINAL_GDS) doc/images/routed.png

ci: model-test cases-check extra-bench unit-test bench-check reset-sim placed-check scan-sim placed-spares spare-record-probe early
