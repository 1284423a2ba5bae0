Pickaxe-MDM integration notes
=============================

``pickaxe_mdm`` is delivered as a flat hard block. The chip top places it, joins its supplies from above, drives its
clocks and ports within the budgets below, and times it with its Liberty models. The views committed in views/
are those of release 1.3 (commit c4348c3, RTL of commit bc96964 with the bank-state repairs), whose run
``signoff-10`` gave SIGNOFF PASS and wrote them again equal (runs/signoff-10.rst); the Results below are that run's.
Release 1.2 (commit c86ddf0) is the layout of run ``signoff-6``, which run ``signoff-7`` repeated
(runs/signoff-7.rst), with the views committed at that commit. Figures below that name an earlier run are that
run's. The timing models carry the block's port timing
(runs/views-ports.rst, runs/views-drive.rst). signoff/pending gives each item still open with its figure.

Views
-----

``make hand-off`` writes the views into build/hand-off. It reads the final database (flow variant ``eco``) and the
parasitics that the sign-off run extracted at SS, TT and FF, and runs no stage of the flow. ``make signoff`` runs it
between the sign-off extraction and the full sign-off run. The abstract, the seven timing models and their early
twins change only with the layout, so a copy of each is committed in views/, and the sign-off check ``rebuilt`` holds the copies equal to
the views written from the run's own layout. The GDS, netlist and parasitics
are not committed.

======================================  ==============================================================================
File                                    Contents
======================================  ==============================================================================
``pickaxe_mdm.lef``                     abstract: outline, signal pins, VDD and VSS pins, obstructions (in views/)
``pickaxe_mdm_SS.lib``                  timing model at SS, 0.63 V, 100 C (in views/)
``pickaxe_mdm_TT.lib``                  timing model at TT, 0.70 V, 25 C (in views/)
``pickaxe_mdm_FF.lib``                  timing model at FF, 0.77 V, 0 C (in views/)
``pickaxe_mdm_shift_SS.lib``,           timing models of the shift mode at SS and FF (in views/)
``pickaxe_mdm_shift_FF.lib``
``pickaxe_mdm_capture_SS.lib``,         timing models of the capture mode at SS and FF (in views/)
``pickaxe_mdm_capture_FF.lib``
``pickaxe_mdm_*_early.lib``             early twin of each model above, read for minimum delays (in views/)
``pickaxe_mdm.gds``                     layout, with the standard cells merged in and the SRAMs as references
``pickaxe_mdm.v``                       netlist after the ECO stage
``pickaxe_mdm_SS.spef``, ``_TT``,       parasitics of the block's nets at each corner, as sign-off extracted them
``_FF``
``func.sdc``, ``shift.sdc``,            constraints of each mode, each of which sources ``common.sdc`` from its own
``capture.sdc``, ``common.sdc``         folder
======================================  ==============================================================================

The abstract is written by OpenROAD's ``write_abstract_lef``, which gives the pins as placed and the VDD and VSS
straps on M8 and M9 as supply pins. Its own obstructions cover the bounding box of the block's shapes on every layer,
M8, M9 and the threshold implants included. On M8 and M9 that hides the supply pins from the top's grid, and on M1
to M7 it leaves the die's east and north margins open. flow/scripts/write_abstract.tcl therefore replaces them with
the die outline on M1 to M7. ``make check-abstract`` holds every pin of the LEF to the GDS, the final database and
doc/pin_order.rst in name, layer, edge, position and order, checks that the obstructions cover every routed wire and
via on M1 to M7 to within 0.001 um, and checks that M8 and M9 hold nothing but the supply pins.

Each timing model is written in an OpenROAD session of its own, which loads only its corner's standard-cell
libraries and the two SRAM libraries and reads that corner's parasitics. With several corners loaded, every model
took the slow clock-to-output delays, which hides hold misses at the top. The session times the model's mode with
propagated clocks (flow/constraints/views.sdc, which reads the mode's SDC), except that the clock pins have no
driving cell: ``write_timing_model`` counts a clock pin's driver into every arc of that clock, which in the layout of
``signoff-3`` added about 7 ps to each ``ck_dev`` and ``ck_bs`` arc at SS and 15 ps to each ``pclk`` arc. The top
therefore times its own clock drivers up to the block's pins. The outputs get no load while the model is written:
``write_timing_model`` keeps a load that the session puts on an output in every point of the output's table, so a
top that adds its own load counts it twice, and with the budgets' 5 fF every clock-to-output arc read about 13 ps
slow at SS (runs/views-load.rst). The port budgets are left out as well, since every arc counts from the block's
pins. The clock ports still get the slew of the budgets' driver, since the first cell of each clock tree sees it: a
first model gives each clock pin's capacitance, scripts/clock_slews.py looks up the slew of a BUFx4 RVT into it in the
corner's library (about 18 ps at SS and 9 ps at FF), and the model is written again with those slews. With ideal
clock edges at the pins, the top's port slacks had moved by 2 to 4 ps at SS. ``make hand-off`` runs the seven
sessions side by side, and each takes about half an hour.

The SRAMs have typical timing views only, and the same files are read at every corner. Every arc of the models whose
path passes through an SRAM, the block's own slack on paths to and from the SRAMs, and the static drop below are
estimates (common.sdc derates the SRAMs by 10%).

Acceptance of the views
-----------------------

The chip top times ``pickaxe_mdm`` with the Liberty models of the hand-off and places it with the LEF abstract. Two
checks of the project hold these views to the flat layout that they were written from. ``make check-model`` compares
each functional model with the flat timing of the layout, port by port, and ``make check-top`` times a top that holds
one instance of the block on the views alone, in every mode. ``make signoff`` runs both, after ``make hand-off`` and
with ``make check-abstract``, under ``make check-views``.

Both take the view folder as ``VIEWS`` (default build/hand-off), the final database as ``LAYOUT_ODB`` (default the
ECO stage's 6_final.odb) and the extracted parasitics as ``LAYOUT_SPEF``, in which ``CORNER`` stands for SS, TT or FF
(default the parasitics that ``signoff`` extracted). Every flat session reads the corner's own library set and SPEF,
the committed SDC of the mode after ``set ::clock_tree_built 1``, and propagates the clocks. Their results are written
to build/views.

A model holds the case analysis of the mode that it was written in. The functional model has no arc from
``scan_clk`` and times the ``phy_*`` ports against ``ck_dev``, so a top that reads it in shift reports nonsense
(-5.5 ns on ``phy_rdata`` at SS in a trial), and each test mode needs a model of its own.

How the models are built
~~~~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` writes the model first. For each data input and clock edge, it writes one setup and one hold
value for a rising and a falling input. Each is the largest, over the paths from the pin, of the data delay minus the
capture clock latency plus the register's setup time (for hold, the latency minus the data delay plus the hold time),
counted from the clock pin and without uncertainty. These are scalars, taken at the slews of the session. For each
output, it writes one clock-to-output arc per clock edge: delay and slew against the output load, on the load axis of
the cell that drives the pin. Each point is the latest path delay, with the driver's delay at its routed load replaced
by its delay at that point. The whole load sits at the driver, so the delay of the block's output wire into the top's
load is not in the arc. Each clock pin gets its earliest and latest insertion delay, which the checks do not compare.

That model lacks three things that the block's port timing needs. ``write_timing_model`` leaves out the SDC's
``set_timing_derate``, so its setup and hold are nominal, and a timer does not derate check arcs. It counts an input's
data delay from the driving cell in front of the pin, which the top then adds again with its own driver (about 25 ps
at SS on a 11 fF input net). And it writes late clock-to-output arcs only, so a top's hold checks on outputs use late
delays. The same session therefore times every port (flow/scripts/port_figures.tcl) after writing the model, with the
budgets' 5 fF on the outputs, and scripts/write_views.py merges the figures into it:

==========================  ========================================================================================
Arc                         Value in the views
==========================  ========================================================================================
setup, hold                 ``write_timing_model``'s value plus the difference between the figure with the SDC's
                            derates, less the budgets' driver delay into the model's pin, and the same figure as
                            ``write_timing_model`` takes it
clock-to-output, late       ``write_timing_model``'s table, without derates
clock-to-output, early      the late table moved by the earliest minus the latest arrival at the pin from that clock
                            edge at 5 fF, without derates, in the early twin
==========================  ========================================================================================

Each model therefore has an early twin, ``pickaxe_mdm_SS_early.lib`` beside ``pickaxe_mdm_SS.lib`` and so on, with the
same pins, setup and hold and the earliest clock-to-output delays. It keeps the late output slews. A timer reads the
twin for the minimum delays, OpenSTA for example with ``read_liberty -max pickaxe_mdm_SS.lib`` and ``read_liberty
-min pickaxe_mdm_SS_early.lib``. The derates in the setup and hold arcs are the 5% of common.sdc and the SRAMs' 10%,
on the data path and on the capture clock. The clock-to-output arcs carry none, so the top applies its own to them,
as to any cell's delay.

The derated figure of an input counts from the budgets' driver (common.sdc) on the block's extracted net, so the
driver's delay into the net's resistance, the wire from the pin to the first cell and the slew it leaves there are
all in it. A top on the model adds its own driver in front of the pin, into the pin's capacitance lumped, so
flow/scripts/port_drive.tcl times that driver into each input pin of the model, in a one-instance top with the
block's derates, and scripts/write_views.py takes the latest of that delay off each setup figure and adds the
earliest to each hold figure. With the budgets' driver, the top then reads the layout's arrival at the first cell.
Until commit d2af19b the figures counted from the first cell instead, which left the wire to the top as lumped
capacitance: on ``scan_in[26]``, whose 27.9 fF net in release 1.2 ran to a repeater with no buffer at its pin, the budgets'
driver takes 69.1 ps into the extracted net and 51.6 ps into the lumped pin at SS, both late and derated, and those
views read up to 21.5 ps of setup too much there.

Two things remain outside the models. The arcs do not change with the slew at a data or clock pin. And the arcs
hold the difference between the extracted net and the lumped pin for the budgets' driver only: another driver has
its own delay into the net's resistance. In release 1.2 every input but ``scan_in[26]`` had its port buffer
within a few micrometres of its pin, where the difference is under 0.3 ps; in release 1.3 the flow puts a port
buffer at every scan input, ``scan_in[26]`` included.

Tolerance
~~~~~~~~~

A model figure is accepted when it lies within 1% of the flat figure or 2 ps, whichever is larger. Setup and hold are
taken from the same paths as the flat figures, at the session's slews, and without derates they reproduced them to the
0.01 ps that the model prints. The clock-to-output table is linear between two load points, as the driver's NLDM table
that it was taken from. A port's setup or hold slack on the views is accepted within 5 ps of the flat layout's, which
is 1% of the longest clock-to-output arc at SS. What the top changes is the slew of the port driver into the model's
pin capacitance instead of the routed net, and the load on an output, which at the slews and loads of the budgets is
expected to move a slack by no more than a few picoseconds.

Model against layout
~~~~~~~~~~~~~~~~~~~~

``make check-model`` reads the flat layout at SS, TT and FF in ``func`` (flow/scripts/model_ports.tcl), with the
constraints of the sessions that write the models (flow/constraints/views.sdc), and takes the port figures with
flow/scripts/port_figures.tcl. For every data input, rising and falling, and every capture clock edge, it takes the
setup and hold figures with the derates, less the driver delays that the hand-off's session wrote for the
model (``figures/pickaxe_mdm_CORNER.drive`` beside the views). For every output, it takes the latest and
the earliest arrival from each clock edge, with the 5 fF load of the budgets and without derates. A combinational
path from an input to an output would be compared as well, but the block has none in ``func``. scripts/check_model.py
then compares these figures with the arcs of the model and of its early twin, evaluated at 5 fF. A figure that is on
one side only is an outlier too.

The session that writes a model takes the same figures with the same script, so for setup, hold and the early arcs
the comparison holds what ``write_timing_model`` wrote, against the nominal figures of the layout, together with the
merge of scripts/write_views.py. ``make check-top`` holds the views against the committed constraints from outside.

It prints one line per corner, PASS or FAIL with the count of figures and outliers and the largest difference, and
one line per outlier. A missing or truncated file, a line it can't parse, a table that is not on the output load and
a timing type that it does not compare each fail the corner. It exits non-zero on any failure.

Top on the views
~~~~~~~~~~~~~~~~

``make check-top`` builds a top, flow/top/pickaxe_mdm_top.v, that connects every port of one ``pickaxe_mdm`` to a top
port of the same name. flow/scripts/top_slacks.tcl reads the platform's technology LEF, the block's LEF, the model of
the mode and corner for the maximum delays and its early twin for the minimum ones, and the RVT buffer library for the
port driver, and times the top with flow/top/pickaxe_mdm_top.sdc in ``func``, ``shift`` and ``capture`` at SS and FF.
The SDC drives the ports with the budgets of the integration notes, with the same clocks, uncertainties, case
analysis, port driver, load, asynchronous inputs, clock crossings and scan port bounds as the block's own
constraints. It applies the block's 5% derates to the clock-to-output arcs, as a chip top would.

A budget counts from the block's reference register, the one nearest the mean clock arrival, while the top's
reference is the block's clock pin. The SDC therefore adds that register's arrival to each delay, the late arrival
to the maximum delays and the early one to the minimum delays, as the flat timing of the block does with its
derates. ``scan_en``'s window counts from the mean arrival itself, which the flat session writes beside the
reference register's arrivals, and the SDC adds that to both of its delays. Three bounds need a figure that the
models cannot carry, and the top's constraints give it:

======================================  ===========================================================================
Bound                                   Top's bound
======================================  ===========================================================================
``rst_dev_n``, ``rst_bs_n``, one        the period less the clock arrival that the block's worst path leaves out:
``ck_dev`` period without clock         the largest requirement without latency minus the largest with the capture
latency (``func``, ``capture``)         register's early arrival, over the reset's paths to each clock
``scan_en`` to ``ck_dev`` and           the same, over ``scan_en``'s paths to each clock
``ck_bs``, 5.889 ns without clock
latency (``shift``, ``capture``)
``ck_dev`` and ``ck_bs`` to             10 ns less the late arrival of the ``scan_clk`` reference register, because
``scan_out``, 10 ns (``capture``)       under the bound the block counts the ``scan_out`` budget from the clock edge
======================================  ===========================================================================

The setup arcs then stay right for a top that times the resets against a clock. Both figures and the reference
arrivals come from the flat session of the same mode and corner (flow/scripts/flat_slacks.tcl), which also reads the
worst setup and hold slack of every data port with the committed SDC. The resets' figure was 46.2 ps for
``rst_dev_n`` and 22.5 ps for ``rst_bs_n`` at SS in ``func`` on the layout of ``signoff-5``; the Results below give
the release's.

scripts/check_top.py reports, for each mode and corner, the worst port setup and hold slack of the layout and of the
views, and the largest difference at one port, and lists the ports whose slack on the views lies outside the
tolerance (``TOP_TOLERANCE``, 5 ps). It fails on such a port, when a session can't run, when a view or a file is
missing or truncated, when a port has a setup or hold path in one of the two runs only, when no port has a path, or
when a slack on the views is negative.

Results
~~~~~~~

The checks ran in ``make signoff`` of run ``signoff-10``, on its layout, with the views that its ``make hand-off``
wrote, equal to those committed in views/ (run ``views-8`` wrote them first from the same layout of ``signoff-8``).
``make check-abstract`` passed 23 items: every pin of the LEF matches the GDS, the final database and
doc/pin_order.rst, the obstructions cover every routed shape on M1 to M7, and M8 and M9 hold only the 40 supply pin
shapes.

``make check-model`` passed at every corner. Every figure of the models and their early twins lies within the
tolerance of the nominal layout:

======  ===================  ========  ============================================================  ======
Corner  Figures              Outside   Largest difference, model against layout                      Result
======  ===================  ========  ============================================================  ======
SS      5,976 on 985 ports   0         -0.76 ps (``apb_prdata[0]``, ``pclk`` rising, rise)           PASS
TT      5,976 on 985 ports   0         -0.74 ps (same arc, early)                                    PASS
FF      5,976 on 985 ports   0         -0.76 ps (same arc, early)                                    PASS
======  ===================  ========  ============================================================  ======

``make check-top`` timed the one-instance top on the views in every mode at SS and FF, and passed in each. No port
slack on the views was negative, and every port's setup and hold slack lay within 5 ps of the layout's:

=======  ======  =============  =============  =============  =============  ====================================
Mode     Corner  Setup, layout  Setup, views   Hold, layout   Hold, views    Largest difference at a port
=======  ======  =============  =============  =============  =============  ====================================
func     SS      +76.7 ps       +77.5 ps       +14.1 ps       +13.9 ps       -3.1 ps setup (``rst_bs_n``)
func     FF      +233.8 ps      +234.2 ps      +2.9 ps        +2.8 ps        -1.6 ps setup (``rst_bs_n``)
shift    SS      +111.2 ps      +108.1 ps      +45.1 ps       +45.0 ps       -3.1 ps setup (``scan_en``)
shift    FF      +397.7 ps      +396.1 ps      +26.9 ps       +26.8 ps       -1.6 ps setup (``scan_en``)
capture  SS      +75.9 ps       +76.8 ps       +13.4 ps       +13.2 ps       -3.1 ps setup (``rst_bs_n``)
capture  FF      +233.2 ps      +233.5 ps      +2.3 ps        +2.2 ps        -1.6 ps setup (``rst_bs_n``)
=======  ======  =============  =============  =============  =============  ====================================

``scan_in[26]``, the one input without a buffer at its pin in release 1.2, has one in this layout (0.70 fF at the
model's pin at SS) and reads +0.8 ps of setup and -0.1 ps of hold against the layout at SS, and +0.3 and -0.1 ps at
FF. The arcs hold the block's wire from each pin to its buffer for the budgets' driver, so a top that drives a port
with a weaker cell than ``BUFx4_ASAP7_75t_R`` should time that port flat or keep margin there. ``scan_en`` sets the
worst setup and hold of ``shift``, and in ``capture`` reads +208.9 ps of setup and +121.3 ps of hold on the views
against +211.1 and +121.4 ps on the layout at SS. The bounds in the top's constraints were 889 ps less 38.2 ps on
``rst_dev_n`` and 22.5 ps on ``rst_bs_n`` at SS (22.7 and 13.5 ps at FF), and 5,889 ps less 247.3 ps into ``ck_dev``
and 126.8 ps into ``ck_bs`` on ``scan_en`` in ``capture`` at SS (167.8 and 89.9 ps at FF).

Seen to fail
~~~~~~~~~~~~

Each check was run once on a bad input. The first four rows ran on development views and flat results of run
``signoff-3``, the next two on the views of run ``views-3`` (runs/views-ports.rst), the next two on those of
``signoff-6`` and the last two on those of ``views-4``:

==============  =====================================================  ============================================
Check           Input                                                  Result
==============  =====================================================  ============================================
check-model     SS model with the ``cell_rise`` table of               FAIL, 2,972 outliers instead of 2,971, among
                ``bl_wb_data[137]`` scaled by 1.1                      them that arc at +30.7 ps against 3.3 ps
check-model     SS model with one ``values`` line cut short            ``MODEL SS FAIL``, unparsed line
check-model     TT model removed                                       ``MODEL TT FAIL``, file not found
check-top       copy of the top SDC with the ``phy_*`` budget in       ``TOP func SS FAIL``, negative setup slack,
                ``func`` raised from 355 to 600 ps                     -45.8 ps on ``phy_rdata[0]``
check-model     SS early twin removed                                  ``MODEL SS FAIL``, file not found
check-model     SS early twin with the ``cell_rise`` table of          FAIL, 4 outliers instead of 3, among them
                ``bl_wb_data[137]`` scaled by 1.1                      that early arc at +30.5 ps against 3.1 ps
check-top       SS model with the setup arcs of ``phy_cmd[3]``         ``TOP func SS FAIL``, 2 setup slacks outside
                raised by 10 ps                                        5 ps instead of 1, ``phy_cmd[3]`` at -9.1 ps
check-top       views of commit d2af19b, counted from the first cell   ``TOP func SS FAIL`` and in every other mode
                behind each pin                                        and corner, ``scan_in[26]`` outside 5 ps
check-model     SS driver delay of ``scan_in[26]`` (rise, latest)      ``MODEL SS FAIL``, 2 outliers, that setup
                raised by 10 ps                                        arc and its early twin at +10.00 ps
check-model     TT driver delays removed                               ``MODEL TT FAIL``, file not found
==============  =====================================================  ============================================

Placement and routing
---------------------

The block is a rectangle of 260.280 x 174.960 um (doc/outline.rst). Its PHY and link pins are on the south edge,
and the APB, scan, test, clock and reset pins on the west edge, in the order of doc/pin_order.rst. The block routes
its signals on M1 to M7 and takes every track there; the top must not route over it below M8. VDD and VSS are
pins on M8 and M9, in straps 1.6 um wide on a 21.6 um pitch, which the top joins from its own grid.

Supplies
--------

The static drop inside the block, from its M9 pins to the cells, was read by sign-off at TT (0.70 V) with the
workload's activity in run ``record-6``. It is an estimate, because the SRAMs' power is typical only. The chip top's
grid, from its bumps to the block's M8 and M9 pins, adds its own drop, and the two together must stay within 3% of
the supply.

========  =============================  ==================================  ==================================
Rail      Drop inside the block          Left for the top's grid             Worst point
========  =============================  ==================================  ==================================
VDD       2.14% (15.0 mV)                0.86% (6.0 mV)                      (135.5, 61.8) um, a buffer beside
                                                                             check macro 1
VSS       1.78% (12.5 mV)                1.22% (8.5 mV)                      check macro 1, (142.3, 57.8) um
========  =============================  ==================================  ==================================

The block drew 113.0 mW at TT in the same run (sign-off's ``power``, an estimate), so each copy takes about 161 mA
from VDD and returns it on VSS, and the eight copies about 1.29 A. The top's grid must carry that current to each
copy's twelve M9 pin shapes of each rail within the remaining drop.

Clocks
------

=============  ========  ==================================  ========================================================
Pin            Period    Insertion at SS, pin to flop        Note
=============  ========  ==================================  ========================================================
``ck_dev``     0.889 ns  265 to 331 ps, mean 293 ps          through the ``ck_dev`` clock controller
``ck_bs``      1.000 ns  200 to 227 ps, mean 211 ps          through the ``ck_bs`` clock controller
``pclk``       10 ns     98 to 99 ps                         through the ``pclk`` test multiplexer
``scan_clk``   10 ns     125 to 126 ps to the ``pclk``       test modes only
                         registers, 342 to 409 ps to the
                         ``ck_dev`` registers in shift
=============  ========  ==================================  ========================================================

The insertion figures are those of run ``signoff-6`` with extracted parasitics (``make report-clocks``). The skew
that the top sees among the port registers, against the mean arrival that every budget counts from, was 23.8 ps on
``ck_dev``, 16.5 ps on ``ck_bs`` and 0.8 ps on ``pclk`` at SS (sign-off's ``clocks`` in ``record-6``). The timing models carry each
clock pin's earliest and latest insertion. The functional clocks are asynchronous to each other, and every crossing
inside the block is synchronised.

Port budgets
------------

Each budget counts from the mean clock arrival at the block's port registers, so the insertion delay drops out of
it. Inputs are driven by a BUFx4 of the RVT library, and outputs carry 5 fF.

=========================  ============  ==================  ===================  ===================================
Ports                      Clock         Input, min and max  Output, min and max  Modes
=========================  ============  ==================  ===================  ===================================
``phy_*``                  ``ck_dev``    0 to 355 ps         0 to 355 ps          func, capture
``bl_*``                   ``ck_bs``     0 to 500 ps         0 to 500 ps          func, capture
``apb_*``, ``presetn``     ``pclk``      0 to 5 ns           0 to 5 ns            func (``scan_clk`` in capture)
``scan_in``, ``scan_out``  ``scan_clk``  0 to 5 ns           0 to 5 ns            shift, capture
``scan_en``                ``scan_clk``  0 to 5 ns                                shift, capture
every other port           ``scan_clk``  0 to 5 ns           0 to 5 ns            shift
=========================  ============  ==================  ===================  ===================================

In functional mode each ``scan_in`` port is budgeted against the clock of the chain that it heads: ``scan_in[0]``
against ``pclk`` (0 to 5 ns), ``scan_in[1]`` to ``[4]`` against ``ck_bs`` (0 to 500 ps) and the rest against
``ck_dev`` (0 to 355 ps). In capture, the paths between the scan ports and the ``ck_dev`` and ``ck_bs`` registers
are bounded by one ``scan_clk`` period (10 ns) with no hold check, because the tester holds ``scan_in`` and reads
``scan_out`` only in shift. In shift, the data inputs reach only the D pins of scan flops, which take SI, and are
bounded the same way.

``scan_en`` has the scan ports' budget, counted from the mean ``scan_clk`` arrival itself rather than from a
reference register (flow/constraints/shift.sdc gives the reason). The tester moves it only in a cycle in which
``scan_clk`` gives no pulse, 0 to 5 ns after the time of that cycle's rising edge, so ``scan_clk`` is low at every
edge of ``scan_en`` and both inputs of each clock controller's multiplexer are low when it switches. Setup is timed
to the next rising edge, one period later, and hold to the skipped edge itself. Its paths into the ``ck_dev`` and
``ck_bs`` registers in capture are bounded to one ``ck_dev`` period after that window (5.889 ns from the
``scan_clk`` edge, with the window counted from the mean arrival), with no hold check, because each controller
passes its first capture edge three fast cycles after its synchroniser has taken the fall of ``scan_en``.

``rst_dev_n``, ``rst_bs_n`` and ``test_occ_sel`` are asynchronous inputs that reach only synchronisers; their delay
is bounded to 0.889 ns and their hold is not checked. The clocks must run while a reset is low, and each reset has
the minimum length that the interface document gives (Pickaxe-MDM interface, section Resets).

Test
----

``test_mode`` is high in both test modes. In shift, ``scan_en`` is high and ``scan_clk`` clocks every scan flop
through its domain's controller. For capture, ``test_occ_sel`` selects the burst domain (0 for ``ck_dev``, 1 for
``ck_bs``) before ``scan_en`` falls; the controller then passes two full pulses of the fast clock, and ``scan_clk``
pulses capture the ``pclk`` domain. ``scan_clk`` must be low at every edge of ``scan_en``, and ``scan_en`` must stay
low for at least 10 ns (Pickaxe-MDM specification, section Clocking and test modes).

=========  ==========  ======================  ===============
Chains     Domain      Flops in each           Output
=========  ==========  ======================  ===============
0          ``pclk``    92                      as shifted in
1 to 4     ``ck_bs``   549                     inverted
5 to 27    ``ck_dev``  588 or 589              inverted at 589
=========  ==========  ======================  ===============

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Every scan flop passes its data on inverted, because the kit's
SDFH flop has only QN, so a chain with an odd number of flops inverts. ``make scan-shift`` traces each chain on the
final netlist and reports its length and inversion (figures of run ``signoff-6``). ``scan_out`` is 0 while
``test_mode`` is low.

``make test-occ-netlist`` simulates both clock controllers on the final netlist with extracted delays.
scripts/occ_netlist.py takes from 6_final.v every cell between the pins and the two controller multiplexers (154
cells), with the kit's cell models, and Icarus annotates them from an SDF that OpenSTA writes from the final database
and the sign-off SPEF, once at SS and once at FF, with the later value of each pair. State-dependent arcs take the
cell's default delay, because Icarus cannot select an arc by state, and a pulse shorter than a cell's delay dies in
that cell, because Icarus treats path delays as inertial. The testbench (tests/occ_netlist_tb.sv) runs functional
mode, then 24 captures that alternate between the domains, with 8 ``scan_clk`` pulses of shift before each one and
one ``scan_clk`` pulse at a random time inside it, and moves ``scan_en`` 1 to 4 ns after a fall of ``scan_clk``. For
each controller it requires exactly two pulses in each of its own captures and none in the other domain's, every high
phase within 5% of the fast clock's (444.5 ps at ``ck_dev``, 500 ps at ``ck_bs``) or of the 5 ns of ``scan_clk``, no
low phase shorter than 95% of the fast clock's high time, and every ``scan_clk`` pulse of shift at the output. A
missing input, an annotation error, an annotation that leaves the pin-to-output delay at zero, and a time-out fail
the check. Icarus does not evaluate timing checks, so the synchronisers never go metastable in this simulation, and
the clock tree after each multiplexer is not simulated. With ``OCC_CORNERS`` empty the same testbench runs without
delays.

On the netlist of run ``signoff-6`` every check passed at both corners:

======  ============  ===================  ================  ===================  ===================
Corner  Controller    Pin to output, rise  Burst high phase  Narrowest low phase  Shift pulses passed
======  ============  ===================  ================  ===================  ===================
SS      ``ck_dev``    60.7 ps              449.9 ps          439.1 ps             200 of 200
SS      ``ck_bs``     60.6 ps              505.3 ps          494.7 ps             200 of 200
FF      ``ck_dev``    35.9 ps              446.3 ps          442.7 ps             200 of 200
FF      ``ck_bs``     36.0 ps              501.8 ps          498.2 ps             200 of 200
======  ============  ===================  ================  ===================  ===================

The check fails with ``OCC_PULSES=3``, which asks for three pulses in each capture, and on a copy of the netlist in
which both burst gates' enables are tied high (tests/cases/occ_gate_tied.sed, applied with sed and given as
``OCC_NETLIST``). With the gates tied it counted 22 to 24 runts at the switches of each controller and up to 27
pulses in a capture.
