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

ORFS's own floorplan step takes synthesis's buffers out before placement (``remove_buffers``), and the flow had not.
The engine now sets ``REMOVE_SYNTH_BUFFERS`` (``flow/dir_engine/config.mk``, ``flow/scripts/floorplan.tcl``) and was
rebuilt from its floorplan with everything else as in N14 (``make flow-gds-dir_engine flow-views-dir_engine``, 6
threads, in a build folder of its own):

.. code-block:: text

   floorplan    [INFO RSZ-0026] Removed 3550 buffers.
   placement    555 nets over slew or capacitance: 2,378 buffers; setup +6.4 ps (utilization after repair 60.0%)
   tree         +0.06 ps, hold +10.0 ps with 1,504 hold buffers
   global route +17.9 ps, hold +9.6 ps (N14: +16.3 ps)
   route        19,932 5,349 4,910 225 28 7 3 3 0 markers, 9 iterations (N14: 22 iterations)
                setup -25.0 ps, hold +5.6 ps, TNS -615 ps on the extracted route (N14: -80.6 ps)
   ECO round 1  Vt swaps of every cell on the paths under 15 ps, six passes (249 cells): setup +15.6 ps,
                no resizing; one net routed again after DRT-1231; 0 markers
   ECO round 2  nothing to repair: the database goes to the hand-off files unchanged

Its sign-off passed setup (+15.6 ps) and hold, routing, DRC, LVS, electrical and timing at every corner, but failed
three checks:

.. code-block:: text

   fail grid/pins: 72806 supply pins are on no net of their kind (global_connect ties cells that were added late):
        FILLER_279_1954/VDD ...
   fail structure/loop: 1 combinational loops not listed under [[allow]] what = "loop": (load_slew3059)
   fail structure/drivers: 2 nets with drivers that can fight ...: scan_out[0], scan_out[1]
   fail equiv/outputs: 8 of 265 outputs differ from the synthesised netlist: tbl_grant_index[0], ...
   fail equiv/registers: 1 of 5042 registers' next states differ from the synthesised netlist:
        g_entry[32].u_entry.inv_mask[0]

Causes: synthesis ties its constant outputs (``tbl_grant_index[0]`` and others, and the scan outputs before stitching)
to one tie cell through a buffer each; ``remove_buffers`` removed those too, which joined the tie cell and several
output ports in one net, and the scan stitching then connected the scan outputs to it. And the ECO's branches that
save a database unchanged placed the fill without connecting its supply pins. Now buffers at a port or on a tie cell's
net are kept (151 of them), the floorplan stops if ports end up sharing a net, and the fill connects its supply pins.

N16 is N15 with those fixes, rebuilt from the floorplan the same way (8 threads):

.. code-block:: text

   floorplan    [INFO RSZ-0026] Removed 3399 buffers.  floorplan: 151 buffers at ports and tie cells kept
                utilization 54.1% (4,320.5 um2 of cells; 57.2% with synthesis's buffers)
   placement    2,355 buffers in 549 nets for slew and capacitance, 63 for setup; setup +4.7 ps;
                utilization after repair 60.1% (4,799.7 um2 of cells in a 7,989.3 um2 core)
   tree         setup +0.6 ps, hold +10.0 ps with 1,584 hold buffers
   global route no overflow at 42.2% of M2 to M5 (M2 58.0%, M3 53.6%, M4 40.8%, M5 12.4%; N14: 51.6%);
                setup +18.5 ps, hold +10.0 ps; 327,343 um of global routes
   route        20,628 5,189 4,994 387 47 9 8 8 0 markers, 9 iterations, 30 minutes, peak 14.4 GB
                setup -36.8 ps, hold +6.5 ps, TNS -240 ps on the extracted route
   ECO round 1  Vt swaps, six passes (195 cells): setup +17.5 ps; no resizing; one net routed again after
                DRT-1231 on a scan enable pin; 0 markers
   ECO round 2  nothing to repair, the database goes to the hand-off files unchanged

Sign-off (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF PASS dir_engine: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.01746 hold_slack_ns=0.006559 power_mw=13.5 wire_length_um=2.6622e+05 cell_area_um2=5104.3

Every check passed: structure, equivalence with the synthesized netlist and the RTL (6 of 15,074 compare points on
20,000 random cycles, the rest proved), LVS, DRC (20,425 markers in 12 rules that stock blocks break too, not judged),
electrical, IR, the bench and gate-level simulation, coverage and mutants. The routed wire is 266,215 um against N14t's
330,061 um.

The project's own checks on N16 (run by hand in its build folder): scan flush of the four chains passes
(``scripts/scan_flush.sh``, 5,042 flops); the floorplan check fails on two targets. Utilization on the placed database
is 60.1% against 56% +-3 points (N14: 57.2%): with the mapper's buffers gone, the repair after placement put 2,355
buffers of its own sizes on 549 nets, and hold took 1,584 more at the tree. And each of the four chains holds 1,260 or
1,261 flops against the flow's cap of 1,250 (``SCAN_MAX_LENGTH``), which the engine's 5,042 scan flops in four chains
cannot meet; that was so on N14 as well, whose chains the check had not been run on after routing. Vt mix on the routed
database: LVT 25.5%, RVT 64.2%, SLVT 10.3% of 34,195 cells.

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

T6h: the same repair, then every wire routed again from the global routes (4 threads). The router went 19,344 4,938
3,948 846 204 128 115 59 9 7 7 2 2 1 and then kept one marker; the two rounds that route the marker's net again ended
with it too: a metal spacing on M2 between ``net1011`` and the engine's abstract at (55.7, 108.6) um. Its extracted
parasitics gave:

.. code-block:: text

   before  setup -67.6 ps  hold -6.6 ps  slew and capacitance violations 57
   after   setup -18.9 ps  hold -9.2 ps  slew and capacitance violations 4  router markers 1
   tns max -126.07

The worst setup path runs from ``u_bank1/rsp_valid`` (371 ps from the bank's clock pin in its view) through the
top's merge logic to ``u_lf_merge.merge_msg[29]``, and still holds RVT and LVT cells (``_25686_`` AO222x2 RVT,
``_25687_`` AO21x2 RVT, ``wire9510`` BUFx2 LVT at 124 ps of slew): the top's ECO has no threshold-voltage swaps of its
own yet, which keep wires, as the engine's does. Hold fell from -6.6 to -9.2 ps at FF
(``u_lf_merge.g_bank[0].u_buffer.g_entry[1].data[16]`` to ``u_prx_merge.g_bank[1].u_buffer.g_entry[0].data[56]``)
once the clock tree's wires were routed again with everything else.

Sign-off on T6h, with the final partitions (bank B7 and engine N16: their layouts merged, their views, and their
passing runs for the check of levels), is the top's first since the first pass (``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL dir_slice (not signed off): 11 passed; failed: gatesim, equiv, rtl, structure, crossings, macros,
   routing, power, ir, drc, lvs, constrained, levels, goals; open: slack, clocks, electrical
   die_area_um2=54995.8 setup_slack_ns=-0.01887 hold_slack_ns=-0.009163 wire_length_um=3.5987e+05

Six of the failed checks pass in fact and fail only on their stale pending rows (``nothing fails under the pending
row``): routing, macros, DRC (169,794 markers in 17 rules that stock blocks break too, not judged), LVS (which
finished this time, within the machine's memory), levels (both partitions' passing runs on the same layouts) and goals
(54,996 um2). The rest has two causes:

- Two scan chains' own nets kept their port's name. The clock-tree stage puts a buffer before a scan output whose
  last flop has functional loads too, and moves the port to a new net; the chain's net stays ``scan_out[21]`` (and
  ``scan_out[25]``), which the netlist writer gives as the port's bit itself. Sign-off then reads two drivers and a
  loop on each (structure), 5 registers whose next state differs from the synthesized netlist and the RTL (equiv,
  rtl), and the final netlist fails six bench runs with an ``lf_out`` address off in bit 6 (gatesim; power and IR
  need the workload run and were not measured). The bank's and the engine's chain nets had names of synthesis's own.
  ``cts.tcl`` now renames such a net (``scan_out_21_chain``), and the ECO renames it in older databases.
- The engine's constant outputs (``tbl_grant_index[0]``, ``[1]``, ``[7]``, ``[12]``, ``tbl_match_index[0]`` and
  others), driven by a tie cell since N16 kept the buffers at its ports, have no timing arc in its view, so the 8
  bank inputs they feed are unconstrained (constrained) and taken as asynchronous (crossings). They need the top's
  case analysis on those partition pins, or entries with their reasons; not done in this session.

Open: setup -18.9 ps and hold -9.2 ps as above, clock slew 61.7 ps at one pin at TT (at most 60), and 4 pins over the
slew limit at SS (``u_replay_router.g_bank[2].data[5]`` at 527.5 ps). The top's ECO now runs the engine's
threshold-voltage swaps before its incremental route (``flow/dir_slice/eco_swap.tcl``), which stop at a partition's
pin as at a register's clock pin.

T6i, a second ECO round on T6h (8 threads) with those swaps and the renames: ``scan_out[21]`` and ``scan_out[25]``'s
chain nets renamed; read on the old wires, Vt passes put 77 cells on SLVT (setup -18.9 to -10.2 ps) and 7 path-end
registers (+10.7 ps); then 6 buffers for slew, 2 pin swaps, and 77 hold buffers for 71 endpoints under the 10 ps
margin; 167 cells changed and 165 nets to route among the kept wires. The router went 512 253 185 110 105 103 and
stayed at 100 to its thirtieth iteration; the two rounds that route the marker nets (74) again came back to 100
(M2 52, M3 30, M5 11, M6 5, M4 2; shorts 52, end-of-line keep-outs 33, spacing 9, end-of-line spacing 6), most in
the channel north of the engine (y 160 to 180 um) and west of it. Extracted, with the constraints of the time:

.. code-block:: text

   before  setup -18.9 ps  hold -9.2 ps  slew and capacitance violations 4
   after   setup 9.3 ps  hold -1.2 ps  slew and capacitance violations 4  router markers 100

So on the top as on the engine, the changed nets do not find room among the kept wires in the crowded channels.

Top constraints: case analysis from the 24-entry table
------------------------------------------------------

Reading the crossings of T6h against the engine's netlist: the engine gives each bank the entries whose two low index
bits are its number (``dir_engine_grant``), and ties the index bits that stay 0, ``tbl_match_index`` and
``tbl_grant_index`` [0], [1], [7] and [12]; its view has no arc for them, which is what left the 8 bank inputs
unconstrained. The top's constraints instead held bit 5 of each bank's index, the proxy's index bit 5 and the occupancy
count's bit 5 at 0, true of the 24-entry table they were written for and false with 40 entries (indices up to 39,
occupancy up to 40), so paths through those bits were not timed at the top in any run since the table grew. The case
analysis now names the tied bits only (``constraints/dir_slice_func.sdc`` and ``dir_slice_shift.sdc``).

Sign-off on T6i, with the new case analysis, the same partitions and the pending rows written for T6h
(``runs/signoff.csv``):

.. code-block:: text

   SIGNOFF FAIL dir_slice (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure, crossings, power,
   constrained; open: ir, slack, clocks, electrical
   setup_slack_ns=0.009252 hold_slack_ns=-0.00116 power_mw=172.449 die_area_um2=54995.8 wire_length_um=3.6005e+05

Every failed check fails only on its pending row, which T6h's faults had needed (``nothing fails under the pending
row``): with the two nets renamed, structure, equivalence with the synthesized netlist and the RTL (1,696 of 19,133
compare points on 20,000 random cycles, the rest proved), the gate-level bench and power pass, and with the case
analysis on the tied bits, crossings and constraints pass. Setup passes at +9.3 ps, and the partitions' paths through
index bit 5 and occupancy bit 5 are now timed. LVS, DRC (the deck's 115 of 575 windows; 169,818 markers in 17 rules
that stock blocks break too, not judged), routing, levels and the outline pass; the router's own 100 markers were not
among what sign-off judged in its windows. Open: hold -1.2 ps at FF on one endpoint, clock slew 61.8 ps at one pin at
TT, 4 data pins over the slew limit, and IR, which was not measured: its feed points (``signoff/dir_slice_sources.toml``)
were still those of the first pass's 275.4 um tall die (a source at y = 260.3 um ``lies on no wire of VDD``). They
were generated again from the top's present grid (``make power-sources``; 15 VDD and 15 VSS bumps).

The power and IR checks alone on T6i with the new feed points (``signoff run --only power,ir``, no sign-off):

.. code-block:: text

   drop/VDD pass: 1.351 % (at most 2), 9.46 mV at u_bank2 (52.948, 36.99)
   drop/VSS pass: 1.5377 % (at most 2), 10.8 mV at max_length1879 (53.19, 104.22)
   power_mw=172.45

Both checks failed only on the pending rows of that run, which are gone now. The drop summed over the levels
(``scripts/ir_levels.py``) was not run on these figures.

Flat timing on the signed-off partitions and T6h
------------------------------------------------

``scripts/flat_timing.tcl`` (``sta``, 2 threads) on sign-off's own netlists and parasitics of B7, N16 and T6h (each
level's ``layout/final.v`` and ``parasitics/CORNER.spef``, through a folder of links given as ``FLAT_SIGNOFF``):

.. code-block:: text

   flat: func slow setup wns 0.0 tns -5.29e+39, hold wns 21.1 tns 0.0 ps
   flat: func fast setup wns 145.6 tns 0.0, hold wns -9.2 tns -9.2 ps
   flat: u_bank0  slow setup 19.4 hold 21.3 ps     (fast hold 10.0; the same in every bank)
   flat: u_engine slow setup 15.4 hold 29.1 ps     (fast hold 4.9)
   flat: shift slow setup wns 293.7, hold wns 29.1 ps; fast setup 539.6, hold 6.3 ps
   ERROR: no setup path at slow
   flat: func FAIL, 1 problem(s)

The functional setup at SS could not be timed: the top's part read -9.4e38 ps and no setup path was reported, which
the two loops through ``scan_out[21]`` and ``scan_out[25]`` in T6h's netlist explain (not shown separately), and the
script fails on it as it should. Inside the partitions the flat figures now lie near their own runs (bank +19.4 ps
flat against +15.4 ps alone, engine +15.4 against +17.5; the first pass had the bank at -43.8 against -4.7), and hold
at FF is the top's -9.2 ps path. The reader left 2,030 drivers without parasitics (``Found 2030 unannotated
drivers``) at each corner; which nets these are was not looked into.

