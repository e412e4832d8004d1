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
   * - ``dir_bank``
     - at commit ec3db36 (every bench run)
     - 25
     - 19
   * - ``dir_engine``
     - at commit ec3db36 (every bench run)
     - 22
     - 18
   * - ``dir_bank``
     - with the partition sequences
     - 28
     - 20
   * - ``dir_engine``
     - with the partition sequences
     - 26
     - 18
   * - ``dir_slice``
     - with the partition sequences
     - 27
     - 19

The sequences added for the top: a third snoop while ``lf_out`` is withheld and the proxy's two egress slots are
taken (extra initial credits to the proxy), eight replays waiting in one bank's queue (replay list write select), 48
rounds of a miss, a fill and a snoop on the next cycle across all banks (deferred snoops), and upgrades followed one
to three cycles later by a snoop invalidate, so that only the bank's window knows the entry (window index). Each kill
was checked by running the mutated netlist with the new bench.

Survivors at the top: 9 (a third proxy credit to bank 2, which needs three back-to-back commands from one bank while
the merge serves others; not reached yet), 101 (a deferred-snoop record bit, which needs a fill replay at least five
cycles after its deferral; not reached yet), 96 (a replay list write select; not analysed), and 15 and 22 (which entry
wins the proxy's link and acknowledge arbitration; the order between entries is free in the specification, so no
port-level test can tell). The bank and engine draws fell short of both bars at that point and were listed as open.

Partitions
----------

A partition's draw is taken inside one instance (``u_bank0`` or ``u_engine``) while the whole slice runs the top
bench, so a mutant tied to one bank or one table entry is caught only by a sequence that reaches that bank or entry.
The sequences added to the existing runs:

- ``test=errors``: every way of one set in each SRAM pair of bank 0 filled with tags whose upper bits are set, the
  sets read back, and no corrected error allowed; a double-bit error in bank 0 read by two lookups one cycle apart,
  of which only the first may be counted.
- ``test=deadlock``: with the table full of reads, two snoop invalidates back-to-back in bank 0, which holds only its
  snoop index, so that the second must wait for the first's entry to come back; a snoop entry in bank 0 with a second
  snoop merged into it, whose acknowledge is sent after eight fill replays have taken all of the bank's replay
  credits.
- ``test=snoop``: the upgrade in flight in all four banks instead of two; 32 rounds of a line with the upper tag bits
  set through a fill, a snoop and a second snoop merged into the snoop's entry; three snoops back-to-back in bank 0
  while it holds three indices and the table has none to give, which must be answered at the uncontended latency;
  the 48 rounds of deferred snoops doubled to 96, the second half one cycle later, to reach more entry indices.
- ``test=ordering``: the socket rule of *Directory slice interface*, section *Requests that meet* (DR19). The bench's
  sockets now hold an ``INV_ACK`` while they have no copy and a read of the line is outstanding, and the data of a
  ``FORWARD`` reaches its requester a set number of cycles after the ``FORWARD`` (30 in this sequence, 0 elsewhere).
  Eight rounds of a forward, migratory or shared, followed one cycle later by a snoop invalidate, the last four with
  the forward itself held in ``lf_out`` by withheld credits, must each hold an acknowledge. The check that the slice
  never relies on a socket breaking the rule is that a held acknowledge is released within 3,000 cycles. It was seen
  to fail with the forwarded data delayed for good (``socket 1 may hold its INV_ACK for 01cc03e86 until its read is
  answered, and the read has waited 3001 cycles``).

Mutants that the sign-off runs now catch, with the first failing line of each:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Run
     - First failure
   * - ``dir_bank``
     - 11, reserve check for a snoop issued behind another
     - ``test=snoop``
     - ``rl_out: latency 10 cycles for op=10 ... expected 9``
   * - ``dir_bank``
     - 17, the B1 snoop left out of the reserve count
     - ``test=deadlock``
     - ``lf_out: back-invalidate to socket 1 not in the mask``
   * - ``dir_bank``
     - 18, a read select bit of the lower SRAM pair
     - ``test=errors``
     - ``register 0020 reads 0000000c, expected 00000000``
   * - ``dir_bank``
     - 97 (control), a forwarded set's double-bit error counted
     - ``test=errors``
     - ``register 0024 reads 00000002, expected 00000001``
   * - ``dir_engine``
     - 16, the replay list's bank for an entry made ready by its acknowledge
     - ``test=deadlock``
     - ``rl_out: unexpected op=10 ... aux=01``
   * - ``dir_engine``
     - 19, a replay address bit of entry 20
     - ``test=ordering``
     - ``rl_out: got ... addr=01c80feb6 ..., expected snoop ack of 01cc0feb6``
   * - ``dir_engine``
     - 20, the protocol error count of snoop entry 18
     - ``test=deadlock``
     - ``register 0008 reads 00000000, expected 00000004``
   * - ``dir_engine``
     - 25, the kind returned on bank 0's table port
     - ``test=snoop``
     - ``rl_out: got ... aux=00, expected snoop ack ... with aux 1``

The sign-off runs give for the bank ``28 of 30 caught (1 others proved equivalent)`` and ``20 of 20 caught``, and for
the engine ``26 of 30 caught`` and 18 of 20 in control. At the top the draw stays at 27 of 30, and control goes from
18 to 19 of 20: survivor 101 (a deferred-snoop record bit of a bank) is now caught in ``test=snoop``, during the three-snoop sequence
after the deferred snoops (``entry index 5 given to lines 000c07c26 and 000c0bc36``). The top's other survivors (9, 15, 22 and 96) are as before. Engine mutant 29 (bank 2's table hit on entry 18), which
``test=snoop`` caught before, survived the first version of these sequences, because the added rounds moved which
entries bank 2 used. The merged-snoop rounds reach it again (``rl_out: got ... aux=00, expected snoop ack of
7ffc49a26 with aux 1``). Every entry-specific kill depends in the same way on which indices the banks are granted, so
a later change of the bench or of the grant logic can move them. All twelve runs pass with no mutant on, the figures
are unchanged (200 lookups per 100 cycles, latency 9 with spread 0), and the runs take about 4 s together.

The random generator no longer lets a socket send ``EVICT`` for a line while its own read of it is outstanding. With
the socket rule, a socket that drops its copy during its own upgrade and then gets the ``BACK_INV`` of a merged snoop
invalidate would wait for the upgrade's grant, which the home sends only after our snoop acknowledge, so the rule
holds only for sockets that do not evict a line they are still reading. *Directory slice interface* does not state
that condition yet.

Remaining survivors:

- Bank 9 (the correction of data bit 28 of a set, syndrome 35): not reachable from the ports. Only ``INJECT`` can put
  an error into a set, and it inverts bit 0 (syndrome 3) or bits 0 and 1 (a double-bit error, which is not corrected).
- Bank 15 (the test enable of one output queue clock gate): it changes nothing while ``test_mode`` is 0. With
  ``test_mode`` at 1 the RTL has no scan chains and no specified behaviour at its ports, so no bench run can check it.
- Engine 7 and 9 (the round-robin masks of the back-invalidate and link senders): every request is still granted, and
  only the order between entries changes. Those are different lines, whose order on ``lf_out`` and ``rl_out`` is free
  (*Directory slice interface*, section *Ordering*).
- Engine 17 (entry 10 made ready by an ``INV_ACK`` is not marked as queued): reachable, not reached yet. It shows only
  if a second snoop is merged into snoop entry 10 after its last ``INV_ACK`` and before its replay leaves, a window of
  about three cycles unless the bank's replay credits are used up while its pipeline still takes the snoop.
- Engine 21 (entry 9's replay does not wait for its merged ``SNP_ACK``): reachable, not reached yet. It shows only if
  the proxy's acknowledge waits longer than the replay takes to retire the entry, which needs two earlier proxy
  acknowledges queued in a congested ``rl_out`` at that moment.
- Engine 95 and 109 (control): bank 1's replay credit check, which shows only when bank 1's replay queue is full
  (the stall sequence uses bank 0), and entry 5 staying marked after its retire, which we found no port sequence to
  show, because every other state bit of the entry is clear then and its next command sets the mark anyway.

The pending rows for the bank's and the engine's mutants are removed, since both levels now meet both bars.
