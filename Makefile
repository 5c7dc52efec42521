# Goral-QM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# goral_qe flow
QE_VARIANT ?= base
QE_WORK := $(CURDIR)/build/flow/goral_qe
QE_CONFIG := $(CURDIR)/flow/goral_qe/config.mk
QE_RESULTS = $(QE_WORK)/results/ihp-sg13g2/goral_qe/$(QE_VARIANT)
QE_LOGS = $(QE_WORK)/logs/ihp-sg13g2/goral_qe/$(QE_VARIANT)
QE_REPORTS = $(QE_WORK)/reports/ihp-sg13g2/goral_qe/$(QE_VARIANT)
QE_FLOW = mkdir -p $(QE_WORK) && $(MAKE) --no-print-directory -C $(QE_WORK) \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(QE_CONFIG) WORK_HOME=$(QE_WORK) \
  FLOW_VARIANT=$(QE_VARIANT) NUM_CORES=4

.PHONY: qe-synth qe-floorplan qe-gpl qe-place qe-cts qe-grt qe-route qe-finish
qe-synth:
	$(QE_FLOW) synth
qe-floorplan:
	$(QE_FLOW) floorplan
qe-gpl:
	$(QE_FLOW) 3_3_place_gp
qe-place:
	$(QE_FLOW) place
qe-cts:
	$(QE_FLOW) cts
qe-grt:
	$(QE_FLOW) grt
qe-route:
	$(QE_FLOW) route
qe-finish:
	$(QE_FLOW) finish

# Timing, cell counts and a picture of the placed block
.PHONY: qe-report
qe-report: qe-place
	$(QE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/goral_qe/report.tcl RUN_LOG_NAME_STEM=goral_report

# Timing at both corners, clock sinks, hold buffers and a picture of the
# routed block
.PHONY: qe-final-report
qe-final-report:
	$(QE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/goral_qe/final.tcl RUN_LOG_NAME_STEM=goral_final

# Views for the chip, one corner a session so that each model keeps its own
# corner's delays, and the antenna values of the input pins in the abstract
QE_ANTENNA_LEF = openroad -python -no_init -no_splash $(CURDIR)/flow/goral_qe/antenna_lef.py
QE_VIEW_STAGE ?= 6_final
.PHONY: qe-views
qe-views:
	for corner in slow fast typ; do \
	  $(QE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/goral_qe/views.tcl RUN_LOG_NAME_STEM=goral_views_$$corner \
	    CORNERS=$$corner VIEW_STAGE=$(QE_VIEW_STAGE) VIEW_DIR=$(QE_WORK)/views || exit 1; \
	done
	$(QE_ANTENNA_LEF) --odb $(QE_RESULTS)/$(QE_VIEW_STAGE).odb --lef $(QE_WORK)/views/goral_qe.lef

.PHONY: qe-clean
qe-clean:
	rm -rf $(QE_WORK)/*/ihp-sg13g2/goral_qe/$(QE_VARIANT)

# Floorplan and scan targets
CHECK_ODB ?= $(QE_RESULTS)/3_3_place_gp.odb
.PHONY: check-floorplan test-floorplan
check-floorplan:
	openroad -python $(CURDIR)/scripts/check_floorplan.py --level goral_qe \
	  --odb $(CHECK_ODB) --config $(QE_CONFIG) --netlist $(QE_RESULTS)/1_2_yosys.v
test-floorplan:
	tests/cases/floorplan/run.sh $(CHECK_ODB) $(QE_RESULTS)/1_2_yosys.v

# Run goral_qe from a clean start through global placement, then the gates
.PHONY: flow-ci
flow-ci: QE_VARIANT = ci
flow-ci:
	rm -rf $(QE_WORK)/*/ihp-sg13g2/goral_qe/ci
	$(QE_FLOW) 3_3_place_gp SKIP_REPORT_METRICS=1
	$(QE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/goral_qe/gate.tcl RUN_LOG_NAME_STEM=goral_gate_func \
	  GATE_SDC=$(CURDIR)/constraints/goral_qe_func.sdc GATE_MODE=func
	$(QE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/goral_qe/gate.tcl RUN_LOG_NAME_STEM=goral_gate_scan \
	  GATE_SDC=$(CURDIR)/constraints/goral_qe_scan.sdc GATE_MODE=scan
	$(MAKE) --no-print-directory check-floorplan test-floorplan QE_VARIANT=ci

-include flow/goral_chip/level.mk
-include flow/signoff.mk
-include flow/views.mk
-include flow/area.mk

# Power and static drop of both levels under the workload's activity
.PHONY: power-report
power-report:
	python3 scripts/power/run.py --jobs 2 --threads 2

# Checks of every landing
# The partition's views for the chip's early run come from its globally
# placed database, written to a folder of their own.
CI_OUT := build/ci
CI_QE_VIEWS := $(QE_WORK)/views_ci
CI_QE_PLACED := $(QE_WORK)/results/ihp-sg13g2/goral_qe/ci/3_3_place_gp.odb
CI_CHIP_NETLIST := $(CHIP_WORK_HOME)/results/ihp-sg13g2/goral_chip/ci/1_2_yosys.v
.PHONY: ci ci-model ci-units ci-function ci-flow
ci: ci-model ci-units ci-function ci-flow
	@echo "ci: every check passed"

ci-model:
	python3 -m pytest -q -p no:cacheprovider tests/model

ci-units:
	python3 -m pytest -q -p no:cacheprovider tests/signoff
	tests/unit/qe/run.sh
	tests/unit/ring/run.sh
	tests/unit/chip/run.sh 4

ci-function:
	signoff run signoff/goral_chip.toml --only lock,design,bench,coverage,mutants -j 8 --out $(CI_OUT)/chip_function
	signoff run signoff/goral_qe.toml --only lock,design --out $(CI_OUT)/qe_function

ci-flow: QE_VARIANT = ci
ci-flow:
	$(MAKE) --no-print-directory flow-ci
	signoff run signoff/goral_qe.toml --early $(CI_QE_PLACED) --out $(CI_OUT)/qe_early
	for corner in slow fast typ; do \
	  $(QE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/goral_qe/views.tcl \
	    RUN_LOG_NAME_STEM=goral_views_$$corner CORNERS=$$corner VIEW_STAGE=3_3_place_gp \
	    VIEW_DIR=$(CI_QE_VIEWS) || exit 1; \
	done
	$(QE_ANTENNA_LEF) --odb $(CI_QE_PLACED) --lef $(CI_QE_VIEWS)/goral_qe.lef
	rm -rf $(CHIP_WORK_HOME)/*/ihp-sg13g2/goral_chip/ci
	$(MAKE) --no-print-directory chip-synth CHIP_VARIANT=ci QE_VIEWS=$(CI_QE_VIEWS)
	signoff run signoff/goral_chip.toml --early $(CI_CHIP_NETLIST) -D qe_views=$(CI_QE_VIEWS) --out $(CI_OUT)/chip_early
