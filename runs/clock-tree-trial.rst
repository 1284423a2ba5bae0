Clock tree trial (cts-1)
========================

The RTL of commit 5b1fc70 was taken through the clock tree and global routing with the hooks of commit fb4e02d:
SLVT clock buffers (BUFx4, BUFx8, BUFx12), clock wires at M5's resistance, the tree's own repair skipped, and the
SDC read again after the tree before setup and hold were repaired at SS and FF together. The run was stopped during
the repair after global routing, which would not have finished in the time left, so there is no detailed route, no
DRC count and no GDS. Timing below is after the tree, with placement parasitics.

=========  ==============  ==============  ==============  ==============
Mode       SS setup WNS    SS hold WNS     FF setup WNS    FF hold WNS
=========  ==============  ==============  ==============  ==============
func       +0.1 ps         +27.8 ps        +130.4 ps       +9.8 ps
capture    -0.8 ps         +22.2 ps        +130.4 ps       +8.3 ps
shift      +66.6 ps        -249.3 ps       +347.3 ps       -196.5 ps
=========  ==============  ==============  ==============  ==============

=========  =====================  ==========  =============
Clock      Insertion, SS mean     FF mean     Skew SS / FF
=========  =====================  ==========  =============
ck_dev     467 ps (max 485)       281 ps      33.5 / 28.2 ps
ck_bs      356 ps (max 390)       218 ps      47.3 / 43.7 ps
=========  =====================  ==========  =============

Skew meets the 80 ps target, but insertion misses 350 ps on ``ck_dev`` by 117 ps. The tree builder moved each
clock controller's multiplexer about 110 um from its pin, to the centre of its sinks, while the burst gate stayed at
the pin, so the ICGx1 drives that wire alone with a 211 ps slew and the controller output is reached at 228 ps
against the 75 ps budget. The fix is to keep the gate and multiplexer together at the pin and size the gate up
before the tree is built.

The stock tree put the twelve macro clock pins on a tree of their own. At the fast corner pair 0's address register
was clocked at 272 ps and its macro at 377 ps, so 2,738 hold endpoints failed before repair and 8,780 hold buffers
were added (4,235 of them on macro inputs), taking the cell count from 75,912 to 88,109. This supports the plan's
step of joining the macro clock pins to the register tree about 40 ps ahead of their channel registers.

Shift-mode hold fails on the D pins of registers that cross between domains on ``scan_clk``, such as
``u_apb_regs.request_toggle`` to ``u_apb_regs.u_to_dev.stage[0]/D`` (-249 ps), because the ``pclk`` domain is
clocked about 390 ps ahead of the ``ck_dev`` domain in shift. With ``scan_en`` high those functional captures do not
happen, so the shift constraints must time them as the scan path they are, once the chains are stitched.

Global routing went from 931 overflow to none in 30 iterations, at 26.3% usage. The two 200 ps bounds on the fill
FIFO's pointer crossings were lost between synthesis and placement (``write_sdc`` wrote them as ``-from 200.0000``,
STA-0101) and were restored when the SDC was read again after the tree.
