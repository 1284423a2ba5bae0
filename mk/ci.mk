# continuous integration: the sign-off command's function checks, the own tests, and the flow through global placement
SIGNOFF_CONFIG := signoff/pickaxe_mdm.toml

.PHONY: ci ci-signoff ci-own
ci: ci-signoff ci-own ci-flow
	@echo "ci: every check passed"

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8

ci-own: model-test check-vectors test-macros test-occ
