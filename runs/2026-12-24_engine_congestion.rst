Engine congestion at 56% (R1 to R4)
===================================

The first clock tree of the engine met timing (setup -2.6 ps, hold +9.7 ps after 3,158 hold buffers), and its
global route then failed to converge. After three rounds of 30 rip-up iterations it still reported overflow, so the
run was stopped. The route at placement, without iterations, shows the cause: the engine's wiring needs more
horizontal track than M2 and M4 offer, while M3 and M5 have room.

.. code-block:: text

   planned outline 121.6 x 72.1 um, 56%, after the clock tree, no rip-up iterations
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              221108        273414          123.66%            46 /  3 / 85453
   M3              290633        195127           67.14%             2 / 10 / 1859
   M4              225296        227403          100.94%            23 /  1 / 44408
   M5              211191         73028           34.58%             1 /  5 / 784
   Total           948228        768972           81.10%            72 / 19 / 132504

The congestion map (the router's own, at placement) shows no hot spot: half of the global cells are above 89% and a
tenth above 123%. The engine is 1.7 times its planned area (about 1,100 placed cells for each of its 24 entries), and
its table's compare, write ports and line multiplexers spread that wiring over the whole block.

Each outline below was placed from the same netlist and routed globally without rip-up iterations, so the figures
compare outlines, not final results.

.. list-table::
   :header-rows: 1

   * - Run
     - Die (um)
     - Utilization
     - Layers
     - Usage
     - Overflow
     - Outcome
   * - R1
     - 121.6 x 72.1
     - 56%
     - M2 to M5
     - 78% (M2 117%)
     - 115,434
     - no convergence after 90 iterations (after the tree)
   * - R2
     - 97.7 x 89.4
     - 56%
     - M2 to M5
     - 72% (M2 91%)
     - 55,017
     - no convergence after 60 iterations (after the tree)
   * - R3
     - 87.5 x 103.0
     - 56%
     - M2 to M5
     - 71% (M2 79%, M3 77%)
     - 39,243
     - balanced, still far over
   * - R3 with M6 and M7
     - 87.5 x 103.0
     - 56%
     - M2 to M7
     - 53%
     - 7,488
     - would route, but breaks the partitions' layer limit
   * - R4
     - 130.0 x 106.9
     - 35%
     - M2 to M5
     - 56% (M2 73%)
     - 31,618
     - chosen

Lowering the utilization buys little, because spreading lengthens the same wires (R4's demand is 847,000 against
R3's 692,000). A taller outline balances the two directions, and R3 is as balanced as the engine gets. Only more
layers or less wiring (a narrower table write path in the RTL) would bring the engine near 56%. The partitions' layer
limit (M1 to M5) is kept, the engine is given the tallest outline that the top's aspect limit of 1.25 allows and the
width that leaves about 45 um of spine on each side for the top's port logic, and the starting-utilization target of
56% is listed as missed for the engine.
