# Hand-off views of uls_rank for the SoC, from the final database

HANDOFF_DIR ?= build/handoff
HANDOFF_WORK := $(FLOW_DIR)/handoff
HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN_TOP),.gds .lef .v .spef .func.sdc .shift.sdc _ss.lib _ff.lib)
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

# Layout and parasitics as the flow wrote them
$(HANDOFF_DIR)/$(DESIGN_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_TOP).spef: $(FINAL_SPEF)
	@mkdir -p $(@D)
	cp $< $@

# Netlist without fill and tap cells
$(HANDOFF_DIR)/$(DESIGN_TOP).v: $(FLOW_DIR)/6_final.v
	@mkdir -p $(@D)
	@for cell in $(FILL_CELLS) $(TAP_CELL); do \
	  if grep -qw $$cell $<; then echo "$< instantiates $$cell"; exit 1; fi; \
	done
	cp $< $@

# Abstract, checked against the database's pins
$(HANDOFF_DIR)/$(DESIGN_TOP).lef: $(FINAL_DB) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,7_1_lef,HANDOFF_STEP=lef INPUT_DB=$< OUTPUT=$@ $(OPENROAD) flow/handoff.tcl)

# Timing models, one corner per session
$(HANDOFF_DIR)/$(DESIGN_TOP)_ss.lib: $(FINAL_DB) $(FINAL_SPEF) $(SDC_FILE) $(SLOW_LIBS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,7_2_liberty_ss,HANDOFF_STEP=liberty LIB_CORNER=slow INPUT_DB=$< OUTPUT=$@ \
	  WORK_DIR=$(HANDOFF_WORK) $(OPENROAD) flow/handoff.tcl)

$(HANDOFF_DIR)/$(DESIGN_TOP)_ff.lib: $(FINAL_DB) $(FINAL_SPEF) $(SDC_FILE) $(FAST_LIBS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,7_3_liberty_ff,HANDOFF_STEP=liberty LIB_CORNER=fast INPUT_DB=$< OUTPUT=$@ \
	  WORK_DIR=$(HANDOFF_WORK) $(OPENROAD) flow/handoff.tcl)

# Mode SDCs as resolved on the final database
$(HANDOFF_DIR)/$(DESIGN_TOP).%.sdc: constraints/$(DESIGN_TOP).%.sdc $(FINAL_DB) $(FINAL_SPEF) $(SLOW_LIBS) \
  $(FAST_LIBS) flow/handoff.tcl
	@mkdir -p $(@D)
	$(call run_stage,7_4_sdc_$*,HANDOFF_STEP=sdc INPUT_DB=$(FINAL_DB) MODE_SDC=$< OUTPUT=$@ \
	  $(OPENROAD) flow/handoff.tcl)

# The models read back at both corners, then the file list with checksums
$(HANDOFF_MANIFEST): $(HANDOFF_VIEWS) flow/handoff.tcl
	$(call run_stage,7_5_handoff_check,HANDOFF_STEP=check WORK_DIR=$(HANDOFF_WORK) \
	  ABSTRACT=$(filter %.lef,$(HANDOFF_VIEWS)) MODELS="$(filter %_ss.lib %_ff.lib,$(HANDOFF_VIEWS))" \
	  $(OPENROAD) flow/handoff.tcl)
	@set -e; commit=$$(git describe --always --dirty --abbrev=40); \
	{ echo "$(DESIGN_TOP) hand-off views, commit $$commit"; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@.tmp
	mv $@.tmp $@
	@cat $@
