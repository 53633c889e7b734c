IR drop estimate before routing
===============================

The sign-off measures static IR drop only on a routed layout. The compact
derivative needs the drop of its top while the grid can still change, so
the flow has an estimate of its own that runs on any stage from the grid on,
in seconds. You run it with ``make ir-estimate``:

====================  ==================================================  =========================================
Variable              Meaning                                             Default
====================  ==================================================  =========================================
``IR_LEVEL_DIR``      folder of the level's stages                        ``build/lodos_tu``
``IR_STAGE``          stage to analyze, a ``.odb`` and ``.def`` there     ``9_detail_place``
``IR_POWER``          the level's per-instance power from a sign-off run  the final revision's, ``build/signoff``
``IR_SLICE_POWER``    the slice's per-instance power, for a top           the final revision's slice
``IR_BUMPS``          bump file of the top                                the bump script on the stage's own DEF
``IR_BUMP_FLAGS``     options of the bump script                          none
``IR_OUT``            where the report goes                               ``IR_LEVEL_DIR``
====================  ==================================================  =========================================

The report, ``<stage>_ir.rpt``, gives each rail's worst drop in percent of
0.7 V and in mV, the instance and place where it occurs, the number of feed
points and how the power was counted. The voltage at every pin is left
beside it in ``<stage>_ir_VDD.voltage.csv`` and ``<stage>_ir_VSS.voltage.csv``.
``make ir-estimate-fail`` shows that the estimate stops on a bump file
without sources of VSS.

Model
-----

Power is the sign-off's at TT on the sustained workload. Each instance of
the level takes its own row of ``IR_POWER``. A cell that the table lacks,
such as a placement repair buffer that routing later removed, takes the mean
of its master's rows. The table's clock tree, hold buffers and late repairs
have no instance in a placed level, so the standard cells are then scaled
together to the table's total for standard cells (by 1.379 on the placed
top and 1.182 on the placed slice). Each memory must have its own row. Each
slice of the top draws the sum of the slice's table (47.717 mW).

The top is fed at the bump feed points that ``flow/bumps.py`` finds on the
stage's M9 straps, a square as wide as the strap at each point. On release
1.3's placed top these are the 66 and 48 points of the released bump file,
byte for byte. A slice is fed at its 22 M6 pin shapes
on each rail.

The router's analysis draws a slice's current along its supply pins, where
the sign-off's draws it at the middle of each pin. Each slice's power
therefore goes to a twin instance with small pins at those middles. The
layer resistances are the kit's (``setRC.tcl``), with M8 and M9 at the
extraction rules' 8.4e-3 and 8.9e-3 per um that the layout stages also use
(``set_wire_values``). The analysis takes them as 0.336 and 0.356 ohm a
square. The sign-off takes about 0.4 on both (0.01 per um, as
``signoff help closing`` says for ASAP7).

Validation on release 1.3
-------------------------

Run IE1 (commit 907ad8a) estimated the final revision's top and slice of run
R7, placed (``9_detail_place``) and routed (``final``), with R7's power
tables of ``lodos_tu_leak`` and ``lodos_slice_leak``. Each of the four runs
took 2 to 5 s of wall time on 4 threads, in at most 0.8 GB. Sign-off is R7's
routed layout. The difference is the estimate's, relative to sign-off.

======  ====  =============  =============  ======  =============  ======
Level   Rail  Sign-off R7    Placed         Diff.   Routed         Diff.
======  ====  =============  =============  ======  =============  ======
top     VDD   2.009%, 14.06  1.906%, 13.34  -5%     1.906%, 13.34  -5%
top     VSS   1.515%, 10.60  1.658%, 11.61  +10%    1.658%, 11.61  +10%
slice   VDD   0.422%, 2.95   0.330%, 2.31   -22%    0.559%, 3.91   +32%
slice   VSS   0.394%, 2.76   0.171%, 1.20   -57%    0.490%, 3.43   +24%
======  ====  =============  =============  ======  =============  ======

Drops are in percent of 0.7 V and in mV.

From the placed top::

     standard cells  4.834 mW: 13088 own rows, 20 from their master's mean, 0 with no row, scaled by 1.379
     memories        22.110 mW: 4, each its own row
     blocks          190.867 mW: 4, each drawn at the middles of its supply pins
     total           217.811 mW

   VDD    1.906    13.34  u_slice0        (98.1960, 249.7020)   66 bump feed points
   VSS    1.658    11.61  u_slice3        (98.1960, 38.7420)    48 bump feed points

The top's estimate is within 10% of sign-off, and placed and routed agree,
because the slices and memories draw 98% of the top's power and the grid is
complete from stage 4 on. The worst point lies at a slice's pin middles, as
in sign-off (u_slice3 and u_slice1 there). The four slices lie within
1.1 mV of each other in both. You can use it to choose the compact top's
mesh.

Run IE2 repeated the routed levels with copies of the script changed in one
place each:

===============================================  ===========  ===========
Variant                                          VDD          VSS
===============================================  ===========  ===========
as committed                                     13.34 mV     11.61 mV
slices drawn along their pins, no twins          7.78 mV      10.59 mV
M8 and M9 at 0.01 per um (0.40 ohm a square)     14.44 mV     12.59 mV
===============================================  ===========  ===========

Without the twins the slices read only 3.3 mV (VDD) and 5.6 mV (VSS), and
the worst points moved to a snapshot memory and a clock buffer in the west
strip. With the sign-off's mesh resistance the estimate moves 1 mV up on
both rails, VSS to 19% over sign-off, so the kit's values stay.

Gaps in the slice
-----------------

Routed, the slice reads about a quarter to a third over sign-off almost
everywhere, also far from the memories. The router's analysis joins the M1
and M2 rails at about a fifth as many points (21,935 resistors from M1 to
M2 on VDD, against 103,777 in the sign-off's file) and has 89,460
resistors on VDD against 248,486, so the lowest layers read more drop.
These counts come from run IE2, the routed slice again with the current
file written.

Placed, the slice reads less than sign-off. The worst pins of the routed
slice, in the estimate and in sign-off, lie in the row at y = 33.21 um
just above the memories, where the clock tree stage places each memory's
clock buffer (clkbuf_memory_3 at 2.95 mV in sign-off). That row is a weak
stretch of rail. It carries no current at placement, so its cells read
0.58 mV there against 3.54 mV once routed. The estimate on the slice's
clock tree stage (``IR_STAGE=10_cts``) already reads 0.561% and 0.493%. For
the slice, you should therefore take the estimate on ``10_cts`` and expect
it to read about 30% over sign-off.

What was not checked
--------------------

The estimate was validated on release 1.3's final revision only. It was not
run on the base revision, the grade or a compact build, and its figures on
a compact top rest on release 1.3's power tables. Power and drop rest on
the register file's typical-only Liberty, as in sign-off, so they are
estimates. The slice gap is explained by counts of resistors only. The
rails' resistance was not compared point by point.
