Update count verification
=========================

The count revision's model and bench, its function sign-off on the count RTL,
the deposits of 2^i - 1 with a slot across each, the full wrap through the
pins, and what the count's mutants and the two older survivors showed. The
layout ECO had not routed the count tops yet, so their routed netlists were
not run. All runs used 4 threads.

Bench and function sign-off
---------------------------

``make function-top-count`` ran lock, design, bench, coverage and mutants on
the count RTL at commit d0c3101, in about 6 min. The twelve runs take the
readback revision's cases and add five count tests, within the bench's rules.

=========================================  ======================================
Run                                        Count cases added
=========================================  ======================================
``preset_between,count_slots``             reads after a reset at j + 4, after 1,
                                           2 and 33 slots with presets and
                                           dropped snapshots between, and other
                                           responses with the count at 33
``packet_edges,read_cutoff,count_edges``   reads one cycle before a slot's first
                                           write and right behind its last, edges
                                           checked from the pins
``reset_update,count_reset``               resets in mid-slot, one with a read
                                           owed
``reset_preset,count_last_write``          one-cycle resets at k = W - 1 to W - 7
                                           around a last write W
``backpressure,count_owed``                four reads owed and a fifth held off
=========================================  ======================================

===========  =======================================================
Check        Result
===========  =======================================================
bench        15 of 15 items, 0.47 s of simulation for the 12 runs
coverage     460 of 460 lines, 162 of 162 branches
mutants      30 of 30 caught, control 19 of 20 (2 proved equivalent,
             1 set aside), survivor ``start3``
===========  =======================================================

No mutant of the draw fell in the count logic. A second draw
(``--seed 2``, 317 s) passed both bars and caught its one count mutant,
``lower_ones[14]`` inverted, in ``backpressure,count_owed``. It left five
survivors outside the count logic, which stay open: the quantizer's error
gate enable, slice 2's window enable, bit 0 of a leakage term in slice 2's
tap update, ``valid3`` as the condition of slice 2's mode count, and the
streamer's ``window_active``. Copies of the count RTL were then mutated by
hand in the count logic and run through the twelve runs, the deposits and
the wrap.

==================================  ======  ========  ======
Change in the count logic           Bench   Deposits  Wrap
==================================  ======  ========  ======
advance on write 94 or 31           passed  passed    passed
advance on index 127                failed  failed    failed
advance on preset writes            failed  failed    failed
read decode without the status      failed  passed    passed
read decode without the type        failed  passed    passed
bit 5 toggles on every last write   failed  failed    failed
bit 1 never toggles                 failed  failed    failed
bit 12 never toggles                passed  failed    failed
bit 15 toggles on every last write  failed  failed    failed
count not cleared by reset          failed  failed    failed
count on every east item            failed  passed    passed
advance without capture valid       passed  passed    passed
==================================  ======  ========  ======

An advance on any write from 0 to 95 gives the same pins. Responses leave
only between slots, and a reset clears the count on the edges at which it
ends the slot in flight, so no read can tell which write of a slot was
counted. The advance without the capture valid also gives the same pins,
because the capture register holds kind 0 and index 0 while it is empty.
No test can catch these changes. A carry into bits 12 to 15 needs at least
4,096 slots, which the bench can't reach within its 40 s, and the deposits
and the wrap catch it.

Deposits and wrap
-----------------

``make check-count-deposit`` deposits 2^i - 1 for each bit i from 1 to 16,
reads it back, runs one update slot and reads again, all through the pins.
It passed on the count register of the RTL and on the 16 count flops of the
synthesized top (``build/count/lodos_tu/synth.v``, with the slices in RTL),
33 of 33 reads each, in under 3 s. ``make check-count-deposit-damaged``
fails as it must on a flops file that names a missing instance (the
simulator's build error) and on deposits with bits 3 and 4 traded, which
read 0017 for 000f.

The ECO stage's patched netlists of both grades (``eco_patch/patched.v``,
before routing, from commit 4428145) passed 33 of 33 as well, with the
routed slices of their grades. Their 16 count flops are the ``SDFHx1`` spares
of groups 40 to 25, but under the count register's names
(``u_east_merge.update_count[0]$_SDFF_PP0_`` for bit 0), so these runs took
their flops by name. A record that gives the spares' own names resolves only
if the routed netlist keeps them, and the run fails otherwise.

``make check-count-wrap`` runs 65,537 update slots through the pins alone and
reads the count at 2^i - 1 and 2^i for every bit. It passed, 34 of 34 reads,
in 6,294,833 cycles and 4.9 s (7.9 s with one simulator thread).

Latency
-------

``make check-latency`` now also measures the count revision. All 48 runs of
the four revisions gave 11 cycles.

Survivors valid7 and start3
---------------------------

Neither was caught. Both passed the count configuration's twelve runs, the
random run with seeds 1 to 200, and a run that resets the block for 1 to 4
cycles at every third edge of a slot and then sends two slots (148 resets,
63,762 cycles), each applied to a copy of the count RTL.

``valid7`` stuck at 1 only clocks stage 7 of the slice control while it is
idle. Stage 8 loads stage 7 only on an edge after one at which ``valid6`` or
``valid7`` was high, and stage 7 loaded the same slot cycle on that edge in
both designs. The change shows only in the power of the idle stage, which no
pin shows.

``start3`` stuck at 0 starts a slot from ``group_count`` instead of 0. A slot
of 96 cycles leaves the 4-bit group count at 0 after 16 groups, a reset
clears it, and the sequencer starts no slot within 96 edges of the last, so
the count is 0 whenever slice 3 starts a slot. Only a slice driven alone, with
``ctl_start`` inside a running slot, shows it.

Routed tops
-----------

Once the ECO stage had routed both count tops (run CE2, commit 85ffcba),
``make check-count-deposit-1000`` and ``check-count-deposit-1100`` took the
flops that each top's ECO record names (``build/count*/lodos_tu/
count_flops.txt``, the spares' own names, which the routed netlists keep)
and passed 33 of 33 reads each, with the routed slices of their grades. The
sign-off's gatesim check of both count configurations passed 24 of 24 items
in runs CS1 and CS2 on the same layouts.
