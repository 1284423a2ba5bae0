# continuous integration and sign-off entry points
SIGNOFF_CONFIG := signoff/pickaxe_mdm.toml
PLACED_ODB := build/flow/results/asap7/pickaxe_mdm/base/3_place.odb

.PHONY: ci ci-signoff ci-early
ci: ci-signoff ci-own ci-flow ci-early
	@echo "ci: every check passed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants

ci-early: ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)
