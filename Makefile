# Receive link aggregator: simulation, flow, sign-off and hand-off views

SHELL := /bin/bash
export TMPDIR := /tmp
# A stage repeats exactly only at a fixed thread count. The stages up to global route and the final stage
# run at 4, which leaves room for other work beside them. Detailed routing runs at 14: the router's memory
# (42 GB, run C7) leaves room for nothing large beside it at any count, and C7's database was routed at 14.
# The ECO runs at 8 from run D6 on (4 before): most of its time is its route sessions of touched nets, and
# at 8 it still leaves the cores for the CI checks beside it. The recheck runs at 8, as in run C11.
THREADS ?= 4
ROUTE_THREADS ?= 14
ECO_THREADS ?= 8
RECHECK_THREADS ?= 8
BUILD := build
SIGNOFF := signoff run signoff/rla.toml

RTL_FILES := $(shell python3 scripts/design_files.py rtl)
TB_FILES := $(shell python3 scripts/design_files.py bench)

.PHONY: all sim bench rtl-checks mutants coverage ci early floorplan-check model-test clean signoff

all: views

# RTL simulation with the project's own model of the clock gate. The bench's large initial blocks take
# over 20 minutes to compile with optimization, and run fast enough without it.
SIM_DIR := $(BUILD)/sim
TEST ?= workload

$(SIM_DIR)/obj/Vrla_tb: $(RTL_FILES) $(TB_FILES) tb/kit/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module rla_tb -Irtl --Mdir $(SIM_DIR)/obj -o Vrla_tb \
	  tb/kit/ICGx1_ASAP7_75t_R.sv rtl/macros/*.v $(RTL_FILES) $(TB_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/build.log; false)

sim: $(SIM_DIR)/obj/Vrla_tb
	$(SIM_DIR)/obj/Vrla_tb +test=$(TEST) +period_ns=1.17647 $(PLUSARGS)

# Known misses of the design, outside the sign-off runs and CI, as run:plusarg; each must end in BENCH PASS
# once mended. None at present.
KNOWN_MISSES :=
.PHONY: known-misses
known-misses: $(SIM_DIR)/obj/Vrla_tb
	status=0; \
	for miss in $(KNOWN_MISSES); do \
	  $(SIM_DIR)/obj/Vrla_tb +test=$${miss%:*} +$${miss#*:} +period_ns=1.17647 > $(SIM_DIR)/$${miss#*:}.log 2>&1; \
	  echo "$${miss#*:}: $$(grep -m1 -e '^BENCH' $(SIM_DIR)/$${miss#*:}.log)"; \
	  grep -q "^BENCH PASS" $(SIM_DIR)/$${miss#*:}.log || status=1; \
	done; exit $$status

# The register port alone against core resets. The testbench brings its own sync_bit, whose first
# stage takes each change one clock edge early or late, in place of rtl/sync_bit.sv.
REG_PORT_DIR := $(BUILD)/reg_port
.PHONY: reg-port-test

$(REG_PORT_DIR)/obj/Vreg_port_tb: tb/reg_port_tb.sv rtl/reg_port.sv rtl/reset_sync.sv
	mkdir -p $(REG_PORT_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module reg_port_tb \
	  --Mdir $(REG_PORT_DIR)/obj -o Vreg_port_tb $^ > $(REG_PORT_DIR)/build.log 2>&1 \
	  || (tail -30 $(REG_PORT_DIR)/build.log; false)

reg-port-test: $(REG_PORT_DIR)/obj/Vreg_port_tb
	$(REG_PORT_DIR)/obj/Vreg_port_tb > $(REG_PORT_DIR)/run.log 2>&1; tail -14 $(REG_PORT_DIR)/run.log; \
	  grep -q "^BENCH PASS" $(REG_PORT_DIR)/run.log

# Sign-off groups used while working
SIGNOFF_JOBS ?= 4

bench:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

# Bench, mutants and coverage in one run, as CI runs them
rtl-checks:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/rtl-checks

mutants: rtl-checks

coverage:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage --out $(BUILD)/signoff/coverage

early: $(BUILD)/rla/place/rla.odb
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --early $(BUILD)/rla/place/rla.odb --out $(BUILD)/signoff/early

# The placed database, then a copy with register cells swapped into the slices' places around the keep-out.
# Utilization is a listed miss while the placed cells need more than 53% of the fixed outline's core (55.87% in
# release 1.0, run A1; 54.53% since the RTL freeze dd730ae, runs U1 to U4; signoff/pending gives what limits it).
# The second bad copy has cells added until utilization stands two points higher.
FLOORPLAN_LISTED := --listed utilization

floorplan-check: $(BUILD)/rla/place/rla.odb
	python3 scripts/check_floorplan.py $(BUILD)/rla/place/rla.odb $(FLOORPLAN_LISTED)
	mkdir -p $(BUILD)/floorplan_check
	openroad -python -no_init -no_splash -exit tests/cases/floorplan_regs_at_monitor.py $(BUILD)/rla/place/rla.odb \
	  $(BUILD)/floorplan_check/regs_at_monitor.odb
	! python3 scripts/check_floorplan.py $(BUILD)/floorplan_check/regs_at_monitor.odb $(FLOORPLAN_LISTED) \
	  > $(BUILD)/floorplan_check/regs_at_monitor.log
	grep -q "^FAIL slices hold [0-9.]*% of the cell area within 10 um of the keep-out" $(BUILD)/floorplan_check/regs_at_monitor.log
	grep -q "^1 failed" $(BUILD)/floorplan_check/regs_at_monitor.log
	openroad -python -no_init -no_splash -exit tests/cases/floorplan_over_utilization.py $(BUILD)/rla/place/rla.odb \
	  $(BUILD)/floorplan_check/over_utilization.odb
	! python3 scripts/check_floorplan.py $(BUILD)/floorplan_check/over_utilization.odb \
	  > $(BUILD)/floorplan_check/over_utilization.log
	grep -Eq "^FAIL utilization [5-9][0-9]\.[0-9]+% at most 53\.0%" $(BUILD)/floorplan_check/over_utilization.log
	grep -q "^1 failed" $(BUILD)/floorplan_check/over_utilization.log

# Scan chains of the stitched database, then two broken copies that must each fail for the planted reason.
# The database is not a prerequisite, so that the check never starts the flow. A missing database fails it.
SCAN_DB := $(BUILD)/rla/scan/rla.odb
SCAN_CHAINS := $(BUILD)/rla/scan/chains.json
SCAN_CHECK_DIR ?= $(BUILD)/scan_check
.PHONY: scan-check

scan-check:
	mkdir -p $(SCAN_CHECK_DIR)
	python3 scripts/check_scan.py $(SCAN_DB) $(SCAN_CHAINS)
	openroad -python -no_init -no_splash -exit tests/cases/scan_unbalanced.py $(SCAN_DB) $(SCAN_CHAINS) \
	  $(SCAN_CHECK_DIR)/unbalanced.odb
	! python3 scripts/check_scan.py $(SCAN_CHECK_DIR)/unbalanced.odb $(SCAN_CHAINS) > $(SCAN_CHECK_DIR)/unbalanced.log
	grep -q "^PASS chains: 32 of 32 traced" $(SCAN_CHECK_DIR)/unbalanced.log
	grep -Eq "^FAIL chain lengths: [0-9]+ to [0-9]+ flops" $(SCAN_CHECK_DIR)/unbalanced.log
	openroad -python -no_init -no_splash -exit tests/cases/scan_sync_end.py $(SCAN_DB) $(SCAN_CHAINS) \
	  $(SCAN_CHECK_DIR)/sync_end.odb
	! python3 scripts/check_scan.py $(SCAN_CHECK_DIR)/sync_end.odb $(SCAN_CHAINS) > $(SCAN_CHECK_DIR)/sync_end.log
	grep -q "^PASS chain lengths: " $(SCAN_CHECK_DIR)/sync_end.log
	grep -q "^FAIL chain ends: 1 of 32 chains end at a synchronizer first stage" $(SCAN_CHECK_DIR)/sync_end.log

# Cell area by unit and class from the synthesized, placed and final databases (scripts/area_table.py)
.PHONY: area-table
area-table:
	python3 scripts/area_table.py synth=$(BUILD)/rla/floorplan/rla.odb place=$(BUILD)/rla/place/rla.odb \
	  final=$(BUILD)/rla/final/rla.odb --banks synth > $(BUILD)/area_table.txt
	cat $(BUILD)/area_table.txt

model-test:
	python3 -m model.selftest

include flow/flow.mk
include flow/backend.mk
include model/model.mk

# Whole sign-off from a clean checkout: every stage to the final database, then the command itself in the
# background while the views are built and the project's own checks run beside their bad inputs, which write
# to folders of their own. The command reads the final database, the GDS and the synthesized netlist; the own
# checks read the final database and the views, never the command's folder. The command's verdict is kept,
# and the own checks run even when it fails, so that one run gives every figure.
WHOLE_SIGNOFF_JOBS ?= 8
# RECORD=--record writes the run's figures to runs/signoff.csv, after a change that moves them
RECORD ?=

signoff: $(RLA_DIR)/final/rla.odb
	$(SIGNOFF) -j $(WHOLE_SIGNOFF_JOBS) $(RECORD) > $(BUILD)/signoff.log 2>&1 & command=$$!; status=0; \
	$(MAKE) views > $(BUILD)/views_beside_signoff.log 2>&1 || { tail -20 $(BUILD)/views_beside_signoff.log; status=1; }; \
	$(MAKE) -j 2 --output-sync=target own-checks own-checks-selftest || status=1; \
	wait $$command || status=1; tail -5 $(BUILD)/signoff.log; exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/rla $(BUILD)/signoff

# Landing check, aimed at 20 minutes
ci:
	scripts/ci_steps.sh

# The project's own checks of what sign-off does not measure, on the final database
OWN_SELFTEST := $(BUILD)/own_checks/selftest
.PHONY: own-checks own-checks-selftest xprop port-timing

xprop:
	python3 scripts/xprop_sim.py

# The Liberty models against the extracted netlist at the ports, a session per corner and side. The views are
# not a prerequisite, so that the check never starts the flow. Missing views fail it.
port-timing:
	RLA_VIEWS=$(BUILD)/rla/views RLA_WORK=$(BUILD)/own_checks/port_timing openroad -no_splash -exit scripts/check_port_timing.tcl

# Every check runs, and the target fails if any of them does
own-checks:
	status=0; \
	for check in "python3 scripts/scan_shift_sim.py" "python3 scripts/xprop_sim.py" "python3 scripts/check_clocks.py" \
	  "python3 scripts/check_hold_buffers.py" "python3 scripts/check_vt.py" "python3 scripts/check_lef_keepout.py" \
	  "openroad -no_splash -exit scripts/check_hold_tt.tcl" "openroad -no_splash -exit scripts/check_port_timing.tcl"; do \
	  echo "== $$check"; $$check || status=1; \
	done; exit $$status

# Each check must fail on its bad input, for the planted reason
own-checks-selftest:
	mkdir -p $(OWN_SELFTEST)
	! python3 scripts/scan_shift_sim.py --edit tests/cases/scan_cut_chain.json --work $(OWN_SELFTEST)/scan > $(OWN_SELFTEST)/scan.log
	grep -q "^FAIL scan shift: .* [1-9][0-9]* misplaced flops" $(OWN_SELFTEST)/scan.log
	! python3 scripts/xprop_sim.py --plusargs tests/cases/xprop_no_core_reset.args --work $(OWN_SELFTEST)/xprop > $(OWN_SELFTEST)/xprop.log
	grep -q "^  np_valid: X or Z" $(OWN_SELFTEST)/xprop.log
	! python3 scripts/check_vt.py tests/cases/vt_over_limit.v > $(OWN_SELFTEST)/vt.log
	grep -q "^FAIL SLVT share: 75.0%" $(OWN_SELFTEST)/vt.log
	! python3 scripts/check_lef_keepout.py tests/cases/lef_keepout_covered.lef > $(OWN_SELFTEST)/lef_keepout.log
	grep -q "^FAIL M1 obstructions: 1 of 1 rectangles reach into the keep-out" $(OWN_SELFTEST)/lef_keepout.log
	grep -q "^4 failed" $(OWN_SELFTEST)/lef_keepout.log
	RLA_DB=$(BUILD)/rla/final/rla.odb RLA_OUT_DB=$(OWN_SELFTEST)/clock_pkt_skew.odb openroad -no_splash -exit tests/cases/clock_pkt_skew.tcl
	! python3 scripts/check_clocks.py --db $(OWN_SELFTEST)/clock_pkt_skew.odb --log-dir $(OWN_SELFTEST)/clocks > $(OWN_SELFTEST)/clocks.log
	grep -q "^  clk_pkt skew" $(OWN_SELFTEST)/clocks.log
	RLA_DB=$(BUILD)/rla/final/rla.odb RLA_OUT_DB=$(OWN_SELFTEST)/sram_late_clock.odb openroad -no_splash -exit tests/cases/sram_late_clock.tcl
	! python3 scripts/check_clocks.py --db $(OWN_SELFTEST)/sram_late_clock.odb --log-dir $(OWN_SELFTEST)/sram_clock > $(OWN_SELFTEST)/sram_clock.log
	grep -q "^  clk_core SRAM u_page_store.g_bank\[0\].u_bank.u_macro clocked .* after the mean" $(OWN_SELFTEST)/sram_clock.log
	RLA_DB=$(BUILD)/rla/final/rla.odb RLA_OUT_DB=$(OWN_SELFTEST)/hold_buffers_excess.odb openroad -no_splash -exit tests/cases/hold_buffers_excess.tcl
	! python3 scripts/check_hold_buffers.py --db $(OWN_SELFTEST)/hold_buffers_excess.odb --log-dir $(OWN_SELFTEST)/hold_buffers > $(OWN_SELFTEST)/hold_buffers.log
	grep -q "^FAIL hold buffers: .* of cell area (limit 10%)" $(OWN_SELFTEST)/hold_buffers.log
	RLA_DB=$(BUILD)/rla/final/rla.odb RLA_OUT_DB=$(OWN_SELFTEST)/hold_tt_late_capture.odb openroad -no_splash -exit tests/cases/hold_tt_late_capture.tcl
	! RLA_DB=$(OWN_SELFTEST)/hold_tt_late_capture.odb RLA_LOG_DIR=$(OWN_SELFTEST)/hold_tt openroad -no_splash -exit scripts/check_hold_tt.tcl > $(OWN_SELFTEST)/hold_tt.log
	grep -q "^FAIL hold at TT: worst hold slack -" $(OWN_SELFTEST)/hold_tt.log
	python3 tests/cases/port_timing_early_setup.py $(BUILD)/rla/views $(OWN_SELFTEST)/port_timing_views
	! RLA_VIEWS=$(OWN_SELFTEST)/port_timing_views RLA_WORK=$(OWN_SELFTEST)/port_timing RLA_CORNERS=slow \
	  openroad -no_splash -exit scripts/check_port_timing.tcl > $(OWN_SELFTEST)/port_timing.log
	grep -Eq "^FAIL slow np_ready setup: netlist .* ps, model .* ps, -[3-9][0-9]\.[0-9] ps apart" $(OWN_SELFTEST)/port_timing.log
	python3 tests/cases/port_timing_late_as_early.py $(BUILD)/rla/views $(OWN_SELFTEST)/port_timing_late_views
	! RLA_VIEWS=$(OWN_SELFTEST)/port_timing_late_views RLA_WORK=$(OWN_SELFTEST)/port_timing_late RLA_CORNERS=slow \
	  openroad -no_splash -exit scripts/check_port_timing.tcl > $(OWN_SELFTEST)/port_timing_late.log
	grep -Eq "^FAIL slow np_[a-z_]+(\[[0-9]+\])? hold: netlist .* ps, model .* ps, -[1-9][0-9]\.[0-9] ps apart" \
	  $(OWN_SELFTEST)/port_timing_late.log
