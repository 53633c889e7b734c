Top-level IR drop with the slices' power
========================================

The first whole sign-off of the final revision's top (run S6, commit
0e56d7c) failed only its static IR drop::

    FAIL  ir           0 of 2 items passed, 240 s
            fail drop/VDD: 4.455 % (at most 2.4), 31.2 mV at u_slice2 (98.196, 109.302)
            fail drop/VSS: 5.4154 % (at most 2.4), 37.9 mV at u_slice3 (98.196, 38.742)

The base revision's top (run S5) had started before the slice's own run
had finished, so it found no passing slice run, counted the slices with no
power (27.4 mW for the whole die) and failed its levels check. Its IR drop
pass was therefore void. The final revision's run counted each slice at its
own run's 48.1 mW, 220 mW in all, which is 4.2 W/mm2 over the die and more
than twice the density that the plan had assumed for the mesh.

Cause
-----

Each slice is one instance in the top's analysis, and its current enters
the top's grid at the middle of each of its M6 supply pins. The whole die's
current therefore crossed the M8 and M9 mesh from the column at x = 98 um
to the bumps on either side. The highest segment currents (16.5 mA) were on
M9 next to the feed points, and the top's own cells in the channels read up
to 20 mV of drop near that column against 2 to 5 mV near the west edge. The
mesh had 1.6 um straps 10 um apart on each of M8 and M9, which leaves each
rail a sixth of the layer.

Fix
---

The mesh straps were widened to 2.0 um, the widest that the kit allows on
M8, at 1.0 um spacing on a 6.0 um pitch, so that each rail has a third of
the layer. The M7 straps over the slices were set 2.7 um apart, matching
the slices' M6 pins, since each slice's current passes through them. Other
M7 straps stay 5.4 um apart. The bump feed points were regenerated on the
new straps (66 on VDD and 48 on VSS, against 48 and 36). The change was
judged by the sign-off's IR check alone on the rebuilt top (trial IR1,
commit 6bafe6f) before the whole runs.

===============================  ================  ================
Figure                           S6 (0e56d7c)      IR1 (6bafe6f)
===============================  ================  ================
die power with the slices        219.8 mW          217 mW
IR drop, VDD                     4.46% (31.2 mV)   1.99% (14.0 mV)
IR drop, VSS                     5.42% (37.9 mV)   1.50% (10.5 mV)
feed points, VDD and VSS         48 and 36         66 and 48
===============================  ================  ================

The slices' drop (0.52% in their own runs) adds to the top's, so the die is
within the 3% of the specification. The analysis draws each slice's current
at the middle of its pins, which puts more current through the mesh near
the die's centre line than the slices' spread-out cells would, so the top's
figure is on the high side. The memories' power comes from their typical
Liberty only, and every power and IR figure rests on it.
