Compact derivative
==================

The compact derivative lays the final revision's synthesized netlists,
with their spares, out again at 1.0 GHz on an outline about a tenth smaller
than release 1.0's, for a chip that holds Lodos-TU in a smaller slot.
``make compact-layout`` builds it into ``build/compact`` with the settings
``flow/compact_lodos_slice.tcl`` and ``flow/compact_lodos_tu.tcl``, which
every stage reads after the final revision's own, and the constraints in
``constraints/compact``. K1 to K7 are its trial layouts and R8 its record
run. The specification's section *Compact derivative (release 1.4)* sets
its targets.

Outline
-------

The slice has 205 rows between its 1.08 um margins, 57.51 um in all, which
is 213 of the top's rows. The floorplan script sized its width at 65%
starting utilization from the final revision's netlist, and the first
placement (K1) fixed it.

==========================================  ===============  ===============
Figure, first placement                     Final (R7)       Compact (K1)
==========================================  ===============  ===============
slice outline, um                           148.392 x 62.1   137.7 x 57.51
slice area, um2 (goal)                      9,215            7,919 (7,990)
free area, core less memories and halos     6,799.5 um2      5,536.5 um2
cells and taps, spares apart                3,596.9 um2      3,592.6 um2
spare cells                                 52.9 um2         54.9 um2
utilization, spares apart                   52.9%            64.9%
top outline, um                             180.468 x 288.9  169.776 x 271.89
die area, um2 (goal)                        52,137           46,160 (46,900)
channels and margins                        8.1 um           8.37 um
==========================================  ===============  ===============

The floorplan check counted the spares in before this release, and read
53.7% for the final revision and 65.9% for K1. It now counts them apart,
as the outline's target is defined. The pins keep their names, edges,
order and layers (249 west and 110 east on M4 in the slice, 131 west and
394 east on M4 and 42 north on M5 at the top), at places that the pin
script derives from the compact outline.

Power grid
----------

The chip's bumps keep their 50 um pitch and their places from the block's
south-west corner, so the compact die has 24 VDD and 15 VSS bumps, against
24 and 18. The IR drop of the first placed compact top was estimated
(``make ir-estimate``, ``runs/ir_estimate.rst``) with the power of R7's
sign-off tables, 217.8 mW, for each M9 mesh below, on the grid stage's
database. M8 stayed at 2.0 um straps on a 6 um pitch, the widest that the
kit allows there.

==================================  =========  =========  ===============
M9 mesh, strap and pitch            VDD        VSS        Feed points
==================================  =========  =========  ===============
2.0 um on 6 um (base)               2.157%     1.602%     66 and 40
3.0 um on 8 um                      2.097%     1.508%     48 and 30
**4.0 um on 10 um (chosen)**        1.805%     1.359%     42 and 30
5.25 um on 12.5 um                  1.865%     1.401%     24 and 15
6.5 um on 15 um                     1.966%     1.297%     24 and 15
9.0 um on 20 um                     2.175%     1.359%     12 and 15
==================================  =========  =========  ===============

The estimate read R7's final top 5% low on VDD and 10% high on VSS against
its sign-off. VDD binds on the compact die, not VSS, although VSS lost
three bumps. The slices draw their current at the middle of their supply
pins, at x = 92.85 um, which lies about 20 um from the nearest VDD bump
columns and 5 um from a VSS column. A 10 um pitch divides the bump pitch,
so each pad covers the same straps. Wider straps on a longer pitch leave
fewer straps under each pad, and the drop rose again. The compact slice's
estimate at its clock tree stage was 0.526% and 0.461%, against 0.561% and
0.493% for R7's slice by the same method, and its sign-off (K3) read
0.412% and 0.390% of its 0.6%.

Reset branch
------------

The top's reset register reaches the slices' ``rst_n`` pins through a
planned branch (``flow/reset_branch.tcl``). The register stands west of the
slices midway between their pins and drives a held root, an INVx8 here,
and a buffer that takes its other loads. The root drives a trunk down the
slices' west edges, and a BUFx4 beside each slice's pin drives that pin
alone. The cells and nets are placed from the slices' pin places and held
through repair. The earliest arrival at each slice's ``rst_n``, at the fast
corner from that slice's mean clock arrival, came out as below.

=========  =======  =======  =======  =======  ==============
Run        slice 0  slice 1  slice 2  slice 3  spread, ps
=========  =======  =======  =======  =======  ==============
P5 (1.3)   116.3    106.9    141.7    164.9    58.0
P6 (1.3)   62.1     183.9    210.3    217.3    155.1
P7 (1.3)   148.4    151.8    179.9    179.8    31.5
P8 (1.3)   258.4    254.3    196.8    167.9    90.5
K3         74.5     78.7     87.5     93.1     18.6
K5         75.5     73.8     75.0     85.3     11.5
K7         96.2     95.3     100.7    103.2    7.9
=========  =======  =======  =======  =======  ==============

The earliest arrival over the four slices moved 106 ps among release 1.3's
trial tops and 0.7 ps between K3 and K5. K7 aimed the slices' clocks 24 ps
earlier, which moves every input's arrival against the slices' clock by
about that much. K4's top was clocked 84 ps late and is left out.

Trials
------

===  ============  ==========  ============  ==========  ===============  ===============
Run  Slice util.   Overflow    Route faults  Flow hold   Slice setup      Top setup
                   slice, top  slice, top    margins     and hold, ps     and hold, ps
===  ============  ==========  ============  ==========  ===============  ===============
K1   64.9%         0, 27       0, 1          12.5, 20    -                -
K2   64.9%         0, 13       0, 0          12.5, 20    -                -
K3   64.9%         0, 1        0, 0          12.5, 20    +38.6, +12.6     +86.3, +10.1
K4   64.9%         0, 3        0, 0          8.5, 13.5   +33.3, +8.8      +29.5, +6.3
K5   64.9%         -           0, 0          8.5, 13.5   +41.9, +9.8      +86.4, +9.6
K6   64.9%         3, 3        0, 0          8.5, 13.5   +34.9, +9.2      +60.4, +10.5
K7   64.9%         3, 2        0, 0          8.5, 13.5   +34.9, +9.2      +84.1, +11.9
===  ============  ==========  ============  ==========  ===============  ===============

The slack figures are the sign-off's at SS and FF, from whole runs (K3's
slice, K6) or runs of the parasitics and slack checks alone. The slice's
input minimums were 0 ps in K1 to K3, from K3 in K4, and from K3 and K5 in
K5 onwards. The router's faults are those after the ECO stage.

Decisions
---------

K1's top left one fault after detailed routing::

    violation type: Metal Spacing
        srcs: net:VSS inst:u_slice2
        bbox = (23.9400, 131.7360) - (24.0000, 131.7660) on Layer M6

The top's M6 strap in the channel at y = 131.82 um overlapped slice 2's
north edge (131.766 um). The compact's strap offset is 4.55 um, which keeps
every channel strap at least 0.3 um from the slices' edges, and K2 routed
clean.

K2's global route ended 13 tracks over, in a column 4 um west of slice 2's
west edge, just outside the band of the upper layers that the final
revision keeps back beside the slices. On K2's clock tree stage, global
routing alone gave 13 tracks at 4 um, 17 at 3 um, 1 at 2 um and 3 at
1.5 um, and the compact keeps a 2 um band. The remaining tracks over moved
from trial to trial between 1 and 3, and detailed routing cleared them in
every trial.

The hold margins come from K3's gaps between the repair's estimate at
global route and the sign-off's extraction, over endpoints within 30 ps
(``make recovery-hold RECOVERY_GRADES="leak compact"``): 8.3 ps in the
slice and 13.5 ps in the top, against 12.5 and 20 ps in the final revision.

K4's top failed the project's clock check. Its memories' clock buffers were
fed from the net that drives the registers' root, 55 to 115 um away::

    clock: u_snapshot_buffer.u_bank0_high.u_macro ... fed by clknet_clkdelay_3 115.2 um away
    registers                                      2041    441.4    428.7    453.8     +0.0

That wire clocked every register of the top 84 ps after the tree stage's
balance (357.5 ps). A memory's feed is now taken only where its load keeps
the registers' and the slices' means within 5 ps of the balance, and K5's
top registers came out at 340.6 ps.

K6 failed flat timing and the clock check. Its slices' registers were
clocked 4.5 to 25.1 ps after the top's at SS, where their views put them
2 to 21 ps before, and the east link's output registers missed hold by
2.3 ps against the die's mean clock::

    flat_timing: func   fast  hold         -2.3        -88.0  FAIL

K7 aims the slices 24 ps ahead of the top's registers, the measured 18 ps
added to the final revision's 6 ps. Its slices came out 21.4 ps before to
0.9 ps after the top's at SS and 8.1 ps before to 5.3 ps after at FF, and
flat timing, the input minimums (least margin 18.1 ps) and the clock check
passed.

Record run R8
-------------

R8 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
commit d288ccb, with ``build/`` an empty link to a cache folder and the
layout stages at 8 threads. Its layouts and sign-off took 75 min 40 s, and
all ten configurations gave SIGNOFF PASS, ``lodos_slice_compact`` with 29
checks passed and ``lodos_tu_compact`` with 30. The eight released
configurations' routed DEFs are byte for byte R7's, and the compact's are
K7's. The compact's rows of ``runs/signoff.csv`` are R8's.

The compact against the final revision, both from R8 (``make
recovery-measures RECOVERY_GRADES="leak compact"``), slack in ps:

=====================================  =====================  =====================
Figure                                 Final revision         Compact
=====================================  =====================  =====================
setup, slice and top, SS               +42.1, +41.0           +34.9, +84.1
hold, slice and top, FF                +11.8, +5.6            +9.2, +11.9
flat timing, setup and hold            +26.0, +5.5            +34.7, +9.2
slice pins over their minimums         +15.1                  +18.1
cells with spares, slice and top       24,298, 8,661          24,096, 8,536
cell area with spares, um2             3,765.2, 1,296.6       3,749.0, 1,286.3
hold buffers, slice and top            1,281, 766             967, 727
repair buffers, slice and top          1,156, 508             1,261, 464
clock tree cells, slice and top        219, 198               231, 175
spare cells and ties, slice and top    560, 1,014             570, 980
power, slice, top and die, mW          47.72, 26.94, 217.81   47.86, 26.93, 218.35
clock network power of the die, mW     9.59                   10.04
IR drop, slice, VDD and VSS            0.422%, 0.394%         0.412%, 0.389%
IR drop, top, VDD and VSS              2.009%, 1.515%         1.889%, 1.073%
SLVT share in all                      6.4%                   7.2%
=====================================  =====================  =====================

The compact slice's worst setup path is the same tap update path as the
final revision's (``leak_i7`` to ``tap_i8``), 7 ps shorter in slack at the
denser placement. Its worst hold is an input, ``smp_data[69]`` into a window
preload register at FF (+9.2 ps), where its minimum input delay gives it
little hold slack to lose. The top's worst setup is still the scan input
crossing into ``u_slice3``, and its worst hold a scan link of the sequencer
at FF (+11.9 ps). Power differs by 0.5 mW, mostly in the slices' clock
network, whose trees serve the same registers in a narrower core. On R8
the repair's estimate at global route was within 13.3 ps of the sign-off
at the top and the flow's routed extraction within 2.9 ps at both levels,
over endpoints within 30 ps, so K3's margins hold. The top keeps 34 fewer
spare cells, because the spare plan's grid fits fewer groups in the
smaller channels.

What failed or went unchecked
-----------------------------

* Global routing ends 2 to 3 tracks over at each level; the plan asks for
  none before detailed routing. Every trial routed without a fault. The
  global router's own summary on the release run's build (commit 7641142)
  puts these against the released builds: edges over the adjusted
  capacity after repair, and the share of the level above 100% of what
  detailed routing can fill.

  ===============  =================  ==================
  Level            Edges over         Above 100%
  ===============  =================  ==================
  base slice       2                  8.2%
  base top         0                  1.4%
  final slice      0                  8.2%
  final top        38 (40 first)      0.6%
  grade slice      0                  8.1%
  grade top        1                  1.5%
  compact slice    3                  12.4%
  compact top      2 (1 first)        1.0%
  ===============  =================  ==================

  Every line reads "all have free tracks": the edges are over the share
  that global routing keeps back for detailed routing, not over the tracks
  themselves. The compact slice's three edges are on M6, at x = 114.0 to
  115.1 um and y = 26.8 to 30.8 um (``11_congestion.rpt``), in the rows of
  gcells that the slice's M6 straps (2.7 um pitch a rail) cross, each one
  track over its adjusted capacity. The compact
  slice has half as much again of its area above 100% as the final
  revision's, which is what the 65% start costs; no trial removed the last
  three edges, and none was tried after K7.
* The slice input minimums rest on two trial tops, K3 and K5, and K7
  clocks the slices 24 ps earlier than both. Its arrivals are later
  against the slices' clock, so the margins grew, but the least margin in
  K7 is 18.1 ps at ``scan_in[0]``, under the 20 ps that the fragment took.
* The IR estimates use R7's power tables, not the compact's, and every
  power and IR figure rests on the register file's typical-only Liberty.
* The top's spares are 980 cells against the final revision's 1,014, on
  the same plan.
* The project's checks of R8 were stopped at the readback tops' mask
  comparison when the shell that ran them was restarted, after the
  checks before it had passed, and were run again on R8's build (run C8).
