# scan shift and reset X simulations, each ending in PASS or FAIL
OWN_SIM_BUILD := $(BUILD)/scan
SCAN_NETLIST ?= $(FINAL_RESULTS)/6_final.v
RESET_X_NETLIST ?=

.PHONY: scan-shift reset-x

scan-shift:
	$(PYTHON) scripts/own_sim.py scan-shift --netlist $(SCAN_NETLIST) --build $(OWN_SIM_BUILD)/shift

# rtl from design.json, or a netlist when RESET_X_NETLIST is given
reset-x:
	$(PYTHON) scripts/own_sim.py reset-x --build $(OWN_SIM_BUILD)/reset_x $(if $(RESET_X_NETLIST),--netlist $(RESET_X_NETLIST))
