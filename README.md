# Lodos-TU

Lodos-TU is the delayed-LMS tap updater of a few-mode-fiber DSP's 6x6 MIMO
equalizer. It takes snapshots of samples and errors on a 128-bit west link,
correlates them in four hardened slices, and sends all 2,304 updated taps of
the 36 filters to the equalizer's FIR on a 394-bit east link, once per
snapshot, in 96 cycles. It is built in ASAP7 for 1.0 GHz, in a base revision
and a final revision that adds tap leakage.

![Routed top level](runs/lodos_tu.png)

## Targets and results

Figures are for the final revision (with tap leakage) unless marked base.
Sign-off runs are listed in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack >= 0 | slice +35.8 ps, top +26.1 ps (base +45.9, +33.5) | S4 0e56d7c, S8 6bafe6f |
| Hold at FF, 8 ps uncertainty | slack >= 0 | slice +14.5 ps, top +12.9 ps (base +15.7, +16.6) | S4, S8 |
| Flat timing across the hierarchy | slack >= 0 | setup +35.7 ps, hold -4.6 ps at SS and -1.0 ps at FF (base +45.9, +15.7) | C2, C1 6bafe6f |
| Scan shift at 100 MHz | slack >= 0 | met in mode shift at every corner | S3 to S8 |
| Latency, last west beat to first east write | <= 13 cycles, constant | 11 cycles in both revisions, 96 writes on consecutive cycles | S3 to S8, C2 |
| Snapshot interval | 96 cycles | 96 cycles | S3 to S8 |
| Placed cells, four slices and the top | about 117,000 | 115,551 (base 109,123) | C2 |
| Memories | 28 | 28 (six a slice, four in the top) | S8 |
| SLVT share | <= 35% | 6.7% in all (base 7.3%) | C2, C1 |
| Outline | 1:1.6, long west and east edges | 180.468 x 288.900 um (52,137 um2), slices 148.392 x 62.100 um | S8 |
| Slice utilization at first placement | 53% | 53.0% | C2 |
| Channels between slices | <= 12 um | 8.08 to 8.12 um | C2 |
| Layers | slices M1-M6, top M1-M7, M8-M9 power | as specified | S4, S8 |
| Static IR drop | <= 3% | slice 0.42%, top 2.02% (limits 0.6% and 2.4%) | S4, S8 |
| Power on the sustained workload | memories >= 2 mW each | 219.9 mW for the die, 48.1 mW a slice | S8 |
| Port registers, clock arrival | within 30 ps of the mean | sign-off: within 24.6 ps; flat: +35.9 ps | S8, C2 |
| Outlines and pins in both revisions | identical | identical | leak-layout frame check |

## Status

The RTL is frozen at commit 57eb977 (see *Lodos-TU specification*, RTL
freeze). Both levels of both revisions are built to GDS by `make layout` and
`make leak-layout`, and each of the four sign-off configurations gave
SIGNOFF PASS in its last run (S3, S4, S7, S8). The design is **not signed
off**, because the project's own flat timing of the final revision fails:
hold misses by 4.6 ps at SS and 1.0 ps at FF on west inputs, and its port
registers lie up to 35.9 ps from the mean clock arrival of all registers.
The final revision's top clock tree has one level more than the base's and
clocks the top's registers about 24 ps after the slices'. Both misses are
listed in `signoff/pending`. The base revision passes every project check.

The four sign-off runs and the project's checks were made one by one on the
same layouts, not as one `make signoff` run from a clean checkout. Power and
IR drop rest on the register file's typical-only Liberty, so they are
estimates. The top's IR analysis draws each slice's current at the middle of
its supply pins ([runs/top_ir.rst](runs/top_ir.rst)).

## Using the repository

You need the `signoff` command (the project's sign-off), Python 3, make, the
open tools that `signoff` runs, and the four flow tools named in
[tools/README.rst](tools/README.rst), which also gives their versions and
the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the test command: function sign-off at both levels, synthesis, the slice's flow through placement, equivalence, early sign-off, floorplan and model checks |
| `make layout` | both levels of the base revision from RTL to GDS |
| `make leak-layout` | the final revision on the base's outline and pins |
| `make signoff` | every level of both revisions from a clean checkout to GDS, the sign-off command on each, and the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both revisions |
| `make model` | the reference model's checks |

`build/` holds every result. Make it a link to a folder outside the checkout
if you want the results kept apart (for example under `/var/cache`).

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels |
| `views/` | behavioural models of the register file and the clock-gate cell |
| `tb/` | the self-checking testbench and the replay harness |
| `model/` | the Python reference model and its checks |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, routing and GDS stages |
| `tools/` | the flow tools' command lines and synthesis script |
| `eco/leak/` | the final revision's RTL patch and its build |
| `signoff/` | sign-off configurations and the specification's limits |
| `tests/` | stimulus cases and the project's own checks |
| `doc/` | specification, interface notes, design review |
| `runs/` | run table, run records and layout pictures |
