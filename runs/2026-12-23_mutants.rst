Mutants
=======

``signoff run --only mutants`` on each level. The draw is the same from run to run of one level, so the runs compare
benches.

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``dir_slice``
     - after the first integration
     - 24
     - 15
   * - ``dir_slice``
     - at commit d4830cf (CI)
     - 25
     - 15
   * - ``dir_slice``
     - with five directed sequences added
     - 27
     - 18
   * - ``dir_bank``
     - at commit 9fd0100
     - 12
     - 10
   * - ``dir_engine``
     - at commit 9fd0100
     - 13
     - 11

The sequences added for the top: a third snoop while ``lf_out`` is withheld and the proxy's two egress slots are
taken (extra initial credits to the proxy), eight replays waiting in one bank's queue (replay list write select), 48
rounds of a miss, a fill and a snoop on the next cycle across all banks (deferred snoops), and upgrades followed one
to three cycles later by a snoop invalidate, so that only the bank's window knows the entry (window index). Each kill
was checked by running the mutated netlist with the new bench.

Survivors at the top: 9 (a third proxy credit to bank 2, which needs three back-to-back commands from one bank while
the merge serves others; not reached yet), 101 (a deferred-snoop record bit, which needs a fill replay at least five
cycles after its deferral; not reached yet), 96 (a replay list write select; not analysed), and 15 and 22 (which entry
wins the proxy's link and acknowledge arbitration; the order between entries is free in the specification, so no
port-level test can tell). The bank and engine draws fall short of both bars and are listed as open.
