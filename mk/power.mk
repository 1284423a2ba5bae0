# power of the sign-off run by unit and kind, and load rates of the clock
# gates' register groups when the netlist has them
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST ?= $(FINAL_RESULTS)/6_final.v
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
GATED_NETLIST ?= $(POWER_NETLIST)
POWER_OUT := $(BUILD)/power

.PHONY: power-split power-activity

# an empty ACTIVITY leaves the load rates out, for a netlist without clock gates
power-split:
	rm -rf $(POWER_OUT)
	$(PYTHON) scripts/power_split.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --report $(POWER_REPORT) \
		$(if $(ACTIVITY),--activity $(ACTIVITY) --gated-netlist $(GATED_NETLIST)) --out $(POWER_OUT)

# workload activity of a synthesised netlist
# the power check simulates the netlist of files.odb, so the netlist is linked
# into a database of its own, and the check then fails at the extraction of
# that unplaced database after the activity is written
POWER_SYNTH ?= $(FLOW_RESULTS)/1_2_yosys.v
POWER_ACTIVITY_OUT := $(BUILD)/power-activity
POWER_ACTIVITY_RESULTS := $(POWER_ACTIVITY_OUT)/flow/results/asap7/pickaxe_mdm
POWER_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)

power-activity:
	rm -f $(POWER_ACTIVITY_OUT)/activity.tcl
	mkdir -p $(POWER_ACTIVITY_RESULTS)/base $(POWER_ACTIVITY_RESULTS)/eco
	cp $(POWER_SYNTH) $(POWER_ACTIVITY_RESULTS)/base/1_2_yosys.v

	{ for lef in $(POWER_LEFS); do echo "read_lef $$lef"; done; \
		echo "read_verilog $(POWER_ACTIVITY_RESULTS)/base/1_2_yosys.v"; \
		echo "link_design pickaxe_mdm"; \
		echo "write_db $(POWER_ACTIVITY_RESULTS)/eco/6_final.odb"; } | openroad -exit -no_splash -threads 1 /dev/stdin

	-signoff run $(SIGNOFF_CONFIG) --only power -D flow=$(POWER_ACTIVITY_OUT)/flow -j 3 --out $(POWER_ACTIVITY_OUT)/signoff
	grep -qx 'BENCH PASS' $(POWER_ACTIVITY_OUT)/signoff/activity/run.log
	cp $(POWER_ACTIVITY_OUT)/signoff/activity/activity.tcl $(POWER_ACTIVITY_OUT)/activity.tcl

# power of a tree-stage or placed database at TT with placement parasitics,
# from the workload activity of its own netlist (flow/scripts/power_estimate.tcl)
# the power check simulates the netlist of files.odb and then fails at the
# extraction of the unrouted database, after the activity is written
POWER_ESTIMATE_ODB ?= $(FLOW_RESULTS)/4_cts.odb
POWER_ESTIMATE_OUT := $(BUILD)/power-estimate
POWER_ESTIMATE_RESULTS := $(POWER_ESTIMATE_OUT)/flow/results/asap7/pickaxe_mdm

.PHONY: power-estimate

power-estimate:
	rm -rf $(POWER_ESTIMATE_OUT)
	mkdir -p $(POWER_ESTIMATE_RESULTS)/eco
	ln -s $(abspath $(FLOW_RESULTS)) $(POWER_ESTIMATE_RESULTS)/base
	cp $(POWER_ESTIMATE_ODB) $(POWER_ESTIMATE_RESULTS)/eco/6_final.odb
	-signoff run $(SIGNOFF_CONFIG) --only power -D flow=$(POWER_ESTIMATE_OUT)/flow -j 3 --out $(POWER_ESTIMATE_OUT)/signoff
	grep -qx 'BENCH PASS' $(POWER_ESTIMATE_OUT)/signoff/activity/run.log
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/scripts/power_estimate.tcl RUN_LOG_NAME_STEM=power_estimate NUM_CORES=1 \
		WORK_HOME=$(POWER_ESTIMATE_OUT)/work POWER_ODB=$(POWER_ESTIMATE_ODB) \
		POWER_ACTIVITY=$(POWER_ESTIMATE_OUT)/signoff/activity/activity.tcl
