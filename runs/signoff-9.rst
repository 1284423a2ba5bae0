Ninth make signoff: the bank-state repairs from a clean clone (signoff-9)
=========================================================================

This run builds the RTL of commit bc96964 (the four bank-state repairs) with ``scan_en`` timed in ``shift`` and
``capture``, from synthesis to the own checks, in one ``make signoff``.

How it ran
----------

``make signoff`` ran in a clean clone of commit bc4575f beside the project's folder, at 8 threads on cores 0 to 7,
so ``signoff``'s ``lock`` check applied, from 09:37 to 12:48 (3 hours 11 minutes). As global routing ended, at
10:24, the clone was moved to commit 3cf2b52, which changes no flow input: only flow/scripts/port_figures.tcl,
which the hand-off reads, the four capture models in views/, signoff/pending and records. Every step from the
hand-off on therefore read the files of 3cf2b52.

=====================  ===================  ===================  ==========================================
Step                   Setup (flow)         Hold (flow)          Notes
=====================  ===================  ===================  ==========================================
Tree step              +25.0 ps             +9.0 ps              9.9 min
Global routing         +33.1 ps             +14.0 ps             26.1 min, no overflow
Detailed routing                                                 42.0 min, 31.4 GB, 0 violations
ECO stage              +60.2 ps             +3.3 ps              0 cells to SLVT, 211 to a slower threshold
=====================  ===================  ===================  ==========================================

The layout is that of ``signoff-8``: the final DEF and netlist are equal byte for byte, the sign-off extraction is
equal at every corner but for its date line, and the flow's routing picture is the same file
(runs/signoff-8-routed.png). The hand-off wrote every view equal to the committed one.

Sign-off verdict
----------------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      15 of 15 items passed, 4 s
    PASS  crossings    14 of 14 items passed, 209 s
    PASS  slack        54 of 54 items passed, 514 s
    PASS  clocks       27 of 27 items passed, 1354 s
    OPEN  sdc          33 of 35 items passed, 1355 s
            fail input_delay/shift: scan_en: [-0.3585, 3.642] ns against the mean clock arrival at SS (min at most 0, max at least 5) [open: ...]
            fail input_delay/capture: scan_en: [-0.1456, 3.854] ns against the mean clock arrival at SS (min at most 0, max at least 5) [open: ...]
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN pickaxe_mdm (not signed off): 29 passed; open: sdc; not applicable: frozen, antenna, levels, faults

Every check passed but ``sdc``, which is open on the two rows of signoff/pending for ``scan_en``: the limits
budget every ``scan_*`` input 0 to 5 ns from the mean ``scan_clk`` arrival, while the test protocol moves
``scan_en`` only while ``scan_clk`` is low, 0 to 4 ns after its fall at the pin. ``record`` held every recorded
figure equal to runs/signoff.csv, which ``record-8`` wrote from ``signoff-8``.

Figures, estimates where they rest on the SRAMs' typical-only views:

==========================================  ==================================================
Figure                                      ``signoff-9``
==========================================  ==================================================
Setup, worst                                +60.2 ps (``func`` and ``capture``, SS)
Hold, worst                                 +2.3 ps (``capture``, FF, ``phy_wdata[3]``)
``scan_en`` setup, SS and FF                +391.9 and +498.3 ps (``shift``)
Clock pin slew (TT)                         54.1 ps, limit 60
Port skew, ``ck_dev`` at SS                 14.9 ps, limit 44.5
Worst slew (SS)                             283.7 ps, limit 320
IR drop, VDD and VSS                        1.99% and 1.81%
Power (TT, the main bench's workload)       94.1 mW
Line and branch coverage                    100.0% and 98.5% (98.2% by the main bench alone)
Mutants caught, all and control             28 of 30 (93.3%) and 19 of 20 (95.0%)
==========================================  ==================================================

Own checks
----------

Every own check passed, and ``make signoff`` ended with status 0:

- ``report-clocks``: ``ck_dev`` 263.5 to 304.6 ps at SS, mean 281.7, skew 41.1 ps (42.0 ps at TT); ``ck_bs``
  207.8 to 229.1 ps, skew 21.3 ps; macro clock pins 0.2 ps ahead of their registers' mean.
- ``report-cells``: 13.4% SLVT of 70,978 cells, 52.8% utilisation with the macros over the core.
- ``scan-shift`` (28 chains, 15,833 flops, on the final netlist), ``reset-x`` (0 unknown values in 3,782 checks), ``check-final`` (61 of 61 spare flops of the
  map, 15,833 scan flops in 28 chains), ``check-id-ties``, ``test-occ`` and ``test-occ-netlist`` (both
  controllers at SS and FF: 12 of 12 captures with two full-width pulses, 200 of 200 shift pulses).
- ``check-views``: ``check-abstract`` passed; ``check-model`` passed at SS, TT and FF (0 of 5,976 figures outside,
  -0.76 ps at most); ``check-top`` passed in every mode at SS and FF, every port within 3.1 ps of the layout
  (``rst_bs_n`` setup at SS), ``scan_en`` in ``capture`` at SS +354.5 ps on the views against +356.7 ps.

Failed or unchecked
-------------------

- The verdict is SIGNOFF OPEN, not PASS: ``sdc`` stays open on ``scan_en``'s window until the limits give it an
  entry of its own. This run is therefore not a signed-off release.
- The clone was moved once, from bc4575f to 3cf2b52, as global routing ended, as above.
- Hold at FF is +2.3 ps, under the +6 ps aimed at for release 1.3 (signoff/pending, ``hold-6ps``).
- Mutant survivors 12, 24 and 106 remain; both scores are above their bars.
- Two of twenty random-start seeds of the bank-rule bench fire the RTL assertions ``wb_credit_kept`` and
  ``host_spacing`` before reset; the netlist carries no assertion. The ``stale_slot`` run reaches its case through
  the four-slot transfer queue and covers the pair of banks 2 and 1 only.
