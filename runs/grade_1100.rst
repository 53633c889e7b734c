Closing the 1.1 GHz grade
=========================

The grade lays out the final revision's synthesized netlists again with mode
``func`` at 909 ps (*Lodos-TU specification*, section "Speed grade 1.1
GHz"). This record gives the slice's attempts G0 to G4, the top's trials,
the crossing split that the trials measured, the hold margin and how it was
found, and the figures that the speed work was judged by. Layout figures are
the flow's own (``11_global_route.rpt`` for the estimate at global route,
``final.rpt`` for the routed design on the flow's extraction) unless a row
says sign-off. They were made at 8 layout threads on 2026-12-22, from the
commits named below, in build folders of their own (``build/g0`` to
``build/g4``, ``build/xtop*``). The last run of each level is the one in
``build/grade_1100``.

Starting point
--------------

The plan's estimate, from the final revision's 1.0 GHz layout, was -63 ps at
909 ps in the slice's correlator gradient cones and -32 ps at the top on the
paths from ``scan_in`` to the slices. The first layout at 909 ps with the
1.0 GHz flow unchanged (G0) came out better than that estimate, because
repair now aims at the shorter period. At global route it missed by
-25.1 ps, and not in the correlators (+8.8 ps) but at the error bank's
clock-gate enables.

.. code-block:: text

   u_error_bank.g_staged[1].u_gate.u_cell/ENA (ICGx1_ASAP7_75t_L)  942.64  967.69  -25.06 (VIOLATED)
     600.00  863.67 v input external delay
   clock at the gate 118.6 ps, at the registers' mean 263.7 ps, gate setup 55.0 ps

The gate's clock arrives about 145 ps before the registers that it feeds, so
an enable from a slice input has 145 ps less than a register would. At
1.0 GHz the 600 ps input delay left room for that. At 909 ps it did not.

Crossing split
--------------

The split between the top's and the slice's side of each crossing was
measured on trial tops laid out at 909 ps with the grade's top settings and
the final revision's 1.0 GHz slice views. The need of an input is the latest
arrival at the slice pin after the top registers' mean clock arrival, at
global route at SS. The need of a scan output is its wire from the slice pin
to the north edge, on top of the port's 500 ps budget.

=================================  =======  =======  =====  ======================
Slice pins                         T-J ps   T-K ps   Share  Slice keeps
=================================  =======  =======  =====  ======================
``err_data``                       590      570      600    309 ps
``rst_n``                          572      566      600    309 ps
``ctl_freeze``, ``ctl_preset*``    555      533      600    309 ps
``ctl_step``, ``ctl_leak``         482-500  487-519  600    309 ps
``smp_data``                       508      491      520    389 ps
``ctl_start``                      431      478      520    389 ps
``err_valid``, ``err_lane``        435-447  444-449  520    389 ps
``scan_out`` wire                  58-214   55-95    600    309 ps, into 36 fF
=================================  =======  =======  =====  ======================

T-K differs from T-J by taking repair's repeaters off the scan outputs (see
the top's trials), which cut their wire from up to 214 ps to up to 95 ps.
The slice's ``scan_out`` ports carry a 36 fF load in its constraints, the
wire's own, so the slice sizes its driver for it. The slice's share is
written in ``constraints/grade_1100/lodos_slice_ports.sdc`` and in the
``[[timing.port]]`` entries of ``signoff/lodos_slice_1100.toml``, so a slice
that takes more than its share fails its own sign-off. With the split, the
enable that failed in G0 comes from ``err_lane`` and ``ctl_start`` with
520 ps, and the error bank's input registers stayed at the ``err_`` pins.

A first split with 720 ps for the scan outputs (from T-J's 214 ps of wire)
left the slice -15.4 ps at ``scan_out[0]`` at global route: its last chain
flop is clocked 39 ps after the mean. Taking the repeaters off on the top's
side closed that crossing on both sides.

Slice attempts
--------------

=====  =========================================================  ========  ========  =======  =======  ======  ======  =====
Run    Change                                                     GR ps     Routed    Hold FF  Placed   Hold    Repair  SLVT
                                                                            ps        ps       cells    bufs    bufs
=====  =========================================================  ========  ========  =======  =======  ======  ======  =====
R1     final revision at 1.0 GHz, for comparison                  +28.5     +21.5     +14.0    26,019   3,565   1,173   6.2%
G0     1.0 GHz flow at 909 ps, 600 ps on every slice input        -25.1     -2.3      +16.1    25,871   3,285   1,315   10.3%
G1     crossing split from the top's need, setup margin 30 ps     +37.4     +42.0     +10.9    25,943   3,286   1,311   11.2%
G2     G1 with hold margin 13 ps and short-path hold at GR        +43.3     +44.3     +8.1     24,867   2,217   1,314   12.0%
G3     G2 without hold repair after the tree                      +39.4     +47.3     +2.1     25,518   2,862   1,319   11.5%
G4     G2 with short-path hold at both corners, no other hold     +42.3     +43.0     +6.4     24,597   1,947   1,314   12.1%
       repair at GR
G5     G4 with the error bank's input registers beside the        +32.6     +38.4     +10.9    24,968   2,110   1,593   13.4%
       ``err_`` pins
=====  =========================================================  ========  ========  =======  =======  ======  ======  =====

TNS was 0 at global route and routed in every attempt but G0 (-56.6 ps and
-2.3 ps). G0 and G1 were built from commit 79f0054's files with the earlier
settings, G2 to G4 from 4ac5a70's and G5 from e953759's, and G5 is the
grade's slice. Hold buffers
count both the router's ``hold<n>`` cells and the grade's ``hold_short<n>``
cells. SLVT is the share of the placed cells.

G1 met 909 ps with 37 ps in hand at global route. The repair's larger setup
margin swapped and sized the gradient cones, and SLVT rose from 10.3% to
11.2%, far under the 35% limit. It was signed off whole (its record row
failed, as it must before a recorded run, and its power check stopped on the
bench's 1 ns clock, which led to the workload setting in the configuration):

.. code-block:: text

   setup_slack_ns=0.046606 hold_slack_ns=0.012503   (G1, build/signoff/lodos_slice_1100)

Hold margin
~~~~~~~~~~~

The repair stage's hold slack at global route was compared with the
sign-off's, endpoint by endpoint, on G1. ``flow/endpoint_hold.tcl`` writes
each endpoint's worst hold slack at FF, once from ``11_global_route.odb``
with the flow's estimate and once from ``final.odb`` with the sign-off's
``parasitics/FF.spef``. ``flow/hold_correlation.py`` compares them
(``make grade-hold-correlation``). Its own reading of the sign-off's worst
endpoint was 11.5 ps where the sign-off gave 12.5 ps.

=====  ============================  =====  ======  ======  ======  ======
Run    Endpoints                     Count  Least   1%      Median  99%
=====  ============================  =====  ======  ======  ======  ======
G1     all                           9,538  -22.5   -11.3   -1.1    +8.0
G1     under 30 ps at global route   3,910  -12.5   -7.5    -0.4    -
G4     all                           9,538  -17.9   -11.5   -0.7    +8.3
G4     under 30 ps at global route   4,978  -13.9   -8.4    -0.0    +8.6
G5     all (run R3)                  9,538  -16.7   -9.5    -0.8    +6.0
G5     under 30 ps at global route   4,265  -9.9    -5.6    -0.2    +5.6
=====  ============================  =====  ======  ======  ======  ======

The figures are the sign-off's slack less repair's, in ps. Over the
endpoints that repair reaches, the sign-off read at most 12.5 ps worse than
repair's estimate in G1, so the grade repairs hold to 13 ps past the 8 ps
uncertainty in place of 20 ps. G4, repaired to that margin, read up to
13.9 ps worse at one endpoint, and its worst hold at sign-off is +6.8 ps.
G5 read at most 9.9 ps worse, and its worst hold at sign-off is +10.3 ps.
The margin is therefore close to the least that is safe, and the ECO stage
stands behind it. Every endpoint below 0 on the routed extraction gets hold
buffers there, and none did in G4.

Hold on short paths
~~~~~~~~~~~~~~~~~~~

G2 to G4 add hold delay with the procedure ``repair_hold_short`` in
``flow/setup.tcl``. For each endpoint under the margin it follows the worst
hold path back from the endpoint and puts a ``BUFx2_ASAP7_75t_R`` in front
of the first input pin whose setup slack pays for the delay with the setup
margin to spare. The buffer is held from resizing, so no later repair makes
it SLVT. G2 still ran the router's own hold repair after it and after the
clock tree. G3 left out the repair after the tree and needed 2,862 buffers,
one endpoint at a time, against 2,217. G4 keeps the repair after the tree,
where most of the buffers go on links between scan flops, and uses the
procedure alone at global route. It needs 1,947 hold buffers against the
1.0 GHz final slice's 3,565 (-45%), with 145 on short paths at global route.

The base revision's ``tap_q7`` to ``tap_q8`` path had 72 ps of hold buffers
on its 28 stages. In the grade's slice (G5, run R3), on the sign-off's
parasitics, ``make grade-tap-paths`` reads:

.. code-block:: text

   path: max slack 63.5 ps, 26 stages, 0 hold buffers, g_mode[0].u_tap_update.tap_q7[0]$_DFF_P_/QN to g_mode[0].u_tap_update.tap_q8[18]$_DFF_P_/D
   path: min slack 20.4 ps, 2 stages, 0 hold buffers, g_mode[1].u_tap_update.tap_q7[6]$_DFF_P_/QN to g_mode[1].u_tap_update.tap_q8[6]$_DFF_P_/D

No hold buffer sits on either path, and both meet with room.

Error bank's input registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The last lane of the error bank's active register (``active[4]``) and its
staged lanes take ``err_data`` straight from the pins. Placed freely, they
stood 104 um (``active[4]``) and 98 um (staged lanes) from their own pins at
the median, in the 1.0 GHz final slice and in G4 alike, because they feed
the correlators across the slice. The speed grade review asks that they
stay beside the pins, since they end the top's worst crossing and the
slice's own run does not see a move. G5 keeps all 300 of them in a box 13 um
wide and 40 um high beside the pins (``register_boxes`` in
``flow/grade_1100_lodos_slice.tcl``). It costs 4.6 ps of routed setup, 163
hold buffers, 279 repair buffers and 1.3 points of SLVT against G4, and the
fan-out to the 24 multipliers is left to repair. G5 is the grade's slice.

Sign-off of G4 (``build/signoff/lodos_slice_1100``, before G5 and the recorded run):

.. code-block:: text

   slack        36 of 36 items passed
   setup_slack_ns=0.048201 hold_slack_ns=0.00683 power_mw=52.942 ir_drop_pct=0.472
   SIGNOFF FAIL lodos_slice_1100 (not signed off): 29 passed; failed: record

Its worst setup paths are the error bank's staged registers from the
``err_data`` pins (+48.2 ps), and the correlators' gradient cones no longer
lead the list.

Top trials
----------

Each trial laid out the top to global route, or further where the row says
so, with the 1.0 GHz final slice's views (T-A to T-K), G1's (the first grade
top to T-O), G4's (T-P and T-Q) or G5's (T-S). Figures are worst setup at SS.

.. list-table::
   :header-rows: 1
   :widths: 8 44 30 14

   * - Trial
     - Settings
     - Result
     - Decision
   * - T-E
     - 1.0 GHz top flow at 909 ps
     - GR -24.4, TNS -82.1, all at ``scan_out``; ``err_data`` +81.6
     - baseline
   * - T-A
     - all slice pins on M6-M7, streamer's per-slice registers beside their slices, quantizer's register midway
     - GR overflow, 424% at the middle channel's mouth
     - rejected
   * - T-B
     - as T-A with M4-M7
     - GR overflow, 502%
     - rejected
   * - T-C
     - streamer and quantizer regions only
     - GR overflow, 242%
     - rejected
   * - T-F
     - ``err_``, ``ctl_``, ``scan_out`` nets on M6-M7, quantizer register midway
     - GR +5.5, tightest 115%
     - kept
   * - T-G
     - as T-F without the quantizer's region
     - GR -18.0
     - kept region
   * - T-H
     - T-F with the streamer's regions and the sequencer's control registers midway
     - GR overflow, 572%
     - rejected
   * - T-I
     - T-F with wider streamer regions
     - GR overflow, 1003%
     - rejected
   * - T-J
     - T-F with the sequencer's control registers midway
     - GR -17.7 at ``scan_out``
     - measured
   * - T-K
     - T-J with repair's repeaters taken off ``scan_out``
     - GR +9.5; ``scan_out`` wire 55-95 ps
     - measured
   * - grade
     - T-K on G1's views
     - routed, 345 faults left
     - rejected
   * - T-M
     - ``err_`` and ``ctl_`` nets also on M6-M7
     - routed, 2,193 faults left
     - rejected
   * - T-N
     - only ``scan_out`` on M6-M7 and without repeaters
     - GR +42.8, routed clean
     - kept
   * - T-O
     - T-N with the quantizer's register midway
     - GR +11.3, routed clean; final -6.0
     - kept
   * - T-P
     - T-O with a setup margin of 25 ps and a 20 ps lead
     - final -66.7 on the reset
     - rejected
   * - T-Q
     - T-O with the reset register free of the north edge
     - final +42.4, routed clean
     - kept
   * - T-S
     - T-Q with a fifth of M6 kept back at global route
     - final +43.5, routed clean
     - grade top

The streamer's per-slice registers feed their slices' ``smp_`` pins, which
had 157 to 235 ps of slack at 909 ps. Held beside their slices, they pulled
the snapshot memories' read data across the west strip, and every trial
with them overflowed global routing at the mouth of the middle channel,
where the clock also enters. They stay where timing-driven placement puts
them.

Laying the error and control crossings on M6 and M7 as well shortened their
wires, but those nets all turn into the slices' west pins through the same
few gcells on M6, and detailed routing left 2,193 faults. Only the 16 scan
outputs, which run the height of the die, are laid there.

On the scan outputs, repair had strung a repeater every 30 to 40 um. In
T-J, taking six of them off ``scan_out[13]`` took its slack from -16.8 ps to
+15.5 ps at global route, because the wire on M6 and M7 has a quarter of
M2's resistance and the slice's own driver is strong enough. The procedure
``restring_outputs`` takes them off at detailed placement, at global route
and again after the ECO's slew repair, which had put three ``BUFx2`` back on
each of them (-128.8 ps at ``scan_out[14]`` in the first grade top).

The quantizer's error register is kept midway between the four slices, in
two boxes beside the middle slices that leave the middle channel free.
Without the boxes its 60 registers spread over 148 um of the west strip
(T-N). With them they stand between 116.6 and 172.0 um, around the middle
(144.5 um). Each branch's flat slack is given with run R4 below.

T-Q, built on G5's views in run R3, passed every check of the sign-off but
two. Detailed routing had left five faults where two nets that run down
slice 1's west edge on M7 drop to M6 side by side at its south-west corner,
and the sign-off's routing and DRC checks found them:

.. code-block:: text

   fail rule/M6.S.2: 2 of 'Min. horizontal spacing between M6 : 40nm' at (24.55, 148.37) in lodos_tu
   fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (24.56, 148.37) in lodos_tu

The flow had carried on past the router's own report of them. Routing the
two nets again in the ECO stage, with two more seeds, left the same five.
Trial T-S keeps a fifth of M6 back at global route, in place of a tenth,
and routed clean, with +43.5 ps of setup and +17.6 ps of hold in the flow's
extraction. The grade's top has that setting.

With the grade slice's views, the first top with the reset register held at
the north edge missed by -6.0 ps after routing and by -4.5 ps at sign-off,
on the path from ``u_reset.reset_n`` to the sequencer's control registers
through 12 repeaters. Only ``u_reset.rst_n_sampled`` takes ``rst_n`` from
the north pin. ``u_reset.reset_n`` feeds every register and the slices'
``rst_n`` pins, so the grade keeps only the sampling register at the edge
(T-Q). The routed top then has +42.4 ps of setup and +16.6 ps of hold in the
flow's extraction.

Clock balance
~~~~~~~~~~~~~

The grade keeps the 1.0 GHz scheme: the slices' registers aimed 6 ps ahead
of the top's at the tree, and port registers within 6 ps of the mean. At the
tree G4's top put the slices 2.7 ps from that aim. Once routed they came
4.4 to 5.7 ps after the top's registers at SS, 10 to 12 ps later than the
aim, as in the 1.0 GHz part (*Runs*, clock balance record). On the
sign-off's parasitics, in R4's flat timing, the slices' registers lie 2.3
to 2.8 ps ahead of the top's at SS and 1.4 to 3.1 ps after them at FF, and
every port register within 14.1 ps of the mean of all registers. The grade's
paths from the slices to the top (``scan_out``, ``tap_``) have over 40 ps
in hand, so the lead was not changed. T-P tried a 20 ps lead together with
a larger setup margin and came out 66.7 ps short on the reset paths, so
neither change was kept, and the two were not tried apart.

ECO
~~~

The ECO stage now repairs hold only at endpoints whose slack is below 0 at
either corner, with ``repair_hold_short``, up to the flow's margin. In the
grade, neither level had such an endpoint, and the ECO changed only the
nets that the slew repair touched (27 in the first grade top, 6 in T-Q).
The 1.0 GHz builds had none either, so their layouts are not moved by it.

Sign-off of the grade (run R4)
------------------------------

Run R4 is one ``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of
5863d0f (*Runs*). Both of the grade's configurations gave SIGNOFF PASS, as
did the four 1.0 GHz ones, and the project's checks passed on all three
builds.

=================================  ================  ================
Figure                             lodos_slice_1100  lodos_tu_1100
=================================  ================  ================
setup at SS, mode func             +35.9 ps          +61.0 ps
hold at FF                         +10.3 ps          +16.2 ps
power on the workload at 909 ps    52.9 mW           241.5 mW
of which macros                    36.4 mW           235.7 mW
static IR drop, worse rail         0.47%             2.23%
placed cells                       24,968            12,672
port registers from the mean       26.1 ps           14.8 ps
=================================  ================  ================

The row "of which macros" counts the slice's six memories in the slice, and
in the top its four memories and its four slices, whose power the top takes
as macros.

The top's power counts its four slices and 28 memories, each memory at
6.1 mW, over the 2.2 mW floor. The flat timing of the top with its slices'
netlists read +21.2 ps of setup at SS, on ``scan_out[12]``, and +10.2 ps of
hold at FF. The four branches of the quantizer's error register had
137.0 ps (``u_slice0``), 255.5 ps (``u_slice1``), 224.5 ps (``u_slice2``)
and 124.3 ps (``u_slice3``) of setup slack at SS.

Worst paths
~~~~~~~~~~~

``make grade-paths`` on R4's reports gives the three worst setup paths at
SS and hold paths at FF of each level, as the closure record does for the
1.0 GHz part.

.. table:: lodos_slice, sign-off build/signoff/lodos_slice_1100/timing

   ========  ========  ===========  =========================================================  =====================================================  ======  ===============  ==========================================
   Check     Slack ps  Mode         Start                                                      End                                                    Stages  Dominant         Largest terms ps
   ========  ========  ===========  =========================================================  =====================================================  ======  ===============  ==========================================
   setup SS  35.9      func, shift  ``err_data[15]``                                           ``u_error_bank.g_staged[1].beat[15]$_DFF_P_/D``        6       port budget      port budget 605, hold buffers 167, wire 25
   setup SS  41.7      func, shift  ``err_data[3]``                                            ``u_error_bank.active[4][3]$_DFF_P_/D``                6       port budget      port budget 606, hold buffers 173, wire 24
   setup SS  42.0      func, shift  ``err_data[9]``                                            ``u_error_bank.active[4][9]$_DFF_P_/D``                6       port budget      port budget 605, hold buffers 173, wire 24
   hold FF   10.3      func, shift  ``g_mode[2].u_correlator.error_i_sample_i[4][1]$_DFF_P_``  ``u_error_bank.active[3][24]$_DFF_P_/SI``              0       clock to output  clock to output 47, clock skew 26
   hold FF   10.5      func, shift  ``g_mode[4].u_correlator.error_q_sample_i[4][1]$_DFF_P_``  ``g_mode[4].u_correlator.gradient_q5[6]$_DFF_P_/SI``   0       clock to output  clock to output 46, clock skew 26
   hold FF   11.5      func, shift  ``g_mode[3].u_correlator.error_i_sample_i[4][0]$_DFF_P_``  ``g_mode[3].u_correlator.gradient_q5[10]$_DFF_P_/SI``  0       clock to output  clock to output 45, clock skew 23
   ========  ========  ===========  =========================================================  =====================================================  ======  ===============  ==========================================

.. table:: lodos_tu, sign-off build/signoff/lodos_tu_1100/timing

   ========  ========  ===========  ===================================  =======================================================  ======  =============  =============================================
   Check     Slack ps  Mode         Start                                End                                                      Stages  Dominant       Largest terms ps
   ========  ========  ===========  ===================================  =======================================================  ======  =============  =============================================
   setup SS  61.0      func         ``u_slice3``                         ``scan_out[12]``                                         2       port budget    port budget 873, wire 157
   setup SS  74.9      func         ``w_data[125]``                      ``u_ingress.sample_count[3]$_SDFFE_PP0P_/D``             13      port budget    port budget 402, wire 174, logic depth 152
   setup SS  75.1      func         ``w_data[125]``                      ``u_ingress.sample_count[2]$_SDFFE_PP0P_/D``             13      port budget    port budget 402, wire 174, logic depth 153
   hold FF   16.2      func, shift  ``w_data[12]``                       ``u_ingress.beat_body[12]$_DFF_P_/D``                    3       hold buffers   hold buffers 37, clock skew 27, wire 16
   hold FF   17.9      shift        ``scan_in[2]``                       ``u_slice0/scan_in[2]``                                  1       port budget    port budget 80, wire 10
   hold FF   18.0      func, shift  ``u_ingress.beat_body[68]$_DFF_P_``  ``u_snapshot_buffer.u_bank1_high.u_macro/wdata_in[32]``  3       memory access  memory access 50, clock to output 36, wire 35
   ========  ========  ===========  ===================================  =======================================================  ======  =============  =============================================

The slice's worst setup paths are now its own input paths from ``err_data``
to the input registers that stand beside the pins: 605 ps of the top's
budget and up to 173 ps of hold buffers, which the minimum input delay of
0 ps asks for against the registers' clock. The correlators' gradient cones
follow with about 45 ps. The top's worst is the scan output of slice 3 to
the north edge, with the slice's arc and the 500 ps port budget as the
largest term and 157 ps of bare wire.

Cell census
~~~~~~~~~~~

``make grade-census`` on R4's layouts:

.. table:: lodos_slice, build/grade_1100

   ================================ ======== ==========
   Class                               Cells   Area um2
   ================================ ======== ==========
   synthesized logic                  15,627     1773.0
   synthesized registers               4,512     1645.7
   port buffers                          358       31.3
   repair buffers                      1,593      113.8
   repair logic                           84        9.0
   clock tree                            204       38.5
   hold buffers                        2,110      164.3
   tie cells                             480       21.0
   placed cells                       24,968     3796.5

   block fakeregfile_128x64                6     1685.4
   taps                                1,456       42.5
   fillers                           105,071     2951.3
   decaps                                  0        0.0
   ================================ ======== ==========

.. table:: lodos_tu, build/grade_1100

   ================================ ======== ==========
   Class                               Cells   Area um2
   ================================ ======== ==========
   synthesized logic                   3,264      264.9
   synthesized registers               1,977      720.6
   port buffers                          498       43.6
   repair buffers                      4,712      420.7
   repair logic                           38        3.5
   clock tree                            172       28.4
   hold buffers                        1,635      130.3
   tie cells                             376       16.4
   placed cells                       12,672     1628.4

   block fakeregfile_128x64                4     1123.6
   block lodos_slice                       4    36860.6
   taps                                5,482      159.9
   fillers                           309,437     8955.6
   decaps                                  0        0.0
   ================================ ======== ==========

Against the 1.0 GHz final revision (*Runs*, closure record), the grade's
slice has 1,455 fewer hold buffers (2,110 against 3,565) and 420 more repair
buffers, and places 1,051 fewer cells. Its top places 431 fewer.

What was not run
----------------

* The attempts G0, G2 and G3 and the trials were not signed off. G1, G4
  and G5 of the slice and the tops of ST1, ST2, R3 and R4 have sign-off
  figures, and power was measured on G4, G5 and those tops.
* The 20 ps clock lead and the 25 ps setup margin of T-P were not tried
  apart.
* A resynthesis at 909 ps was not tried, since the grade closed on the final
  revision's netlist.
* No RTL change was needed, so the fallback of the specification's section
  "Paths that do not close" was not used.
