==========================================================
015 bank input budgets closed at the top, release sign-off
==========================================================

Run 014 showed that the split of the bank's port budgets did not hold on the spine's side (run 014, last
paragraphs). The top is timed with the bank's Liberty views, whose setup at an input pin is that pin's own path
inside the bank, so the spine could take more than the 500 ps that the bank was closed to wherever a bit's path
inside the bank was short. We gave every bank input pin an output delay of 888 - 500 - 25 = 363 ps in the top's
constraints (mode ``func``), and the flat timing script now reports each port group's worst path and its latest
arrival at the bank pins (Sintra-TL1 specification, Bank port budgets). The bank is unchanged: its DEF and every
GDS layer compare equal to run 014's.

.. list-table:: Latest arrival at the bank pins after the bank's clock, flat at SS
   :header-rows: 1

   * - group
     - budget
     - run 014
     - run 015
   * - request inputs
     - 500 ps
     - 594.6 ps
     - 444.2 ps
   * - fill inputs
     - 500 ps
     - 618.3 ps
     - 456.5 ps
   * - configuration inputs
     - 500 ps
     - 387.5 ps
     - 361.8 ps
   * - ``rst_n``
     - 500 ps
     - 518.6 ps
     - 393.3 ps
   * - request outputs
     - 250 ps
     - 205.5 ps
     - 200.4 ps
   * - miss outputs
     - 250 ps
     - 211.0 ps
     - 207.2 ps
   * - ``idle``
     - 250 ps
     - 184.6 ps
     - 179.5 ps

The repair that this asked of the spine moved the top's SLVT share from 7.7% to 11.7% of its cells, and its
sign-off setup slack from +75.2 to +58.9 ps. Flat setup stays at +36.6 ps and flat hold at +10.0 ps, both inside
the bank.

``SIGNOFF_RECORD=1 make signoff`` then ran on a clean clone of commit 5a7052b with an empty ``build/``. All 16 steps
passed in 41 minutes on 15 cores (``runs/excerpts/015_make_signoff_clean_clone.txt``), and both levels gave
SIGNOFF PASS (``runs/excerpts/015_tl1_bank_signoff.txt``, ``015_tl1_top_signoff.txt``). ``runs/signoff.csv`` holds
that run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - run 014
     - run 015
   * - top setup at SS, hold at FF (sign-off)
     - +75.2 ps, +11.7 ps
     - +58.9 ps, +12.6 ps
   * - flat setup at SS, hold at FF
     - +36.6 ps, +10.0 ps
     - +36.6 ps, +10.0 ps
   * - pass-through pin segments, flat setup at SS (in, out)
     - +137.3 ps, +211.1 ps
     - +97.3 ps, +230.8 ps
   * - registers clocked within, latest arrival (flat, SS)
     - 21.9 ps, 403.6 ps
     - 22.5 ps, 399.1 ps
   * - top static drop, at the sensor pins (VDD, VSS)
     - 1.81%, 0.70% and 0.77%
     - 1.81%, 0.71% and 0.77%
   * - SLVT share, top and design
     - 7.7%, 4.1%
     - 11.7%, 6.1%
   * - top power with the banks
     - 200.0 mW
     - 200.2 mW

The DRC deck samples windows. Besides sign-off's own draw, ``make drc-draws`` ran more draws on the final layouts,
each of which passed:

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows covered together
   * - ``tl1_bank``
     - sign-off's and seeds 2 to 6 (on run 014's layout, which is the same)
     - 68 of 108 (63.0%)
   * - ``tl1_top``
     - sign-off's and seeds 2 and 3
     - 206 of 650 (31.7%)

Nothing is claimed for the other windows. A top draw takes about 25 minutes on 4 cores.

Release 1.0 then ran ``signoff run --release`` on each level in the same clone, after ``make signoff``, which
compares the figures with the record as well (``runs/excerpts/015_tl1_bank_release.txt``,
``015_tl1_top_release.txt``):

.. code-block:: text

    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tl1_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS tl1_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

A first attempt with ``--release --record`` was refused by the command, which records only in a run of its own.
