CHECK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CHECK_SPEF ?= $(FINAL_RESULTS)/6_final.spef
CHECK_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
OWN_OUT ?= $(ROOT)/$(BUILD)/own

# The checks run in the flow's environment for its library lists, with their
# own work folder so that nothing is written under the flow's build.
OWN_MAKE = $(FLOW_MAKE) run WORK_HOME=$(OWN_OUT)/work OWN_OUT=$(OWN_OUT) \
	CHECK_ODB=$(CHECK_ODB) CHECK_SPEF=$(CHECK_SPEF) CHECK_PLACED_ODB=$(CHECK_PLACED_ODB)

.PHONY: report-clocks report-cells hand-off-docs

# insertion and skew at every corner and mode, four sessions of one thread at a time
report-clocks:
	mkdir -p $(OWN_OUT)
	$(OWN_MAKE) NUM_CORES=1 RUN_SCRIPT=$(ROOT)/flow/scripts/report_clocks.tcl RUN_LOG_NAME_STEM=report_clocks

# slvt share and utilisation of the placed and final databases
report-cells:
	mkdir -p $(OWN_OUT)
	$(OWN_MAKE) NUM_CORES=1 RUN_SCRIPT=$(ROOT)/flow/scripts/report_cells.tcl RUN_LOG_NAME_STEM=report_cells

# outline and pin order of the placed design
hand-off-docs:
	openroad -python -exit -no_splash -threads 1 scripts/hand_off_views.py --odb $(CHECK_PLACED_ODB) --doc doc
