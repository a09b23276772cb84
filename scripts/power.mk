# Standard-cell power of the full, partial and idle runs

BUILD ?= build
POWER_OUT := $(BUILD)/checks/power
SLICE_FINAL ?= $(BUILD)/mir_slice
TOP_FINAL ?= $(BUILD)/mir_top
POWER_SLICE ?= $(SLICE_FINAL)/6_final.odb
POWER_SLICE_SPEF ?= $(SLICE_FINAL)/6_final.spef
POWER_TOP_NETLIST ?= $(TOP_FINAL)/6_final.v
POWER_TOP_SPEF ?= $(TOP_FINAL)/6_final.spef
POWER_RTL_BENCH ?= $(or $(TB_BINARY),$(BUILD)/tb/obj/Vmir_tb)
POWER_INPUTS = $(POWER_SLICE) $(POWER_SLICE_SPEF) $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF)

.PHONY: power-ratios power-activity power-analysis power-ratios-bad

# The RTL bench only finds each run's window
power-activity: $(POWER_RTL_BENCH)
	POWER_RTL_BENCH=$(POWER_RTL_BENCH) bash scripts/power/run.sh simulate $(POWER_OUT) $(POWER_SLICE) $(POWER_TOP_NETLIST)

power-ratios: power-activity
	bash scripts/power/run.sh analyse $(POWER_OUT) $(POWER_OUT) $(POWER_INPUTS)

# Analyse the activity that power-activity left
power-analysis:
	bash scripts/power/run.sh analyse $(POWER_OUT) $(POWER_OUT) $(POWER_INPUTS)

# Give the idle run the full run's activity, so the idle ratio must fail. Then take the parasitics off
# every tenth net of the slice, so that the parasitics rule must fail.
power-ratios-bad:
	@for run in full partial idle; do [ -f $(POWER_OUT)/$$run.saif ] || { echo "no $(POWER_OUT)/$$run.saif, run make power-activity first"; exit 1; }; done
	@rm -rf $(POWER_OUT)/bad
	@mkdir -p $(POWER_OUT)/bad/activity
	cp $(POWER_OUT)/full.saif $(POWER_OUT)/partial.saif $(POWER_OUT)/bad/activity/
	cp $(POWER_OUT)/full.saif $(POWER_OUT)/bad/activity/idle.saif
	$(call expect_failure,power-ratios,$(POWER_OUT)/bad/run.log,\
		bash scripts/power/run.sh analyse $(POWER_OUT)/bad $(POWER_OUT)/bad/activity $(POWER_INPUTS),\
		tests/cases/power_ratios_bad.expected)
	@rm -rf $(POWER_OUT)/bad/wires
	@mkdir -p $(POWER_OUT)/bad/wires
	awk '/^\*D_NET/ { nets++; skip = nets % 10 == 0 } !skip { print } /^\*END/ { skip = 0 }' $(POWER_SLICE_SPEF) \
		> $(POWER_OUT)/bad/wires/mir_slice.spef
	$(call expect_failure,the power check's parasitics rule,$(POWER_OUT)/bad/wires.log,\
		bash scripts/power/run.sh analyse $(POWER_OUT)/bad/wires $(POWER_OUT) $(POWER_SLICE) \
		$(POWER_OUT)/bad/wires/mir_slice.spef $(POWER_TOP_NETLIST) $(POWER_TOP_SPEF),\
		tests/cases/power_wires_bad.expected)
