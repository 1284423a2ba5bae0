# clock controller simulation on the final netlist; it fails until its recipe
# is written
.PHONY: test-occ-netlist
test-occ-netlist:
	@echo "$@: no recipe yet"; exit 1
