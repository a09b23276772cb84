# Memory BIST on the routed engine

BIST_NETLIST_DIR = $(BUILD)/checks/bist_netlist
BIST_NETLIST_BAD_DIR = $(BUILD)/checks/bist_netlist_bad
BIST_NETLIST_JOBS ?= 4

# Inputs, each overridable, e.g. to point at another routed run
BIST_TOP_NETLIST ?= $(BUILD)/mir_top/6_final.v
BIST_SLICE_NETLIST ?= $(BUILD)/mir_slice/views/mir_slice.v

bist_netlist_run = BIST_NETLIST_JOBS=$(BIST_NETLIST_JOBS) bash scripts/bist_netlist/run.sh

.PHONY: bist-netlist bist-netlist-bad

bist-netlist:
	$(bist_netlist_run) $(BIST_NETLIST_DIR) $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) macros/*.v

# Hold one read data bit of the FIFO at 1 in a copy of its model. The FIFO is the only instance of
# fakeregfile_128x64, so exactly one of the eleven macros is faulty.
bist-netlist-bad:
	@rm -rf $(BIST_NETLIST_BAD_DIR)
	@mkdir -p $(BIST_NETLIST_BAD_DIR)/macros
	cp macros/*.v $(BIST_NETLIST_BAD_DIR)/macros/
	sed -f tests/cases/bist_netlist_bad.sed macros/fakeregfile_128x64.v > $(BIST_NETLIST_BAD_DIR)/macros/fakeregfile_128x64.v
	@if cmp -s macros/fakeregfile_128x64.v $(BIST_NETLIST_BAD_DIR)/macros/fakeregfile_128x64.v; then \
		echo "tests/cases/bist_netlist_bad.sed changed nothing in macros/fakeregfile_128x64.v"; exit 1; fi
	$(call expect_failure,bist-netlist,$(BIST_NETLIST_BAD_DIR)/run.log,\
		$(bist_netlist_run) $(BIST_NETLIST_BAD_DIR)/sim $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) \
		$(BIST_NETLIST_BAD_DIR)/macros/*.v,\
		tests/cases/bist_netlist_bad.expected)

# Bench runs on the routed engine, which share one bench build. The partial and idle runs count the
# macro enables too.
ENABLES_NETLIST_DIR = $(BUILD)/checks/enables_netlist
ENABLES_NETLIST_BAD_DIR = $(BUILD)/checks/enables_netlist_bad
ENABLES_NETLIST_JOBS ?= 2
SIM_NETLIST_BAD_DIR = $(BUILD)/checks/sim_netlist_bad

enables_netlist_run = ENABLES_NETLIST_JOBS=$(ENABLES_NETLIST_JOBS) bash scripts/enables_netlist/run.sh

.PHONY: sim-netlist sim-netlist-bad enables-netlist-bad $(addprefix sim-,$(addsuffix -netlist,$(TB_RUNS)))

sim-netlist: $(addprefix sim-,$(addsuffix -netlist,$(TB_RUNS)))

$(addprefix sim-,$(addsuffix -netlist,$(TB_RUNS))): sim-%-netlist:
	$(enables_netlist_run) $(ENABLES_NETLIST_DIR) $* $(BIST_TOP_NETLIST) $(BIST_SLICE_NETLIST) macros/*.v

# Hold bit 0 of the trigger FIFO's read address low in a copy of the top's netlist, so that the FIFO
# returns the wrong word, and expect the full run to fail
sim-netlist-bad:
	@rm -rf $(SIM_NETLIST_BAD_DIR)
	@mkdir -p $(SIM_NETLIST_BAD_DIR)
	sed -f tests/cases/sim_netlist_bad.sed $(BIST_TOP_NETLIST) > $(SIM_NETLIST_BAD_DIR)/mir_top.v
	@if cmp -s $(BIST_TOP_NETLIST) $(SIM_NETLIST_BAD_DIR)/mir_top.v; then \
		echo "tests/cases/sim_netlist_bad.sed changed nothing in $(BIST_TOP_NETLIST)"; exit 1; fi
	$(call expect_failure,the netlist bench,$(SIM_NETLIST_BAD_DIR)/full.run.log,\
		$(enables_netlist_run) $(SIM_NETLIST_BAD_DIR)/sim full $(SIM_NETLIST_BAD_DIR)/mir_top.v \
		$(BIST_SLICE_NETLIST) macros/*.v,tests/cases/sim_netlist_bad.expected)

# Read the slice's dequeue bank at every edge in a copy of its netlist, and expect both runs to fail.
# The copy ties the bank's read enable high and clocks its read port from the slice's clock port,
# because the clock gates of an idle slice hide any enable behind them.
enables-netlist-bad:
	@rm -rf $(ENABLES_NETLIST_BAD_DIR)
	@mkdir -p $(ENABLES_NETLIST_BAD_DIR)
	sed -f tests/cases/enables_netlist_bad.sed $(BIST_SLICE_NETLIST) > $(ENABLES_NETLIST_BAD_DIR)/mir_slice.v
	@if cmp -s $(BIST_SLICE_NETLIST) $(ENABLES_NETLIST_BAD_DIR)/mir_slice.v; then \
		echo "tests/cases/enables_netlist_bad.sed changed nothing in $(BIST_SLICE_NETLIST)"; exit 1; fi
	$(call expect_failure,the netlist partial enable check,$(ENABLES_NETLIST_BAD_DIR)/partial.run.log,\
		$(enables_netlist_run) $(ENABLES_NETLIST_BAD_DIR)/sim partial $(BIST_TOP_NETLIST) \
		$(ENABLES_NETLIST_BAD_DIR)/mir_slice.v macros/*.v,tests/cases/enables_netlist_bad_partial.expected)
	$(call expect_failure,the netlist idle enable check,$(ENABLES_NETLIST_BAD_DIR)/idle.run.log,\
		$(enables_netlist_run) $(ENABLES_NETLIST_BAD_DIR)/sim idle $(BIST_TOP_NETLIST) \
		$(ENABLES_NETLIST_BAD_DIR)/mir_slice.v macros/*.v,tests/cases/enables_netlist_bad_idle.expected)
