Spare cells and the settings readback ECO
=========================================

Release 1.2 adds spare cells to both levels of the final revision and of the
1.1 GHz grade, and builds the settings readback as a metal-only ECO on them
(*Lodos-TU specification*, Settings readback). The layouts with spares are the
new base layers, re-closed on the same outlines and pins. The ECO stage then
rewires spares in each grade's routed top, and the two readback tops are
signed off whole. The base revision was not touched: its layouts came out
byte for byte those of release 1.0.

The runs were made at 8 threads on the layout stages and 5 on each sign-off
configuration. Figures from the record run R5 are marked; the others come
from the runs of this record, on the same layouts where R5 repeated them.

Runs
----

=====  ===============================================  ======================================================
Run    What                                             Outcome
=====  ===============================================  ======================================================
SP1    first spare plan, four layouts re-closed         slices and tops SIGNOFF PASS but for the record check,
                                                        whose figures predate the spares
E1     readback ECO on SP1, both tops                   patch mapped and routed with no fault; electrical
                                                        check failed on slew (110 pins at SS in the 1.0 GHz
                                                        top, 99 in the grade's)
E1b    ECO stage with repeaters on SP1                  stopped: no free inverter within 60 um of a settings
                                                        register for the 41st of 41 inverted bits
SP2    second spare plan of the top, tops re-closed     both tops signed off but for the record check
E2     readback ECO on SP2, repeaters beside drivers    8 pins over the slew limit at SS in the 1.0 GHz top
                                                        (worst 0.498 ns), 1 in the grade's (0.327 ns)
E3     drives calibrated, hardest cells first,          electrical and slack passed in both tops; full
       buffer beside the driver where no repeater fits  sign-off passed but for the record check
E4     a far driver left out of its gate's placement    the K bits' AND-OR gates moved from a channel to
                                                        the east strip; electrical and slack passed
R5     ``make signoff SIGNOFF_FLAGS=--record``          see *Runs*
=====  ===============================================  ======================================================

Spare plan
----------

The stage ``7_spares`` adds the spares after global placement and before
the scan stitch. Its report (``build/<build>/<level>/spares.rpt``) lists
every group with its place and cells. The slice's plan stayed as first made;
the top's is its second (SP2), for the reason below.

=====================  =========================  ========================
Spares                 Top (SP2)                  Slice
=====================  =========================  ========================
groups                 66                         14
spare gates and flops  924, 7.0% of 13,111        518, 2.0% of 26,025
tie cells              90                         42
=====================  =========================  ========================

With its four slices the die holds 924 + 4 x 518 = 2,996 spares and 258 tie
cells.

Spares of the top by function and place (SP2, the same in the final
revision and the grade):

==========  =====  =====  =======
Master      West   East   Channel
==========  =====  =====  =======
AO21x1      24     192    18
INVx1       24     24     18
INVx3       96     24     18
BUFx2       24     24     18
BUFx4       48     24     18
NAND2x1     24     24     18
NOR2x1      24     24     18
OA21x2      24     24     18
XOR2x2      24     24     18
SDFHx1      24     24     18
TIELOx1     24     48     18
==========  =====  =====  =======

Each of the slice's 14 groups holds 5 ``INVx1``, 5 ``INVx3``, 4 ``BUFx2``,
4 ``BUFx4``, 2 ``NAND2x1``, 2 ``NOR2x1``, 5 ``AO21x1``, 4 ``OA21x2``,
5 ``XOR2x2``, one ``SDFHx1`` and three ``TIELOx1``.

First spare plan and why it fell short
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

SP1 gave the top 54 groups: 12 along the west strip and 18 in the channels,
25 um apart at most, and 24 along the east strip, each with one of each
function and a flop, and eight ``AO21x1`` in the east strip (708 spares,
5.4%). The readback patch fitted it by function and routed with no fault
(E1), and ``[frozen]`` with ``base_layers``, both equivalence checks and the
slack check passed. The electrical check failed:

.. code-block:: text

   fail slew/func/SS: 110 pins over; worst spare_east35_1_INVx1/A 0.7616 ns (at most 0.32),
        u_config.step[2]$_SDFFE_PP0P_/SI 0.7216 ns (at most 0.32)

The settings registers stand in the west strip beside slice 1 and hold
their values only on ``QN``, so 41 of the 45 readback bits need an inverter.
The stage had put each inverter by its AND-OR gate in the east strip, and
each settings register (``SDFHx1``) then drove about 190 um of wire. A
register drives about 80 um within the limit at SS. A repeater beside each
register was needed, and only 6 strong drivers (one ``INVx3`` and one
``BUFx4`` a group) stood within 35 um of the settings registers. With the
stage taught to place repeaters, it stopped on SP1 as it must (E1b):

.. code-block:: text

   eco_assign: FAILED: no free spare INV within 60 um of the driver of _00737_ for patch cell eco_42

Per the plan's rule, the second plan is a new base-layer layout and counts
as the second attempt. The west strip holds the state that any patch carries
east, so its groups were made as close as the east strip's (every 12 um)
and each was given four ``INVx3`` and two ``BUFx4``. The plan is not
specific to the readback: it gives any west-strip register a strong driver
within 6 um along the strip. It costs 216 more spares, 7.0% of the top's
cells against the 5% planned, and no routing, with the top's rows about
17% full.

ECO stage
---------

``make readback-layout`` runs the stage on each grade's routed top with
spares. The patch search found the same patch in both tops:

.. code-block:: text

   eco_patch: patch: 46 rectification pins for 49 points (3 rounds of backing off)
   eco_patch: patch: 100 cells (AO21x1_ASAP7_75t_L 45, INVx1_ASAP7_75t_L 44, NAND2x1_ASAP7_75t_L 7, NOR2x1_ASAP7_75t_L 4)

The 49 differing points are the capture registers of ``e_data`` bits 20 to
64 and bit 12 (the status) of the four response-queue entries. The 46
rectified pins are the data pins of the 45 capture registers' reset gates
and one input of the status logic, shared by the four entries.

The first placement of the patch on SP2 (E2) put each inverter as a
repeater beside its settings register, the strongest free one within 60 um.
Eight pins were still over the limit in the 1.0 GHz top: an ``INVx1``
repeater drove 242 um to its AND-OR gate (0.468 ns), and an ``INVx3`` 266 um
(0.39 ns). These two figures set the stage's drive reaches, an x1 inverter
160 um and a stronger one 210 um. With them the grade's top stopped on its
41st inverter, which needed 1.01 times the reach. E3 places the hardest
cells first and, where no inverter can repeat a net, stands the inverter by
its loads with a buffer beside the driver. Both tops then passed. E3 still
counted each gate's far settings register as an end of its wires, so the
AND-OR gates of three K bits, whose settings need no inverter, stood midway
in the channel between slices 0 and 1, up to 112 um from their capture
registers. E4 leaves a far driver out of its gate's placement, since the
driver gets a repeater of its own, and all 45 AND-OR gates stand in the east
strip.

Spares used and free (E4, the layouts of R5):

==========  =======  ==============  ==============
Function    Place    1.0 GHz top     grade's top
                     used / free     used / free
==========  =======  ==============  ==============
AO21        east     45 / 147        45 / 147
AO21        others   0 / 42          0 / 42
INV         west     37 / 83         31 / 89
INV         channel  6 / 30          7 / 29
INV         east     1 / 47          6 / 42
BUF         west     3 / 69          3 / 69
BUF         channel  1 / 35          6 / 30
BUF         east     6 / 42          6 / 42
NAND2       all      7 / 59          7 / 59
NOR2        all      4 / 62          4 / 62
OA21, XOR2  all      0 / 132         0 / 132
==========  =======  ==============  ==============

Buffers: six on the readback select, which has 45 loads, and 4 (1.0 GHz) or
9 (grade) beside the drivers of long nets. No spare flop was used.

Nets and wire (``make eco-wires``):

================================  =======================  =======================
Figure                            1.0 GHz top              grade's top
================================  =======================  =======================
new nets                          110, 10,043 um           115, 9,848 um
reconnected nets                  129, 377 to 3,278 um     128, 360 to 3,455 um
nets rerouted with the same pins  134, 4,824 to 4,853 um   206, 6,734 to 6,738 um
signal wire                       147,859 to 160,831 um    146,192 to 159,139 um
detailed-routing faults           0                        0
layers changed (check-masks)      M2 to M7, V1 to V6       M2 to M7, V1 to V6
================================  =======================  =======================

The router also rerouted neighbours of the changed nets. ``[frozen]`` with
``base_layers`` passed on both tops, with no cell added, removed, resized or
moved.

Before and after
----------------

Setup at SS and hold at FF from the sign-off, in ps. Release 1.1 is R1 (1.0
GHz) and R4 (grade); the other columns are R5.

==========================  ===============  ===============  ===============
Level                       release 1.1      with spares      readback top
==========================  ===============  ===============  ===============
final slice, 1.0 GHz        +27.8 / +17.7    +46.9 / +15.1    (same slice)
final top, 1.0 GHz          +58.8 / +13.3    +56.9 / +15.9    +55.6 / +17.0
grade slice, 909 ps         +35.9 / +10.3    +40.5 / +7.7     (same slice)
grade top, 909 ps           +61.0 / +16.2    +44.0 / +0.3     +44.3 / +0.2
==========================  ===============  ===============  ===============

The grade top's hold fell to +0.3 ps on ``scan_in[3]`` to
``u_slice0/scan_in[3]`` in mode ``shift``. Mode ``func`` excludes the paths
from the slices' scan inputs in the grade, so the flow's hold repair never
sees them. In release 1.1 the same kind of path had +17.9 ps; the spare
flops joined the clock tree, but the cause of the drop was not traced. The
top's hold in mode ``func`` is +6.8 ps.

Power, IR drop and SLVT share (R5):

==========================  ===============  ===============  ===============
Figure                      release 1.1      with spares      readback top
==========================  ===============  ===============  ===============
power, 1.0 GHz top          220.0 mW         220.3 mW         220.3 mW
power, grade's top          241.5 mW         243.2 mW         243.2 mW
IR drop, 1.0 GHz top        2.03%            2.03%            2.03%
IR drop, grade's top        2.23%            2.24%            2.24%
IR drop, final slice        0.46%            0.43%            (same slice)
IR drop, grade slice        0.47%            0.53%            (same slice)
SLVT in all, 1.0 GHz        6.1%             5.9%             5.9%
SLVT in all, grade          12.6%            11.6%            11.6%
==========================  ===============  ===============  ===============

Readback paths
--------------

The AND-OR gate stands on the tap crossing of each readback bit. ``make
check-flat-readback`` and ``check-flat-readback_1100`` time the 45 pins
``u_slice0/tap_data[20]`` to ``[64]`` one by one in the flat timing, and
give the delay from the slice's output buffer to the capture register,
which must fit the top's 600 ps share. Worst of the 45, on R5's layouts and
sign-off parasitics, in mode ``func``:

==========================  =====================  =====================
Figure                      1.0 GHz top            grade's top
==========================  =====================  =====================
setup slack at SS           +554.6 ps, bit 62      +492.9 ps, bit 21
top's part at SS            206.8 ps, bit 64       172.3 ps, bit 57
hold slack at FF            +78.2 ps, bit 40       +67.7 ps, bit 64
==========================  =====================  =====================

On E3's layout, whose K bits' gates stood in the channel, bit 20 had
+464.4 ps and a top's part of 240.0 ps. ``make check-taps-damaged`` shows the
listing failing when the share is cut to 100 ps (42 of the 45 pins over, on
E3's layout).

The settings paths, from a settings register through its repeater and
AND-OR gate to the capture register, had at least +449.0 ps of setup slack
at SS in the 1.0 GHz top (``u_config.freeze[19]`` to ``capture_data[43]``)
and +329.0 ps at 909 ps in the grade's (``u_config.freeze[26]`` to
``capture_data[50]``), on R5's sign-off parasitics
(``make readback-settings-paths``).

Worst paths and census of the readback tops
-------------------------------------------

The worst setup paths at SS and hold paths at FF of R5's sign-off
(``make readback-paths``). In both tops the worst paths are those of the top
they were made from, not the ECO's.

.. table:: lodos_tu_readback, sign-off build/signoff/lodos_tu_readback/timing

   ========  ========  ===========  ===================================================  ===========================================================  ======  ===============  =========================================
   Check     Slack ps  Mode         Start                                                End                                                          Stages  Dominant         Largest terms ps
   ========  ========  ===========  ===================================================  ===========================================================  ======  ===============  =========================================
   setup SS  55.6      func, shift  ``scan_in[14]``                                      ``u_slice3/scan_in[2]``                                      7       port budget      port budget 508, clock skew 225, wire 182
   setup SS  57.5      func, shift  ``scan_in[8]``                                       ``u_slice2/scan_in[0]``                                      6       port budget      port budget 518, clock skew 227, wire 167
   setup SS  67.7      func, shift  ``scan_in[10]``                                      ``u_slice2/scan_in[2]``                                      7       port budget      port budget 510, clock skew 227, wire 165
   hold FF   17.0      func, shift  ``u_sequencer.delay_data[0][6]$_DFF_P_``             ``u_config.gen_entry[2].response_stored[12]$_SDFF_PP1_/SI``  0       clock to output  clock to output 39, clock skew 20
   hold FF   17.5      func, shift  ``spare_east30_0_SDFHx1``                            ``spare_east29_0_SDFHx1/SI``                                 0       clock to output  clock to output 30, clock skew 23
   hold FF   17.8      func, shift  ``u_config.gen_entry[2].values_stored[20]$_DFF_P_``  ``u_config.gen_entry[1].values_stored[20]$_DFF_P_/SI``       0       clock to output  clock to output 40, clock skew 21
   ========  ========  ===========  ===================================================  ===========================================================  ======  ===============  =========================================

.. table:: lodos_tu_1100_readback, sign-off build/signoff/lodos_tu_1100_readback/timing

   ========  ========  ===========  =========================  ==========================================  ======  ===========  ==================================================
   Check     Slack ps  Mode         Start                      End                                         Stages  Dominant     Largest terms ps
   ========  ========  ===========  =========================  ==========================================  ======  ===========  ==================================================
   setup SS  44.3      func         ``u_slice3``               ``scan_out[13]``                            2       port budget  port budget 884, wire 149
   setup SS  54.8      func         ``u_slice3``               ``scan_out[12]``                            2       port budget  port budget 869, wire 154
   setup SS  71.2      func         ``w_data[124]``            ``u_ingress.w_ready$_SDFF_PP0_/D``          13      port budget  port budget 409, logic depth 250, wire 73
   hold FF   0.2       shift        ``scan_in[3]``             ``u_slice0/scan_in[3]``                     1       port budget  port budget 91, wire 10
   hold FF   6.4       shift        ``scan_in[0]``             ``u_slice0/scan_in[0]``                     1       port budget  port budget 84, wire 9
   hold FF   6.8       func, shift  ``spare_east35_0_SDFHx1``  ``u_east_merge.e_data[192]$_SDFF_PP0_/SI``  2       clock skew   clock skew 37, clock to output 27, hold buffers 25
   ========  ========  ===========  =========================  ==========================================  ======  ===========  ==================================================

The census of each readback top (``make readback-census``) counts the spares
apart. Its classes are those of the layout with spares, because the ECO
adds no cell.

.. table:: lodos_tu, build/readback

   ================================ ======== ==========
   Class                               Cells   Area um2
   ================================ ======== ==========
   synthesized logic                   3,283      274.0
   synthesized registers               1,977      720.6
   port buffers                          506       44.3
   repair buffers                      4,976      449.4
   repair logic                            5        0.4
   clock tree                            170       28.8
   hold buffers                        1,705      137.7
   tie cells                             376       16.4
   placed cells                       12,998     1671.6

   spare cells                           924      100.3
   spare tie cells                        90        3.9
   placed cells with spares           14,012     1775.9

   block fakeregfile_128x64                4     1123.6
   block lodos_slice                       4    36860.6
   taps                                5,482      159.9
   fillers                           304,474     8808.2
   decaps                                  0        0.0
   ================================ ======== ==========

The synthesized netlist has 5,277 instances, 8 of them blocks. 7 of its instances are no longer in the layout.
Repair buffers by name: rebuffer 4,027, load_slew 828, max_length 121.

.. table:: lodos_tu, build/readback_1100

   ================================ ======== ==========
   Class                               Cells   Area um2
   ================================ ======== ==========
   synthesized logic                   3,285      266.3
   synthesized registers               1,977      720.6
   port buffers                          499       43.7
   repair buffers                      4,744      426.3
   repair logic                            2        0.2
   clock tree                            169       29.6
   hold buffers                        1,536      126.0
   tie cells                             376       16.4
   placed cells                       12,588     1629.1

   spare cells                           924      100.3
   spare tie cells                        90        3.9
   placed cells with spares           13,602     1733.4

   block fakeregfile_128x64                4     1123.6
   block lodos_slice                       4    36860.6
   taps                                5,482      159.9
   fillers                           305,756     8850.7
   decaps                                  0        0.0
   ================================ ======== ==========

The synthesized netlist has 5,277 instances, 8 of them blocks. 5 of its instances are no longer in the layout.
Repair buffers by name: rebuffer 3,506, load_slew 1,113, max_length 125.

What failed or went unchecked
-----------------------------

* SP1 fell short, as above, and the top's spares are 7.0% of its cells
  against the 5% planned.
* The grade top's hold in mode ``shift`` is +0.3 ps on a slice scan input
  (+0.2 ps in its readback top), which the flow does not repair.
* The stage's reaches (80 um for a register, 160 um and 210 um for x1 and
  stronger inverters and buffers) were read off E2's two worst pins, not
  characterised. The sign-off's slew check is what holds the result.
* The patch search checks its patch with random vectors and ABC's ``cec``
  before the layout stage. The sign-off's equivalence checks then proved
  the routed netlists against the readback RTL's synthesis.
* No spare flop was used, so a patch that uses one, and its place in the
  tree, is untried.
