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
Release 1.7 lays out the final top again, with the clock of its ingress
beat registers fed ahead of the registers' mean, and makes its readback and
count tops again on it.

The [specification](doc/plan.rst), the [interface notes](doc/interface.rst),
the [integration notes](doc/integration.rst), the
[design review](doc/design_review.rst), the
[release notes](doc/release_notes.rst) and the
[Lodos-TU user guide](doc/guide.rst) are in `doc/`. The run table and the
run records are in [runs/](runs/README.rst).

![Routed top of the final revision, spare cells in brown](runs/lodos_tu.png)

## Targets and results

Each column names the run and the commit that measured it. R12 is one
`make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean clone of
6fbd050 that passed every sign-off configuration, and its project checks
passed (C16). Release 1.7 laid out the final top again (record
[*Final top: hold buffers behind the ingress beat gate*](runs/beat_gate.rst)),
and every other level is byte for byte as released: the slices in releases
1.0 (base), 1.3 (final and grade) and 1.4 (compact), the other tops in
release 1.6 (record [*West link at reset*](runs/west_reset.rst)), so R12's
figures of those equal R11's. Release 1.7's release run (RL77 to RL88,
checks C17), `make signoff SIGNOFF_FLAGS=--release` from a clean clone of
e05c3ec, gave SIGNOFF PASS on all twelve configurations with R12's
figures. Figures
marked R5 are release 1.2's (2049de5). Slack is in ps,
setup at SS with 5% OCV and 30 ps uncertainty, hold at FF with 8 ps.

| Target | Specification | Base | Final | Grade 1.1 GHz | Compact |
|---|---|---|---|---|---|
| Run, commit | - | R12, 6fbd050 | R12, 6fbd050 | R12, 6fbd050 | R12, 6fbd050 |
| Period of mode `func` | 1,000 ps, 909 ps for the grade | 1,000 ps | 1,000 ps | 909 ps | 1,000 ps |
| Setup, slice and top | slack >= 0 | +39.3, +66.6 | +42.1, +45.5 | +16.3, +67.3 | +34.9, +83.5 |
| Hold, slice and top, worse of both modes | slack >= 0 | +15.8, +11.6 | +11.8, +8.8 | +6.1, +12.1 | +9.2, +9.9 |
| Flat timing, setup and hold | slack >= 0 | +39.0, +12.4 | +30.7, +8.8 | +57.3, +6.1 | +34.7, +10.0 |
| Slice pins, top's earliest arrival over the slice's minimum | >= 0 | - | +23.4 | +15.7 | +16.1 |
| Settings read (packet type 5) | status 0 and the settings in a readback top | status 1 | status 1 | status 1 | status 1 |
| Scan shift at 100 MHz | every chain shifts | all 20 chains | all 20 chains | all 20 chains | all 20 chains |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles | 11 cycles | 11 cycles | 11 cycles |
| Power of the die, sustained workload | memories >= 2 mW each | 216.9 mW | 217.9 mW | 241.8 mW | 218.3 mW |
| Static IR drop, slice and top | <= 0.6% and 2.4%, 3% in all | 0.40%, 2.00% | 0.42%, 2.01% | 0.50%, 2.23% | 0.41%, 1.89% |
| Placed cells with spares, die (a slice, the top) | about 117,000 | 109,897 (24,217, 13,029) | 105,947 (24,298, 8,755) | 105,907 (24,279, 8,791) | 104,813 (24,096, 8,429) |
| Cell area of a slice, of the top | - | 3,633.7, 1,644.9 um2 | 3,765.2, 1,297.3 um2 | 3,770.2, 1,313.8 um2 | 3,749.0, 1,275.6 um2 |
| Hold buffers, slice and top | at most half of release 1.2's | 3,156, 1,762 | 1,281, 799 (R5: 3,426, 1,705) | 841, 875 (R5: 1,737, 1,536) | 967, 571 |
| Repair buffers of the top | a quarter fewer than release 1.2's | 4,993 | 593 (R5: 4,976) | 553 (R5: 4,744) | 518 |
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
| Run, commit | - | R12, 6fbd050 | R12, 6fbd050 | R12, 6fbd050 | R12, 6fbd050 |
| Change from the top it was made from | metal only | M2 to M7, V1 to V6 | the same | the same | the same |
| Settings read (packet type 5) | status 0, settings, count in the count tops | the settings | the settings | settings and count | settings and count |
| Setup and hold of the top | slack >= 0 | +45.0, +8.8 | +66.8, +12.5 | +43.5, +8.2 | +66.5, +12.5 |
| Flat timing, setup and hold | slack >= 0 | +31.1, +8.8 | +57.3, +6.1 | +31.1, +8.2 | +57.3, +6.1 |
| Slice pins over the slice's minimum | >= 0 | +23.5 | +15.7 | +23.5 | +15.7 |
| Power of the die, sustained workload | memories >= 2 mW each | 217.9 mW | 241.8 mW | 217.9 mW | 241.9 mW |

Power and IR drop rest on the register file's typical-only Liberty, so they
are estimates. The utilization leaves the spares out. The figures of earlier
releases are in the [release notes](doc/release_notes.rst).

## What is open

- The grade top keeps 875 hold buffers, above its target of 768 (half of
  release 1.2's 1,536). Most sit on `w_data` into the ingress beat
  registers behind their gated clock branch, which the grade's tree stage
  still feeds at the registers' mean; the lead that took the final top to
  799 was laid out in the final top only (R12, record
  [*Final top: hold buffers behind the ingress beat gate*](runs/beat_gate.rst)).
- In the final top the beat registers now lie 21.6 ps before the mean at
  SS, the port register furthest from it, against the project's 30 ps
  window of port-register clock arrival (check-clocks, R12), and 95 hold
  buffers moved onto the paths out of them.
- Global routing ends over by up to 12 tracks in the final top and 2 to 3
  in the compact's levels before the detailed router clears them (R12).
- The slice input minimums rest on trial tops (four for the final revision
  and the grade, two for the compact) and a margin of at least 20 ps, and
  R12's tops keep 15.7 to 23.5 ps over them. The grade's and the compact's
  least margins (15.7 ps and 16.1 ps) use most of it, since one crossing
  moved by up to 106 ps between earlier builds (trials P5 to P8).
- The hold gaps that set the margins are single endpoints' and moved by up to
  6 ps between release 1.3's trial builds (V5 and P4 to P9, 5936142 to
  d811170).
- The top's 924 spares are 7.0% of the 13,111 cells of release 1.1's top
  (SP2, 163b019), against the 5% planned. The compact top holds 980 spare
  cells against the final revision's 1,014.
- The count's setup estimate before routing gives +34.7 ps at 1.0 GHz
  (R12; +76.2 ps on R11's tops), on the read path from `capture_data[11]`
  through an `e_data` bit's gate, and +72.9 ps at 909 ps. Why it fell on
  the new final top was not traced, and it was not compared path by path
  with the sign-off, whose worst setup in that top is +43.5 ps. Into the
  count's flops the estimate read 102 to 150 ps below the sign-off (R11).
  The count bits' output registers stand up to 27.2 um from their flops at
  1.0 GHz and 35.4 um at 909 ps, against 6.5 um when the bit positions were
  chosen. The reset check judges the count from the
  reset's release, because four-state simulation of release 1.5's tops
  cleared count bits 4 and 15 an edge late (not examined again since).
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
