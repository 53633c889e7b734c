Repair buffers of the top
=========================

The final revision's top had 3,797 repair buffers on a trial top laid out
from commit e50925d (trial N0), against 4,976 in run R5. Half of its cells
were buffers. This record gives their causes, the fixes in the final
revision's and the grade's settings, and the trials that decided them. Figures are the flow's own
(``11_global_route.rpt`` and ``11_congestion.rpt`` at global route,
``12_detail_route.log``, ``14_eco.rpt``, ``final.rpt`` on the flow's
extraction) and the cell census of ``final.def``. Every trial laid out the
top at 8 layout threads in a build folder of its own, from the final slice's
views (1.0 GHz) or the grade slice's (909 ps). The sign-off was not run on
any of them.

Causes
------

At global route, repair added 1,499 buffers in 1,459 nets and resized 1,383
cells on a top that had no slew or capacitance violation. Before that repair
the worst slew at any slice input was 99 ps, against limits of 320 ps. Its
report counted 1,620 nets into or over the slices and memories whose edges
it wanted sharper, and 248 long wires. This is repair's guard against
crosstalk noise, which sharpens the edges of nets into and over blocks and
cuts long wires, whatever their slew. With it off, the same repair on the
same database found nothing to do and added no buffer. At detailed
placement it had also cut 478 long wires, with about 1,000 buffers. No check
of the sign-off asks for it, and the sign-off's timing includes no
crosstalk. It accounts for about 2,500 of the 3,797 buffers.

The rest sat on the crossings themselves. Each bit of the error register and
of the control registers is inverted once after the register's ``QN`` by an
``INVx1`` from synthesis, which drives all four slices over a net of about
286 um, at 620 to 690 ps of slew on the placement estimate. Laying such a
net on M5 to M7 barely changes that, because the weak driver sets the slew,
and this is why the first trial with M5 to M7 (N1) saved nothing. With a
strong driver the layers count. With an ``INVx8`` in its place the wire of
``err_data[7]`` took these delays and slews to the far slice:

========================  =================  ==================
Layers of the net         placement (ps)     global route (ps)
========================  =================  ==================
router's choice           87, slew 273       92, slew 292
M5 to M7                  46, slew 168       65, slew 219
M7                        35, slew 138       48, slew 178
========================  =================  ==================

Left to repair, the weak drivers got strings of ``INVx1`` and ``INVx2``
cells, each driving a stretch of the wire. In N2 the path from
``u_quantizer.err_data[22]`` to slice 3 took 525 ps from the register's
``QN`` to the slice pin over five such stages at about 100 ps each, 89 ps
from missing.

Fix
---

``noise_repair 0`` keeps repair to the limits of slew, capacitance and fanout
in the detailed placement, clock tree, global route and ECO stages
(``set_repair_scope`` in ``flow/setup.tcl``). Both the final revision and the
grade have it.

In the final revision, every crossing of 40 um or more between a slice pin
and the register or port at its other end is laid on M5 to M7, as the grade
lays its scan outputs. Where all the loads of such a net are slice pins, the
driver is sized before repair to the smallest inverter or buffer of its kind
and threshold voltage whose estimated slew is at most half of each load's
limit (``crossing_slew_share``), and the driver and net are held until global
route (``size_crossing_drivers``). The placement estimate reads the routed
wire short, so half of the limit leaves room, and the global route's repair
takes the held nets back (``release_crossings``) and buffers the few that
its estimate finds over the limit less the 10% margin. Held to the end (N6),
36 slice pins ended over their limit, which the ECO could not repair.

The trunks of these nets crowded beside the pins. The first pass of
detailed routing found 19,821 faults (N7), and in a repeat of its first
passes four in five of those left lay within 4 um of the slices' west
edges, on M5 to M7 and their vias. N7 still ended clean, but only after 12
passes. Global routing now keeps back 60% of M5 and M7 and 30% of M6 in that
band (``crossing_band_um``, ``crossing_band_adjustments``), which moves the
trunks west. The first pass then found 3,445 faults and the second none. The
global router reports 65 tracks over on 64 gcell edges at the band's edge,
all within the share kept back (no edge short of tracks). Keeping back 15%
of M6 (N9) raised that to 186 tracks on 145 edges and took five passes.

Results
-------

Repair buffers are those of the census (``load_slew``, ``rebuffer``,
``max_length``, ``split``), hold buffers the short-path repair's, and placed
cells leave out the spares. Setup is the worst slack at SS and hold the
worst at FF, on the flow's extraction. Router faults are those after the
first pass of detailed routing and at its end.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 8 8 8 7 10 12

   * - Trial
     - Settings
     - Repair buffers
     - Hold buffers
     - Placed cells
     - Setup (ps)
     - Hold (ps)
     - Router faults
     - Decision
   * - N0
     - commit e50925d
     - 3,797
     - 831
     - 10,968
     - +58.1
     - +7.8
     - 2,623, 0
     - base
   * - N1
     - N0, every slice crossing of 40 um on M5-M7
     - 3,838
     - 1,069
     - 11,281
     - +56.3
     - +3.0
     - 31,467, 0
     - dropped
   * - N2
     - N0 without noise repair
     - 722
     - 767
     - 7,845
     - +77.7
     - +4.1
     - 966, 0
     - kept
   * - N3
     - N2, crossings on M5-M7
     - 788
     - 812
     - 7,939
     - +100.2
     - +3.7
     - 24,351, 0
     - dropped
   * - N4
     - N2, setup repair at placement by sizing alone
     - 801
     - 770
     - 7,924
     - +97.3
     - +3.7
     - 839, 0
     - dropped
   * - N5
     - N4, crossings on M5-M7 with sized drivers, not held
     - -
     - -
     - -
     - -
     - -
     - -
     - stopped at global route
   * - N6
     - N3, drivers sized and held to the end
     - 486
     - 738
     - 7,566
     - +78.6
     - +3.6
     - 20,579, 0
     - 36 pins over slew
   * - N7
     - N6, held until global route
     - 563
     - 740
     - 7,645
     - +74.7
     - +3.6
     - 19,821, 0
     - measured
   * - N8
     - N7, band beside the slices
     - 543
     - 719
     - 7,634
     - +69.9
     - +3.1
     - 3,445, 0
     - kept
   * - N9
     - N8 with 15% of M6 kept back
     - 540
     - 763
     - 7,675
     - +84.2
     - +4.1
     - 2,511, 0
     - dropped
   * - N10
     - N8, the error register midway between the slices
     - 441
     - 662
     - 7,464
     - +104.3
     - +5.0
     - 5,126, 0
     - kept

N10 keeps the quantizer's error register midway between the slices, in
the two boxes beside the middle slices that the grade uses. Each bit of it
drives all four slices, and from midway the farthest pin is half as far.
It saved another 102 repair and 57 hold buffers and gave 34 ps of setup.
Its global route reports 29 tracks over on 29 gcell edges, all within the
share kept back, and detailed routing needed six passes to end clean.

Every trial's ECO stage ended with no router fault, and all but N6 with no
slew or capacitance violation. N5 was stopped after global route, where it
had 9,163 cells and +40.6 ps, because the setup repair at the clock tree
sized its drivers down again and strung 659 buffers along them. N4 only
moved the strings from the placement's setup repair to the clock tree's.

At 1.1 GHz the grade's top went from 3,600 to 738 repair buffers without the
noise repair (NG1), with setup at +39.6 ps. Laying its crossings on M5 to M7
with sized drivers saved another 276 (NG3), but the clock of the ingress
registers in the west strip came out 34 ps later at SS, and hold on the
``w_data`` inputs took 113 more buffers, so the grade keeps NG1's
crossings and no band.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 8 8 8 7 10

   * - Trial
     - Settings
     - Repair buffers
     - Hold buffers
     - Placed cells
     - Setup (ps)
     - Hold (ps)
     - Router faults
   * - NG0
     - commit e50925d
     - 3,600
     - 925
     - 10,929
     - +32.9
     - +3.2
     - 1,760, 0
   * - NG1
     - NG0 without noise repair
     - 738
     - 763
     - 7,839
     - +39.6
     - +5.1
     - 921, 0
   * - NG2
     - NG1, crossings on M5-M7 with sized drivers
     - 491
     - 883
     - 7,720
     - +49.1
     - +6.6
     - 19,885, 0
   * - NG3
     - NG2 with the band beside the slices
     - 462
     - 876
     - 7,684
     - +58.5
     - +8.4
     - 3,567, 0

Not done
--------

The sign-off, the flat timing of the tops with their slices and the
readback ECO were not run on these layouts. The noise repair guarded against
crosstalk, which neither the flow nor the sign-off times, so the top's
crossings now carry slower edges than it would have left. The slices' own
layouts are unchanged: rebuilt with these scripts, both slices came out byte
for byte as before.
