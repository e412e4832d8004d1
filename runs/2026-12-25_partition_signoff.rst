Partitions to sign-off, and the top around them (B7, N14e, T5, T6)
==================================================================

Bank (B7)
---------

B7 is the bank rebuilt from global placement with the keep-outs lifted for the fill (runs, *Detailed routing of the
engine and the bank*). Its ECO ran in three rounds, each from the one before:

.. code-block:: text

   round  repair                                          route (markers by iteration)      setup / hold after
   1      2 clock leaf buffers, 13 resized, 338 hold       every wire again: 9,059 1,895      +7.3 / -11.0 ps
          buffers                                          1,440 72 12 12 10 0
   2      22 resized, 73 hold buffers                      183 nets: 215 30 28 4 4 0          +0.6 / +10.1 ps
   3      2 Vt swaps                                       10 nets: 112 3 0                   +15.7 / +10.0 ps

The second round's router first stopped with ``[ERROR DRT-1231] Pin u_output.entries\[49\]$_DFF_P_/SE does not have
access point``, a scan enable pin beside a new hold buffer, on a net that the repair had not touched. The ECO now
catches that stop, takes the wires off the named pins' nets and routes again (at the third stop, every signal net);
the round then routed as above.

``signoff run`` after the second round passed every check but one:

.. code-block:: text

   fail output_setup/func/SS: -0.00135 ns (at least 0), u_issue.issue_valid$_SDFF_PN0_/QN to tbl_lookup_valid

where the flow had read +0.6 ps over all endpoints and +2.8 ps on that port. The port budgets count from the register
nearest the mean clock arrival at every corner loaded (``at_mean_arrival``). Sign-off loads one corner at a time and
took ``u_issue.issue_msg[44]`` (291.1 ps at SS); the flow, with the slow and the fast corner loaded, took
``u_output.entries[812]`` (295.2 ps at SS), 4.1 ps later. The ECO therefore repairs setup below a guard of 5 ps
instead of below 0, reads the routed parasitics before the SDC, and may resize the scan flops, which the flow's own
choices leave out. The third round above is that repair, by hand on the second round's database. Sign-off on it:

.. code-block:: text

   SIGNOFF PASS dir_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   setup_slack_ns=0.015366 hold_slack_ns=0.009978 power_mw=37.764 die_area_um2=7814.1 wire_length_um=1.6932e+05

(``runs/signoff.csv``). The project's own checks on the same database: scan flush of the four chains of 991 flops
passes (``scripts/scan_flush.sh``, Verilator); the floorplan check passes on the placed database (utilization 52.7%
against 52% +-3 points, SLVT 11.6%); on the routed database the Vt mix is LVT 26.4%, RVT 64.9%, SLVT 8.7% of 22,838
cells, fill and decaps aside. The utilization target is the placed one, so its figure on the routed database (94.9%
with the fill) is not judged.

Engine ECO (N14e, N14v, N14s)
-----------------------------

All three start from N14's routed database (0 markers; sign-off: setup -80.6 ps on 242 endpoints, 27 slew pins, hold
+5.1 ps). Their level folder carries N14's stage files, and each ran the ECO stage's script by hand (``eco.tcl`` with
the engine's settings, 8 threads).

N14e, the engine's first own repair (``flow/dir_engine/eco_repair.tcl`` as first committed): 13 slew drivers sized up
within their family cleared the 27 slew pins; setup by resizing alone (282 cells, 168 of them Vt swaps, and 32 pin
swaps) reached +15.0 ps, with 43 hold buffers. 904 nets had lost their wires, and the router went

.. code-block:: text

   14,778 4,611 3,762 1,809 1,168 920 752 627 504 408 299 209 151 118 77 56 51 51 42 42 42 20 13 13 12 12 12
   8 6 6 6 6 4 4 3 3 1 1 1 1 1 1 1 1 1 1 1 1 1

The last marker (metal spacing on M4) stayed from the 37th iteration on, while its stubborn-tile iterations took 20 and
24 minutes each on about two threads, and the 51st had run for over 20 minutes on one, so N14e was stopped after 3 h.
The ECO's router now stops after 30 iterations and routes the nets of the markers left again.

N14v, the same repair with the Vt swaps first (``repair_timing -sequence vt_swap``), was stopped at its third
iteration: the resizer's swaps also took the wires off every net of each swapped cell (979 nets), although a Vt swap
keeps the footprint and the pin shapes.

N14s makes the swaps itself with ``replace_cell``, which keeps the wires: each slew-violating net's driver goes to
SLVT, then every cell of each data path under 15 ps of setup, launching register included, pass by pass. On N14's
database alone (a trial session, nothing routed) that gave:

.. code-block:: text

   eco: 13 slew drivers to SLVT, 0 pins over their limit left
   eco: Vt pass 1, 298 paths under 15.0 ps, 525 cells to SLVT, setup now -59.7 ps
   eco: Vt pass 2, 46 paths under 15.0 ps, 77 cells to SLVT, setup now -37.3 ps
   eco: Vt pass 3, 27 paths under 15.0 ps, 37 cells to SLVT, setup now -26.3 ps
   eco: Vt pass 4, 24 paths under 15.0 ps, 12 cells to SLVT, setup now -25.5 ps
   (passes 5 to 8: 23 paths, 3 to 9 cells each, setup stays at -25.5 ps)

with hold unchanged at +5.1 ps and SLVT at 6,495 of 35,498 cells (18.3%). What the swaps leave is resized, and only
those nets are routed again.

The first N14s run made the swaps inside the ECO's incremental global route, and 2,131 nets lost their wires. On the
bank, one ``replace_cell`` from ``INVx1_ASAP7_75t_R`` to ``INVx1_ASAP7_75t_SL`` kept both nets' wires until
``global_route -end_incremental``, which then took them off. The swaps now come before ``global_route
-start_incremental`` (``flow/dir_engine/eco_swap.tcl``), and the run was started again. Its first round:

.. code-block:: text

   eco: 13 slew drivers to SLVT, 0 pins over their limit left
   (Vt passes as above, setup -25.5 ps)
   repair_timing -setup, resizing alone: 69 cells resized (45 up, 24 Vt), 17 pin swaps, WNS -25.5 to +15.0 ps
   eco: 736 cells changed
   eco: 231 nets to route
   router: 3,560 935 763 362 223 194 170 108 36 30 26 24 24 0
   before  setup -80.6 ps  hold 5.1 ps  slew and capacitance violations 27
   after   setup -13.7 ps  hold 5.1 ps  slew and capacitance violations 0  router markers 0

The repair had read +15.0 ps with the changed nets' parasitics estimated, and the extracted route of those nets read
-13.7 ps. The second round (from the first round's database and parasitics) swapped 18, 4 and 2 more cells (-12.4 ps), resized 6 and
swapped the pins of 17 (+13.0 ps before routing), and routed 53 nets again: 1,242 369 248 97 50 45 40 40 0. On
its extracted route the flow read setup -24.8 ps (TNS -98.8 ps), hold +5.1 ps: the rerouted nets cross the crowded
middle of the block, and their routes came out longer than the estimate the repair had used. The first round
therefore stands as the engine's result; the level folder's ``6_eco`` files were copied from it before the second
round wrote its own, and its GDS was streamed from that copy.

``signoff run signoff/dir_engine.toml`` on the first round (recorded in ``runs/signoff.csv``):

.. code-block:: text

   OPEN  slack   fail setup/func/SS: -0.0137 ns (at least 0), u_remote.sent$_SDFF_PN0_/QN to
                 u_remote.sent_index[0]$_DFFE_PP_/D; 6 of 10084 endpoints miss, by 0.03644 ns in all
   PASS  electrical, lvs, drc, routing, equiv, gatesim, bench, mutants, coverage, power, ir and the rest
   SIGNOFF OPEN dir_engine (not signed off): 25 passed; open: slack
   setup_slack_ns=-0.0137 hold_slack_ns=0.005138 power_mw=13.621 cell_area_um2=4993.1 wire_length_um=3.3006e+05

The flow's figure and sign-off's agree to the tenth of a picosecond. The failing paths start at the remote proxy's
credit and sent registers and fan out through the arbiter to the entries, 17 cells deep with buffer trees of fanout
10 (slews up to 173 ps), every cell already SLVT; the last 13.7 ps need the logic or its placement changed, not more
repair on the routed block.

Top around the routed partitions (T5, T6)
-----------------------------------------

T5 builds the top on the derived outline (221.4 x 248.4 um) from floorplan to detailed route against the partitions'
routed views: the bank's from B7's first ECO round and the engine's from N14's routed database (before its ECO), each
written one corner a session, with the synthesis netlist of T4. Placement: setup +5.1 ps, hold -25.8 ps (ideal
clocks); after the tree setup -14.9 ps, hold +9.6 ps; global route (10 rounds, then its own repair) left 20
overflowed edges (M4 6, M6 14) and read setup +6.8 ps, hold +1.5 ps. The router (4 threads, not capped) went 17,982
in its first iteration, and its report after the tenth held 48 markers, 32 of them M6 shorts between the supply
straps and top-level pins on the west and east edges, for example

.. code-block:: text

   violation type: Short
        srcs: net:VDD net:lf_out_msg[15]
        bbox = (0.0000, 119.6800) - (0.0830, 119.7120) on Layer M6

The core's M6 straps (0.288 um wide, VSS and VDD 0.096 um apart, on a 5.4 um pitch from a first centre at 0.513 um)
run to the die's edge, and the power grid is built after the pins, so the pin placer had put 11 pins on the tracks
under them. No iteration could clear those. The straps' pattern is now a setting of the top
(``TOP_M6_STRAPS``), and the west and east pins keep out of each strap pair's band and two M6 tracks either side of
it. T5 was stopped after its eleventh iteration.

T6 is T5 with that change, from synthesis on (the setting is in the level's configuration). Placement +5.0 ps and
-25.9 ps; after the tree setup -39.0 ps, hold +9.3 ps; global route left 86 overflowed edges (M4 36, M5 1, M6 49) and
read setup +10.3 ps, hold +7.7 ps. Its router (5 threads) went 19,307 5,265 4,016 869 565 325 215 158 78; the report
after the fifth iteration held 279 markers, one of them on M6, and the rest in M2 to M4 (97 M2 shorts) in one band
across the north of the spine (y 160 to 180 um, x 40 to 120 um), between the north banks and the engine.
The router went on to 36 23 21 21 4 3 3 3 3 3 2 2 1 1 1 1 1 1 and reached 0 markers in its 28th iteration, 2 h 6 min
of routing; no antenna violation was left, and the fill went in (``6_final.odb``). The flow's top therefore
no longer caps its router. On the extracted route, read back before the stage's report, the flow read setup
-66.7 ps (TNS -1,714 ps) and hold -6.6 ps, but more than 1,000 pin names of the SPEF were not found when read back
(``STA-1652 ... pin clkbuf_leaf_61_clk_regs_split6:42 not found``, the clock tree's split buffers), so that figure
leaves some of the clock wires out and is not yet one to judge by. T6 has had no ECO, GDS or sign-off run; the
partitions' final views (B7's third round, the engine's ECO) were not yet in it.

Pictures
--------

``runs/img/dir_bank_routed.png`` is B7's final database, ``runs/img/dir_engine_routed.png`` the engine after N14s's
first ECO round, and ``runs/img/dir_slice_routed.png`` T6's routed database, each drawn from its database's cells by
``flow/scripts/layout_image.tcl`` and ``flow/scripts/layout_image.py`` (SLVT cells red, RVT blue, LVT yellow,
registers green, macros and partitions grey, pins magenta).

How these runs were made
------------------------

B7's ECO rounds, its GDS and views, and both sign-off runs were started by hand in the level folder that ``make``
had built (``FLOW_THREADS=5``), with the scripts of the commits named in each step; ``signoff run`` used its own
``--out`` each time. The engine's runs used a copy of N14's stage files and the ECO stage's script by hand at 8
threads; T5 and T6 ran ``make flow-grt-dir_slice`` with the partitions' views held (``-o``) and the router by hand
(4 and 5 threads). None of these folders is the one that ``make signoff`` builds from a clean checkout.
