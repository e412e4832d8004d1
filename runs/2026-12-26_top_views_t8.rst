The partitions' timing views at the clock pin's slew, early views, and the top rebuilt around them (T8)
=======================================================================================================

Why
---

Run T7 traced the flat-timing miss of the release build R1 to the partitions' timing views (runs, *The top's clock
tree around the partitions' pins and the merge buffers' gates (T7)*): every clock-to-output arc of a view was taken at
an ideal clock edge, which made the banks' launch arcs about 12 ps shorter than their netlists with 45 ps of slew at
the pin, and from the latest path to the pin, which served the early path too (17 ps later than the earliest on bank
2's ``rsp_msg[73]``). The top's own run, timed with these views, saw the paths out of the partitions earlier on setup
and later on hold than a flat netlist does. T7 also brought the port-clock misses from 206 to 4 with a new tree stage
at the top, but failed sign-off on the drop beside the clock port, one router marker and two slew pins.

What changed
------------

Views (``flow/scripts/views.tcl``, ``flow/scripts/load.tcl``, ``flow/flow.mk``, ``flow/handoff.mk``):

- Each view is written with the slew of the top's pin buffer as the clock's input transition: 20 ps at SS, 16 ps at
  TT, 12 ps at FF (bank 0's pin on T7, the one pin that T7 drove from its pin buffer, read 19.6 and 12.1 ps).
- Each view gets an early twin (``LEVEL_CORNER_early.lib``), written in the same session: every clock-to-output table
  moved back by its pin's spread between its latest and earliest arrival, read without derates and port delays as
  ``write_timing_model`` reads them. Widest spreads: bank 32.1 ps at SS, 24.0 at TT, 19.1 at FF
  (``tbl_alloc1_valid``); engine 19.4 ps at TT (``tbl_grant_index[18]``), 13.8 at SS, 10.7 at FF. On the bank,
  ``rsp_msg[73]``'s rising arc at 1.44 fF reads 349.3 ps late (343.5 ps at an ideal edge) and 327.7 ps early.
- Every stage that loads the partitions reads the early view with ``read_liberty -min`` after the view itself. Read
  so on R1's top at SS, the hold path through ``u_bank2/rsp_msg[73]`` took 318.5 ps from the bank's pin (early view,
  early derate) and the setup path 375.0 ps (the view, late derate).
- The hand-off folder carries the early views beside the others.

The top's tree stage (``flow/scripts/cts_top.tcl``, ``flow/scripts/global_route_top.tcl``): T7's stage (commit
dd8aeb2) with these changes:

- The delay buffers of a partition's feed go in front of its pin buffer. On T7 they went between the pin buffer and
  the pin, because the name match lacked the number that ``insert_buffer`` appends, and drove the pins of banks 1 to 3
  and the engine with 44 to 60 ps of slew at SS.
- A clock gate whose pins spread wider than a square of 60 um is copied before the tree: its pins are split in halves
  across their longer side until each group fits, the gate keeps the largest group and each other group gets a copy
  on the same clock, enable and test inputs (33 copies of 14 gates on this run).
- A gate still late after its moves is fed through a root 12 um into the core from the clock port and a BUFx12f of its
  own 30 um (or half the way) towards the gate, in place of BUFx24s stacked at the port (one gate on this run).
- After global routing the gated branches' delays are counted first and the partitions against the registers as they
  will be; a late partition gives back delay buffers in front of its pin buffer; hold is counted only after the
  clock's delays are in and routed again (counted together on a first pass of this run, 47 gate delays moved the
  registers behind them and hold read -42.7 ps after the repair; counted after, -18.9 ps).
- The partitions' pins' slew is reported beside the views' figure.

The top's tree procedures became an input of the top's tree stage alone (as in dd8aeb2); the partitions' tree stages
never read them.

Run
---

The partitions are R1's (bank B7's flow, engine N16's, built at 4 threads), with their views written again. The top
ran from its floorplan at 10 threads in a build folder copied from R1's (``make flow-gds-dir_slice FLOW_THREADS=10``).
The views' change reruns the partitions' floorplan stage (``load.tcl`` is one of its inputs), which gave R1's
databases again for both; the bank's tree stage, run again since its key lists the tree procedures no more, gave a
database that differs from R1's in its bytes with an identical log, so R1's was kept (the stage's input hash is the
same; a clean ``make signoff`` builds every stage afresh).

Tree stage: 78 gates resized, 33 copies; the gated branches after trimming within +35.2 ps of the free registers'
mean at SS on placement estimates (one late branch left, out of moves once a gate had been fed); the top's tree
delayed three times at its root (partitions 83.2 ps behind the top registers they talk to before, 0.0 after).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ps)
     - Notes
   * - place (``place_slack.txt``)
     - +5.0 / -41.7
     - ideal clocks
   * - tree (``cts_slack.txt``)
     - -2.5 / +9.4
     - T7: -2.2 / +9.7
   * - global route, after the top's repair (``grt_slack.txt``)
     - +8.5 / -18.9
     - 0 overflow; 47 delay buffers at gates, 5 at partition pins, 1,039 hold buffers; partitions +1.4 to +15.2 ps
       from the top registers they talk to, pins at 20.1 to 25.6 ps of slew
   * - detailed route (``route_slack.txt``)
     - -32.6 / -3.0
     - 2 markers (M2 spacing to the engine's abstract at its west edge, x = 55.715 um); T7: -60.7 / -21.7
   * - ECO round 1 (every wire routed again)
     - +10.8 / +5.8
     - 16 slew and capacitance violations, 4 markers at the engine's west edge
   * - ECO round 2 (changed nets routed among the kept wires)
     - +13.7 / +10.0
     - 0 slew and capacitance violations; 215 markers (see below)
   * - ECO round 3
     - +13.7 / +10.0
     - skipped: its test passes a database with no setup, hold or slew fault to the hand-off files unchanged, and
       does not look at the router's markers

Round 2 split five long nets behind buffers beside their drivers for slew (``r2_slew_split_*``) and routed their 46
nets among the kept wires: 419 markers after the first iteration, 213 after the fifth and no fewer through 30
iterations and both marker rounds (214). 163 of the 215 markers name a split net; 94 lie north of the engine, 84 in
the southern channels, 32 west of it (85 shorts, 66 end-of-line keep-outs; M2 91, M4 50). This is the stall of incremental routing
among kept wires seen on T6g; rounds 1 and 3 route every wire again for that reason, but round 3 was skipped. The ECO
stage's skip test (``eco.tcl``) is a fault: it has to see the source's markers too. It is shared with the partitions'
ECO stages, so its fix rebuilds them, which this session could not run.

Sign-off of T8's top
--------------------

Two runs, each with its own ``--out``, with R1's partitions' runs beside them:

- ``signoff run signoff/dir_slice.toml --only routing,power,ir,slack,clocks,electrical,parasitics,equiv -j 8``:
  **SIGNOFF FAIL** on ``routing`` alone, ``rules/Metal_Spacing/M2: 1 ... inst:u_engine and net6994 at 55.722
  148.311 um``. Sign-off's own routing check finds one violation where the router reported 215: the M2 spacing
  between the engine's abstract and a scan net (``net6994``, from the repeater ``wire7001`` at (96.0, 166.5) um to
  ``u_prx_merge.merge_msg[42]``'s scan input at (52.7, 147.3) um) on the first track outside the engine's west edge
  (x = 55.728 um), the kind of marker that the detailed route and round 1 left too (T6l had one such). Passed:
  ``equiv`` (the 33 gate copies among them), ``slack`` (setup +13.7 ps at SS, hold +4.1 ps at FF), ``ir`` (VDD 1.35%,
  VSS 1.33%; T7 2.22%, R1 1.54%), ``clocks`` (port skew 20.0 ps at SS, clock slew 42.8 ps at TT), ``electrical``,
  ``parasitics``, ``power`` (172.8 mW).
- ``signoff run signoff/dir_slice.toml -j 9`` (every check): **SIGNOFF FAIL**, 27 checks passed, two failed:
  ``routing`` (the same marker) and ``record`` (``wire_length_um: 3.5724e+05, recorded as 3.6495e+05``, 2.1% from
  R1's figure in ``runs/signoff.csv``, which T8 is not). LVS, DRC (on 115 of the die's 575 windows), equivalence and
  the RTL comparison, gate-level simulation, bench, coverage, mutants, crossings, constraints, levels and goals pass.

.. image:: img/dir_slice_t8.png
   :alt: T8's final top: the four banks in the corners, the engine in the middle, the top's cells in the channels

T8's final top database (``6_eco.odb``), drawn by ``flow/scripts/layout_image.tcl`` and ``layout_image.py`` as the
release picture is (SLVT red, RVT blue, LVT yellow, registers green, partitions grey).

Own checks on T8
----------------

Run on T8's final database while its sign-off ran: the top's netlist and parasitics from the first sign-off run above
(``layout/final.v``; its ``FF.spef`` for both corners, since the kit's one set of extraction rules gives the same
values at both and that run left no ``SS.spef``), R1's partitions from their sign-off runs, and the constraints that
the top's own run writes (``make handoff-dir_slice``). The same two checks on the flow's netlist (fill and decap
instances left out) with the hand-off parasitics gave the same figures. The reader leaves 2,041 drivers without
parasitics at each corner, of the kinds listed in runs, *The top's third ECO round (T6j, T6k, T6l)* (2,030 there: the trees' dummy loads,
unread register-port inputs, unused outputs).

- Flat timing (``scripts/flat_timing.tcl``): **func passes**: setup +17.0 ps at SS (bank 1's ``rsp_sink[0]`` to
  ``u_prx_merge.merge_msg[27]``), hold +18.9 ps at SS and +6.6 ps at FF (inside the engine, as in its own run); the
  worst paths across a partition boundary: setup +17.0 ps, hold at FF from +9.4 ps (bank 2's ``rsp_msg[70]`` into
  ``u_prx_merge.g_bank[2]``). **shift passes** (setup +304.5 ps, hold +6.6 ps). R1: -3.2 / -2.9 ps; T7: -7.7 / -4.0 ps.
- Port clocks (``scripts/port_clocks.tcl``): **1 of 6,231 outside +-50 ps at SS** (``u_bank1/u_correct.correct_set[0]``,
  +51.0 ps, whose only port path is the bank's scan output), 0 at FF; the slice's mean 500.1 ps at SS, the levels'
  means 484.1 (bank 0) to 514.7 ps (bank 1); the top's port registers -44.2 to +26.4 ps from the mean. R1: 206 and 60;
  T7: 4 and 2.

Outcome
-------

The views' two corrections close flat timing: with the top built against them, every path across a partition's pins
passes flat at both corners, with 17 ps of setup and 9 ps of hold to spare, where R1 and T7 missed by 3 to 8 ps. The
tree stage's fixes (delays in front of the pin buffers, gate copies, feeds spread) bring the port-clock check to one
register 1.0 ps outside the window, and sign-off's drop check passes where T7's failed. T8's top is not signed off:
sign-off's routing check fails on one M2 spacing marker at the engine's west edge; every other check of the full
run passes but the record of R1's figures, which T8 is not. T8 also leaves the ECO stage's skip test as a fault (215 router markers
passed on), and the engine's floorplan targets as they were.

Weaknesses of T8's tree stage, read from its logs and a probe of its databases (an odb and timer script by hand,
not committed): the gated branches' trimming ends with one branch +35.2 ps late on placement estimates, since only
one batch of late gates is fed from the port; and branches that took delay buffers at the tree stage read up to
+41.8 ps late against the free registers on global-route parasitics, since the stage after global routing only adds
delays. Neither took a register outside the port-clock window on T8.

A probe of the keep-out on T8's final database (an OpenROAD script by hand, not committed): M2 and M3 obstructions
0.1 um wide along the outside of each partition's outline, ``net6994``'s wires destroyed and the router run for at
most 10 iterations at 4 threads. The strips lay over wires already routed there, so the router started from 506
markers, reached 473 after its first iteration and stopped in its second with DRT-1231 (a pin without access point).
It settled nothing; the keep-out belongs in the top's floorplan, before anything is routed.

Main's flow stays the release's: the procedures are commit adf383a, taken back by the commit after it, so that
``make signoff`` on main still rebuilds release 1.0's design until a clean run of the new flow signs off. Next: the
ECO stage's skip test made to see the markers, a keep-out of M2 wires along the partitions' edges at the top (the
track next to the engine's abstract), then one clean ``make signoff`` at one pinned thread count with this flow.
