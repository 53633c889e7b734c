Lodos-TU integration notes
==========================

Lodos-TU is a hard block of 180.468 um by 288.9 um. It takes snapshots from
the equalizer on its west edge and writes taps to the equalizer's FIR on its
east edge. The DSP holds two instances, one for each receive port, and each
has its own clock branch, reset, scan chains and bumps. You place the base
revision for first samples and later swap in the final revision, which adds
tap leakage, on the same outline and pins. For a chip with a smaller slot,
a compact derivative of the final revision measures 169.776 um by 271.89 um
(see Compact derivative (release 1.4)). What the ports carry is in the
interface notes (*Lodos-TU interface*) and the specification
(*Lodos-TU specification*).

Unless a section names another run, every figure here comes from the release
run R1 (*Runs*), one ``make signoff`` from a clean checkout of commit
dc176af that rebuilt both revisions and signed them off, and from the views
that ``make handoff`` wrote from R1's layouts (run H1). In R1 the base build
is in ``build/lodos_tu`` and ``build/lodos_slice``, the final build in
``build/leak/lodos_tu`` and ``build/leak/lodos_slice``, and the results of
each sign-off configuration in ``build/signoff/<configuration>/``.

Hand-off views
--------------

``make handoff`` writes both revisions, the base to ``build/handoff/base``
and the final revision to ``build/handoff/leak``. Each holds a folder for
``lodos_tu`` and one for ``lodos_slice``, because the top's netlist
instantiates the slice as a module of its own.

==============================  ====================================================
File                            Contents
==============================  ====================================================
``lodos_tu.gds``                layout, slices included
``lodos_tu.lef``                abstract with pins and obstructions
``lodos_tu_<corner>.lib``       timing views for ``slow`` (SS, 0.63 V, 100 C),
                                ``typical`` (TT) and ``fast`` (FF), written without
                                the SDC's drivers
``lodos_tu.v``                  routed netlist
``lodos_tu.spef``               its parasitics
``lodos_tu_<mode>.sdc``         the block's constraints for ``func`` and ``shift``,
                                with the port budgets as fixed numbers
==============================  ====================================================

For a gate-level simulation you also need the slice's netlist and the
behavioural models in ``views/`` (the register file and the clock-gate
cell).

Placement, outline and pins
---------------------------

Place each instance in orientation N, with the west edge facing the
equalizer and the east edge facing the FIR. Don't flip or turn it, because
the bump feed points below hold only in this orientation. The table comes
from the LEF of both revisions, which are identical.

==================  ==============================================================
Item                Value
==================  ==============================================================
outline             180.468 um by 288.900 um (52,137 um2), long edges west and east
slices inside       four of 148.392 um by 62.1 um, ``u_slice0`` north to
                    ``u_slice3`` south
signal pins         567, of which 131 are west, 394 east and 42 north
pin shape           0.084 um by 0.024 um on M4 (west, east), 0.024 um by 0.084 um
                    on M5 (north)
supply pins         VDD on 29 and VSS on 30 M9 straps, 2.0 um wide, from
                    y = 1.071 um to 287.829 um
==================  ==============================================================

Places are given from the block's origin at its south-west corner, from the
pin file and LEF of both revisions.

=========================================  ======  =====  ===================================
Ports                                      Edge    Layer  Place, um
=========================================  ======  =====  ===================================
``w_valid``                                west    M4     y = 2.172
``w_ready``                                west    M4     y = 4.380
``w_data[127:65]``                         west    M4     y = 6.588 to 143.436
``clk``                                    west    M4     y = 144.444
``w_data[64:0]``                           west    M4     y = 145.452 to 286.716
``e_data[383:0]``                          east    M4     y = 12.396 to 273.324, each slice's
                                                          96 bits level with its own outputs
``e_index``, ``e_kind``, ``e_valid``       east    M4     y = 281.292 to 286.716
``scan_in[15:0]``                          north   M5     x = 2.172 to 19.548
``scan_en``, ``rst_n``                     north   M5     x = 20.700 and 21.852
``scan_out[19:16]``, ``scan_in[19:16]``    north   M5     x = 160.476 to 165.900
``scan_out[15:0]``                         north   M5     x = 166.668 to 178.284
=========================================  ======  =====  ===================================

The pin places are written by ``flow/pins.py`` into ``build/lodos_tu/pins.tcl``.
The base and final revisions have the same pin file, and ``make leak-layout``
checks that the final revision's outline, pins, macros and grid equal the
base's.

Layers
~~~~~~

The LEF of both revisions obstructs M1 to M9 over the whole outline. Your
router may place nothing of its own over the block below V9. You reach the
west and east pins on M4 and the north pins on M5 from outside the
outline. The layers' use comes from the routed DEF of both revisions.

=======  ====================================================  ============================
Layer    Use in the block                                      Over the block
=======  ====================================================  ============================
M1-M3    signals, M1 and M2 rails                              nothing
M4       signals, west and east pins                           nothing
M5       signals, north pins, power straps                     nothing
M6       signals, power straps, the slices' supply pins        nothing
M7       the top's signals, power straps                       nothing
M8       power mesh, horizontal                                nothing
M9       power mesh, vertical, the block's VDD and VSS pins    bump landings
V9, Pad  not used                                              bump connections onto M9
=======  ====================================================  ============================

The slices route signals on M1 to M6, and the top on M1 to M7.

Power
-----

The top's mesh has M8 and M9 straps 2.0 um wide on a 6.0 um pitch for each
rail, with VDD and VSS 3 um apart. You must feed it with the chip's bumps
straight onto its M9 straps, with no chip metal in between, because the IR
drop was analysed with ideal sources at those points. The bump pattern below
is in the block's coordinates. It is held in ``signoff/lodos_tu_bumps.toml``,
which ``flow/bumps.py`` writes from the top's final DEF, and it matches the
final DEF of both revisions.

=====================  ======================  ======================
Item                   VDD                     VSS
=====================  ======================  ======================
bump pitch             50 um                   50 um
pad width              16 um                   16 um
first bump centre      (12.5, 12.5)            (37.5, 37.5)
bumps on one block     24 (4 by 6)             18 (3 by 6)
M9 strap centres       29, x = 6.08 + 6k       30, x = 3.08 + 6k
feed points            66                      48
=====================  ======================  ======================

Your bump grid must therefore put a VDD bump 12.5 um in from the block's
south-west corner in both directions, and the two instances' origins must
lie a multiple of 50 um apart on that grid. The north row of VSS pads
(y = 287.5 um) reaches 6.6 um past the north edge.

Power is the sign-off's figure on the testbench's sustained workload at
1.0 GHz and the typical corner, for the whole instance with its four slices
and 28 memories. Each rail's current is the total that the IR analysis feeds
in at the feed points. It was added up from the analysis' current file, over
the grid resistors that join a feed point's node on M9 to the rest of the
mesh (1,351 on VDD and 1,011 on VSS), and on both rails it equals the power
over the 0.7 V supply.

=====================  ==========  ==========  =====================================
Figure                 Base        Final       Source
=====================  ==========  ==========  =====================================
power of one instance  216.9 mW    220.0 mW    R1, configurations ``lodos_tu`` and
                                               ``lodos_tu_leak``, ``power_mw``
VDD current            309.8 mA    314.3 mA    the same configurations,
                                               ``ir/VDD.current.csv``
VSS current            309.8 mA    314.3 mA    the same configurations,
                                               ``ir/VSS.current.csv``
=====================  ==========  ==========  =====================================

The static IR drop limit of 3% per rail is shared between the block's two
levels, because their drops add. The shares give the whole 3% to the block,
0.6% inside each slice and 2.4% in the top from the feed points to the
slices' pins and the top's own cells. The shares leave nothing to the chip.
Any drop that the chip adds ahead of the feed points, in bumps,
redistribution or package, must fit in the margin that the measured
figures leave under 3%. Plan for the final revision's 0.51% (3.6 mV), the
smaller of the two.

===================  =======  ================  ================  ==================================
Level                Share    Base              Final             Source
===================  =======  ================  ================  ==================================
slice                0.6%     0.40%             0.46%             R1, configurations ``lodos_slice``
                                                                  and ``lodos_slice_leak``,
                                                                  ``ir_drop_pct``
top                  2.4%     2.00%             2.03%             R1, configurations ``lodos_tu``
                                                                  and ``lodos_tu_leak``,
                                                                  ``ir_drop_pct``
block, worst rail    3.0%     2.39% (16.8 mV)   2.49% (17.4 mV)   slice and top added
left to the chip     0        0.61% (4.2 mV)    0.51% (3.6 mV)    3% less the block's drop
===================  =======  ================  ================  ==================================

VDD is the worse rail at both levels in both revisions, so the block's
figure adds the two levels' VDD drops before rounding. The VSS drops are
lower, 0.37% in the slice and 1.51% in the top in the base revision, and
0.39% and 1.53% in the final one.

Clock
-----

``clk`` enters on the west edge on M4 at y = 144.444 um, between
``u_slice1`` and ``u_slice2``. Behind the pin the top's tree clocks its own
registers and memories, and a branch of its own clocks the four slice pins.
The timing views give the insertion delay from the pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``.

The table gives the insertion delay of both revisions' views in ps, for
a rising edge with a 20 ps transition at the pin. The Liberty tables give it
for other transitions.

=========  ==========  ==========  ==========  ==========
Corner     Base min    Base max    Final min   Final max
=========  ==========  ==========  ==========  ==========
slow       282.7       329.2       292.3       347.1
typical    210.0       248.7       217.7       257.6
fast       167.0       202.9       174.0       206.1
=========  ==========  ==========  ==========  ==========

The port budgets count from the mean clock arrival at the top's own
registers, which the constraints fix as the clock pin of one register. The
hand-off SDC names it by ``-reference_pin`` on every port delay of both
modes (``u_config.gen_entry[2].values_stored[12]`` in the base revision and
``u_config.gen_entry[1].response_stored[0]`` in the final one). Its arrival
below was timed on each revision's layout and hand-off parasitics with the
block's constraints, without their drivers and with a 20 ps transition at
the pin. Early and late include the 5% derates.

=========  ==========  ==========  ===========  ===========
Corner     Base early  Base late   Final early  Final late
=========  ==========  ==========  ===========  ===========
slow       272.7       313.4       290.5        335.2
typical    203.3       232.9       217.3        250.2
fast       162.3       185.2       174.6        200.9
=========  ==========  ==========  ===========  ===========

Your tree must clock the equalizer's west-link registers and the FIR's tap
registers together with the reference register. The edge must reach the
Lodos-TU ``clk`` pin earlier than those registers by the reference arrival
above. If your clock tree tool balances a macro by the insertion delay of
its views, give the Lodos-TU pin the reference arrival instead. The
midpoint of the views' range lies 11 to 13 ps after the reference in the
base revision and 2 to 7 ps after it in the final one. Balance at the slow
corner and check the fast one.

Any skew between your registers and the reference comes out of the
budgets. An equalizer register clocked late or a FIR register clocked early
shortens the 400 ps or 450 ps by that skew. An equalizer register clocked
early or a FIR register clocked late must be covered by the minimum delay
of your path (the FIR's own hold included), because every minimum budget
is 0.

Port timing
-----------

The budgets below are those of the block's constraints
(``constraints/lodos_tu_ports.sdc``), the same in both revisions and in
mode ``func`` (1,000 ps) and mode ``shift`` (10,000 ps). An input budget is
the latest arrival at the pin after the reference edge. An output budget is
what the block leaves to the chip's path and the receiving register. The
block drives the pin by the period less the budget. Time your paths with the
timing views, which hold the block's side of every port.

=================  ===============================  ======  ========  ========  ====================  ======
Group              Ports                            Edge    Max, ps   Min, ps   Driver (SDC)          Load
=================  ===============================  ======  ========  ========  ====================  ======
west inputs        ``w_valid``, ``w_data``          west    400       0         BUFx4_ASAP7_75t_L
west output        ``w_ready``                      west    400       0                               4 fF
east outputs       ``e_valid``, ``e_kind``,         east    450       0                               6 fF
                   ``e_index``, ``e_data``
north inputs       ``rst_n``, ``scan_en``,          north   500       0         BUFx4_ASAP7_75t_L
                   ``scan_in``
north outputs      ``scan_out``                     north   500       0                               4 fF
clock              ``clk``                          west                        BUFx4_ASAP7_75t_L
=================  ===============================  ======  ========  ========  ====================  ======

The block closes its side with 30 ps setup and 8 ps hold uncertainty.
Your drivers see these pin capacitances, from the slow views of both
revisions. The typical and fast views give up to 0.3 fF more.

==============  ==============  ==============
Ports           Base, fF        Final, fF
==============  ==============  ==============
``clk``         12.1            8.8
``w_valid``     5.5             5.0
``w_data``      up to 9.7       up to 10.4
``rst_n``       1.3             1.2
``scan_en``     1.3             1.4
``scan_in``     1.3 to 7.6      1.3 to 7.5
==============  ==============  ==============

Reset
-----

``rst_n`` is a synchronous reset, active low, sampled at every rising edge
of ``clk``. Drive it from a register on the instance's own clock branch,
because it is timed as a synchronous north input with its 500 ps budget.
One edge low is enough, and ``clk`` must run while ``rst_n`` is low. Each
instance has its own ``rst_n``, and a reset of one leaves the other
running.

From the first edge after ``rst_n`` is first sampled low, ``w_ready`` is
low, so no beat is accepted at an edge at which the reset clears the logic
behind the link. From the second edge ``e_valid`` is low too, and every east
output is zero while ``e_valid`` is low. A beat accepted at the first edge
after ``rst_n`` is sampled low is dropped without a response. After release
the block accepts beats again from the fourth edge. It
runs a preset with the default values and sends its 96 writes with
``e_kind`` = 2, the first sampled by the FIR at the thirteenth edge after
release. The FIR therefore receives a full tap load after every reset.
The edges are given in the specification (*Lodos-TU specification*,
Reset). From power-up to the first reset the outputs are undefined.

Scan
----

Scan is full mux-D scan with 20 chains in each instance, four in each slice
and four in the top. The two instances need 40. Shift runs at 100 MHz
with ``scan_en`` high and ``rst_n`` high, as in the project's shift
simulation. The scan flop has only an inverted output, so a chain of odd
length inverts its data. Chain lengths are from R1's chain lists
(``scan_chains.txt``), and R1's scan check shifted through all 20 chains of
each revision.

==========================================  ============  ============  ======================
Chain (s = 0 to 3 is the slice)             Base          Final         Pins
==========================================  ============  ============  ======================
``scan_in[4s]`` to ``scan_out[4s]``         1,081,        1,128         north, inputs over
                                            inverts                     the west strip,
                                                                        outputs over the east
``scan_in[4s+1]`` to ``scan_out[4s+1]``     1,082         1,128         as above
``scan_in[4s+2]`` to ``scan_out[4s+2]``     1,082         1,128         as above
``scan_in[4s+3]`` to ``scan_out[4s+3]``     1,082         1,128         as above
``scan_in[16]`` to ``scan_out[16]``         491, inverts  494           north, over the east
                                                                        strip
``scan_in[17]`` to ``scan_out[17]``         492           494           as above
``scan_in[18]`` to ``scan_out[18]``         492           494           as above
``scan_in[19]`` to ``scan_out[19]``         492           495, inverts  as above
==========================================  ============  ============  ======================

The chains of a slice pass through the top with buffers only. A load takes
1,082 shift cycles in the base revision and 1,128 in the final one, that is
10.8 us and 11.3 us at 100 MHz. The top's chains start and end on registers
next to the north edge.

The 1.1 GHz grade's constraints for mode ``func`` exclude the paths from
``scan_in`` through a slice's ``scan_in`` pins. Mode ``shift`` still times
them. The exception is safe only while every flop that such a pin reaches
takes its D input in mode ``func``, and ``make check-scan-inputs`` proves
this on the routed netlists of each revision. It links the top with its
four slices' netlists, reads the mode's constraints with ``scan_en`` held
at 0, and walks forward from each slice's ``scan_in`` pin over every cell
arc, including arcs that a constant blocks. Every endpoint that it reaches
must be the SI pin of a scan flop (``SDFH``) whose SE pin is at 0 and is
driven from the ``scan_en`` port. With SE at 0 the flop's next state depends
on D alone. Any other endpoint fails the check, whether it is a D pin, a
clock gate, a memory pin, an output, or an SI pin whose SE is not at 0. The
check also fails when it finds no slice ``scan_in`` pin.

You can't read this from a timing report, because ASAP7's scan flop keeps
its SI setup and hold arcs while SE is low, so the timer still lists paths
into SI in mode ``func``. ``make check-scan-inputs-damaged`` shows the check
failing on the grade's constraints without the case analysis on
``scan_en``, and on a copy of the slice netlist in which ``scan_in[0]`` also
drives a flop's D pin.

Revisions
---------

The final revision adds tap leakage (*Lodos-TU specification*, Arithmetic
and West link). It answers a packet of type 4 with status 0 for a leakage
shift of 0 or 10 to 17, and with status 2 for any other value. The base
revision answers type 4 with status 1 and keeps no setting. One control
program on the equalizer can therefore serve both.

What stays the same:

* outline, pins, LEF and pin file, the slices' and memories' places and the
  power grid
* the bump feed points
* the port budgets, drivers and loads
* the latency of 11 cycles from a snapshot's last west beat to its first
  east write, followed by 96 writes on consecutive cycles

R1 measured that latency in the testbench of both revisions. The sign-off
configurations ``lodos_tu`` and ``lodos_tu_leak`` give
``bench_max_latency_cycles`` as 11 with ``latency_spread_cycles`` at 0, and
the project's latency check found 11 cycles in each of the 12 bench runs of
each revision.

What differs in R1:

======================================  ======================  ======================
Figure                                  Base                    Final
======================================  ======================  ======================
standard cells in a slice               24,217                  26,019
standard cells in the top's own logic   12,340                  13,103
clock insertion and reference           see Clock               see Clock
``clk`` and input pin capacitance       see Port timing         see Port timing
scan chain lengths                      see Scan                see Scan
power and IR drop                       see Power               see Power
======================================  ======================  ======================

Cells are the flow's final count without taps, fillers and macros.

To swap the revisions, replace every file of ``lodos_tu`` and
``lodos_slice`` in your library by the other revision's from
``build/handoff``. The floorplan, bumps and routes to the pins stay as they
are. Then rebalance each ``clk`` branch to the new reference arrival, time
the chip again with the new Liberty and parasitics, repeat your IR analysis
with the new currents, regenerate the scan patterns and repeat DRC and LVS
on the merged GDS. Module and cell names are the same in both revisions, so
both instances must be of one revision.

Speed grade 1.1 GHz
-------------------

The final revision is also delivered as a 1.1 GHz grade (*Lodos-TU
specification*, Speed grade 1.1 GHz). It has the final revision's RTL,
function, latency, outline, pins, bumps and power grid, and closes mode
``func`` at 909 ps. ``make handoff`` writes its views to
``build/handoff/grade_1100``, and ``make check-views`` holds them to the
final revision's: in run H2 (*Runs*) the top's LEF had the same size, the same 569 pins on
M4, M5 and M9 and the same obstructions, and every Liberty view the same
573 pins.

Choose the grade where the DSP's clock runs faster than 1.0 GHz, up to
1.1 GHz. At 1.0 GHz either part serves. The grade then has more setup
margin, but it draws more power and leaves the chip less of the IR budget,
so the 1.0 GHz final revision remains the part for a 1.0 GHz DSP. The port
budgets are the same in ps for both, so the equalizer's and the FIR's own
paths do not change. Figures of the grade come from run R4 (*Runs*) at
909 ps, those of the 1.0 GHz final revision from R1.

=====================================  ================  ================
Figure                                 Final, 1.0 GHz    Grade, 1.1 GHz
=====================================  ================  ================
period of mode ``func``                1,000 ps          909 ps
setup at SS, slice and top             +27.8, +58.8 ps   +35.9, +61.0 ps
hold at FF, slice and top              +17.7, +13.3 ps   +10.3, +16.2 ps
power of one instance                  220.0 mW          241.5 mW
VDD and VSS current                    314.3 mA          345.0 mA
IR drop, slice and top                 0.46%, 2.03%      0.47%, 2.23%
IR drop left to the chip               0.51% (3.6 mV)    0.30% (2.1 mV)
standard cells in a slice, in the top  26,019, 13,103    24,968, 12,672
SLVT share in all                      6.1%              12.6%
=====================================  ================  ================

The rail current of the grade is its power over the 0.7 V supply. In R1 the
feed points' currents added up to the same figure on both rails.

The grade's views give the clock insertion delay in ps, at the smallest
input transition of their tables, as run H2 read them:

=========  ==========  ==========
Corner     Grade min   Grade max
=========  ==========  ==========
slow       289.2       336.5
typical    214.5       247.8
fast       170.9       197.2
=========  ==========  ==========

The grade's hand-off SDC names ``u_ingress.beat_body[11]`` as the reference
register of the port budgets (``-reference_pin``). It stands for the mean
clock arrival of the top's registers, which the sign-off gives as 338.0 ps
at SS (``clock_latency_ns`` of ``lodos_tu_1100`` in R4). Its early and late
arrival at each corner was not timed for the grade.

To change from the final revision to the grade, replace every file of
``lodos_tu`` and ``lodos_slice`` by the grade's from ``build/handoff``, as
for a change of revision. Then rebalance each ``clk`` branch to the grade's
reference arrival, time the chip at 909 ps with the grade's Liberty and
parasitics, repeat your IR analysis with the grade's currents against the
smaller margin above, regenerate the scan patterns and repeat DRC and LVS
on the merged GDS.

Spare cells and the settings readback (release 1.2)
----------------------------------------------------

From release 1.2 the final revision and the grade carry spare cells in both
levels (*Lodos-TU specification*, Settings readback). They are part of the
base layers, so a later functional change can be made in the metal layers
alone. The base revision stays as released in 1.0, without spares. The
spares leave the outline, pins, LEF, bumps, port budgets and latency as they
were, and they change the cell counts, the scan chains and, slightly, the
power. Figures in this section come from run R5 (*Runs*).

The readback revision answers a packet of type 5 with its settings (*Lodos-TU
interface*, Settings). Its response is a normal response with status 0 and
type 5, and it carries K in ``e_data`` bits 23 to 20, the freeze mask in bits
59 to 24 (bit 24 + 6o + i for filter (o, i)) and S in bits 64 to 60. It
shows every setting packet accepted at the west pins up to edge E - 3, where
``e_valid`` carries the response after edge E. The final revision and the
grade answer type 5 with status 1.

The readback is delivered as two tops, ``lodos_tu_readback`` at 1.0 GHz and
``lodos_tu_1100_readback`` at 1.1 GHz. Each is made from the routed top of
its grade with spares by rewiring spare cells, and uses the slices of that
grade unchanged. ``make handoff`` writes their views to
``build/handoff/readback`` and ``build/handoff/readback_1100``, and
``make check-views`` holds each to the top it was made from. In run H3 both
had the same LEF size, the same 569 pins on M4, M5 and M9 and the same
obstructions as their start, and every Liberty view the same 573 pins.

For the chip, the change from the final revision (or the grade) to its
readback top touches the metal masks only. ``make check-masks`` compares
the GDS layer by layer: the readback tops differ from their start on M2 to
M7 and on V1 to V6, and on no other layer. The cells, their places and the
fill are the same, which the sign-off's ``[frozen]`` check with
``base_layers`` confirmed in R5. To move a chip to the readback top, replace
``lodos_tu``'s GDS, netlist, SPEF, Liberty views and constraints by the
readback top's, keep the slice's files of the same grade, time the chip
again and repeat DRC and LVS on the merged GDS. The scan patterns need not
change, because the chains are the same.

Scan chains with spares, in the final revision, the grade and both readback
tops (from the chain lists of R5):

==========================================  ==========================
Chain (s = 0 to 3 is the slice)             Release 1.2, with spares
==========================================  ==========================
``scan_in[4s]`` to ``scan_out[4s]``         1,131, inverts
``scan_in[4s+1]`` to ``scan_out[4s+1]``     1,132
``scan_in[4s+2]`` to ``scan_out[4s+2]``     1,131, inverts
``scan_in[4s+3]`` to ``scan_out[4s+3]``     1,132
``scan_in[16]`` to ``scan_out[16]``         510
``scan_in[17]`` to ``scan_out[17]``         511, inverts
``scan_in[18]`` to ``scan_out[18]``         511, inverts
``scan_in[19]`` to ``scan_out[19]``         511, inverts
==========================================  ==========================

A load then takes 1,132 shift cycles, 11.3 us at 100 MHz.

Figures of the release 1.2 parts (R5, and for the clock insertion run H3,
``make handoff`` on R5's layouts):

=====================================  ==============  ==============  ==============  ==============
Figure                                 Final, spares   Readback 1.0    Grade, spares   Readback 1.1
=====================================  ==============  ==============  ==============  ==============
setup at SS, slice and top             +46.9, +56.9    +46.9, +55.6    +40.5, +44.0    +40.5, +44.3
hold at FF, slice and top              +15.1, +15.9    +15.1, +17.0    +7.7, +0.3      +7.7, +0.2
power of one instance                  220.3 mW        220.3 mW        243.2 mW        243.2 mW
VDD and VSS current                    314.7 mA        314.7 mA        347.4 mA        347.4 mA
IR drop, slice and top                 0.43%, 2.03%    0.43%, 2.03%    0.53%, 2.24%    0.53%, 2.24%
cells in a slice, in the top           26,393, 14,012  26,393, 14,012  25,203, 13,602  25,203, 13,602
of which spares and their ties         560, 1,014      560, 1,014      560, 1,014      560, 1,014
SLVT share in all                      5.9%            5.9%            11.6%           11.6%
clock insertion at SS, top view        293.4-349.5 ps  293.4-349.6 ps  274.8-337.5 ps  274.8-337.7 ps
clock insertion at TT, top view        216.6-257.3 ps  216.9-257.4 ps  201.9-248.8 ps  202.0-248.9 ps
clock insertion at FF, top view        171.8-205.6 ps  172.0-205.6 ps  159.7-198.1 ps  159.7-198.2 ps
=====================================  ==============  ==============  ==============  ==============

Times are in ps. The grade's hold of +0.3 ps (+0.2 ps in its readback top)
is in mode ``shift``, on ``scan_in[3]`` to ``u_slice0/scan_in[3]``. Mode
``func`` has +6.8 ps. The clock insertion is that of the views, at the
smallest input transition of their tables; the readback tops' trees are
those of their start, and their insertion differs by at most 0.3 ps.

What was not checked, and estimates
-----------------------------------

* Power, currents and IR drop rest on the register file's typical-only
  Liberty, which every corner takes. They are estimates. Its timing
  carries a 10% derate at every corner.
* The top's IR analysis draws each slice's current at the middle of the
  slice's supply pins, which puts more current through the mesh near the
  centre line than the slices' cells would (run record *Top-level IR drop
  with the slices' power*). It feeds each rail from ideal sources, so bump,
  package and chip grid resistance are not included.
* Current density and dynamic drop were not analysed.
* The timing includes no crosstalk.
* The register file ``fakeregfile_128x64`` has no layout in the GDS, where
  it stands as an empty cell at 28 places in each instance. Its layout must
  come from its provider, and the block's DRC and LVS did not see its
  interior.
* The sign-off does not compare the timing views with the layout. The
  project's flat timing times the top with its slices' netlists and the
  sign-off's own parasitics, and in R1 it passed in both revisions. Setup
  was +39.0 ps at SS and hold +13.4 ps at FF in the base revision, and
  +27.7 ps and +13.3 ps in the final one. The port registers lay within
  16.4 ps (base) and 21.2 ps (final) of the mean clock arrival of all
  registers, slices included, against a limit of 30 ps, and
  ``signoff/pending`` is empty. The top's tree reaches this balance on the
  tree stage's estimates, with a lead and a window set on these two layouts
  (run record *Clock balance of the top against its slices*).
* The project's scan check shifts through every chain. No patterns were
  generated and capture was not simulated.
* Two instances side by side, the chip's clock tree and the chip's grid
  were not analysed.

Recovered layouts (release 1.3)
-------------------------------

Release 1.3 lays out the final revision, the grade and both readback tops
again with fewer buffers (*Lodos-TU specification*, Power and area
recovery). The outline, pins, LEF, bumps, port budgets, latency and spare
plans are unchanged, and so are the scan chains' lengths, their inversion
and the shift cycles of a load given above. The chains now link their flops
in another order, so scan patterns must be generated again from the new
netlists. The base revision is unchanged. Figures come from run R7 and, for
the clock insertion, from run H4 (``make handoff`` on P9's layouts, which R7
repeats byte for byte).

=====================================  ==============  ==============  ==============  ==============
Figure                                 Final           Readback 1.0    Grade           Readback 1.1
=====================================  ==============  ==============  ==============  ==============
power of one instance                  217.8 mW        217.8 mW        241.8 mW        241.9 mW
VDD and VSS current                    311.2 mA        as the final    345.5 mA        as the grade
IR drop, slice and top                 0.43%, 2.03%    0.43%, 2.03%    0.53%, 2.24%    0.53%, 2.24%
cells in a slice, in the top           24,298, 8,661   24,298, 8,661   24,279, 8,928   24,279, 8,928
clock insertion at SS, top view        239.5-355.3 ps  239.6-355.3 ps  240.9-367.8 ps  240.9-367.9 ps
clock insertion at TT, top view        172.9-261.1 ps  173.0-261.1 ps  175.4-272.7 ps  175.4-272.9 ps
clock insertion at FF, top view        135.8-208.7 ps  135.8-208.8 ps  138.6-219.5 ps  138.6-219.5 ps
=====================================  ==============  ==============  ==============  ==============

The current is the power over the 0.7 V supply, as the IR analysis feeds it
in. The top's view now reaches wider than in release 1.2 (293.4 to 349.5 ps
at SS in the final revision), because the memories are clocked up to 60 ps
ahead of the registers. The sign-off's clock latency of the top's registers
at SS is 331.2 ps at 1.0 GHz (release 1.2: 335.2 ps) and 370.7 ps in the grade
(release 1.2: 324.5 ps), whose tree now carries more delay ahead of the
registers to balance the slices.

Relaid tops (releases 1.6 and 1.7)
----------------------------------

Release 1.6 closes the west link one edge before a reset clears the logic
behind it (see Reset), and lays out every top again: the base, final, grade
and compact tops, and both readback and both count tops on them. Release
1.7 lays out the final top again, with its ingress beat registers clocked
ahead of the registers' mean, and the 1.0 GHz readback and count tops on
it. The outlines, pins, LEFs, bumps, port budgets, latency, spare plans and
slices are unchanged, and so are the scan chains' lengths and their
inversion. The top chains link their flops in a new order, so scan patterns
must be generated again from the new top netlists. Figures come from run
R12 and, for the clock insertion, from run H8 (``make handoff`` on R12's
build); those of the grade and its readback top equal R11's.

=====================================  ==============  ==============  ==============  ==============
Figure                                 Final           Readback 1.0    Grade           Readback 1.1
=====================================  ==============  ==============  ==============  ==============
power of one instance                  217.9 mW        217.9 mW        241.8 mW        241.8 mW
VDD and VSS current                    311.2 mA        as the final    345.4 mA        as the grade
IR drop, slice and top                 0.42%, 2.01%    0.42%, 2.01%    0.50%, 2.23%    0.50%, 2.23%
cells in a slice, in the top           24,298, 8,755   24,298, 8,755   24,279, 8,791   24,279, 8,791
clock insertion at SS, top view        257.4-360.9 ps  257.4-361.0 ps  237.4-362.6 ps  237.4-362.7 ps
clock insertion at TT, top view        191.7-270.3 ps  191.7-270.4 ps  173.9-269.6 ps  173.9-269.6 ps
clock insertion at FF, top view        152.4-217.2 ps  152.5-217.2 ps  138.1-217.6 ps  138.1-217.6 ps
=====================================  ==============  ==============  ==============  ==============

The count tops' views equal their readback tops' in every pin and clock
figure. The base top's view reaches 284.3 to 352.0 ps at SS, 210.8 to
260.1 ps at TT and 167.6 to 207.4 ps at FF, and it holds 13,029 cells.

Compact derivative (release 1.4)
--------------------------------

From release 1.4 the final revision is also delivered as a compact
derivative, for a chip that has a smaller slot for the block (*Lodos-TU
specification*, Compact derivative (release 1.4)). It has the final
revision's RTL, function, ports, latency and port budgets (the compact's
port constraints are the released files), on an outline, pin file, power
grid and clock tree of its own. It is not a drop-in for the released block,
because its size, pin places and bumps differ. ``make handoff`` writes its
views to ``build/handoff/compact`` and compares them with the final
revision's, and every pin must keep its direction and layers there.

Outline and pins
~~~~~~~~~~~~~~~~

Place each instance in orientation N, as the released block, with the west
edge facing the equalizer and the east edge facing the FIR.

==================  ==============================================================
Item                Value
==================  ==============================================================
outline             169.776 um by 271.89 um (46,160 um2), long edges west and east
slices inside       four of 137.7 um by 57.51 um at x = 24 um, ``u_slice0`` north
                    to ``u_slice3`` south, channels and margins of 8.37 um
signal pins         567, of which 131 are west and 394 east on M4, and 42 north
                    on M5
pin file            ``build/compact/lodos_tu/pins.tcl``, written by
                    ``flow/pins.py``
==================  ==============================================================

Every pin keeps the final revision's name, edge, order and layer, but the
places are new, so your routes to the pins must be planned for the compact.
As in the released block, the slices route signals on M1 to M6 and the top
on M1 to M7, and M8 and M9 carry power only.

Power and bumps
~~~~~~~~~~~~~~~

The compact takes the chip's bumps at the released pitch and places, counted
from its own south-west corner. Its M9 straps are 4.0 um wide on a 10 um
pitch for each rail, in place of 2.0 um on 6 um, so that the fewer VSS bumps
still feed the mesh. M8 keeps the released straps. The feed points are held
in ``signoff/lodos_tu_compact_bumps.toml``, which ``make compact-bumps``
writes from the compact top's final DEF and ``make compact-layout`` checks
against its build.

=====================  ======================  ======================
Item                   VDD                     VSS
=====================  ======================  ======================
bump pitch             50 um                   50 um
pad width              16 um                   16 um
first bump centre      (12.5, 12.5)            (37.5, 37.5)
bumps on one block     24 (4 by 6)             15 (3 by 5)
M9 strap centres       x = 8.08 + 10k          x = 3.08 + 10k
feed points            42                      30
=====================  ======================  ======================

The east column of VDD pads (x = 162.5 um) reaches 0.7 um past the east
edge. The released block's sixth row of VSS bumps (y = 287.5 um) has no
place on the compact die.

The compact's sign-off (run R8) put the die at 218.3 mW at TT on the
sustained workload, against 217.8 mW for the final revision. At 0.7 V that
is about 312 mA on each rail, on average 13.0 mA a VDD bump and 20.8 mA a
VSS bump, where the released block draws 17.3 mA a VSS bump.

The IR drop shares stay at 0.6% in the slice and 2.4% in the top.

=============  ================  ================  ================
Level          VDD               VSS               Share
=============  ================  ================  ================
slice (R8)     0.412% (2.88 mV)  0.389% (2.73 mV)  0.6%
top (R8)       1.889% (13.2 mV)  1.073% (7.51 mV)  2.4%
=============  ================  ================  ================

The top's worst point is at ``u_slice2``'s supply pins (92.85, 102.57),
about 20 um from the nearest VDD bump column. The IR estimate of the first
placed compact top (``make ir-estimate``) had read 1.805% on VDD and
1.359% on VSS with this mesh, and 2.157% on VDD with the released one.

Clock insertion
~~~~~~~~~~~~~~~

``clk`` enters on the west edge on M4 at mid-height, between ``u_slice1``
and ``u_slice2``, as in the released block. The top's tree clocks its
registers, its memories ahead of them, and the four slices on their
registers' mean arrival. A memory's clock feed is taken only from a point
that keeps that balance within 5 ps. The timing views give the insertion
delay from the pin as ``min_clock_tree_path`` and ``max_clock_tree_path``,
and the hand-off SDC names the reference register of the port budgets by
``-reference_pin``, as for the released block. The compact's tree is its
own, so balance your ``clk`` branch to the compact's reference arrival, not
to the final revision's (see Clock).

The table gives the compact's insertion delay from ``clk`` in ps, from run
H5 (``make handoff`` at commit 7641142, whose layouts are byte for byte
those of release 1.4's release run): the top view's ``min_clock_tree_path``
to ``max_clock_tree_path``, and the mean and latest arrival at the top's
registers that the layout flow writes beside each view. The final
revision's figures from the same run stand beside them.

=========  ===================  ===================  ===================  ===================
Corner     Compact, top view    Compact, registers   Final, top view      Final, registers
                                mean, latest                              mean, latest
=========  ===================  ===================  ===================  ===================
slow       234.5-367.0          364.5, 385.4         239.5-355.3          340.2, 365.4
typical    171.9-275.5          269.6, 286.6         172.9-261.1          249.0, 262.6
fast       136.4-224.4          214.6, 229.3         135.8-208.7          196.7, 204.2
=========  ===================  ===================  ===================  ===================

The compact's top registers are clocked 24.3 ps later on average than the
final revision's at the slow corner, about the 24 ps by which the compact
aims its slices ahead of the top's registers (trial K7 in
``runs/compact.rst``). The compact slice's view reads
113.0 to 223.0 ps at the slow corner, 83.4 to 171.4 ps at typical and
66.1 to 141.6 ps at fast (final revision: 149.3 to 212.8, 105.8 to 158.2
and 80.9 to 127.1 ps).

Update count (release 1.5)
--------------------------

The count revision adds a 16-bit update count to the response of a
settings read (*Lodos-TU interface*, Update count). It is delivered as two
tops, ``lodos_tu_count`` at 1.0 GHz and ``lodos_tu_1100_count`` at
1.1 GHz, each made from the readback top of its grade by rewiring spare
cells and spare flops, with the slices of that grade unchanged.

The count counts, modulo 2^16, the update slots whose last write
(``e_kind`` 1, ``e_index`` 95) was sampled on the east link after the
latest reset's edge k + 2. A response to type 5 sampled at edge R carries
the slots whose last write was sampled before R. Preset slots never count.
Reset clears the count on the edges at which it clears the east link's
registers, so a read accepted after a reset shows 0 until an update slot
ends. Count bit i stands in ``e_data`` bit B(i):

==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
i           0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
B(i)        105  128  151  173  191  192  202  226  248  271  287  288  305  326  347  375
==========  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Every other bit of the response is the readback top's, and every other
response carries zero there. Ports, pins, latency and the port budgets are
the readback tops'. ``make handoff`` writes the count tops' views to
``build/handoff/count`` and ``build/handoff/count_1100`` and holds each to
its readback top. In run H6 (R10's build, commit 4397100) each count top had
its readback top's LEF size, 569 pins and obstructions, and every Liberty
view the same 573 pins and the same clock insertion.

For the chip, the change from a readback top to its count top touches the
metal masks only: ``make check-masks-count`` finds them different on M2 to
M7 and V1 to V6 and on no other layer. The count's 16 flops are spare flops
of the east strip that were already on top chain 19 (``scan_in[19]``), so
the chains' lengths and order, and so the scan patterns' shift, are the
readback top's. Their content now holds the count. The flops have no reset
pin and take the ungated clock.

Figures of the count tops on the sign-off's parasitics, from ``make
count-paths`` on the layouts of run CE2 (commit 85ffcba), which are byte
for byte those of the record run R10:

===================================  ================  ================
Figure                               Count 1.0         Count 1.1
===================================  ================  ================
setup at SS into the count's flops   +170.5 ps         +152.5 ps
hold at FF into the count's flops    +55.0 ps          +43.9 ps
spare cells rewired                  141 and 16 flops  141 and 16 flops
nets routed again                    237               242
===================================  ================  ================
