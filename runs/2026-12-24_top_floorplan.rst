Top floorplan for the smaller engine (F1 to F3)
===============================================

The first top (T1) left 8,563 overflowed M6 edges after global routing, in the channels at y 75 to 80 um and 193 to
202 um, and its detailed route could not finish. The engine is to shrink to its locked outline of at most 8,800 um2,
about 80 um tall, so the top's floorplan scripts were run against a stand-in, the engine's abstract from the first
pass resized to 110.0 x 79.9 um in a scratch folder, with its timing views unchanged. Its table pins were moved
straight across the channels from the banks' table pins (F2 and F3), and its other pins kept their order along
their edges. These runs check the floorplan and its congestion. They are not a design, since the stand-in's pins are where the floorplan
wants the real engine's and its timing is that of the large engine.

Outline
-------

The outline scripts needed no change. With the stand-in they give a die of 221.4 x 248.4 um, 54,996 um2 against the
goal of 55,000 um2 (aspect 1.12), with the same channels as before (10.15 um between the banks of a row, 10.26 um
between each bank row and the spine):

.. code-block:: text

   die            221.400 x 248.400 um
   core           221.400 x 248.400 um, 54995.8 um2
   cells          3575.6 um2
   macros         40047.3 um2
   utilization    79.3 %

The channels cannot grow. Their height is the gap between a bank's edge (74.0 um) and the engine's row-grid origin,
and the next grid step (2.16 um) would make them 12.42 um, over the limit of 12 um, and the die 55,952 um2.

Cause of the congestion
-----------------------

The first-pass engine had most of the table pins of all four banks in the middle 23 um of its north and south edges,
while each bank's table pins sit 75 to 87 um from its own west end, mirrored in the east banks. About 130 table wires
a bank therefore ran along the channels, on M6, the only horizontal layer over the partitions, next to the crossbar's
wires.
Placing each bank's table pins on the engine straight across the channel from the bank's own, in the same order,
and leaving everything else as it was, takes the overflow away. Both runs below are the first-pass outline
(221.4 x 275.4 um) with the new power grid, placed from the same netlist and routed globally before the clock tree,
with 10 rip-up iterations and a reserve of 0.15:

.. list-table::
   :header-rows: 1

   * - Run
     - Engine abstract
     - Wire length (mm)
     - M6 usage
     - Overflow (M2 to M7)
   * - F1
     - first pass, 130.0 x 106.9 um
     - 499
     - 19.2%
     - 8,434 (M6 8,420)
   * - F2
     - the same, table pins facing the banks
     - 469
     - 14.6%
     - 2 (M4 1, M6 1)

The real engine's pins are placed by its own scripts, which are being reworked with its outline. The specification
now states where the table pins go.

New floorplan
-------------

F3 is the stand-in at 110.0 x 79.9 um with its table pins facing the banks, taken through the flow's own stages
(floorplan, power grid, placement, clock tree and the top's global route, without repair). Global routing converged
after 17 rip-up iterations:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              469544        145606           31.01%             0 /  0 /  0
   M3              607152        205208           33.80%             0 /  0 /  0
   M4              468455        112112           23.93%             0 /  0 /  0
   M5              456279        104370           22.87%             0 /  0 /  0
   M6              577586         99255           17.18%             0 /  0 /  0
   M7              893306        104823           11.73%             0 /  0 /  0
   Total          3472322        771374           22.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 515232 um

Before the clock tree, with the flow's 10 iterations, 18 edges were still over (M6 12, M4 4, M2 2), single gcells
where four wires met three tracks, and 30 iterations cleared them there too. The top's setting of 10 iterations with
congestion allowed was made for T1 and can go once the real engine is in.

The south pins (register port, scan, clock and reset, on M7 over the south banks) now skip the M7 tracks under and
beside the power grid's M7 straps. Before, a pin could sit under a strap and could then not leave the edge on M7,
which showed as gcells of no capacity at the die's bottom edge.

Open
----

- Timing was not part of these runs. After the tree, F3's setup slack was -86.4 ps, and at global route, without
  repair, -326.7 ps on the proxy's merge of the four banks' commands (``u_prx_merge.merge_msg``), whose sources
  sit at the four banks' pins while the stand-in's command pins are on the engine's west edge.
- 21 of the 148 remote-link pins are more than 15 um from their registers, up to 50.3 um (``rl_in_valid``), in F3
  and in the first-pass outline alike, against the 15 um that the specification's timing budget assumes. The pins
  are placed before the cells and do not follow their registers. A placement region along the east edge, made for
  those registers in the floorplan stage, had no members left in the saved floorplan, and was not pursued.
- No layout picture is committed for the new floorplan, since its engine is a stand-in.
