# Sign-off of both levels and the project's own checks

OWN_CHECKS_OUT = $(CURDIR)/build/own_checks
SIGNOFF_STEP = $(CURDIR)/scripts/signoff/step.sh
SIGNOFF_SCRIPTS = $(CURDIR)/scripts/signoff
OWN_CHECKS_ENV = env QE_VARIANT=$(QE_VARIANT) CHIP_VARIANT=$(CHIP_VARIANT) FLOW_HOME=$(FLOW_HOME)
QE_FINAL = $(QE_WORK)/results/ihp-sg13g2/goral_qe/$(QE_VARIANT)
CHIP_FINAL = $(CHIP_WORK_HOME)/results/ihp-sg13g2/goral_chip/$(CHIP_VARIANT)

# Every step records its result and lets the next one run, so that one
# run lists all that misses. The scan shift simulation reads netlists that
# its own export writes from both final databases, with their chain lists.
SCAN_NETLISTS = $(OWN_CHECKS_OUT)/scan_netlists
# Flat timing, the clock report and the latency check read goral_chip's
# last sign-off run (its report and extraction), so they run after it.
define own_check_steps_after_signoff
	$(SIGNOFF_STEP) flat_timing $(OWN_CHECKS_ENV) python3 $(SIGNOFF_SCRIPTS)/flat_timing.py
	$(SIGNOFF_STEP) clock_report $(OWN_CHECKS_ENV) python3 $(SIGNOFF_SCRIPTS)/clock_report.py
	$(SIGNOFF_STEP) latency $(OWN_CHECKS_ENV) python3 $(SIGNOFF_SCRIPTS)/latency.py
endef
define own_check_steps
	$(SIGNOFF_STEP) hold_buffers $(OWN_CHECKS_ENV) openroad -python -no_init -no_splash $(SIGNOFF_SCRIPTS)/hold_buffers.py
	$(SIGNOFF_STEP) utilization $(OWN_CHECKS_ENV) python3 $(SIGNOFF_SCRIPTS)/utilization.py
	$(SIGNOFF_STEP) four_state python3 $(SIGNOFF_SCRIPTS)/four_state.py
	$(SIGNOFF_STEP) gate_sim $(OWN_CHECKS_ENV) python3 $(SIGNOFF_SCRIPTS)/gate_sim.py --jobs 4
	$(SIGNOFF_STEP) scan_netlists bash -c '$(CURDIR)/scripts/scan_shift/netlist.sh $(CHIP_FINAL)/6_final.odb $(SCAN_NETLISTS)/goral_chip.v && $(CURDIR)/scripts/scan_shift/netlist.sh $(QE_FINAL)/6_final.odb $(SCAN_NETLISTS)/goral_qe.v'
	$(SIGNOFF_STEP) scan_shift env SCAN_WORK=$(OWN_CHECKS_OUT)/scan_shift $(CURDIR)/scripts/scan_shift/run.sh $(SCAN_NETLISTS)/goral_chip.v $(SCAN_NETLISTS)/goral_qe.v
	$(SIGNOFF_STEP) power $(OWN_CHECKS_ENV) python3 $(CURDIR)/scripts/power/run.py --jobs 2 --threads 2 --out $(OWN_CHECKS_OUT)/power
	$(SIGNOFF_STEP) area $(MAKE) --no-print-directory area-report CHIP_VARIANT=$(CHIP_VARIANT) QE_VARIANT=$(QE_VARIANT) AREA_OUT=$(OWN_CHECKS_OUT)/area
	$(SIGNOFF_STEP) antenna_strict $(OWN_CHECKS_ENV) python3 $(SIGNOFF_SCRIPTS)/antenna_strict.py --level goral_chip --threads 4
endef

.PHONY: own-checks own-check-steps own-check-steps-after-signoff signoff
own-checks:
	mkdir -p $(OWN_CHECKS_OUT) && rm -f $(OWN_CHECKS_OUT)/summary.txt
	$(MAKE) --no-print-directory own-check-steps
	$(MAKE) --no-print-directory own-check-steps-after-signoff
	$(SIGNOFF_SCRIPTS)/summary.sh

own-check-steps:
	$(own_check_steps)

own-check-steps-after-signoff:
	$(own_check_steps_after_signoff)

# Rebuild both levels from nothing to GDS, sign each off, then run the
# project's own checks. The sign-off configurations read the base variants,
# so those are the ones rebuilt.
# goral_qe's sign-off runs beside the chip flow, which reads only its
# views and GDS, and the own checks that do not read goral_chip's sign-off
# run beside that sign-off; the seventh clean build ran all of them beside
# it, and the three that read it failed for want of its report. Run one
# after the other, the fifth clean build took 5 h 32 min, of which
# goral_qe's sign-off took 15 min and the own checks 77 min. Each
# sign-off's output goes to its own file under build/own_checks, its
# verdict to the summary.
signoff: QE_VARIANT = base
signoff: CHIP_VARIANT = base
signoff:
	mkdir -p $(OWN_CHECKS_OUT) && rm -f $(OWN_CHECKS_OUT)/summary.txt
	rm -rf $(QE_WORK)/*/ihp-sg13g2/goral_qe/base $(QE_WORK)/views
	rm -rf $(CHIP_WORK_HOME)/*/ihp-sg13g2/goral_chip/base
	$(SIGNOFF_STEP) goral_qe_flow $(MAKE) --no-print-directory qe-finish QE_VARIANT=base
	$(SIGNOFF_STEP) goral_qe_views $(MAKE) --no-print-directory qe-views QE_VARIANT=base
	$(SIGNOFF_STEP) goral_qe_signoff signoff run signoff/goral_qe.toml --record \
	  > $(OWN_CHECKS_OUT)/goral_qe_signoff.out 2>&1 & \
	$(SIGNOFF_STEP) goral_chip_flow $(MAKE) --no-print-directory chip-finish CHIP_VARIANT=base; \
	wait $$!
	$(SIGNOFF_STEP) goral_chip_signoff signoff run signoff/goral_chip.toml --record \
	  > $(OWN_CHECKS_OUT)/goral_chip_signoff.out 2>&1 & \
	$(MAKE) --no-print-directory own-check-steps QE_VARIANT=base CHIP_VARIANT=base; \
	wait $$!
	$(MAKE) --no-print-directory own-check-steps-after-signoff QE_VARIANT=base CHIP_VARIANT=base
	$(SIGNOFF_SCRIPTS)/summary.sh
