Output load counted twice in the timing models (views-2)
========================================================

``make check-model`` of run ``signoff-4`` failed at every corner: every clock-to-output figure of the functional
models, 948 at each corner, read slower than the flat layout, by 9.7 to 15.4 ps at SS (median 12.9 ps), 6.9 to 10.1
ps at TT and 5.2 to 7.3 ps at FF. Setup and hold figures were all within the tolerance (1% or 2 ps).

Cause
-----

Sessions on ``signoff-4``'s final database and its SS parasitics (the files of the hand-off), in the environment of
``make hand-off``:

- A model written with the 5% derates and one written after ``unset_timing_derate`` were the same, so the bias is not
  a derate. The flat reference of the check has none either.
- Models written after ``set_load 0`` or ``set_load 0.01`` on every output, once the constraints had put 5 fF
  there, were the same as the model with the 5 fF.
- A model written from a session in which the constraints' ``set_load`` was skipped had every clock-to-output table
  lower. On ``apb_prdata[0]`` (driver ``hold19137``, a BUFx2 with 0.6 fF of wire before the pin) the rising table
  at 1.44 fF went from 519.18 to 504.59 ps. At the 5.61 fF that a top puts on the pin (its 5 fF plus the pin's own
  0.61 fF), the model reads 530.69 ps with the load in the session and 516.1 ps without it, against the layout's
  516.75 ps. The table rises by 2.7 to 2.9 ps a femtofarad there, so the 14.6 ps shift is the 5 fF read twice.

``write_timing_model`` therefore keeps the session's output load in the latest arrival at the pin and then
tabulates the driver's delay over the load index on top of it. A top that puts its own load on the pin counts the
block's 5 fF a second time. Every port is driven by a BUFx2 of about the same slope, which is why every output read
about 13 ps slow at SS and about half that at FF.

Fix
---

flow/constraints/views.sdc, which the sessions of ``make hand-off`` read in place of a mode's SDC, skips
``set_load`` (commit 1bff6bb), as it already gave the clock ports no driving cell. The mode constraints set a load
only on the outputs. No flow step reads views.sdc, so the layout does not change. ``make hand-off`` and ``make
check-views`` then ran again on ``signoff-4``'s build (run ``views-2``), and the seven models of views/ were
replaced by its output (commit ef80ae4). Only the clock-to-output delay tables changed: 1,896 lines of each
functional model, two tables for each of the 948 output arcs. The abstract came out byte for byte the same.

Figures
-------

``make check-model``, ``signoff-4``'s views against ``views-2``'s, on the same flat figures::

    signoff-4  MODEL SS FAIL: 2988 figures on 985 ports, 948 outside 1% or 2 ps, largest difference +15.43 ps
    views-2    MODEL SS FAIL: 2988 figures on 985 ports, 1 outside 1% or 2 ps, largest difference -4.91 ps (output bl_fill_ready ck_bs rising fall)
    views-2    MODEL TT FAIL: 2988 figures on 985 ports, 2 outside 1% or 2 ps, largest difference -5.92 ps (output bl_fill_ready ck_bs rising fall)
    views-2    MODEL FF FAIL: 2988 figures on 985 ports, 9 outside 1% or 2 ps, largest difference -6.65 ps (output bl_fill_ready ck_bs rising fall)

The 12 outliers left are on ``bl_fill_ready`` and on ``bl_wb_data[68]``, ``[69]``, ``[72]``, ``[73]`` and
``[181]``, and now read fast. Their port buffers stand 36 to 117 um from their pins, where the median output buffer of
the 502 stands 3.8 um from its pin (14 stand more than 40 um away); ``bl_fill_ready``'s buffer sits at x = 162.7 um
and its pin at x = 255.8 um. In the layout the top's load sits behind that wire: at SS the driver of
``bl_fill_ready`` sees a pi model of 2.9 fF, 2.0 kohm and 16.4 fF, an effective capacitance of 12.2 fF of the 19.3
fF, and the pin's slew is about 160 ps. A Liberty arc puts the whole load at the driver and has no wire resistance
after it, so it misses the wire's delay into the load. That is a property of the layout, and the cure is to place
the port buffers at their pins in the next layout; it stays in signoff/pending (``check-model``).

``make check-top`` passed in every mode at SS and FF, as before. The views' hold slack at the outputs fell by the
same amount as their clock-to-output delay: the largest excess of the views' hold slack over the layout's at
``bl_fill_ready`` went from 72.6 to 58.7 ps in capture at SS. The largest excesses are unchanged at the inputs (76.2
ps of hold at ``scan_in[26]`` in shift at SS), whose causes are given in doc/integration.rst (pending
``views-hold``).

``make check-views`` now runs its nine flat sessions side by side, six at a time (commit 7ea5d86): on ``signoff-4``'s
build it took 18.5 minutes on cores 8 to 14, where the sessions one at a time had taken about 85 minutes of ``make
signoff``.
