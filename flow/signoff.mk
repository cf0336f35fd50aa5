# Sign-off of both levels

.PHONY: signoff signoff-lane signoff-top signoff-top-eco own-checks abstract-top

SIGNOFF ?= signoff
SIGNOFF_OUT := $(BUILD)/signoff
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from whole runs
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-scan check-gating-routed check-latency-routed check-scan-shift check-xprop \
	check-power check-ir check-flat-timing check-clock check-lef-pins lec-top-eco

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

signoff-top: signoff-lane eco-top $(TOP)/final.def $(TOP)/final.gds
	$(call signoff_level,concentrator)

# The ECO'd top of release 1.2, on the patched copy of the sources
signoff-top-eco: signoff-lane eco-src $(ECO_TOP)/synth.v eco-top-site-bins $(TOP_VIEWS_DIR)/concentrator.v
	$(call signoff_level,concentrator_eco)

# Run every own check, and fail at the end if any failed
own-checks: signoff-top signoff-top-eco check-views
	@failed=0; \
	for check in $(OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/$$check.log 2>&1; then \
	    echo "PASS  $$check"; \
	  else \
	    echo "FAIL  $$check (see $(SIGNOFF_OUT)/$$check.log)"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "own checks: $$failed failed"; test $$failed -eq 0

# Configurations judged: the lane, release 1.1's top and release 1.2's ECO'd top
SIGNOFF_LEVELS := stats_lane concentrator concentrator_eco

# Build everything from a clean checkout, judge every configuration and write the hand-off views. Each part
# runs after a failure of the one before, and the target fails at the end if any part failed.
signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@$(MAKE) --no-print-directory own-checks; echo $$? > $(SIGNOFF_OUT)/own-checks.exit
	@$(MAKE) --no-print-directory handoff; echo $$? > $(SIGNOFF_OUT)/handoff.exit
	@for level in $(SIGNOFF_LEVELS); do \
	  echo "$$level: $$(tail -n 1 $(SIGNOFF_OUT)/$$level.log)"; \
	done
	@for part in own-checks handoff; do test "$$(cat $(SIGNOFF_OUT)/$$part.exit)" = 0 || echo "signoff: $$part failed"; done
	@for part in $(SIGNOFF_LEVELS) own-checks handoff; do test "$$(cat $(SIGNOFF_OUT)/$$part.exit)" = 0 || exit 1; done

# Abstract of the top as handed off, the ECO'd top of release 1.2, as the lane's: LEF, and Liberty per
# corner from a session of its own. Release 1.1's LEF is written beside its database, so that the
# two can be compared pin by pin.
TOP_ABSTRACT := $(ECO_TOP)/abstract
TOP_ABSTRACT_ENV = $(TOP_LAYOUT_ENV) BLOCK_DIR=$(ECO_TOP) ABSTRACT_STAGE=$(ECO_FINAL) ABSTRACT_DIR=$(TOP_ABSTRACT) \
	ABSTRACT_SDC=$(TOP_ABSTRACT)/concentrator.sdc
TOP_VIEWS := $(TOP_ABSTRACT)/concentrator.lef $(foreach corner,slow typ fast,$(TOP_ABSTRACT)/concentrator_$(corner).lib)
RELEASE_TOP_LEF := $(TOP)/abstract/concentrator.lef

$(TOP_ABSTRACT)/concentrator.sdc: $(TOP_FLOW_SDC)
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

$(TOP_ABSTRACT)/concentrator.lef: $(ECO_TOP)/$(ECO_FINAL).odb flow/lib/abstract_lef.tcl $(TOP_COMMON)
	@echo "concentrator: abstract from $(ECO_FINAL)"
	@mkdir -p $(@D)
	@$(TOP_ABSTRACT_ENV) $(call pnr,flow/lib/abstract_lef.tcl,$(TOP_ABSTRACT)/lef.log)

$(TOP_ABSTRACT)/concentrator_%.lib: $(ECO_TOP)/$(ECO_FINAL).odb $(TOP_ABSTRACT)/concentrator.sdc \
		flow/lib/abstract_lib.tcl $(TOP_COMMON)
	@echo "concentrator: $* timing view"
	@$(TOP_ABSTRACT_ENV) ABSTRACT_CORNER=$* $(call pnr,flow/lib/abstract_lib.tcl,$(TOP_ABSTRACT)/$*.log)

$(RELEASE_TOP_LEF): $(TOP)/$(TOP_FINAL).odb flow/lib/abstract_lef.tcl $(TOP_COMMON)
	@echo "concentrator: release 1.1 abstract from $(TOP_FINAL)"
	@mkdir -p $(@D)
	@$(TOP_LAYOUT_ENV) ABSTRACT_STAGE=$(TOP_FINAL) ABSTRACT_DIR=$(@D) $(call pnr,flow/lib/abstract_lef.tcl,$(@D)/lef.log)

# The ECO'd top's LEF pins equal release 1.1's, so the chip sees the same block
.PHONY: check-lef-pins
check-lef-pins: $(TOP_ABSTRACT)/concentrator.lef $(RELEASE_TOP_LEF)
	@tclsh scripts/compare_lef_pins.tcl $(RELEASE_TOP_LEF) $(TOP_ABSTRACT)/concentrator.lef

abstract-top: $(TOP_VIEWS)


# Release verdict of the lane and of release 1.2's top, after make signoff: the release bars, with nothing
# open allowed
RELEASE_OUT := $(BUILD)/release
RELEASE_LEVELS := stats_lane concentrator_eco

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
