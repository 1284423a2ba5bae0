# acceptance of the hand-off views and the clock controller simulation on the
# final netlist; each fails until its recipe is written
.PHONY: test-occ-netlist check-views
test-occ-netlist check-views:
	@echo "$@: no recipe yet"; exit 1
