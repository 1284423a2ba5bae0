Flow-only port budgets and their hold buffers (signoff-3, signoff-4)
=====================================================================

The flow times the functional mode only. Where shift or capture meets a port against another clock arrival,
flow/constraints/flow.sdc gives that port a tighter minimum budget than func.sdc, so that the hold repair adds the
delay that sign-off asks for in the other mode. Each budget below comes from the sign-off miss that it covers.

=================================  ================  ==============================================================
Ports                              Budget            Miss that it covers
=================================  ================  ==============================================================
``apb_prdata``, ``apb_pready``,    output -170 ps    shift, SS: -172.9 ps at ``apb_prdata[17]``, 35 outputs
``apb_pslverr``                    on ``pclk``       (``route-2``); the ``pclk`` registers shift about 240 ps ahead
                                                     of ``scan_clk``'s mean arrival, which the strobe follows
``scan_out[0]``                    output -280 ps    shift, SS: -125.7 ps (``signoff-2``), -137.3 ps (``signoff-1``),
                                   on ``pclk``       for the same reason
``scan_in[0]``                     input -20 ps      capture, FF: -10.7 ps into the ``pclk`` chain head
                                   on ``pclk``       (``signoff-3``)
``scan_in[1]`` to ``[4]``          input -70 ps      shift, FF: -0.5 ps into a ``ck_bs`` chain head with no check in
                                   on ``ck_bs``      the flow (``signoff-3``); ``scan_clk`` reaches the ``ck_bs``
                                                     controller last on its trunk, so the heads shift 53 ps after
                                                     ``scan_clk``'s mean at FF, against about 5 ps after
                                                     ``ck_bs``'s mean in the functional mode
``scan_in[5]`` to ``[27]``         input -20 ps      none seen; the ``ck_dev`` heads shift as they run, and keep the
                                   on ``ck_dev``     small margin of the ``pclk`` head
Link inputs ``bl_*``               none (was         shift, FF: 278 misses into the fill FIFO's D pins
                                   -50 ps)           (``signoff-2``), no longer checked (runs/scan-ports.rst)
=================================  ================  ==============================================================

Before ``signoff-4`` every ``scan_in`` port had -100 ps against ``ck_dev``; the ``pclk`` and ``ck_bs`` heads were
then crossings that the repair did not see (runs/scan-ports.rst).

Cost
----

Hold buffers after the clock tree step's repair, counted on each clock tree database by the port at either end of
their buffer chain (a diagnostic script, not part of the flow):

=============================  ===================  ===================
Hold buffers at the tree step  ``signoff-3``        ``signoff-4``
=============================  ===================  ===================
Link inputs                    1,732                351
PHY inputs                     658                  244
APB outputs                    265                  268
``scan_in``                    289                  71
``scan_out[0]``                14                   14
APB inputs                     33                   36
Register to register           2,768                2,886
Total                          5,759                3,870
=============================  ===================  ===================

The link inputs' 50 ps budget alone cost about 1,380 buffers, and the single ``ck_dev`` budget on ``scan_in``
about 220. The PHY inputs carry no flow-only budget, yet their count also fell, from 658 to 244; why was not traced. The ``scan_out[0]`` budget is about twice the worst miss that it covers
and costs 14 buffers; it was left as it is for this run.

Result
------

With these budgets ``signoff-4`` met hold in every mode and corner, the worst at +1.0 ps at FF on a register path
into a data macro, so no budget fell short. The routed layout holds 4,607 hold buffers by the same count, against
6,262 in ``signoff-3``. Whether a smaller ``scan_out[0]`` budget or none on the ``ck_dev`` heads would still pass was
not tried.
