# Sign-off of both levels

.PHONY: signoff signoff-lane signoff-top own-checks abstract-top

SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from whole runs
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-sdc check-floorplan check-scan check-gating-routed check-latency-routed check-scan-shift check-xprop \
	check-power check-ir check-power-150 check-ir-150 check-flat-timing check-clock check-lef-pins check-spares lec-top

# Run one level's whole sign-off and keep its verdict, so that the other level and the checks
# still run after a failure: $(call signoff_level,NAME)
define signoff_level
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $(1)"
	@$(SIGNOFF) run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_FLAGS) > $(SIGNOFF_OUT)/$(1).log 2>&1; \
	echo $$? > $(SIGNOFF_OUT)/$(1).exit; tail -n 1 $(SIGNOFF_OUT)/$(1).log
endef

signoff-lane: eco-lane abstract-lane $(LANE_VIEWS_DIR)/stats_lane.v
	$(call signoff_level,stats_lane)

# The top's faults read both levels' routed views, so they are written before its sign-off
signoff-top: signoff-lane eco-top $(TOP)/final.def $(TOP)/final.gds $(TOP_VIEWS_DIR)/concentrator.v
	$(call signoff_level,concentrator)

# Run every own check, and fail at the end if any failed
own-checks: signoff-top check-views
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check (see $(SIGNOFF_OUT)/$$check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks: $$failed failed"; test $$failed -eq 0

# Levels judged
SIGNOFF_LEVELS := stats_lane concentrator

# Build everything from a clean checkout, judge every configuration and write the hand-off views. Each part
# runs after a failure of the one before, and the target fails at the end if any part failed. Both
# levels' GDS come first, so that the stricter antenna check (about 20 minutes, one thread) runs
# beside the sign-off runs and the own checks; it makes nothing that they read.
SIGNOFF_PARTS := own-checks handoff check-antenna-strict

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory eco-lane eco-top; \
	( $(MAKE) --no-print-directory check-antenna-strict > $(SIGNOFF_OUT)/check-antenna-strict.log 2>&1; \
	  echo $$? > $(SIGNOFF_OUT)/check-antenna-strict.exit ) & \
	$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_OUT)/own-checks.exit; \
	$(MAKE) --no-print-directory handoff; echo $$? > $(SIGNOFF_OUT)/handoff.exit; \
	wait; grep '^antenna: \(.*markers\|no marker\|FAIL\)' $(SIGNOFF_OUT)/check-antenna-strict.log || tail -n 5 $(SIGNOFF_OUT)/check-antenna-strict.log
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_OUT)/$$level.log)"; \
	done
	@for part in $(SIGNOFF_PARTS); do test "$$(cat $(SIGNOFF_OUT)/$$part.exit)" = 0 || echo "signoff: $$part failed"; done
	@for part in $(SIGNOFF_LEVELS) $(SIGNOFF_PARTS); do test "$$(cat $(SIGNOFF_OUT)/$$part.exit)" = 0 || exit 1; done

# Abstract of the top as handed off, as the lane's: LEF, and Liberty per corner from a session of its own
TOP_ABSTRACT := $(TOP)/abstract
TOP_ABSTRACT_ENV = $(TOP_LAYOUT_ENV) ABSTRACT_STAGE=$(TOP_FINAL) ABSTRACT_DIR=$(TOP_ABSTRACT) \
	ABSTRACT_SDC=$(TOP_ABSTRACT)/concentrator.sdc
TOP_VIEWS := $(TOP_ABSTRACT)/concentrator.lef $(foreach corner,slow typ fast,$(TOP_ABSTRACT)/concentrator_$(corner).lib)

$(TOP_ABSTRACT)/concentrator.sdc: $(TOP_FLOW_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

$(TOP_ABSTRACT)/concentrator.lef: $(TOP)/$(TOP_FINAL).odb flow/lib/abstract_lef.tcl $(TOP_COMMON)
	@echo "concentrator: abstract from $(TOP_FINAL)"
	@mkdir -p $(@D)
	@$(TOP_ABSTRACT_ENV) $(call pnr,flow/lib/abstract_lef.tcl,$(TOP_ABSTRACT)/lef.log)

$(TOP_ABSTRACT)/concentrator_%.lib: $(TOP)/$(TOP_FINAL).odb $(TOP_ABSTRACT)/concentrator.sdc \
		flow/lib/abstract_lib.tcl $(TOP_COMMON)
	@echo "concentrator: $* timing view"
	@$(TOP_ABSTRACT_ENV) ABSTRACT_CORNER=$* $(call pnr,flow/lib/abstract_lib.tcl,$(TOP_ABSTRACT)/$*.log)

# Both levels' LEF pins and sizes equal release 1.2's, so the chip sees the same blocks. The
# reference tables are written from release 1.2's LEFs by scripts/lef_pin_table.tcl.
LEF_PIN_REFERENCES := runs/release-1.2/stats_lane.pins.lef runs/release-1.2/concentrator.pins.lef

.PHONY: check-lef-pins
check-lef-pins: $(LANE_ABSTRACT)/stats_lane.lef $(TOP_ABSTRACT)/concentrator.lef $(LEF_PIN_REFERENCES)
	@tclsh scripts/compare_lef_pins.tcl runs/release-1.2/stats_lane.pins.lef $(LANE_ABSTRACT)/stats_lane.lef
	@tclsh scripts/compare_lef_pins.tcl runs/release-1.2/concentrator.pins.lef $(TOP_ABSTRACT)/concentrator.lef

abstract-top: $(TOP_VIEWS)


# Release verdicts of both levels, after make signoff: the release bars, with nothing open allowed
RELEASE_OUT := $(BUILD)/release
RELEASE_LEVELS := stats_lane concentrator

.PHONY: release
release:
	@mkdir -p $(RELEASE_OUT)
	@for level in $(RELEASE_LEVELS); do \
	  echo "release: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --release --out $(RELEASE_OUT)/$$level > $(RELEASE_OUT)/$$level.log 2>&1; \
	  echo $$? > $(RELEASE_OUT)/$$level.exit; \
	  echo "$$level: $$(tail -n 1 $(RELEASE_OUT)/$$level.log)"; \
	done
	@for level in $(RELEASE_LEVELS); do test "$$(cat $(RELEASE_OUT)/$$level.exit)" = 0 || exit 1; done
