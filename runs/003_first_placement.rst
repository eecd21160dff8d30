==============================
003 and 004 first placement
==============================

First placement of both levels at 888 ps on the outlines of the plan's first cut: the bank at 95.04 x 123.648 um,
the die at 241.92 x 261.36 um (RTL as collected in commit f4c36b1, flow as collected in commit 13a6db6; both were still uncommitted when they ran).

The bank met timing at global placement with +47.6 ps with ``scan_en`` low and +23.5 ps with it free. Its worst
paths were the ``miss_addr`` outputs against their budget and the mode-bit lookup into the valid-bit read. Its
utilization was only 41%, against the 53% that the requirements set for a partition's start, because the outline
had been sized for 22,000 cells.

The top missed by -31.4 ps (TNS -62.4 ps). Every failing path was the ``scan_en`` input to the scan enables of the
south banks, 248 um of wire, timed with the functional budget of 355 ps::

    scan_en -> u_bank3/scan_en, u_bank2/scan_en     slack -31.4 ps (pure wire)
    l2_req_ready -> u_l2_arb.start_q                slack +22 ps
    u_req_xbar.free_q -> u_bank2/req_addr           slack +34 ps
    u_l2_arb.rd_q -> u_bank3/fill_data              slack +45 ps

Diagnosis: the flow leaves ``scan_en`` free so that shift paths get hold repair, and then times it like a
functional input. Sign-off holds it at 0 in ``func`` and times it at 10 ns in ``shift``. Fix in the next run: the
flow gives ``scan_en`` an input delay of 0 when it runs it free, and the bank outline shrinks to 53%.
