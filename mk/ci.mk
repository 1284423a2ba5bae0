SIGNOFF_CONFIG := signoff/pickaxe_mdm.toml
CI_OUT := $(BUILD)/ci
CI_PLACED = $(FLOW_RESULTS)/3_3_place_gp.odb

# cores
# The flow's NUM_CORES of 8, sign-off's 6 and one for the own tests fill the
# 15 cores of the CI machine. After placement the early run takes 9, one for
# each mode and corner, the floorplan check one, and the constraint and layout
# checks 5.
CI_SIGNOFF_JOBS := 6
CI_EARLY_JOBS := 9
CI_CHECK_CORES := 5

.PHONY: ci ci-signoff ci-own ci-placed ci-floorplan ci-early ci-checks

# The flow goes first, since synthesis and placement are the longest chain.
# With -k every branch runs to its end, and any failure still fails ci.
ci:
	$(MAKE) --no-print-directory -k -j 4 ci-flow ci-signoff ci-own
	@echo "ci: every check passed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(CI_SIGNOFF_JOBS) --out $(CI_OUT)/signoff

ci-own: model-test check-vectors test-macros test-occ

# checks of the placed design
ci-placed: ci-floorplan ci-early ci-checks ci-id-ties

ci-floorplan:
	openroad -python -exit -no_splash scripts/check_floorplan.py --odb $(CI_PLACED)

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) -j $(CI_EARLY_JOBS) --out $(CI_OUT)/early

ci-checks:
	status=0; \
	for mode in $(FLOW_MODES); do \
		$(FLOW_MAKE) NUM_CORES=$(CI_CHECK_CORES) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_$$mode \
			CHECK_ODB=$(CI_PLACED) CHECK_SDC=flow/constraints/$$mode.sdc || status=1; \
	done; \
	$(FLOW_MAKE) NUM_CORES=$(CI_CHECK_CORES) run RUN_SCRIPT=$(ROOT)/flow/scripts/check_layout.tcl RUN_LOG_NAME_STEM=check_layout \
		CHECK_ODB=$(CI_PLACED) || status=1; \
	exit $$status
