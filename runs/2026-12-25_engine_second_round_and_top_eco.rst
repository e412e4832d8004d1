The engine's second ECO round, synthesis buffer chains, and the top's ECO (N14p, N14t, N15, T6e to T6h)
=======================================================================================================

Engine: what the last paths are made of
---------------------------------------

Sign-off on N14s (the ECO's first round on N14's route) missed setup by 13.7 ps on 6 endpoints. Read on that database
with its extracted parasitics and the slow corner alone (an OpenROAD session by hand, not committed), the 16 endpoints
under 10 ps were the remote channel's grant index and credit counters (``u_remote.sent_index``,
``u_request_credit.count``, ``u_ack_credit.count``, ``sent_ack``, ``sent_direct``), the local channel's
``u_lf_credit.count[1]`` and ``u_replay_credit.count``, one line check and one entry. Their paths run across the block
and back. The worst one, from ``u_remote.sent`` at (32, 35) um to ``sent_index[0]``, went to a NOR2 at (85, 28),
back to (34, 46), through five buffers in series, each driving ten loads and the next buffer (BUFx2/BUFx3,
``_45473_`` to ``_45991_``, 0.68 to 0.99 ns of arrival, slews to 173 ps), and ended at the flop at (103, 35). Those
buffers are synthesis's: the mapper buffers a wide net by fanout alone, in series, and the flow had kept them through
placement, where ORFS's own floorplan step takes them out. Every cell of these paths was SLVT already, and the path-end
flops were LVT.

Engine: second ECO round with path fixes (N14p)
-----------------------------------------------

Round two started from N14s's database, with the Vt swaps of ``eco_swap.tcl`` and then, by a trial script in
``eco_repair.tcl`` (not committed), two kinds of path fix: a load after a chain of buffers in series moved to the
earliest buffer of the chain within 15 um of it, and a cell more than 25 um off the line from its path driver to its
path load moved onto that line if its other pins had 40 ps to spare. Read on the old wires, the swaps took setup from
-13.7 to -12.4 ps, ten path-end flops to SLVT (hold at least 15 ps) to -7.9 ps, and the fixes (two loads moved past
buffers, three cells moved, e.g. the local credit's OR4 from (70.2, 49.7) to (28.0, 46.7) um) to -3.8 ps; the resizer
then resized 65 cells (45 of them Vt swaps, which it makes after the incremental global route has started) and swapped
pins on 14. A first try stopped at the incremental global route's end with ``[ERROR GRT-0116] Global routing finished
with congestion``; the ECO now passes the level's ``GRT_ALLOW_CONGESTION`` to that call. The second try routed 255
nets to 0 markers, and its extracted parasitics gave:

.. code-block:: text

   before  setup -13.7 ps  hold 5.1 ps  slew and capacitance violations 0
   after   setup -147.6 ps  hold 3.3 ps  slew and capacitance violations 6  router markers 0
   tns max -4926.59

Every net routed again through the middle of the block came out longer. The bypassed buffer ``_45221_``'s input net
went from 26.7 to 43.4 fF and its output net, which had lost a load, from 24.6 to 31.7 fF; ``_45672_``'s output net
from 17.1 to 33.2 fF. The same had happened to N14s's earlier second round (53 nets, +13.0 ps read before routing,
-24.8 ps after). The round was not kept, and the engine's second round now changes no footprint.

Engine: second round by swaps alone (N14t)
-----------------------------------------

``eco_swap.tcl`` now also swaps the flops that end the paths under its target to SLVT where their hold has 15 ps of
room (an SLVT scan flop's setup time at SS is 3 to 5 ps shorter than an LVT one's), and ``eco_repair.tcl`` resizes
only in the first round. On N14s's database: 24 cells to SLVT on the paths, 10 path-end flops to SLVT, 0 nets to
route, 0 markers; setup -7.9 ps, hold +4.3 ps. Sign-off on it (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF OPEN dir_engine (not signed off): 25 passed; open: slack
   setup_slack_ns=-0.007914 hold_slack_ns=0.004343 power_mw=13.623

Four endpoints miss: ``u_request_credit.count[1]`` -7.9 ps, ``count[2]`` -7.8, ``u_lf_credit.count[1]`` -2.4,
``count[0]`` -0.2. A trial of useful skew (moving a missing register's clock pin to a nearby leaf that arrives later)
found no leaf within 20 um late enough for any of them within the room of their own outgoing paths (13 to 30 ps) and
hold: the counters sit on loops through the arbiters, so skew only moves the miss around the loop.

Engine: synthesis buffers taken out (N15)
-----------------------------------------

RESULTS_N15

Top: ECO runs (T6e, T6f, T6g, T6h)
---------------------------------

All start from T6's routed database with the final partitions' views (bank B7, engine N14s round 1; their abstracts
are byte for byte the ones T6 was built with).

T6e: the ECO's clock-leaf split, written for the bank's SRAM row, took the top's partitions for SRAMs and added 29
leaf buffers and moved 3. It was stopped; the split now counts SRAMs only.

Parasitics read back: T6's own reports read its extracted parasitics back with 1,001 ``[WARNING STA-1652] ... pin
clkbuf_leaf_61_clk_regs_split6:42 not found``. The top's clock tree (``cts_top.tcl``) gave each leaf copy and its net
the same name, so the parasitics file's name map holds that name twice, and the reader takes the net's internal
nodes (``*24897:42``) for pins of the cell. 35 nets were affected, all leaf nets of the top's clock tree, whose
parasitics were therefore incomplete in every report made from them. The tree now names the net ``<cell>_net``; the
ECO renames such nets of older databases and changes the same names in the parasitics file's name map (on the index
that carries a net's parasitics), and reads it again: no STA-1652 on the second read. The name-map step stops with an
error when a shared name has more than one net among its indices; that was seen on a two-net file made for the
purpose.

T6f: the first form of that step extracted the parasitics again before routing. The router's first iteration then
ended with 1,384,610 violations, followed by ``Error2: bp.y() >= ep.y()`` on zero-length segments of kept wires,
``checkConnectivity break`` on many nets and a crash (signal 11). No other ECO run, none of which extracted before
routing, showed either message; the step was changed to the name-map edit above.

T6g: 35 nets renamed; slew repair of 115 violations (49 resized, 95 buffers in 82 nets), setup repair on 141
endpoints (142 resized, 122 of them Vt swaps, 11 pin swaps), 202 hold buffers for 191 endpoints; 478 cells changed
and 1,051 nets to route among the kept wires. The router went 9,434 3,326 2,948 2,436 2,266 2,231 2,226 and then
stayed at 2,216 from the tenth iteration to the thirtieth, with shorts (1,229) and end-of-line keep-outs (723) on M2
to M4 in the channels between the partitions, where the top's own logic sits. Routing the 1,172 marker nets again
started from 14,000 violations, and the run was stopped. The top's ECO now routes every wire again from the global
routes, as the bank's does (``flow/flow.mk``).

RESULTS_T6H
