ECO hold repair on a top that fails hold
========================================

The ECO stage repairs hold on the routed top only when a corner fails hold
in the top's own timing. The final revision's top fails hold only in the
flat timing with its slices (run C2), so the stage had never repaired hold
since it was rewritten. Run E1 makes the top's own timing see that miss and
runs the stage on a copy of the failing layout. The copy holds the final
revision's routed top and slices from before any fix of the top's clock
tree, the layout in which C2 found the miss. The flow and the project's
constraints were not changed.

Cause
-----

The west inputs' budgets count from the clock arrival at one reference
register, the register nearest the mean arrival of the registers that the
timing sees. In the top's own timing that is a top register
(``u_quantizer.err_data[0]``). In the flat timing the mean also covers the
18,048 slice registers, which are clocked earlier than the top's 1,977, so
the reference is clocked earlier and the west data arrive earlier against
the ingress registers. The figures below come from the flat timing's clock
arrivals and from both timings' hold paths, all on the flow's own
extraction.

======  ==============  ==============  =================  =================  ==========
Corner  Mean of top     Mean of all     Top's reference,   Flat reference,    Difference
        registers (ps)  registers (ps)  early (ps)         early (ps)         (ps)
======  ==============  ==============  =================  =================  ==========
SS      349.9           323.6           335.8              300.0              35.8
FF      208.7           195.6           198.6              182.1              16.5
======  ==============  ==============  =================  =================  ==========

The test constraints ``tests/cases/eco_hold/lodos_tu_hold.sdc`` read the
project's functional constraints and lower the ``-min`` input delay of
``w_valid`` and ``w_data`` by 36 ps, keeping the same reference register. An
input delay holds one figure for both corners, so the larger difference was
taken. The top alone then fails on the same endpoints as the flat timing, by
about the same amount at SS and by 19.6 ps more at FF.

===============================  ======  ==================  ==================
Endpoint                         Corner  Top, test (ps)      Flat, project (ps)
===============================  ======  ==================  ==================
``u_ingress.beat_header[13]``    SS      -7.9                -7.6
``u_ingress.beat_header[15]``    SS      -4.6                -4.3
``u_ingress.beat_header[15]``    FF      -21.6               -2.0
``u_ingress.beat_header[13]``    FF      -20.3               -0.7
===============================  ======  ==================  ==================

C2's figures (-4.6 ps at SS, -1.0 ps at FF) come from the sign-off's own
extraction. The flow's extraction, used throughout this run, gives -7.6 ps
and -2.0 ps on the same layout.

Run
---

You repeat the run with::

   make eco-hold ECO_HOLD_FROM=build/leak

where ``build/leak`` holds the copy of ``lodos_tu`` and ``lodos_slice``. The
target copies ``13_fill.odb`` into ``build/eco_hold/lodos_tu`` beside a link
to the slice, and runs ``flow/eco_parasitics.tcl`` and ``flow/14_eco.tcl``
as the layout rules do, with ``LEVEL=lodos_tu``, that run folder, the test
constraints and 4 threads. It then runs ``flow/final.tcl``, which extracts
the repaired layout and times it, and times the top flat with its slices on
the project's own constraints before and after. It fails when the copy
meets hold before the ECO, when hold fails after it, or when the router's
report ``14_eco_drc.rpt`` is not empty. E1 ran at commit 5324c36 in 37 s and
passed.

Results
-------

The top's figures before come from the ECO's own session, and those after
from the extraction of the repaired layout, both with the test constraints.
The flat figures use the project's constraints, with the slices unchanged.

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
top, hold at SS (ps)                -7.9         +63.4
top, hold at FF (ps)                -21.6        +22.2
top, setup at SS (ps)               +26.4        +26.4
top, setup at FF (ps)               +226.8       +226.8
top, setup from west inputs at SS   +141.2       +34.4
flat, hold at SS (ps)               -7.6         +48.3
flat, hold at FF (ps)               -2.0         +15.7
flat, setup at SS (ps)              +26.7        +26.7
flat, setup at FF (ps)              +242.9       +242.9
slew, capacitance, fanout misses    0, 0, 0      0, 0, 0
top cells                           13,240       15,336
top cell area (um2)                 1,671.1      1,839.7
nets touched and routed again       -            3,744
router violations                   -            0
==================================  ===========  ===========

The stage's report ``14_eco.rpt`` and the target's summary read:

.. code-block:: text

   touched_nets 3744
   before_slow_hold_worst_ps -7.9
   before_fast_hold_worst_ps -21.6
   after_slow_hold_worst_ps 63.4
   after_fast_hold_worst_ps 22.3
   after_cells 15336
   flat: result func slow hold worst_ps 48.3 tns_ps 0.0
   flat: result func fast hold worst_ps 15.7 tns_ps 0.0
   eco-hold: extracted after the ECO fast_hold_worst_ps 22.2
   eco-hold: PASS

The slew and length repair inserted 13 buffers and resized 2 cells. The hold
repair found 166 endpoints under its 20 ps margin, inserted 2,083 hold
buffers and resized 421 cells, and its own estimate of the worst hold slack
ended at +22.3 ps. All 2,096 new cells are RVT buffers (1,851 BUFx2, 243
BUFx4 and 2 BUFx3). The stage adds as many buffers for slew and length to
this database with the project's constraints. Of the cells that existed
before, 304 changed master, 296 of them older hold buffers that went from
BUFx2 to BUFx4, and one INVx5 became an SLVT INVx1. The incremental global
route also removed the wires of 518 nets whose routes it kept. The detailed
router started from 64 violations and ended with none, and its report is
empty. Wire length grew from 140,480 um to 141,879 um and vias from 107,980
to 116,124, against the same stage on the project's constraints. Run a
second time on its own output, the stage touched no net.

The hold repair is heavy for 114 failing west endpoints. It took every
endpoint under its 20 ps margin, 166 in all, so 41 endpoints in
``u_east_merge`` and 11 scan inputs that met hold by 17.7 to 20 ps at FF
were repaired too. Only 462 of the hold buffers lie on paths to these 166
endpoints. Another 1,302 lie on paths to 1,200 other register inputs that
already met the margin (``u_quantizer.err_data[42]`` went from +22.7 ps to
+45.9 ps at FF), and 319 on paths to the east outputs and ``scan_out``,
whose hold slack at FF was at least +25.7 ps and +20.9 ps. Of those 1,200
register inputs, 1,066 fall under 20 ps when the timer's clock reconvergence
credit is turned off, so the repair appears to judge the margin without that
credit. The repaired west endpoints ended 35 to 49 ps above zero at FF, and
setup from the west inputs at SS lost 107 ps (``w_valid`` into
``u_ingress.sample_count[0]``).

Run with the project's own constraints
(``ECO_HOLD_SDC=constraints/lodos_tu_func.sdc``), the same target failed as
it must, and the flat miss stayed:

.. code-block:: text

   before_fast_hold_worst_ps 14.4
   flat: result func slow hold worst_ps -7.6 tns_ps -11.9
   flat: result func fast hold worst_ps -2.0 tns_ps -3.3
   eco-hold: FAIL the copy meets hold before the ECO, so the hold repair was not exercised

Run E2: failing endpoints only
------------------------------

The ECO stage was then changed to repair hold only at endpoints whose slack
is below 0 at a corner, up to the level's margin, with the grade's
procedure ``repair_hold_short`` (*Runs*, 1.1 GHz grade record). Each round
puts one RVT ``BUFx2`` in front of the pin nearest the endpoint on the
short path whose setup slack pays for it. E2 ran ``make eco-hold`` again
with the same test constraints, on the final revision's layout of release
1.0 (R1), whose clock tree was already fixed, so its miss is smaller than
E1's.

==================================  ===========  ===========
Figure                              Before       After
==================================  ===========  ===========
top, hold at SS (ps)                +12.7        +25.1
top, hold at FF (ps)                -7.3         +0.03
top, setup at SS (ps)               +45.2        +45.2
flat, hold at FF (ps)               -            +12.9
endpoints under 0 ps at FF          24           0
hold buffers added                  -            53
nets touched and routed again       -            111
top cells                           13,086       13,156
==================================  ===========  ===========

Only the 24 failing endpoints, all ``u_ingress`` registers behind the west
inputs, took buffers. The ECO's estimate had them at 20 ps or more, but the
extraction of the repaired layout reads the worst of them at +0.03 ps
(``u_ingress.beat_body[49]``), so the estimate of the new buffers' delay was
about 20 ps too high. That is a weakness of the ECO's hold repair: it ends
on its estimate and does not repeat after the route.

Not checked
-----------

The repaired copy was not signed off, so DRC, LVS, antennas, the power
grid, equivalence and the sign-off's own timing and extraction are
unchecked for it. The scan shift simulation was not run, although hold
buffers now sit on scan paths, and the shift mode was not timed. The flat
figures here rest on the flow's extraction, not the sign-off's. The port
registers' clock arrival is untouched by the ECO, so that miss stands. The
SLVT share and the utilization checks were not run on the copy. The flat
hold miss of the final revision stays pending, since the flow and the
project's constraints are unchanged and the repair reached the layout only
through the test constraints.
