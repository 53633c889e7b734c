Mutant proofs
=============

The sign-off's mutants check passes with two mutants that change no output
in its bench runs. Release 1.2 argued from the RTL that both are harmless.
Run M1 tries to prove them equal to the design with the equivalence checker,
from reset, and fails on both. The two arguments therefore stay unproved.

The mutants are those of the sign-off's reports in run R7:

* ``valid7``: ``rtl/slice_control.sv:207: u_control.valid7 stuck at 1 in
  'valid6 | valid7', in the logic of u_control.stage7_enable``, a survivor
  of ``lodos_slice`` and ``lodos_slice_leak`` (line 216 in the final
  revision's copy).
* ``start3``: ``rtl/slice_control.sv:134: u_slice3.u_control.start3 stuck at
  0 as the condition of 'start3 ? '0 : group_count', in the logic of
  u_slice3.u_control.group3``, a survivor of ``lodos_tu``. The reports of the
  other four top configurations list the same mutant as equivalent, and no
  survivor.

Method
------

You run every proof with ``make prove-mutants``, or one with ``make
mutant-<job>``. Each proof copies the RTL twice, applies the case's one-line
change to the second copy and synthesizes it. Two jobs of the equivalence
checker follow, both from a reset of 11 cycles with every register free:
the mutant's netlist against the mutant copy, and the same netlist against
the design copy. The mutant equals the design only when both give exit 0.
``tools/README.rst`` describes the jobs.

Both copies replace the register file with
``tests/cases/mutants/register_file.v``, which masks the write pins with the
write enable and leaves the array as a box. The slice proofs keep the
correlators, the window and the error bank as boxes. The top proofs also box
the tap update, the ingress, the settings queue, the quantizer, the snapshot
buffer and the streamer. A box is the same module in both designs and is
compared at its pins, so a pass with boxes would hold for the whole level.

The ``valid7`` proofs run on the slice. ``start3`` can't be proved there,
because the slice alone takes ``ctl_start`` at any edge, and the argument
rests on the sequencer, which starts a slot no sooner than 96 edges after
the last. Job ``start3-slice`` shows this, as the checker finds the mutant's
tap read address differing at frame 42. The top proofs of ``start3`` take
the relation ``tools/mutants/start3_top/hints.lec``, a set of invariants
that tie slice 3's counters to the sequencer's busy count and to the reset
stages.

Results
-------

Run M1 is ``make prove-mutants`` on commit d2623e9, from 20:12:14 to
20:41:09 UTC (28 min 55 s), with 4 threads for each tool run and 600 s for
each job of the checker. Every link between a mutant's netlist and its copy
passed in under 3 s.

=================  ========  =============  ==========  =======================================  ======
Job                Mutant    Level          Expected    Mutant against the design                Time
=================  ========  =============  ==========  =======================================  ======
valid7-slice       valid7    slice          equal       exit 2, no relation found                538 s
valid7-slice-leak  valid7    slice, final   equal       exit 2, no relation found                556 s
start3-top         start3    top            equal       exit 2, step holds, entry not shown      288 s
start3-top-leak    start3    top, final     equal       exit 2, step holds, entry not shown      297 s
start3-slice       start3    slice          different   exit 1, differs at frame 42              2 s
last3-slice        last3     slice          different   exit 1, differs at frame 1               1 s
running3-top       running3  top            different   exit 1, differs at frame 2               6 s
=================  ========  =============  ==========  =======================================  ======

The run ends ``prove-mutants: 3 passed, 4 failed, in 1735 s``. The two
mutants that the bench catches (``last3`` by the workload test and
``running3`` by ``reset_snapshot``) fail as they must, each with a trace.

For ``valid7`` the checker spent its budget searching for a relation
between the two designs' registers and found none. The mutant's stage 7
registers load while the slice is idle, so they differ from the design's in
most states, and only an invariant of the form "stage 7 is equal while
``valid7`` is high" relates them. Before M1, a search of 1,917 s on the same
slice found none either, and a hand-written relation for stages 7 and 8 left
the register file's pins open.

For ``start3`` the checker proved all 23,453 goals of the relation's step at
the base top (23,987 at the final revision's top), and its report of what
stays open names only the entry from reset. ``tools/README.rst`` quotes the
lines of both verdicts. So every state that satisfies the relation has equal
outputs and box pins, and leads only to such states. What is not shown is
that the reset brings both designs into the relation. The specification's
reset table clears the slice registers from edge k + 3 only, and until then
``start3`` and ``group_count`` hold their power-up values. The mutant can
then present another read address to the tap memories, and the checker
can't rule out that a box keeps what it saw. A cut-down design of the
counter and the sequencer gave the same report when a box read ``group3``,
and proved equal without the box.

Not proved and not run
----------------------

Neither survivor is proved equal to the design, and both stay as listed
misses with the release 1.2 arguments. Closing ``start3`` needs a model of
the register file whose reads leave its contents alone. Closing ``valid7``
needs that and a relation for stages 7 and 8 that the checker accepts.

The readback tops were not run, and the grade shares the final revision's
RTL, which ``-leak`` jobs cover. A first attempt at M1 stopped on a full
disk and is not counted.

Release 1.5
-----------

With the bench open for the update count, a test from the specification was
sought for each survivor (record *Update count verification*). None exists.
``valid7`` stuck at 1 clocks stage 7 of the slice control while it is idle,
which only the idle stage's power shows. ``start3`` stuck at 0 starts a slot
of slice 3 from the group count instead of 0, but the count is 0 whenever
the top starts a slot, because a slot of 96 cycles wraps the 4-bit count, a
reset clears it and no slot starts within 96 edges of the last. Both
mutants survived the count configuration's twelve runs, the random run with
seeds 1 to 200 and a sweep of 148 resets. They stay listed with this reason
and run M1.
