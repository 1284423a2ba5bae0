# clock controllers on the final netlist, with the delays of each corner
OCC_NETLIST ?= $(FINAL_RESULTS)/6_final.v
OCC_ODB ?= $(FINAL_RESULTS)/6_final.odb
OCC_SPEF ?= $(ROOT)/$(BUILD)/signoff/pickaxe_mdm/parasitics/CORNER.spef
OCC_CORNERS ?= SS FF
OCC_PULSES ?= 2
OCC_TIMEOUT ?= 240
OCC_OUT := $(BUILD)/occ_netlist

.PHONY: test-occ-netlist

# The SDF of each corner is written from the final database in an openroad
# session of its own, both at once. The simulation then takes the cells of
# both controllers from the netlist and annotates them.
test-occ-netlist:
	mkdir -p $(OCC_OUT)
	rm -f $(OCC_OUT)/*.sdf
	status=0; \
	for corner in $(OCC_CORNERS); do \
		timeout 900 $(FLOW_MAKE) run WORK_HOME=$(ROOT)/$(OCC_OUT)/work NUM_CORES=1 \
			RUN_SCRIPT=$(ROOT)/flow/scripts/occ_sdf.tcl RUN_LOG_NAME_STEM=occ_sdf_$$corner \
			OCC_CORNER=$$corner OCC_ODB=$(OCC_ODB) OCC_SPEF=$(subst CORNER,$$corner,$(OCC_SPEF)) \
			OCC_SDF=$(ROOT)/$(OCC_OUT)/$$corner.sdf > $(OCC_OUT)/sdf_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in $(OCC_CORNERS); do \
		grep "^OCC SDF $$corner written" $(OCC_OUT)/sdf_$$corner.log && continue; \
		tail -n 5 $(OCC_OUT)/sdf_$$corner.log; \
		echo "FAIL no $$corner SDF, see $(OCC_OUT)/sdf_$$corner.log"; \
		status=1; \
	done; \
	[ $$status = 0 ]
	$(PYTHON) scripts/occ_netlist.py --netlist $(OCC_NETLIST) --build $(OCC_OUT) --pulses $(OCC_PULSES) --timeout $(OCC_TIMEOUT) \
		$(foreach corner,$(OCC_CORNERS),--sdf $(corner)=$(OCC_OUT)/$(corner).sdf) $(if $(OCC_CORNERS),,--zero-delay)
