# Layout flow stages; each stage reruns only when the content of its inputs changes

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

RLA_DIR := $(BUILD)/rla
RLA_LOGS := $(RLA_DIR)/logs
RLA_REPORTS := $(RLA_DIR)/reports
RLA_SDC := constraints/rla.sdc
# Each stage hashes the settings files that its script reads, so a stage reruns only when its own settings or
# an earlier stage's result change
FLOW_COMMON := flow/settings/design.tcl flow/kit.tcl
SETTINGS := flow/settings

SYNTH_INPUTS := $(RTL_FILES) flow/synth.tcl flow/settings/design.tcl $(SETTINGS)/synth.tcl
FLOORPLAN_INPUTS := $(RLA_DIR)/synth/rla.v $(RLA_SDC) flow/floorplan.tcl $(FLOW_COMMON) $(SETTINGS)/floorplan.tcl
PDN_INPUTS := $(RLA_DIR)/floorplan/rla.odb flow/pdn.tcl $(FLOW_COMMON) $(SETTINGS)/floorplan.tcl $(SETTINGS)/pdn.tcl
PLACE_INPUTS := $(RLA_DIR)/pdn/rla.odb $(RLA_SDC) flow/place.tcl flow/scan_replace.tcl flow/report.tcl $(FLOW_COMMON) \
  $(SETTINGS)/place.tcl

.PHONY: synth floorplan place FORCE

synth: $(RLA_DIR)/synth/rla.v
floorplan: $(RLA_DIR)/pdn/rla.odb
place: $(RLA_DIR)/place/rla.odb

# A stage's hash file is rewritten only when the hash of its inputs, the kit path and the tool version changes,
# so make sees a new date on it exactly then
define input_hash
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo $(FLOW_HOME); $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run one stage script with its log, and leave no output behind when it fails
define run_stage
	@mkdir -p $(RLA_DIR)/$(1) $(RLA_LOGS) $(RLA_REPORTS)
	@echo "$(1): log in $(RLA_LOGS)/$(1).log"
	@start=$$(date +%s); \
	RLA_STAGE_DIR=$(RLA_DIR)/$(1) RLA_REPORT_DIR=$(RLA_REPORTS) RLA_SDC=$(RLA_SDC) THREADS=$(THREADS) $(2) \
	  > $(RLA_LOGS)/$(1).log 2>&1 || { rm -f $@; tail -20 $(RLA_LOGS)/$(1).log; exit 1; }; \
	echo "$(1): $$(( $$(date +%s) - start )) s" | tee $(RLA_LOGS)/$(1).time
endef

$(RLA_DIR)/synth.sha: FORCE
	$(call input_hash,$(SYNTH_INPUTS),yosys -V)

$(RLA_DIR)/floorplan.sha: $(RLA_DIR)/synth/rla.v FORCE
	$(call input_hash,$(FLOORPLAN_INPUTS),openroad -version)

$(RLA_DIR)/pdn.sha: $(RLA_DIR)/floorplan/rla.odb FORCE
	$(call input_hash,$(PDN_INPUTS),openroad -version)

$(RLA_DIR)/place.sha: $(RLA_DIR)/pdn/rla.odb FORCE
	$(call input_hash,$(PLACE_INPUTS),openroad -version)

$(RLA_DIR)/synth/rla.v: $(RLA_DIR)/synth.sha
	$(call run_stage,synth,RLA_RTL="$(RTL_FILES)" yosys -c flow/synth.tcl)

$(RLA_DIR)/floorplan/rla.odb: $(RLA_DIR)/floorplan.sha
	$(call run_stage,floorplan,RLA_NETLIST=$(RLA_DIR)/synth/rla.v openroad -no_splash -exit flow/floorplan.tcl)

$(RLA_DIR)/pdn/rla.odb: $(RLA_DIR)/pdn.sha
	$(call run_stage,pdn,RLA_INPUT_DB=$(RLA_DIR)/floorplan/rla.odb openroad -no_splash -exit flow/pdn.tcl)

$(RLA_DIR)/place/rla.odb: $(RLA_DIR)/place.sha
	$(call run_stage,place,RLA_INPUT_DB=$(RLA_DIR)/pdn/rla.odb openroad -no_splash -exit flow/place.tcl)

FORCE:
