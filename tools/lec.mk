# Equivalence checks of the lane and of the routed top

.PHONY: lec-lane lec-top

# Last database of the flow that CI runs, and the check's budget
LEC_STAGE ?= 6_repair
LEC_THREADS ?= 4
LEC_WALL_S ?= 900
LEC_DIR := $(LANE)/lec
LEC_LIBS := $(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BANK)_slow_1p08V_125C.lib

# Reference from the RTL, without the scan outputs that the RTL ties low
$(LEC_DIR)/in/ref.v: $(LANE_RTL) tools/lec.mk
	@mkdir -p $(@D)
	@echo "stats_lane: equivalence reference from the RTL"
	@$(SYNTH) ref --top stats_lane $(addprefix --lib ,$(LEC_LIBS)) --remove-port scan_out \
	-o $@ --findings $(LEC_DIR)/in/ref.findings $(LANE_RTL) > $(LEC_DIR)/ref.log 2>&1 || { tail -n 20 $(LEC_DIR)/ref.log; exit 1; }

# Netlist of the placed and stitched lane, without its scan outputs
$(LEC_DIR)/in/net.v: $(LANE)/$(LEC_STAGE).odb scripts/write_lec_netlist.tcl
	@mkdir -p $(@D)
	@echo "stats_lane: equivalence netlist from $(LEC_STAGE)"
	@$(LANE_ENV) CHECK_STAGE=$(LEC_STAGE) NETLIST_OUT=$@ $(call pnr,scripts/write_lec_netlist.tcl,$(LEC_DIR)/netlist.log)

$(LEC_DIR)/job.yaml: tools/lec/stats_lane.yaml tools/lec.mk
	@mkdir -p $(@D)
	@libs=$$(printf "'%s', " $(LEC_LIBS)); \
	sed -e "s|@LIBS@|$${libs%, }|" -e 's|@THREADS@|$(LEC_THREADS)|' -e 's|@WALL@|$(LEC_WALL_S)|' $< > $@

# The checker refuses paths through links and inputs beside its job, so it runs in the real folder
# with its inputs one folder below. Any exit but 0, including no answer, fails.
lec-lane: $(LEC_DIR)/in/ref.v $(LEC_DIR)/in/net.v $(LEC_DIR)/job.yaml
	@echo "stats_lane: equivalence of $(LEC_STAGE) and the RTL"
	@cd $(realpath $(LEC_DIR)) && rm -rf out && mkdir out && \
	{ $(LEC) --config job.yaml > out/run.log 2>&1; status=$$?; \
	grep -h 'Verdict' out/run.log | tail -n 1 | sed 's/^.*\] //'; \
	echo "stats_lane: equivalence exit $$status"; exit $$status; }

# Routed top against the RTL, with the lane a box at its pins as in the top's synthesis
TOP_LEC_STAGE ?= $(TOP_FINAL)
TOP_LEC_WALL_S ?= 180
TOP_LEC_DIR := $(TOP)/lec
TOP_LEC_LIBS := $(CELL_LIB_SLOW) $(SRAM_DIR)/lib/$(BUFFER)_slow_1p08V_125C.lib

$(TOP_LEC_DIR)/in/ref.v: $(TOP_RTL) tools/lec.mk
	@mkdir -p $(@D)
	@echo "concentrator: equivalence reference from the RTL"
	@$(SYNTH) ref --top concentrator $(addprefix --lib ,$(TOP_LEC_LIBS)) --blackbox stats_lane --remove-port scan_out \
	-o $@ --findings $(TOP_LEC_DIR)/in/ref.findings $(TOP_RTL) > $(TOP_LEC_DIR)/ref.log 2>&1 || { tail -n 20 $(TOP_LEC_DIR)/ref.log; exit 1; }

$(TOP_LEC_DIR)/in/net.v: $(TOP)/$(TOP_LEC_STAGE).odb scripts/write_lec_netlist.tcl
	@mkdir -p $(@D)
	@echo "concentrator: equivalence netlist from $(TOP_LEC_STAGE)"
	@$(TOP_LAYOUT_ENV) CHECK_STAGE=$(TOP_LEC_STAGE) NETLIST_OUT=$@ \
	$(call pnr,scripts/write_lec_netlist.tcl,$(TOP_LEC_DIR)/netlist.log)

$(TOP_LEC_DIR)/job.yaml: tools/lec/concentrator.yaml tools/lec.mk
	@mkdir -p $(@D)
	@libs=$$(printf "'%s', " $(TOP_LEC_LIBS)); \
	sed -e "s|@LIBS@|$${libs%, }|" -e 's|@THREADS@|$(LEC_THREADS)|' -e 's|@WALL@|$(TOP_LEC_WALL_S)|' $< > $@

lec-top: $(TOP_LEC_DIR)/in/ref.v $(TOP_LEC_DIR)/in/net.v $(TOP_LEC_DIR)/job.yaml
	@echo "concentrator: equivalence of $(TOP_LEC_STAGE) and the RTL"
	@start=$$(date +%s); cd -P $(TOP_LEC_DIR) && rm -rf out && mkdir out && \
	{ $(LEC) --config job.yaml > out/run.log 2>&1; status=$$?; \
	grep -h 'Verdict' out/run.log | tail -n 1 | sed 's/^.*\] //'; \
	echo "concentrator: equivalence exit $$status after $$(($$(date +%s) - start)) s"; exit $$status; }
