First placement of every level (P1, P2)
=======================================

The first full-size RTL of each level went through synthesis, the project's floorplan, power grid, scan swap and
stitching, and placement, at 4 threads, with ideal clocks and only ``repair_design`` at placement.

P1
--

The bank's worst path was its own table-port output, against the first estimate of the budget (800 ps outside the
bank):

.. code-block:: text

   Startpoint: u_issue.issue_msg[20]$_DFF_P_
   Endpoint: tbl_lookup_addr[7] (output port clocked by clk)
     414.09   data arrival time
     170.00   data required time
   -244.09   slack (VIOLATED)

The path is the B1 register through a tree of five buffers that serves every consumer of the issued request, then
the pin. Internal paths were all better than -22 ps. The engine's worst path ran about 20 levels from an entry's state
into the replay choice (-443 ps), and the top's worst path went from a merge buffer's count through the sink merge
select (-504 ps). The engine synthesized to about twice its planned area, so its outline was derived again from its
cell area (section *Floorplan* of the specification).

P2
--

The bank was widened to 105.6 um to keep 52% once the scan flops were in. The table-port budget was rebalanced to
550 ps outside the bank and 450 ps outside the engine. The top got six scan chains in its core domain, because four
were 1,460 flops long, and its SDC holds the partitions' constant outputs by case analysis, each with its reason.

.. list-table::
   :header-rows: 1

   * - Level
     - P1 WNS (ps)
     - P2 WNS (ps)
     - P2 worst endpoints
   * - ``dir_bank``
     - -244
     - +13
     - ``tbl_lookup_addr[7]``, ``tbl_lookup_addr[8]`` (+131), ``err_set[7]`` (+138)
   * - ``dir_engine``
     - -443
     - -481
     - ``u_table.u_match`` hit, kind and index registers behind the ``tbl_lookup_addr`` inputs
   * - ``dir_slice``
     - -504
     - -450
     - ``u_prx_merge.merge_msg[7]``, ``u_lf_merge.merge_msg[43]`` (-437)

The engine's table compare lost the 250 ps that the budget moved to the bank, so it is now the engine's worst path.
Each lookup bit fans out to every entry through weak buffers (about 300 ps) before the per-entry compare. The bank's
table-port output now comes from a register of its own, so the budget can move back to the engine; that and timing
repair at placement are the next runs. SLVT is 14.0% (bank), 24.1% (engine) and 7.3% (top), under the 35% limit.

.. image:: img/dir_bank_placed.png

.. image:: img/dir_bank_rudy.png

The congestion picture (RUDY) is hottest over one SRAM pair's M4 pins.

Not checked: routing, clock tree, hold after the tree, IR drop, DRC.
