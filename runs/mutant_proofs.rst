Equivalence proofs of the walker's surviving mutants
====================================================

The sign-off's ``mutants`` check at the top draws two control mutants in the
lane's walker that no testbench run catches. Both were argued equivalent from
the RTL. ``make mutant-proofs`` now tries to prove each one equivalent to the
unmutated lane at the lane's ports, and ``make test-mutant-proofs`` checks
that the same proof finds a difference in a mutant that the testbench kills.

Survivors
---------

The top's ``mutants`` group was run alone in this working tree over commit
``1d14360`` (``signoff run signoff/tre.toml --only mutants -j 3 --out
build/signoff/tre_mutants``). It passed the bars in 691 s and reported::

  note: survivor 90 (control): rtl/tre_lane_walker.sv:418: '!done' stuck at 1 in 'step && !done', in the logic of u_lane0.gen_walker[0].u_walker.move_load
  note: survivor 104 (control): rtl/tre_lane_walker.sv:473: u_lane1.gen_walker[0].u_walker.part_held inverted as the condition of 'if (part_held) begin', in the logic of u_lane1.gen_walker[0].u_walker.tail_keep

Its ``mutants/mutants.csv`` also lists mutant 97, ``done`` stuck at 1 in
``!done`` of ``move_load`` in ``u_lane1.gen_walker[1]``, as caught by the run
``test=config``. That mutant serves as the proof's failure test.

Each mutant is a patch in ``tests/cases/mutants/`` that gives the walker a
``MUTANT`` parameter and sets it for one generate index of the lane. The four
lanes are one module with the same parameters, so a mutant that is proved
equivalent at the ports of one lane is equivalent in either instance that the
draw picked.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Patch
     - Change in the patched walker
   * - 90, survivor
     - ``walker_move_load_not_done``
     - ``move_load = start || (step && (MUTANT || !done))``, walker 0
   * - 104, survivor
     - ``walker_tail_keep_part_held``
     - ``tail_keep`` cleared in ``ST_APPEND`` when ``part_held`` is low
       rather than high, walker 0; the other registers of that branch keep
       ``part_held``
   * - 97, caught
     - ``walker_move_load_done``
     - ``move_load = start || (step && !(MUTANT || done))``, walker 1

Each patch was compared by hand with the line that the sign-off names. Only
the 104 patch restructures the code, because the sign-off inverts the
condition for ``tail_keep`` alone. It moves the clear into an ``if`` of its
own within the same branch, under the same clock gate.

Proof
-----

The mutated lane is synthesized with the flow's own script and settings and
compared from reset with the reference of the unmutated RTL. Reset
(``rst_n`` low) is held for 4 cycles, after which every input is free but
``test_mode`` and ``scan_en``, which are held low in both designs. The SRAMs
are boxes compared at their pins. An x in the reference may take any value,
as in the flow's own equivalence of the lane, since the reference holds one x
constant. Only a proof passes. A difference or no answer within the
3,600 s budget fails.

Holding ``test_mode`` and ``scan_en`` low limits the claim to functional mode.
Every testbench run holds both low, so the ``mutants`` check judges the same
mode, and the Interface document (Ports) defines test mode as clock gates
open and SRAMs disabled, which no functional sequence reaches. Whether either
mutant shows in test mode was not tried.

Mutant 104 needs an assumption on the environment, which both designs take
from ``tests/cases/mutants/assume_context_keep_low.patch``: bit 110 of every
context read (the tail's keep flag) is 0. The walker loads ``tail_keep`` only
from that bit at a start and otherwise writes it as 0, so under the
assumption the register is 0 after every start in both designs, and the
mutant's other clearing condition changes nothing. The assumption holds in
the lane for these reasons:

- After a reset the lane writes all 256 context words as 0 before
  ``init_done`` rises, and the initialization has the first claim on the
  memory. No unit starts an operation before ``init_done``.
- Every later write puts into bit 110 either 0 or bit 110 of a word that was
  read earlier. The context unit writes 0 when the list grows and the read
  bit otherwise, and the release unit and the walkers write back the bit that
  their start took from a read (the walker after clearing it).
- The context unit and the timeout scan take the read data only in their
  ``ST_READ`` state, the cycle after their own read. Each walker takes its
  context from the context unit, and the release unit from the context unit,
  the scan or a walker.

This argument is read from the RTL and is not proved. The proof takes the
memory as a box whose reads are free, so it cannot carry the invariant
itself.

Runs
----

Each run was made in this working tree with two threads (``EQ_THREADS=2``),
one at a time. A first try of mutant 90 on three threads took about four
cores and was stopped after 11 minutes, without an answer.

.. list-table::
   :header-rows: 1

   * - Command
     - Mutant
     - Result
     - Time
   * - ``make EQ_THREADS=2 mutant-proof-walker_tail_keep_part_held``
     - 104, with the assumption
     - No answer (exit 2): the search ran through its share of the budget
       without finding a relation between the two designs' registers
     - 2,334 s
   * - ``make EQ_THREADS=2 test-mutant-proofs``
     - 97
     - Differs, as expected, first at the write enable of link bank 3
     - 160 s
   * - ``make EQ_THREADS=2 mutant-proof-walker_move_load_not_done``
     - 90
     - No answer (exit 2): the search ran through its share of the budget
       without finding a relation between the two designs' registers
     - 2,353 s

The script's closing lines::

  mutant: no answer for walker_tail_keep_part_held (exit 2), see ...
  mutant: walker_move_load_done differs from the unmutated tre_lane, as expected
  mutant: no answer for walker_move_load_not_done (exit 2), see ...

So ``make mutant-proofs`` fails, as a check that can't decide must, and
``make test-mutant-proofs`` passes. The work folders are under
``build/mutants/``.

Open points
-----------

- Mutant 104 remains argued equivalent, not proved. The proof did not decide
  within its budget, even with the assumption. Its diagnosis names the
  walker's ``tail_keep`` as the one point that differs. Its random runs made
  the paired registers differ, but no port showed it. A relation that holds
  takes the walker's state into account, since the register is 0 in both
  designs after any start and neither design changes it before the first.
- Mutant 90 remains argued equivalent, not proved. Its diagnosis names the
  input of walker 0's ``u_move_gate`` as the one point that differs, and the
  random runs found no input sequence on which the two designs part at a
  port. The argument is that the extra load comes only on the final step of
  a walk, and the next start loads ``cur``, ``at_head`` and ``at_expected``
  again. At that start the ``prev`` group still takes the extra load's
  ``cur``, and so does ``pend_next`` for a late part. A relink needs
  ``at_head`` low, which only a later move load gives, and that load also
  sets ``prev``. A late part leaves as a release, which does not carry
  ``pend_next``. The proof would have to show both.
- Both proofs hold ``test_mode`` and ``scan_en`` low, and the one for mutant
  104 rests on the argued assumption on the context memory.
- The proofs are at the lane level. The top's copy of the lane has the same
  RTL, but a proof of the whole top was not tried.
