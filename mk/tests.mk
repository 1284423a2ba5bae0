# unit tests of the clock, reset, macro and fifo cells
TESTS_DIR := $(BUILD)/tests
IVERILOG ?= iverilog
VVP ?= vvp
SBY ?= sby
EQY ?= eqy

MACRO_TEST_FILES := tests/macro_models_tb.sv rtl/mdm_sram_256x128.sv rtl/mdm_rf_128x64.sv \
	models/fakeram_256x128.sv models/fakeregfile_128x64.sv
OCC_TEST_FILES := tests/occ_tb.sv rtl/mdm_occ.sv rtl/mdm_sync.sv rtl/mdm_clock_gate.sv \
	rtl/mdm_clock_mux.sv sim/kit_cells.sv

# The ID value's low byte left the frozen RTL for tie cells of its own, and
# the register file is proved equal at its outputs to its frozen version.
RTL_FREEZE := b98e975

.PHONY: test-macros test-occ formal
test: test-macros test-occ

# a run passes only when its last line says so
test-macros:
	@mkdir -p $(TESTS_DIR)/macros
	$(IVERILOG) -g2012 -o $(TESTS_DIR)/macros/sim.vvp -s macro_models_tb $(MACRO_TEST_FILES)
	set -o pipefail; $(VVP) -n $(TESTS_DIR)/macros/sim.vvp | tee $(TESTS_DIR)/macros/sim.log
	grep -v '\$$finish' $(TESTS_DIR)/macros/sim.log | tail -n 1 | grep -qx 'TEST PASS'

test-occ:
	@mkdir -p $(TESTS_DIR)/occ
	$(IVERILOG) -g2012 -o $(TESTS_DIR)/occ/sim.vvp -s occ_tb $(OCC_TEST_FILES)
	set -o pipefail; $(VVP) -n $(TESTS_DIR)/occ/sim.vvp | tee $(TESTS_DIR)/occ/sim.log
	grep -v '\$$finish' $(TESTS_DIR)/occ/sim.log | tail -n 1 | grep -qx 'TEST PASS'

# sby resolves its file list from the working directory. the three depths
# are proved in parallel
formal:
	@mkdir -p $(TESTS_DIR)/formal/frozen
	cd formal && $(SBY) -f -j 3 --prefix $(ROOT)/$(TESTS_DIR)/formal/mdm_async_fifo mdm_async_fifo.sby
	git show $(RTL_FREEZE):rtl/mdm_apb_regs.sv > $(TESTS_DIR)/formal/frozen/mdm_apb_regs.sv
	$(EQY) -f -d $(TESTS_DIR)/formal/mdm_apb_regs_id formal/mdm_apb_regs_id.eqy
