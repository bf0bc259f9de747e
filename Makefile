# Receive link aggregator: simulation, flow, sign-off and hand-off views

SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
BUILD := build
SIGNOFF := signoff run signoff/rla.toml

RTL_FILES := $(shell python3 scripts/design_files.py rtl)
TB_FILES := $(shell python3 scripts/design_files.py bench)

.PHONY: all sim bench mutants coverage ci early floorplan-check model-test clean

all: place

# RTL simulation with the project's own model of the clock gate
SIM_DIR := $(BUILD)/sim
TEST ?= workload

$(SIM_DIR)/obj/Vrla_tb: $(RTL_FILES) $(TB_FILES) tb/kit/ICGx1_ASAP7_75t_R.sv
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module rla_tb -Irtl --Mdir $(SIM_DIR)/obj -o Vrla_tb \
	  tb/kit/ICGx1_ASAP7_75t_R.sv rtl/macros/*.v $(RTL_FILES) $(TB_FILES) > $(SIM_DIR)/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/build.log; false)

sim: $(SIM_DIR)/obj/Vrla_tb
	$(SIM_DIR)/obj/Vrla_tb +test=$(TEST) +period_ns=1.17647

# Sign-off groups used while working
SIGNOFF_JOBS ?= 4

bench:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants --out $(BUILD)/signoff/mutants

early: $(BUILD)/rla/place/rla.odb
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --early $(BUILD)/rla/place/rla.odb --out $(BUILD)/signoff/early

floorplan-check: $(BUILD)/rla/place/rla.odb
	python3 scripts/check_floorplan.py $(BUILD)/rla/place/rla.odb

model-test:
	python3 -m model.selftest

include flow/flow.mk
include model/model.mk

clean:
	rm -rf $(BUILD)/sim $(BUILD)/rla $(BUILD)/signoff

# Landing check, aimed at 20 minutes
ci:
	scripts/ci_steps.sh
