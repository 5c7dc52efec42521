# Hand-off views of both levels

VIEWS_OUT = $(CURDIR)/build/views
VIEWS_WORK = $(CURDIR)/build/views_dev
VIEWS_SCRIPTS = $(CURDIR)/scripts/views
VIEWS_QE_RESULTS = $(CURDIR)/build/flow/goral_qe/results/ihp-sg13g2/goral_qe/$(QE_VARIANT)
VIEWS_CHIP_RESULTS = $(CURDIR)/build/flow/goral_chip/results/ihp-sg13g2/goral_chip/$(CHIP_VARIANT)
VIEWS_CORNERS = slow typ fast
VIEWS_MODES = func scan
VIEWS_OPENROAD = env FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -threads 2 -exit

# Parasitics come from each level's sign-off run of the same database
QE_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/goral_qe
CHIP_SIGNOFF_OUT ?= $(CURDIR)/build/signoff/goral_chip

# Run one session into its log and stop on a failure
views_session = echo "views: $(1)"; \
  mkdir -p $(VIEWS_WORK)/logs; \
  start=$$(date +%s); \
  $(2) > $(VIEWS_WORK)/logs/$(1).log 2>&1 \
    || { echo "views: $(1) failed, see $(VIEWS_WORK)/logs/$(1).log"; tail -5 $(VIEWS_WORK)/logs/$(1).log; exit 1; }; \
  echo "views: $(1) done in $$(( $$(date +%s) - start )) s"

# goral_chip's models read goral_qe's, so both levels run in one recipe,
# goral_qe first
.PHONY: views views-qe views-chip
views:
	$(views_qe_steps)
	$(views_chip_steps)
	@echo "views: goral_qe $(QE_VARIANT) and goral_chip $(CHIP_VARIANT) in $(VIEWS_OUT)"
views-qe:
	$(views_qe_steps)
views-chip:
	$(views_chip_steps)

# goral_qe
# Each corner's model is written in a session with that corner alone, so
# that no model takes another corner's clock-to-output delays.
VIEWS_QE = $(VIEWS_OUT)/goral_qe
VIEWS_QE_ENV = env VIEW_LEVEL=goral_qe VIEW_OUT=$(VIEWS_QE) VIEW_WORK=$(VIEWS_WORK)/goral_qe \
  VIEW_ODB=$(VIEWS_QE_RESULTS)/6_final.odb
define views_qe_steps
	@rm -rf $(VIEWS_QE) $(VIEWS_WORK)/goral_qe && mkdir -p $(VIEWS_QE) $(VIEWS_WORK)/goral_qe
	@$(call views_session,goral_qe_spef,$(VIEWS_SCRIPTS)/signoff_spef.sh goral_qe \
	  $(VIEWS_QE_RESULTS)/6_final.odb $(QE_SIGNOFF_OUT) $(VIEWS_QE))
	@if [ ! -s $(VIEWS_QE_RESULTS)/6_final.gds ] || [ $(VIEWS_QE_RESULTS)/6_final.gds -ot $(VIEWS_QE_RESULTS)/6_final.odb ]; then \
	  echo "views: $(VIEWS_QE_RESULTS)/6_final.gds is missing or older than 6_final.odb, run qe-finish"; \
	  exit 1; \
	fi
	@cp $(VIEWS_QE_RESULTS)/6_final.gds $(VIEWS_QE)/goral_qe.gds
	@$(call views_session,goral_qe_layout,$(VIEWS_QE_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/layout.tcl)
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,goral_qe_liberty_$$corner,$(VIEWS_QE_ENV) VIEW_CORNER=$$corner \
	    VIEW_SPEF=$(VIEWS_QE)/goral_qe_$$corner.spef VIEW_SDC=$(CURDIR)/constraints/goral_qe_func.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl); \
	done
	@for mode in $(VIEWS_MODES); do \
	  $(call views_session,goral_qe_sdc_$$mode,$(VIEWS_QE_ENV) VIEW_MODE=$$mode \
	    VIEW_SPEF=$(VIEWS_QE)/goral_qe_slow.spef VIEW_SDC=$(CURDIR)/constraints/goral_qe_$$mode.sdc \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl); \
	done
endef

# goral_chip
# The GDS is the one with seal ring and fill from chip-gds. The chip's
# models read goral_qe's models written above.
VIEWS_CHIP = $(VIEWS_OUT)/goral_chip
VIEWS_CHIP_ENV = env VIEW_LEVEL=goral_chip VIEW_OUT=$(VIEWS_CHIP) VIEW_WORK=$(VIEWS_WORK)/goral_chip \
  VIEW_ODB=$(VIEWS_CHIP_RESULTS)/6_final.odb
define views_chip_steps
	@rm -rf $(VIEWS_CHIP) $(VIEWS_WORK)/goral_chip && mkdir -p $(VIEWS_CHIP) $(VIEWS_WORK)/goral_chip
	@$(call views_session,goral_chip_spef,$(VIEWS_SCRIPTS)/signoff_spef.sh goral_chip \
	  $(VIEWS_CHIP_RESULTS)/6_final.odb $(CHIP_SIGNOFF_OUT) $(VIEWS_CHIP))
	@if [ ! -s $(VIEWS_CHIP_RESULTS)/goral_chip.gds ] \
	    || [ $(VIEWS_CHIP_RESULTS)/goral_chip.gds -ot $(VIEWS_CHIP_RESULTS)/6_final.gds ]; then \
	  echo "views: $(VIEWS_CHIP_RESULTS)/goral_chip.gds is missing or older than 6_final.gds, run chip-gds"; \
	  exit 1; \
	fi
	@cp $(VIEWS_CHIP_RESULTS)/goral_chip.gds $(VIEWS_CHIP)/goral_chip.gds
	@$(call views_session,goral_chip_layout,$(VIEWS_CHIP_ENV) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/layout.tcl)
	@for corner in $(VIEWS_CORNERS); do \
	  $(call views_session,goral_chip_liberty_$$corner,$(VIEWS_CHIP_ENV) VIEW_CORNER=$$corner \
	    VIEW_QE_LIBERTY=$(VIEWS_QE)/goral_qe_$$corner.lib VIEW_SPEF=$(VIEWS_CHIP)/goral_chip_$$corner.spef \
	    VIEW_SDC=$(CURDIR)/constraints/goral_chip_func.sdc $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl); \
	done
	@for mode in $(VIEWS_MODES); do \
	  $(call views_session,goral_chip_sdc_$$mode,$(VIEWS_CHIP_ENV) VIEW_MODE=$$mode \
	    VIEW_QE_LIBERTY=$(VIEWS_QE)/goral_qe_slow.lib VIEW_SPEF=$(VIEWS_CHIP)/goral_chip_slow.spef \
	    VIEW_SDC=$(CURDIR)/constraints/goral_chip_$$mode.sdc $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl); \
	done
endef

# Time the chip with goral_qe's model and abstract, and with its netlist
# and parasitics, one corner and mode a session
.PHONY: views-compare
views-compare:
	python3 $(VIEWS_SCRIPTS)/compare.py --views $(VIEWS_OUT) --out $(VIEWS_WORK)/compare
