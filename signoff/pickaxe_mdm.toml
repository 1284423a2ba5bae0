include = "signoff/pickaxe_mdm.limits.toml"
design = "design.json"
patience = 4

# the flow's work folder, which make signoff builds; -D flow=... judges another run
[vars]
flow = "build/flow"

[files]
synth = "$flow/results/asap7/pickaxe_mdm/base/1_2_yosys.v"
odb = "$flow/results/asap7/pickaxe_mdm/eco/6_final.odb"
gds = "$flow/results/asap7/pickaxe_mdm/eco/6_final.gds"

# The committed abstract and timing models equal the ones that make hand-off
# writes from this layout.
[[rebuilt]]
committed = "views/pickaxe_mdm.lef"
built = "build/hand-off/pickaxe_mdm.lef"

[[rebuilt]]
committed = "views/pickaxe_mdm_*.lib"
built = "build/hand-off/pickaxe_mdm_*.lib"

[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/capture.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[extra_bench]]
top = "pickaxe_mdm_test_mode_tb"
files = ["tests/test_mode_tb.sv"]
plusargs = ["+test=shift", "+test=capture_dev", "+test=capture_bs", "+test=macro_hold", "+test=return"]

[[extra_bench]]
top = "pickaxe_mdm_bank_rules_tb"
files = ["tests/bank_rules_tb.sv"]
plusargs = ["+test=pre_at_commit", "+test=two_tentative", "+test=late_write", "+test=channel_saturation", "+test=stale_slot"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after global placement, with scan_out gated by test_mode"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "APB4 protection attributes are accepted and not used, because every register may be reached by any access type"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "each chain's last flop reaches its scan_out port, which the tester reads only in shift, after the capture pulses, when scan_clk clocks every chain"

[[crossing]]
scheme = "other"
from = ["phy_*", "bl_*", "apb_*", "presetn"]
modes = ["shift"]
reason = "in shift scan_en holds every SE pin at 1, so a scan flop's D pin and a clock gate's enable capture nothing; the tester's data inputs reach only those, bounded by one scan_clk period in shift.sdc, and check_constraints.tcl proves that every register of the shift domains is a scan flop with its SE on scan_en and that every gate's SE comes from scan_en"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_toggle", "u_apb_regs.request_toggle", "u_fill_fifo.rd_code", "u_fill_fifo.wr_code", "u_request_fifo.rd_code", "u_request_fifo.wr_code", "u_wb_fifo.rd_code", "u_wb_fifo.wr_code"]
reason = "APB request and acknowledge toggles, and the Gray-coded pointers of the three asynchronous FIFOs, each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_apb_regs.u_to_pclk.q[1]", "u_bs_reset.rst_out", "u_dev_reset.rst_out", "u_p_reset.rst_out"]
reason = "a domain's reset clears the other side of its FIFOs and of the APB handshake through that side's reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_dev_n", "rst_bs_n"]
to = ["u_dev_reset.first", "u_occ_dev_reset.first", "u_bs_reset.first", "u_occ_bs_reset.first"]
reason = "the reset pins are asynchronous inputs: each reaches only two-flop synchronisers, its domain's and its clock controller's, which give the synchronous reset two clock edges later"

[[crossing]]
scheme = "synchroniser"
from = ["test_occ_sel"]
to = ["u_occ_bs.u_test_sync.stage", "u_occ_dev.u_test_sync.stage"]
reason = "the capture domain select is a tester pin, synchronised into each clock controller"

[[crossing]]
scheme = "qualified"
from = ["u_fill_fifo.storage", "u_request_fifo.storage", "u_wb_fifo.storage"]
reason = "FIFO words are read only after the write pointer that covers them has passed the reader's synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_addr", "u_apb_regs.request_strb", "u_apb_regs.request_wdata", "u_apb_regs.request_write", "u_apb_regs.response"]
reason = "APB request and response words are held while their toggle crosses, and are taken only on the synchronised toggle"
