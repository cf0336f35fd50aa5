# Equivalence check of the lane

.PHONY: lec-lane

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
