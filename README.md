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

The [specification](doc/plan.rst), the [interface notes](doc/interface.rst),
the [integration notes](doc/integration.rst), the
[design review](doc/design_review.rst), the
[release notes](doc/release_notes.rst) and the
[Lodos-TU user guide](doc/guide.rst) are in `doc/`. The run table and the
run records are in [runs/](runs/README.rst).

![Routed top of the final revision, spare cells in brown](runs/lodos_tu.png)

## Targets and results

Each column names the run and the commit that measured it. R1, R7, R8 and
R10 are each one `make signoff SIGNOFF_FLAGS=--record` from a clean clone
that passed every sign-off configuration, and their project checks passed
(C3, C7, C8 and C12). Every release keeps the earlier releases' builds byte
for byte, except that release 1.3 laid out the final revision, the grade and
the readback tops again to take back area and power (record
[*Power and area recovery*](runs/recovery.rst)). Figures marked R5 are
release 1.2's (2049de5). Release 1.5's release run (RL53 to RL64, checks
C13), `make signoff SIGNOFF_FLAGS=--release` from a clean clone of ab09dbd,
gave SIGNOFF PASS on all twelve configurations with R10's figures. Slack is in ps, setup at SS with 5%
OCV and 30 ps uncertainty, hold at FF with 8 ps.

| Target | Specification | Base | Final | Grade 1.1 GHz | Compact |
|---|---|---|---|---|---|
| Run, commit | - | R1, dc176af | R7, b834f0f | R7, b834f0f | R8, d288ccb |
| Period of mode `func` | 1,000 ps, 909 ps for the grade | 1,000 ps | 1,000 ps | 909 ps | 1,000 ps |
| Setup, slice and top | slack >= 0 | +39.3, +80.0 | +42.1, +41.0 | +16.3, +84.7 | +34.9, +84.1 |
| Hold, slice and top, worse of both modes | slack >= 0 | +15.8, +13.3 | +11.8, +5.6 | +6.1, +11.7 | +9.2, +11.9 |
| Flat timing, setup and hold | slack >= 0 | +39.0, +13.4 | +26.0, +5.5 | +57.3, +6.1 | +34.7, +9.2 |
| Slice pins, top's earliest arrival over the slice's minimum | >= 0 | - | +15.1 | +17.0 | +18.1 |
| Settings read (packet type 5) | status 0 and the settings in a readback top | status 1 | status 1 | status 1 | status 1 |
| Scan shift at 100 MHz | every chain shifts | all 20 chains | all 20 chains | all 20 chains | all 20 chains |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Power of the die, sustained workload | memories >= 2 mW each | 216.9 mW | 217.8 mW | 241.8 mW | 218.3 mW |
| Static IR drop, slice and top | <= 0.6% and 2.4%, 3% in all | 0.40%, 2.00% | 0.43%, 2.03% | 0.53%, 2.24% | 0.41%, 1.89% |
| Placed cells with spares, die (a slice, the top) | about 117,000 | 109,208 (24,217, 12,340) | 105,853 (24,298, 8,661) | 106,044 (24,279, 8,928) | 104,920 (24,096, 8,536) |
| Cell area of a slice, of the top | - | 3,633.7, 1,600.7 um2 | 3,765.2, 1,296.6 um2 | 3,770.2, 1,314.3 um2 | 3,749.0, 1,286.3 um2 |
| Hold buffers, slice and top | at most half of release 1.2's | 3,156, 1,484 | 1,281, 766 (R5: 3,426, 1,705) | 841, 906 (R5: 1,737, 1,536) | 967, 727 |
| Repair buffers of the top | a quarter fewer than release 1.2's | 4,604 | 508 (R5: 4,976) | 687 (R5: 4,744) | 464 |
| Spares and their tie cells, slice and top | about 2% of a slice, 5% of the top | none | 518 and 42, 924 and 90 | as the final | 525 and 45, 893 and 87 |
| SLVT share in all | <= 35% | 7.2% | 6.4% | 12.4% | 7.2% |
| Slice utilization at first placement | 53%, 65% for the compact | not checked | 52.9% | 53.3% | 64.9% |
| Outline | 1:1.6, long west and east edges | 180.468 x 288.900 um, slices 148.392 x 62.100 um | the same | the same | 169.776 x 271.890 um, slices 137.700 x 57.510 um |
| Area of the slice, of the die | compact: at most 7,990 and 46,900 um2 | 9,215, 52,137 um2 | the same | the same | 7,919, 46,160 um2 |
| Channels between slices | <= 12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.08 to 8.12 um | 8.35 to 8.39 um |

Each readback top is a metal-only ECO of the final or the grade top, and
each count top one of its readback top. Both use their grade's slices
unchanged and have that top's figures in every row above but those below.

| Target | Specification | Readback 1.0 GHz | Readback 1.1 GHz | Count 1.0 GHz | Count 1.1 GHz |
|---|---|---|---|---|---|
| Run, commit | - | R7, b834f0f | R7, b834f0f | R10, 4397100 | R10, 4397100 |
| Change from the top it was made from | metal only | M2 to M7, V1 to V6 | the same | the same | the same |
| Settings read (packet type 5) | status 0, settings, count in the count tops | the settings | the settings | settings and count | settings and count |
| Setup and hold of the top | slack >= 0 | +41.3, +5.6 | +83.7, +12.6 | +40.1, +5.7 | +83.7, +11.9 |
| Flat timing, setup and hold | slack >= 0 | +25.9, +5.6 | +43.0, +6.1 | +25.9, +5.6 | +42.8, +6.1 |
| Slice pins over the slice's minimum | >= 0 | +15.1 | +17.5 | +15.1 | +17.5 |
| Power of the die, sustained workload | memories >= 2 mW each | 217.8 mW | 241.9 mW | 217.9 mW | 241.9 mW |

Power and IR drop rest on the register file's typical-only Liberty, so they
are estimates. The utilization leaves the spares out. The figures of earlier
releases are in the [release notes](doc/release_notes.rst).

## What is open

- The compact's global routing ends 2 to 3 tracks over at each level before
  the detailed router clears them, and the final revision's top ends 38 over
  (release run RL43 to RL52, 7641142). The compact slice's input minimums
  rest on two trial tops, with a least margin of 18.1 ps in R8 (d288ccb) and
  in the release run's checks (C9, 7641142). The compact top holds 980 spare
  cells against the final revision's 1,014 (R8, d288ccb).
- The grade top keeps 906 hold buffers, above its target of 768, mostly on
  `w_data` into the ingress registers, whose gated clock branch the routed
  tree clocks 44 ps late (R7, b834f0f, record
  [*Power and area recovery*](runs/recovery.rst)).
- The final revision's and the grade's slice input minimums rest on four
  trial tops and a margin of at least 20 ps, because one crossing moved by
  up to 106 ps between builds (trials P5 to P8, 6c80513 to 33ba0fa).
- The hold gaps that set the margins are single endpoints' and moved by up to
  6 ps between release 1.3's trial builds (V5 and P4 to P9, 5936142 to
  d811170). The grade top's routed gap is 6.7 ps at one endpoint, above its
  5 ps routed target (R7, b834f0f).
- The top's 924 spares are 7.0% of the 13,111 cells of release 1.1's top
  (SP2, 163b019), against the 5% planned.
- The count's ECO put 16 readers on one reset leaf of the 1.0 GHz top, an
  `INVx1` at 303.6 ps of slew at SS, 16 ps inside the limit, and its setup
  estimate before routing read 68 to 154 ps low (CE2, 85ffcba, record
  [*Update count ECO*](runs/eco_count.rst)). Four-state simulation clears
  count bits 4 and 15 of the routed tops an edge late, so the reset check
  judges the count from the reset's release. The metal-only stage has no
  hold repair with spare buffers, which the count did not need.
- Which write of a slot advances the count can't be seen at the pins, so no
  test tells such mutants from the design, and a second mutant draw left
  five survivors outside the count logic (CB1, d0c3101, record
  [*Update count verification*](runs/count_bench.rst)).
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
