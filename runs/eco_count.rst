Update count ECO
================

Release 1.5 adds a 16-bit update count to the settings read as a second
metal-only change of each grade's routed readback top (*Lodos-TU
specification*, Update count). It is the first patch that needs state, so
the ECO stage learned to take new registers on spare flops. ``make
count-layout`` runs the stage from ``build/readback`` and
``build/readback_1100`` into ``build/count`` and ``build/count_1100``.

Patch
-----

The count netlist's 16 registers ``u_east_merge.update_count[i]`` are bound
to the spare flops of east groups 40 - i by ``eco/count/flops.txt``. The
stage compares each bound flop with its register as one point, so the walk
finds the flop's D (on its tie cell) and the 16 ``e_data`` register inputs
that the read response now feeds, 32 rectification pins in all. Both
grades take the same 141 cells, mapped from the same logic.

=========  ====  ===  ===  =====  ====  ====  ====  ====  =====
Top        AO21  INV  BUF  NAND2  NOR2  OA21  XOR2  SDFH  Nets
=========  ====  ===  ===  =====  ====  ====  ====  ====  =====
1.0 GHz    74    32   7    1      7     15    12    16    203
1.1 GHz    74    32   9    1      7     15    12    16    206
=========  ====  ===  ===  =====  ====  ====  ====  ====  =====

Of the AO21 gates, 65 serve as two-input ANDs with B left on their group's
tie cell. Every cell stands in the east strip. Spares by function in the
east strip, after the readback and the count (1.0 GHz top; the grade
differs only in buffers and inverters, which its readback used more of):

========  =======  ======  =====
Function  Count    Before  Free
========  =======  ======  =====
AO21      74       45      73
INV       32       3       13
BUF       7        6       35
NAND2     1        5       18
NOR2      7        3       14
OA21      15       0       9
XOR2      12       0       12
SDFH      16       0       8
========  =======  ======  =====

Nothing ran short. The tightest functions are the inverters (13 free of
48) and the OR-AND gates (9 of 24), and the decode found no free AND-OR
gate beside the capture registers, where the readback took all eight of
each group from y = 222 um up, so its cells stand up to 36 um away.

Mapping
-------

Run CE1 (working tree on 1cbd439) mapped the patch for the fewest cells, as
the readback's was, and failed in two ways. It asked for 36 NOR gates where
the east strip had 21 free, because the mapper rates cells by their own
areas. ``flow/spare_liberty.py`` now writes a copy of the spare masters'
Liberty whose areas rank them by how many are free, with an AND made of an
AND-OR gate whose B is tied low. Mapped so, it rippled the carry, 21 stages
to bit 15, and the setup estimate before routing put bit 15 503 ps short at
1,000 ps, which UC-1 of the review had foreseen::

  estimate: spare_east25_0_SDFHx1/D   slack  -502.7 ps, 21 stages from u_east_merge.capture_valid$_SDFF_PP0_/QN
  estimate: 16 endpoints at a period of 1000 ps, worst slack -502.7 ps at spare_east25_0_SDFHx1/D, 12 failing

The mapper now maps the count for a delay of 450 ps between the patch's
inputs and outputs (about 270 ps of logic by its own wire estimate), which
builds the "every lower bit is one" terms as trees. The clear then came
from the top's reset register through 12 stages of its tree and missed by
24 ps, so the reset's leaves are mapped as arriving 280 ps late, each
reader with a port of its own, and the layout stage gives each reader the
copy of the reset along the tree that stands nearest it.

Three faults of the stage itself showed on the way and were fixed:

* The patch read the reset at the root register, 200 um north, since the
  choice among equal nets was by name. Given the layout's DEF, it now
  prefers a net driven within 60 um of the patched pins, then a register's
  own output over a buffer's.
* Net names that the stage adds (``eco_34_A_drive``) were those of the
  readback's drive buffers, so a count buffer was joined to a readback net
  in the grade. Added nets now take names that the layout does not hold.
* A decode cell whose inputs all come from far now stands by its drivers,
  and its output, not each input, takes the repeater.

Setup estimate and sign-off
---------------------------

Run CE2 (85ffcba) made both patches. The estimate from the mapped places,
with the wires estimated from placement, passed at both periods, so both
tops were routed. The sign-off's figures on the extracted layout (runs CS1
and CS2) are well above the estimate, which is pessimistic by up to
154 ps on these strip wires.

=========  ======  ==========================  =========  =========
Top        Period  Path                        Estimate   Sign-off
=========  ======  ==========================  =========  =========
1.0 GHz    1000    into the count's flops      +102.6 ps  +170.5 ps
1.1 GHz    909     into the count's flops      +43.6 ps   +152.5 ps
1.1 GHz    909     read decode to ``e_data``   +2.2 ps    +156.2 ps
=========  ======  ==========================  =========  =========

The detailed router left no fault on either top (237 and 242 nets routed
again). The tops' worst setup at SS moved from the readback's +39.5 ps to
+39.2 ps at 1.0 GHz, on a path that the count does not touch.

Hold
----

The worst hold path into the count's flops at FF, on the sign-off's
parasitics, is a flop's own toggle, +55.0 ps at 1.0 GHz and +43.9 ps at
1.1 GHz, against a target of 5 ps, and the sign-off's hold passed on both
tops. No buffer was spent on hold. The metal-only stage has no step of its
own that repairs hold with spare buffers, and none was written, since no
count path needs one.

Count nets
----------

``make count-nets`` lists the driver, routed length and worst slew at SS
of every net that the ECO touched, on the sign-off's parasitics. The
longest nets and the spare drivers' reach:

====================  =======  =====  ========  ====================================
Net                   Length   Loads  Slew, SS  Driver
====================  =======  =====  ========  ====================================
``eco_net221_b1``     115.5    6      60.0      spare ``BUFx4``
``eco_net121``        109.9    5      216.7     spare ``AO21x1``
``net13538``          80.8     16     303.6     the reset tree's ``INVx1``
``_00010_``           63.4     3      181.0     ``capture_index[2]``, ``SDFHx1``
count bit 10's QN     63.4     4      135.4     spare ``SDFHx1``
====================  =======  =====  ========  ====================================

(1.0 GHz top; ``eco_net221_b1`` is ``eco_net221_branch1``.) An ``AO21x1``
drives about 110 um within 220 ps at SS, a spare ``SDFHx1`` 63 um within
135 ps and a ``BUFx4`` 115 um within 60 ps. In the grade the longest net is
an ``AO21x1`` over 145 um at 270 ps. Every slew is within the sign-off's
limit, which both sign-offs passed.

What failed or went unchecked
-----------------------------

* The reset leaf ``net13538`` of the 1.0 GHz top, an ``INVx1`` of the
  tree, took 16 readers and runs 80.8 um at 303.6 ps of slew, within 16 ps
  of the limit. The stage spreads the readers over the tree's copies by
  distance alone, not by the copies' drive.
* The mapping does not give each bit exactly the plan's "one AND, the
  exclusive-OR and the clear gate": for bits 4 and 15 the clear is folded
  into the exclusive-OR as (q and r or t) and (not q and r or not t), which
  is 0 while r is low but reads X in four-state simulation while t is X.
  The project's reset check therefore judges the count from the reset's
  release, and prints the edge from which it was 0 (3 in the RTL, 4 in the
  netlists).
* The estimate before routing is pessimistic by 68 to 154 ps here, so
  it decides little; only its refusal of CE1's ripple was tested.
* The metal-only stage has no hold repair with spare buffers. None was
  needed here, but a later patch whose path fails hold would stop at the
  sign-off rather than be repaired by the stage.

Release 1.6
-----------

Release 1.6 lays the final and grade tops out again (record *West link at
reset*), so the readback and count stages ran again on the new tops, with
the same patches. The count patch now maps to 144 cells in both grades
(80 AND-OR, 35 inverters, 14 OR-AND, 12 exclusive-OR, 2 NOR2, 1 NAND2 and
16 spare flops), with 10 buffers in the 1.0 GHz top and 8 in the 909 ps top.

The first build of the new tops (CE3, on 529eb22) was refused by the setup
estimate before routing: bits 13 to 15 of the 909 ps top at -26.2 ps, and
the 1.0 GHz top passed at +1.2 ps. An ``AO21x1`` spare drove the "bits
below are one" term of bits 13 to 15 to six loads spread over 156 um of
the strip, at 32 fF and 404 ps of slew in the estimate, because the stage
measured a patch net by its longest branch and let an x1 spare drive
160 um. The stage now measures a patch net by its half perimeter, and the
count gives an x1 spare 130 um (``COUNT_DRIVE_UM``), which Liberty's
``INVx1`` and ``AO21x1`` drive within the sign-off's 320 ps at SS. That net
now takes a ``BUFx4`` beside its loads, which drives its 160.6 um at 97.3 ps.

========================================  ============  ============
Figure                                    1.0 GHz       909 ps
========================================  ============  ============
estimate before routing, CE3 (529eb22)    +1.2 ps       -26.2 ps
estimate before routing, CE4 and R11      +76.2 ps      +72.9 ps
sign-off setup into the count's flops     +226.5 ps     +175.0 ps
sign-off hold into the count's flops      +50.3 ps      +55.4 ps
worst slew on a count net at SS           252.7 ps      227.0 ps
========================================  ============  ============

The sign-off figures are those of ``make count-paths`` and ``make
count-nets`` on R11's layouts (85a5f22). The estimate reads 102 to 150 ps
below the sign-off here. The reset leaf with 16 readers of release 1.5 is
gone: no count net reaches 260 ps of slew. No hold buffer was needed.

Release 1.7
-----------

Release 1.7 lays the final top out again with its ingress beat gate fed
ahead of the registers' mean (record *Final top: hold buffers behind the
ingress beat gate*), so the readback and count stages ran again on it with
the same patches and settings. The 909 ps count top is release 1.6's. The
count's flops and output registers kept their places within 1.7 um, and the
bits' output registers stand within 27.2 um of their flops, as in R11.

========================================  ============  ============
Figure, 1.0 GHz count top                 R11           R12
========================================  ============  ============
estimate before routing                   +76.2 ps      +34.7 ps
sign-off setup into the count's flops     +226.5 ps     +227.5 ps
sign-off hold into the count's flops      +50.3 ps      +46.9 ps
worst slew on a count net at SS           252.7 ps      246.5 ps
========================================  ============  ============

The sign-off figures are those of ``make count-paths`` and ``make
count-nets`` on R12's build (6fbd050). The estimate's worst path now runs
from ``capture_data[11]`` through the read gate of an ``e_data`` bit, nine
stages; why it fell by 41.5 ps was not traced, and it was not compared
with the sign-off path by path. No hold buffer was needed.
