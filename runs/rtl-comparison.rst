Comparison with the RTL (rtl-synth-1, rtl-synth-2)
==================================================

The ``rtl`` check of ``signoff`` compares the final netlist with the RTL register by register. On the layouts of
``cts-5`` and ``route-2`` it failed on thousands of next states, while ``equiv`` against the synthesised netlist
and the testbench on the final netlist passed. To tell synthesis from layout, the check was run with ``--only
rtl`` on the synthesised netlist alone, written to a database and given to the check as the final one.

Run ``rtl-synth-1`` took the synthesised netlist of commit 3c04453. It failed as the layouts had::

    fail outputs: 3 of 474 outputs differ from the RTL: bl_fill_ready, bl_wb_sev[0], bl_wb_sev[1]
    fail registers: 9460 of 15718 registers' next states differ from the RTL: u_row_buffer.check_wen[0], ...
    fail macros: 71 of 1404 macro inputs differ from the RTL: u_row_buffer.g_check[1].u_check.u_macro/waddr_in[0], ...
    note: 322 registers of the RTL have no partner: u_row_buffer.check_out[1][14], ...
    note: 157 registers of the final netlist have no partner: _135622_, _135624_, u_bank_state.epoch[0], ...

So the fault lies in synthesis, not in the layout. The check's list of points without a partner shows the cause:
the netlist holds ``u_row_buffer.check_out[0][0]`` to ``[0][31]`` and no ``check_out[1]``, where the RTL declares
``logic [15:0] check_out [2]``. The synthesis script's memory pass merged the two words of the array into one
32-bit word before mapping it to flip-flops, so the registers of word 1 took the names of bits 16 to 31 of word 0.
The same happened to ``slot_valid``, ``fill_col``, ``in_flight`` and others. Registers without a partner are free
in the comparison, so everything they feed (the check macros' write ports, the row buffer's slot data, the fill
ready output) could not be proved and drew counterexamples.

The fix is a synthesis hook, flow/scripts/synth_memories.tcl (``SYNTH_CANONICALIZE_TCL``), that maps arrays to
flip-flops one word at a time before the synthesis script runs, as the check reads the RTL. Run ``rtl-synth-2``
took the synthesised netlist of commit 127bfaa with ``--only rtl,equiv``::

    PASS  equiv        6 of 6 items passed, 50 s
    FAIL  rtl          7 of 8 items passed, 398 s
            fail pending/*: nothing fails under the pending row pickaxe_mdm:rtl: remove the row
            note: not a full proof: 375 of 49917 compare points rest on 20000 random cycles
                  (u_read_path.edge6_crc[0], u_read_path.edge6_crc[10], u_read_path.edge6_crc[11] and 372 more)

Every register, output and macro input now matches the RTL; the one failure is the open row itself. The netlist
has 77,150 cells against 77,038 before the hook. The layout judged by the first ``make signoff`` from a clean
checkout (run ``signoff-1``, commit 3c04453) was synthesised before the hook, so its ``rtl`` check still fails,
and the row stays open until a layout of commit 127bfaa or later is judged.
