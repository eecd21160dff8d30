=====================================
016 two surviving bank mutants proved
=====================================

Sign-off's mutant run of revision 2 left three survivors in the bank. We had argued that none changes an output
under legal inputs, but had proved none. ``make formal-mutants`` (Sintra-TL1 specification, Verification, Mutant
proofs) now pairs the original bank with each mutant and proves the outputs equal by k-induction, under the input
rules of that section only. The RTL is unchanged.

The two mutants in question are sign-off's mutant 14 (``tl1_bank_miss``, the miss capture loads 0 into ``mode_q``
instead of ``s2_mode``) and mutant 29 (``tl1_bank_tags``, the miss work's LRU write at L dropped, while the write of
the S2 read below it stays). A third case forces the LRU write at L to the way just written. It looks like a bad
case, but it is harmless for the same reason as mutant 29: the head's replay hits the new line and writes the bit
before any lookup can use it.

Both proofs close at depth 1 with the invariants of the pair, which are asserted and proved with the outputs. For
mutant 14 the counters of the two copies may differ only in sets whose mode bit is 1. For mutant 29 the LRU bits
may differ only in the head's set, only while no miss work runs and the head's line is valid in that set, which
holds from L until the replay hits. The base case runs in Z3 and the induction step in Yices.

.. code-block:: text

    mode_capture: summary: successful proof by k-induction.
    lru_write: summary: successful proof by k-induction.
    lru_wrong: summary: successful proof by k-induction.
    crossed_stuck: summary:   failed assertion tl1_bank_pair.\u_mut.u_miss.fill_ready.same at  step 11
    lru_claimed: summary:   failed assertion tl1_bank_pair.\u_mut.u_tags.lru_q.same at  step 12

.. list-table:: Results of ``make formal-mutants`` and ``make formal-mutants-deep``
   :header-rows: 1
   :widths: 16 36 14 10 24

   * - case
     - pair
     - result
     - time
     - depth
   * - ``mode_capture``
     - sign-off's mutant 14, counters, ``mode_q`` and ``set_count_q`` its own
     - proved
     - 4 s
     - k-induction, k = 1
   * - ``lru_write``
     - sign-off's mutant 29, LRU bits, ``way_q`` and ``evict_line_q`` its own
     - proved
     - 19 s
     - k-induction, k = 1
   * - ``lru_wrong``
     - the LRU write at L to the written way, as ``lru_write``
     - proved
     - 16 s
     - k-induction, k = 1
   * - ``crossed_stuck`` (bad)
     - sign-off's third survivor, the fill-beat count never advancing
     - counterexample
     - 12 s
     - cycle 11 of a trace from reset
   * - ``lru_claimed`` (bad)
     - mutant 29 with its LRU bits claimed equal to the original's
     - counterexample
     - 29 s
     - cycle 12, the first L
   * - ``count_claimed`` (bad, deep)
     - mutant 14 with its counters claimed equal to the original's
     - counterexample
     - 808 s
     - cycle 58

``make formal-mutants`` took 1 minute 30 seconds, one proof at a time. The deep case runs in ABC's bounded check,
since Z3 was at cycle 17 after 80 s. Its trace fetches three lines of one set, the third with an eviction into the
victim buffer, reads the evicted line back with the threshold at 0, moves the set, and swaps the line in at the
alternate index. At that swap's L the mutant counts in the moved set and the original does not. The counters of mutant 14 therefore
do part from the original's in a state that legal inputs reach, and the LRU bits of mutant 29 part from the first
fetch on, so neither proof holds for want of a difference.

``crossed_stuck`` shows that sign-off's third survivor does change an output under legal inputs. After a reset of
two cycles a read of an empty bank is dispatched in cycle 4 and misses in S2 in cycle 6, ``miss_valid`` is 1 in
cycle 7, and the L2 offers the four beats in cycles 8 to 11, each crossing at the end of its cycle. In cycle 12,
with four beats crossed, the original's ``fill_ready`` is 0 and the mutant's is 1. Until the fill buffer holds a
fifth beat for the bank, nothing crosses, so the bench, which checks the edges at which beats cross, cannot see
it. A bench check of ``fill_ready`` against the rule of The fill register and ``fill_ready`` in every cycle would.

The equivalence checker was tried on mutant 14 first and gave no answer in 900 s. It takes no input constraints
(``tools/README.rst``, Equivalence).

Not covered:

- the RTL checks ``single_way``, ``invalid_when_written0``, ``invalid_when_written1`` and ``single_match``, which
  need the rule that a line is held in one place at most;
- mode ``shift`` (``scan_en`` held at 0) and the contents of the data and victim SRAMs, which are free values;
- two copies that power up in different states: both start in one common state, with the bank's reset register
  low in the first cycle;
- other values of ``VICTIM_ENTRIES`` than 32.
