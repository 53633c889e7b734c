Lodos-TU design review
======================

The plan was reviewed before design work by reviewers who had taken no part
in it and read only the requirements and the plan. A second review worked
further cases through the plan, and the specification's sections on the
1.1 GHz grade, the settings readback, the power and area recovery and the
compact derivative were reviewed the same way. Each row gives the failing
case, its severity, the fix now in the specification (*Lodos-TU
specification*), and the test or run that covers it. Testbench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A preset packet between back-to-back snapshots N and N + 1. The
       admission rule let N + 1's last beat in 97 cycles after N's, into
       the east cycles that the preset's 96 writes need.
     - Serious
     - A last beat is accepted only with no response owed and the
       sequencer free. A preset's slot follows its response at once, so
       the next last beat waits 96 more cycles.
     - ``+test=preset_between``
   * - DR-2
     - A step packet, then ``rst_n`` held low with no traffic. No enable
       opens the settings' clock gate, so the step survives reset, and
       gated stages stay unknown at power-up.
     - Serious
     - Every clock gate's enable is forced on by its level's registered
       reset.
     - ``+test=reset_idle``; the four-state reset simulation
   * - DR-3
     - Lane count and the 53% start taken from the base leave the final
       revision at about 126,000 cells and 57% in the frozen outline.
     - Serious
     - The first synthesis counts the final revision (the base times 1.08
       until the leakage patch exists), and the lane count and outline are
       set on it.
     - The trial netlist record in ``runs/``
   * - DR-4
     - ``rst_n`` falls in mid-update. Through the registered reset,
       ``e_valid`` stays high and ``w_ready`` accepts beats for two or
       three cycles. Gating both with ``rst_n`` directly leaves about
       20 ps.
     - Serious
     - The first registered sample of ``rst_n`` clears ``w_ready``, so it
       falls one edge before the reset clears the ingress registers and the
       queues, and no beat is accepted at an edge that clears them. The
       one beat that can be accepted after ``rst_n`` is sampled low is
       dropped with the traffic in flight. The specification states the
       reset's effect in edges at the pins.
     - ``+test=reset_offered``, ``+test=reset_snapshot``,
       ``+test=reset_update``, ``+test=reset_preset``
   * - DR-5
     - With the slot start taken at the slice, the rate fell to one
       snapshot in 99 cycles, and a packet one cycle after a last beat
       applied or not depending on the slice.
     - Minor
     - A slot starts at the edge that accepts its last beat, a packet
       applies to every snapshot whose last beat is accepted after it, and
       the settings travel with the slot.
     - ``+test=packet_edges``; ``FIGURE snapshot_interval_cycles`` of
       ``+test=workload``
   * - DR-6
     - A preload of L - 1 beats left the fourth beat of each slice's first
       window about five cycles late under back-to-back snapshots.
     - Minor
     - Each slice preloads all L beats of its next first window from the
       bank being filled.
     - ``+test=workload``, every tap of every slot checked
   * - DR-7
     - A 155 um die with 135 um slices left 2.3 um for the top's strips.
     - Serious
     - A first estimate of 170 um by 272 um, a west strip of about 24 um
       and an east strip of about 8 um, and taps placed by the project's
       own script.
     - The first floorplan and placement, with the floorplan check
   * - DR-8
     - One feed point a bump leaves about 3.1% drop at the top, over its
       share.
     - Serious
     - A feed point on each M9 strap under each bump pad on a 50 um pitch,
       and the 3% shared as 0.6% in the slice and 2.4% in the top. The
       first pass drew 220 mW, twice the plan's density, and read 4.5%
       with 1.6 um mesh straps 10 um apart, so the mesh now has 2.0 um
       straps 6.0 um apart and the M7 straps over the slices stand
       2.7 um apart.
     - Sign-off's ir check at both levels in the first full pass (runs
       S6 to S8 in the run table)
   * - DR-9
     - A top grid of M7 straps and an M8 and M9 mesh reaches neither the
       top's rows nor its four memories.
     - Serious
     - M1 and M2 rails and M5 and M6 straps in the top's strips and
       channels, with M5 crossing each memory's M4 supply pins.
     - CI's unconnected-supply check, sign-off's grid and macros checks

Clarifications of the first review, each now stated in the specification:
a preset writes frozen filters too, a dropped snapshot draws exactly one
response, responses wait in a queue of four and ``w_ready`` falls while it is
full, reset drops the responses still owed, the streamer reads only rows
written in an earlier cycle, a stage's clock runs while it holds or receives
a valid slot cycle, each top chain starts and ends next to the north edge, and
the slice's scan and clock ports are not registered at its pins.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - After an idle period a preset packet is accepted at edge 1000 and
       a last beat is offered at 1001. The old rule counted only slots, so
       the beat was accepted and the preset had no room.
     - Serious
     - A beat accepted at edge n owes its response from edge n, and a last
       beat needs no response owed, so the beat waits until the preset's
       response is issued and its slot has run.
     - ``+test=preset_between``
   * - R2-2
     - 67 sample beats and 3 error beats, then a correct snapshot. Whether
       the correct snapshot's first beat starts it or is dropped was open.
     - Serious
     - After an order error, beats are dropped until a sample beat follows
       an error beat, and that beat starts the next snapshot, even when it
       exposed the error. A reset leaves the framing ready for a sample
       beat.
     - ``+test=malformed``, ``+test=reset_snapshot``
   * - R2-3
     - ``rst_n`` low at one edge in mid-update. The top leaves reset one
       cycle before the slices, so the east capture register takes a last
       valid tap after ``e_valid`` has fallen.
     - Serious
     - The top's internal reset is stretched by one cycle, so the east
       capture register is still in reset at the edge that clears the
       slice outputs.
     - ``+test=reset_update`` with a one-cycle reset

Closure review
--------------

A review of the routed design and its records, read as a physical design
engineer reads them, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - Final revision, flat timing at SS. The top's tree came out one level
       deeper than the base's, while the tree builder had put the slice
       clock pins on a short tree of its own with no account of the slices'
       insertion delay. The slices' registers were clocked 17 to 35 ps
       before the top's, the west hold budget shrank with the mean, and
       flat hold failed by 4.6 ps, port registers lay 35.9 ps from the mean.
     - Serious
     - The tree script balances the top's registers, memories and slice
       pins against the insertion delay of the slice's view, and moves far
       port registers to a nearer leaf (see the clock balance record).
     - ``make checks`` (flat timing, port-register arrival) in the release
       run; ``runs/clock_balance.rst``
   * - CR-2
     - The four sign-off runs and the checks had been made one by one on
       the same layouts, never from one clean checkout, so a result could
       rest on a stale file. It did: the final top had kept a placement made
       against an older slice view, because the top's stages did not count
       the slice's views among their inputs.
     - Serious
     - The top's stages hash the slice's views. ``make signoff`` builds both
       revisions from a clean checkout and runs the four configurations and
       the project's checks.
     - the release run in the run table
   * - CR-3
     - A broken leakage patch: CI ran the function checks and the early
       sign-off on the base revision only, so the final revision's RTL was
       never simulated before a landing.
     - Moderate
     - CI runs lock, design, bench, coverage and mutants on both levels of
       the final revision, and the early sign-off of its placed slice. A
       patch with a flipped leakage sign failed CI in a scratch clone.
     - ``make ci``
   * - CR-4
     - The ECO stage's hold repair had never run on a design that failed
       hold, so a failure in it would first be seen on a real miss.
     - Moderate
     - It was run on the final top before the tree fix, with the west hold
       budget moved to the flat timing's reference. It repaired hold at both
       corners and the router left no violation, with 2,083 buffers, most of
       them on paths that already met the margin.
     - ``make eco-hold``; ``runs/eco_hold.rst``
   * - CR-5
     - The leakage path is barely exercised by the testbench. A flipped
       leakage sign was caught by one of its twelve runs (``+test=packets``)
       and passed the workload and random runs.
     - Moderate
     - The final revision's random run ends with a leakage run. It grows
       taps of both signs by seven equal steps at step 0, then holds each
       shift from 10 to 17, and off, for four back-to-back snapshots, and
       checks every written tap. It fails when a shift changed no written
       tap. A flipped leakage sign, a shift one place too far and shift 17
       taken as 16 each failed it in a scratch clone. The last two passed
       every other run.
     - ``+test=random +seed=3 +final_revision +leakage``
   * - CR-6
     - The records gave no worst paths, so a reader could not tell whether
       memory access, wire, logic depth or a port budget sets each level's
       margin.
     - Minor
     - The closure record lists the three worst setup and hold paths of
       each level in both revisions from the sign-off's own reports, with
       their dominant terms.
     - ``make paths``; ``runs/closure.rst``
   * - CR-7
     - The top placed 13,075 cells from 5,269 synthesized, a slice 25,619
       from 20,312, with no account of the difference.
     - Minor
     - A census sorts every placed cell by origin and holds its total to
       the router's count; it fails on a cell that no class claims.
     - ``make census``, ``make census-fail``; ``runs/closure.rst``
   * - CR-8
     - The layout pictures showed the power mesh (top) and the rails
       (slice) over everything else, so the floorplan could not be read.
     - Minor
     - The pictures draw the outline, memories with their pin edges, the
       slices and channels, and the cells by unit, and leave the grid out.
     - ``make pictures``; ``runs/lodos_tu.png``, ``runs/lodos_slice.png``
   * - CR-9
     - The release runs' mutants check passed with three survivors: bit 2
       of ``scaled_q >>> step5`` stuck at 0 in a correlator, ``valid7``
       stuck at 1 in the slice control's stage 7 enable, and ``start3``
       stuck at 0 in slice 3's group counter.
     - Moderate
     - The extremes run ends with presets set 4 short of or past the tap's
       rounding point and a unit snapshot at step 6, so a step of exactly 4
       decides the rounding, and the first mutant fails it. The other two
       change no output by the reasoning in the release notes (*Lodos-TU
       release notes*, Open at release 1.2), which is not proved, so no
       bench run can catch them.
     - ``+test=extremes``; the mutants check of the four configurations

Speed grade review
------------------

A review of the specification's section *Speed grade 1.1 GHz* worked the
grade's budgets, limits and mode changes through it. It confirmed the
scan-input exception, in mode ``func`` only, and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - GR-1
     - The error bank's input register is moved toward the multipliers that
       it feeds. It ends the top's path from the quantizer register to
       slice 3's ``err_data``, which missed 909 ps by 11 ps on the 1.0 GHz
       layout, and the repeated wire there costs about 3.6 ps a micron. A
       move of 3 um takes all that the top must gain, and the slice's own
       run, with hundreds of ps of input share, does not see it.
     - Serious
     - The input registers stay next to the ``err_`` pins, in a box that
       the layout keeps them in, and the fan-out to the 24 multipliers is
       helped by buffering, sizing and threshold voltage. The slice's input share is set from the top's measured
       need, so a slice that takes more fails its own sign-off first.
     - ``make check-flat-grade``; the sign-off of ``lodos_slice_1100``
       with the port split
   * - GR-2
     - ``tap_q7`` to ``tap_q8`` needed 72 ps of hold buffers in the final
       slice at 1.0 GHz, on pins that its 28-stage setup path shares. With
       no hold buffer allowed on a path without setup slack, FF hold is
       about -52 ps. Both pass only with +71 ps of setup slack at 1.0 GHz,
       and the slice's worst was +27.8 ps. SLVT on the shared cells makes
       it worse.
     - Serious
     - Hold delay goes on the pin nearest the endpoint of the short path
       whose setup slack pays for it, so it never lands on a pin of the
       late path. The buffers are RVT and held from resizing, so no later
       repair makes them SLVT. No hold miss is left.
     - The grade slice's hold at FF in its sign-off, with ``tap_q7`` to
       ``tap_q8`` listed in ``runs/grade_1100.rst``
   * - GR-3
     - One quantizer register broadcasts each error beat to all four
       slices, whose ``err_data`` pins span about 210 um. Moving it south
       by d shortens slice 3's branch by d and lengthens slice 0's by d, so
       it can't move toward the row that it feeds. A copy for each row is
       an RTL change.
     - Serious
     - The register stays midway between the slices, in two boxes beside
       the middle slices, and repair closes the four branches. A copy for
       each row is named as an RTL change in the fallback.
     - ``make check-flat-grade``, with the four branches' slack in
       ``runs/grade_1100.rst``
   * - GR-4
     - An added correlator stage as the fallback makes the latency 12
       cycles, while the grade is defined with the final revision's 11
       cycles and testbench.
     - Minor
     - The fallback first names the RTL changes that keep 11 cycles, the
       step shift sharing stage 7 with the leakage term or a copy of the
       quantizer's error register for each slice row. A change of latency
       makes a different part.
     - ``runs/grade_1100.rst``: the grade closed on the final revision's
       RTL and netlist, so no fallback was needed
   * - GR-5
     - The slice's outline was sized for the final revision's 1.0 GHz
       netlist at 53%. Synthesis at 909 ps adds area on cones that miss by
       63 ps, so the first placement starts above 53% and the floorplan
       check fails.
     - Minor
     - The grade lays out the final revision's own netlist and does its
       speed work in the layout stages. A resynthesis counts as one attempt
       only if its first placement stays at 53%.
     - ``make check-targets`` on the grade's first placement

The review also noted that the ``[frozen]`` table of ``lodos_slice_1100``
must point at the base revision's slice layout, not at the top's, and it
does.

Settings readback review
------------------------

A review of the specification's section *Settings readback*, by a reviewer
who had no part in it and read only the requirements, the plan and the
released design, worked ordinary operation, limits, mode changes, the budgets
and the metal-only premise through it. It confirmed the field widths (45 bits
within slice 0's 96 bits of a response), the freeze mask's bit order, the
cases of four owed responses and of a reset, the base and final revisions'
answer to type 5, the cell count with spares and their effect on the SLVT
share, and found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RB-1
     - The settings are stored with the read packet. A read accepted at
       edge A is issued at R = A + 1, and the queue's read pointer moves on
       at R + 1. The response's 20 bits pass the sequencer's eight delay
       stages and reach the capture register at R + 9. By then the queue's
       head is the next entry, so a freeze packet accepted at A + 1 puts
       its body in the response, and an empty entry, which has no reset,
       puts X there. Carrying the 45 bits through the delay instead takes
       360 flops.
     - Serious
     - The values are read from the settings registers as the response
       enters the capture register, and the specification gives the edge up
       to which setting packets show. The patch needs no register.
     - The tests ``read_settings``, ``read_cutoff`` (a setting packet
       right behind the read, at the cut-off edge and one edge after it)
       and ``read_reset``, against the model, in the bench runs
       ``+test=packets,read_settings``, ``+test=packet_edges,read_cutoff``
       and ``+test=reset_idle,read_reset`` of the readback revision
   * - RB-2
     - About 655 top spares spread evenly in about 41 groups of about 16
       cells give one or two AND-OR gates a group. About 3 groups stand
       beside slice 0's 45 capture registers, with about 6 AND-OR gates
       where 45 are needed, and gates from farther groups put up to 200 um
       of detour on slice 0's tap paths.
     - Serious
     - The east strip has a group every 12 um with eight AND-OR gates, the
       readback bits are placed where those groups stand, and the spare
       plan is fixed before the patch is mapped.
     - The table of spares used and free by function and place in
       ``runs/eco_readback.rst``, and the ``[frozen]`` check with
       ``base_layers``
   * - RB-3
     - Spare flops with tied inputs. The floorplan check requires every
       flop to be a scan flop, on a chain once, with ``scan_en`` on every
       SE pin. A plain spare flop fails the first, and a scan flop with SI
       and SE tied fails the other two. A flop that an ECO used would be
       outside full scan.
     - Serious
     - Spare flops are scan flops with only D tied, added after global
       placement and before the scan stitch, so they join the chains.
     - The floorplan check and ``make check-scan`` on the layouts with
       spares, and the sign-off of those layouts
   * - RB-4
     - The plan said that the readback leaves the tap crossing's slack
       untouched, but the AND-OR gate stands in series between the slice's ``tap_data`` pins and the
       capture register's D pins, so every readback bit's tap path gains at
       least one gate delay.
     - Minor
     - The tap crossings that carry readback bits keep the top's 600 ps
       share with positive slack in the flat timing of both grades.
     - ``make check-flat-readback`` and ``make check-flat-readback_1100``,
       which list each of the 45 tap pins, with the paths in
       ``runs/eco_readback.rst``

Power and area recovery review
------------------------------

The specification's section *Power and area recovery (release 1.3)* was
reviewed once, by a reviewer who had no part in it and read only the
requirements and the plan, hunting faults in ordinary operation, at limits
and mode changes (both modes, both grades, the remade readback ECO, the
frozen base revision), and against the budgets. The reviewer recomputed the
census shares and the hold margins. No requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A measure in a shared stage (the scan order, the new hold stage or
       the slices' input minimums) reaches the base revision's build. The
       base's netlist and GDS then differ from release 1.0, which went to
       first samples, while its bench, equivalence and sign-off all pass,
       because no base configuration compares against the release.
     - Serious
     - Every measure is set only in the final revision's and the grade's
       builds, and a project check compares the base's rebuilt routed DEF
       and GDS with release 1.0's.
     - ``make check-release-base`` in ``make checks``, shown failing by
       ``make check-release-base-damaged`` on a moved cell, a moved shape
       and a missing GDS
   * - PR-2
     - Recovery can take the slack and drive that the remade readback ECO
       needs on the settings registers' nets and the response path, and
       at tape-out the ECO may only use spares and wires.
     - Serious
     - No threshold or downsizing pass runs, and the readback stage runs on
       each candidate layout before a measure is kept.
     - Both readback tops' sign-off with ``[frozen]`` ``base_layers`` on
       the recovered layouts
   * - PR-3
     - The claim that 13 ps covered the largest measured gap was wrong:
       the gap was 13.9 ps at one endpoint.
     - Minor
     - The margin at global route equals the largest gap measured at that
       level, measured again on the recovered layouts.
     - The hold correlation of every level in ``runs/recovery.rst``
       (``make recovery-hold``)
   * - PR-4
     - The census sentence put the hold buffers in the top, and the
       slices' counts of release 1.2 were not in the records, so "half of
       release 1.2's" had no slice baseline.
     - Minor
     - The plan says where they are, and every level's census on run R5 is
       measured first.
     - The before-and-after census tables of ``runs/recovery.rst``
   * - PR-5
     - Repairing only failing endpoints leaves scan paths thinner than the
       stated target.
     - Minor
     - Both repairs time modes ``func`` and ``shift`` together, to the same
       margin at global route and the same target on the routed
       extraction.
     - The grade's sign-off hold per mode, beside release 1.2's +0.3 ps
   * - PR-6
     - Moving the memories' clocks trades hold on a typical-only model: the
       register file's 50 ps hold time is then covered only by the 10%
       derate. The plan called the memory clock "held off the tree" while
       its clocking section said the tree balances it.
     - Minor
     - The change is stated in the specification's clocking section, and
       the memory pins keep a fixed extra 10 ps in the routed repair.
     - The memory pins' hold paths at the fast corner in
       ``runs/recovery.rst`` (``flow/memory_slack.tcl``)
   * - PR-7
     - Slice input minimums taken from a top that the job then rebuilds: a
       hold miss appears only in the flat timing.
     - Minor
     - The minimums are measured on a top already rebuilt with the other
       measures, with a margin at least the spread between two such tops,
       and the flat timing check fails when an arrival falls below its
       minimum.
     - ``make check-flat-leak`` and ``make check-flat-grade``, shown
       failing by ``make check-input-min-damaged``

Compact derivative review
-------------------------

The specification's section *Compact derivative (release 1.4)* was
reviewed once, by a reviewer who had no part in it and read only the
requirements and the plan, hunting budget faults in area, rows, pins, IR
drop, routing, boundary timing and the isolation of the released builds.
The reviewer recomputed the outline from the final revision's first
placement (about 3,600 um2 of cells and taps, 5,530 um2 free at 65%, a
slice of about 7,910 um2 and a die of about 46,000 um2) and the east pin
pitch (394 pins at about 0.69 um), and confirmed both.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CD-1
     - The chip's bumps keep their 50 um pitch and their places from the
       block's south-west corner, so on a die about 271 um tall VSS falls
       from 18 to 15 bumps while VDD keeps 24. Scaled at first order, the
       top's drop becomes 2.03 x 18 / 15 = 2.44%, over its 2.4% share,
       and the slice's rises to about 0.53% of 0.6%, so neither level can
       give to the other. The plan checked IR drop only at the first
       routed trial, when the outline and grid are already fixed.
     - Serious
     - The specification states the bump places and counts. The IR drop of
       both levels is estimated on the first placed compact top, before the
       outline is fixed. That estimate found VDD binding (2.16% on the
       released mesh), and the compact top's M9 mesh is designed again,
       with 4.0 um straps on a 10 um pitch (1.81% on VDD, 1.36% on VSS).
     - The IR estimate of the first placed compact top and of the slice's
       clock tree stage (``make ir-estimate``), then the sign-off's IR check
       of ``lodos_slice_compact`` and ``lodos_tu_compact``, which passed in
       run R8 (slice 0.41%, top 1.89% on VDD and 1.07% on VSS) and under
       the release bars in RL51 and RL52
   * - CD-2
     - The compact needs the bump script with new inputs. If the script's
       default changes instead, the released top's bump feed points move
       and its IR result with them, while its routed DEF and GDS stay byte
       for byte release 1.3's and an isolation check of layouts alone
       passes.
     - Serious
     - The compact's inputs to shared scripts are given only in its own
       settings and written to its own files. The isolation check also
       compares the sign-off inputs that shared scripts write for the
       released builds (input minimums, bump file and feed points, clock
       files, abstract constraints) with release 1.3's.
     - ``make check-release-final`` in ``make checks``, 98 files against
       run R7, passing on R7's build, on release 1.3's release run's
       (RL27 to RL34) and on release 1.4's (C9), and shown failing by ``make check-release-final-damaged`` on
       a changed released bump file, a changed bump script default
       (``--pitch 45``), a moved cell and a missing clock file
   * - CD-3
     - "213 or 214 rows" counted the outline, not the core inside its
       1.08 um margins. Sized from 213 core rows, the slice is 59.67 um
       tall and 8,193 um2, over its goal, and the die grows to about
       279 um tall.
     - Minor
     - The slice is 205 rows, 57.51 um tall, exactly 213 of the top's rows,
       with about 20.7 um of rows above the memories.
     - The floorplan check of the placed compact slice in CI (utilization,
       rows, pins, keep-outs), with its failure on damaged copies, and
       of both compact levels in ``make checks``
   * - CD-4
     - A slice at an area goal of 8,000 um2 gives a 1 : 1.6 die of about
       46,300 um2, over a die goal of 46,200 um2, so the slice passes its
       own sign-off and the miss shows only at the top.
     - Minor
     - Both goals derive from one slice figure, at most 7,990 um2 for the
       slice (1% over the estimate) and 46,900 um2 for the die that such a
       slice gives with 32 um of strips, snapped to sites and rows.
     - The ``die_area_um2`` goals of ``lodos_slice_compact`` and
       ``lodos_tu_compact``, against an outline of 7,919 um2 and
       46,160 um2 fixed after run K1, both passing in run R8 and in
       release 1.4's release run

Update count review
-------------------

The specification's section *Update count* was reviewed once, by a
reviewer who had no part in it and read only the requirements and the
plan, hunting faults at limits, errors and mode changes and against the
budgets. The reviewer recomputed the spares by function (16 of the east
strip's 24 flops and exclusive-OR gates, about 50 of its 147 free AND-OR
gates) and found the ordering of reads against advances, the clear through
a gate on D, hold, the scan chains and the layers sound.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - UC-1
     - The count holds 0x7FFF and a last write arrives. A decode of valid,
       kind and index (three stages), a carry rippled through 15 spare
       AND gates 12 um apart, the exclusive-OR and the clear gate make
       about 20 stages of 42 to 50 ps at the slow corner, 934 to
       1,094 ps with clock to output, so bit 15 misses 909 ps and the
       read returns a wrong count. Spares can't be resized.
     - Serious
     - Each bit toggles on the advance AND "every lower bit is one",
       formed from the count alone in a tree, with the advance decoded
       from the capture register's own outputs and no timing exception.
       The count enters the output register's input, so no slice crossing
       carries it. The ECO stage estimates setup from the mapped places
       at 1,000 ps and 909 ps and routes only when both pass.
     - The estimate of run CE1, which refused a first mapping that rippled
       the carry (21 stages, 503 ps short), the estimates of CE2 (+102.6 ps
       and +2.2 ps), then the sign-off's setup of ``lodos_tu_count`` and
       ``lodos_tu_1100_count`` in run R10 (+40.1 ps and +83.7 ps)
   * - UC-2
     - As reported: the top's registers are cleared at one edge and the
       slices' one edge later, so with a one-cycle reset write 95 enters a
       slice's output register while the top is in reset, and the capture
       register and the count take it after the reset.
     - Serious as reported, not a fault
     - The reset table clears the top from k + 2 to j + 2 and the slices
       from k + 3 to j + 3, so a one-cycle reset clears the top at two
       edges and covers the slices' extra one. The count is cleared on the
       capture and output registers' edges and advances only from the
       capture register.
     - The bench test ``count_last_write``, one-cycle resets at seven
       edges before a slot's last write, each followed by a read in the
       first cycle after the reset ends, in the count configuration's bench
       runs (CB1, R10)
   * - UC-3
     - The count advances at most once in 96 cycles, so the wrap takes
       6,291,456 cycles of full-rate traffic and a fault in the carry into
       bit 14 shows only after 16,384 slots, beyond the bench runs of CI
       and of the sign-off's mutants.
     - Serious
     - The project's deposit bench loads 2^i - 1 for each bit i from 1 to
       16 and runs a slot across each, on the RTL register and on the
       flops that the ECO record names in the netlists, and a name that
       does not resolve fails the run. One run in ``make signoff`` crosses
       the whole wrap through the pins.
     - ``make check-count-deposit`` on the RTL, the synthesized netlist
       and both routed count tops, and in CI on the RTL, and ``make
       check-count-wrap``, both in ``make checks`` (C12) and each shown
       failing by its ``-damaged`` target
   * - UC-4
     - The 96 writes of a slot leave on consecutive cycles and a response
       leaves only in a cycle without a write, so a read right before a
       slot's last write can't be made.
     - Minor
     - The case is a read whose response leaves right before the slot's
       first write (the old count) and one right behind its last write
       (the new count).
     - The bench test ``count_edges``
