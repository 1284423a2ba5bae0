# acceptance of the hand-off timing models against the flat layout
VIEWS ?= $(BUILD)/hand-off
LAYOUT_ODB ?= $(FINAL_RESULTS)/6_final.odb
LAYOUT_SPEF ?= $(BUILD)/signoff/pickaxe_mdm/parasitics/CORNER.spef
VIEWS_OUT ?= $(ROOT)/$(BUILD)/views
MODEL_CORNERS := SS TT FF
TOP_CORNERS := SS FF
TOP_TOLERANCE ?= 5

# Each flat session runs on one thread, in the flow's environment for its
# library lists, with a work folder of its own so that sessions can run side
# by side. They take 5 to 12 minutes and a few GB each: check-views runs
# VIEWS_JOBS of them at once, which with 8 cores and the machine's memory is 6.
VIEWS_JOBS ?= 6
VIEWS_MAKE = $(FLOW_MAKE) run NUM_CORES=1 LAYOUT_ODB=$(abspath $(LAYOUT_ODB))
views_work = WORK_HOME=$(VIEWS_OUT)/work/$(1)
corner_spef = $(abspath $(subst CORNER,$(1),$(LAYOUT_SPEF)))

.PHONY: check-model check-top flat-figures

FLAT_FIGURES = $(foreach corner,$(MODEL_CORNERS),$(VIEWS_OUT)/flat/func_$(corner).ports) \
	$(foreach mode,$(FLOW_MODES),$(foreach corner,$(TOP_CORNERS),$(VIEWS_OUT)/flat/$(mode)_$(corner).slacks))

# every flat session that check-model and check-top read, side by side; -k
# lets each run to its end, and the checks then rebuild and report a missing one
flat-figures:
	$(MAKE) --no-print-directory -k -j $(VIEWS_JOBS) $(FLAT_FIGURES)

# model figures of the flat layout
define flat_figures
$(VIEWS_OUT)/flat/func_$(1).ports: $(LAYOUT_ODB) $(call corner_spef,$(1)) $(VIEWS)/figures/pickaxe_mdm_$(1).clock_slews.tcl \
		flow/scripts/model_ports.tcl flow/scripts/port_figures.tcl flow/constraints/views.sdc \
		flow/constraints/func.sdc flow/constraints/common.sdc
	mkdir -p $$(@D)
	$$(VIEWS_MAKE) $$(call views_work,model_ports_$(1)) RUN_SCRIPT=$(ROOT)/flow/scripts/model_ports.tcl RUN_LOG_NAME_STEM=model_ports_$(1) \
		PORTS_CORNER=$(1) PORTS_SPEF=$(call corner_spef,$(1)) PORTS_OUT=$$@ \
		PORTS_CLOCK_SLEWS=$(abspath $(VIEWS))/figures/pickaxe_mdm_$(1).clock_slews.tcl
endef
$(foreach corner,$(MODEL_CORNERS),$(eval $(call flat_figures,$(corner))))

# port slacks of the flat layout
define flat_slacks
$(VIEWS_OUT)/flat/$(1)_$(2).slacks: $(LAYOUT_ODB) $(call corner_spef,$(2)) flow/scripts/flat_slacks.tcl flow/scripts/port_slack.tcl \
		flow/constraints/$(1).sdc flow/constraints/common.sdc
	mkdir -p $$(@D)
	$$(VIEWS_MAKE) $$(call views_work,flat_slacks_$(1)_$(2)) RUN_SCRIPT=$(ROOT)/flow/scripts/flat_slacks.tcl RUN_LOG_NAME_STEM=flat_slacks_$(1)_$(2) \
		PORTS_MODE=$(1) PORTS_CORNER=$(2) PORTS_SPEF=$(call corner_spef,$(2)) PORTS_OUT=$$@
endef
$(foreach mode,$(FLOW_MODES),$(foreach corner,$(TOP_CORNERS),$(eval $(call flat_slacks,$(mode),$(corner)))))

check-model:
	status=0; \
	for corner in $(MODEL_CORNERS); do \
		$(MAKE) --no-print-directory $(VIEWS_OUT)/flat/func_$$corner.ports || status=1; \
	done; \
	$(PYTHON) scripts/check_model.py --views $(VIEWS) --flat $(VIEWS_OUT)/flat --corners "$(MODEL_CORNERS)" || status=1; \
	exit $$status

# one-instance top on the views, in every mode at both corners
check-top:
	mkdir -p $(VIEWS_OUT)/top
	status=0; \
	for mode in $(FLOW_MODES); do \
		for corner in $(TOP_CORNERS); do \
			rm -f $(VIEWS_OUT)/top/$${mode}_$$corner.slacks; \
			$(MAKE) --no-print-directory $(VIEWS_OUT)/flat/$${mode}_$$corner.slacks || status=1; \
			$(VIEWS_MAKE) $(call views_work,top_$${mode}_$$corner) RUN_SCRIPT=$(ROOT)/flow/scripts/top_slacks.tcl RUN_LOG_NAME_STEM=top_$${mode}_$$corner \
				TOP_MODE=$$mode TOP_CORNER=$$corner VIEWS=$(abspath $(VIEWS)) \
				TOP_INSERTION=$(VIEWS_OUT)/flat/$${mode}_$$corner.slacks \
				TOP_OUT=$(VIEWS_OUT)/top/$${mode}_$$corner.slacks || status=1; \
		done; \
	done; \
	$(PYTHON) scripts/check_top.py --flat $(VIEWS_OUT)/flat --top $(VIEWS_OUT)/top \
		--modes "$(FLOW_MODES)" --corners "$(TOP_CORNERS)" --tolerance $(TOP_TOLERANCE) || status=1; \
	exit $$status
