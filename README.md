# Lodos-TU

Lodos-TU is the delayed-LMS tap updater of a few-mode-fiber DSP's 6x6 MIMO
equalizer. The top (`lodos_tu`) takes snapshots of samples and errors on a
128-bit west link and streams them to four hardened slices (`lodos_slice`),
which correlate them and update the taps. All 2,304 taps of the 36 filters go
to the equalizer's FIR on a 394-bit east link, once per snapshot, in 96
cycles. The design is built in ASAP7 for 1.0 GHz, in a base revision and a
final revision that adds tap leakage, on one outline and one pin file. The
final revision is also built as a 1.1 GHz grade (909 ps) on the same RTL,
outline and pins. The final revision and the grade carry spare cells, and a
settings readback made on them in the metal layers alone gives a readback
top for each (`lodos_tu_readback` and `lodos_tu_1100_readback`).

The [specification](doc/plan.rst), the [interface notes](doc/interface.rst),
the [integration notes](doc/integration.rst), the
[design review](doc/design_review.rst) and the
[release notes](doc/release_notes.rst) are in `doc/`. The run table and the
run records are in [runs/](runs/README.rst).

![Routed top level](runs/lodos_tu.png)

## Targets and results (run R5)

The figures are from run R5, one `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of commit 2049de5, in which all eight sign-off configurations
passed and the project's checks passed on all five builds. The base
revision's layouts in R5 are byte for byte those of run R1, so its census,
IR drop and outline figures are R1's. Slack is in ps, setup at SS with 5% OCV
and 30 ps uncertainty, hold at FF with 8 ps. Each readback top uses the
slices of its grade unchanged.

| Target | Specification | Base | Final | Grade 1.1 GHz | Readback 1.0 GHz | Readback 1.1 GHz |
|---|---|---|---|---|---|---|
| Period of mode `func` | 1,000 ps, 909 ps for the grade | 1,000 ps | 1,000 ps | 909 ps | 1,000 ps | 909 ps |
| Setup, slice and top | slack >= 0 | +39.3, +80.0 | +46.9, +56.9 | +40.5, +44.0 | +46.9, +55.6 | +40.5, +44.3 |
| Hold, slice and top | slack >= 0 | +15.8, +13.3 | +15.1, +15.9 | +7.7, +0.3 (mode `shift`) | +15.1, +17.0 | +7.7, +0.2 (mode `shift`) |
| Flat timing, setup and hold | slack >= 0 | +39.0, +13.4 | +46.8, +14.9 | +15.9, +6.7 | +46.8, +14.9 | +28.2, +6.5 |
| Readback tap crossings, worst slack and top's part | top's 600 ps share | - | - | - | +554.6, 206.8 ps | +492.9, 172.3 ps |
| Settings read (packet type 5) | status 0 and the settings in a readback top | status 1 | status 1 | status 1 | status 0 and the settings in every read run | the same RTL and bench |
| Scan shift at 100 MHz | every chain shifts | all 20 chains | all 20 chains | all 20 chains | all 20 chains | all 20 chains |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Snapshot interval | 96 cycles | 96 | 96 | 96 | 96 | 96 |
| Power of the die, sustained workload | memories >= 2 mW each, 2.2 mW at 1.1 GHz | 216.9 mW | 220.3 mW | 243.2 mW | 220.3 mW | 243.2 mW |
| Power of a slice | - | 47.4 mW | 48.2 mW | 53.2 mW | 48.2 mW | 53.2 mW |
| Static IR drop, slice and top | <= 0.6% and 2.4%, 3% in all | 0.40%, 2.00% | 0.43%, 2.03% | 0.53%, 2.24% | 0.43%, 2.03% | 0.53%, 2.24% |
| Placed cells, four slices and the top | about 117,000 | 109,208 | 119,584 | 114,414 | 119,584 | 114,414 |
| Cells in a slice, in the top | - | 24,217, 12,340 | 26,393, 14,012 | 25,203, 13,602 | 26,393, 14,012 | 25,203, 13,602 |
| Cell area of a slice, of the top | - | 3,633.7, 1,600.7 um2 | 3,932.2, 1,775.9 um2 | 3,834.7, 1,733.4 um2 | 3,932.2, 1,775.9 um2 | 3,834.7, 1,733.4 um2 |
| Spares and their tie cells, slice and top | about 2% of a slice, 5% of the top | none | 518 and 42 (2.0%), 924 and 90 (7.0%) | as the final | the final's cells | the grade's cells |
| Hold buffers, slice and top | - | 3,156, 1,484 | not counted, 1,705 | not counted, 1,536 | not counted, 1,705 | not counted, 1,536 |
| Repair buffers, slice and top | - | 1,066, 4,604 | not counted, 4,976 | not counted, 4,744 | not counted, 4,976 | not counted, 4,744 |
| SLVT share in all | <= 35% | 7.2% | 5.9% | 11.6% | 5.9% | 11.6% |
| Port registers, clock arrival | within 30 ps of the mean | within 18.4 ps | within 18.4 ps | within 18.4 ps | within 18.4 ps | within 18.4 ps |
| Slice utilization at first placement | 53% | not checked | 52.9% | 53.3% | 52.9% | 53.3% |
| Outline | 1:1.6, long west and east edges | 180.468 x 288.900 um, slices 148.392 x 62.100 um | the same | the same | the same | the same |
| Channels between slices | <= 12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um |
| Layers | slices M1-M6, top M1-M7, M8-M9 power | as specified | as specified | as specified | as specified | as specified |
| Change from the top it was made from | metal only | - | - | - | M2 to M7, V1 to V6 | M2 to M7, V1 to V6 |

Power and IR drop rest on the register file's typical-only Liberty, so they
are estimates. The utilization leaves the spares out. The figures of earlier
releases are in the [release notes](doc/release_notes.rst).

## What is open

- The power and area recovery of the final revision and the grade is in
  progress for release 1.3.
- The top's spares are 7.0% of its cells, against the 5% planned.
- The grade's hold in mode `shift` is +0.3 ps on `scan_in[3]` to
  `u_slice0/scan_in[3]` (+0.2 ps in its readback top), and the flow's hold
  repair never sees that path.
- The ECO stage's drive reaches are not characterized, and no patch has used
  a spare flop yet.
- The three settings read tests share their bench runs with three other
  tests, because the bench allows twelve runs.
- The top's IR analysis draws each slice's current at the middle of its
  supply pins. The grade leaves the chip 0.30% of the 3% budget.
- The final slice's setup gain from +27.8 ps to +46.9 ps with the spares was
  not traced.
- The top's clock balance is set on estimates, and in the grade the slices'
  registers come out 10 to 12 ps later than the aim.
- The grade's 13 ps hold margin lies close to the largest gap measured
  between hold repair's estimate and the sign-off (13.9 ps).
- Two of the top's speed means planned for the grade were left out.
- The ECO stage's hold repair ends on its own estimate, about 20 ps
  optimistic.
- The register file has no layout, so the GDS holds it as an empty cell.
- Two mutants survive because they change no output, which was reasoned
  from the RTL and not proved.

The [release notes](doc/release_notes.rst), section "Open at release 1.2",
give the detail of each.

## Building and checking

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
| `make checks` | the project's own checks on the five builds: scan shift through every chain, four-state reset, flat timing (with each readback tap pin against the top's share), port-register clock arrival, the endpoints of the slices' scan inputs in mode `func`, SLVT share, utilization, channels, latency of the base, final and readback revisions, and the readback tops' GDS against their start, layer by layer |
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
model. Its 20 steps last passed in 28 min 30 s beside a release run (run
CI8). CI has not been timed alone since these steps were added.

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
| `doc/` | specification, interface notes, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |
