Timing model acceptance
=======================

The chip top times ``pickaxe_mdm`` with the Liberty models of the hand-off and places it with the LEF abstract. Two
checks of the project hold these views to the flat layout that they were written from. ``make check-model`` compares
each functional model with the flat timing of the layout, port by port, and ``make check-top`` times a top that holds
one instance of the block on the views alone, in every mode. ``make signoff`` runs both after ``make hand-off``.

Both take the view folder as ``VIEWS`` (default build/hand-off), the final database as ``LAYOUT_ODB`` (default the
ECO stage's 6_final.odb) and the extracted parasitics as ``LAYOUT_SPEF``, in which ``CORNER`` stands for SS, TT or FF
(default the parasitics that ``signoff`` extracted). Every flat session reads the corner's own library set and SPEF,
the committed SDC of the mode after ``set ::clock_tree_built 1``, and propagates the clocks. Their results are written
to build/views.

Views
-----

==============================  ========================================================================
File                            Contents
==============================  ========================================================================
``pickaxe_mdm.lef``             abstract, read by ``make check-top``
``pickaxe_mdm_SS.lib``          functional model at SS, and likewise ``_TT`` and ``_FF``
``pickaxe_mdm_shift_SS.lib``    shift model at SS, and likewise at FF
``pickaxe_mdm_capture_SS.lib``  capture model at SS, and likewise at FF
==============================  ========================================================================

A model holds the case analysis of the mode that it was written in. The functional model has no arc from
``scan_clk`` and times the ``phy_*`` ports against ``ck_dev``, so a top that reads it in shift reports nonsense
(-5.5 ns on ``phy_rdata`` at SS in a trial), and each test mode needs a model of its own.

How the models are built
------------------------

Each model is written by ``write_timing_model`` in an OpenROAD session that loads one corner, the extracted SPEF and
the mode's SDC, with propagated clocks, no driving cell on the clock ports and a source latency of 0. For each data
input and clock edge, it writes one setup and one hold value for a rising and a falling input. Each is the largest,
over the paths from the pin, of the data delay minus the capture clock latency plus the register's setup time (for
hold, the latency minus the data delay plus the hold time), counted from the clock pin and without uncertainty. These
are scalars, taken at the slews of the writing session. For each output, it writes one clock-to-output arc per clock
edge: delay and slew against the output load, on the load axis of the cell that drives the pin. Each point is the
latest path delay, with the driver's delay at its routed load replaced by its delay at that point. Each clock pin gets
its earliest and latest insertion delay, which the checks do not compare.

Three things are not in the model. The arcs do not change with the slew at a data or clock pin. There is only one
clock-to-output arc, so the top's hold checks on outputs use a late delay. And ``write_timing_model`` leaves out the
SDC's ``set_timing_derate``: a session with the 5% derates writes the same model as one without them, so every
figure is at nominal delay.

Tolerance
---------

A model figure is accepted when it lies within 1% of the flat figure or 2 ps, whichever is larger. Setup and hold are
taken from the same paths as the flat figures, at the session's slews, and without derates they reproduced them to the
0.01 ps that the model prints. The clock-to-output table is linear between two load points, as the driver's NLDM table
that it was taken from. What the top changes is the slew of the port driver into the model's pin capacitance instead
of the routed net, and the load on an output, which at the slews and loads of the budgets is expected to move a figure
by no more than a few picoseconds. A derate that the model leaves out is not part of the tolerance.

Model against layout
--------------------

``make check-model`` reads the flat layout at SS, TT and FF in ``func`` (flow/scripts/model_ports.tcl). Port budgets
are left out, so that every figure counts from the clock pin, and the clock ports get no driving cell, as in the
session that writes the model. For every data input, rising and falling, and every capture clock edge, it takes the
setup and hold figures as defined above. For every output, it takes the latest arrival from each clock edge, with the
5 fF load of the budgets. A combinational path from an input to an output would be compared as well, but the block has
none in ``func``. scripts/check_model.py then compares these figures with the model's arcs, evaluated at 5 fF. A
figure that is on one side only is an outlier too.

It prints one line per corner, PASS or FAIL with the count of figures and outliers and the largest difference, and
one line per outlier. A missing or truncated file, a line it can't parse, a table that is not on the output load and
a timing type that it does not compare each fail the corner. It exits non-zero on any failure.

Top on the views
----------------

``make check-top`` builds a top, flow/top/pickaxe_mdm_top.v, that connects every port of one ``pickaxe_mdm`` to a top
port of the same name. flow/scripts/top_slacks.tcl reads the platform's technology LEF, the block's LEF and the model
of the mode and corner, and the RVT buffer library for the port driver, and times the top with
flow/top/pickaxe_mdm_top.sdc in ``func``, ``shift`` and ``capture`` at SS and FF. The SDC drives the ports with the
budgets of the integration notes, with the same clocks, uncertainties, case analysis, port driver, load, asynchronous
inputs and clock crossings as the block's own constraints. It sets no derate, because the block's arcs are not to be
derated twice.

A budget counts from the block's reference register, the one nearest the mean clock arrival, while the top's
reference is the block's clock pin. The SDC therefore adds that register's arrival to each delay, the late arrival
to the maximum delays and the early one to the minimum delays, as the flat timing of the block does with its derates.
These arrivals come from the flat session of the same mode and corner (flow/scripts/flat_slacks.tcl), which also
reads the worst setup and hold slack of every data port with the committed SDC. scripts/check_top.py reports, for
each mode and corner, the worst port setup and hold slack of the layout and of the views, and the largest difference
at one port. It fails when a session can't run, when a view or a file is missing or truncated, when a port has a
setup or hold path in one of the two runs only, when no port has a path, or when a slack on the views is negative.

Results of run signoff-3
------------------------

Both checks were run on development views of run ``signoff-3``: its final database and netlist after the ECO stage,
and its extracted parasitics. ``make hand-off`` had not written the SS, TT and FF models yet, so the models were
written as described above, one OpenROAD session for each mode and corner, with the abstract from the same database.

``make check-model`` failed at every corner:

======  ===================  ============  ==========================================  ======
Corner  Figures              Outside       Largest difference                          Result
======  ===================  ============  ==========================================  ======
SS      2,988 on 985 ports   2,971         -55.2 ps, ``bl_fill_ready`` from ``ck_bs``  FAIL
TT      2,988 on 985 ports   2,988         -38.0 ps, ``bl_fill_ready`` from ``ck_bs``  FAIL
FF      2,988 on 985 ports   2,988         -28.5 ps, ``bl_fill_ready`` from ``ck_bs``  FAIL
======  ===================  ============  ==========================================  ======

Every difference is negative, so the models are optimistic. At SS they differ from the layout as follows:

=================  ====================  =====================  ===================
Figure             ``ck_dev``            ``ck_bs``              ``pclk``
=================  ====================  =====================  ===================
setup              -34.5 to -8.2 ps      -29.3 to -13.1 ps      -28.6 to -5.5 ps
hold               -34.9 to -19.5 ps     -23.8 to -16.0 ps      -14.5 to -5.8 ps
clock-to-output    -16.9 to -7.3 ps      -55.2 to -2.5 ps       -19.4 to -12.2 ps
=================  ====================  =====================  ===================

The setup and hold gaps are 5% of the data delay plus the capture clock latency, which is the OCV derate that the
model leaves out: late on the data and early on the clock for setup, the reverse for hold. A flat session at SS
with every derate set to 1.0, on one data input in fifteen, matched the model's setup and hold figures to 0.01 ps. The
clock-to-output arcs lie between the flat's early and late arrival. Against the nominal flat arrival they were 32 ps
low (``bl_fill_ready``) to 14.5 ps high (``phy_rdata[108]``); this remainder has not been traced further.

No port path in any mode starts or ends at an SRAM macro. Of the data inputs, only ``scan_en`` reaches macro pins
without a register between, and it is held constant in every mode. None of these figures therefore rests on the
typical-only SRAM views.

``make check-top`` timed the top on the development views in every mode at SS and FF. Its worst port slacks were:

=======  ======  =============  =============  =============  =============  ======
Mode     Corner  Setup, layout  Setup, views   Hold, layout   Hold, views    Result
=======  ======  =============  =============  =============  =============  ======
func     SS      +23.2 ps       +39.5 ps       -1.0 ps        +13.3 ps       PASS
func     FF      +174.8 ps      +191.9 ps      -7.5 ps        -1.1 ps        FAIL
shift    SS      +597.8 ps      +607.0 ps      +16.5 ps       +46.9 ps       PASS
shift    FF      +687.8 ps      +694.1 ps      -0.5 ps        +18.8 ps       PASS
capture  SS      -4773.4 ps     -4752.6 ps     -6.3 ps        +6.8 ps        FAIL
capture  FF      -4608.5 ps     -4594.6 ps     -10.7 ps       -3.8 ps        FAIL
=======  ======  =============  =============  =============  =============  ======

In ``func`` the worst setup slack of the layout is on ``scan_in[16]`` at SS and on ``bl_wb_ready`` at FF, and the
worst hold slack on ``scan_in[0]`` at both corners. In ``shift`` the worst setup slack is the bound of an
asynchronous input and the worst hold slack is on ``scan_in[2]``. In ``capture`` the worst setup slack is on
``scan_out[4]`` and the worst hold slack on ``scan_in[0]``, on the layout and on the views alike.

The layout column is the flat timing with the committed SDC of each mode, whose ``scan_in`` budgets changed after
run ``signoff-3``. The capture-mode setup misses of the scan ports and the hold misses of ``scan_in[2]`` in
``shift`` and of ``scan_in[0]`` in ``capture`` are those of signoff/pending. The ``scan_in[0]`` hold miss in ``func``
(-1.0 ps at SS, -7.5 ps at FF) comes from the layout of that run against the new budgets. The views show every one of
these hold misses smaller or not at all: ``scan_in[2]`` in ``shift`` at FF passes on the views with +18.8 ps, and
``scan_in[0]`` in ``capture`` at SS with +6.8 ps.

Almost every port has more slack on the views than on the layout (in ``func`` at SS, all but the setup of
``scan_in[0]``, 1.3 ps less). The median gaps at SS in ``func`` were:

===========================  ========  ==========
Ports                        Setup     Hold
===========================  ========  ==========
inputs                       +16.5 ps  +27.4 ps
outputs                      +9.7 ps   +45.2 ps
``rst_dev_n``, ``rst_bs_n``  +36.3 ps  not checked
===========================  ========  ==========

They have three causes. The models carry no OCV derate, which accounts for the input gaps and for the output setup
gaps. The single clock-to-output arc is the late one, so an output's hold is timed with its late delay, and the
output hold gaps add the spread between the early and late arrival, up to +98.9 ps on ``bl_fill_ready``. Paths under
a bound that ignores clock latency (the resets, and in ``capture`` the ``scan_in`` and ``scan_out`` paths between
``scan_clk`` and ``ck_dev``) differ by the block's clock latency, because the model's arcs have already taken it into
the data delay: by up to +313.4 ps on ``scan_in[27]`` and -180.5 ps on the outputs in ``capture`` at SS. The top's
budgets start from the same reference arrivals as the flat timing, so the reference itself adds no gap.

Until the models carry the block's derates, a top timed on them is optimistic by these amounts, and it can't be
relied on for hold at the block's ports.

Seen to fail
------------

Each check was run once on a bad input, on the views and flat results of run ``signoff-3``:

==============  =====================================================  ============================================
Check           Input                                                  Result
==============  =====================================================  ============================================
check-model     SS model with the ``cell_rise`` table of               FAIL, 2,972 outliers instead of 2,971, among
                ``bl_wb_data[137]`` scaled by 1.1                      them that arc at +30.7 ps against 3.3 ps
check-model     SS model with one ``values`` line cut short            ``MODEL SS FAIL``, unparsed line
check-model     TT model removed                                       ``MODEL TT FAIL``, file not found
check-top       copy of the top SDC with the ``phy_*`` budget in       ``TOP func SS FAIL``, negative setup slack,
                ``func`` raised from 355 to 600 ps                     -45.8 ps on ``phy_rdata[0]``
==============  =====================================================  ============================================
