# hand-off views of the final database, for the chip top
HAND_OFF := $(BUILD)/hand-off
HAND_OFF_CORNERS := SS TT FF
HAND_OFF_TEST_CORNERS := SS FF
HAND_OFF_PARASITICS ?= $(ROOT)/$(SIGNOFF_OUT)/parasitics
HAND_OFF_INPUTS = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.gds $(FINAL_RESULTS)/6_final.v \
	$(foreach corner,$(HAND_OFF_CORNERS),$(HAND_OFF_PARASITICS)/$(corner).spef)

# The sessions run in the flow's environment for its library lists, with a
# work folder of their own.
HAND_OFF_SESSION = $(FLOW_MAKE) run WORK_HOME=$(ROOT)/$(BUILD)/hand-off-work/$(1) NUM_CORES=1 \
	HAND_OFF_OUT=$(ROOT)/$(HAND_OFF) VIEW_ODB=$(FINAL_RESULTS)/6_final.odb VIEW_PARASITICS=$(HAND_OFF_PARASITICS)

# Each timing model is written in a session of its own, and the sessions run
# side by side. They take up to half an hour and about 4 GB each.
HAND_OFF_MODELS := $(foreach corner,$(HAND_OFF_CORNERS),func_$(corner)) \
	$(foreach mode,shift capture,$(foreach corner,$(HAND_OFF_TEST_CORNERS),$(mode)_$(corner)))
HAND_OFF_JOBS ?= 7
model_name = pickaxe_mdm_$(if $(filter func,$(1)),,$(1)_)$(2)

# make signoff calls this after the ECO stage and the sign-off run's
# extraction, so it builds nothing itself.
.PHONY: hand-off hand-off-models check-abstract
hand-off:
	for input in $(HAND_OFF_INPUTS); do \
		test -f $$input || { echo "hand-off: missing $$input"; exit 1; }; \
	done
	mkdir -p $(HAND_OFF)

	$(call HAND_OFF_SESSION,abstract) RUN_SCRIPT=$(ROOT)/flow/scripts/write_abstract.tcl RUN_LOG_NAME_STEM=abstract
	$(MAKE) --no-print-directory -k -j $(HAND_OFF_JOBS) hand-off-models

	cp $(FINAL_RESULTS)/6_final.gds $(HAND_OFF)/pickaxe_mdm.gds
	cp $(FINAL_RESULTS)/6_final.v $(HAND_OFF)/pickaxe_mdm.v
	for corner in $(HAND_OFF_CORNERS); do \
		cp $(HAND_OFF_PARASITICS)/$$corner.spef $(HAND_OFF)/pickaxe_mdm_$$corner.spef || exit 1; \
	done

# Each mode sources common.sdc from beside itself, so that the top reads
# the constraints from this folder.
	cp flow/constraints/common.sdc $(HAND_OFF)/
	for mode in $(FLOW_MODES); do \
		grep -q '^source flow/constraints/common.sdc$$' flow/constraints/$$mode.sdc || { echo "hand-off: $$mode.sdc does not source common.sdc"; exit 1; }; \
		sed 's|^source flow/constraints/common.sdc$$|source [file join [file dirname [info script]] common.sdc]|' \
			flow/constraints/$$mode.sdc > $(HAND_OFF)/$$mode.sdc || exit 1; \
	done

hand-off-models: $(addprefix hand-off-model-,$(HAND_OFF_MODELS))

# Each model is write_timing_model's, with the derated setup and hold of the
# port figures less the budgets' driver delay into the model's pins, and has an
# early twin with the earliest clock-to-output delays. The driver session
# reads the abstract, so it runs after make hand-off has written it.
hand-off-model-%: view_mode = $(word 1,$(subst _, ,$*))
hand-off-model-%: view_corner = $(word 2,$(subst _, ,$*))
hand-off-model-%: model = $(HAND_OFF)/$(call model_name,$(view_mode),$(view_corner))
hand-off-model-%: figures = $(dir $(model))figures/$(notdir $(model))
hand-off-model-%:
	$(call HAND_OFF_SESSION,$*) RUN_SCRIPT=$(ROOT)/flow/scripts/write_timing_model.tcl RUN_LOG_NAME_STEM=timing_model_$* \
		VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner)
	$(call HAND_OFF_SESSION,$*) RUN_SCRIPT=$(ROOT)/flow/scripts/port_drive.tcl RUN_LOG_NAME_STEM=port_drive_$* \
		VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner)
	$(PYTHON) scripts/write_views.py --mode $(view_mode) --corner $(view_corner) \
		--raw $(figures).raw --figures $(figures).ports --drive $(figures).drive \
		--late $(model).lib --early $(model)_early.lib

# pins and obstructions of the abstract against the GDS and the final database
check-abstract:
	openroad -python -exit -no_splash -threads 1 scripts/check_abstract.py --lef $(HAND_OFF)/pickaxe_mdm.lef \
		--gds $(HAND_OFF)/pickaxe_mdm.gds --odb $(FINAL_RESULTS)/6_final.odb --pin-order doc/pin_order.rst

# Every check of the views runs, and the target fails at the end if any did.
# check-model and check-top are in mk/views_model.mk.
.PHONY: check-views
check-views:
	status=0; \
	$(MAKE) --no-print-directory flat-figures || { echo "check-views: a flat session failed"; status=1; }; \
	for check in check-abstract check-model check-top; do \
		$(MAKE) --no-print-directory $$check || { echo "check-views: $$check failed"; status=1; }; \
	done; \
	exit $$status
