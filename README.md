# Lodos-TU

Lodos-TU is the delayed-LMS tap updater of a few-mode-fiber DSP's 6x6 MIMO
equalizer. It takes snapshots of samples and errors on a 128-bit west link,
correlates them in four hardened slices, and sends all 2,304 updated taps of
the 36 filters to the equalizer's FIR on a 394-bit east link, once per
snapshot, in 96 cycles. It is built in ASAP7 for 1.0 GHz, in a base revision
and a final revision that adds tap leakage, and the final revision also as a
1.1 GHz grade on the same RTL, outline and pins. From release 1.2 the final
revision and the grade carry spare cells, and a settings readback made on
them in the metal layers alone gives a readback top for each.

![Routed top level](runs/lodos_tu.png)

## Release 1.2

Release 1.2 adds spare cells to both levels of the final revision and of the
1.1 GHz grade, and on them the settings readback (packet type 5) as a
metal-only ECO, in two new tops: `lodos_tu_readback` at 1.0 GHz and
`lodos_tu_1100_readback` at 909 ps (specification, section "Settings
readback"). The layouts with spares are the new base layers of the final
revision and the grade, re-closed on the same outlines and pins. The ECO
stage rewires their spares, routes only the changed nets, and changes no
cell, place or fill, so each readback top differs from the top it was made
from on M2 to M7 and V1 to V6 only. The base revision stays as released in
1.0, without spares and without the readback.

One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
2049de5 (run R5 in [runs/README.rst](runs/README.rst), 65 min 35 s on 15
cores) rebuilt every level of both revisions, the grade and both readback
tops to GDS, gave SIGNOFF PASS on all eight configurations (`lodos_slice`,
`lodos_tu`, `lodos_slice_leak`, `lodos_tu_leak`, `lodos_tu_readback`,
`lodos_slice_1100`, `lodos_tu_1100` and `lodos_tu_1100_readback`), the
readback tops' `[frozen]` check with `base_layers` and their equivalence
checks included, and passed every project check on all five builds, with
`signoff/pending` empty. The base revision's layouts came out byte for byte
those of release 1.0. The readback answers packet type 5 with status 0 and
the settings in its bench runs, and the base and final revisions answer it
with status 1; the latency is 11 cycles in every run of all three. Later
commits add records and documents and change no layout. At commit af39b5d,
the release commit, `make signoff SIGNOFF_FLAGS=--release` from a clean
clone gave SIGNOFF PASS on all eight configurations under the sign-off's
release bars and passed the project's checks on all five builds, on layouts
byte for byte R5's (runs RL19 to RL26, 72 min 30 s).

The spare plans, the first top plan that fell short, the ECO's patch,
spares, nets and wire, and the before-and-after figures are in
[runs/eco_readback.rst](runs/eco_readback.rst).

## Release 1.1

Release 1.1 adds the 1.1 GHz grade of the final revision, a drop-in for the
1.0 GHz part with the same RTL, testbench, outline, pins and latency, closed
with mode `func` at 909 ps (specification, section "Speed grade 1.1 GHz").
One `make signoff SIGNOFF_FLAGS=--record` from a clean clone of commit
5863d0f (run R4 in [runs/README.rst](runs/README.rst), 34 min 57 s on 15 cores)
rebuilt both revisions and the grade to GDS, gave SIGNOFF PASS on all six
configurations (`lodos_slice`, `lodos_tu`, `lodos_slice_leak`,
`lodos_tu_leak`, `lodos_slice_1100` and `lodos_tu_1100`) and passed every
project check on all three builds, with `signoff/pending` empty. The 1.0 GHz
layouts of both revisions came out byte for byte those of release 1.0.
Later commits add records and documents and change no layout. At commit
27ef66b, the release commit, `make signoff SIGNOFF_FLAGS=--release` from a
clean clone gave SIGNOFF PASS on all six configurations under the
sign-off's release bars and passed the project's checks on all three
builds, on layouts byte for byte R4's (runs RL13 to RL18, 37 min 37 s).

The grade's attempts, the crossing split measured on the top, the hold
margin taken from the measured gap between repair's estimate and the
sign-off, and the top's trials are in
[runs/grade_1100.rst](runs/grade_1100.rst).

## Release 1.0

Release 1.0 is the design of commit dc176af in both revisions. One
`make signoff` from a clean checkout of that commit (run R1 in
[runs/README.rst](runs/README.rst), 30 min 13 s on 15 cores) rebuilt every
level of both revisions to GDS, gave SIGNOFF PASS on `lodos_slice`,
`lodos_tu`, `lodos_slice_leak` and `lodos_tu_leak`, and passed every project
check on both revisions, with `signoff/pending` empty. Later commits add
records, documents, checks of the views and two extensions of the bench
(a leakage run in the final revision, and a rounding case in the extremes
run), and change no layout. At commit 2d84694, the release commit,
`make signoff SIGNOFF_FLAGS=--release` from a clean clone gave SIGNOFF
PASS on all four configurations under the sign-off's release bars and
passed the project's checks again, on byte-identical layouts (runs RL9 to
RL12, after RL1 to RL8 at earlier commits).

Chip integration is described in the integration notes
([doc/integration.rst](doc/integration.rst)), and the flow tools, their
versions and the steps they run in [tools/README.rst](tools/README.rst).

## What is open

- The top's spares are 7.0% of its cells, above the 5% planned. The first
  plan (5.4%) left the readback's settings nets over the slew limit, and the
  second gives the west strip a group every 12 um with strong drivers
  ([runs/eco_readback.rst](runs/eco_readback.rst)).
- In the grade, hold in mode `shift` at FF is +0.3 ps in the top with spares
  and +0.2 ps in its readback top, on `scan_in[3]` to `u_slice0/scan_in[3]`.
  Mode `func` leaves these paths out in the grade, so the flow's hold repair
  never sees them.
- The ECO stage's drive reaches were read off two pins of an earlier ECO
  run, not characterized, and no patch has yet used a spare flop.
- The bench allows twelve runs, so the three read tests run after the
  `packets`, `packet_edges` and `reset_idle` tests in their runs, whose names
  now carry both tests.
- Power and IR drop rest on the register file's typical-only Liberty, so
  they are estimates. The top's IR analysis draws each slice's current at
  the middle of its supply pins ([runs/top_ir.rst](runs/top_ir.rst)). The
  grade's IR drop leaves the chip 0.30% (2.1 mV) of the 3% budget, against 0.51%
  for the 1.0 GHz final revision.
- Setup margin was under 30 ps in the 1.0 GHz final slice of release 1.0
  (+27.8 ps) and in that revision's flat timing (+27.7 ps), both on the
  slice's correlator path ([runs/closure.rst](runs/closure.rst)). The
  release 1.2 layouts with spares have +46.9 ps and +46.8 ps; the cause of
  the gain was not traced.
- The clock balance of the top is set on estimates at the tree stage, with
  a lead and a window tuned on the 1.0 GHz layouts
  ([runs/clock_balance.rst](runs/clock_balance.rst)). In the grade the
  slices' registers come out 4 to 6 ps after the top's, 10 to 12 ps later
  than the aim, as at 1.0 GHz. A larger lead was tried only together with
  another change, and not kept ([runs/grade_1100.rst](runs/grade_1100.rst)).
- The grade's hold margin of 13 ps lies close to the largest gap measured
  between repair's estimate and the sign-off (13.9 ps at one endpoint of
  attempt G4, 9.9 ps in the grade's slice).
- Of the top's speed means that the plan names for the grade, the
  streamer's per-slice registers were not moved toward their slices (every
  trial that moved them overflowed global routing), and only the slices'
  scan outputs run on M6 and M7 (the error and control crossings there left
  detailed-routing faults). The grade closed without them.
- The ECO stage's hold repair now takes only the endpoints that fail (53
  buffers for 24 endpoints in its test), but it ends on its own estimate,
  which read the repaired endpoints about 20 ps better than the routed
  extraction did ([runs/eco_hold.rst](runs/eco_hold.rst)).
- The register file has no layout of its own, so the GDS holds it as an
  empty cell.
- The sign-off's mutants check passes with two survivors that change no
  output, so no bench run can catch them, and its proof does not finish
  within its time. With ``valid7`` stuck at 1 in the slice control's stage 7
  enable (both slice configurations), stage 7 also loads while idle, but
  what it holds reaches an output or the tap memory only on the edge after
  it loaded a valid slot cycle, a load the mutant leaves alone. With
  ``start3`` stuck at 0 in slice 3's group counter (all top
  configurations), a slot starts from ``group_count``, which is always zero
  then, because the sequencer starts a slot no sooner than 96 edges after
  the last one, when the counter has wrapped, or after a reset that cleared
  it. Both arguments were reasoned from the RTL and are not proved. A third
  survivor, bit 2 of a correlator's shifted gradient, is now caught by the
  extremes run (review row CR-9).

## Targets and results

Figures of the 1.0 GHz part are from run R1 (commit dc176af), for the final
revision (with tap leakage), with the base revision's in parentheses. Those
of the 1.1 GHz grade are from run R4 (commit 5863d0f), in which the 1.0 GHz
layouts came out identical to R1's.

| Target | Specification | Final revision, 1.0 GHz (base) | Grade, 1.1 GHz |
|---|---|---|---|
| Setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 at 1.0 GHz, at 909 ps for the grade | slice +27.8 ps, top +58.8 ps (base +39.3, +80.0) | slice +35.9 ps, top +61.0 ps |
| Hold at FF, 8 ps uncertainty | slack >= 0 | slice +17.7 ps, top +13.3 ps (base +15.8, +13.3) | slice +10.3 ps, top +16.2 ps |
| Flat timing across the hierarchy | slack >= 0 | setup +27.7 ps at SS, hold +13.3 ps at FF (base +39.0, +13.4) | setup +21.2 ps at SS, hold +10.2 ps at FF |
| Scan shift at 100 MHz | slack >= 0, every chain shifts | met in mode shift at every corner; all 20 chains shift in simulation | the same |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles in every bench run of both revisions | 11 cycles (the final revision's RTL and bench) |
| Snapshot interval | 96 cycles | 96 cycles | 96 cycles |
| Placed cells, four slices and the top | about 117,000 | 117,179 (base 109,208) | 112,544 |
| Memories | 28 | 28 (six a slice, four in the top) | 28 |
| SLVT share | <= 35% | 6.1% in all (base 7.2%) | 12.6% in all |
| Outline | 1:1.6, long west and east edges | 180.468 x 288.900 um (52,137 um2, goal 52,138), slices 148.392 x 62.100 um (9,215 um2, goal 9,216) | the same outline and pins |
| Slice utilization at first placement | 53% | 53.0% | 53.3% |
| Channels between slices | <= 12 um | 8.08 to 8.12 um | 8.08 to 8.12 um |
| Layers | slices M1-M6, top M1-M7, M8-M9 power | as specified | as specified |
| Static IR drop | <= 3% | slice 0.46%, top 2.03% (base 0.40%, 2.00%; limits 0.6% and 2.4%) | slice 0.47%, top 2.23% |
| Power on the sustained workload | memories >= 2 mW each (2.2 mW at 1.1 GHz) | 220.0 mW for the die, 48.2 mW a slice (base 216.9, 47.4) | 241.5 mW for the die, 52.9 mW a slice |
| Port registers, clock arrival | within 30 ps of the mean | sign-off: 23.4 ps (base 7.0); flat, all registers: 21.2 ps (base 16.4) | sign-off: 14.8 ps; flat: 14.1 ps |
| Outlines, pins and views | identical | identical LEF, pins, layers and obstructions in both revisions; same Liberty pins | the grade's top LEF identical to the final revision's (run H2); same Liberty pins |

Figures of release 1.2 are from run R5 (commit 2049de5). The 1.0 GHz parts
are the final revision with spares and its readback top, at 1,000 ps, and
the grade's at 909 ps. Slack is in ps, setup at SS and hold at FF.

| Target | Specification | Final with spares | Readback, 1.0 GHz | Grade with spares | Readback, 1.1 GHz |
|---|---|---|---|---|---|
| Setup, slice and top | slack >= 0 | +46.9, +56.9 | +46.9, +55.6 | +40.5, +44.0 | +40.5, +44.3 |
| Hold, slice and top | slack >= 0 | +15.1, +15.9 | +15.1, +17.0 | +7.7, +0.3 (mode shift) | +7.7, +0.2 (mode shift) |
| Flat timing, setup and hold | slack >= 0 | +46.8, +14.9 | +46.8, +14.9 | +15.9, +6.7 | +28.2, +6.5 |
| Readback tap crossings | top's 600 ps share, slack >= 0 | - | worst +554.6 ps, 206.8 ps of the share | - | worst +492.9 ps, 172.3 ps of the share |
| Settings read | type 5, status 0 and the settings | status 1 | every read run against the model | status 1 | the readback revision's RTL and bench |
| Latency | <= 13 cycles, constant | 11 | 11 | 11 | 11 |
| Static IR drop, top | <= 2.4% for the top | 2.03% | 2.03% | 2.24% | 2.24% |
| Power of the die | - | 220.3 mW | 220.3 mW | 243.2 mW | 243.2 mW |
| SLVT share in all | <= 35% | 5.9% | 5.9% | 11.6% | 11.6% |
| Spares | about 5% of the top, 2% of a slice | top 924 (7.0%), slice 518 (2.0%), and 258 tie cells in all | the same cells | the same as the final | the same cells |
| Change from its start | metal only | - | M2 to M7 and V1 to V6 | - | M2 to M7 and V1 to V6 |

## Using the repository

You need the `signoff` command (the project's sign-off), Python 3, make, the
open tools that `signoff` runs, and the four flow tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command (see below) |
| `make layout` | both levels of the base revision from RTL to GDS, with layout pictures and each level's clock arrival by group |
| `make leak-layout` | the final revision on the base's outline and pins |
| `make grade-layout` | the 1.1 GHz grade, the final revision's netlists laid out again at 909 ps, in `build/grade_1100` |
| `make readback-layout` | both readback tops, by the ECO stage on the routed final and grade tops with spares, in `build/readback` and `build/readback_1100` |
| `make signoff` | every level of both revisions, the grade and the readback tops to GDS, the sign-off command on the eight configurations (three chains side by side), and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make checks` | the project's own checks on the five builds (base, final, grade and both readback tops): scan shift through every chain, four-state reset, flat timing (with each readback tap pin against the top's share), port-register clock arrival, the endpoints of the slices' scan inputs in mode `func`, SLVT share, utilization, channels, latency of the base, final and readback revisions, and the readback tops' GDS against their start, layer by layer |
| `make handoff` | the hand-off views of both revisions, the grade and both readback tops (below), then their comparison |
| `make eco-wires`, `make readback-census`, `make readback-paths`, `make readback-settings-paths` | the nets and wire each readback ECO changed, the readback tops' census and worst sign-off paths, and their settings paths |
| `make eco-fit-damaged`, `make eco-patch-cases` | the ECO stage stopping on a patch that can't fit, and the patch search's small cases |
| `make eco-hold` | the ECO stage's hold repair on a copy of the routed final top with a moved hold budget |
| `make grade-hold-correlation`, `make grade-tap-paths` | the grade slice's hold slack at global route against the sign-off's, and its paths from `tap_q7` to `tap_q8` |
| `make pictures` | the layout pictures in `runs/` |
| `make model` | the reference model's checks |

CI (`.ci/run`, which calls `make ci`) runs the function sign-off (lock,
design, bench, coverage and mutants) of the slice and the top in both
revisions, which the grade shares with the final revision, and of the
readback revision's top, and the ECO patch search's small cases. It also
synthesizes both levels of the base revision, takes the base slice through
detailed placement with the placement, floorplan and equivalence checks,
runs the early sign-off on the base slice, the base top's netlist, the
placed final slice and the grade's placed slice, and checks the reference
model. From a clean clone of the release commit, beside the release run, its 20
steps passed in 28 min 30 s (run CI8), the readback revision's function
sign-off in 419 s. CI7, from a clean clone of d5e4aec beside two sign-off
runs, took 22 min 4 s. CI has not been timed alone since these steps were
added.

`make handoff` writes the views to `build/handoff/base`,
`build/handoff/leak`, `build/handoff/grade_1100`, `build/handoff/readback`
and `build/handoff/readback_1100`, with a folder for each level. None of
them is committed.

| File | Contents | Made by |
|---|---|---|
| `LEVEL.gds` | layout, cells merged in | `flow/merge_gds.py` from the routed DEF |
| `LEVEL.lef` | abstract with pins and obstructions | `flow/abstract.tcl` |
| `LEVEL_slow.lib`, `_typical.lib`, `_fast.lib` | timing views at SS, TT and FF, each written in a session of its own | `flow/abstract.tcl` |
| `LEVEL.v` | routed netlist | the final stage |
| `LEVEL.spef` | parasitics of the routed level | the final stage |
| `LEVEL_func.sdc`, `LEVEL_shift.sdc` | constraints of each mode, with the port budgets as fixed numbers | the router's timer from `constraints/` |

`build/` holds every result. Make it a link to a folder outside the checkout
if you want the results kept apart (for example under `/var/cache`).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `views/` | behavioural models of the register file and the clock-gate cell |
| `tb/` | the self-checking testbench and the replay harness |
| `model/` | the Python reference model and its checks |
| `constraints/` | SDC by level and mode, the grade's in `constraints/grade_1100/` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | the flow tools' command lines and synthesis script |
| `eco/leak/` | the final revision's RTL patch and its build |
| `eco/readback/` | the settings readback's RTL patch, its design description and the readback tops' build |
| `signoff/` | sign-off configurations and the specification's limits |
| `tests/` | stimulus cases and the project's own checks |
| `doc/` | specification, interface notes, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
