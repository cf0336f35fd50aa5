# Release 1.2 change on a patched copy of the sources

.PHONY: eco-src eco-sim-all eco-sim-all-poppy check-eco-spoiled

ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_INPUTS := $(sort $(shell find rtl model tb -type f))

# Copy and patch, again whenever a source or a patch changes
$(ECO_BUILD)/src.md5: $(ECO_INPUTS) $(ECO_PATCHES) FORCE
	$(stamp)

$(ECO_SRC)/patched: $(ECO_BUILD)/src.md5
	@echo "eco: copying rtl, model and tb to $(ECO_SRC)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-src: $(ECO_SRC)/patched

# Simulation files of the copy, in the order of the unpatched runs
ECO_PACKAGE := rtl/common/okanagan_pkg.sv
ECO_PACKAGES := $(ECO_PACKAGE) $(filter-out $(ECO_PACKAGE),$(sort $(wildcard rtl/*/*_pkg.sv)))
ECO_RTL_FILES := $(ECO_PACKAGES) $(filter-out $(ECO_PACKAGES),$(sort $(wildcard rtl/common/*.sv)) \
	$(sort $(wildcard rtl/lane/*.sv)) $(sort $(wildcard rtl/top/*.sv)))
ECO_BENCH_FILES := model/csi2_pkg.sv model/okanagan_model_pkg.sv tb/concentrator_if.sv tb/bench_pkg.sv tb/concentrator_tb.sv

# $(call eco_sim,TARGET,BUILD FOLDER,FOLDER HOLDING rtl,OPTIONS)
eco_sim = $(MAKE) --no-print-directory -f tools/sim.mk $(1) SIM_BUILD=$(2) \
	SIM_RTL="$(addprefix $(3)/,$(ECO_RTL_FILES))" SIM_BENCH="$(addprefix $(ECO_SRC)/,$(ECO_BENCH_FILES))" \
	SIM_CELL_MODELS=$(ECO_SRC)/tb/cells/sg13g2_slgcp_1.sv $(4)

ECO_SIM_BUILD := $(ECO_BUILD)/sim

eco-sim-all: eco-src
	@$(call eco_sim,sim-all,$(ECO_SIM_BUILD),$(ECO_SRC))

eco-sim-all-poppy: eco-src
	@$(call eco_sim,sim-all-poppy,$(ECO_SIM_BUILD),$(ECO_SRC))

# Copies of the patched RTL with a fault each, one patch a case. The patched bench must fail every
# copy in the runs below and pass the unspoiled copy in the same runs.
ECO_SPOILED_CASES := $(sort $(wildcard tests/cases/eco/*.patch))
ECO_SPOILED_TESTS ?= skew registers

check-eco-spoiled: eco-src
	@start=$$(date +%s); \
	echo "eco spoiled: unspoiled copy, runs $(ECO_SPOILED_TESTS)"; \
	$(call eco_sim,sim-all,$(ECO_SIM_BUILD),$(ECO_SRC),SIM_TESTS="$(ECO_SPOILED_TESTS)") > $(ECO_BUILD)/unspoiled.log 2>&1; \
	status=$$?; grep 'BENCH' $(ECO_BUILD)/unspoiled.log; \
	[ $$status -eq 0 ] || { tail -n 20 $(ECO_BUILD)/unspoiled.log; echo "eco spoiled: the unspoiled copy fails"; exit 1; }; \
	for case in $(ECO_SPOILED_CASES); do \
	  name=$$(basename $$case .patch); \
	  copy=$(ECO_BUILD)/spoiled/$$name; \
	  echo "eco spoiled: $$name: $$(head -n 1 $$case)"; \
	  rm -rf $$copy; mkdir -p $$copy; cp -r $(ECO_SRC)/rtl $$copy/; \
	  patch -s -p1 --no-backup-if-mismatch -d $$copy < $$case || { echo "eco spoiled: $$name does not apply"; exit 1; }; \
	  $(call eco_sim,sim-all,$$copy/sim,$$copy,SIM_TESTS="$(ECO_SPOILED_TESTS)") > $$copy/sim.log 2>&1; \
	  for test in $(ECO_SPOILED_TESTS); do \
	    result=$$(grep -sE '^BENCH (PASS|FAIL)' $$copy/sim/logs/$$test.log | tail -n 1); \
	    first=$$(grep -sm 1 '^ERROR' $$copy/sim/logs/$$test.log); \
	    echo "$$result" | grep -q '^BENCH FAIL' || { tail -n 20 $$copy/sim.log; echo "eco spoiled: $$name $$test: $${result:-no result}"; exit 1; }; \
	    echo "eco spoiled: $$name $$test: $$result, first error at $${first#ERROR }"; \
	  done; \
	done; \
	echo "eco spoiled: every case fails, took $$(( $$(date +%s) - start )) s"
