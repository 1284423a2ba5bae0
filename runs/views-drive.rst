Timing models counted from the budgets' driver (views-4)
========================================================

Run ``views-4`` wrote the seven timing models and their early twins again from the layout of run ``signoff-6``
(release 1.2), with ``make hand-off-model-*`` on that build, one session a model at one thread, and ran
``make check-top`` and scripts/check_model.py on them. Only the views' scripts changed; the layout, its SPEF, the
abstract and the flat sessions' figures are ``signoff-6``'s.

The miss
--------

With the views of commit d2af19b, the one-instance top read ``scan_in[26]`` +18.3 ps of setup and -15.6 ps of hold
against the layout at SS, and +21.5 and -18.7 ps at FF (runs/signoff-6.rst). The flat path at SS in ``func`` (the
committed SDC, ``signoff-6``'s SPEF) shows why:

=====================================  ==========  ==========  ===============================================
Point                                  Slew        Delay       Note
=====================================  ==========  ==========  ===============================================
``scan_in[26]``, budgets' driver       124.2 ps    69.1 ps     ``BUFx4_ASAP7_75t_R`` into the extracted net
                                                               of 27.9 fF, latest, derated
``wire4092/A`` (``BUFx10``)            159.7 ps    0.0 ps      the net's first cell, a repeater, no port buffer
=====================================  ==========  ==========  ===============================================

The timer puts the whole delay of the driver into the net, 69.1 ps, at the port, and the wire's own delay reads
zero. The same driver into the model's pin, whose 27.9 fF is lumped, takes 51.6 ps. The views counted each setup and
hold figure from the arrival at the first cell, so the top, adding its own driver into the lumped pin, arrived
17.5 ps early at SS, of the +18.3 ps setup difference; the other 0.8 ps remain after the change (Results).

Attempts
--------

First, the figures counted from the arrival at the port itself, in place of the first cell. The path iterator's
arrival at an input port is its input delay, without the driving cell, so every figure took the whole driver's
delay, and the top counted it twice: ``make check-top`` read ``scan_in[26]`` -50.8 ps of setup against the layout
(``func``, SS), and every port moved by its own driver delay. That change was not kept.

The change kept counts each derated figure from the budgets' driver on the extracted net, so the driver's delay into
the net's resistance and the slew at the first cell are in it, and takes the top's own delay for the same driver
into the model's pin off it:

- flow/scripts/port_figures.tcl counts the derated figures from time 0 of the port's input delay, as the nominal
  figures always did;
- flow/scripts/port_drive.tcl, a new session after each model, links the one-instance top
  (flow/top/pickaxe_mdm_top.v) on the new model and the abstract, applies common.sdc's driving cell and derates, and
  writes the latest and earliest arrival at each input pin of the model (``figures/NAME.drive``); it takes about a
  second;
- scripts/write_views.py takes the latest off each setup figure and adds the earliest to each hold figure, and
  scripts/check_model.py does the same to the flat figures before comparing, reading the driver delays beside the
  views.

Results
-------

On ``signoff-6``'s layout, against the views of d2af19b:

=======  ======  ==================================  ==================================  =================
Mode     Corner  ``scan_in[26]``, d2af19b            ``scan_in[26]``, ``views-4``        ``check-top``
=======  ======  ==================================  ==================================  =================
func     SS      +18.3 ps setup, -15.6 ps hold       +0.8 ps setup, -0.1 ps hold         PASS, -2.7 ps
func     FF      +21.5 ps setup, -18.7 ps hold       +0.3 ps setup, -0.1 ps hold         PASS, -1.4 ps
shift    SS      outside 5 ps, setup and hold        +0.8 ps setup, -0.1 ps hold         PASS, +0.9 ps
shift    FF      outside 5 ps, setup and hold        +0.3 ps setup, -0.1 ps hold         PASS, +0.8 ps
capture  SS      outside 5 ps, setup                 +0.8 ps setup                       PASS, -2.7 ps
capture  FF      outside 5 ps, setup                 +0.3 ps setup                       PASS, -1.4 ps
=======  ======  ==================================  ==================================  =================

The last column is the largest difference between views and layout at any port (``rst_bs_n`` setup in ``func`` and
``capture``, ``apb_prdata[26]`` setup in ``shift``); doc/integration.rst gives the worst slacks. ``scan_in[26]``'s
arcs moved by 17.8 ps at SS, 19.4 at TT and 21.2 at FF; every other setup and hold value moved by 0.3 ps at most
(median 0.06 to 0.15 ps), since every other input has its port buffer at its pin. ``check-model`` passed at SS, TT
and FF with the same figures as before: 5,976 each, none outside, largest difference -0.94 ps. The LEF, and the
clock-to-output arcs of every model, are unchanged.

Seen to fail
------------

On these views: scripts/write_views.py with the latest driver delay of ``scan_in[26]`` (rise) left out of the
driver file gave ``VIEWS func SS FAIL: ValueError: no driver delay for scan_in[26] rise max``. scripts/check_model.py
with that delay raised by 10 ps gave ``MODEL SS FAIL`` with 2 outliers, the setup arc and its early twin at +10.00
ps, and with the TT driver file removed ``MODEL TT FAIL: FileNotFoundError``. ``check-top`` on the views of
d2af19b failed on ``scan_in[26]`` in every mode and corner (runs/signoff-6.rst).

What this does not cover
------------------------

- The arcs hold the net's resistance for the budgets' driver only. A weaker driver at ``scan_in[26]`` loses more
  into the net's resistance than the arcs hold; doc/integration.rst tells the top to time that port flat or keep
  margin there. A port buffer at that pin would remove the difference; it needs a new layout and was not made.
- The views were written on ``signoff-6``'s build with the scripts of this change; a clean ``make signoff`` that
  writes them is recorded in runs/runs.rst when it has run.
