Final top: hold buffers behind the ingress beat gate
====================================================

The targets hold every level of the final revision to at most half of
release 1.2's hold buffers, which for the final top is at most 852
(release 1.2: 1,705). Release 1.6 laid every top out again, and its final
top came out with 937 (run R11), where release 1.5's had 766. This record
gives the cause, the change to the clock tree stage and its runs. The
grade top's own miss (875 against 768) is not taken up here, and the grade
and compact tops keep release 1.6's layouts.

Cause
-----

Each hold buffer counted to the register that its string ends at, on the
final top's global route stage (where every hold buffer of these tops is
placed; the routed ECO adds none):

=====================================  ============  ============
Endpoint registers                     R11           D2
=====================================  ============  ============
``u_ingress.beat_body`` (90)           551           342
``u_ingress.beat_header`` (16)         13            0
``u_east_merge.capture_data``          11            55
``u_config`` values and responses      19            70
all others                             343           332
top                                    937           799
=====================================  ============  ============

The 106 beat registers stand behind the ingress beat gate and take every
``w_data`` bit straight from its input buffer. The west inputs' minimum
input delay is 0 ps from the registers' mean clock arrival, so each bit
needs the beat registers' lateness past that mean, the 8 ps of
uncertainty, the early and late derates on both clock paths and the 20 ps
hold margin of the repair at global route, less its short wire. On R11's
routed layout the tree clocked the group 11.5 ps after the registers' mean
at FF and 15.2 ps after it at SS (a query of the layout's final database
and extraction that is not in the repository), and each bit took five to
eight buffers.

The tree stage fed the gate from ``clknet_leaf_3_clk``, the leaf beside
it, because its rule for a gate of port registers only brings their mean
closest to the registers' mean, and it found no point nearer than +14.0 ps
by its SS estimate. Nothing in it weighed that every path into this group
is short and starts at a port with a minimum of 0 ps, while the paths out
of the group, to the configuration registers, the east capture registers
and the snapshot memories, have tens of ps of hold slack.

Change
------

``flow/10_cts.tcl`` can now feed a gate of port registers for a lead
(``clock_port_gate_max_lead_ps``, set to 40 ps for the final top only; the
grade and the compact set 0 and keep the old rule, and their layouts come
out byte for byte as in release 1.6). With the constraints read, the stage
lists the hold slack at FF of every endpoint in the group that a path from
outside it reaches, and of every endpoint outside it that a path from the
group reaches, each less its extra margin, and takes
the lead from 0 ps up that leaves repair the fewest hold buffers to the
hold margin, each buffer counted as 11.5 ps (``clock_port_gate_buffer_ps``,
the FF delay of the hold buffer in a string, 11.3 to 11.9 ps in R11). The
lead stays within the setup slack into the group less the setup margin.
The gate's clock pin is then joined to each net of the registers' own tree
in turn, the slices' tree left out, and stays on the one that brings the
group's mean at FF closest to its place less the lead. On the final top
(``build/leak/lodos_tu/10_cts.log``):

.. code-block:: text

   clock: 120 paths in and 556 out of the gated registers, setup slack in 239.7 ps; 500 hold buffers
     estimated where they are, 329 with a lead of 29 ps at the fast corner
   clock: gate u_ingress.u_beat_gate.u_cell of 106 port registers fed by clknet_1_0__f_clk, their mean at
     the fast corner from +10.3 to -8.7 ps of the registers' mean, aimed at -18.7 ps

The east output gate's 394 registers stay where they are (lead 0 ps).
The nets of the tree offer the gate only a few steps, and the one beside the
aim is a level above the leaf it had.

``flow/14_eco.tcl``, the routed ECO stage of every level, now also
repairs setup to the flow's margin when a path fails on the routed
parasitics, and leaves a design that meets setup there as it was. Trial
BG1 needed it (below). Every level of D2 and R12 met setup at this stage,
so none changed.

Runs
----

BG1 is the clock tree stage and the stages after it, run by hand at 4
threads on a copy of R11's placed final top, with the scripts of 985a6c6.
Global route left 799 hold buffers. The routed top failed setup at SS by
6.3 ps on the layout's own extraction, from ``u_slice3`` ``scan_out[0]`` to
the port ``scan_out[12]``: its two slew buffers came out ``BUFx2`` on the
L threshold, where R11 had ``BUFx3`` on SL, and the path ran about 21 ps
past its estimate at global route, beyond the 10 ps setup margin. The ECO's
setup repair took the worst setup to +10.4 ps, with the same 799 hold
buffers.

D2 is ``make layout leak-layout grade-layout readback-layout
compact-layout count-layout THREADS=8`` on 985a6c6 in a warm build, 16 min
9 s. The slices and the base, grade and compact tops, with the grade's
readback and count tops, came out byte for byte as released (the checks of
releases 1.0, 1.3, 1.4 and 1.6 on every file they compare). At 8 threads the
final top's routing differs from BG1's at 4, and its ECO found setup met
(+28.9 ps on its own extraction), so it repaired none. The readback and
count ECO stages ran on the new final top unchanged; the count's estimate
before routing gave +34.7 ps at its worst endpoint. The final top's census:

================================  ==========  ==========
Class                             R11         D2
================================  ==========  ==========
hold buffers                      937         799
repair buffers                    566         593
placed cells with spares          8,870       8,755
cell area with spares, um2        1,307.5     1,297.3
================================  ==========  ==========

On D2's routed extraction the beat group lies 9.3 ps before the
registers' mean at FF and 21.6 ps before it at SS, against 11.5 and 15.2 ps
after it in R11 (a query of each layout's final database and extraction
that is not in the repository). DS2 is ``signoff run ... --only
slack,electrical`` on D2's final, readback and count tops, each with its
own ``--out``: setup and hold +45.5 and +8.8 ps, +45.0 and +8.8 ps, +43.5
and +8.2 ps, and every electrical item passed.

Of the 138 hold buffers that the lead saved, 222 came off the beat
registers' inputs, 95 went onto the paths out of the group, and the rest of
the top took 11 fewer. The stage had estimated 500 buffers on the group's
paths where it was and 329 at its lead of 29 ps, on the placement's
parasitics; the tree gave 19 ps of that lead by the same estimate (21 ps at
FF once routed), and the repair at global route works on that stage's own
parasitics.

R12 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
clone of 6fbd050. Its routed DEFs are byte for byte D2's, every
configuration passed, and so did the project's checks (C16). The final top
against R11:

==========================================  ============  ============
Figure                                      R11           R12
==========================================  ============  ============
sign-off setup at SS, hold at FF            +37.7, +9.2   +45.5, +8.8
flat timing, setup and hold                 +34.9, +9.1   +30.7, +8.8
slice pins over their minimums              +21.5         +23.4
hold buffers                                937           799
repair buffers                              566           593
global routing overflow, tracks             35            12
die power                                   217.9 mW      217.9 mW
IR drop of the top                          2.01%         2.01%
==========================================  ============  ============

In R12's check-clocks the port register furthest from the mean of every
register of the die at SS is ``u_ingress.beat_body[52]``, at -21.6 ps,
against the check's window of 30 ps either side.

The sign-off's own port skew check gave 27.1 ps at SS against its 50 ps. The
readback and count tops made on the new top passed at +45.0 and +8.8 ps
and +43.5 and +8.2 ps.

Release 1.7's release run (RL77 to RL88, from a clean clone of e05c3ec)
gave SIGNOFF PASS on all twelve configurations under the release bars, with
R12's figures and routed DEFs, and its checks (C17) passed 19 of 19 steps.

What was not done
-----------------

* Only one attempt was made, and it met the target. The lead came out
  21 ps at FF on the routed layout, against 29 ps aimed; a finer step
  between the tree's levels was not tried.
* The grade top keeps its gate at the registers' mean and its 875 hold
  buffers (target 768), as listed since release 1.3.
* The beat registers are now the port registers furthest from the die's
  mean at SS (-21.6 ps against check-clocks' 30 ps window).
* 95 hold buffers moved onto the paths out of the group, which the stage's
  estimate at placement did not foresee.
* The same scripts route the final top differently at 4 threads than at 8,
  and BG1 failed setup before the ECO stage's new repair; the layouts repeat
  only at the fixed thread count of ``make signoff THREADS=8``.
* The count's setup estimate before routing fell from +76.2 to +34.7 ps on
  the new top (record *Update count ECO*); the cause was not traced.
* The routed offsets of the beat group in R11 and D2 come from a query that
  is not in the repository; check-clocks gives R12's.
