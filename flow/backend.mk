# Back-end stages after placement and the hand-off views; each stage reruns only when the content of its
# inputs changes

SCAN_INPUTS := $(RLA_DIR)/place/rla.odb $(RLA_SDC) flow/scan_stitch.tcl $(FLOW_COMMON) $(SETTINGS)/place.tcl
CTS_INPUTS := $(RLA_DIR)/scan/rla.odb $(RLA_SDC) flow/cts.tcl flow/clock_pads.tcl flow/report.tcl flow/hold_report.tcl $(FLOW_COMMON) $(SETTINGS)/place.tcl $(SETTINGS)/cts.tcl
GROUTE_INPUTS := $(RLA_DIR)/cts/rla.odb $(RLA_SDC) flow/global_route.tcl flow/report.tcl $(FLOW_COMMON) \
  $(SETTINGS)/place.tcl $(SETTINGS)/groute.tcl
ROUTE_INPUTS := $(RLA_DIR)/groute/rla.odb flow/detail_route.tcl $(FLOW_COMMON)
ECO_INPUTS := $(RLA_DIR)/route/rla.odb $(RLA_SDC) constraints/shift_crossings.sdc flow/eco.tcl flow/clock_pads.tcl flow/eco_common.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/report.tcl \
  $(FLOW_COMMON) $(SETTINGS)/place.tcl
RECHECK_INPUTS := $(RLA_DIR)/eco/rla.odb $(RLA_DIR)/route/rla.odb flow/eco_recheck.tcl flow/eco_common.tcl \
  flow/eco_route.tcl $(FLOW_COMMON)
FINISH_INPUTS := $(RLA_DIR)/recheck/rla.odb $(RLA_DIR)/scan/chains.json $(RLA_SDC) constraints/shift_crossings.sdc flow/finish.tcl flow/gds_wires.py flow/report.tcl flow/hold_report.tcl \
  $(FLOW_COMMON) $(SETTINGS)/floorplan.tcl
VIEWS_INPUTS := $(RLA_DIR)/final/rla.odb $(RLA_SDC) flow/views.tcl flow/derate_liberty.py flow/early_model.py flow/liberty_values.py \
  flow/lef_keepout.py scripts/check_lef_keepout.py $(FLOW_COMMON) $(SETTINGS)/floorplan.tcl

# One session for each mode's constraints, one for the LEF, and for each corner one for the late timing model
# (with the parasitics) and then one for the early model
VIEW_SESSIONS := slow:func slow:shift slow:lef slow:model typ:model fast:model slow:early typ:early fast:early

.PHONY: scan cts groute route eco recheck finish views

scan: $(RLA_DIR)/scan/rla.odb
cts: $(RLA_DIR)/cts/rla.odb
groute: $(RLA_DIR)/groute/rla.odb
route: $(RLA_DIR)/route/rla.odb
eco: $(RLA_DIR)/eco/rla.odb
recheck: $(RLA_DIR)/recheck/rla.odb
finish: $(RLA_DIR)/final/rla.odb
views: $(RLA_DIR)/views/rla.lef

$(RLA_DIR)/scan.sha: $(RLA_DIR)/place/rla.odb FORCE
	$(call input_hash,$(SCAN_INPUTS),openroad -version)

$(RLA_DIR)/cts.sha: $(RLA_DIR)/scan/rla.odb FORCE
	$(call input_hash,$(CTS_INPUTS),openroad -version)

$(RLA_DIR)/groute.sha: $(RLA_DIR)/cts/rla.odb FORCE
	$(call input_hash,$(GROUTE_INPUTS),openroad -version)

$(RLA_DIR)/route.sha: $(RLA_DIR)/groute/rla.odb FORCE
	$(call input_hash,$(ROUTE_INPUTS),openroad -version)

$(RLA_DIR)/eco.sha: $(RLA_DIR)/route/rla.odb FORCE
	$(call input_hash,$(ECO_INPUTS),openroad -version)

$(RLA_DIR)/recheck.sha: $(RLA_DIR)/eco/rla.odb FORCE
	$(call input_hash,$(RECHECK_INPUTS),openroad -version)

$(RLA_DIR)/final.sha: $(RLA_DIR)/recheck/rla.odb FORCE
	$(call input_hash,$(FINISH_INPUTS),openroad -version; klayout -v)

$(RLA_DIR)/views.sha: $(RLA_DIR)/final/rla.odb FORCE
	$(call input_hash,$(VIEWS_INPUTS),openroad -version)

$(RLA_DIR)/scan/rla.odb: $(RLA_DIR)/scan.sha
	$(call run_stage,scan,RLA_INPUT_DB=$(RLA_DIR)/place/rla.odb openroad -no_splash -exit flow/scan_stitch.tcl)

$(RLA_DIR)/scan/chains.json: $(RLA_DIR)/scan/rla.odb

$(RLA_DIR)/cts/rla.odb: $(RLA_DIR)/cts.sha
	$(call run_stage,cts,RLA_INPUT_DB=$(RLA_DIR)/scan/rla.odb openroad -no_splash -exit flow/cts.tcl)

$(RLA_DIR)/groute/rla.odb: $(RLA_DIR)/groute.sha
	$(call run_stage,groute,RLA_INPUT_DB=$(RLA_DIR)/cts/rla.odb openroad -no_splash -exit flow/global_route.tcl)

$(RLA_DIR)/route/rla.odb: private THREADS = $(ROUTE_THREADS)
$(RLA_DIR)/route/rla.odb: $(RLA_DIR)/route.sha
	$(call run_stage,route,RLA_INPUT_DB=$(RLA_DIR)/groute/rla.odb openroad -no_splash -exit flow/detail_route.tcl)

$(RLA_DIR)/eco/rla.odb: private THREADS = $(ECO_THREADS)
$(RLA_DIR)/eco/rla.odb: $(RLA_DIR)/eco.sha
	$(call run_stage,eco,RLA_INPUT_DB=$(RLA_DIR)/route/rla.odb openroad -no_splash -exit flow/eco.tcl)

# The recheck runs two check sessions side by side, each with half the threads
$(RLA_DIR)/recheck/rla.odb: private THREADS = $(RECHECK_THREADS)
$(RLA_DIR)/recheck/rla.odb: $(RLA_DIR)/recheck.sha
	$(call run_stage,recheck,RLA_INPUT_DB=$(RLA_DIR)/eco/rla.odb RLA_ROUTED_DB=$(RLA_DIR)/route/rla.odb \
	  openroad -no_splash -exit flow/eco_recheck.tcl)

$(RLA_DIR)/final/rla.odb: $(RLA_DIR)/final.sha
	$(call run_stage,final,RLA_INPUT_DB=$(RLA_DIR)/recheck/rla.odb RLA_CHAINS=$(RLA_DIR)/scan/chains.json \
	  openroad -no_splash -exit flow/finish.tcl)

$(RLA_DIR)/views/rla.lef: $(RLA_DIR)/views.sha
	$(call run_stage,views,RLA_INPUT_DB=$(RLA_DIR)/final/rla.odb bash -c 'for session in $(VIEW_SESSIONS); do \
	  RLA_VIEW_CORNER=$${session%:*} RLA_VIEW_MODE=$${session#*:} openroad -no_splash -exit flow/views.tcl || exit 1; \
	  done')
