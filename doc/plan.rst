Lodos-TU specification
======================

Lodos-TU updates the taps of a 6x6 MIMO equalizer by the delayed LMS rule.
The equalizer sends snapshots of its input samples and output errors on the
west link. For each snapshot the block correlates the errors with the samples,
scales the sum by the step size, adds it to every tap of the 36 filters, and
sends the new taps to the equalizer's FIR on the east link. The block runs at
1.0 GHz in ASAP7. It has two levels, the top ``lodos_tu`` and four copies of
the hardened slice ``lodos_slice`` (``u_slice0`` to ``u_slice3``, north to
south). Each slice owns 16 of the 64 taps of every filter.

This document fixes the behaviour at the pins bit by bit and cycle by cycle.
The Python model in ``model/`` follows it, and the testbench checks the RTL
against it. Port tables and the outcome of every conflict are in the
interface notes (*Lodos-TU interface*).

Names and parameters
--------------------

===================  ======================================================
Item                 Value
===================  ======================================================
``LANES`` (L)        5 correlation lanes a gradient; 3 to 5 are legal
Sample beats         63 + L a snapshot (68), indexed b = 0 to 62 + L
Error beats          L a snapshot (5), indexed k = 0 to L - 1
Filters              36, filter (o, i) maps input mode i to output mode o
Taps a filter        64, tap j = 0 to 63, 16 a slice
Update cycles        96 a slot, c = 0 to 95
Clock                ``clk``, 1.0 GHz in mode ``func``, 100 MHz in ``shift``
Reset                ``rst_n``, active low, synchronous
===================  ======================================================

``LANES`` is a parameter of the package ``lodos_pkg``. It changes the
multipliers, adder trees, window, error bank and snapshot length, and no
port, memory, latency or the 96-cycle update.

West link
---------

The west link carries one 128-bit beat a cycle with a valid/ready handshake.
A beat is accepted at a rising edge of ``clk`` when ``w_valid`` and
``w_ready`` are both high in the cycle that the edge ends. A beat that is
not accepted may be withdrawn or changed. Bits 127 to 124 give the beat
kind.

====  ==============  ======================================================
Code  Kind            Contents
====  ==============  ======================================================
1     sample          six input modes, 6-bit I and Q each
2     error           six output modes, 8-bit I and Q each
3     packet          one configuration packet
0,    unknown         treated as a packet and answered with status 1
4-15
====  ==============  ======================================================

Sample beat
  Mode m (0 to 5) holds bits 12m+11 to 12m. I is bits 12m+5 to 12m and Q is
  bits 12m+11 to 12m+6, both two's complement. Bits 123 to 72 are ignored.

Error beat
  Mode o (0 to 5) holds bits 16o+15 to 16o. I is bits 16o+7 to 16o and Q is
  bits 16o+15 to 16o+8, both two's complement. Bits 123 to 96 are ignored.

Packet
  Bits 123 to 120 hold the type, bits 119 to 112 the tag, and bits 111 to 0
  the payload. Payload bits that a type does not use are ignored.

====  ===========  =========================================  ==============
Type  Name         Payload                                    Default
====  ===========  =========================================  ==============
1     step         bits 3-0: step shift K, 0 to 15            K = 8
2     freeze       bits 35-0: bit 6o+i freezes filter (o, i)  none frozen
3     tap preset   bits 53-48: tap P; bits 47-24: Q value;    P = 32,
                   bits 23-0: I value, two's complement       I = 2^22, Q = 0
4     leakage      bits 4-0: 0 is off, 10 to 17 give S        off
                   (final revision only)
5     settings     none (readback and count revisions)
      read
====  ===========  =========================================  ==============

The base revision answers type 4 with status 1 (unknown) and keeps no
leakage setting. In the final revision a leakage payload other than 0 or 10
to 17 is answered with status 2 and changes nothing. A settings read changes
nothing. The readback revision answers it with status 0 and the settings in
its response (see Settings readback), while the base and final revisions
answer type 5 with status 1, as an unknown type. Every other type is answered
with status 1 and changes nothing. A step, freeze or leakage packet
replaces the setting. A tap preset packet owes one preset slot with its own
P and values.

Snapshots and framing
---------------------

A snapshot is 63 + L sample beats followed by L error beats. Sample beat b
carries x[i][b] for every input mode i, and error beat k carries the errors
of every output mode. Packets may stand between any two beats of a snapshot
and do not affect its framing. The framing reads only sample and error
beats, in the order they are accepted.

The framing keeps a count of sample beats (``nsamp``), a count of error beats
(``nerr``) and a discard flag. After reset both counts are 0 and the flag is
clear.

===========================  ==========  =================================
State                        Beat        Outcome
===========================  ==========  =================================
collecting, nerr = 0,        sample      stored as beat nsamp, nsamp + 1
nsamp < 63 + L
collecting, nerr = 0,        sample      order error, discard
nsamp = 63 + L
collecting, nerr > 0         sample      order error; this beat starts the
                                         next snapshot as its beat 0
collecting,                  error       order error, discard
nsamp < 63 + L
collecting,                  error       stored as error beat nerr,
nsamp = 63 + L                           nerr + 1; the L-th completes the
                                         snapshot, and both counts clear
discard, the last snapshot   sample      the flag clears; this beat starts
beat was an error beat                   the next snapshot as its beat 0
discard, otherwise           any         dropped
===========================  ==========  =================================

An order error drops the snapshot in progress and owes exactly one response
with status 3. The beat that completes a snapshot is its *last beat*. A
snapshot whose beats are cut off by a reset is dropped without a response.
After a reset the next sample beat starts a snapshot, so the rest of a
snapshot that a reset cut through draws one order error.

Arithmetic
----------

Errors are quantized to 5 bits as q = sat5((e + 4) >>> 3), with ``>>>`` an
arithmetic shift and sat5 saturating to -16 to 15. This applies to I and Q
separately.

For a snapshot, every tap w[o][i][j] with filter (o, i) not frozen becomes

.. code-block:: text

   G  = sum over k < L of q[o][k] * conj(x[i][63 - j + k])
   GI = sum of (qI * xI + qQ * xQ)
   GQ = sum of (qQ * xI - qI * xQ)
   D  = (G << 8) >>> K           for I and Q separately
   w' = sat24(w + D)             base revision
   w' = sat24(w + D - (w >>> S)) final revision with leakage on

Taps are 24-bit two's complement I and Q, and sat24 saturates to -2^23 to
2^23 - 1. GI and GQ fit 14 bits for L up to 5, and D fits 22 bits. A frozen
filter keeps w' = w. The right shifts round toward minus infinity.

A tap preset sets every tap to zero, except tap P of the six filters (o, o),
which it sets to the preset's I and Q values. It writes frozen filters too.

Every written tap is sent rounded to 8 bits as t = sat8((w' + 2^15) >>> 16),
for I and Q separately, with sat8 saturating to -128 to 127.

Update order
------------

A slot is an update slot (one snapshot) or a preset slot. Each slot writes
every tap once, in 96 update cycles. In update cycle c, slice s writes tap
j = 16s + 15 - (c div 6) of input mode i = c mod 6 in all six output modes.
So the east link carries 24 taps a cycle: six output modes of four slices.
Slice s needs sample beats 48 - 16s + (c div 6) to 47 - 16s + (c div 6) + L
of mode i, and its window slides by one beat every six cycles.

East link
---------

The east link carries 394 bits a cycle and has no ready. Every output is zero
in a cycle in which ``e_valid`` is low.

================  ====  ==================================================
Port              Bits  Contents
================  ====  ==================================================
``e_valid``       1     a write or a response is present
``e_kind``        2     1 tap update, 2 tap preset, 3 response
``e_index``       7     update cycle c, 0 to 95; 0 for a response
``e_data``        384   taps or a response
================  ====  ==================================================

For a write, slice s holds ``e_data`` bits 96s+95 to 96s, and output mode o
within it holds 16 bits at 16o, with the 8-bit I in the low byte and the 8-bit
Q in the high byte. A frozen filter's writes still go out, with its unchanged
taps.

For a response, ``e_data`` bits 7 to 0 hold the tag, bits 11 to 8 the packet
type, bits 15 to 12 the status and bits 19 to 16 the beat kind. An order
error's response has tag, type and kind 0. All other bits are zero, except
that the response of a settings read in the readback revision carries the
settings in bits 64 to 20 (see Settings readback), and in the count
revision also the update count in 16 bits above 64 (see Update count).

======  ================================================================
Status  Meaning
======  ================================================================
0       applied
1       unknown beat kind or packet type, nothing changed
2       value out of range, nothing changed
3       snapshot order error, the snapshot was dropped
======  ================================================================

Timing at the pins
------------------

All times are rising edges of ``clk``. An event *at edge n* is decided in
the cycle that edge n starts and takes effect in registers at edge n + 1.

Slot start and latency
  An update slot starts at the edge that accepts its last beat. Write c of a
  slot that starts at edge T is sampled on the east link at edge T + 11 + c.
  So the latency from the last beat to the first write is 11 cycles, always,
  and the 96 writes follow on consecutive cycles.

Responses
  A response issued at edge R is sampled on the east link at edge R + 11.
  A response is owed at every edge from the one that accepts its beat to the
  one that issues it, both included.

Sequencer
  The sequencer issues one thing at a time. It is free again 96 edges after
  it starts a slot, and 1 edge after it issues a response. At each edge at
  which it is free and the top is out of reset, it takes the first of these
  that applies.

  1. The preset slot of the preset packet whose response it issued at the
     previous edge.
  2. The default preset slot that follows every reset.
  3. The oldest owed response whose beat was accepted at an earlier edge.
  4. The update slot of the snapshot whose last beat is accepted at this
     edge.

Acceptance
  ``w_ready`` is high in the cycle after edge n if and only if all of these
  hold.

  * ``rst_n`` was sampled high at edges n - 3 to n - 1.
  * Fewer than four responses are owed at edge n.
  * If the framing after edge n holds 63 + L sample beats and L - 1 error
    beats, so that the next snapshot beat would be a last beat, then no
    response is owed at edge n, and the sequencer is free at edge n + 1
    with no preset slot (item 1 or 2) due there.

  So a last beat is accepted only where its slot can start at once, and
  every packet accepted before a last beat has been answered before that
  slot starts. Other beats are accepted at the full rate while responses are
  few. A beat accepted at edge n counts as owing its response at edge n, so
  a packet accepted at edge n keeps the last beat out at edge n + 1.

Settings
  A packet accepted at edge A changes the settings from edge A + 1. Each slot
  takes the step, freeze mask and leakage shift in force at the edge at which
  it starts and keeps them to its end. So a packet applies to every snapshot
  whose last beat is accepted after the packet, and to none before.

Throughput
  With back-to-back snapshots and no packets, a last beat is accepted every
  96 cycles. The 67 + L beats of the next snapshot need fewer than 96 cycles,
  so the rate is one snapshot every 96 cycles.

Reset
-----

``rst_n`` is sampled at every rising edge. Let k be the first edge at which it
is low and j the first edge after k at which it is high again (j is k + 1 for
a one-cycle reset). The top registers ``rst_n`` twice near the north edge and
holds its internal reset for one more cycle, and each slice registers the
top's reset once more. The first registered sample also clears ``w_ready``,
so the west link closes one edge before the reset clears the logic behind
it, and no beat is accepted at an edge that clears the ingress registers or
the queues.

=============================================  ===========================
Effect                                         Edges
=============================================  ===========================
``w_ready`` low                                from k + 1 to j + 2
``e_valid`` low                                from k + 2 until the first
                                               preset write
top registers cleared                          k + 2 to j + 2
slice registers cleared                        k + 3 to j + 3
default preset slot starts                     j + 2
its first write sampled on the east link       j + 13
first beat that can be accepted                j + 4
=============================================  ===========================

A beat accepted at edge k + 1 is discarded with the rest of the traffic in
flight. Reset returns every setting to its default, ends the slot in flight,
drops the responses still owed and the snapshot in progress, and frees both
banks. A preset slot with
the default values follows every reset, so the taps are always defined.
Writes sampled on the east link at edges up to k + 2 are those of the slot
that the reset ends, and none of that slot follows.

Clocks and test
---------------

There is one clock, ``clk``, with no asynchronous clock and no crossing. Mode
``func`` runs it at 1.0 GHz with ``scan_en`` low. Mode ``shift`` runs it at
100 MHz with ``scan_en`` high. Scan is full mux-D scan with 20 chains, four
in each slice and four in the top. The flow swaps flops for scan flops after
the floorplan and stitches chains by location after the first global
placement. Each top chain starts and ends on a register next to the north
edge. ASAP7's scan flop has only an inverted output, so a chain may invert
its data, and the shift test allows for it.

In the final revision and the grade, a stage after the clock tree
(``flow/10_scan_order.tcl``) orders each chain again by clock-tree leaf, the
net that drives a flop's clock pin. A link between two leaves crosses their
skew, which costs hold buffers that no functional path needs. The flops of
one leaf follow each other on a short path, and the leaves come in the order
in which the stitched chain met them, shortened as a path between the
chain's two ends. Each chain keeps its first and last flop, next to its
ports. Chains keep their lengths and their spare flops, and flops move
between chains only to gather a leaf on one chain. A leaf can stay split
where a spare flop or a chain's end holds part of it on another chain, and
one leaf at each boundary between neighbouring chains can be split to keep
the lengths. The stage takes out the buffers that the tree stage's hold
repair put on the old links, and global routing's repair buffers the new
ones that need it. The placement check reads the stitch's chain list
(``scan_chains_stitched.txt``), and every later step reads the ordered one
(``scan_chains.txt``).

Clock gates with a test enable on ``scan_en`` stop the datapath between
slots, and gate the error bank, the sample window and the settings. A stage's
clock runs while it holds or receives a valid slot cycle, so a slot drains
fully and the outputs return to zero. Every clock gate's enable is forced on
by its level's registered reset, so the synchronous reset reaches every
register.

Memories
--------

The block uses 28 ``fakeregfile_128x64`` two-port memories (8.36 um by
33.6 um, pins on the west edge on M4) behind the wrapper ``sram_2p_128x64``.

================  =====  =================================================
Memory            Count  Organisation
================  =====  =================================================
snapshot buffer   4      two banks of two; one memory holds modes 0 to 2 and
                         the other modes 3 to 5 of one sample beat a row
                         (36 bits), row b for beat b
tap memory        6 a    one an output mode; address 16i + (j mod 16); I in
                  slice  bits 23 to 0, Q in bits 47 to 24
================  =====  =================================================

Snapshots fill the banks in turn. The bank of the slot in progress gives the
window beats, 15 a slice, while the other bank takes the next snapshot and
gives the L beats of each slice's first window (its preload). A row is read
only in a cycle after it was written. The memory's Liberty is typical only,
so its paths carry a 10% derate, and timing that rests on it is an estimate.

Pipeline and latency
--------------------

=====  ========================================================  =====
Stage  Register                                                  Level
=====  ========================================================  =====
1      west input register                                       top
2      quantizer register, error broadcast, slot controls        top
3      error bank and slot start in the slice                    slice
4      complex products                                          slice
5      adder trees, tap read address                             slice
6      step shift, tap read data                                 slice
7      leakage term (final revision), taps carried (base)        slice
8      tap sum, saturation, write data                           slice
9      slice output register, taps rounded to 8 bits             slice
10     east capture register                                     top
11     east output register                                      top
=====  ========================================================  =====

Stage n of write 0 is loaded at edge T + n - 1, so the east output register
drives write c from edge T + 10 + c and the FIR samples it at T + 11 + c.
Of the 13-cycle bound, 2 cycles stay in reserve. The base revision keeps
stage 7, so the leakage term changes no latency. A tap is read at stage 5
and written at stage 8, and no tap is touched twice in a slot, so the
read-modify-write needs no bypass. Consecutive slots read a tap 96 cycles
after the earlier slot wrote it.

Floorplan
---------

The die is a 1 : 1.6 rectangle with its long edges west and east. The plan's
first estimate was 170 um by 272 um, for slices of 130 um by 62 um. With five
lanes the final revision's slice holds about 3,620 um2 of cells and taps
after placement. Utilization is the standard-cell area, taps included, over
the core less the memories and their halos, and 53% of that needs about
6,880 um2. Keeping the plan's height of 62.1 um (230 rows) gives a slice of
148.392 um by 62.1 um. The six memories take 1,685 um2 of it, and the base
revision starts at 48.8%.

The top's height is four slices, three channels of 8.5 um and the north and
south margins, and its width is the slice, a west strip of about 24 um and an
east strip of about 8 um. Stretched to 1 : 1.6 this gives a die of 180.468 um
by 288.9 um (52,137 um2). Both revisions use this outline and the same pin
file.

The four slices are stacked north to south with channels of at most 12 um.
The top's west strip (about 24 um) holds the four snapshot memories in one
column, one bank north of mid-height and one south, pins facing east, the
west-link registers along the west edge, and the quantizer, decoder,
streamer and sequencer between the memories and the slices. The east strip
(about 8 um) holds the east capture and output registers. Rows in the strips
and channels are short, so the top places its own well taps.

In a slice, samples and errors enter on the west edge and taps leave on the
east edge. The six tap memories stand in three back-to-back pairs, flush
with the south edge, each with its pins facing its own tap update logic. The
error bank, window and correlators lie west of and above the memories, and
the output register along the east edge.

The clock enters at the west edge at mid-height, between ``u_slice1`` and
``u_slice2``. The top's tree balances its registers, its four memories and the
four slice clock pins, using the insertion delay of the slice's timing view.
Registers on port paths lie within 30 ps of the mean arrival.

In the final revision and the grade (release 1.3), each memory's clock buffer
is fed from the point of the tree that lands the memory ahead of the
registers' mean, by half the difference between the hold slack of the paths
out of it and into it at the fast corner, at most 60 ps and never more than
the setup slack of the paths into it less the setup margin. Clocked with the
registers, a memory's inputs had little hold slack against its 50 ps hold
time and its outputs over 150 ps, so the inputs needed hold buffers that an
earlier clock saves (335 in a trial slice). The slices' memories then lie
about 40 to 85 ps ahead of their registers, so the middle of a slice view's
clock tree paths no longer gives its registers' mean. The slice's views come
with a small file of its registers' mean and latest arrival at each corner,
and the top balances the slices on that mean.

In the final revision's top (release 1.7), the ingress beat gate is fed
from the net of the registers' tree that clocks its 106 beat registers
closest to a lead ahead of where the tree put them. The lead is the one that
leaves repair the fewest hold buffers on the paths into the group and out
of it at the fast corner, at most 40 ps and within the setup slack of the
paths into it less the setup margin. Every ``w_data`` bit runs straight
from its input buffer to a beat register with a minimum input delay of
0 ps, and with the group clocked after the registers' mean each bit took
five to eight hold buffers. The beat registers stay within the 30 ps of the
mean that port registers keep. The grade's and the compact's tops feed
their gates at the registers' mean.

Power
-----

======  ==============================================================
Level   Grid
======  ==============================================================
slice   M1 and M2 rails, M5 and M6 straps, pins on M6; M5 straps cross
        each memory's M4 supply pins
top     M1 and M2 rails and M5 and M6 straps in the strips and channels,
        with M5 crossing each snapshot memory's M4 supply pins; M7 straps
        onto the slices' M6 pins; M8 and M9 mesh
======  ==============================================================

Slice signals use M1 to M6 and top signals M1 to M7. M8 and M9 carry power
only. The top is fed where the chip's bumps land, on a 50 um pitch for each
rail, and the feed points are on each M9 strap under each bump pad. The 3%
static IR drop is shared as 0.6% in the slice and 2.4% in the top, because
the drops add and the top carries the whole die's current. Each memory counts
at least 2 mW at 1.0 GHz.

Budgets
-------

=================  =========================================================
Budget             Figure
=================  =========================================================
latency            11 cycles, at most 13
throughput         one snapshot every 96 cycles
slice crossings    register to register; 400 ps in the slice, 600 ps in
                   the top
cells              about 26,000 a slice and 13,000 in the top, 117,000 in
                   all, with 28 memories, in the final revision
SLVT               at most 35% of the cells, at each level and in all
utilization        53% in the final revision's slices at first placement
IR drop            0.6% in the slice, 2.4% in the top
=================  =========================================================

Port budgets count from the mean clock arrival. West inputs and ``w_ready``
have 400 ps, east outputs 450 ps, and the north pins 500 ps. Inputs are
driven by ``BUFx4_ASAP7_75t_L``. Outputs see 4 fF on the west and north edges
and 6 fF on the east edge. A slice input is registered next to its pin and a
slice output comes straight from a register, so a crossing gives 600 ps to
the top's wire and logic and 400 ps to the slice.

Revisions
---------

The base revision is built and signed off first. The final revision adds
tap leakage as the ECO ``leak``, an RTL patch in ``eco/leak/`` that make
applies to a copy. It is implemented again on the base's outline, pins,
macro places and power grid. The slice's input ``ctl_leak`` exists in the
base, where the top ties it to off. The final revision is also closed at
1.1 GHz, as the speed grade below. Release 1.2 adds the readback revision,
the final revision with a settings read made as a metal-only ECO (see
Settings readback). Release 1.4 adds the compact derivative, the final
revision laid out again on a smaller outline (see Compact derivative).
Release 1.5 adds the count revision, the readback revision with an update
count made as a second metal-only ECO (see Update count).

Speed grade 1.1 GHz
-------------------

The 1.1 GHz grade is the final revision closed again with mode ``func`` at
909 ps. It is a drop-in for the final revision's 1.0 GHz part. The RTL, the
testbench, the top's outline and pin file, the slice's outline and the
latency of 11 cycles are the final revision's. Of the targets, only the
period of mode ``func`` changes, and every other one holds. The
figures that the grade's layout must meet are these.

=========================  ==================================================
Item                       Grade
=========================  ==================================================
``clk`` in mode ``func``   909 ps (1.1 GHz)
``clk`` in mode ``shift``  10 ns (100 MHz), as in the 1.0 GHz part
uncertainty                30 ps setup, 8 ps hold
derates                    5% OCV on cells and nets
SLVT                       at most 35% of the cells, at each level and in all
port budgets               west 400 ps, east 450 ps, north 500 ps
IR drop                    0.6% in the slice, 2.4% in the top
memory power               at least 2.2 mW a memory at 1.1 GHz
=========================  ==================================================

The port budgets stay in picoseconds, not in shares of the period, because
the equalizer's and the FIR's own registers and wires set them.

The grade's sign-off configurations are ``lodos_slice_1100`` and
``lodos_tu_1100``, and you build its layouts in ``build/grade_1100`` with
``make grade-layout``. The grade lays out the final revision's own
synthesized netlists and does its speed work in the layout stages, so the
slice's first placement starts at 53%, as the final revision's does. A
resynthesis at 909 ps may count as one attempt only if its first placement
stays at 53%. Each configuration has a ``[frozen]`` table on the base
revision's layout of the same level, which holds the outline and the pins,
and at the top the pin order as well.

Constraints by mode
~~~~~~~~~~~~~~~~~~~

The grade's constraint files are in ``constraints/grade_1100/``. The period
is set once, in each level's ``func`` file. The ``shift`` files and the
top's port file are links to the 1.0 GHz files. The slice's port file is
the grade's own because it carries the crossing split, and the top's
``func`` file adds the scan-input exception.

Crossing split
~~~~~~~~~~~~~~

Each slice crossing is register to register. The top's side of a crossing
is the slice's input or output delay, and the slice keeps the rest of the
909 ps. The split is derived from the top's measured need, taken at global
route at SS on a trial top laid out with the grade's top settings and the
final revision's slice views (trial T-K in ``runs/grade_1100.rst``).

.. list-table::
   :header-rows: 1
   :widths: 34 36 12 18

   * - Slice ports
     - Top's need
     - Top's share
     - Slice's share
   * - ``err_data``, ``ctl_freeze``, ``ctl_preset*``, ``ctl_step``,
       ``ctl_leak``, ``rst_n``, ``scan_en``, ``scan_in`` (inputs)
     - 570 ps (``err_data`` into the farthest slice), ``rst_n`` 566 ps,
       control words 487 to 533 ps
     - 600 ps
     - 309 ps
   * - ``err_lane``, ``err_valid``, ``ctl_start``, ``smp_*`` (inputs)
     - 491 ps (``smp_data``; 508 ps in trial T-J), ``ctl_start`` 478 ps,
       ``err_valid`` 449 ps, ``err_lane`` 444 ps
     - 520 ps
     - 389 ps
   * - ``tap_*`` (outputs)
     - under 350 ps
     - 600 ps
     - 309 ps
   * - ``scan_out`` (outputs)
     - the 500 ps port budget and 55 to 95 ps of wire to the north edge
     - 600 ps
     - 309 ps, into the wire's load of 36 fF

The slice's own sign-off checks its share, so a slice that takes more than
its share fails its own run before the top is laid out on it. The error
bank's input registers stay next to the ``err_`` pins, because they end the
top's worst crossing. Minimum output delays stay 0, and the minimum input
delays are those of the section Slice input budgets. ``scan_en``
and ``scan_in`` take the first row's split with no measured need, because
``scan_en`` is constant in mode ``func`` and the paths from ``scan_in`` are
excluded there.

Scan-input exception
~~~~~~~~~~~~~~~~~~~~

In mode ``func`` of the top, and in no other mode or level, the grade's
constraints exclude the paths from the ``scan_in`` ports through the
slices' ``scan_in`` pins.

.. code-block:: tcl

   set_false_path -from [get_ports {scan_in[*]}] -through [get_pins {u_slice*/scan_in[*]}]

With ``scan_en`` held low, a slice's ``scan_in`` pins feed only the SI pins
of scan flops that select D, so these paths carry no data in this mode. They
stay timed in mode ``shift``, and the slices' scan outputs stay timed in
both modes.

``make check-scan-inputs-grade`` proves the exception on the routed
netlists. It links the top with its four slices' own netlists, reads the
grade's ``func`` constraints with their case analysis on ``scan_en``, and
walks forward from every slice ``scan_in`` pin over every cell arc,
including arcs that a constant blocks. It fails unless every endpoint
reached is the SI pin of an ``SDFH`` scan flop whose SE pin is at logic 0
under the case analysis and has the ``scan_en`` port in its fan-in. It also
fails when it finds no slice ``scan_in`` pin, or a pin that reaches no
endpoint. ``make check-scan-inputs-damaged`` shows it failing on the
``func`` constraints without the case analysis, and on a copy of the slice
netlist in which ``scan_in[0]`` also drives a flop's D pin.

Layout
~~~~~~

The error bank's input registers, the last lane of its active register and
its staged lanes, are kept in a box beside the ``err_`` pins, and repair
buffers and sizes their fan-out to the correlators. Slice repair aims 30 ps
past the setup target instead of 10 ps, because the
correlators' gradient cones meet 909 ps with little in hand. Hold is
repaired to 13 ps past the 8 ps uncertainty instead of 20 ps. Over the
endpoints that repair reaches, the sign-off read hold up to 12.5 ps worse
than repair's estimate at global route, so an endpoint that repair leaves at
13 ps still passes. At global route the hold delay goes in RVT buffers
(``BUFx2_ASAP7_75t_R``) that are held from resizing. Each is placed on the
pin nearest the endpoint of the short path whose setup slack pays for the
delay with the setup margin to spare. So no hold buffer sits on a pin of a
late path, and no later repair makes one SLVT. The ECO stage repairs hold
only at endpoints that fail.

The top keeps the repair margins of the 1.0 GHz part. The slices' scan
outputs run on M6 and M7, and repair's repeaters are taken out of them, so
the slice's own driver drives the bare wire, which is faster than the
repeated one. The error and control crossings keep the router's layers,
because laying them on M6 and M7 as well left detailed-routing faults (trial
T-M). The quantizer's error register feeds all four slices alike, so it is
kept midway between them, in two boxes beside the middle slices. Each box
is 8 um wide and 20 um high, and the 16 um gap between the boxes keeps the
middle channel free for the wires that enter it. Of the reset's registers,
only the one that samples ``rst_n`` stays at the north edge. The reset
register behind it feeds every register of the die and the slices' ``rst_n``
pins, and from the edge its paths missed 909 ps. Global routing keeps a
fifth of M6 back, in place of a tenth, because nets that drop from M7 at a
slice's corner otherwise left faults there. The clock tree keeps the scheme
of the 1.0 GHz part. The slices' registers are aimed 6 ps ahead of the
top's, and a port register clocked more than 6 ps from the mean moves to a
nearer leaf.

The figures of the grade's trials and runs are in ``runs/grade_1100.rst``.

Power at 909 ps
~~~~~~~~~~~~~~~

Dynamic power grows by about 10% with the clock, so the IR drop of each
level is checked again against its share. The sign-off's power workload is
the final revision's sustained workload with the testbench's clock at
909 ps (``test=workload,final_revision +period_ns=0.909``).

Paths that do not close
~~~~~~~~~~~~~~~~~~~~~~~

A class of paths that still misses after three different, well-founded
attempts stays pending with its best figure and cause. Its run record then
names the RTL change that would close it and keep the 11 cycles, either the
step shift sharing stage 7 with the leakage term or a copy of the
quantizer's error register for each slice row. A change of latency makes a
different part, not this grade.

Settings readback
-----------------

The readback revision lets you read the settings back. It is the final
revision with the ECO ``readback``, an RTL patch in ``eco/readback/`` that
make applies to a copy of the final revision's RTL. Its layout is a
metal-only change of the routed top of its grade, made on spare cells that
the final revision and the grade carry from release 1.2 on. The base revision
stays byte for byte as released in 1.0, without spares and without the
readback. The base and final revisions answer type 5 with status 1. The
1.1 GHz grade is the final revision and answers the same way, and its
readback top is the readback revision at 1.1 GHz.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Name
     - What it is
   * - ``readback``
     - the ECO, an RTL patch in ``eco/readback/`` on the final revision's RTL
   * - ``lodos_tu_readback``
     - the 1.0 GHz top with the ECO, made from the final revision's routed
       top with spares, with the limits of ``lodos_tu``
   * - ``lodos_tu_1100_readback``
     - the 1.1 GHz top with the ECO, made from the grade's routed top with
       spares, with the limits of ``lodos_tu_1100``
   * - ``lodos_slice_leak``, ``lodos_slice_1100``
     - the slices with spares, each serving both tops of its grade (the
       final or grade top and its readback top), since the ECO changes no
       slice
   * - ``lodos_slice``, ``lodos_tu``
     - the base revision, unchanged

Read response
~~~~~~~~~~~~~

A packet of type 5 (settings read) has no payload. In the readback revision
it is answered with status 0, and its response carries the step shift, the
freeze mask and the leakage shift in ``e_data`` above bit 19. Bits 19 to 0
are those of every response.

=========  ==================================================================
Bits       Contents of ``e_data``
=========  ==================================================================
7-0        tag of the read packet
11-8       type, 5
15-12      status, 0
19-16      beat kind, 3
23-20      step shift K
59-24      freeze mask, bit 24 + 6o + i for filter (o, i), in the order of
           the freeze packet's payload
64-60      leakage shift S as stored, 0 for off or 10 to 17
383-65     zero
=========  ==================================================================

The bit positions were chosen where the east strip's spare cells stand. Bits
20 to 64 belong to slice 0's part of ``e_data``, whose capture registers are
placed in the east strip beside slice 0, from y = 239 um to 259 um in both
grades' tops of release 1.6. The east strip holds a spare group every 12 um with eight AND-OR
gates each, and seven of those groups (56 AND-OR gates) lie within 36 um of
these 45 capture registers. The patch puts one AND-OR gate in front of each
of them, so every readback bit finds a spare gate close to its register.

Cut-off
~~~~~~~

The values are read from the settings registers as the response enters the
east capture register, nine edges after the sequencer issues it. They are not
carried with the packet, because a response passes eight delay stages in the
sequencer, and 45 bits would need 360 flops there. Read at the capture
register, the patch needs no register of its own.

Let the sequencer issue the read's response at edge R. Then ``e_valid`` is
high after edge E = R + 10, and the response is sampled on the east link at
edge R + 11, as every response is. It shows every setting packet accepted at
the west pins up to edge E - 3, and none accepted after it. A setting packet
accepted between the read packet and that edge shows too. With the sequencer
idle, a read accepted at edge A is issued at A + 1, so setting packets
accepted from A + 1 to A + 8 show in it and those from A + 9 on do not. To
read a given state, send no setting packet until the response is back.

Otherwise a read is handled as any other packet. Its response takes its
place in the response queue, counts toward the four owed responses (so
``w_ready`` falls while four are owed), and is dropped by a reset. The latency
of 11 cycles, the throughput, the ports, the pins and every other rule are
those of the final revision.

Spare cells
~~~~~~~~~~~

Spare cells are part of release 1.2's base layers in ``lodos_slice_leak``,
``lodos_tu_leak``, ``lodos_slice_1100`` and ``lodos_tu_1100``. They are
planned from the data flow and fixed before any patch is mapped. The layout
stage ``7_spares`` (``flow/7_spares.tcl``) adds them after global placement
and before the scan stitch, following each level's plan in
``flow/spares_lodos_tu.tcl`` and ``flow/spares_lodos_slice.tcl``.

For each group, the stage queries the rows near the group's point for free
sites, clear of fixed cells, blockages and every macro's or block's halo, and
places the group's cells there as fixed (``FIRM``). Every gate input and every
flop's D pin is tied low through ``TIELOx1`` cells, one for 24 inputs. Gate
outputs are left open, and the gates are held from repair (``dont_touch``).
Spare flops are ``SDFHx1`` scan flops on the clock and ``scan_en`` with only
D tied, so the stitch puts them on the chains, and a later ECO that uses a
spare flop finds it already scanned. All spares are LVT (``_ASAP7_75t_L``),
so no ECO moves the SLVT share toward its cap. The slice's first placement is
untouched at 53%, and the records count the spares apart from the cell
census.

A group holds gates of nine functions (``INVx1``, ``INVx3``, ``BUFx2``,
``BUFx4``, ``NAND2x1``, ``NOR2x1``, ``AO21x1``, ``OA21x2`` and ``XOR2x2``)
and one ``SDFHx1``. The mix comes from the level's census of logic functions
at that stage. Each function gets at least one gate, and the rest
are shared in proportion to the count of its family, with the strengths of a
family splitting its count. Buffers count as many as inverters, because
synthesis leaves almost none and repair adds them later.

==================================  =======  ==========================
Family in the census                Top      Slice
==================================  =======  ==========================
inverters                           1,357    5,411
buffers                             3,064    555, counted as 5,411
NAND and AND                        535      922
NOR and OR                          567      935
AND-OR, majority included           614      3,405
OR-AND                              193      2,184
XOR, full and half adders included  4        3,397
==================================  =======  ==========================

A top group of ten cells holds one of each of the nine functions and a flop,
so the census leaves the top's mix at one of each. The east strip builds the
east link's formats, so its groups take seven more ``AO21x1`` each, eight in
all. The west strip holds the settings and the ingress state that a patch
carries across the die, and its ``SDFHx1`` registers can't drive such a
crossing within the slew limit (80 um at most at SS), so its groups stand
every 12 um as the east strip's do, and each takes three more ``INVx3`` and
one more ``BUFx4``, four strong inverters and two strong buffers in all.

The top's spare plan is its second. The first had west groups 25 um apart
with one strong inverter and one strong buffer each (708 spares, 5.4%). The
readback patch mapped onto it and routed, but its 45 settings nets, each
about 190 um from the west strip to the east strip, came out with up to
0.76 ns of slew at SS against the limit of 0.32 ns, and only 6 strong
drivers stood within 35 um of the settings registers against the 45 that
the nets need. The second plan is a new base-layer layout of both tops and
counts as the second attempt. It costs the top no routing, because its rows
are about 17% full, but it holds 7.0% of the top's cells, above the 5% that
was planned.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Top
     - Slice
   * - share of placed cells
     - 7.0% of the 13,111 of release 1.1 (about 5% planned)
     - about 2% of the 26,025 of release 1.1
   * - groups
     - 66, with 24 along the west strip and 24 along the east strip, each
       11.95 um apart, and 6 in each of the three channels at most 25 um
       apart
     - 14, on a grid of 18.3 um by 20 um over the logic, none inside a
       memory's halo
   * - a group
     - one of each function and one ``SDFHx1``, seven more ``AO21x1`` in
       the east strip, and three more ``INVx3`` and one more ``BUFx4`` in
       the west strip
     - 5 ``INVx1``, 5 ``INVx3``, 4 ``BUFx2``, 4 ``BUFx4``, 2 ``NAND2x1``,
       2 ``NOR2x1``, 5 ``AO21x1``, 4 ``OA21x2``, 5 ``XOR2x2`` and one
       ``SDFHx1``
   * - spares
     - 924 (234 ``AO21x1``, 138 ``INVx3``, 90 ``BUFx4``, 66 of each other
       gate and 66 flops), 7.0%
     - 518, 2.0%
   * - tie cells
     - 90
     - 42
   * - scan chains, base revision
     - 491, 492, 492, 492
     - 1,081, 1,082, 1,082, 1,082
   * - scan chains with spares
     - 510, 511, 511, 511
     - 1,131, 1,132, 1,131, 1,132

The chains with spares are the same in the final revision, the grade and
their readback tops.

ECO flow
~~~~~~~~

The ECO is a scripted layout stage on a routed top with spares, not a hand
edit, and it serves any later patch too. You build both readback tops with
``make readback-layout``. The stage's scripts are ``flow/eco_patch.py``,
``flow/eco_assign.py`` and ``flow/eco_spares.tcl``.

1. The readback RTL is synthesized. That netlist is ``files.synth`` of the
   readback configurations and the reference for equivalence.
2. The patch is found. Each register's next state, clock-gate enable, output
   and macro input of the layout's netlist is compared with the new netlist,
   by random signatures and then by proof. From each differing point the
   stage walks down through matching gates to the deepest single pin that
   rectifies it. The patch is the new netlist's cone for that pin, down to
   nets that the layout already has.
3. The patch is mapped onto the spare functions alone, by synthesis
   restricted to the spare masters. The patched netlist is then compared
   with the new netlist by random signatures and proved equal to it by the
   equivalence checker, registers paired by name. The stage stops on a
   difference and on a proof without an answer. Each patch cell, from the rectified pins
   back toward the inputs and the hardest to place first, gets the free
   spare of its function that adds the least wire to its drivers and loads
   placed so far. An inverter or buffer on a long path (a layout driver more
   than 60 um from its loads) becomes the path's repeater instead, the spare
   that keeps both stages within reach of their drives (a register drives
   80 um within the slew limit at SS, an x1 inverter 160 um, a stronger one
   210 um). Where none does, it stands by its loads and a buffer beside the
   driver repeats its input, as any other long input gets. A far driver is
   left out of the wire that places a cell, since its repeater takes that
   net. A layout register's reach counts its whole net, the wire it drove
   before the patch included, and where no single buffer closes a long
   input, up to three buffers repeat it in a row (release 1.3). Nets of more
   than 8 loads are split among strong spare buffers, and the spares are
   reconnected. No cell is added, removed, moved or resized, and the stage
   stops if any cell's master or place differs from the layout with
   spares.
4. Only the changed nets are routed, by an incremental global route of the
   nets whose pins changed and then a detailed route. Fillers are left as
   they are.
5. The readback top is signed off whole. Its ``[frozen]`` table on the
   routed top with spares keeps ``base_layers``, ``pins`` and ``outline``,
   which proves that the cells and their places, fill included, are those of
   the layout with spares. The equivalence checks compare the routed netlist
   with the resynthesized RTL.

The stage fails when no free spare of a function lies within its reach of
120 um of added wire. The settings' nets have most of a cycle to spare even
at 909 ps, so that reach costs them no timing.

In the layouts of release 1.6 the readback patch has 99 cells. It takes 6
spare buffers on the readback select, which has 45 loads, and 5 buffers in
the 1.0 GHz top (12 in the grade's top) beside the drivers of long nets
whose inverter could not repeat them, or that have no inverter.

=============  =====  =========================================================
Spares         Count  Use
=============  =====  =========================================================
``AO21x1``     45     one a readback bit, in front of its capture register's
                      reset gate
inverters      43     mainly the settings bits, 41 of which exist in the
                      layout only as the settings registers' inverted
                      outputs, most of them ``INVx3`` repeaters in the west
                      strip
``NAND2x1``    7      the decode of type 5 and the change of status
``NOR2x1``     4      the decode of type 5 and the change of status
buffers        11     the readback select (6) and long nets (5, or 12 in
                      the grade's top)
=============  =====  =========================================================

The AND-OR gate stands in series on the tap crossing of each readback bit.
These 45 crossings (``u_slice0/tap_data[20]`` to ``[64]``) keep the top's
600 ps share with positive slack in the flat timing of both grades, which
``make check-flat-readback`` and ``make check-flat-readback_1100`` check pin
by pin. The ECO record (``runs/eco_readback.rst``) gives these paths and a
table of the spares used and free by function and place.

A patch that needs a base-layer change is not a metal-only ECO. If a patch
does not fit the spares, its record names the functions or places that ran
short. A second spare plan is then a new base-layer layout and counts as an
attempt.

Power and area recovery (release 1.3)
-------------------------------------

Release 1.3 lays out the final revision and the grade again, with their
spares, to take back area and power that closure spent without need. Their
base layers have not gone to tape-out. The RTL, the testbench, the outline,
the pins, the latency, the spare plans and the sign-off limits stay as they
are, and the base revision stays byte for byte as released in 1.0: every
measure below is set in the final revision's and the grade's own files
(``flow/final_lodos_slice.tcl``, ``flow/final_lodos_tu.tcl``, the grade's
settings, ``constraints/final/`` and the make variables of their builds),
and ``make check-release-base`` compares the rebuilt base's routed DEF and
GDS with release 1.0's.

In release 1.2 about a seventh of the die's cells were hold buffers, 89% of
them in the slices, and half of the top's cells were buffers. The record
*Power and area recovery* (``runs/recovery.rst``) gives the baseline of
each level, the cause of each class of waste and what each measure saved.

=====================  ======================================================
Measure                Means
=====================  ======================================================
hold where the         modes ``func`` and ``shift`` timed together in every
sign-off sees it       repair, constraints read again once parasitics are in
                       place, no hold repair at the clock tree, a margin at
                       global route equal to the measured gap, and a routed
                       target on the flow's own extraction
scan order             each chain ordered by clock-tree leaf after the tree
                       (see Clocks and test)
slice input budgets    each slice input's minimum delay from the top's
                       earliest arrival at it, less a margin
memory clocks          each memory clocked ahead of the registers by half the
                       difference of its hold slacks (see Clocks)
top placement          timing-driven placement adds no buffers, repair
                       buffers the placed nets
thresholds             none: the standard cells leak about 0.1 mW of the
                       die's 3.7 mW, the rest is the memories'
=====================  ======================================================

Hold margins
~~~~~~~~~~~~

Hold is repaired at global route to a margin equal to the largest gap that
was measured at that level between the repair's estimate and the sign-off's
extraction, over the endpoints within 30 ps of their limit, and never below
it. The routed extraction of the flow is then repaired to a target of 5 ps,
which covers the largest gap between it and the sign-off's (4.6 ps). The
register file's pins get 10 ps more in the routed repair, because its
Liberty is typical only and its 50 ps hold time is covered otherwise only
by the 10% derate.

===================  ==========  ==========================================  ========
Level                Gap         Build                                       Margin
===================  ==========  ==========================================  ========
final slice          12.4 ps     release 1.2 (run R5)                        12.5 ps
final top            19.8 ps     trial top P8, a sequencer register          20 ps
grade slice          12.6 ps     trial slice P8                              13 ps
grade top            19.4 ps     trial top P4, the ingress registers         19.5 ps
===================  ==========  ==========================================  ========

Each margin covers the largest gap of the builds measured, release 1.2's
(``make recovery-hold``) and the recovery's trial layouts. On R7 every gap
at global route lies within its margin, as the record *Power and area
recovery* shows. The
constraints are read again after the parasitics, because the port budgets
count from the register nearest the mean clock arrival, which the
constraints pick as they are read. Read before any parasitics, they picked
one that put the ports' hold up to 30 ps off the sign-off's.

Both repairs time mode ``shift`` beside mode ``func``, so that no timed path
is left out and a scan path ends no thinner than a functional one. In the
grade, mode ``func`` leaves the slices' scan inputs out, and in release 1.2
no repair saw them. Their hold was also short at its source: the top drives
``u_slice0``'s scan inputs about 2 to 6 ps ahead of that slice's registers'
mean, against the slice's assumed minimum of 0 ps. The slice input budgets
below now carry that.

Slice input budgets
~~~~~~~~~~~~~~~~~~~

Each slice input bus's minimum delay is the earliest arrival of the top at
any of its pins over the four slices, counted from the slice's own mean clock
arrival at the fast corner in the flat timing, less a margin. A bus that the
top drives ahead of the slice's registers gets a minimum below 0 ps. The
minimum is set by bus, because a single pin's arrival moved by up to 100 ps
between two builds of the top and a bus's earliest by at most 45 ps. ``make
input-min-leak`` and ``make input-min-grade`` write them
(``constraints/final/lodos_slice_input_min.sdc`` and
``constraints/grade_1100/lodos_slice_input_min.sdc``) from a routed build
whose top has every other measure, and the project's flat timing check fails
when the top's earliest arrival at a slice pin falls below the slice's
minimum. A bus's margin is the larger of 20 ps and the spread of its
earliest arrival among the trial tops that made the file: four for the final
revision and for the grade (runs P5 to P8), and two for the compact
derivative (runs K3 and K5, ``make input-min-compact``). Each file's header
names its runs, and each bus its margin.

Top
~~~

Timing-driven placement leaves the netlist alone. In release 1.2 it added
3,069 buffers on nets of a rough placement, which stayed. Repair buffers
the placed nets instead.

The readback ECO needs drive and slack on the 45 settings registers' nets
and on the response path into the east capture register. No threshold or
downsizing pass runs in this release, and the readback stage is run on each
candidate layout before a measure is kept. Both readback tops are made again
on the recovered layouts by the same stage and signed off with
``[frozen]`` ``base_layers`` against them.

Compact derivative (release 1.4)
--------------------------------

The compact derivative is the final revision, with its spares, laid out at
1.0 GHz on an outline about a tenth smaller than release 1.0's, for a chip
that has a smaller slot for the block. It places the final revision's
synthesized netlists and spare plans on a floorplan, pin file, power grid
and clock trees of its own, and is closed on its own. Function, ports,
their edges and order, the latency, the spare plans and every target other
than the outline and the slices' starting utilization are the final
revision's. The RTL and the testbench do not change. The base revision, the
final revision, the grade and both readback tops stay as released in 1.3.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Compact derivative
   * - builds
     - ``build/compact/lodos_slice`` and ``build/compact/lodos_tu``, made by
       ``make compact-layout``
   * - settings
     - ``flow/compact_lodos_slice.tcl`` and ``flow/compact_lodos_tu.tcl``,
       read after the final revision's by every stage and by the floorplan,
       pin and check scripts (``DERIVATIVE_SETTINGS_<level>``)
   * - constraints
     - ``constraints/compact/``
   * - sign-off configurations
     - ``lodos_slice_compact`` and ``lodos_tu_compact``, with the locked
       limits files of the same names
   * - bump file
     - ``signoff/lodos_tu_compact_bumps.toml``
   * - hand-off views
     - ``build/handoff/compact``

Outline
~~~~~~~

The slices start at 65% utilization in place of 53%. Utilization is
counted as in the final revision, as standard cells and taps over the core
less the memories and their halos, with the spares apart. At its first
placement the final revision's slice holds about 3,600 um2 of cells and
taps at 52.9%, and its memories with their halos take about 1,960 um2 of
the core. At 65% a slice therefore needs about 5,530 um2 of free area and
a core of about 7,490 um2.

The slice is 205 rows tall between its 1.08 um margins, so its height is
2 x 1.08 + 205 x 0.27 = 57.51 um. That is exactly 213 of the top's rows,
and the slices keep the top's row grid. The width then comes to about
137.5 um. The outline was fixed after the compact slice's first placement
(run K1) at 137.7 um by 57.51 um.

.. table:: First placement of the compact slice, run K1

   ===============================  ============
   Figure                           K1
   ===============================  ============
   cells and taps                   3,592.6 um2
   free area                        5,536.5 um2
   utilization, spares apart        64.9%
   spare cells                      54.9 um2
   utilization with the spares      65.9%
   ===============================  ============

The top is four slices, three channels and the north and south margins
tall. Its width is a west strip of 24 um, the slice and an east strip of
8 um, and the slices stand at x = 24 um. Stretched to 1 : 1.6 this gives a
die of 169.776 um by 271.89 um (46,160 um2, 88.5% of release 1.0's
52,137 um2), with channels and margins of 8.37 um.

The limits carry the outline as goals on ``die_area_um2``, both derived
from one slice figure. The slice's goal is 1% over the estimate of about
7,910 um2. The die's goal is what a slice at its goal gives with 32 um of
strips at 1 : 1.6, with the outline snapped to sites and rows, so a slice
within its goal can't push the die over its goal.

=====  ==================  ============
Level  Goal                Outline
=====  ==================  ============
slice  at most 7,990 um2   7,919 um2
top    at most 46,900 um2  46,160 um2
=====  ==================  ============

Slice and top floorplan
~~~~~~~~~~~~~~~~~~~~~~~

The slice keeps the final revision's arrangement. The six memories stand
in three back-to-back pairs flush with the south edge, each with its pins
facing its own tap update logic, which leaves about 20.7 um (77 rows)
above them. The error bank, window and correlators lie west of and above
the memories, and the output register along the east edge.

In the top, the snapshot memories stay in one column in the west strip, one
bank north and one south of mid-height, and the clock enters at mid-height
on the west edge, between ``u_slice1`` and ``u_slice2``. Of the reset's
registers, only those that sample ``rst_n`` stay at the north edge (see
Reset branch).

Pins
~~~~

The compact has a pin file of its own, which ``flow/pins.py`` writes from
queries of the placed macros, with the slices' pins facing the top's. Every
pin keeps its name, edge, order and layer, at places spread over the
compact edges.

=====  ==========  ==========  ==========
Level  West        East        North
=====  ==========  ==========  ==========
slice  249 on M4   110 on M4   none
top    131 on M4   394 on M4   42 on M5
=====  ==========  ==========  ==========

The floorplan check holds each edge's pin order to the base revision's
placed level, whose order the final revision keeps. Each compact sign-off
configuration holds it to the final revision's routed level with a
``[frozen]`` table that keeps ``pin_order``.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The chip's bumps keep their 50 um pitch, their 16 um pads and their places
from the block's south-west corner, VDD at 12.5 + 50k um and VSS at
37.5 + 50k um in both axes. On the compact die VDD keeps 24 bumps (four
columns of six), but VSS falls from 18 to 15 (three columns of five),
because its row at y = 287.5 um lies off a die 271.89 um tall. The IR drop
shares stay at 0.6% in the slice and 2.4% in the top.

Scaled at first order with the current per bump, the top's 2.03% of
release 1.3 would become 2.03 x 18 / 15 = 2.44% on 15 VSS bumps, over its
share. The top's mesh was therefore chosen on the IR estimate of the first
placed compact top (``make ir-estimate``, see the record *IR drop estimate
before routing*), with the power of R7's sign-off tables (217.8 mW for the
die). That estimate found VDD, not VSS, to be the rail that binds. The
slices' centre column at x = 92.85 um lies about 20 um from the nearest
column of VDD bumps (x = 112.5 um) and 5 um from a column of VSS bumps
(x = 87.5 um).

.. table:: IR estimate of the first placed compact top, by M9 mesh

   =============================  ==================  ==================
   M9 straps, width and pitch     VDD                 VSS
   =============================  ==================  ==================
   2.0 um on 6 um, as released    2.157% (15.1 mV)    1.602% (11.2 mV)
   3.0 um on 8 um                 2.097%              1.508%
   4.0 um on 10 um, chosen        1.805% (12.6 mV)    1.359% (9.5 mV)
   5.25 um on 12.5 um             1.865%              1.401%
   6.5 um on 15 um                1.966%              1.297%
   9.0 um on 20 um                2.175%              1.359%
   =============================  ==================  ==================

The compact top's M9 straps are 4.0 um wide on a 10 um pitch for each rail.
The pitch divides the bump pitch, so every pad lies over its rail's straps
in the same way, two straps under each pad, except one under each pad of
the east column of VDD bumps at the die's edge. M8 keeps the released mesh, 2.0 um straps on a 6 um pitch. On
release 1.3's top the estimate read 5% under the sign-off on VDD and 10%
over it on VSS (run IE1). Corrected by those, the chosen mesh comes to
about 1.90% and 1.24%.

The bump script writes the compact's feed points, 42 on VDD and 30 on VSS,
into the compact's own bump file, from the inputs that the compact's
settings give it. The released bump file is never written by a compact
build.

The slice's drop was expected to rise with its current density, to about
0.43 x 65 / 52.9 = 0.53%. On the compact slice's clock tree stage the
estimate read 0.526% on VDD and 0.461% on VSS, where release 1.3's slice
reads 0.561% and 0.493% by the same method and 0.422% and 0.394% in its
sign-off. The compact slice's sign-off in run K3 read 0.412% and 0.390%,
and run R8 read 0.412% and 0.389% in the slice and 1.889% and 1.073% in
the top.

Reset branch
~~~~~~~~~~~~

In release 1.3 repair builds its own tree on the reset register's net, and
the earliest arrival at a slice's ``rst_n`` moved by up to 106 ps between
trial tops. The final revision's slices therefore take ``rst_n`` with a
margin of 105.7 ps on its minimum delay. The compact top plans this branch
instead (``flow/reset_branch.tcl``), so the slices see the same arrival
from one build to the next.

The reset register stands 2 um west of the slices, midway between their
``rst_n`` pins. It drives a short net to two cells. The first is the
branch's root, an ``INVx8``, or a ``BUFx12f`` where the polarity at the
pins asks for a buffer. The second is a ``BUFx8`` that takes the
register's other loads, which repair then buffers freely. The root drives a
trunk down the slices' west edges, and a ``BUFx4`` leaf beside each slice's
``rst_n`` pin drives that pin alone. Each cell is placed from queries of
the slices' pin places. The cells and the branch's nets are held through
repair (``dont_touch``), except the register and its output net, which stay
open to the scan order stage so that it can link the register into its
chain.

Earliest ``rst_n`` arrival at the slices, at the fast corner, from the
slice's mean clock arrival:

=====  ========  ===================================================
Run    Arrival   Note
=====  ========  ===================================================
K3     74.5 ps
K4     121.7 ps  its registers' tree clocked 84 ps late (see Closure)
K5     73.8 ps
=====  ========  ===================================================

Closure
~~~~~~~

The closure measures of release 1.3 apply as they stand (see Power and
area recovery). The compact's settings change only what its own trials
measured.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Item
     - Compact
     - Final revision
   * - hold margin at global route, slice
     - 8.5 ps, over the largest gap of 8.3 ps in run K3
     - 12.5 ps
   * - hold margin at global route, top
     - 13.5 ps, the largest gap in run K3 (13.5 ps at a reset register's
       scan input)
     - 20 ps
   * - slice input minimums
     - from the compact's trial tops K3 and K5, with a margin of at least
       20 ps
     - from release 1.3's trial tops
   * - crossing band beside the slices' west edges
     - 2 um
     - 4 um
   * - M6 channel straps
     - offset to keep 0.3 um from the slices' north and south edges
     - the base's offset
   * - memory clock feeds
     - only points that keep the registers' and the slices' mean arrival
       within 5 ps of the tree's balance
     - no bound

The routed hold repair to 5 ps in modes ``func`` and ``shift``, with 10 ps
more at the memories' pins, the scan order by clock-tree leaf, the
memories clocked ahead of the registers, the top's crossings on M5 to M7
and repair at the limits of slew, capacitance and fanout alone are
those of release 1.3.

Three settings came from the trials. At the base's offset one M6 channel
strap overlapped slice 2's north edge, and detailed routing left a spacing
fault at its corner (K1). A 4 um band took the tracks where the crossings
turn into slice 2's pins, and global routing ended 13 tracks over (K2),
against 1 with a 2 um band (K3). The best memory feeds for the aim lay on
the net that drives the registers' root, and their wire clocked every
register of the top 84 ps late (K4), which the clock check caught.

Isolation and checks
~~~~~~~~~~~~~~~~~~~~

The released builds must not move. The compact's inputs to shared scripts
are given only in its own settings and written to its own files. ``make
check-release-final`` compares 98 files of the final revision's, the
grade's and both readback tops' builds with release 1.3's (run R7, commit
b834f0f), as ``make check-release-base`` does the base revision's with
release 1.0's. It compares the routed DEF, the GDS with its dates set to
zero, the netlists and scan chains, the slices' views and clock files, the
constraints that the views were made from, the synthesized netlists and
the patched RTL. It
also compares the sign-off inputs that shared scripts write, because those
can change while every layout stays the same: the committed input
minimums and bump file, and the feed points that ``flow/bumps.py`` writes
again from each released top. ``make check-release-final-damaged`` shows it
failing on a changed released bump file, on the bump script run with
another pitch default (45 um), on a moved cell and on a missing clock file.

``make checks`` takes the compact as a sixth build, with the final
revision's RTL and its own layout and constraints: scan shift, four-state
reset, flat timing with the slices' input minimums, clock arrival, the
scan inputs, SLVT share, the slice's utilization (65% within 1 point) and
the channels, and the latency of the final revision's RTL. It also runs the
floorplan check on both placed compact levels (pin sides and order,
keep-outs, macros, chains and routing layers). CI runs the compact slice's
floorplan check, its failure on damaged copies (a turned memory, a pin on
the wrong edge, two pins swapped in order and a broken chain) and the
compact slice's early sign-off.

``make handoff`` writes the compact's views and compares them with the
final revision's. The pins, their directions and their layers must be the
same, on the compact's own size.

Update count
------------

The count revision adds a count of applied snapshots to the settings read,
so that a control program can pace its reads and see a stalled link. It is
the readback revision with the ECO ``count``, an RTL patch in
``eco/count/`` that make applies after the readback patch to a copy of the
final revision's RTL. Its layout is a second metal-only change of each
grade's routed readback top, on the same base layers, and it is the first
patch that uses spare flops. The base revision stays as released in 1.0,
the final revision, the grade and both readback tops as released in 1.3,
and the compact derivative as released in 1.4.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Name
     - What it is
   * - ``count``
     - the ECO, an RTL patch in ``eco/count/``, applied after ``readback``
   * - ``lodos_tu_count``
     - the 1.0 GHz top with both ECOs, made from the routed readback top,
       with the limits of ``lodos_tu`` and ``[frozen]`` on the final
       revision's routed top with spares
   * - ``lodos_tu_1100_count``
     - the 1.1 GHz top with both ECOs, made from the grade's routed
       readback top, with the limits of ``lodos_tu_1100`` and ``[frozen]``
       on the grade's routed top with spares
   * - ``lodos_slice_leak``, ``lodos_slice_1100``
     - the slices, unchanged, serving the final, readback and count tops of
       their grade

Function
~~~~~~~~

The count is 16 bits, modulo 2^16. An update slot counts when its last write
(``e_kind`` 1, ``e_index`` 95) moves from the east merge's capture register
to its output register, which is the edge after which the write is on the
east pins. A response to a settings read takes the count at the edge at
which it makes the same move, in ``e_data`` bits B(0) to B(15) of the
interface notes (*Lodos-TU interface*, section "Update count"). Writes and
responses pass the capture register one at a time and in the order in which
they leave, so the two never fall on one edge, and a response counts exactly
the update slots whose last write left before it did. Preset writes carry
``e_kind`` 2 and are never counted.

The count is cleared with ``reset_n``, the top's internal reset, on the
edges at which the capture and output registers are cleared (k + 2 to
j + 2 in the reset table). A last write that a reset catches in the capture
register is then neither sent nor counted. A one-cycle reset (j = k + 1)
clears the top at two edges, which covers the slices' clear one edge later,
so a slice's write 95 in flight at the reset can't reach the capture
register after it.

Logic
~~~~~

=====================  ===================================================
Part                   Logic
=====================  ===================================================
advance                capture valid, kind 1 and index 95, decoded from
                       the capture register's own outputs
read                   capture valid, kind 3, type 5 and status 0
toggle of bit i        advance AND (every bit below i is one)
next count             count XOR toggle, AND ``reset_n``
``e_data`` bit B(i)    capture data OR (read AND count bit i), at the
                       output register's input
=====================  ===================================================

A rippled carry through 15 spare gates 12 um apart, behind the decode, is
about 20 stages of 42 to 50 ps at the slow corner and misses 909 ps. Each
"every bit below i is one" term is therefore formed from the count alone in
a tree of two-input gates, at most four levels deep, so the advance reaches
each flop's D through one AND, the exclusive-OR and the clear gate. Nothing
of the count passes the slices' crossings into the capture register, whose
budget the readback already uses. No timing exception is needed.

Bit positions and spares
~~~~~~~~~~~~~~~~~~~~~~~~

The east strip carries 24 spare groups, one every 11.9 um, each with one
``SDFHx1``, one ``XOR2x2``, eight ``AO21x1``, two inverters, two buffers
and one each of ``NAND2x1``, ``NOR2x1`` and ``OA21x2``. The count uses the
flops of the 16 groups from y = 18.9 um to 198.2 um, which lie under slices
1 to 3 where the readback used no spare gate. Count bit i takes the flop of
group 40 - i. B(i) was chosen as the ``e_data`` bit whose output register
stood closest to that flop in both grades' layouts of release 1.5, within
6.5 um. The bit positions are part of the interface, so they stay, and in
the layouts of releases 1.6 and 1.7 (runs R11 and R12) the register of B(i)
stands within 27.2 um of its flop at 1.0 GHz and 35.4 um at 909 ps. Each flop drives its
own AND-OR gate, and only the "bits below are one" terms and the advance
run along the strip. The read and advance decodes use the spare gates
beside the capture register's kind and index, which stand near y = 235 um
in the 1.0 GHz top and 220 um in the 909 ps top of release 1.6.

Spare flops have no reset pin and are clocked by the ungated tree, so the
count clears through the gate on D, and holds because its toggle is zero
outside an advance. They stay on their scan chains, so the chains' length
and order do not change.

ECO stage
~~~~~~~~~

The stage that made the readback serves the count, with what state and the
strip's distances asked of it (run record *Update count ECO*):

* ``eco/count/flops.txt`` binds each count register of the count netlist to
  its spare flop. The stage compares the flop with the register as one
  point, so the patch drives the flop's D and reads its QN, and the ECO
  record names the flops.
* The patch reads, among layout nets of equal value, one whose driver stands
  near the patched pins, and a register's own output before a buffer's.
* The mapper works from a copy of the spare masters' Liberty whose areas
  rank them by how many are free in the east strip, with a two-input AND
  made of an AND-OR gate whose B stays on its group's tie cell. It maps for
  a delay of 450 ps between the patch's inputs and outputs, so that the
  "every bit below is one" terms come out as trees, and takes the reset as
  arriving 280 ps late, so that the clear stays the last gate.
* Each reader of the reset takes the copy of the reset tree that stands
  nearest it. A decode cell whose inputs all come from far stands by its
  drivers, and its output takes the repeater.
* A patch net is measured by its half perimeter, and an x1 spare drives at
  most 130 um of it, which with a few loads is the 27 fF that an x1 inverter
  or AND-OR gate drives within the sign-off's 320 ps of slew at SS. A longer
  net takes a strong spare buffer beside its loads (release 1.6).
* Before routing, the stage times the patch with wires estimated from the
  mapped places, and routes neither top unless both pass at their periods.

Verification
~~~~~~~~~~~~

The model and the testbench take the count with the option ``+count``. The
base, final and readback revisions keep their answers, with the count bits
zero. Reaching the wrap through the pins takes 2^16 updates of 96 cycles,
about 6.3 million cycles, so the testbench's own runs load the count by a
deposit of 2^i - 1 for each bit i from 1 to 16 and run a slot across it, on
the count register in the RTL and on the flops that the ECO record names in
the netlists. One run in ``make signoff``, outside CI, crosses the whole
wrap through the pins alone.

``make checks`` takes both count tops as builds of their own, with the
slices of their grades: scan shift through every chain, with the count's
flops required on them, four-state reset with every count bit 0 (in the RTL
and on the flops that the ECO record names), flat timing with the slices'
input minimums, clock arrival, latency, the deposits and the wrap, and the
count tops' GDS against the readback tops', which passes only where metal
and via layers alone differ. The released builds must not move: ``make
check-release-compact`` compares 22 of the compact's files and generated
sign-off inputs with release 1.4's release run (RL43 to RL52, commit
7641142), as ``make check-release-final`` does the final revision's, the
grade's and the readback tops' with release 1.3 and ``make
check-release-base`` the base's with release 1.0.

RTL freeze
----------

The RTL of both revisions is frozen at commit 57eb977, which removed the
assertions that fired in gate-level simulation before reset had acted. From
then on an RTL change needs a reason from a report, a review or a failing
test, named in its commit.
