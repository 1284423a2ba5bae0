Port timing in the timing models (views-3)
==========================================

With the views of release 1.1, a one-instance top read up to 76 ps more hold slack at the block's ports than the
flat layout (``scan_in[26]``, shift, SS) and up to 145 ps more setup slack (``scan_out[8]``, capture, SS). Three
causes were known: ``write_timing_model`` leaves the derates out of its setup and hold arcs, which a timer does not
derate, it writes only late clock-to-output arcs, and paths under bounds that ignore clock latency differ by that
latency. Run ``views-3`` rebuilt the views of ``signoff-5``'s layout (the same as ``signoff-4``'s) step by step and
timed the top on them in ``func`` at SS and FF and in shift and capture at SS, against flat sessions with the
committed SDC. Three more causes turned up on the way.

Causes and fixes
----------------

==============================================  ============================================================  ========================================
Cause                                           Effect on the top                                             Fix
==============================================  ============================================================  ========================================
no derates in setup and hold arcs               hold optimistic by 5% of the capture latency and data delay   derated figures from the paths behind
                                                                                                              each arc
late clock-to-output arcs only                  output hold optimistic by 4% of the delay at nominal          early twin of each model
input data delay counted from the driving       the driver counted twice, about 25 ps at SS on an 11 fF       figures from the arrival at the port's
cell in front of the pin                        input net                                                     load
ideal clock edge at the clock pins              every arc 2 to 4 ps off at SS                                 the budgets' driver slew on the clock
                                                                                                              ports (scripts/clock_slews.py)
reset bound without clock latency               ``rst_dev_n`` setup optimistic by the capture arrival         shorter bound in the top's constraints
``scan_out`` bound in capture                   setup optimistic by the ``scan_clk`` reference arrival,       shorter bound in the top's constraints
                                                140 ps at SS
==============================================  ============================================================  ========================================

The port figures are taken in the session that writes the model, after it (flow/scripts/port_figures.tcl), and
scripts/write_views.py merges them (doc/integration.rst, How the models are built). One more trap showed on the way:
in this OpenSTA, a ``set_load`` on an output after a timing update drops the parasitics of the port's net, so the
first merged views read every flat clock-to-output figure 2 to 16 ps fast. The figures' session now reads the SPEF
again after it sets the load.

Figures
-------

Difference of each port's slack on the views from the flat layout's, views minus layout, in picoseconds, over the
ports that have a path on both sides (median, and the 5% and 95% points):

=============  ======  =====================  =====================  =====================  =====================
Mode, corner   Views   Setup at inputs        Setup at outputs       Hold at inputs         Hold at outputs
=============  ======  =====================  =====================  =====================  =====================
func, SS       1.1     +10.4 (-0.7, +18.5)    +4.4 (+4.1, +6.5)      +25.6 (+15.6, +33.3)   +15.1 (+13.6, +17.9)
func, SS       1.2     +1.1 (+0.9, +4.2)      +0.3 (-0.1, +1.6)      -0.3 (-3.0, +0.1)      +0.4 (-0.5, +0.6)
func, FF       1.1     +7.8 (+1.7, +12.3)     +2.0 (+1.9, +3.1)      +15.1 (+7.2, +18.8)    +8.6 (+7.2, +10.5)
func, FF       1.2     +0.7 (+0.4, +3.6)      +0.3 (+0.1, +1.4)      -0.4 (-2.8, -0.0)      -0.1 (-1.0, +0.1)
shift, SS      1.1     +17.7 (+4.8, +22.8)    +4.3 (+4.1, +5.5)      +32.3 (+23.3, +59.8)   +16.9 (+15.4, +19.0)
shift, SS      1.2     +1.1 (+0.9, +4.1)      +0.3 (+0.2, +1.6)      +0.1 (-9.5, +0.1)      +0.4 (-0.5, +0.5)
capture, SS    1.1     +10.4 (-0.4, +20.2)    +4.4 (+4.1, +143.4)    +25.4 (+15.4, +33.2)   +16.0 (+14.4, +19.0)
capture, SS    1.2     +1.1 (+0.9, +4.1)      +0.3 (+0.1, +1.5)      -0.2 (-3.1, +0.1)      +0.4 (-0.5, +0.6)
=============  ======  =====================  =====================  =====================  =====================

The views of release 1.1 read every port's hold optimistically. With the new views the medians lie within 1.1 ps.
Against the 5 ps tolerance of doc/integration.rst, 22 setup and 19 hold slacks at SS in ``func`` were still outside,
and all of them are on ports whose net to the first cell is long, so the block's wire there counts as lumped
capacitance on the pin: ``scan_in[26]`` (+19.8 and -16.8 ps, 31 fF, a repeater and no port buffer at its pin),
``bl_fill_data`` inputs whose port buffers stand far from their pins (up to +10.8 and -8.8 ps, 11 fF), and the
outputs of the earlier outliers of ``check-model``. The port buffers at their pins of release 1.2 (runs/port-buffers.rst)
shorten those nets.

``make check-model`` on these views, against the flat figures of the same script: 3 figures outside at SS and 20 at
FF of 5,976 each, the clock-to-output figures of ``bl_fill_ready`` and five ``bl_wb_data`` outputs, late and early,
as with the views of release 1.1. The shift and capture models at FF were not built in this run.

Seen to fail
------------

On these development views: ``check-model`` with the SS early twin removed gave ``MODEL SS FAIL:
FileNotFoundError``, and with the early ``cell_rise`` table of ``bl_wb_data[137]`` scaled by 1.1 it listed that arc at
+30.5 ps against 3.1 ps (4 outliers instead of 3). ``check-top`` failed on these views of the old layout, with the
ports above outside the tolerance.
