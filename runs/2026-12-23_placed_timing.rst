Placed timing at every level (P3)
=================================

Three changes went into P3: the bank's table-port address comes from a register of its own, the table-port budget
moved back to the engine, and the placement stage repairs setup after legalization (``repair_timing -setup`` with a
5 ps margin, then legal placement again). The table depth is 24. Hold repair stays after the clock tree.

The bank's address reached its pins 126 ps after the clock, and ``tbl_lookup_valid`` 138 ps, so the bank keeps 200 ps
(138 ps, 30 ps of uncertainty and about 30 ps for the tree and routing) and the engine gets 800 ps behind its pins.

.. list-table::
   :header-rows: 1

   * - Level
     - WNS before repair (ps)
     - WNS after (ps)
     - Worst endpoints after repair
     - Utilization placed
     - SLVT
   * - ``dir_bank``
     - -30.4
     - +31.7
     - ``tbl_lookup_valid``, ``tbl_lookup_addr[5]`` (+44.5); worst register +202
     - 52.3%
     - 13.5%
   * - ``dir_engine``
     - -128.5
     - +5.3
     - ``u_table.u_match`` kind, mark and hit registers
     - 57.8%
     - 26.1%
   * - ``dir_slice``
     - -365.9
     - +5.1
     - ``u_prx_merge.merge_msg[39]``, the request crossbar registers
     - 82.6% with partitions
     - 8.6%

The top's worst path is the same in every response merge: the pass queue's count is decoded to empty, the round robin
runs over the four banks, and each grant bit fans out to about 100 loads of the 72-bit AND-OR. After repair it ends
at 934 ps against 939 ps required. A registered empty flag in the pass queue and registered one-hot read selects
would give it margin; they are not made yet. The engine and the top have only about 5 ps to spare, so the clock tree
is expected to push them negative again.

The engine's outline was derived again at 24 entries (121.6 x 72.1 um), and the top followed at 221.4 x 240.6 um,
aspect 1.09, with channels of about 10.2 um. The floorplan check passes at every level.

.. image:: img/dir_slice_placed.png

Not run: clock tree with these budgets, routing, IR drop, DRC.
