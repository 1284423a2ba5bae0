Scan ports in shift and capture (signoff-3, sdc-1, signoff-4)
===============================================================

``signoff-3`` missed two kinds of path at the scan ports::

    capture SS  setup  -4.77 ns  scan_in to SI of the ck_dev and ck_bs chain heads, 27 endpoints
    capture SS  output setup -4.45 ns  chain ends of ck_dev and ck_bs to scan_out, 27 endpoints
    shift   FF  hold   -0.5 ps  scan_in[2] to u_fill_fifo.storage[6][34]/SI (a ck_bs chain head)
    capture FF  hold  -10.7 ps  scan_in[0] to u_apb_regs.request_addr[1]/SI (the pclk chain head)

Capture-mode scan port paths
----------------------------

In capture the tester holds ``scan_in`` and strobes ``scan_out`` at the ``scan_clk`` rate, while the fast domains
take their two pulses. The ports carry 5 ns budgets against ``scan_clk``, and the paths into and out of the fast
domains fell under the crossing bounds of one ``ck_dev`` period (0.889 ns), which a 5 ns budget can never meet. The
size limits now allow exceptions up to 10 ns. flow/constraints/capture.sdc bounds ``scan_in`` into the ``ck_dev``
and ``ck_bs`` registers, and those registers into ``scan_out``, by one ``scan_clk`` period (10 ns) without a hold
check. The exceptions name the ports, so they take precedence over the clock-to-clock bounds, which stay at
0.889 ns for every other path, and at 0.2 ns on the fill FIFO pointers.

Both rest on structure, which flow/scripts/check_constraints.tcl proves on the layout in the capture mode: every
load of a ``scan_in`` port, through buffers, is the SI pin of a scan flop whose SE comes from ``scan_en`` (28 chain
heads), and every ``scan_out`` is driven through buffers by an AND gate whose inputs are ``test_mode`` and the QN
of a scan flop (28 ports). The second proof failed, as it should, on a copy of ``signoff-3``'s final database with
one gate input moved to an inverter's output::

    FAIL scan_out[3] sees flop and other at its gate, not a chain's last flop and test_mode

Hold into the chain heads
-------------------------

The flow timed every ``scan_in`` port against ``ck_dev``. Its paths into the ``pclk`` and ``ck_bs`` chain heads
were therefore crossings without a hold check, and the hold repair never saw them, while in shift and capture
sign-off times them against ``scan_clk``. Each chain lies in one domain, so each port can carry one budget against
its own chain's clock. flow/constraints/func.sdc now lists the ports by chain clock (``scan_in[0]`` on ``pclk``,
``scan_in[1]`` to ``[4]`` on ``ck_bs``, the rest on ``ck_dev``) and budgets each against that clock's mean arrival.
flow/constraints/flow.sdc takes the same list for its minimum budgets (runs/port-budgets.rst), and no port needs
two reference pins. check_constraints.tcl proves the list in the functional mode: each port reaches a chain head
below its clock's multiplexer, and the list holds all 28 ports. With ``scan_in[0]`` and ``scan_in[1]`` swapped in a
copy of func.sdc it failed::

    FAIL scan_in[1] heads u_fill_engine.bl_wb_data\[85\]$_SDFFE_PP0P_, clocked below u_occ_bs.u_shift_mux.u_mux, but is timed against pclk
    FAIL scan_in[0] heads u_apb_regs.request_addr\[1\]$_DFFE_PP_, clocked below u_pclk_mux.u_mux, but is timed against ck_bs

Shift hold into the D pins
--------------------------

In shift, ``scan_en`` holds every SE pin at 1, so the tester's inputs reach the D pins of the shift-domain
registers without being captured. ``signoff-2`` missed hold on 278 such paths at FF from ``bl_fill_data`` into the
fill FIFO words, and the flow's answer was a 50 ps minimum budget on the link inputs, which cost about 1,400 hold
buffers (runs/port-budgets.rst). flow/constraints/shift.sdc now leaves hold into those D pins unchecked. The
exception rests on the proof that check_constraints.tcl already makes in shift: each of the 15,818 registers below
the three clock multiplexers is a scan flop with SE on ``scan_en``.

Constraints on the old layout (sdc-1)
-------------------------------------

Run ``sdc-1`` judged ``signoff-3``'s build with these constraints (``signoff run --only
parasitics,slack,constrained,exceptions,sdc``, commit of this record's constraints). The capture-mode scan port
paths all pass; ``constrained``, ``exceptions`` and ``sdc`` pass. The hold paths from ``scan_in[0]`` and
``scan_in[2]`` into their chain heads still miss by 0.5 to 10.7 ps, now in the functional mode as well (1 to 7 ps),
because that layout was repaired without them. The flow repairs them from ``signoff-4`` on.

Result
------

In ``signoff-4`` the flow repaired hold from every ``scan_in`` port against its own chain's clock, and sign-off
passed ``slack`` in every mode and corner (54 of 54 items). Capture-mode setup is +14.5 ps at SS and hold +1.0 ps at
FF, neither on a scan port; ``exceptions`` and ``sdc`` passed. ``constrained`` failed on the shift exception as first
written: it cut hold from 481 data ports without a bound::

    fail port_hold: 481 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)

Commit 0d83ab1 bounds those paths by one ``scan_clk`` period as well, as for an asynchronous input, and
``constrained`` then passed 26 of 26 in an early run on ``signoff-4``'s placed design.

================================================  ====================  ====================
Scan port paths                                   ``signoff-3``         ``signoff-4``
================================================  ====================  ====================
Capture setup, ``scan_in`` into fast heads        -4.77 ns, 27 miss     met
Capture setup, fast chain ends to ``scan_out``    -4.45 ns, 27 miss     met
Capture hold, ``scan_in[0]`` at FF                -10.7 ps              met
Shift hold, ``scan_in[2]`` at FF                  -0.5 ps               met
================================================  ====================  ====================

