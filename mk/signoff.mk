# sign-off: the layout from a clean build, the sign-off command in every mode
# and corner, then the project's own checks of what the command does not measure
SIGNOFF_OUT := $(BUILD)/signoff/pickaxe_mdm
OWN_CHECKS := report-clocks report-cells scan-shift reset-x check-final check-id-ties test-occ test-occ-netlist check-views

.PHONY: signoff signoff-run own-checks check-final

# Every part runs even when an earlier one fails, so that one run gives every
# figure. The recipe fails at the end if any part failed.
signoff: eco
	status=0; \
	$(MAKE) --no-print-directory signoff-run || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# The hand-off views are written from the sign-off extraction, and the full
# run then holds the committed views equal to them, so a run of the extraction
# alone comes first.
signoff-run:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) --only parasitics -j 8 --out $(SIGNOFF_OUT) || status=1; \
	$(MAKE) --no-print-directory hand-off || { echo "hand-off failed"; status=1; }; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT) || status=1; \
	exit $$status

own-checks:
	status=0; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || { echo "own check $$check failed"; status=1; }; \
	done; \
	exit $$status

# floorplan, pin and chain targets on the final database
check-final:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(FINAL_RESULTS)/6_final.odb \
		--floorplan $(FLOW_RESULTS)/2_floorplan.odb
