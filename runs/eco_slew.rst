Scan enable slew at the clock gates
===================================

The final revision's slice failed the electrical check of its sign-off with
32 pins over the 0.32 ns slew limit, all on the scan enable tree:

.. code-block:: text

   fail slew/func/SS: 32 pins over; worst u_control.u_preset_value_gate.u_cell/SE 0.4124 ns (at most 0.32),
        u_output.u_output_gate.u_cell/SE 0.3995 ns (at most 0.32)   (same in shift mode)

The base revision's slice passed the same check with a worst slew of
0.274 ns, so the tree was met there by chance.

Cause
-----

Both clock gates hung on net ``net205``, driven by an ``INVx2`` at
(140, 34) um. The net also fed 14 scan flops beside the driver and then ran
to the gates at x = 8 um and x = 104 um, with 34 fF of wire.

The layout stages repair under the functional constraints, which hold
``scan_en`` at 0 by case analysis. A constant net carries no slew in timing,
so ``repair_design`` never saw the tree as too slow, and ``repair_timing``
was free to downsize or remove its buffers, since no timed path ran through
them. The tree that reached the route was whatever repair had left of it.

Fix
---

The layout stages that repair (detailed placement, clock tree and global
route) lift the case analysis on ``scan_en`` after reading the constraints
and declare a false path from it instead (``free_scan_enable`` in
``flow/setup.tcl``). The tree then carries slew, gets buffered with the
flow's 10% slew margin, and keeps its buffers. The reports and views still
use the constraints as written.

A new stage, ``flow/14_eco.tcl``, runs between the fill and the final views
of every level. It extracts the routed design in a session of its own
(``flow/eco_parasitics.tcl``), repairs slew and capacitance with the flow's
margin, and repairs hold with the flow's 20 ps margin only when a corner
fails hold. The changed cells are legalized, the touched nets are routed
again incrementally, and the rows are filled again. It writes the figures
before and after to ``14_eco.rpt``. On a clean design it touches no net.
Set ``ECO_SPEF`` (with ``@CORNER@`` for SS or FF) to repair on another
extraction of the same layout.

Results
-------

The ECO was first run alone on the failing database, with the sign-off's
own parasitics. It found the 32 pins, added 3 buffers, resized 2 cells and
rerouted 6 nets with no router violation, leaving no slew violation. Run a
second time on its own output, it touched no net.

Both revisions were then rebuilt with the fixed flow (``make layout`` and
``make leak-layout``, whose frame check passed).

.. list-table::
   :header-rows: 1

   * - level
     - worst slew before (ns)
     - worst slew after (ns)
     - setup slack after (ns)
     - hold slack after (ns)
     - cells after
     - nets touched by the ECO
   * - base slice
     - 0.274
     - 0.215
     - 0.046
     - 0.016
     - 24,027
     - 0
   * - final slice
     - 0.412
     - 0.198
     - 0.036
     - 0.015
     - 25,619
     - 0
   * - base top
     - not run
     - not run
     - not run
     - not run
     - 13,015
     - 12
   * - final top
     - not run
     - not run
     - not run
     - not run
     - 13,075
     - 18

The slack figures come from the sign-off's electrical, slack and clocks
checks alone. The final slice had 25,876 cells before, so the rebuilt tree
cost no area. At the tops the ECO split 6 and 9 long wires, without a slew
violation before it.

Not checked
-----------

The full sign-off of either revision was not run after the change, so DRC,
LVS, antennas, the power grid and equivalence of the rebuilt layouts are
unchecked. The electrical, slack and clocks checks of the base top had not
finished when this record was written, and the final revision's top was not
checked. The ECO's hold
repair has not run on a design that fails hold. It was seen to work only in
a first version that repaired every path inside the margin, which put 587
hold buffers into the old database and routed them without violation.
