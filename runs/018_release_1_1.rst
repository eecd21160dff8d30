=====================================
018 release 1.1 from a clean clone
=====================================

Release 1.1 changes nothing in the design. The RTL is still that of commit 9a15049, and the constraints, flow
scripts and tool settings are those of release 1.0 (commit 5a7052b). What changed is around it: the locked limits
now hold each level's outline as a goal on ``die_area_um2``, the testbench checks the five cases that release 1.0
listed as its weaknesses and predicts collision latencies from a replay of the round robin, the two surviving bank
mutants are proved (run 016), and more DRC windows have been drawn (run 017).

``SIGNOFF_RECORD=1 make signoff`` ran on a clean clone of commit 0567189 with an empty ``build/``. All 23 steps
passed in 46 minutes on 15 cores, with DRC draws running beside it
(``runs/excerpts/018_make_signoff_clean_clone.txt``). Both levels gave SIGNOFF PASS, the lock and goals checks
included (``018_tl1_bank_signoff.txt``, ``018_tl1_top_signoff.txt``):

.. code-block:: text

    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS tl1_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    make signoff: 23 passed, 0 failed

``signoff run --release`` then ran on each level in the same clone, which compares the figures with the record as
well, and gave SIGNOFF PASS at both levels (``018_tl1_bank_release.txt``, ``018_tl1_top_release.txt``):

.. code-block:: text

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tl1_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layouts are those of release 1.0. Both levels were rebuilt from commit 5a7052b as well, and their DEF,
netlist, SPEF and database files are byte for byte equal to this run's, and their GDS files equal cell by cell and
layer by layer (the files differ in their time stamps). Every figure of ``runs/signoff.csv`` is unchanged from
run 015, and the record gained one, the fill buffer's longest hold of a line (67 cycles against the bound of 68).
Flat timing gave the same result lines as in run 015 (``018_flat_timing.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 015 (release 1.0)
     - run 018 (release 1.1)
   * - bank setup at SS, hold at FF (sign-off)
     - +21.2 ps, +7.0 ps
     - +21.2 ps, +7.0 ps
   * - top setup at SS, hold at FF (sign-off)
     - +58.9 ps, +12.6 ps
     - +58.9 ps, +12.6 ps
   * - flat setup at SS, hold at FF
     - +36.6 ps, +10.0 ps
     - +36.6 ps, +10.0 ps
   * - die area, bank and top (goals at most 10,102 and 61,443 um2)
     - 10,102 and 61,442 um2
     - 10,102 and 61,442 um2
   * - steps of ``make signoff``
     - 16, in 41 minutes
     - 23, in 46 minutes

With the new bench, sign-off's bank run caught 93.3% of all mutants (28 of 30) and 100% of the control ones, and
covered 99.0% of the bank's lines and 99.1% of its branches. The top's run caught 100% of all mutants (30 of 30) and 95% of
the control ones (19 of 20, the survivor being the fill-beat count held, which the bank monitor catches in our own
runs), and covered 99.6% of lines and branches.

The seven new steps are the bench from random start states, the bank monitor on the RTL and on the routed bank
netlist, the mutant proofs, and the bad cases of the random starts, of the bench (fill hold, held beat count and
collision order) and of the DRC window count. No ECO was made, so the hand-off is release 1.0's database and
views, written again by this run's ``make handoff``.

The same command had passed all 23 steps on a clean clone of commit 0c6203a an hour earlier, before the bench's
collision fix, with the same layouts and figures. Its bank release run passed as well, and its top release run was
stopped to make room for this run.

Not run here: ``make model`` (the protocol models have not changed since run 015, where they passed), and
``make formal-mutants-deep``.
