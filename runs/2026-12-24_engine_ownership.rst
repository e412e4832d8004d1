Engine entries owned by bank (N11)
==================================

Run N10 left 859 overflowed global-route edges in the middle third of the engine, and its worst path started at a
table lookup input whose buffer drove every entry's compare (*Engine table rework*). The cause was the shared table:
any entry could serve any bank, so every bank's 29-bit lookup address and its write port (set, two tags, kind and
two indices) reached every entry, about 400 bits into each of the 24, from all four sides of the block. Each entry then
chose its own bank's lookup and write data by a four-way multiplexer.

A line belongs to one bank, so only that bank's entries can ever hold it. The table now gives each bank the entries
whose index has the bank's number in its low two bits, and the engine grants a bank only its own free entries
(specification, *Table and proxy*, *Table compare and writes* and *Table indices*). Each entry compares with one
bank's lookup and is written by one bank's port, so about 100 bits reach an entry, all from the side where its bank's
pins stand, and the multiplexers go.

Synthesis
---------

The same RTL change at three depths, each synthesized by the flow (``make flow-synth-dir_engine``):

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Area (um2)
   * - 24, shared (N9, for comparison)
     - 26,227
     - 3,399
   * - 24, owned
     - 18,825
     - 2,561
   * - 32, owned
     - 23,620
     - 3,197
   * - 40, owned
     - 28,663
     - 3,873

An entry now costs about 600 synthesized cells. At 40 entries the engine places 29,564 cells and a bank 15,884 (the
bank's deferral record has a bit for each entry), so with the top's 22,415 of run P3 the slice comes to 115,515 placed
cells, 0.4% under 116,000. The table depth is therefore 40, the largest accepted. With ten entries a bank, the bench's
evict run (four victim misses in one bank) fits as it did in the shared table of 24. At 32 it did not, since a bank
cannot give all its entries to victim misses and keep one index for snoops.

The bench passed every run at 40 entries except the late-merge case of DR29, which failed before the change too,
after the cases whose counts assumed a shared table were recounted from the specification (DR27, DR30 in *Design
review*).

Place, clock tree and global route
----------------------------------

``make flow-grt-dir_engine`` at 40 entries, 56% of 4,254.6 um2 of cells with scan flops, in 104.76 x 79.92 um
(8,372 um2 against the goal of 8,800). From the stage reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - N10 (24, shared)
     - N11 (40, owned)
   * - Outline (um)
     - 91.0 x 79.9
     - 104.76 x 79.92
   * - Placed cells
     - 27,120
     - 29,564
   * - Setup at the tree (ps)
     - +0.5
     - +0.6
   * - Hold buffers at the tree
     - 1,153
     - 1,550
   * - Overflow after the first global route
     - 859 (M4 595)
     - 26 (M4 20, M2 6)
   * - Overflow after repair and reroute
     - not recorded
     - 15 edges of one track each
   * - Usage of M2 to M5
     - 71.1%
     - 61.5%
   * - Setup at global route (ps)
     - -324.3
     - -204.4 (TNS -17.4 ns)

The router's report after the first pass:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              228789        161283           70.49%             1 /  0 /  6
   M3              305445        211391           69.21%             0 /  0 /  0
   M4              239427        145932           60.95%             1 /  0 / 20
   M5              225351         95523           42.39%             0 /  0 /  0
   Total           999012        614129           61.47%             2 /  0 / 26

The 15 edges left after repair lie in a column at x = 42 to 54 um, the middle of the block, over its full height,
where the two output channels' read multiplexers gather fields from all 40 entries.

Setup at global route
---------------------

Repair on the global routes reported -20.5 ps on two endpoints when it ended, but the stage's own timing after the
reroute reads -204.4 ps, as N10 read -324.3 ps after -10.1 ps. The worst path:

.. code-block:: text

   Startpoint: u_table.g_entry[17].tag[9]$_DFFE_PP_
   Endpoint: g_entry[33].u_entry.replay_wanted$_SDFF_PN0_
     2   20.60   38.68   31.54  349.93 v rebuffer941/Y (BUFx6f_ASAP7_75t_L)
     5   46.06   38.99   51.09  401.02 v rebuffer940/Y (BUFx5_ASAP7_75t_L)
     1    0.83   39.52  291.52  692.55 v _34549_/Y (OA22x2_ASAP7_75t_SL)
     ...
     1   17.16  201.29   70.44 1320.23 ^ _42525_/Y (AOI21x1_ASAP7_75t_SL)
                                       -204.38   slack (VIOLATED)

It is the command's line check: the remote channel's read multiplexer brings the named entry's line to the command
logic, which compares it with the command's line and sends the merge or deferral back to the entry, whose replay
readiness is registered from its next state. The read goes from the entries to the multiplexer in the middle and back
to every entry in one cycle, across the block both ways. One OA22 in the multiplexer shows 291 ps with 0.8 fF of
load, so most of that is the wire into it, on a route that the repair did not see. The engine went on to detailed
routing with these figures, on the commit before the late-merge queue. Its router reported 69,915, 55,739 and 58,071
violations after its first three iterations, about 20 minutes each at four threads, and the run was stopped there at
the end of the working session, so N11 has no routed database. The shared table's N10 had 80,040 at 90% of its first
iteration.

The twenty worst endpoints are of two kinds only: entries' ``replay_wanted`` (the check above) and the table's
``entry_mark``, which the check of an incoming fill sets at a fixed latency after reading the named entry through that
check's own multiplexer. Both are the same loop, from the entries to a multiplexer in the middle of the block, through
a compare, and back to every entry in one cycle.

What follows from it
--------------------

Ownership removed the overflow's cause (859 edges to 15) and let the table grow to the depth that brings the slice
nearest 116,000. What remains is a timing loop through the middle: the check of a merge or deferral reads its entry
through the shared read multiplexer and writes the result back in the same cycle. Registering the check's result
and applying the merge a cycle later (with the entry's replay held for that cycle) would cut the loop in two. The
fill's mark needs the same change, and its fixed latency is part of the mark's exactness for snoops that follow a fill
(specification, *Snoops against transactions in flight*), so that section changes with it.
