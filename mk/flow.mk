FLOW_WORK := $(ROOT)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/pickaxe_mdm/base
# the final database, after the ECO
FINAL_RESULTS := $(FLOW_WORK)/results/asap7/pickaxe_mdm/eco
FLOW_MODES := func shift capture

# The platform sets DONT_USE_CELLS itself, so the whole list goes on the command
# line. DFFHQx4 has no scan twin, and RVT cells are read only where the RTL or
# the port driver names them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_R
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place cts route final ci-flow report-place layout-picture

synth:
	$(FLOW_MAKE) synth

floorplan: synth
	$(FLOW_MAKE) floorplan

place: floorplan
	$(FLOW_MAKE) place

cts: place
	$(FLOW_MAKE) cts

route: cts
	$(FLOW_MAKE) route

final: route
	$(FLOW_MAKE) final

# The flow's do- targets run every step in one make, which reads the flow's
# makefiles once instead of twice a step (6 s a time). They have no order of
# their own, so .NOTPARALLEL keeps them in turn under ci's -j, and -S stops at
# a failed step, which ci's -k would run past.
ci-flow:
	$(FLOW_MAKE) -S --eval=.NOTPARALLEL: do-yosys-canonicalize do-yosys do-1_synth \
		do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn \
		do-2_floorplan do-2_floorplan.sdc \
		do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	$(MAKE) --no-print-directory -k --output-sync=target ci-placed

# timing, cells and outline of the placed design at both corners
report-place: place
	$(FLOW_MAKE) run RUN_SCRIPT=$(ROOT)/flow/scripts/report_placed.tcl RUN_LOG_NAME_STEM=report_place \
		CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=flow/constraints/func.sdc

# picture of the final layout: the routing view that the flow's final report
# draws, made smaller for the repository
layout-picture:
	convert $(FLOW_WORK)/reports/asap7/pickaxe_mdm/eco/final_routing.webp.png -resize 1000x -colors 64 $(BUILD)/routed.png
