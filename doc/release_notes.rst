Lodos-TU release notes
======================

Each release of Lodos-TU is closed by one ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone, which rebuilds every level to
GDS, runs the sign-off command on every configuration and runs the project's
own checks. The release commit, which adds records and documents to the
recorded commit, is then run again from a clean clone with
``SIGNOFF_FLAGS=--release`` under the sign-off's release bars. The runs named
here are listed in the run table (*Runs*).

Release 1.7
-----------

Release 1.7 lays the final revision's top out again so that it meets its
hold buffer target, half of release 1.2's 1,705, which release 1.6's layout
missed with 937. The RTL, the netlists, the slices and every other top are
release 1.6's; the readback and count tops of 1.0 GHz are made again by
their ECO stages on the new final top (record *Final top: hold buffers
behind the ingress beat gate*).

* Most of the hold buffers stood on ``w_data`` into the 106 ingress beat
  registers behind their clock gate, which the tree clocked 11.5 ps after
  the registers' mean at FF. The clock tree stage now feeds that gate from
  the net of the registers' tree that clocks the group closest to a lead
  ahead, the lead chosen from the hold slack of the paths into and out of
  the group. The group now lies 9.3 ps ahead of the mean at FF, and the top
  holds 799 hold buffers.
* The routed ECO stage repairs setup to the flow's margin where a path fails
  on the routed parasitics. No layout of this release needed it, but a trial
  at another thread count did (run BG1).
* ``make checks`` compares the final, readback and count tops with release
  1.7's digests, and the other tops, the slices and the sign-off inputs with
  releases 1.0, 1.3, 1.4 and 1.6 as before.

Run R12 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of 6fbd050) gave SIGNOFF PASS on all twelve configurations and
rewrote the rows of the final, readback and count tops of 1.0 GHz in
``runs/signoff.csv``; every other row came out as committed. Its project
checks (C16) passed 18 of 18 steps, and every file that the release checks compare
outside those three tops matched releases 1.0, 1.3, 1.4 and 1.6.
``make handoff`` on R12's build (run H8) passed every view comparison. The final top against
release 1.6's (R11), slack in ps:

==================================  ==============  ==============
Figure                              Final, R11      Final, R12
==================================  ==============  ==============
setup and hold of the top           +37.7, +9.2     +45.5, +8.8
flat timing, setup and hold         +34.9, +9.1     +30.7, +8.8
slice pins over their minimums      +21.5           +23.4
hold buffers of the top             937             799
repair buffers of the top           566             593
cell area of the top, um2           1,307.5         1,297.3
die power, mW                       217.9           217.9
==================================  ==============  ==============

The readback top came out at +45.0 and +8.8 ps and the count top at +43.5
and +8.2 ps (R11: +36.9 and +9.2, +36.9 and +7.3). The count top keeps its
count paths at +227.5 ps of setup and +46.9 ps of hold (R11: +226.5 and
+50.3 ps), and no count net reaches 250 ps of slew at SS (``make
count-paths count-nets`` on R12's build).

Release 1.7's release run (runs RL77 to RL88 and C17) is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of e05c3ec, the
release commit of 1.7. It gave SIGNOFF PASS on all twelve configurations
under the release bars, and the project's checks passed on all eight builds
(0 of 19 failed, both tops' release checks among them), in 122 min 18 s.
Its slack, hold and cell area equal R12's, and its routed DEFs are byte for
byte R12's. Later commits add records and documents only.

Open items of release 1.7:

* The grade top's 875 hold buffers still miss 768; its gate is fed at the
  registers' mean as before.
* The final top's beat registers lie 21.6 ps before the registers' mean at
  SS, the furthest port register from it, within the project's 30 ps
  window.
* The count's setup estimate before routing fell from +76.2 to +34.7 ps on
  the new final top, and the cause was not traced.
* The other items of release 1.6 stay open, but for the final top's hold
  buffers.

Release 1.6
-----------

Release 1.6 mends the west link at reset. Up to release 1.5 ``w_ready``
fell only after edge k + 2, so a beat offered in the cycle that ends at
k + 2 was accepted at the edge that clears the ingress registers and both
queues, and was neither applied nor answered. ``w_ready`` is now cleared
also by the first registered sample of ``rst_n``, so it is low after edge
k + 1 and no beat is accepted at an edge that clears the logic behind the
link (*Lodos-TU specification*, Reset). The release edges do not change.
Every top holds ``tu_reset`` and ``tu_ingress``, so every top is laid out
again: the base, final, grade and compact tops from their netlists, and the
readback and count tops by their ECO stages on the new final and grade
tops. The slices are byte for byte those of releases 1.0, 1.3 and 1.4.

* The specification's reset table gives ``w_ready`` low from k + 1 to
  j + 2, and the acceptance rule asks ``rst_n`` sampled high at edges n - 3
  to n - 1. The integration notes' reset paragraph and design review row
  DR-4 follow.
* Both reference models close the link at k + 1. The testbench's reset
  table holds ``w_ready`` low from k + 2 to j + 3, and ``+test=reset_offered``
  offers a beat in every cycle across 20 resets. It fails on release 1.5's
  RTL and passes on this one (record *West link at reset*).
* The count ECO measures a patch net by its half perimeter and gives an x1
  spare 130 um, because on the new tops an ``AO21x1`` spare drove six loads
  over 156 um and the 909 ps top's estimate before routing failed.
* ``make checks`` compares the slices and sign-off inputs with releases
  1.0, 1.3 and 1.4 as before, leaves out the top files that release 1.6
  replaced, and compares those with release 1.6's digests.

Run R11 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of 85a5f22) gave SIGNOFF PASS on all twelve configurations in
117 min 13 s and wrote the tops' rows into ``runs/signoff.csv``. The slices'
rows came out as committed. Its project checks (C14) passed 17 of 17 steps,
and the slices matched releases 1.0, 1.3 and 1.4 on every file compared.
``make handoff`` on R11's build (run H7) passed every view comparison.
The tops against release 1.5's (R10), slack in ps:

==================================  ==============  ==============  ==============  ==============
Figure                              Final, R10      Final, R11      Grade, R10      Grade, R11
==================================  ==============  ==============  ==============  ==============
setup and hold of the top           +41.0, +5.6     +37.7, +9.2     +84.7, +11.7    +67.3, +12.1
flat timing, setup and hold         +26.0, +5.5     +34.9, +9.1     +57.3, +6.1     +57.3, +6.1
slice pins over their minimums      +15.1           +21.5           +17.0           +15.7
hold buffers of the top             766             937             906             875
cell area of the top, um2           1,296.6         1,307.5         1,314.3         1,313.8
die power, mW                       217.8           217.9           241.8           241.8
==================================  ==============  ==============  ==============  ==============

The base top came out at +66.6 and +11.6 ps (R1: +80.0, +13.3) and the
compact top at +83.5 and +9.9 ps (R8: +84.1, +11.9). Both count tops keep
their count paths at +226.5 and +175.0 ps of setup and +50.3 and +55.4 ps of
hold (record *Update count ECO*).

Release 1.6's release run (runs RL65 to RL76 and C15) is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of 4284ce4, the
release commit of 1.6. It gave SIGNOFF PASS on all twelve configurations
under the release bars, and the project's checks passed on all eight builds
(0 of 18 failed, the tops' release check among them), in 117 min 34 s. Its
slack, hold and cell area equal R11's, and its routed DEFs are byte for
byte R11's. Later commits add records and documents only.

Open items of release 1.6:

* The final top's 937 hold buffers miss their target of 852, half of
  release 1.2's, which release 1.5's layout met with 766. The grade top's
  875 still miss 768. Most are on ``w_data`` into the ingress registers.
* ``+test=reset_offered`` has one round of each reset length in which four
  owed responses keep ``w_ready`` low at k + 1, so that round alone would
  not catch a beat accepted at k + 2.
* The count's bit positions were chosen beside release 1.5's output
  registers. In release 1.6's layouts a bit's output register stands up to
  35.4 um from its flop, which costs no timing (+175.0 ps at 909 ps).
* The other items of release 1.5 stay open, except the reset leaf with 16
  readers, which the new count patch no longer has.

Release 1.5
-----------

Release 1.5 adds a 16-bit update count to the response of a settings read,
so that the control program can see that the updater makes progress
(*Lodos-TU specification*, Update count). It is the readback revision with
a second metal-only ECO, made on each grade's routed readback top with the
same base layers, and the first patch that uses spare flops. The base
revision stays byte for byte as released in 1.0, the final revision, the
grade and both readback tops as released in 1.3, and the compact
derivative as released in 1.4, which the project's release checks hold.

* ``eco/count/`` holds the RTL patch, applied after the readback patch, and
  the binding of the 16 count registers to the east strip's spare flops.
  ``make count-layout`` builds ``lodos_tu_count`` (1.0 GHz) and
  ``lodos_tu_1100_count`` (909 ps) in ``build/count`` and
  ``build/count_1100``, with the slices of their grades unchanged.
* The ECO stage takes new registers on spare flops, reads nets driven near
  the patch, maps a patch by the spares free and for depth, reads a reset
  from its tree beside each reader, names its nets apart from an earlier
  patch's, and estimates setup from the mapped places before it routes.
* The model and the testbench take the count (``+count``), with five count
  tests in the twelve bench runs. The project's own benches deposit
  2^i - 1 in the count for every bit, in the RTL and on the flops that the
  ECO record names in the netlists, and one run crosses the whole wrap
  through the pins.
* ``make checks`` takes both count tops as builds of their own, and compares
  the compact's builds and sign-off inputs with release 1.4's.
* The README is short again, and the command reference, CI's timing and the
  hand-off file list stand in the *Lodos-TU user guide*.

Run R10 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of 4397100) gave SIGNOFF PASS on all twelve configurations and wrote
the count tops' rows into ``runs/signoff.csv``. Every other row came out as
committed, and the released builds matched their releases in the project's
checks (run C12). The count tops against the readback tops they were made
from, from R10, slack in ps:

==================================  ==============  ==============  ==============  ==============
Figure                              Readback 1.0    Count 1.0       Readback 1.1    Count 1.1
==================================  ==============  ==============  ==============  ==============
setup and hold of the top           +41.3, +5.6     +40.1, +5.7     +83.7, +12.6    +83.7, +11.9
setup into the count's flops        -               +170.5          -               +152.5
hold into the count's flops         -               +55.0           -               +43.9
wire, um                            158,636         162,527         150,477         154,138
die power, mW                       217.8           217.9           241.9           241.9
==================================  ==============  ==============  ==============  ==============

The count's paths are those of ``make count-paths`` on R10's layouts, which
are byte for byte CE2's (record *Update count ECO*). ``make handoff`` on
R10's build (run H6) passed every view comparison, each count top against
its readback top.

Release 1.5's release run (runs RL53 to RL64 and C13) is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of ab09dbd, the
release commit of 1.5. It gave SIGNOFF PASS on all twelve configurations
under the release bars, both count tops among them, and the project's checks
passed on all eight builds (0 of 17 failed), in 116 min 13 s. Its slack,
hold and cell area equal R10's, and its routed DEFs are byte for byte R10's.
Later commits add records and documents only.

Open items of release 1.5:

* The count's ECO gave one reset leaf of the 1.0 GHz top, an ``INVx1`` of
  the tree, 16 readers, and its net reaches 303.6 ps of slew at SS, 16 ps
  inside the limit. The stage spreads the readers over the tree by distance
  alone.
* The setup estimate before routing read 68 to 154 ps below the sign-off on
  the count's paths, so it refuses only patches far out, as it refused the
  rippled carry.
* For count bits 4 and 15 the mapping folds the clear into the
  exclusive-OR, which four-state simulation resolves an edge after the RTL
  does, so the project's reset check judges the count from the reset's
  release.
* Which write of a slot advances the count can't be seen at the pins, so a
  mutant that advances on another write is told from the design by no test.
  A second draw of the sign-off's mutants left five survivors outside the
  count logic.
* ``valid7`` and ``start3`` survive, and no test through the pins can kill
  them (record *Update count verification*); the proofs of run M1 stay
  undecided.
* The metal-only ECO stage has no hold repair with spare buffers. The count
  needed none (worst hold into its flops +43.9 ps at FF).
* The items of release 1.4 stay open.

Release 1.4
-----------

Release 1.4 adds the compact derivative, the final revision with its spares
laid out again at 1.0 GHz on an outline about a tenth smaller, for a chip
that has a smaller slot for the block (*Lodos-TU specification*, Compact
derivative (release 1.4)). It places the final revision's synthesized
netlists and spare plans on a slice of 137.7 um by 57.51 um and a die of
169.776 um by 271.89 um, with a pin file, power grid, clock trees and
closure of its own. The RTL, the testbench, the ports with their edges and
order, the latency and the spare plans are the final revision's. The
released builds of 1.3 stay as they were, which a new check holds.

* ``make compact-layout`` builds both compact levels in ``build/compact``,
  with the sign-off configurations ``lodos_slice_compact`` and
  ``lodos_tu_compact``. ``make signoff``, ``make checks`` and ``make
  handoff`` take the compact beside the released builds.
* A derivative's settings stand in a file of their own, which every stage
  and the floorplan, pin and check scripts read last
  (``DERIVATIVE_SETTINGS_<level>``), so the released settings are not
  touched.
* The compact top's reset reaches the slices through a planned branch,
  placed from the slices' pin places and held through repair, in place of
  repair's own tree.
* ``make ir-estimate`` estimates the static IR drop of a placed or routed
  level. It chose the compact top's M9 mesh, 4.0 um straps on a 10 um
  pitch, for the chip's 24 VDD and 15 VSS bumps on the compact die.
* ``make check-release-final`` compares the final revision's, the grade's
  and both readback tops' builds, and the sign-off inputs that shared
  scripts write for them, with release 1.3's.
* The clock tree stage can hold the memories' clock feeds to points that
  keep the registers' and the slices' mean arrival within 5 ps of the
  tree's balance, which the compact does.
* The floorplan check can hold each edge's pin order to a reference level,
  and counts spare cells apart from the utilization.

Run R8 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
d288ccb) gave SIGNOFF PASS on all ten configurations, and the eight
released ones' routed DEFs are byte for byte R7's. Its sign-off took
75 min 40 s. Its project checks were cut short by a restart of the shell
that ran them, after the checks up to the readback tops' mask comparison
had passed, and were run again on R8's build (run C8), where all 11
passed on all six builds. The compact against
the final revision, both from R8, slack in ps:

==================================  ======================  ======================
Figure                              Final revision          Compact
==================================  ======================  ======================
slice outline, die outline, um      148.392 x 62.1,         137.7 x 57.51,
                                    180.468 x 288.9         169.776 x 271.89
slice area, die area, um2           9,215, 52,137           7,919, 46,160
setup, slice and top                +42.1, +41.0            +34.9, +84.1
hold, slice and top                 +11.8, +5.6             +9.2, +11.9
flat timing, setup and hold         +26.0, +5.5             +34.7, +9.2
hold buffers, slice and top         1,281, 766              967, 727
die power, mW                       217.8                   218.3
IR drop, slice and top              0.42%, 2.01%            0.41%, 1.89%
SLVT share in all                   6.4%                    7.2%
==================================  ======================  ======================

Release 1.4's release run (runs RL43 to RL52 and C9) is ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of commit 7641142,
the release commit of 1.4. It gave SIGNOFF PASS on all ten configurations
under the release bars, the compact's two among them, and the project's
checks passed on all six builds (0 of 12 failed), in 79 min 29 s. Its
slack, hold and cell area equal R8's. Run R9 (``SIGNOFF_FLAGS=--record`` on
the release run's clone and build) passed again on all ten configurations
and all six builds, and wrote ``runs/signoff.csv`` byte for byte as
committed. Later commits add records and documents only. The hand-off of
that commit (run H5) passed every view comparison, the compact's against
the final revision's pins, directions and layers; the compact's clock
insertion is in the integration notes.

CI alone took 23 min 47 s from a clean clone (run CI12), past the 22
minutes allowed, so its slowest step, the readback top's function sign-off,
moved into ``make checks``. Alone again after the move, CI passed its 22
steps in 19 min 47 s (run CI13).

Open items of release 1.4:

* Global routing of the compact ends 2 to 3 tracks over at each level,
  which the detailed router clears; the plan asks for none. The final
  revision's top, released in 1.3, ends 38 over, the base slice 2
  (``runs/compact.rst``).
* The compact slice's input minimums rest on two trial tops, and the least
  margin in R8 is 18.1 ps at ``scan_in[0]``, under the 20 ps taken.
* The compact top holds 980 spare cells against the final revision's
  1,014, on the same plan.
* The two control mutants that survive the sign-off's mutants check
  (``valid7`` in the slices, ``start3`` in slice 3) could not be proved
  equal to the design by the equivalence checker (run M1, ``make
  prove-mutants``). Both stay listed misses, argued from the RTL only. For
  ``start3`` every goal of the inductive step was proved, and only the
  entry from reset stays open.

Release 1.3
-----------

Release 1.3 lays out the final revision and the 1.1 GHz grade again, spares
included, to take back the area and power that closure spent without need,
and remakes both readback tops on the new layouts with the same ECO stage
(*Lodos-TU specification*, Power and area recovery). The RTL, the
testbench, the outlines, the pins, the latency, the spare plans and the
sign-off limits are unchanged, and the base revision is byte for byte
release 1.0's, which ``make check-release-base`` now checks.

* Hold is repaired in modes ``func`` and ``shift`` together, at global route
  to the gap measured at each level and on the routed extraction to 5 ps,
  with 10 ps more at the register file's pins. The grade's worst hold in
  mode ``shift`` went from +0.3 ps to +11.7 ps.
* Scan chains are ordered by clock-tree leaf after the tree.
* The slices take each input bus's minimum delay from the top's earliest
  arrival, and the flat timing check fails below it.
* Each memory is clocked ahead of the registers by half the difference of
  its hold slacks, and the top balances the slices on their registers' mean.
* The top's placement adds no buffers, its repair works to the limits of
  slew, capacitance and fanout alone, and in the final revision its long
  crossings run on M5 to M7 from sized drivers.
* The ECO stage counts a driver's whole net against its reach and chains up
  to three buffers on a long input. The ECO patch is proved by the
  equivalence checker.

Run R7 (``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of b834f0f)
gave
SIGNOFF PASS on all eight configurations and the project's checks passed on
all five builds. Against R5, at 1.0 GHz and in the grade:

=====================================  ======================  ======================
Figure                                 Final, R5 to R7         Grade, R5 to R7
=====================================  ======================  ======================
hold buffers, slice                    3,426 to 1,281          1,737 to 841
hold buffers, top                      1,705 to 766            1,536 to 906
repair buffers, top                    4,976 to 508            4,744 to 687
placed cells with spares, die          119,584 to 105,853      114,414 to 106,044
cell area, slice                       3,932.2 to 3,765.2 um2  3,834.7 to 3,770.2 um2
cell area, top                         1,775.9 to 1,296.6 um2  1,733.4 to 1,314.3 um2
die power, sustained workload          220.3 to 217.8 mW       243.2 to 241.8 mW
setup, slice and top                   +46.9, +56.9 to         +40.5, +44.0 to
                                       +42.1, +41.0            +16.3, +84.7
hold, slice and top                    +15.1, +15.9 to         +7.7, +0.3 to
                                       +11.8, +5.6             +6.1, +11.7
IR drop, slice and top                 0.43%, 2.03%            0.53%, 2.24%
=====================================  ======================  ======================

Later commits add records and documents and change no layout. At commit
e8f418b, which adds to R7's records and documents only the compact
derivative's locked limits files, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from a clean clone gave SIGNOFF PASS on all eight
configurations under the release bars and passed the project's checks on
all five builds, on layouts byte for byte R7's (runs RL27 to RL34,
76 min 44 s beside other work).

Open at release 1.3: the grade top's hold buffers (906, against a target of
768), the slices' input minimums that rest on four trial tops, and margins
set from single endpoints' gaps that move between builds. The README lists
them.

Release 1.2
-----------

Release 1.2 adds spare cells to both levels of the final revision and of the
1.1 GHz grade, and builds on them the settings readback (packet type 5) as a
metal-only ECO, in two new tops: ``lodos_tu_readback`` at 1.0 GHz and
``lodos_tu_1100_readback`` at 909 ps (*Lodos-TU specification*, Settings
readback). The layouts with spares are the new base layers of the final
revision and the grade, re-closed on the same outlines and pins. The ECO
stage rewires their spares, routes only the changed nets, and changes no
cell, place or fill, so each readback top differs from the top it was made
from on M2 to M7 and V1 to V6 only. The base revision stays as released in
1.0, without spares and without the readback.

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
2049de5 (run R5, 65 min 35 s on 15 cores) rebuilt every level of both
revisions, the grade and both readback tops to GDS. It gave SIGNOFF PASS on
all eight configurations (``lodos_slice``, ``lodos_tu``,
``lodos_slice_leak``, ``lodos_tu_leak``, ``lodos_tu_readback``,
``lodos_slice_1100``, ``lodos_tu_1100`` and ``lodos_tu_1100_readback``),
with the readback tops' ``[frozen]`` check with ``base_layers`` and their
equivalence checks included. Every project check passed on all five builds,
and ``signoff/pending`` was empty. The base revision's layouts came out byte
for byte those of release 1.0. The readback answers packet type 5 with
status 0 and the settings in its bench runs, and the base and final
revisions answer it with status 1. The latency is 11 cycles in every run of
all three.

Later commits add records and documents and change no layout. At commit
af39b5d, the release commit, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone gave SIGNOFF PASS on all eight configurations under the release
bars and passed the project's checks on all five builds, on layouts byte for
byte R5's (runs RL19 to RL26, 72 min 30 s). CI from a clean clone of the
release commit, beside the release run, passed its 20 steps in 28 min 30 s
(run CI8), the readback revision's function sign-off in 419 s. CI7, from a
clean clone of d5e4aec beside two sign-off runs, took 22 min 4 s.

The spare plans, the first top plan that fell short, the ECO's patch,
spares, nets and wire, and the before-and-after figures are in the run
record *Spare cells and the settings readback ECO*.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

The figures are from run R5 (commit 2049de5). The 1.0 GHz parts are the
final revision with spares and its readback top, at 1,000 ps, and the
grade's parts are at 909 ps. Slack is in ps, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Final with spares
     - Readback, 1.0 GHz
     - Grade with spares
     - Readback, 1.1 GHz
   * - Setup, slice and top
     - slack >= 0
     - +46.9, +56.9
     - +46.9, +55.6
     - +40.5, +44.0
     - +40.5, +44.3
   * - Hold, slice and top
     - slack >= 0
     - +15.1, +15.9
     - +15.1, +17.0
     - +7.7, +0.3 (mode ``shift``)
     - +7.7, +0.2 (mode ``shift``)
   * - Flat timing, setup and hold
     - slack >= 0
     - +46.8, +14.9
     - +46.8, +14.9
     - +15.9, +6.7
     - +28.2, +6.5
   * - Readback tap crossings
     - top's 600 ps share, slack >= 0
     - \-
     - worst +554.6 ps, 206.8 ps of the share
     - \-
     - worst +492.9 ps, 172.3 ps of the share
   * - Settings read
     - type 5, status 0 and the settings
     - status 1
     - every read run against the model
     - status 1
     - the readback revision's RTL and bench
   * - Latency
     - <= 13 cycles, constant
     - 11
     - 11
     - 11
     - 11
   * - Static IR drop, top
     - <= 2.4% for the top
     - 2.03%
     - 2.03%
     - 2.24%
     - 2.24%
   * - Power of the die
     - \-
     - 220.3 mW
     - 220.3 mW
     - 243.2 mW
     - 243.2 mW
   * - SLVT share in all
     - <= 35%
     - 5.9%
     - 5.9%
     - 11.6%
     - 11.6%
   * - Spares
     - about 5% of the top, 2% of a slice
     - top 924 (7.0%), slice 518 (2.0%), and 258 tie cells in all
     - the same cells
     - the same as the final
     - the same cells
   * - Change from its start
     - metal only
     - \-
     - M2 to M7 and V1 to V6
     - \-
     - M2 to M7 and V1 to V6

Open at release 1.2
~~~~~~~~~~~~~~~~~~~

These items were open when release 1.2 was made.

* The top's spares are 7.0% of its cells, above the 5% planned. The first
  plan (5.4%) left the readback's settings nets over the slew limit, and the
  second gives the west strip a group every 12 um with strong drivers (run
  record *Spare cells and the settings readback ECO*).
* In the grade, hold in mode ``shift`` at FF is +0.3 ps in the top with
  spares and +0.2 ps in its readback top, on ``scan_in[3]`` to
  ``u_slice0/scan_in[3]``. Mode ``func`` leaves these paths out in the
  grade, so the flow's hold repair never sees them.
* The ECO stage's drive reaches were read off two pins of an earlier ECO
  run, not characterized, and no patch has yet used a spare flop.
* The bench allows twelve runs, so the three read tests run after the
  ``packets``, ``packet_edges`` and ``reset_idle`` tests in their runs,
  whose names now carry both tests.
* Power and IR drop rest on the register file's typical-only Liberty, so
  they are estimates. The top's IR analysis draws each slice's current at
  the middle of its supply pins (run record *Top-level IR drop with the
  slices' power*). The grade's IR drop leaves the chip 0.30% (2.1 mV) of the
  3% budget, against 0.51% for the 1.0 GHz final revision.
* Setup margin was under 30 ps in the 1.0 GHz final slice of release 1.0
  (+27.8 ps) and in that revision's flat timing (+27.7 ps), both on the
  slice's correlator path (run record *Closure of the release run*). The
  release 1.2 layouts with spares have +46.9 ps and +46.8 ps. The cause of
  the gain was not traced.
* The clock balance of the top is set on estimates at the tree stage, with
  a lead and a window tuned on the 1.0 GHz layouts (run record *Clock
  balance of the top against its slices*). In the grade the slices'
  registers come out 4 to 6 ps after the top's, 10 to 12 ps later than the
  aim, as at 1.0 GHz. A larger lead was tried only together with another
  change, and not kept (run record *Closing the 1.1 GHz grade*).
* The grade's hold margin of 13 ps lies close to the largest gap measured
  between repair's estimate and the sign-off (13.9 ps at one endpoint of
  attempt G4, 9.9 ps in the grade's slice).
* Of the top's speed means that the specification names for the grade, the
  streamer's per-slice registers were not moved toward their slices, because
  every trial that moved them overflowed global routing. Only the slices'
  scan outputs run on M6 and M7, because the error and control crossings
  there left detailed-routing faults. The grade closed without them.
* The ECO stage's hold repair now takes only the endpoints that fail (53
  buffers for 24 endpoints in its test), but it ends on its own estimate,
  which read the repaired endpoints about 20 ps better than the routed
  extraction did (run record *ECO hold repair on a top that fails hold*).
* The register file has no layout of its own, so the GDS holds it as an
  empty cell.
* The sign-off's mutants check passes with two survivors that change no
  output, so no bench run can catch them, and its proof does not finish
  within its time. A third survivor, bit 2 of a correlator's shifted
  gradient, is now caught by the extremes run (*Lodos-TU design review*,
  row CR-9). The two survivors are described below.

The first survivor is ``valid7`` stuck at 1 in the slice control's stage 7
enable (both slice configurations). Stage 7 then also loads while idle, but
what it holds reaches an output or the tap memory only on the edge after it
loaded a valid slot cycle, a load that the mutant leaves alone.

The second is ``start3`` stuck at 0 in slice 3's group counter (all top
configurations). A slot then starts from ``group_count``, which is always
zero at that point. The sequencer starts a slot no sooner than 96 edges
after the last one, when the counter has wrapped, or after a reset that
cleared it.

Both arguments were reasoned from the RTL and are not proved.

Release 1.1
-----------

Release 1.1 adds the 1.1 GHz grade of the final revision, a drop-in for the
1.0 GHz part with the same RTL, testbench, outline, pins and latency, closed
with mode ``func`` at 909 ps (*Lodos-TU specification*, Speed grade
1.1 GHz).

One ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
5863d0f (run R4, 34 min 57 s on 15 cores) rebuilt both revisions and the
grade to GDS. It gave SIGNOFF PASS on all six configurations
(``lodos_slice``, ``lodos_tu``, ``lodos_slice_leak``, ``lodos_tu_leak``,
``lodos_slice_1100`` and ``lodos_tu_1100``), every project check passed on
all three builds, and ``signoff/pending`` was empty. The 1.0 GHz layouts of
both revisions came out byte for byte those of release 1.0.

Later commits add records and documents and change no layout. At commit
27ef66b, the release commit, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone gave SIGNOFF PASS on all six configurations under the release
bars and passed the project's checks on all three builds, on layouts byte
for byte R4's (runs RL13 to RL18, 37 min 37 s).

The grade's attempts, the crossing split measured on the top, the hold
margin taken from the measured gap between repair's estimate and the
sign-off, and the top's trials are in the run record *Closing the 1.1 GHz
grade*.

Figures of release 1.1
~~~~~~~~~~~~~~~~~~~~~~

The figures of the grade are from run R4 (commit 5863d0f), in which the
1.0 GHz layouts came out identical to R1's, so the 1.0 GHz figures of
release 1.0 still held.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Grade, 1.1 GHz
   * - Setup at SS, 5% OCV, 30 ps uncertainty
     - slack >= 0 at 909 ps
     - slice +35.9 ps, top +61.0 ps
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - slice +10.3 ps, top +16.2 ps
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +21.2 ps at SS, hold +10.2 ps at FF
   * - Scan shift at 100 MHz
     - slack >= 0, every chain shifts
     - met in mode ``shift`` at every corner, and all 20 chains shift in
       simulation
   * - Latency, last west beat to first east write
     - <= 13 cycles, constant
     - 11 cycles (the final revision's RTL and bench)
   * - Snapshot interval
     - 96 cycles
     - 96 cycles
   * - Placed cells, four slices and the top
     - about 117,000
     - 112,544
   * - Memories
     - 28
     - 28
   * - SLVT share
     - <= 35%
     - 12.6% in all
   * - Outline
     - 1:1.6, long west and east edges
     - the final revision's outline and pins
   * - Slice utilization at first placement
     - 53%
     - 53.3%
   * - Channels between slices
     - <= 12 um
     - 8.08 to 8.12 um
   * - Layers
     - slices M1-M6, top M1-M7, M8-M9 power
     - as specified
   * - Static IR drop
     - <= 3%
     - slice 0.47%, top 2.23%
   * - Power on the sustained workload
     - memories >= 2.2 mW each at 1.1 GHz
     - 241.5 mW for the die, 52.9 mW a slice
   * - Port registers, clock arrival
     - within 30 ps of the mean
     - sign-off 14.8 ps, flat 14.1 ps
   * - Outlines, pins and views
     - identical
     - the top's LEF identical to the final revision's (run H2), and the
       same Liberty pins

Release 1.0
-----------

Release 1.0 is the design of commit dc176af in both revisions. One
``make signoff`` from a clean checkout of that commit (run R1, 30 min 13 s
on 15 cores) rebuilt every level of both revisions to GDS and gave SIGNOFF
PASS on ``lodos_slice``, ``lodos_tu``, ``lodos_slice_leak`` and
``lodos_tu_leak``. Every project check passed on both revisions, and
``signoff/pending`` was empty.

Later commits add records, documents, checks of the views and two
extensions of the bench (a leakage run in the final revision, and a
rounding case in the extremes run), and change no layout. At commit
2d84694, the release commit, ``make signoff SIGNOFF_FLAGS=--release`` from a
clean clone gave SIGNOFF PASS on all four configurations under the release
bars and passed the project's checks again, on byte-identical layouts (runs
RL9 to RL12, after RL1 to RL8 at earlier commits).

Figures of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The figures are from run R1 (commit dc176af), for the final revision (with
tap leakage), with the base revision's in parentheses.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Final revision, 1.0 GHz (base)
   * - Setup at SS, 5% OCV, 30 ps uncertainty
     - slack >= 0 at 1.0 GHz
     - slice +27.8 ps, top +58.8 ps (base +39.3, +80.0)
   * - Hold at FF, 8 ps uncertainty
     - slack >= 0
     - slice +17.7 ps, top +13.3 ps (base +15.8, +13.3)
   * - Flat timing across the hierarchy
     - slack >= 0
     - setup +27.7 ps at SS, hold +13.3 ps at FF (base +39.0, +13.4)
   * - Scan shift at 100 MHz
     - slack >= 0, every chain shifts
     - met in mode ``shift`` at every corner, and all 20 chains shift in
       simulation
   * - Latency, last west beat to first east write
     - <= 13 cycles, constant
     - 11 cycles in every bench run of both revisions
   * - Snapshot interval
     - 96 cycles
     - 96 cycles
   * - Placed cells, four slices and the top
     - about 117,000
     - 117,179 (base 109,208)
   * - Memories
     - 28
     - 28 (six a slice, four in the top)
   * - SLVT share
     - <= 35%
     - 6.1% in all (base 7.2%)
   * - Outline
     - 1:1.6, long west and east edges
     - 180.468 x 288.900 um (52,137 um2, goal 52,138), slices 148.392 x
       62.100 um (9,215 um2, goal 9,216)
   * - Slice utilization at first placement
     - 53%
     - 53.0%
   * - Channels between slices
     - <= 12 um
     - 8.08 to 8.12 um
   * - Layers
     - slices M1-M6, top M1-M7, M8-M9 power
     - as specified
   * - Static IR drop
     - <= 3%
     - slice 0.46%, top 2.03% (base 0.40%, 2.00%, against limits of 0.6%
       and 2.4%)
   * - Power on the sustained workload
     - memories >= 2 mW each
     - 220.0 mW for the die, 48.2 mW a slice (base 216.9, 47.4)
   * - Port registers, clock arrival
     - within 30 ps of the mean
     - sign-off 23.4 ps (base 7.0), flat over all registers 21.2 ps (base
       16.4)
   * - Outlines, pins and views
     - identical
     - identical LEF, pins, layers and obstructions in both revisions, and
       the same Liberty pins
