Engine table rework (N1 to N10)
===============================

The first full pass measured the engine at about 1,100 placed cells an entry, and its wiring overflowed M2 to M5 at
56% (*Engine congestion at 56%*). Each entry formatted four full-width messages, seven line multiplexers chose among
the entries, and the write ports of four banks reached every entry. The rework keeps the table's timing at the banks'
ports and changes the inside of the engine in three steps:

* Entries hold state only, the banks' two allocations share one write port a bank, and each output channel reads the
  fields of the entry that its arbiter picked and forms the message after that read. Replays go by round robin.
* The four output channels become two, each sharing its read multiplexer with the check of an incoming message, so the
  entries' lines are read through three multiplexers instead of seven.
* The engine's clock gates go. With a gate for every group of entry fields, the clock tree put the gated clocks up to
  90 ps apart (``g_entry[0].u_entry.snoop_node[1]`` clocked at 215 ps, ``g_entry[9].u_entry.node[2]`` at 304 ps), the
  placement-ordered scan chains needed hold buffers on most hops between groups (2,533 hold buffers in all), and the
  router dropped the double spacing of the 24 gated table clocks a few nets a pass, without converging.

Each netlist was synthesized by the flow and placed at 56% of its own cell area with scan flops. Straight after
placement it was routed globally, with the flow's layers and a reserve of 0.15, from a short script outside the
repository. N6 and N7 then took the netlists of N3 and N5 through the flow's own clock tree and global route (``make
flow-grt-dir_engine``), and N8 and N9 went through both, on the netlist without clock gates and on the final RTL.

.. list-table:: Straight after placement
   :header-rows: 1

   * - Run
     - Netlist
     - Synthesized cells
     - Area (um2)
     - Outline (um)
     - Placed cells
     - Overflow
     - After 30 rounds
   * - N1
     - state-only entries, four channels
     - 29,333
     - 3,670
     - 102.5 x 75.6
     - not counted
     - 29,997
     - not run
   * - N2
     - two channels, three line reads
     - 23,793
     - 3,162
     - 90.0 x 75.6
     - 24,708
     - 10,550
     - 514
   * - N3
     - as N2
     - 23,793
     - 3,162
     - 85.1 x 79.9
     - 24,708
     - 8,040
     - 147
   * - N4
     - as N2, 34 entries
     - 29,897
     - 4,068
     - 107.5 x 79.9
     - 31,041
     - 53,037
     - not run
   * - N5
     - as N2, proxy fields with enables
     - 27,643
     - 3,443
     - 92.0 x 79.9
     - 28,519
     - not run
     - 0
   * - N8
     - no clock gates
     - 29,136
     - 3,629
     - 96.4 x 79.9
     - 30,006
     - not run
     - 321
   * - N9
     - final RTL
     - 26,227
     - 3,399
     - 91.0 x 79.9
     - 27,120
     - not run
     - 573

For comparison, the first pass at 121.6 x 72.1 um started with 132,504 overflowed edges after its clock tree (run R1).
Synthesis of nearly the same RTL varies by about a tenth: adding one clock gate to N2 gave 25,466 cells, and the final
RTL, which differs from N8's only in how four input registers are written, gave 26,227. Small differences between runs
therefore say little.

Clock tree and global route
---------------------------

.. list-table:: After the clock tree
   :header-rows: 1

   * - Run
     - Netlist
     - Hold buffers
     - Setup at the tree (ps)
     - Global route
   * - N6
     - as N3
     - 2,533
     - +0.05
     - no convergence after two passes of 30 rounds, stopped
   * - N7
     - as N5
     - 1,353
     - -2.0
     - no convergence after three passes, stopped
   * - N8
     - as N8
     - 1,331
     - -0.1
     - 544 overflowed edges after one pass (GRT-0116)
   * - N9
     - final RTL, 26,227 cells, 91.0 x 79.9 um
     - 1,226
     - +0.2
     - 766 overflowed edges after three passes (GRT-0116)

The hold buffers that remain sit behind the input ports, on the first registers of the table ports and the bank
commands. After N9's last pass the router reported:

.. code-block:: text

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              206223        166111           80.55%             2 /  0 / 149
   M3              265816        220843           83.08%             1 /  2 / 34
   M4              207974        135579           65.19%             3 /  0 / 550
   M5              195887         92546           47.24%             1 /  1 / 33
   Total           875900        615079           70.22%             7 /  3 / 766
   [ERROR GRT-0116] Global routing finished with congestion.

All 595 congested cells of the report lie between x = 27 and 69 um of the 91 um die, over the full height, and 554 of
them are short of horizontal tracks. N8, with its larger netlist and outline, ended with 544 in the same band. The middle of the block is where the four banks' compare and write buses (324 bits into every
entry), the three read multiplexers and the clock trunk all cross. The clock tree adds a few hundred edges to what placement leaves (573 for
N9 straight after placement): its hold buffers, its own nets, and their double spacing. N5, whose table kept its clock
gates, routed without overflow straight after placement, but its 24 gated table clocks kept the router dropping their
double spacing a few nets a pass after the tree.

Through global route with its overflow (N10)
--------------------------------------------

N10 is the final RTL (N9's netlist) built by ``make flow-route-dir_engine`` in the project's own build, with two
changes. The table pins now stand straight across the channel from each bank's own, read from the bank's floorplan,
and the global route goes on with its last overflow to detailed routing, as the top's does. The clock tree met setup
(+0.5 ps, 1,153 hold buffers, hold +10.0 ps). Global routing ended with 859 overflowed edges, again most of them short
of horizontal tracks on M4:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              206223        167209           81.08%             2 /  0 / 190
   M3              265816        218932           82.36%             1 /  1 / 21
   M4              207974        139371           67.01%             4 /  0 / 595
   M5              195887         97398           49.72%             1 /  1 / 53
   Total           875900        622910           71.12%             8 /  2 / 859

Repair on the global routes left setup at -10.1 ps in its own report, but the stage's final timing, after 366 hold
buffers and the reroute, reads -324.3 ps (TNS -11.4 ns). The worst path enters at ``tbl_lookup_addr[102]``, whose
input buffer drives 51 fF at 170 ps of slew, and its next inverter takes 417 ps on the detoured wiring into the
lookup compare. The first detailed-routing iteration reported 80,040 violations at 90% of the block after 14 minutes.
The run was still in detailed routing when these figures were taken, so it has no routed result, and neither the top
nor sign-off has been run on the reworked engine.

The cause is the same as in N9: the banks' compare and write buses meet in the middle third of the block. The next
attempt must cut that wiring, not the outline alone. Two changes follow from the paths and the map: the lookup
address should be registered once at the edge nearest its bank and fanned out from there, so that no input buffer
drives every entry's compare, and each bank's compare can be kept beside its own edge (north banks' compare in the
north half, south banks' in the south), so that only the hit vectors cross the middle.

Table depth
-----------

N2 costs 573 synthesized cells an entry (23,793 at 24 entries, 28,374 at 32), about 650 as placed. With the bank at
15,685 and the top at 22,415 placed cells (run P3), N2 would need 34 entries to bring the slice nearest 116,000
(116,196 placed), and N4 shows that at 34 entries the engine starts global routing at 56% with 53,037 overflowed edges
against 8,040 at 24. The final RTL places 27,120 cells at 24 entries (N9), so the slice comes to 112,275 placed cells,
3.2% under the target. N8's netlist of nearly the same RTL placed 30,006 (115,161 in the slice), so the depth nearest
116,000 lies anywhere from 25 to 30 entries, depending on the synthesis run. The engine does not route after its clock
tree even at 24 entries, so the depth stays at 24, the smallest accepted.

What was not run
----------------

No finished detailed route, sign-off run or flat timing was made on the reworked engine, and the top was not rebuilt
around its new outline. The structure check of sign-off needs a routed database, so the ports' spare bits were found in the
synthesized netlist: twelve index and count bits that stay 0 with 24 entries, now listed with their reason, where the
first pass had 49 constant outputs and 104 unread inputs.
