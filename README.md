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
Release 1.4 adds a compact derivative of the final revision, laid out from
the same netlists on a die of 169.776 x 271.89 um for a chip with a smaller
slot, with its own pins, power grid and clock trees.

The [specification](doc/plan.rst), the [interface notes](doc/interface.rst),
the [integration notes](doc/integration.rst), the
[design review](doc/design_review.rst) and the
[release notes](doc/release_notes.rst) are in `doc/`. The run table and the
run records are in [runs/](runs/README.rst).

![Routed top of the final revision, spare cells in brown](runs/lodos_tu.png)

## Targets and results (runs R7 and R8, release run RL43 to RL52)

The figures are from run R7, one `make signoff SIGNOFF_FLAGS=--record` from a
clean clone of commit b834f0f (56 min 56 s), in which all eight sign-off configurations passed and the
project's checks passed on all five builds. The compact derivative's figures are from run R8, the same
command from a clean clone of commit d288ccb, in which all ten configurations passed and the eight
released ones repeated R7's layouts byte for byte (`runs/compact.rst`). Release 1.4's release run (RL43 to RL52),
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean clone of commit 7641142, gave SIGNOFF PASS on
all ten configurations under the release bars and passed the project's checks on all six builds, in
79 min 29 s, with R8's slack, hold and cell area. Run R9, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on
the release run's clone and build, passed again on all ten and wrote `runs/signoff.csv` byte for byte as R8 had,
so that file holds the figures of commit 7641142's build, R9's and R8's alike. Release 1.3 laid out the final
revision, the grade and both readback tops again to take back area and power
(see the record *Power and area recovery*, `runs/recovery.rst`). The base
revision is byte for byte release 1.0's, so its census, IR drop and outline
are those of run R1. Slack is in ps, setup at SS with 5% OCV and 30 ps
uncertainty, hold at FF with 8 ps. Each readback top uses the slices of its
grade unchanged.

| Target | Specification | Base | Final | Grade 1.1 GHz | Readback 1.0 GHz | Readback 1.1 GHz | Compact |
|---|---|---|---|---|---|---|---|
| Period of mode `func` | 1,000 ps, 909 ps for the grade | 1,000 ps | 1,000 ps | 909 ps | 1,000 ps | 909 ps | 1,000 ps |
| Setup, slice and top | slack >= 0 | +39.3, +80.0 | +42.1, +41.0 | +16.3, +84.7 | +42.1, +41.3 | +16.3, +83.7 | +34.9, +84.1 |
| Hold, slice and top, worse of both modes | slack >= 0 | +15.8, +13.3 | +11.8, +5.6 | +6.1, +11.7 | +11.8, +5.6 | +6.1, +12.6 | +9.2, +11.9 |
| Flat timing, setup and hold | slack >= 0 | +39.0, +13.4 | +26.0, +5.5 | +57.3, +6.1 | +25.9, +5.6 | +43.0, +6.1 | +34.7, +9.2 |
| Slice pins, top's earliest arrival over the slice's minimum | >= 0 | - | +15.1 | +17.0 | +15.1 | +17.5 | +18.1 |
| Settings read (packet type 5) | status 0 and the settings in a readback top | status 1 | status 1 | status 1 | status 0 and the settings in every read run | the same RTL and bench | status 1 |
| Scan shift at 100 MHz | every chain shifts | all 20 chains | all 20 chains | all 20 chains | all 20 chains | all 20 chains | all 20 chains |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Power of the die, sustained workload | memories >= 2 mW each | 216.9 mW | 217.8 mW | 241.8 mW | 217.8 mW | 241.9 mW | 218.3 mW |
| Static IR drop, slice and top | <= 0.6% and 2.4%, 3% in all | 0.40%, 2.00% | 0.43%, 2.03% | 0.53%, 2.24% | 0.43%, 2.03% | 0.53%, 2.24% | 0.41%, 1.89% |
| Placed cells with spares, four slices and the top | about 117,000 | 109,208 | 105,853 | 106,044 | 105,853 | 106,044 | 104,920 |
| Cells in a slice, in the top | - | 24,217, 12,340 | 24,298, 8,661 | 24,279, 8,928 | 24,298, 8,661 | 24,279, 8,928 | 24,096, 8,536 |
| Cell area of a slice, of the top | - | 3,633.7, 1,600.7 um2 | 3,765.2, 1,296.6 um2 | 3,770.2, 1,314.3 um2 | 3,765.2, 1,296.6 um2 | 3,770.2, 1,314.3 um2 | 3,749.0, 1,286.3 um2 |
| Hold buffers, slice and top | at most half of release 1.2's | 3,156, 1,484 | 1,281, 766 (R5: 3,426, 1,705) | 841, 906 (R5: 1,737, 1,536) | the final's | the grade's | 967, 727 |
| Repair buffers of the top | a quarter fewer than release 1.2's | 4,604 | 508 (R5: 4,976) | 687 (R5: 4,744) | the final's | the grade's | 464 |
| Spares and their tie cells, slice and top | about 2% of a slice, 5% of the top | none | 518 and 42, 924 and 90 | as the final | the final's cells | the grade's cells | 525 and 45, 893 and 87 |
| SLVT share in all | <= 35% | 7.2% | 6.4% | 12.4% | 6.4% | 12.4% | 7.2% |
| Slice utilization at first placement | 53%, 65% for the compact | not checked | 52.9% | 53.3% | 52.9% | 53.3% | 64.9% (target 65%) |
| Outline | 1:1.6, long west and east edges | 180.468 x 288.900 um, slices 148.392 x 62.100 um | the same | the same | the same | the same | 169.776 x 271.890 um, slices 137.700 x 57.510 um |
| Area of the slice, of the die | compact: at most 7,990 and 46,900 um2 | 9,215, 52,137 um2 | the same | the same | the same | the same | 7,919, 46,160 um2 |
| Channels between slices | <= 12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.35 to 8.39 um |
| Change from the top it was made from | metal only | - | - | - | M2 to M7, V1 to V6 | M2 to M7, V1 to V6 | - |

Power and IR drop rest on the register file's typical-only Liberty, so they
are estimates. The utilization leaves the spares out. The figures of earlier
releases are in the [release notes](doc/release_notes.rst).

## What is open

- The compact's global routing ends 2 to 3 tracks over at each level before
  the detailed router clears them (the final revision's top ends 38 over),
  and its slice input minimums rest on two trial tops, with a least margin
  of 18.1 ps in R8 and in the release run (C9). The compact top holds 980
  spare cells against the final revision's 1,014.
- The grade top keeps 906 hold buffers, above its target of 768, mostly on
  `w_data` into the ingress registers, whose gated clock branch the routed
  tree clocks about 44 ps after the registers' mean while the tree stage's
  estimate put it at +12.9 ps. Three attempts are in the recovery record.
- The final revision's and the grade's slice input minimums rest on four
  trial tops and a margin of at least 20 ps, because a single crossing's
  arrival moved by up to 106 ps between builds of the top. The compact
  builds that crossing as a planned branch, which held it within 0.7 ps.
- The hold gaps that set the margins are single endpoints' and moved by up
  to 6 ps between builds. The grade top's routed gap is 6.7 ps at one
  endpoint, above its 5 ps routed target.
- The top's spares are 7.0% of its cells in release 1.2's count, against the
  5% planned.
- The ECO stage's drive reaches are not characterized, and no patch has used
  a spare flop yet.
- The three settings read tests share their bench runs with three other
  tests, because the bench allows twelve runs.
- The register file has no layout, so the GDS holds it as an empty cell.
- Two mutants survive because they change no output, which was reasoned from
  the RTL. `make prove-mutants` failed to prove them equal to the design in
  run M1 ([runs/mutants.rst](runs/mutants.rst)). For `start3` at the top the
  relation's step holds but the entry from reset is not shown, and for
  `valid7` no relation was found.

The [release notes](doc/release_notes.rst) give the detail of each release's
open items.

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
| `make compact-layout` | the compact derivative, the final revision's netlists on the compact outline with its own settings (`flow/compact_*.tcl`) and constraints (`constraints/compact/`), in `build/compact`, signed off as `lodos_slice_compact` and `lodos_tu_compact` |
| `make signoff` | every level of both revisions, the grade, the readback tops and the compact derivative to GDS, the sign-off command on the ten configurations (four chains side by side), and the project's own checks; `SIGNOFF_FLAGS=--record` writes `runs/signoff.csv` |
| `make checks` | the readback revision's top function sign-off (moved out of CI), and the project's own checks on the six builds: the base's routed DEF and GDS against release 1.0, the final revision's, the grade's and the readback tops' builds and sign-off inputs against release 1.3, scan shift through every chain, four-state reset, flat timing (with each readback tap pin against the top's share, and each slice pin's earliest arrival against the slice's minimum), port-register clock arrival, the endpoints of the slices' scan inputs in mode `func`, SLVT share, utilization, channels, latency of the base, final and readback revisions, the readback tops' GDS against their start, layer by layer, and the floorplan check of both compact levels |
| `make handoff` | the hand-off views of both revisions, the grade, both readback tops and the compact derivative (below), then their comparison |
| `make eco-wires`, `make readback-census`, `make readback-paths`, `make readback-settings-paths` | the nets and wire each readback ECO changed, the readback tops' census and worst sign-off paths, and their settings paths |
| `make eco-fit-damaged`, `make eco-patch-cases` | the ECO stage stopping on a patch that can't fit, and the patch search's small cases |
| `make eco-hold` | the ECO stage's hold repair on a copy of the routed final top with a moved hold budget |
| `make grade-hold-correlation`, `make grade-tap-paths` | the grade slice's hold slack at global route against the sign-off's, and its paths from `tap_q7` to `tap_q8` |
| `make ir-estimate`, `make ir-estimate-fail` | the static IR drop estimate of a placed or routed level from a sign-off run's power, also of a compact level (variables in `flow/ir_estimate.mk`, record in `runs/ir_estimate.rst`), and the estimate stopping on a bump file without VSS sources |
| `make recovery-measures` | census, power by class, hold gaps, the top's repair buffers by net class and the memories' slack of the final revision and the grade (variables in `flow/recovery.mk`) |
| `make input-min-leak`, `make input-min-grade`, `make input-min-compact` | the slices' input minimums from the flat timing of routed tops |
| `make pictures-final`, `make pictures` | the layout pictures in `runs/`, of the final revision or the base |
| `make model` | the reference model's checks |
| `make prove-mutants` | the equivalence proofs of the sign-off's surviving mutants, from reset, and of two mutants that must fail (`tests/cases/mutants`) |

CI (`.ci/run`, which calls `make ci`) runs the function sign-off (lock,
design, bench, coverage and mutants) of the slice and the top in both
revisions, which the grade shares with the final revision, and the ECO
patch search's small cases. It also synthesizes both levels of the base
revision, takes the base slice through detailed placement with the
placement, floorplan and equivalence checks, runs the early sign-off on the
base slice, the base top's netlist, the placed final slice and the grade's
placed slice, and checks the reference model. For the compact derivative it
runs the floorplan check of the placed compact slice, that check failing on
damaged copies, and the compact slice's early sign-off.

CI's 23 steps took 23 min 47 s from a clean clone of a3f2ed4 with nothing
else running (run CI12), past the 22 minutes that CI may take. Its slowest
step, the readback revision's top function sign-off (305 s), was therefore
moved out of CI into `make checks`, which `make signoff` runs; the full
sign-off of both readback tops runs the same checks again. CI's 22 steps
then passed in 19 min 47 s from a clean clone of 19ae30f with nothing else
running (run CI13); the top's function sign-off took 297 s there against
223 s in CI12. In CI11 that step once failed when the
sign-off's bench could not start a script it had just written ("Text file
busy"); it passed in CI10, CI12 and when run again.

`make handoff` writes the views to `build/handoff/base`,
`build/handoff/leak`, `build/handoff/grade_1100`, `build/handoff/readback`,
`build/handoff/readback_1100` and `build/handoff/compact`, with a folder for
each level. None of them is committed.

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
| `constraints/` | SDC by level and mode, the final revision's slice in `constraints/final/`, the grade's in `constraints/grade_1100/`, the compact derivative's in `constraints/compact/` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | the flow tools' command lines and synthesis script |
| `eco/leak/` | the final revision's RTL patch and its build |
| `eco/readback/` | the settings readback's RTL patch, its design description and the readback tops' build |
| `signoff/` | sign-off configurations and the specification's limits |
| `tests/` | stimulus cases and the project's own checks |
| `doc/` | specification, interface notes, integration notes, design review, release notes |
| `runs/` | run table, run records and layout pictures |
