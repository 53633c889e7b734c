West link at reset
==================

The requirements say that no port accepts a transfer while the logic behind
it is in reset. The top registers ``rst_n`` twice and holds its internal
reset one cycle longer, so the ingress registers and both queues are
cleared at edges k + 2 to j + 2 (*Lodos-TU specification*, Reset). Up to
release 1.5 the ``w_ready`` register was cleared only by that internal
reset, so it fell after edge k + 2. A beat offered in the cycle that ends
at k + 2 completed its handshake at the edge that cleared the logic behind
the link, and was neither applied nor answered. This happened at every
reset that met an offered beat, in every revision.

Fix
---

The ``w_ready`` register is now cleared also by ``rst_n_sampled``, the
first registered sample of ``rst_n`` in ``tu_reset``. It is low after edge
k + 1, so no beat is accepted at any edge from k + 2 to j + 3, and the one
beat that can be accepted at k + 1 is dropped with the rest of the traffic
in flight. The release edges do not change: ``w_ready`` is high again after
j + 3 and the first beat is accepted at j + 4. The path from
``rst_n_sampled`` to ``w_ready`` is register to register inside the top.

Both reference models close the link at k + 1. The Python model's checks
take a perturbation, ``closing``, that keeps the old rule, and fail on it
(359 passed, 16 failed, ``model/check_model.py --perturb closing``). The
regenerated case ``reset_snapshot.case`` moves its last three resets by one
cycle. The testbench's reset table holds ``w_ready`` low at every edge from
k + 2 to j + 3, and a new test, ``+test=reset_offered``, offers a beat in
every cycle across 20 resets of 1, 2, 3 and 5 cycles at five places (tagged
step packets on an idle block, step packets behind a preset slot with four
responses owed, and a snapshot cut so that a step packet, the last sample
or the last beat is accepted at k + 1). It runs with ``reset_snapshot`` in
one bench run of every configuration.

Run W1 ran ``reset_offered`` in the simulator and in Verilator, on the base
and the count revision, on the RTL of 13e1601 and of 529eb22:

===========  =====================================================================
RTL          Result, base and count revision alike
===========  =====================================================================
13e1601      ``FAULT at edge 120: w_ready 1, expected 0``, then ``reset table:
             w_ready high at edge k + 2`` and ``a packet of type 1 with tag 5
             accepted at edge k + 2, with the link closed``, BENCH FAIL
529eb22      ``20 resets, 16 beats accepted at edge k + 1 and dropped, 8 of them
             step packets left unanswered, 388 step packets answered after the
             resets``, BENCH PASS
===========  =====================================================================

In one round of each reset length ``w_ready`` is already low at k + 1,
because four responses are owed, so that round alone would not catch the
old rule. The other rounds do.

Layout
------

``tu_reset`` and ``tu_ingress`` are in every top, so release 1.6 lays out
the base, final, grade and compact tops again from their netlists, and the
readback and count ECO stages run again on the new final and grade tops.
The slices do not change and come out byte for byte as released. The leak
and readback RTL patches were re-based on the new ``lodos_tu.sv``, since
the patch step refuses an offset.

The first build (D1, 529eb22) stopped at the count ECO's setup estimate
before routing (CE3). The 909 ps top's bits 13 to 15 came out 26.2 ps
short, and the 1.0 GHz top passed at only +1.2 ps. On both the worst path
ran through an ``AO21x1`` spare that drove six loads spread over 156 um of
the east strip, at 32 fF and 404 ps of slew in the estimate:

::

  3   20.6  260.1  122.2  870.2 ^ spare_east32_14_AO21x1/Y (AO21x1_ASAP7_75t_L)
  6   28.2  352.7  184.6 1054.9 ^ spare_east32_13_AO21x1/Y (AO21x1_ASAP7_75t_L)
  ...
                             -26.2   slack (VIOLATED)

The stage measured a patch net by its longest branch and let an x1 spare
drive 160 um. It now measures a patch net by its half perimeter, and the
count gives an x1 spare 130 um, the wire and loads that Liberty's
``INVx1`` and ``AO21x1`` drive within the sign-off's 320 ps of slew at SS
(about 27 fF). With that (CE4, the working tree of 529eb22 with the change
of 881a40f) the estimates are +76.2 ps at 1,000 ps and +72.9 ps at 909 ps,
and both tops route with no violation.

The sign-off of D1 with CE4 (DS1) passed every physical and timing check
on all eight tops. Its bench, gate-level simulation and mutants failed
because that build's testbench still expected the old rule. Its flat
timing (F1, ``make check-flat`` with the scripts of 67f1165) passed on the
base, final, grade and compact tops:

=========  ===============  ===============  ==========================
Top        Setup at SS, ps  Hold at FF, ps   Slice pins, least margin
=========  ===============  ===============  ==========================
base       +39.0            +12.4            -
final      +34.9            +9.1             21.5 ps
grade      +57.3            +6.1             15.7 ps
compact    +34.7            +10.0            16.1 ps
=========  ===============  ===============  ==========================

Record run
----------

R11 (``make signoff THREADS=8 SIGNOFF_FLAGS=--record``, clean clone of
85a5f22) rebuilt every level, with routed DEFs byte for byte D1's and
CE4's, and gave SIGNOFF PASS on all twelve configurations, the bench with
``reset_offered`` among them. Its project checks (C14) passed 17 of 17
steps. The tops against release 1.5's record run R10, slack in ps:

=================  ================  ================  ================  ==============
Top                Setup, R10, R11   Hold, R10, R11    Flat hold, R11    Hold buffers
=================  ================  ================  ================  ==============
base               +80.0, +66.6      +13.3, +11.6      +12.4             1,484, 1,762
final              +41.0, +37.7      +5.6, +9.2        +9.1              766, 937
grade              +84.7, +67.3      +11.7, +12.1      +6.1              906, 875
compact            +84.1, +83.5      +11.9, +9.9       +10.0             727, 571
readback 1.0 GHz   +41.3, +36.9      +5.6, +9.2        +9.1              as the final
readback 909 ps    +83.7, +66.8      +12.6, +12.5      +6.1              as the grade
count 1.0 GHz      +40.1, +36.9      +5.7, +7.3        +7.3              as the final
count 909 ps       +83.7, +66.5      +11.9, +12.5      +6.1              as the grade
=================  ================  ================  ================  ==============

The base top's hold buffers are R1's against R11's, the others R10's
(release 1.3's layouts for the final and grade, 1.4's for the compact)
against R11's. Each top is a new placement and clock tree, so the figures
move by the spread seen between trial builds in release 1.3. The final
top's hold buffers now miss their target of 852 (half of release 1.2's
1,705): 90 of the 431 endpoints behind them are ``u_ingress.beat_body``
registers, fed from ``w_data`` and clocked through the beat gate. This was
listed as open; release 1.7 lays the final top out again with 799 (record
*Final top: hold buffers behind the ingress beat gate*). No other target
moved out of its bound.

Not run
-------

The mend was not made as an ECO on the released layouts: the base top has
no spares, and laying every top out again on one RTL keeps one build
recipe. Scan patterns for the new top netlists were not generated. The
full function sign-off of the readback and count configurations ran only
in R11's checks, not before it.
