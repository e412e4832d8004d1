Runs
====

One row for each run of the flow that decided something. Slack is at the slow corner with scan flops, OCV and
uncertainty in, from the flow's own reports (``build/flow/LEVEL/reports``) up to global route and from ``signoff
run`` after detailed route; clocks are ideal before the clock tree. Overflow is the global router's, DRC the detailed
router's markers. Cells exclude taps; the bank's area includes its four SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1
     - ``dir_bank``
     - 4_place
     - -244
     - -1,033
     - -6.6
     - not routed
     - not routed
     - 15,741
     - 3,692
   * - P1
     - ``dir_engine``
     - 4_place
     - -443
     - -265,670
     - -0.2
     - not routed
     - not routed
     - 42,513
     - 5,694
   * - P1
     - ``dir_slice``
     - 4_place
     - -504
     - not recorded
     - -0.3
     - not routed
     - not routed
     - 22,612 own
     - 44,082 with partitions
   * - E0 to E6
     - ``dir_engine``
     - 4_place
     - -309 to -481
     - -4,028 to -43,294
     - -0.1 to -2.0
     - not routed
     - not routed
     - 39,112 to 43,507 at synthesis
     - see *Engine timing*
   * - P2
     - ``dir_bank``
     - 4_place
     - +13
     - 0
     - -4.5
     - not routed
     - not routed
     - 15,897
     - 3,704
   * - P2
     - ``dir_engine``
     - 4_place
     - -481
     - -15,552
     - -2.0
     - not routed
     - not routed
     - 43,525
     - 5,697
   * - P2
     - ``dir_slice``
     - 4_place
     - -450
     - -45,713
     - -0.1
     - not routed
     - not routed
     - 22,524 own
     - 45,715 with partitions
   * - C1
     - ``dir_bank``
     - 5_cts, failed
     - 0 (before hold repair)
     - 0
     - -48.9, 4,394 endpoints
     - not routed
     - not routed
     - 15,897 and 7,197 hold buffers
     - +13.3% in repair

   * - P3
     - ``dir_bank``
     - 4_place
     - +31.7
     - 0
     - -6.2 (fast)
     - not routed
     - not routed
     - 15,685
     - 3,689
   * - P3
     - ``dir_engine``
     - 4_place
     - +5.3
     - 0
     - -0.1 (fast)
     - not routed
     - not routed
     - 34,662
     - 4,593
   * - P3
     - ``dir_slice``
     - 4_place
     - +5.1
     - 0
     - +0.04 (fast)
     - not routed
     - not routed
     - 22,415 own
     - 44,016 with partitions

   * - C2
     - ``dir_bank``
     - 5_cts
     - +12.4
     - 0
     - +9.1
     - not routed
     - not routed
     - 4,187 hold buffers
     - 4,244
   * - R1
     - ``dir_engine``
     - 5_1_grt (stopped)
     - -2.6 at the tree
     - -3.2
     - +9.7
     - 132,504, no convergence
     - not routed
     - 3,158 hold buffers
     - 5,020
   * - B1
     - ``dir_bank``
     - 6_final, sign-off
     - -59.7
     - -138.7
     - +6.1
     - 0
     - 0
     - 20,830 nets
     - 4,319
   * - B2
     - ``dir_bank``
     - 6_eco, sign-off
     - -4.7
     - -4.7
     - +5.5
     - 0
     - 0
     - 21,440
     - 3,173 cells
   * - R4
     - ``dir_engine``
     - 5_1_grt at 35%, reserve 0.15
     - +20.0 after repair
     - 0
     - +10.0
     - 0
     - see the engine's sign-off
     - 1,172 more hold buffers
     - 5,120 at the tree
   * - T1
     - ``dir_slice``
     - 5_cts on trial views
     - -39.8
     - -369.6
     - +7.0
     - 8,408 on M6 (reserve 0.15)
     - see the top's sign-off
     - 22,415 own at placement
     - 
   * - T2
     - ``dir_slice``, new power grid, first-pass engine
     - 6_eco and GDS (router stopped after two iterations)
     - -204.5 (extracted)
     - -16,449
     - -88.8
     - 8,308 (M6 8,131)
     - 5,697
     - 
     - 60,974 die
   * - F1
     - ``dir_slice``
     - 4_place, global route probe
     - not timed
     - 
     - 
     - 8,434 (M6 8,420)
     - not routed
     - 
     - 60,974 die
   * - F2
     - ``dir_slice``, engine table pins facing the banks
     - 4_place, global route probe
     - not timed
     - 
     - 
     - 2
     - not routed
     - 
     - 60,974 die
   * - F3
     - ``dir_slice``, engine stand-in of 110.0 x 79.9 um
     - 5_1_grt, no repair
     - -326.7 (-86.4 at the tree)
     - -11,450
     - -140.7
     - 0
     - not routed
     - 22,351 own at placement
     - 54,996 die
   * - N3
     - ``dir_engine``
     - 4_place at 56%, global route probe
     - +5.1
     - 0
     - not recorded
     - 8,040, then 147 after 30 rounds
     - not routed
     - 24,708
     - 3,430 at the floorplan
   * - N7
     - ``dir_engine``
     - 5_1_grt at 56% (stopped)
     - -2.0 at the tree
     - -2.7
     - +10.0
     - 0 at placement; no convergence after the tree
     - not routed
     - 28,519 placed, 1,353 hold buffers
     - 3,712 at the floorplan
   * - N8
     - ``dir_engine``
     - 5_1_grt at 56% (failed)
     - -0.1 at the tree
     - -0.1
     - +10.0
     - 544 after the tree
     - not routed
     - 30,006 placed, 1,331 hold buffers
     - 3,898 at the floorplan
   * - N9
     - ``dir_engine``
     - 5_1_grt at 56% (failed)
     - +0.2 at the tree
     - 0
     - +9.9
     - 573 at placement, 766 after the tree
     - not routed
     - 27,120 placed, 1,226 hold buffers
     - 3,667 at the floorplan
   * - N10
     - ``dir_engine``, table pins facing the banks
     - 5_1_grt at 56%, detailed route not finished
     - -324.3 (+0.5 at the tree)
     - -11,407
     - +0.9
     - 859 after the tree (on to detailed routing)
     - 80,040 at 90% of the first iteration
     - 1,153 + 366 hold buffers
     - 3,667 at the floorplan
   * - B4
     - ``dir_bank``, derived port budgets, 40 table entries
     - 6_eco and GDS
     - -64.4
     - -142.0
     - +6.6
     - not recorded
     - 0
     - 15,884 placed
     - 7,814 die
   * - N11
     - ``dir_engine``, entries owned by bank, 40 entries
     - 5_1_grt at 56%; detailed route stopped after three iterations
     - -204.4 (+0.6 at the tree)
     - -17,367
     - +9.7
     - 26, then 15 after repair
     - 58,071 after three iterations (stopped)
     - 29,564 placed, 1,550 + 232 hold buffers
     - 4,255 at the floorplan

   * - T3
     - ``dir_slice``, new clock tree, first-pass engine
     - 6_eco, sign-off slack and clocks; flat F4
     - -107.5
     - -5,561.8
     - -7.4 (FF)
     - not recorded
     - 32,560
     - 4,255 hold buffers at global route
     - 50,640 at global route
   * - N12
     - ``dir_engine``, registered line checks
     - 5_1_grt at 57.2%, stopped in repair
     - not recorded
     - not recorded
     - not recorded
     - 1,725 after the first pass (M4 1,148, M2 515)
     - not routed
     - 30,232 at synthesis
     - 8,791 die
   * - N13
     - ``dir_engine``, and read ports collecting each bank's entries first
     - 5_1_grt at 57.2%; detailed route still going after 18 iterations
     - +12.4 (+4.0 at the tree)
     - 0
     - +8.7
     - 0
     - 447 after 16 iterations, 1,950 after 18
     - 31,801 at synthesis, 1,620 + 135 hold buffers
     - 8,791 die
   * - B4r
     - ``dir_bank``, B4's layout judged with the 840 ps budgets
     - sign-off, SIGNOFF PASS
     - +3.0
     - 0
     - +6.6
     - not recorded
     - 0
     - 15,884 placed
     - 7,814 die
   * - B5
     - ``dir_bank``, rebuilt with the 840 ps budgets
     - 6_eco reroute still going
     - +19.6 at the route
     - 0
     - not read per corner
     - not recorded
     - 1 after the route and after the ECO's last iteration
     - not recorded
     - 7,814 die
   * - N13r
     - ``dir_engine``, N13's global route, router stopped after eight iterations
     - 6_final with markers
     - not read
     - not read
     - not read
     - 0
     - 1,443, most in one 25 um square in the middle
     - as N13
     - 8,791 die
   * - N14
     - ``dir_engine``, partial keep-out at the table's crossroads
     - sign-off on the route before any ECO, FAIL (slack, slew)
     - -80.6 (+16.3 at global route)
     - -5,376
     - +5.1
     - 0
     - 0 after 22 iterations; DRC and LVS pass
     - 1,657 + 136 hold buffers
     - 8,791 die
   * - B6
     - ``dir_bank``, keep-out beside the SRAM pin edges, two ECO rounds
     - sign-off, FAIL (lvs, slack)
     - -2.0
     - -2.0
     - +10.0
     - not recorded
     - 0
     - 4,151 + 645 + 252 + 38 hold buffers
     - 7,814 die
   * - B7
     - ``dir_bank``, B6 with the fill lifted over the keep-outs; three ECO rounds
     - sign-off, SIGNOFF PASS
     - +15.4
     - 0
     - +10.0
     - not recorded
     - 0; DRC and LVS pass
     - 4,151 at the tree + 338 + 73 hold buffers in the ECO
     - 7,814 die
   * - T4
     - ``dir_slice`` on the derived outline, stand-in engine view
     - detailed route stopped after 41 iterations
     - +10.1 at global route
     - 0
     - -6.2 at global route
     - 0
     - 45 to 112 from the ninth iteration on
     - not recorded
     - 54,996 die
   * - N14e
     - ``dir_engine``, N14's route, ECO by resizing alone (904 nets routed again)
     - stopped in the ECO's route after 3 h
     - +15.0 before the route
     - not read
     - not read
     - 0
     - one marker from the 37th iteration to the 51st
     - 43 hold buffers in the ECO
     - 8,791 die
   * - N14v
     - ``dir_engine``, N14's route, resizer's Vt swaps first (979 nets routed again)
     - stopped at the ECO's third iteration
     - not read
     - not read
     - not read
     - 0
     - 5,265 at the second iteration
     - as N14
     - 8,791 die
   * - N14s
     - ``dir_engine``, N14's route, Vt swaps by script before the incremental route, then resizing
     - sign-off on the ECO's first round, SIGNOFF OPEN (slack); the second round read -24.8
     - -13.7
     - -36.4
     - +5.1
     - 0
     - 0 after the first round's 13 iterations
     - none added in the ECO
     - 8,791 die
   * - T5
     - ``dir_slice`` on the derived outline around the routed partitions' views
     - detailed route stopped after 11 iterations
     - +6.8 at global route
     - 0
     - +1.5 at global route
     - 20
     - 48 after the tenth iteration, 32 of them M6 shorts of edge pins under the supply straps
     - not recorded
     - 54,996 die
   * - T6
     - ``dir_slice``, T5 with the edge pins clear of the M6 straps
     - 6_final (no ECO, not signed off)
     - -66.7 (+10.3 at global route)
     - -1,714
     - -6.6
     - 86
     - 0 after 28 iterations
     - not recorded
     - 54,996 die
   * - N14p
     - ``dir_engine``, N14s's database, second ECO round with path fixes and resizing (255 nets routed again)
     - 6_eco, not kept
     - -147.6 (-3.8 read on the old wires)
     - -4,926.6
     - +3.3
     - 0
     - 0
     - none added
     - 8,791 die
   * - N14t
     - ``dir_engine``, N14s's database, second ECO round by Vt swaps alone (0 nets routed again)
     - sign-off, SIGNOFF OPEN (slack)
     - -7.9
     - -18.3
     - +4.3
     - 0
     - 0; DRC and LVS pass
     - none added
     - 8,791 die
   * - N15
     - ``dir_engine`` rebuilt from the floorplan with synthesis's 3,550 buffers removed
     - sign-off, FAIL (grid, structure, equiv; slack passes)
     - +15.6 after the ECO's Vt swaps (-25.0 at the route, +17.9 at global route)
     - 0
     - +5.6
     - 0
     - 0 after 9 iterations
     - 2,378 buffers at placement, 1,504 hold buffers at the tree
     - 8,791 die
   * - N16
     - ``dir_engine``, N15 with synthesis's buffers at ports and tie cells kept
     - sign-off, SIGNOFF PASS
     - +17.5 (-36.8 at the route, +18.5 at global route)
     - 0
     - +6.6
     - 0 at 42.2% of M2 to M5
     - 0 after 9 iterations; DRC and LVS pass
     - 2,355 + 63 buffers at placement, 1,584 hold buffers at the tree; 31,557 cells in the floorplan check at placement
     - 8,791 die
   * - T6e
     - ``dir_slice``, T6's route, ECO whose SRAM-row leaf split took the partitions for SRAMs
     - stopped in the ECO's route
     - not read
     - not read
     - not read
     - not read
     - not read
     - 29 leaf buffers added
     - 54,996 die
   * - T6f
     - ``dir_slice``, T6's route, ECO that extracted parasitics again before routing
     - crashed in the router's first iteration
     - not read
     - not read
     - not read
     - not read
     - 1,384,610 at the first iteration
     - 95 + 202 hold buffers
     - 54,996 die
   * - T6g
     - ``dir_slice``, T6's route, ECO routing its 1,051 changed nets among the kept wires
     - stopped in the ECO's route
     - not read
     - not read
     - not read
     - not read
     - 2,216 from the tenth iteration to the thirtieth
     - 95 + 202 hold buffers
     - 54,996 die
   * - T6h
     - ``dir_slice``, T6's route, ECO routing every wire again, final partitions (B7, N16)
     - sign-off, FAIL (scan output nets named as their ports; engine constants unconstrained)
     - -18.9 (-67.6 before the ECO)
     - -126.1
     - -9.2 (FF)
     - not read
     - 1 router marker (M2 spacing to the engine's abstract); sign-off DRC and LVS pass
     - 95 + 202 hold buffers in the ECO
     - 54,996 die
   * - T6i
     - ``dir_slice``, T6h with a second ECO round: Vt swaps, scan output nets renamed, 77 hold buffers (165 nets routed again)
     - sign-off, FAIL on stale pending rows only; open: hold, clock and data slew, IR not measured
     - +9.3
     - 0
     - -1.2 (FF)
     - not read
     - 100 router markers in the channels; sign-off routing, DRC and LVS pass
     - 6 + 77 hold buffers in the round
     - 54,996 die
   * - T6j
     - ``dir_slice``, T6i with a third ECO round: a clock leaf copy, ``prx_rp_index[5]`` buffered, the nets of the cells around the 100 markers routed again (1,871 nets)
     - detailed route, stopped (1,087 markers from the 11th to the 14th iteration)
     - not read
     - not read
     - not read
     - not read
     - 1,087 router markers when stopped
     - 1 hold buffer in the round
     - 54,996 die
   * - T6k
     - ``dir_slice``, T6i with the third round's changes and every signal net routed again, the clock tree's wires kept
     - ECO, not signed off (14 scan enable pins at 321 to 331 ps of slew at FF)
     - +13.9
     - 0
     - +3.6 (FF)
     - not read
     - 0 router markers (21st iteration)
     - 1 hold buffer in the round
     - 54,996 die
   * - T6l
     - ``dir_slice``, T6i with the third round's changes and every net routed again
     - sign-off, PASS
     - +13.6
     - 0
     - +3.2 (FF)
     - not read
     - 1 router marker (M2 spacing to the engine's abstract); sign-off DRC (36 of 88 windows), routing and LVS pass
     - 1 hold buffer in the round; 31,894 placed
     - 54,996 die
   * - T6m
     - ``dir_slice``, T6l with a skew round: 8 early gated branches delayed, one late gate's driver copied beside it, 197 hold buffers, 355 nets routed again (taken out of the flow)
     - 6_eco (round 4), flat port clocks
     - not read
     - not read
     - +3.0 (repair)
     - not read
     - 0 router markers after 5 iterations
     - 250 cells changed
     - 54,996 die
   * - R1
     - ``dir_bank``, release 1.0: make signoff from a clean checkout (5ac9fb4)
     - sign-off, PASS
     - +7.5
     - 0
     - +9.9 (FF)
     - not read
     - 0
     - 15,864 placed; 22,829 with fill and taps
     - 7,814 die
   * - R1
     - ``dir_engine``, release 1.0
     - sign-off, PASS
     - +17.5
     - 0
     - +6.6 (FF)
     - not read
     - 0
     - 31,557 placed; 34,195 with fill and taps
     - 8,791 die
   * - R1
     - ``dir_slice``, release 1.0: ECO rounds 1 and 2 repaired, round 3 unchanged
     - sign-off, PASS; flat timing -3.2 / -2.9 (FF); port clocks 206 outside
     - +13.6
     - 0
     - +9.3 (FF)
     - not read
     - 0 router markers; DRC (115 of 575 windows) and LVS pass
     - 22,431 placed; 31,565 with fill and taps
     - 54,996 die
   * - T7
     - ``dir_slice`` from the tree stage on R1's placed top and partitions: pin buffers, gates at their registers, late gates fed from the port (taken out of the flow again)
     - sign-off, FAIL (IR 2.22%, 1 marker, 2 slew pins); flat timing -7.7 / -4.0 (SS); port clocks 4 outside
     - +1.5
     - 0
     - +7.3 (FF)
     - not read
     - 5 router markers
     - not counted
     - 54,996 die
   * - T8
     - ``dir_slice`` from its floorplan on R1's partitions with their views written at the clock pin's slew and early views; T7's tree stage with its faults fixed (taken out of the flow again)
     - sign-off FAIL on routing (1 M2 marker at the engine's edge; partial run); flat timing passes (+17.0 / +6.6 FF); port clocks 1 outside
     - +13.7
     - 0
     - +4.1 (FF)
     - 0
     - 215 router markers after ECO round 2 (sign-off's routing check: 1)
     - not counted
     - 54,996 die
   * - T9
     - ``dir_slice`` from its floorplan on R1's partitions with T8's views and flow, M2 and M3 keep-out strips along the partitions' edges, every ECO round routing every net again
     - sign-off FAIL on electrical (18 scan enable pins at up to 331.2 ps at FF, at most 320; partial run); routing passes
     - +23.5
     - 0
     - +5.9 (FF)
     - 0
     - 0 after detailed route and after each ECO round
     - not counted
     - 54,996 die
   * - T10
     - ``dir_slice``: T9's routed database through the ECO stage again, with slew repaired to its margin in every round and the skip test reading the router's markers
     - SIGNOFF PASS at every level (bank and engine as R1); flat timing passes (+11.6 / +4.1 FF); port clocks 1 outside (+52.2 ps)
     - +11.6
     - 0
     - +4.1 (FF)
     - 0
     - 0 (rounds 2 and 3 skipped: nothing to repair)
     - not counted
     - 54,996 die
   * - T11
     - ``dir_slice`` from the tree stage of the T10 build, partitions balanced against the mean of all the top's registers
     - SIGNOFF PASS at every level (bank and engine as R1); flat timing passes (+17.5 / +2.5 FF); port clocks 0 outside
     - +23.2
     - 0
     - +4.7 (FF)
     - 26 at the first global route (M4 17, M6 9)
     - 0 (rounds 2 and 3 skipped: nothing to repair)
     - not counted
     - 54,996 die
   * - N17
     - ``dir_engine`` with a fifth scan chain and the placement's repair held to BUFx5 and smaller (branch ``engine-five-chains``)
     - SIGNOFF PASS (with ``--record``); floorplan check passes (58.3%, chains of 1,008 and 1,009)
     - +12.1
     - 0
     - +7.2 (FF)
     - 0
     - 0
     - 31,549 placed
     - 8,791 die
   * - T12
     - ``dir_slice`` from synthesis with N17's views (branch ``engine-five-chains``)
     - global route, stopped: setup -68.0 at global route (tree -72.1); GRT-0013 in the first try
     - -68.0
     - -1,131
     - +4.4
     - 0
     - not routed
     - not counted
     - 54,996 die
   * - T12b
     - ``dir_slice`` as T12 from its floorplan, the partitions' arcs 1.6 times as long in the placement's setup repair (branch ``engine-five-chains``)
     - global route, stopped: setup -57.2 (tree -78.8)
     - -57.2
     - -579
     - -3.3
     - not read
     - not routed
     - not counted
     - 54,996 die
   * - T13
     - ``dir_slice`` from synthesis with N17's views, placed timing-driven against the clocks as the tree builds them (clock gates 100 ps ahead, partitions +-54 ps)
     - ECO round 1; sign-off fails port skew (``u_reset.core_rst_n`` 56.0 ps from the mean, at most 50) and levels (no run of the bank's own in that build folder)
     - +10.7
     - 0
     - +8.3 (FF)
     - 0
     - 0 (rounds 2 and 3 skipped: nothing to repair)
     - not counted
     - 54,996 die
   * - T13b
     - ``dir_slice``: T13's ECO stage again, late registers on port paths moved up the tree
     - SIGNOFF PASS at every level (bank R1, engine N17); every own check passes (flat +11.0 / +3.5 FF, port clocks 0 outside, engine floorplan 58.3% and five chains)
     - +11.0
     - 0
     - +8.1 (FF)
     - 0 (T13)
     - 0
     - not counted
     - 54,996 die
   * - L1
     - ``dir_bank`` from synthesis with the mends (commit 70a2268): four credits a bank for each egress port
     - ECO; sign-off (stopped) fails clock slew: 91.4 ps at TT on six pins of five clock leaves 30 to 33 um from their flops
     - +15.3 (ECO report)
     - 0
     - +6.9 (ECO report)
     - 0
     - 0 (7,668 to 0 in 7 iterations)
     - 16,035 placed
     - 7,814 die, 51.9% at the start
   * - L1
     - ``dir_engine`` from synthesis with the mends, die 105.9 x 79.92 um (56.0% at the start, 60.4% placed)
     - ECO, stopped: the incremental route left 100 markers for 20 iterations and 109 once their nets were routed again
     - -28.4 (route report)
     - -304
     - +5.8 (route report)
     - 0
     - 0 after detailed route (21,302 to 0 in 15 iterations)
     - 31,468 placed
     - 8,463 die
   * - L1b
     - ``dir_engine``: L1's ECO stage again, every wire routed again
     - SIGNOFF PASS (27 checks, ``--record``); power 13.4 mW
     - +15.0
     - 0
     - +5.8 (FF)
     - 0
     - 0 (the same sequence as the detailed route)
     - 31,468 placed
     - 8,463 die
   * - L1b
     - ``dir_bank``: L1's ECO stage again, far clock leaves moved to their flops
     - SIGNOFF PASS (28 checks, ``--record``); clock slew within 60 ps; power 37.6 mW
     - +19.8
     - 0
     - +9.3 (FF)
     - 0
     - 0 (second round: 26 to 0)
     - 16,035 placed
     - 7,814 die
   * - L1
     - ``dir_slice`` from synthesis at 14 threads with L1b's partition views
     - global route: setup -1.4 after its repair (-396.0 before; tree -1.5, placement +7.6), overflow 0; detailed route (taken up by a later session from its saved global route): -44.0, hold -10.1, 0 markers
     - -1.4
     - -1.4
     - +9.1
     - 0
     - 0 (ninth iteration)
     - 24,278 placed
     - 54,996 die
   * - L1
     - ``dir_slice``: ECO stage, three rounds (the third with nothing to repair), then sign-off with ``--record``
     - SIGNOFF PASS (29 checks); flat timing misses hold by 0.6 ps at fast (``reg_wdata[11]``), every other own check passes
     - +16.1
     - 0
     - +8.1 (FF)
     - not read
     - 0
     - 34,720 final
     - 54,996 die
   * - L2
     - ``dir_slice`` with the named reference registers, from synthesis at 14 threads with L1b's partition views (netlist, floorplan, placement and tree as L1's)
     - ECO, three rounds that did not converge: +15.1, -0.8 and +3.5 ps estimated, -40.4, -46.9 and -49.0 ps routed (changed nets timed with no wire)
     - -66.3 (route), -49.0 (ECO)
     - -662.7 (route)
     - -2.9 (route)
     - 16 (M4 12, M6 4; passed on to detailed routing)
     - 0
     - 24,278 placed
     - 54,996 die
   * - L2b
     - ``dir_slice``: L2's ECO stage again, repeaters on the failing paths' long wires, changed nets estimated from their placement
     - sign-off (stopped at 27 minutes): ``sdc`` fails at FF (``reg_clk``'s named register +7.5 ps from the mean, beyond the 5 ps widening); every finished check else passes; scan flush passes
     - +15.1 (ECO report)
     - 0
     - +8.5 (ECO report)
     - 16 (L2)
     - 0
     - 24,278 placed
     - 54,996 die
   * - L2c
     - ``dir_slice``: L2's ECO stage again, the named registers moved to the leaves nearest the mean, repeaters on paths under 40 ps
     - SIGNOFF PASS (29 checks, ``--record``); flat timing, scan flush, port clocks, IR over the levels, floorplan and reset checks pass
     - +19.8 (ECO report)
     - 0
     - +7.2 (ECO report)
     - 16 (L2)
     - 0
     - 24,278 placed
     - 54,996 die
   * - L3
     - ``dir_bank`` and ``dir_engine`` from an empty build folder, 7 threads each
     - SIGNOFF PASS at both (28 and 27 checks, ``--record``), L1b's figures
     - +19.8 and +15.0
     - 0
     - +9.3 and +5.8 (FF)
     - 0
     - 0
     - 16,035 and 31,468 placed
     - 7,814 and 8,463 die
   * - L3
     - ``dir_slice`` from synthesis, port budgets moved by the named registers' measured offsets, 14 threads
     - stopped in detailed routing: read before any parasitics, the constraints measured ``clk``'s register 22 to 33 ps off
     - -13.4 (global route)
     - -26.1
     - +2.3
     - not read
     - not routed
     - 24,278 placed
     - 54,996 die
   * - L3b
     - ``dir_slice``: L3 from global route on, the constraints read again on the routes' estimates
     - ECO closes in two rounds (third with nothing to repair); SIGNOFF PASS (29 checks, ``--record``, ``sdc`` 21 of 21); every own check passes once the hand-off's shift session reads the clock gates' Liberty mended as sign-off does (flat shift hold +5.8 ps at FF)
     - +14.9 (ECO report)
     - 0
     - +8.0 (ECO report)
     - 0
     - 0 (eighth iteration)
     - 24,278 placed
     - 54,996 die

Records
-------

.. toctree::

   2026-12-23_first_placement
   2026-12-23_engine_timing
   2026-12-23_bank_clock_tree
   2026-12-23_cell_counts
   2026-12-23_placed_timing
   2026-12-23_mutants
   2026-12-24_engine_congestion
   2026-12-24_bank_first_route
   2026-12-24_flat_timing_scripts
   2026-12-24_scan_flush
   2026-12-24_first_full_pass
   2026-12-24_netlist_bench
   2026-12-24_top_gds_merge
   2026-12-24_top_power_grid
   2026-12-24_top_floorplan
   2026-12-24_engine_rework
   2026-12-24_bank_register_comparison
   2026-12-24_bank_eco
   2026-12-24_engine_ownership
   2026-12-24_bank_budgets
   2026-12-24_top_clock_tree
   2026-12-24_engine_check_stage
   2026-12-24_bank_port_registers
   2026-12-25_route_closure
   2026-12-25_partition_signoff
   2026-12-25_engine_second_round_and_top_eco
   2026-12-25_top_third_eco_round
   2026-12-26_port_clocks
   2026-12-26_release_1_0
   2026-12-26_top_tree_t7
   2026-12-26_top_views_t8
   2026-12-26_top_keepout_t9_t10
   2026-12-27_port_clock_balance_t11
   2026-12-27_placement_clocks_t13
   2026-12-27_mends_l1
   2026-12-28_port_references_l2
   2026-12-29_measured_references_l3
