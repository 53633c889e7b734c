Lodos-TU user guide
===================

You build Lodos-TU with make from its own checkout and the installed tools,
in eight builds: the base revision, the final revision, the 1.1 GHz grade,
the readback tops of the final revision and of the grade, the compact
derivative, and the count tops of both grades. Every result goes to ``build/``, from the synthesized netlists
to the GDS and the sign-off reports, and nothing there is committed. You
can make ``build/`` a link to a folder outside the checkout if you want the
results kept apart (for example under ``/var/cache``).

What you need
-------------

You need the ``signoff`` command, which is the project's sign-off, the open
tools that it runs, Python 3, make, and the four flow tools that *Tools*
names with their versions and the step each one runs. A configuration is
signed off only when ``signoff`` ends in SIGNOFF PASS. ``make signoff``
counts OPEN and PARTIAL as failures.

Commands
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make ci``
     - the test command (see Continuous integration)
   * - ``make layout``
     - both levels of the base revision from RTL to GDS, with layout
       pictures and each level's clock arrival by group
   * - ``make leak-layout``
     - the final revision on the base's outline and pins
   * - ``make grade-layout``
     - the 1.1 GHz grade, the final revision's netlists laid out again at
       909 ps, in ``build/grade_1100``
   * - ``make readback-layout``
     - both readback tops, by the ECO stage on the routed final and grade
       tops with spares, in ``build/readback`` and ``build/readback_1100``
   * - ``make count-layout``
     - both count tops, by the ECO stage on the routed readback tops, with the
       count's registers on spare flops, in ``build/count`` and
       ``build/count_1100``; each patch is routed only when the setup
       estimate from its mapped places passes at both grades' periods
   * - ``make compact-layout``
     - the compact derivative, the final revision's netlists on the compact
       outline with its own settings (``flow/compact_*.tcl``) and constraints
       (``constraints/compact/``), in ``build/compact``, signed off as
       ``lodos_slice_compact`` and ``lodos_tu_compact``
   * - ``make signoff``
     - every level of both revisions, the grade, the readback tops, the
       compact derivative and the count tops to GDS, the sign-off command on
       the twelve configurations (four chains side by side), and the
       project's own checks. ``SIGNOFF_FLAGS=--record`` writes ``runs/signoff.csv``, and
       ``SIGNOFF_FLAGS=--release`` applies the release bars.
   * - ``make checks``
     - the readback and count revisions' top function sign-offs (out of
       CI), and the project's own checks on the eight builds: the base
       slice's routed DEF and GDS against release 1.0, the final
       revision's and the grade's slices, views and sign-off inputs against
       release 1.3, the compact's against release 1.4, every top's layout,
       netlists and patched RTL against release 1.6, the final, readback
       and count tops' layouts against release 1.7, scan
       shift through every chain, four-state reset, flat timing (with each
       readback tap pin against the top's share, and each slice pin's
       earliest arrival against the slice's minimum), port-register clock
       arrival, the endpoints of the slices' scan inputs in mode ``func``,
       SLVT share, utilization, channels, latency of the base, final,
       readback and count revisions, the readback tops' GDS against their
       start and the count tops' against the readback tops, layer by layer,
       the floorplan check of both compact levels, the count's deposits of
       2^i - 1 on its RTL register, on the synthesized flops and on the
       routed flops that the ECO record names, and the count across its
       whole wrap through the pins
   * - ``make handoff``
     - the hand-off views of both revisions, the grade, both readback tops,
       the compact derivative and both count tops (see Hand-off views), then
       their comparison
   * - ``make eco-wires``, ``make readback-census``, ``make readback-paths``,
       ``make readback-settings-paths``
     - the nets and wire each readback ECO changed, the readback tops'
       census and worst sign-off paths, and their settings paths
   * - ``make count-nets``, ``make count-paths``
     - the driver, length and slow-corner slew of every net each count ECO
       touched, and the worst setup and hold paths into the count's flops,
       on the sign-off's parasitics
   * - ``make eco-fit-damaged``, ``make eco-patch-cases``
     - the ECO stage stopping on a patch that can't fit, and the patch
       search's small cases
   * - ``make eco-hold``
     - the ECO stage's hold repair on a copy of the routed final top with a
       moved hold budget
   * - ``make grade-hold-correlation``, ``make grade-tap-paths``
     - the grade slice's hold slack at global route against the sign-off's,
       and its paths from ``tap_q7`` to ``tap_q8``
   * - ``make ir-estimate``, ``make ir-estimate-fail``
     - the static IR drop estimate of a placed or routed level from a
       sign-off run's power, also of a compact level (variables in
       ``flow/ir_estimate.mk``, record *IR drop estimate before routing*),
       and the estimate stopping on a bump file without VSS sources
   * - ``make recovery-measures``
     - census, power by class, hold gaps, the top's repair buffers by net
       class and the memories' slack of the final revision and the grade
       (variables in ``flow/recovery.mk``)
   * - ``make input-min-leak``, ``make input-min-grade``,
       ``make input-min-compact``
     - the slices' input minimums from the flat timing of routed tops
   * - ``make pictures-final``, ``make pictures``
     - the layout pictures in ``runs/``, of the final revision or the base
   * - ``make model``
     - the reference model's checks
   * - ``make prove-mutants``
     - the equivalence proofs of the sign-off's surviving mutants, from
       reset, and of two mutants that must fail (``tests/cases/mutants``)

The sign-off refuses ``--record`` and ``--release`` in one run, so you must
write the record in a run of its own (runs H5 and R9 in *Runs*).

Continuous integration
----------------------

``.ci/run`` installs make, Python 3 and coreutils where they are missing,
stops at once when ``signoff`` is not installed, and calls ``make ci``.
Each of its 23 steps reports its result and time, and the run ends with the
count of steps passed and failed.

CI first checks that the flow tools are installed. It runs the function
sign-off (lock, design, bench, coverage and mutants) of the slice and the
top in both revisions, which the grade shares with the final revision, the
ECO patch search's small cases, and the count revision's deposits of 2^i - 1
on its RTL register with a slot across each carry. The count revision's top
function sign-off (about 6 minutes) runs in ``make checks``, as the readback
revision's does, because CI has no room for it. It also synthesizes both levels of the
base revision, takes the base slice through detailed placement with the
placement, floorplan and equivalence checks, runs the early sign-off on the
base slice, the base top's netlist, the placed final slice and the grade's
placed slice, and checks the reference model. For the compact derivative it
runs the floorplan check of the placed compact slice, that check failing on
damaged copies, and the compact slice's early sign-off.

CI may take 22 minutes. Its 23 steps took 23 min 47 s from a clean clone of
a3f2ed4 with nothing else running (run CI12). Its slowest step, the
readback revision's top function sign-off (305 s), was therefore moved out
of CI into ``make checks``, which ``make signoff`` runs. The full sign-off
of both readback tops runs the same checks again. CI's 22 steps then passed
in 19 min 47 s from a clean clone of 19ae30f with nothing else running (run
CI13). The top's function sign-off took 297 s there against 223 s in CI12.

In CI11, from a clean clone of 5de365b beside a release run, the readback
revision's function step failed once because the sign-off's bench could not
start a script that it had just written ("Text file busy"). It passed when
run again alone in CI11's clone, and in CI12.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/base``,
``build/handoff/leak``, ``build/handoff/grade_1100``,
``build/handoff/readback``, ``build/handoff/readback_1100``,
``build/handoff/compact``, ``build/handoff/count`` and
``build/handoff/count_1100``, with a folder for each level. None of them is
committed. The integration notes (*Lodos-TU integration notes*) give their
figures.

=======================================  =========================================  ========================================
File                                     Contents                                   Made by
=======================================  =========================================  ========================================
``LEVEL.gds``                            layout, cells merged in                    ``flow/merge_gds.py`` from the routed DEF
``LEVEL.lef``                            abstract with pins and obstructions        ``flow/abstract.tcl``
``LEVEL_slow.lib``, ``_typical.lib``,    timing views at SS, TT and FF, each        ``flow/abstract.tcl``
``_fast.lib``                            written in a session of its own
``LEVEL.v``                              routed netlist                             the final stage
``LEVEL.spef``                           parasitics of the routed level             the final stage
``LEVEL_func.sdc``, ``LEVEL_shift.sdc``  constraints of each mode, with the port    the router's timer from ``constraints/``
                                         budgets as fixed numbers
=======================================  =========================================  ========================================

Folders
-------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Folder
     - Contents
   * - ``rtl/``
     - SystemVerilog of both levels
   * - ``views/``
     - behavioural models of the register file and the clock-gate cell
   * - ``tb/``
     - the self-checking testbench and the replay harness
   * - ``model/``
     - the Python reference model and its checks
   * - ``constraints/``
     - SDC by level and mode, with the final slice's, the grade's and the compact's in folders of their own
   * - ``flow/``
     - floorplan, pins, power grid, scan, placement, clock tree, routing and GDS stages
   * - ``tools/``
     - the flow tools' command lines and synthesis script
   * - ``eco/``
     - the RTL patches and builds of the final revision, the readback and the count
   * - ``signoff/``
     - sign-off configurations and the specification's limits
   * - ``tests/``
     - stimulus cases and the project's own checks
   * - ``doc/``
     - specification, interface notes, integration notes, design review, release notes, user guide
   * - ``runs/``
     - run table, run records and layout pictures
