# Physical design flow of uls_rank on ASAP7, from synthesis to detailed placement

FLOW_DIR ?= build/flow
THREADS ?= 4

export DESIGN_TOP := uls_rank
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export REPORTS_DIR := $(FLOW_DIR)/reports
export RESULTS_DIR := $(FLOW_DIR)
export PYTHONDONTWRITEBYTECODE := 1
LOG_DIR := $(FLOW_DIR)/logs

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
OPENROAD_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)
DB_SCRIPTS := flow/scripts/flow_db.py flow/scripts/units.py

# Sources, with the flow's clock gate in place of the RTL's
DESIGN_FILES ?= $(filter-out tb/% rtl/clock_gate.sv,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
export RTL_FILES := $(DESIGN_FILES) flow/clock_gate.v

# Libraries at SS; LVT comes first, so flops and clock cells are LVT
LIB_SOURCE := $(PLATFORM_DIR)/lib/NLDM
VT_LIST ?= LVT RVT SLVT
export MAX_SLVT_PCT := 28
cell_libs = $(foreach vt,$(1),$(addprefix $(FLOW_DIR)/lib/asap7sc7p5t_,\
  AO_$(vt)_$(2)_nldm_211120.lib INVBUF_$(vt)_$(2)_nldm_220122.lib OA_$(vt)_$(2)_nldm_211120.lib \
  SIMPLE_$(vt)_$(2)_nldm_211120.lib SEQ_$(vt)_$(2)_nldm_220123.lib))
export MACROS := fakeram_256x128 fakeram7_256x32
export MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_SOURCE)/$(macro).lib)
export SLOW_LIBS := $(call cell_libs,$(VT_LIST),SS)

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# The stock flop map takes DFFHQx4, which has no scan twin; flops are DFFHQNx1 or x2
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFHQNx3* DFFASRHQN*

export SDC_FILE := constraints/uls_rank.func.sdc
export SCAN_ENABLE := scan_en
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Stage runner: log, run time in seconds, and the log's tail on failure
define run_stage
	@mkdir -p $(LOG_DIR) $(REPORTS_DIR)
	@echo "[$(1)] $(LOG_DIR)/$(1).log"
	@start=$$(date +%s); \
	if ! ( $(2) ) > $(LOG_DIR)/$(1).log 2>&1; then tail -30 $(LOG_DIR)/$(1).log; exit 1; fi; \
	echo "$(1) $$(( $$(date +%s) - start ))" > $(LOG_DIR)/$(1).time; \
	cat $(LOG_DIR)/$(1).time
endef

$(FLOW_DIR)/lib/%.lib: $(LIB_SOURCE)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(FLOW_DIR)/lib/%.lib: $(LIB_SOURCE)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# 1. Synthesis
SYNTH_VT ?= LVT
export SYNTH_LIBS := $(call cell_libs,$(SYNTH_VT),SS)
export DFF_LIB := $(FLOW_DIR)/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export SYNTH_KEEP_MODULES := metric_lane sort_quad bitonic_sort16 topk_merge bsr_decoder cfg_regs \
  grant_update bank_seq sweep_ctrl topk_tx tbus_pipe clock_gate reset_sync reset_pipeline sram_queue sram_user
export CLOCK_PERIOD_PS := 1176
export ABC_DRIVER_CELL := BUFx2_ASAP7_75t_L
export ABC_LOAD_FF := 3.9
export TIEHI_CELL := TIEHIx1_ASAP7_75t_L H
export TIELO_CELL := TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL := BUFx2_ASAP7_75t_L A Y
export SYNTH_NETLIST := $(FLOW_DIR)/1_synth.v

$(SYNTH_NETLIST): $(RTL_FILES) flow/synth.tcl flow/scripts/synth_summary.py $(SYNTH_LIBS) $(DFF_LIB)
	$(call run_stage,1_synth,TMPDIR=/tmp yosys -c flow/synth.tcl && \
	  python3 flow/scripts/synth_summary.py $(REPORTS_DIR)/synth_stat.json $(REPORTS_DIR)/synth_units.txt)

# 2. Floorplan, SRAMs, bus fences and pins
export CORE_UTILIZATION := 54
export CORE_ASPECT_RATIO := 1.3
# Frozen outline: release 1.1's core, sized by the rule above from its netlist
export CORE_SIZE := 194.454 149.580
export CORE_MARGIN := 2.16
export PLACE_SITE := asap7sc7p5t
export QUEUE_MACRO := fakeram_256x128
export USER_MACRO := fakeram7_256x32
export CHANNEL_WIDTH := 15.66
export MACRO_HALO := 2.0
export BUS_COLUMN_MIN := 4.0
export BUS_CLOCK := fab_clk
export BUS_PIN_TRACKS := 2
export NORTH_PIN_TRACKS := 4
export PIN_STRAP_CLEARANCE := 0.05

# Straps: width, spacing, pitch and offset from the core's corner (um); pins keep off M5 and M6
export PDN_M5 := 0.12 0.072 5.4 0.3
export PDN_M6 := 0.288 0.096 5.4 0.513
export PDN_M7 := 0.544 0.544 21.6 2.0
export PDN_M8 := 1.6 1.6 21.6 4.0
export PDN_M9 := 1.6 1.6 21.6 4.0
FLOORPLAN_DB := $(FLOW_DIR)/2_1_floorplan.odb

$(FLOORPLAN_DB): $(SYNTH_NETLIST) flow/scripts/floorplan.py $(DB_SCRIPTS)
	$(call run_stage,2_1_floorplan,OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/floorplan.py)

# 3. Taps and power grid
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TAP_DISTANCE := 25
PDN_DB := $(FLOW_DIR)/2_2_pdn.odb

$(PDN_DB): $(FLOORPLAN_DB) flow/pdn.tcl
	$(call run_stage,2_2_pdn,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/pdn.tcl)

# 4. Scan swap
SCAN_DB := $(FLOW_DIR)/2_3_scan.odb

$(SCAN_DB): $(PDN_DB) flow/scripts/scan_swap.py $(DB_SCRIPTS)
	$(call run_stage,2_3_scan,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/scan_swap.py)

# 5. Global placement and design repair
export PLACE_DENSITY := 0.60
export TIELO_PIN := */TIELOx1_ASAP7_75t_L/L
export TIEHI_PIN := */TIEHIx1_ASAP7_75t_L/H
GLOBAL_PLACE_DB := $(FLOW_DIR)/3_1_global_place.odb

$(GLOBAL_PLACE_DB): $(SCAN_DB) flow/global_place.tcl flow/open.tcl $(SDC_FILE) $(SLOW_LIBS)
	$(call run_stage,3_1_global_place,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/global_place.tcl)

# 6. Register cloning
export FANOUT_UNITS := metric_lane sort_quad bitonic_sort16 topk_merge
export MAX_REGISTER_FANOUT := 24
export CLONE_INVERTER := INVx2_ASAP7_75t_L
CLONE_DB := $(FLOW_DIR)/3_2_clone.odb

$(CLONE_DB): $(GLOBAL_PLACE_DB) flow/scripts/clone.py $(DB_SCRIPTS)
	$(call run_stage,3_2_clone,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/clone.py)

# 6b. Spare cells for metal-only ECOs, after cloning so that they are no
# clone's load, and before stitching so that the spare flops join the core
# chains and detailed placement legalizes every spare among the logic.
# A cluster (LVT, the design's own Vt) serves a late fix in its area.
export SPARE_VT := L
export SPARE_CLUSTER := INVx2:2 BUFx2:1 NAND2x1:3 AND2x2:3 NOR2x1:3 OR2x2:3 AND4x1:1 OR4x1:1 AOI21x1:1 \
  OAI21x1:1 AOI22x1:1 XOR2x2:1
export SPARE_FLOP := SDFHx1
export SPARE_FENCES := bus_stage1 bus_stage2
export SPARE_TIE := TIELOx1
export SPARE_TIE_PIN := L
export SPARE_CLOCK := core_clk
export SPARE_CHANNEL_PITCH := 20
export SPARE_PAIR_POINTS := 2
export SPARE_NORTH_PITCH := 19.5 17
export SPARE_CLUSTER_ROWS := 3
SPARES_DB := $(FLOW_DIR)/3_2_spares.odb

$(SPARES_DB): $(CLONE_DB) flow/scripts/spares.py $(DB_SCRIPTS)
	$(call run_stage,3_2_spares,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/spares.py)

# 7. Scan stitching
export SCAN_IN := scan_in
export SCAN_OUT := scan_out
export SCAN_CLOCKS := core_clk fab_clk
export SCAN_CHAIN_COUNTS := 10 2
export ASYNC_INPUTS := core_rst_n
export SCAN_STRIPE := 5.4
export SCAN_PORT_BUFFER := BUFx2_ASAP7_75t_L
STITCH_DB := $(FLOW_DIR)/3_3_stitch.odb

$(STITCH_DB): $(SPARES_DB) flow/scripts/stitch.py $(DB_SCRIPTS)
	$(call run_stage,3_3_stitch,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD_PYTHON) flow/scripts/stitch.py)

# 8. Detailed placement, then placed timing with the stage and fanout reports
export STAGE_CLOCK := core_clk
export STAGE_FLOOR_PCT := 55
export STAGE_ASIDE := capture
export STAGE_SHOWN := sweep_ctrl
PLACE_DB := $(FLOW_DIR)/3_4_place.odb
PLACE_REPORT := $(REPORTS_DIR)/3_place_timing.txt

$(PLACE_DB): $(STITCH_DB) flow/detail_place.tcl flow/open.tcl
	$(call run_stage,3_4_place,INPUT_DB=$< OUTPUT_DB=$@ $(OPENROAD) flow/detail_place.tcl)

# A failing stage or fanout report still leaves the flow's reports in place
$(PLACE_REPORT): $(PLACE_DB) flow/report_place.tcl flow/paths.tcl flow/open.tcl scripts/stage_report.tcl \
  scripts/fanout_report.py $(DB_SCRIPTS)
	$(call run_stage,3_5_report,INPUT_DB=$< $(OPENROAD) flow/report_place.tcl && \
	  { INPUT_DB=$< $(OPENROAD_PYTHON) scripts/fanout_report.py || true; })
	@cat $@ $(REPORTS_DIR)/stage_report.txt $(REPORTS_DIR)/fanout_report.txt

.PHONY: stage_report fanout_report flow_times
stage_report: $(PLACE_DB)
	INPUT_DB=$< $(OPENROAD) scripts/stage_report.tcl

fanout_report: $(PLACE_DB)
	INPUT_DB=$< $(OPENROAD_PYTHON) scripts/fanout_report.py

flow_times:
	@cat $(LOG_DIR)/*.time
