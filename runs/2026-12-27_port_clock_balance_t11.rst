The top's tree balanced against the mean of all its registers (T11), and the five-chain engine (N17, T12)
==========================================================================================================

Why
---

On the T10 build one register of 6,231 on partition port paths lay outside +-50 ps of the slice's mean clock arrival
at SS: ``u_bank2/u_correct.correct_set[0]`` at +52.2 ps (runs, *The top with routing keep-outs along the partitions'
edges and the ECO stage's marker test (T9, T10)*). Bank 2's registers sat 15.8 ps after the slice's mean. The top's
tree stage (``flow/scripts/cts_top.tcl``) brought each partition's registers, its pin arrival plus the insertion
delay of its slow view, to the mean of the top registers that talk to its pins. On T10's global-route parasitics
those of bank 2 lay about 10 ps after the mean of all the top's registers, and the stage, counting from them, gave
bank 2's pin one delay buffer (23 ps at SS) that the mean of all would not have asked for: after it the bank read
+9.0 ps from its talking registers and +19.1 ps from all of them (T10's ``5_1_grt_top.log``).

The engine's floorplan targets were missed since the first full pass: 60.1% placed against the starting 56% +-3, and
four scan chains of 1,260 and 1,261 flops against the flow's cap of 1,250.

What changed
------------

- T11: the top's tree stage (``delay_partition_feeds``, at the tree stage) and the partition balance after global
  routing (``partition_delays_needed``) take the mean of all the top's registers on ``clk`` as their target, which is
  the slice's mean once every partition stands at it (commit 48d5658). The report line still gives both figures.
- N17 and T12, on the branch ``engine-five-chains`` (commits 90f5d67 and 3f7dbaf), not on main (see the outcome):

  - the engine has a fifth scan chain: ``SCAN_CHAINS`` 5 in ``dir_engine``, 28 at the top (bits 20 to 16 for the
    engine, the top's own chains 21 to 26 on ``clk`` and 27 on ``reg_clk``), with the constraints, the flow's chain
    lists, the benches and the specification's and integration notes' chain counts;
  - the placement stage's electrical repair (``flow/scripts/place.tcl``) can bar buffers for itself alone
    (``REPAIR_DONT_USE``), and the engine bars BUFx6f and every stronger buffer there;
  - the top's second setup repair after global routing removes no buffer (``-skip_buffer_removal``).

Run T11
-------

The T10 build (R1's partitions, the top's database from its placement on) taken from its tree stage by
``make flow-gds-dir_slice`` at 10 threads with commit 48d5658's flow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold at SS (ps)
     - notes
   * - tree (``cts_slack.txt``)
     - -2.5 / +9.4
     - partitions -11.8 to +1.0 ps from all the top's registers (T10: -11.8 to +17.4 ps, bank 0 with one delay buffer
       more)
   * - global route, after the top's repair (``grt_slack.txt``)
     - -2.8 / -5.4
     - the stage's first global route ended with **26 overflow** (M4 17, M6 9; T10: 0), which the flow allows at
       the top (``GRT_ALLOW_CONGESTION``); the repair session's incremental routes write no report, so the overflow
       at the stage's end was not read, and detailed routing started without that check; before the balance banks 0 to 3 read -37.0, -9.8, -5.5 and -8.7 ps from the top's registers and
       the engine -27.5 ps: bank 0 took two delay buffers, the engine one; after it the partitions read -10.5 (bank 1)
       to +16.9 ps (bank 0) from all the top's registers (T10: +2.5 to +19.1 ps, bank 2 the latest); 48 delay buffers
       at gates, 902 hold buffers
   * - detailed route (``route_slack.txt``)
     - -41.9 / -7.7
     - **0 markers** (44 minutes)
   * - ECO round 1 (every wire routed again)
     - +23.2 / +4.2
     - 65 slew and capacitance violations repaired, 0 markers; rounds 2 and 3 skipped by the stage's test

Sign-off of T11's top (``signoff run signoff/dir_slice.toml -j 6 --record``, own ``--out``): **SIGNOFF PASS**
(29 passed): setup +23.2 ps at SS, hold +4.7 ps at FF, port skew 18.9 ps at SS (308 port registers, 0 over), clock
slew 44.3 ps at TT, IR 1.35% (VDD) and 1.33% (VSS), power 172.8 mW, 0 router markers, DRC and LVS passing. Its
figures replaced T10's in ``runs/signoff.csv``. The partitions are R1's, whose sign-off runs on this build passed
with T10 (T10 record) and were not run again.

Own checks on the T11 build (``make own-checks``):

- Port clocks (``scripts/port_clocks.tcl``): **PASS, 0 of 6,231 outside +-50 ps** at SS and at FF. The slice's
  mean 487.8 ps at SS; the levels' means 472.7 (bank 3) to 511.4 ps (engine). Port registers span 73.1 ps at SS, the
  worst -37.3 ps (``u_lf_crossbar.bank_valid[3]``); by level: bank 0 -12.4 to +34.4, bank 1 -20.3 to +26.5, bank 2
  -11.0 to +35.8, bank 3 -25.5 to +21.3, engine +18.1 to +34.7, top -37.3 to +34.6 ps. At FF the worst is +33.9 ps
  (``u_bank2/u_correct.correct_set[0]``, T10's outlier). T10: 1 outside (+52.2 ps); R1: 206.
- Flat timing (``scripts/flat_timing.tcl``): **func passes**, setup +17.5 ps at SS (inside the engine, its own run's
  figure), hold +10.4 ps at SS and +2.5 ps at FF (bank 0's ``rsp_msg[39]`` into ``u_prx_merge``'s entry buffer);
  **shift passes** (setup +302.8 ps, hold +6.6 ps). T10: +11.6 / +4.1 ps.
- Scan flush (``scripts/scan_flush.sh``): passes on every level, 27 chains and 26,696 flops at the top.
- IR over the levels (``scripts/ir_levels.py``): passes, 1.68% (top and bank) and 1.56% (top and engine) per rail.
- Floorplan checks: bank and top pass; the engine fails as on R1 (60.1%, chains of 1,260 and 1,261).
- Four-state reset check on the RTL and with each level's final netlists: passes.
- Bench figures (``make bench-figures``): latency 9 cycles, spread 0, 200 lookups per 100 cycles on the RTL and with
  each level's final netlists.

``make own-checks`` ended with status 1, from the engine's floorplan check alone.

.. image:: img/dir_slice_t11.png
   :alt: T11's final top: the four banks in the corners, the engine in the middle, the top's cells in the channels

T11's final top database (``6_eco.odb``), drawn by ``flow/scripts/layout_image.tcl`` and ``layout_image.py`` as the
release picture is (SLVT red, RVT blue, LVT yellow, registers green, partitions grey).

Run N17: the engine with five chains
------------------------------------

The engine from synthesis at 4 threads in a build folder of its own (branch ``engine-five-chains``, commit 90f5d67).

- Three probes of the placement stage on R1's global placement of the engine first (same script, the repair's
  buffers barred or not): as in the flow 60.1%; BUFx12f and BUFx16f barred, 60.4% (the repair took BUFx24 instead);
  BUFx6f and stronger barred, 58.3% with setup +6.2 ps after the stage. In R1's placed engine the repair's buffers
  were 483 um2 of 4,800, 385 of them BUFx16f (123 um2) and 45 BUFx24 on nets of 9 to 24 loads.
- N17: floorplan 54.1% (as R1), placement 58.3% (2,360 repair buffers in 557 nets), setup +5.6 ps after placement;
  global route 0 overflow, +18.6 / +10.0 ps; detailed route 0 markers (50 minutes), -45.6 / +7.2 ps (R1: -36.8 /
  +6.5 ps); ECO round 1 +12.1 / +7.2 ps (318 cells changed, most of them to SLVT in eight Vt passes), round 2 skipped.
- Floorplan check: **passes** (58.3%; five chains of 1,008, 1,008, 1,008, 1,009 and 1,009 flops; SLVT 9.9%).
- Sign-off (``signoff run signoff/dir_engine.toml -j 3``): 27 checks pass (setup +12.1 ps, hold +7.2 ps, DRC, LVS,
  IR, clocks), and ``record`` fails: the cell area is 4,957.9 um2 against R1's recorded 5,104.3 (within 102), the
  change this run was made for. Run again with ``--record`` (``-j 6``), it gave **SIGNOFF PASS** (27 checks) and
  wrote N17's figures into the branch's ``runs/signoff.csv``.
- The benches, mutants and coverage (``make ci-bench``) pass at every level with the 28-chain RTL.

Run T12: the top with the five-chain engine (stopped at global route)
---------------------------------------------------------------------

The top from synthesis with N17's views, at 10 threads, T11's tree stage.

- Placement: setup +5.3 ps (ideal clocks). Tree: setup **-72.1 ps** (T11: -2.5 ps), TNS -1,245.7 ps.
- The global-route stage stopped in its second setup repair with ``[ERROR GRT-0013] Net net8185 is not present in
  FastRouteCore structures when trying to merge with net net2228``: a buffer removal merged a net that the
  incremental route did not hold. With buffer removal off in that repair (commit 3f7dbaf) the stage ran through:
  setup **-68.0 ps**, TNS -1,131.4 ps, hold +4.4 ps. T9 went from +9.5 ps at global route to +23.5 ps after its
  ECO, so T12 was stopped before detailed routing.
- The worst paths run from the banks' outputs into ``u_lf_merge``'s merge register and entry gates. Read in an
  OpenROAD session on both global-routed databases, the path from bank 0's ``rsp_valid`` to
  ``u_lf_merge.merge_msg[9]`` has 777 ps of data delay on T12 against 623 ps on T11, with the bank's pin at 293 and
  289 ps and the capture clock at 464 and 485 ps: the new synthesis of the top (the RTL changed in its scan ports
  only) placed that logic 154 ps longer. At placement, with ideal clocks, the same path read +16.9 ps, because the
  bank's timing view gives ``rsp_valid`` 73 ps after an ideal clock edge against 377 ps after the bank's pin once the
  tree is built; the placement's repair, whose margin is 5 ps, had no reason to shorten it. A clock latency on the
  partitions' pins at placement shifts a partition's inputs as well as its outputs (probed on T12's placement: 130 ps
  on bank 0's pin moved the path to -113.1 ps and bank 0's input ``req_lf_valid`` to +845.1 ps), so it is no fix by
  itself.

Run T12b: the partitions' arcs stretched at placement
----------------------------------------------------

T12 from its floorplan again (commit 987f4f2 on the branch) with the placement's setup repair reading the partitions'
timing arcs 1.6 times as long (``set_timing_derate -late -cell_delay`` on the partition instances, the placement
stage only), so that bank 0's ``rsp_valid`` reads about 117 ps after an ideal edge instead of 73.

- Placement: setup -158.8 ps, TNS -5,005.8 ps, the worst at the top's ``scan_out[0]``, which the stretched arc
  feeds straight through to a port; the repair resized 949 cells and added 54 buffers.
- Tree: setup **-78.8 ps** (T12: -72.1 ps) on the same path, bank 0's ``rsp_sink[0]`` to
  ``u_lf_merge.merge_msg[9]``: the bank's pin at 258.4 ps, the merge register's clock at 433.2 ps (behind
  ``u_lf_merge``'s merge gate, about 65 ps before the top's mean), 806 ps of data delay.
- Global route: setup **-57.2 ps**, TNS -578.6 ps, hold -3.3 ps (T12: -68.0 / -1,131.4 / +4.4 ps), on
  ``u_lf_merge``'s bank 0 entry gates and merge register; banks 0 to 3 and the engine at +0.8, -7.7, -29.6, +2.1 and
  -26.7 ps from the top's registers before the balance (bank 2 and the engine took one delay buffer each), 46 delay
  buffers at gates. Not routed.

Read in an OpenROAD session on both tree-stage databases (late arrivals at SS, placement parasitics), the 58
``u_lf_merge.merge_msg`` registers sit at 526.5 to 531.7 ps on T12b against the top's mean of 539.9 ps, and at 551.0
to 557.2 ps against 540.7 ps on T11: T11's tree clocked them 13 ps after the mean, T12b's 12 ps before it. The
capture side of these paths takes the early arrival, and the banks are fed apart from the top's tree, so the 5% OCV
derates act on the whole of both clock paths (the reports show no reconvergence credit on them).

The stretched arcs took 11 ps off the worst path and half the negative slack at global route, not enough. The merge
gate's early branch and the longer data path together cost more than the tree stage and the repairs after it give
back.

Outcome
-------

T11 closes the port-clock check (0 of 6,231 outside at SS and FF) with ``SIGNOFF PASS`` at every level and flat
timing passing; its flow is main's (commit 48d5658). The engine with five chains and the narrower repair buffers meets
its floorplan targets (N17), but the top built around it (T12) misses setup by 68 ps at global route on a new
synthesis of the top, so main keeps the four-chain engine and the engine's floorplan stays in ``signoff/pending``.
Stretching the partitions' arcs at placement (T12b) gained 11 ps. Next: bring ``u_lf_merge``'s early gated branches
to the top's mean at the tree stage itself rather than after global routing, shorten the banks' response paths into
``u_lf_merge`` at placement, and rebuild the top from synthesis with N17.
