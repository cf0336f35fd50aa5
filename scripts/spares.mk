# Spare cell checks

.PHONY: check-spares check-spares-cases check-spares-ci check-spares-cases-ci

SPARES_DIR = $(CHECKS)/spares
SPARE_LINES := ^stats_lane\|^concentrator\|^used spares\|^cluster [^:]*: used\|^inputs\|^ties\|^clock nets\|^distance\|^area\|^utilization\|^PASS\|^FAIL

# One level's database: $(call spare_check,LEVEL,ENVIRONMENT,STAGE)
define spare_check
echo "spares: $(1) database at $(3)"; \
start=$$(date +%s); \
log=$(SPARES_DIR)/$(1).$(3).log; \
$(2) CHECK_STAGE=$(3) $(PNR) $(PNR_FLAGS) scripts/check_spares.tcl > $$log 2>&1 || failed=1; \
grep -h '$(SPARE_LINES)' $$log; \
grep -q '^PASS\|^FAIL' $$log || tail -n 10 $$log; \
echo "spares: $(1) database took $(elapsed)";
endef

# One level's routed netlist: $(call spare_netlist_check,LEVEL,NETLIST)
define spare_netlist_check
echo "spares: $(1) netlist $(2)"; \
[ -s $(2) ] || echo "spares: $(2) is missing, and make check-views writes it"; \
tclsh scripts/check_spares_netlist.tcl $(1) $(2) > $(SPARES_DIR)/$(1).netlist.log 2>&1 || failed=1; \
grep -h '$(SPARE_LINES)' $(SPARES_DIR)/$(1).netlist.log;
endef

# Both levels on their final stage and their routed netlists. The checks read what is there and
# never remake a layout stage or a view.
check-spares:
	@mkdir -p $(SPARES_DIR)
	@failed=0; \
	$(call spare_check,stats_lane,$(LANE_ENV),$(LANE_FINAL)) \
	$(call spare_check,concentrator,$(TOP_LAYOUT_ENV),$(TOP_FINAL)) \
	$(call spare_netlist_check,stats_lane,$(LANE_CHECK_NETLIST)) \
	$(call spare_netlist_check,concentrator,$(TOP_CHECK_NETLIST)) \
	exit $$failed

# The lane's database at its spare stage, the earliest with spares, for CI
SPARE_CI_STAGE ?= 7_1_spares

check-spares-ci:
	@mkdir -p $(SPARES_DIR)
	@failed=0; $(call spare_check,stats_lane,$(LANE_ENV),$(SPARE_CI_STAGE)) exit $$failed

# Spoiled copies of the lane's database, one script a case, each with the reason that the check
# must give. The unspoiled copy must pass first.
SPARE_CASE_STAGE ?= $(LANE_FINAL)
SPARE_CASES := floating_input functional_output removed_cluster
spare_reason_floating_input := floating spare inputs
spare_reason_functional_output := spare outputs on a net
spare_reason_removed_cluster := planned clusters missing
SPARE_CASES_DIR := tests/cases/spares
SPARE_CASE_DIR = $(SPARES_DIR)/cases

# $(call spare_case,CASE)
define spare_case
echo "spare cases: $(1)"; \
$(LANE_ENV) CASE_SOURCE=$(LANE)/$(SPARE_CASE_STAGE).odb CASE_TARGET=$(SPARE_CASE_DIR)/$(1).odb \
  $(PNR) $(PNR_FLAGS) $(SPARE_CASES_DIR)/$(1).tcl > $(SPARE_CASE_DIR)/$(1).spoil.log 2>&1 \
  || { tail -n 10 $(SPARE_CASE_DIR)/$(1).spoil.log; echo "spare cases: $(1) could not be made"; exit 1; }; \
grep -h '^spoiled' $(SPARE_CASE_DIR)/$(1).spoil.log; \
if $(LANE_ENV) BLOCK_DIR=$(SPARE_CASE_DIR) CHECK_STAGE=$(1) $(PNR) $(PNR_FLAGS) scripts/check_spares.tcl \
    > $(SPARE_CASE_DIR)/$(1).log 2>&1; then \
  grep -h '$(SPARE_LINES)' $(SPARE_CASE_DIR)/$(1).log; echo "spare cases: $(1) passed"; exit 1; \
fi; \
reason=$$(grep -m 1 '^FAIL: .*$(spare_reason_$(1))' $(SPARE_CASE_DIR)/$(1).log); \
[ -n "$$reason" ] || { grep -h '^FAIL' $(SPARE_CASE_DIR)/$(1).log; echo "spare cases: $(1) failed for another reason"; exit 1; }; \
echo "spare cases: $(1) fails: $${reason#FAIL: }"; \
echo "spare cases: $(1) took $(elapsed)";
endef

check-spares-cases:
	@rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	@$(call need,$(LANE)/$(SPARE_CASE_STAGE).odb,spare cases)
	@start=$$(date +%s); \
	echo "spare cases: unspoiled copy of $(LANE)/$(SPARE_CASE_STAGE).odb"; \
	cp $(LANE)/$(SPARE_CASE_STAGE).odb $(SPARE_CASE_DIR)/unspoiled.odb; \
	$(LANE_ENV) BLOCK_DIR=$(SPARE_CASE_DIR) CHECK_STAGE=unspoiled $(PNR) $(PNR_FLAGS) scripts/check_spares.tcl \
	  > $(SPARE_CASE_DIR)/unspoiled.log 2>&1 \
	  || { grep -h '$(SPARE_LINES)' $(SPARE_CASE_DIR)/unspoiled.log; echo "spare cases: the unspoiled copy fails"; exit 1; }; \
	grep -h '^distance' $(SPARE_CASE_DIR)/unspoiled.log; \
	echo "spare cases: the unspoiled copy passes, took $(elapsed)"; \
	$(foreach case,$(SPARE_CASES),start=$$(date +%s); $(call spare_case,$(case))) \
	echo "spare cases: every case fails with its reason"

check-spares-cases-ci:
	@$(MAKE) --no-print-directory check-spares-cases SPARE_CASE_STAGE=$(SPARE_CI_STAGE)
