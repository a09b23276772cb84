# ECO 2 as a new run of the top: the top's own flow on the patched netlist and the ECO 1 slice's views

ECO2_NEW_TOP := $(BUILD)/mir_top_1.4
ECO2_NEW_TOP_ENV := TOP_BUILD=$(ECO2_NEW_TOP) TOP_NETLIST=$(ECO2_TOP_SYNTH)/mir_top.v TOP_SDC_FUNC=$(TOP_SDC_FUNC) \
	TOP_VIEWS=$(ECO2_NEW_TOP)/views
ECO2_NEW_TOP_MAKE = TOP_BUILD=$(ECO2_NEW_TOP) TOP_ECO_INPUT=5_2_balance $(MAKE) --no-print-directory TOP=$(ECO2_NEW_TOP) TOP_NETLIST=$(ECO2_TOP_SYNTH)/mir_top.v \
	TOP_VIEWS=$(ECO2_NEW_TOP)/views SLICE_VIEWS=$(ECO1_VIEWS) SLICE_GDS=$(ECO1_SLICE)/6_final.gds \
	TOP_ENV="$(ECO2_NEW_TOP_ENV)"

.PHONY: eco2-new-top

# The clock balance stage between the route and the hold ECO, which chooses each slice pin's delay chain
# again on the extracted routed wires (flow/mir_top/stage_balance.tcl)
$(ECO2_NEW_TOP)/5_2_balance.sum: $(ECO2_NEW_TOP)/5_route.odb top-inputs
	$(call top_checksum,$< $(TOP_SDC_FUNC) $(TOP_CORNER_VIEWS) $(TOP_CORNER_CLOCKS) $(TOP_COMMON) flow/mir_top/timing.tcl \
		flow/mir_top/eco_route.tcl flow/mir_top/stage_balance.tcl)

$(ECO2_NEW_TOP)/5_2_balance.odb: $(ECO2_NEW_TOP)/5_2_balance.sum
	$(call top_stage,BALANCE_STEP=find,flow/mir_top/stage_balance.tcl,5_2_balance_find)
	$(call top_stage,BALANCE_STEP=apply,flow/mir_top/stage_balance.tcl,5_2_balance_apply)

# The stages and their checksums are the top's own, in a build folder of their own, with the balance
# stage before the hold ECO. TOP_BUILD also goes to the environment, because the report recipe passes
# no settings to its sessions, and TOP_ECO_INPUT goes there alone, where the ECO stage reads it, so
# that the stages before it keep the checksums of the top's own flow.
eco2-new-top: eco2-synth
	@test -f $(ECO1_VIEWS)/mir_slice.lef || { echo "no $(ECO1_VIEWS)/mir_slice.lef, run make eco1-layout"; exit 1; }
	$(ECO2_NEW_TOP_MAKE) top-views top-final top-reports
