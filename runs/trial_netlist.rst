Trial netlist: lane count and outline
=====================================

The first synthesis of the slice was made at every legal lane count, and the
final revision was counted with the first draft of its leakage patch rather
than as the base times 1.08. Synthesis ran at SS with LVT, RVT and SLVT
cells and a 1000 ps clock, with registers kept by name. The top was counted
with the slices as black boxes.

======================  ==========  ============  ==========================
Netlist                 Slice       Top (own)     Whole design
======================  ==========  ============  ==========================
base, LANES = 3         13,755      about 5,200   about 60,200
base, LANES = 4         16,418      about 5,200   about 70,900
base, LANES = 5         19,031      5,236         81,360
final, LANES = 5        20,318      5,277         86,549
======================  ==========  ============  ==========================

The base rows come from runs T1 (commit 4d7674c, the slice alone) and T2
(commit 1bcd4c2, the top), and the final row from run T3 (commit 0fcd1c0,
``eco/leak`` applied to a copy). The leakage term adds 6.8% to the slice and
0.8% to the top, slightly less than the 8% of the estimate.

Choice of LANES
---------------

Five lanes bring the final revision nearest the planned 117,000 placed cells,
so ``LANES`` is 5. The design is still below the estimate at five lanes.
The first layout of the final revision gives 21,859 placed cells in a slice
(taps excluded) and about 9,000 in the top, so about 96,500 in all. The
estimates of 26,000 cells a slice and 13,000 in the top were made before any
RTL existed, and no logic was added to reach them. Registers are 4,327 of
the base slice's 19,031 cells.

Outline
-------

The slice outline was sized by ``flow/floorplan.py`` so that the final
revision's first placement starts at 53% utilization. Five lanes make the
slice wider than the plan's first cut of 130 um.

==================================  =====================  ================
Item                                Figure                 Run
==================================  =====================  ================
slice outline                       148.392 um x 62.1 um   P1
final slice utilization             52.6%                  P1
base slice utilization              48.8%                  L1
top outline                         180.468 um x 288.9 um  L1
top aspect ratio                    1 : 1.601              L1
channels between slices             8.5 um                 L1
==================================  =====================  ================

The slice width is now frozen in ``flow/lodos_slice.tcl``, so both revisions
share it. The top follows from the slice, the 24 um west strip, the 8 um east
strip and the channels, and is then stretched to the 1 : 1.6 aspect ratio.

Placed timing
-------------

Timing after detailed placement is at SS with scan flops, clock gates, 5%
derates, 10% on the memories, 30 ps of uncertainty and ideal clocks.

==========================  ========  ========  ==========  ========
Level                       WNS (ps)  TNS (ps)  Cells       SLVT
==========================  ========  ========  ==========  ========
slice, base (L1)            +37       0         20,796      8.9%
slice, final (P1)           +8        0         21,859      3.4%
top, base (L1)              +28       0         8,864       0.2%
==========================  ========  ========  ==========  ========

Both levels are within the 5% target (WNS no worse than -50 ps) at SS.
Timing that rests on the memories is an estimate, because their Liberty is
typical only.

Not checked here
----------------

Run P1 was made in a scratch build folder of its own at commit 66279c7.
Runs T1 to T3 counted cells before scan, repair and taps.
