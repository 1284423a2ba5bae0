# setup and hold ECO by threshold swaps on the filled database, then the final report
# and GDS of the result in the flow variant eco
ECO_MAKE_VT = $(FLOW_MAKE) FLOW_VARIANT=eco

.PHONY: eco eco-route
eco: final
	mkdir -p $(FINAL_RESULTS)
	cp $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_RESULTS)/clock_period.txt $(FINAL_RESULTS)/
	for step in setup hold check; do \
		$(ECO_MAKE_VT) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_vt.tcl RUN_LOG_NAME_STEM=eco_vt_$$step ECO_STEP=$$step \
			$$([ $$step = hold ] && echo CORNERS=fast) \
			ECO_SPEF=$(FLOW_RESULTS)/6_final.spef ECO_SETUP_MARGIN=5 ECO_PASSES=6 \
			ECO_HOLD_MARGIN=8 ECO_HOLD_SETUP_ROOM=25 || exit 1; \
	done
	$(ECO_MAKE_VT) do-6_report do-gds

# Trial ECO with new cells: extraction, hold repair in shift mode, slew,
# setup and hold repair with the flow's constraints, then routing of the
# changed nets (flow/scripts/eco.tcl). It works on copies in its own folder
# and is not part of make signoff, because its routing has not finished
# within the machine's memory (runs/eco-trial.rst).
ECO_WORK := $(ROOT)/$(BUILD)/eco
ECO_RESULTS := $(ECO_WORK)/results/asap7/pickaxe_mdm/base
ECO_MAKE = $(FLOW_MAKE) run WORK_HOME=$(ECO_WORK) RUN_SCRIPT=$(ROOT)/flow/scripts/eco.tcl

eco-route:
	mkdir -p $(ECO_RESULTS)
	cp $(FLOW_RESULTS)/5_2_route.odb $(ECO_RESULTS)/5_2_route_drt.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(FLOW_RESULTS)/clock_period.txt $(ECO_RESULTS)/
	$(ECO_MAKE) RUN_LOG_NAME_STEM=eco_0_extract ECO_STEP=extract \
		ECO_INPUT_ODB=5_2_route_drt.odb ECO_OUTPUT_ODB=eco_0.odb
	$(ECO_MAKE) RUN_LOG_NAME_STEM=eco_1_shift ECO_STEP=repair ECO_MODE=shift ECO_HOLD_MARGIN=5 \
		ECO_INPUT_ODB=eco_0.odb ECO_OUTPUT_ODB=eco_1.odb
	$(ECO_MAKE) RUN_LOG_NAME_STEM=eco_2_flow ECO_STEP=repair ECO_MODE=flow ECO_SLEW=1 ECO_SLEW_MARGIN=10 \
		ECO_SETUP=1 ECO_HOLD_MARGIN=5 ECO_INPUT_ODB=eco_1.odb ECO_OUTPUT_ODB=eco_2.odb
	$(ECO_MAKE) RUN_LOG_NAME_STEM=eco_3_route ECO_STEP=route \
		ECO_INPUT_ODB=eco_2.odb ECO_OUTPUT_ODB=5_2_route.odb
