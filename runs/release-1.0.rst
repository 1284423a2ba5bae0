Release 1.0
===========

Release 1.0 is the build of run ``signoff-4``: one ``make signoff`` from a clean checkout of commit 2a49194, moved
forward during the run to commit 0d83ab1 by commits that change no flow input (runs/signoff-4.rst). The views of the
release are those that the run's ``make hand-off`` wrote, committed in views/.

Verdict
-------

The sign-off run inside ``make signoff`` gave::

    SIGNOFF FAIL pickaxe_mdm (not signed off): 26 passed; failed: constrained, rebuilt, record

The three failures were fixed in files that no flow step reads (runs/signoff-4.rst): the shift-mode bound on the
tester's data inputs, the run's own views committed in views/, and the record. ``signoff run --record`` on the same
build then gave (run ``record-4``)::

    SIGNOFF PASS pickaxe_mdm: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``record`` is not applicable in a recording run, which writes runs/signoff.csv rather than comparing with it.

Figures against signoff-3
-------------------------

Sign-off's figures, with extracted parasitics; layout figures rest on the SRAMs' typical-only views and are
estimates.

===================================  ====================  ====================
Figure                               ``signoff-3``         ``signoff-4``
===================================  ====================  ====================
Functional setup, SS                 +10.8 ps              +14.5 ps
Hold, FF                             +0.1 ps (func),       +1.0 ps, every mode
                                     -10.7 ps (capture)
Capture-mode scan port setup         -4.77 ns              met
Pins over the slew limit, SS         54                    0
Clock pin slew, TT                   122.45 ps             47.3 ps
``ck_dev`` insertion and skew, SS    341.6 ps, 75.3 ps     327.2 ps, 60.7 ps
Power, TT                            113.1 mW              112.9 mW
Routed wire                          960,620 um            981,496 um
Cells, placed and routed             76,744 and 85,292     77,525 and 85,721
SLVT share                           12.0%                 12.3%
IR drop, VDD and VSS                 2.36%, 1.94%          2.12%, 1.78%
Flow time to the ECO stage's GDS     3 h 25 min            3 h 2 min
===================================  ====================  ====================

What failed or went unchecked
-----------------------------

- No ``make signoff`` has yet run the release commit in one go. The release's layout is ``signoff-4``'s, and its
  verdict comes from a second sign-off run on that build after the three fixes.
- ``make check-model`` failed on clock-to-output figures (signoff/pending); ``make check-top`` passed, but the views
  read up to 76 ps more hold slack at the ports than the layout (signoff/pending).
- The SRAMs have typical timing and power views only, so every path through a macro, the power and the IR drop
  are estimates. The worst hold path of the release (+1.0 ps at FF) ends at a data macro's write data.
- The DRC deck ran on 98 of the die's 486 windows, as sign-off draws them; 55,874 markers in 18 rules that stock
  blocks break too were not judged. ASAP7 has no LVS deck: the GDS's metal was traced to the cells' pins.
- Four mutants survive, three of the draw over all modules and one of control logic: a macro's read enable in
  shift, a full fill queue that legal traffic does not reach, and two FIFO pointer rewinds inside a reset. No test
  at the pins was found for them; the bars are met (27 of 30, 19 of 20).
- ``lock`` was not applicable in the clone outside the project's folder; the limits file is the locked one.
