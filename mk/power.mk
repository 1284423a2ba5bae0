# power of the sign-off run by unit and kind, and load rates of the clock
# gates' register groups when the netlist has them
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_NETLIST ?= $(FINAL_RESULTS)/6_final.v
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
GATED_NETLIST ?= $(POWER_NETLIST)
POWER_OUT := $(BUILD)/power

.PHONY: power-split

# ACTIVITY= leaves the load rates out, for a netlist without clock gates.
power-split:
	$(PYTHON) scripts/power_split.py --table $(POWER_TABLE) --netlist $(POWER_NETLIST) --report $(POWER_REPORT) \
		$(if $(ACTIVITY),--activity $(ACTIVITY) --gated-netlist $(GATED_NETLIST)) --out $(POWER_OUT)
