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
top for each (`lodos_tu_readback` and `lodos_tu_1100_readback`). Release 1.4
adds a compact derivative of the final revision, laid out from the same
netlists on a smaller die for a chip with a smaller slot, with its own pins,
power grid and clock trees. Release 1.5 adds a 16-bit update count to the
settings read, a second metal-only change of each readback top made on spare
cells and spare flops (`lodos_tu_count` and `lodos_tu_1100_count`).
Release 1.6 closes the west link one edge before a reset clears the logic
behind it, and lays out every top again on that RTL, the slices unchanged.

The [specification](doc/plan.rst), the [interface notes](doc/interface.rst),
the [integration notes](doc/integration.rst), the
[design review](doc/design_review.rst), the
[release notes](doc/release_notes.rst) and the
[Lodos-TU user guide](doc/guide.rst) are in `doc/`. The run table and the
run records are in [runs/](runs/README.rst).

![Routed top of the final revision, spare cells in brown](runs/lodos_tu.png)

## Targets and results

Each column names the run and the commit that measured it. R11 is one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of
85a5f22 that passed every sign-off configuration, and its project checks
passed (C14). Release 1.6 laid out every top again on the mended RTL
(record [*West link at reset*](runs/west_reset.rst)), and the slices are
byte for byte those of releases 1.0 (base), 1.3 (final and grade) and 1.4
(compact). Release 1.6's release run (RL65 to RL76, checks C15), `make
signoff SIGNOFF_FLAGS=--release` from a clean clone of 4284ce4, gave
SIGNOFF PASS on all twelve configurations with R11's figures. Figures
marked R5 are release 1.2's (2049de5). Slack is in ps,
setup at SS with 5% OCV and 30 ps uncertainty, hold at FF with 8 ps.

| Target | Specification | Base | Final | Grade 1.1 GHz | Compact |
|---|---|---|---|---|---|
| Run, commit | - | R11, 85a5f22 | R11, 85a5f22 | R11, 85a5f22 | R11, 85a5f22 |
| Period of mode `func` | 1,000 ps, 909 ps for the grade | 1,000 ps | 1,000 ps | 909 ps | 1,000 ps |
| Setup, slice and top | slack >= 0 | +39.3, +66.6 | +42.1, +37.7 | +16.3, +67.3 | +34.9, +83.5 |
| Hold, slice and top, worse of both modes | slack >= 0 | +15.8, +11.6 | +11.8, +9.2 | +6.1, +12.1 | +9.2, +9.9 |
| Flat timing, setup and hold | slack >= 0 | +39.0, +12.4 | +34.9, +9.1 | +57.3, +6.1 | +34.7, +10.0 |
| Slice pins, top's earliest arrival over the slice's minimum | >= 0 | - | +21.5 | +15.7 | +16.1 |
| Settings read (packet type 5) | status 0 and the settings in a readback top | status 1 | status 1 | status 1 | status 1 |
| Scan shift at 100 MHz | every chain shifts | all 20 chains | all 20 chains | all 20 chains | all 20 chains |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Power of the die, sustained workload | memories >= 2 mW each | 216.9 mW | 217.9 mW | 241.8 mW | 218.3 mW |
| Static IR drop, slice and top | <= 0.6% and 2.4%, 3% in all | 0.40%, 2.00% | 0.42%, 2.01% | 0.50%, 2.23% | 0.41%, 1.89% |
| Placed cells with spares, die (a slice, the top) | about 117,000 | 109,897 (24,217, 13,029) | 106,062 (24,298, 8,870) | 105,907 (24,279, 8,791) | 104,813 (24,096, 8,429) |
| Cell area of a slice, of the top | - | 3,633.7, 1,644.9 um2 | 3,765.2, 1,307.5 um2 | 3,770.2, 1,313.8 um2 | 3,749.0, 1,275.6 um2 |
| Hold buffers, slice and top | at most half of release 1.2's | 3,156, 1,762 | 1,281, 937 (R5: 3,426, 1,705) | 841, 875 (R5: 1,737, 1,536) | 967, 571 |
| Repair buffers of the top | a quarter fewer than release 1.2's | 4,993 | 566 (R5: 4,976) | 553 (R5: 4,744) | 518 |
| Spares and their tie cells, slice and top | about 2% of a slice, 5% of the top | none | 518 and 42, 924 and 90 | as the final | 525 and 45, 893 and 87 |
| SLVT share in all | <= 35% | 7.2% | 6.4% | 12.5% | 7.2% |
| Slice utilization at first placement | 53%, 65% for the compact | not checked | 52.9% | 53.3% | 64.9% |
| Outline | 1:1.6, long west and east edges | 180.468 x 288.900 um, slices 148.392 x 62.100 um | the same | the same | 169.776 x 271.890 um, slices 137.700 x 57.510 um |
| Area of the slice, of the die | compact: at most 7,990 and 46,900 um2 | 9,215, 52,137 um2 | the same | the same | 7,919, 46,160 um2 |
| Channels between slices | <= 12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.35 to 8.39 um |

Each readback top is a metal-only ECO of the final or the grade top, and
each count top one of its readback top. Both use their grade's slices
unchanged and have that top's figures in every row above but those below.

| Target | Specification | Readback 1.0 GHz | Readback 1.1 GHz | Count 1.0 GHz | Count 1.1 GHz |
|---|---|---|---|---|---|
| Run, commit | - | R11, 85a5f22 | R11, 85a5f22 | R11, 85a5f22 | R11, 85a5f22 |
| Change from the top it was made from | metal only | M2 to M7, V1 to V6 | the same | the same | the same |
| Settings read (packet type 5) | status 0, settings, count in the count tops | the settings | the settings | settings and count | settings and count |
| Setup and hold of the top | slack >= 0 | +36.9, +9.2 | +66.8, +12.5 | +36.9, +7.3 | +66.5, +12.5 |
| Flat timing, setup and hold | slack >= 0 | +34.8, +9.1 | +57.3, +6.1 | +34.8, +7.3 | +57.3, +6.1 |
| Slice pins over the slice's minimum | >= 0 | +21.7 | +15.7 | +22.1 | +15.7 |
| Power of the die, sustained workload | memories >= 2 mW each | 217.9 mW | 241.8 mW | 217.9 mW | 241.9 mW |

Power and IR drop rest on the register file's typical-only Liberty, so they
are estimates. The utilization leaves the spares out. The figures of earlier
releases are in the [release notes](doc/release_notes.rst).

## What is open

- The final top keeps 937 hold buffers, above its target of 852 (half of
  release 1.2's 1,705), and the grade top 875 against 768. Most sit on
  `w_data` into the ingress registers behind their gated clock branch (90
  endpoints of 431 in the final top). Release 1.5's final top met the
  target with 766; the layout of release 1.6 is a new placement and tree
  (R11, 85a5f22).
- Global routing ends over by up to 35 tracks in the final top and 2 to 3
  in the compact's levels and the other tops before the detailed router
  clears them (R11).
- The slice input minimums rest on trial tops (four for the final revision
  and the grade, two for the compact) and a margin of at least 20 ps, and
  R11's tops keep 15.7 to 22.1 ps over them. The grade's and the compact's
  least margins (15.7 ps and 16.1 ps) use most of it, since one crossing
  moved by up to 106 ps between earlier builds (trials P5 to P8).
- The hold gaps that set the margins are single endpoints' and moved by up to
  6 ps between release 1.3's trial builds (V5 and P4 to P9, 5936142 to
  d811170).
- The top's 924 spares are 7.0% of the 13,111 cells of release 1.1's top
  (SP2, 163b019), against the 5% planned. The compact top holds 980 spare
  cells against the final revision's 1,014.
- The count's setup estimate before routing reads 102 to 150 ps below the
  sign-off (R11), so it refuses only patches far out. The count bits' output
  registers now stand up to 35.4 um from their flops, against 6.5 um when
  the bit positions were chosen. The reset check judges the count from the
  reset's release, because four-state simulation of release 1.5's tops
  cleared count bits 4 and 15 an edge late (not examined again on R11's).
  The metal-only stage has no hold repair
  with spare buffers, which the count did not need (record
  [*Update count ECO*](runs/eco_count.rst)).
- Which write of a slot advances the count can't be seen at the pins, so no
  test tells such mutants from the design, and a second mutant draw left
  five survivors outside the count logic (CB1, d0c3101, record
  [*Update count verification*](runs/count_bench.rst)).
- In one round of each reset length of `+test=reset_offered`, four owed
  responses keep `w_ready` low at k + 1, so that round alone would not catch
  a beat accepted at k + 2; the other rounds do (record
  [*West link at reset*](runs/west_reset.rst)).
- The three settings read tests share their bench runs with three other
  tests, because the bench allows twelve runs.
- The register file has no layout, so the GDS holds it as an empty cell.
- Mutants `valid7` (it only clocks an idle stage) and `start3` (its group
  count is always 0 when a slot starts) change no output, so no test kills
  them (CB1), and the equivalence checker could not prove them equal (M1,
  d2623e9, record [*Mutant proofs*](runs/mutants.rst)).

The [release notes](doc/release_notes.rst) give the detail of each release's
open items.

## Building and testing

You need the `signoff` command, which is the project's sign-off, the open
tools that it runs, Python 3, make, and the four flow tools, whose command
lines are in `tools/`. Its page [Tools](tools/README.rst) gives their
versions and the step each one runs. A configuration is signed off only when
`signoff` ends in SIGNOFF PASS.

| Command | What it does |
|---|---|
| `make ci` | the test command, which CI calls through `.ci/run` |
| `make layout` | both levels of the base revision from RTL to GDS |
| `make signoff` | every build to GDS, `signoff` on the twelve configurations, then `make checks` |
| `make checks` | the project's own checks on the eight builds |
| `make handoff` | the hand-off views of every build, then their comparison |

The [Lodos-TU user guide](doc/guide.rst) gives every make target, what CI
runs and how long it takes, the hand-off files and the folders. `build/` holds every
result and can be a link to a folder outside the checkout.
