The top's third ECO round (T6j, T6k, T6l)
==========================================

What T6i left
-------------

Run T6i (the top's second ECO round) passed every sign-off check but three: hold -1.16 ps at FF on one endpoint
(``u_lf_merge.g_bank[0].u_buffer.read_pointer`` to a ``u_prx_merge`` scan input), clock slew 61.8 ps at one register
clock pin at TT (at most 60), and 4 data pins over the 320 ps slew limit at SS. Its router also kept 100 markers in
about ten spots of the channels. Each was read on T6i's database with its extracted parasitics, one corner a session
(OpenROAD by hand; the scripts are not committed):

- The clock pin. ``u_lf_merge.g_bank[0].u_buffer.g_entry[1].data[18]``'s clock net ``net1871`` is driven by
  ``wire1878`` (BUFx10, SLVT) at (52.3, 144.2) um, a buffer that the tree's repair put on a gated leaf, and runs to two
  registers at (50.2, 117.5) and (49.4, 125.3) and on to another buffer, ``wire1877``, at (98.3, 77.2), 113 um away.
  The driver's own slew is 14 ps; the registers read 61.8 and 55.3 ps at TT and 68.2 and 61.9 ps at SS, so the wire
  to the far buffer makes the slew, and a larger driver would not remove it.
- The data pins. All four are bit 5 of ``prx_rp_index``, the engine's output that four registers in the four corners
  of the spine read: one unbuffered net from the engine's pin, 261 ps at the pin and 407 to 526 ps at the registers
  at SS. Bits 0 to 4 each have a tree of two or three buffers from the flow's repair. Bit 5 had none because the
  top's case analysis held it at 0 when the tree and the placement were repaired (the stale bit that the constraints
  lost before T6i). The ECO's own repair found the violations and, with no estimate for the wires of the nets that it
  makes (``EST-0027``), put three buffers beside the driver and left 396 ps; with the global route's estimate instead
  it stopped on ``RSZ-0074`` (the global routes no longer match the nets' pins after two rounds).
- The hold endpoint is a scan path inside the top; the stage's own hold repair serves.
- The markers. Most are shorts and end-of-line spacings on M2 and M3 between a net of the round's 77 hold buffers or
  a new repair buffer and a neighbour's kept wire, in the crowded spots where those buffers went (for instance
  ``hold9885``'s net ``net9878`` at (33.7, 115.7) um among ``u_lf_out``'s queue registers); three are M6 shorts at
  y = 75.2 um.

Changes
-------

The top now has its own repair in ``flow/dir_slice/eco_repair.tcl``, which runs the stage's repair with two steps
ahead of it, and the flow runs a third ECO round at the top (``ECO_ROUND=3``):

- A register clock pin over 55 ps at SS (clock gates aside) moves, with the other such registers of its net, to a
  copy of the net's driving buffer that hangs on the driver's own input net, so at the same level of the tree, at
  their centre.
- A data net with slew violations gets a buffer beside its driver, which drives one buffer at the centre of the loads
  on each side of the die's vertical centre line (BUFx12f, LVT).
- The third round adds hold buffers where hold is under 3 ps (10 ps in the first two rounds).
- The third round routes every net again from its global route (the route of the first round's kind, which on T6h
  had converged to one marker), after three attempts to keep wires, below.

Run T6j: neighbours of the markers routed again (stopped)
--------------------------------------------------------

The first third round took off their wires, besides the changed nets, from the nets of the markers and of every cell
within 1 um of one (a trial procedure, not committed): ``eco: 100 router markers of the source, 1864 nets near them to
route again``, 1,871 nets in all. The router stopped once on ``[ERROR DRT-1231] Pin u_csr.rl_misrouted_q$_SDFF_PN0_/SI
does not have access point`` and started again with that net's wires off, as the stage does, and then went from 9,154
violations to 1,087 at its eleventh iteration and stayed there (1,087 at the twelfth, thirteenth and fourteenth). It
was stopped then, since a route among kept wires had stalled twice now.

Runs T6k and T6l: every signal net, or every net, routed again
--------------------------------------------------------------

Both rounds started from T6i with the same changes (7 threads each, side by side, 94 minutes). Their own lines:

.. code-block:: text

   eco: Vt pass 1, 11 paths under 15.0 ps, 63 cells to SLVT, setup now 9.3 ps
   eco: 1 path-end registers to SLVT, setup now 9.3 ps
   eco: clock net net1871: 2 registers over 55.0 ps moved to a copy of wire1878
   eco: net prx_rp_index\[5\] split into 2 branches behind a buffer beside its driver
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.

T6k took the wires off every signal net (31,761) and kept the clock tree's 1,116 nets: 19,741 violations at the
first iteration, 0 at the twenty-first. T6l took them off every net (32,877): 19,371, then 1 from the 27th iteration
on, and two reroutes of that marker's net kept it. After extraction:

.. code-block:: text

   T6k  after   setup 13.9 ps  hold 3.6 ps  slew and capacitance violations 14  router markers 0
   T6l  after   setup 13.1 ps  hold 3.2 ps  slew and capacitance violations 0  router markers 1

T6k's 14 violations are scan enable pins of ``u_lf_merge.g_bank[0]`` and ``u_prx_merge.g_bank[1]`` at 321 to 331 ps
at the fast corner (none at the slow one): the kept clock wires left those nets other tracks. T6l's one marker is a
metal spacing on M2 between net ``_10457_`` and the engine's abstract at (55.715, 153.621) um, like T6h's one marker
after its full route. T6l went on to sign-off, since a slew violation fails sign-off's electrical check and the
marker lies against the engine's abstract, not against a drawn shape of the top. Its committed form takes every net
off the stage's list of kept wires at once; T6l's trial form took them off by signal type, all types named, which is
the same set of nets.

Sign-off on T6l
---------------

``signoff run signoff/dir_slice.toml -j 6 --record`` on T6l's layout (merged with B7's and N16's), with the
partitions' runs B7 and N16 beside it for the level check: ``SIGNOFF PASS dir_slice: 28 passed; not applicable: lock,
frozen, antenna, rebuilt, faults, record`` (``lock`` is not applicable only because the run's checkout had no
specification folder beside it; CI compares the lock). Its figures, in ``runs/signoff.csv``:

.. code-block:: text

   setup_slack_func_SS_ns 0.013564     hold_slack_func_FF_ns 0.003248
   setup_slack_shift_SS_ns 0.292289    hold_slack_shift_FF_ns 0.003248
   clock_slew_ps 43.81   clock_skew_ns 0.1134   port_skew_ns 0.0495
   ir_drop_pct 1.528 (at most 2)   power_mw 172.45 (SRAMs 164.56)
   drc_violations 0 (the deck on 36 of 88 windows)   router_violations 0
   wire_length_um 359972   placed_cells 31894   die_area_um2 54995.76

So every level now has ``SIGNOFF PASS`` on a layout of the flow: the bank on B7, the engine on N16 and the top on
T6l. The one router marker of T6l's own report (M2 spacing against the engine's abstract) was not among sign-off's DRC
windows, and sign-off's routing check passed; it stays listed as a weakness.

The project's own checks on T6l
-------------------------------

- IR summed over the levels (``scripts/ir_levels.py`` on the three sign-off runs): top and bank 1.859%, top and
  engine 1.734% (at most 3% per rail), PASS.
- Scan flush of the whole slice (``scripts/scan_flush.sh dir_slice`` with T6l's, B7's and N16's databases): all 27
  chains, 26,696 flops, PASS. The engine's four chains hold 1,260 and 1,261 flops.
- Four-state reset check on T6l's netlist with the partitions' (``tb/reset_x.sh dir_slice``): PASS.
- Bench figures on T6l's netlist (``scripts/bench_figures.sh dir_slice``): latency 9 cycles, spread 0, 200 lookups
  accepted per 100 cycles.
- Flat timing (``scripts/flat_timing.tcl`` on the three sign-off runs' netlists and parasitics): FAIL in func.

.. code-block:: text

   mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  cross_setup   cross_hold
   func   slow        -5.6        -60.4       21.1          0.0          0.1         23.1
   func   fast       146.2          0.0        3.2          0.0        219.7          4.9
   shift  slow       292.3          0.0       29.1          0.0       5405.5         75.2
   shift  fast       536.5          0.0        6.6          0.0       5617.1         10.1

   level      mode   corner  own_setup flat_setup   own_hold  flat_hold
   dir_bank   func   slow        15.4       19.4       17.9       21.1
   dir_engine func   slow        17.5        0.1       29.1       29.1
   dir_slice  func   slow        13.6       -5.6       26.3       23.1

  Hold now passes flat at both corners (T6h: -9.2 ps), and so does everything inside the banks. The failing paths
  (``sta`` by hand, ``report_checks`` at the slow corner, not committed) are the remote link's inputs, such as
  ``rl_in_msg[16]`` to ``u_rl_in.port_msg[16]`` (-5.6 ps; six hold buffers and the input buffer on the way), and
  the worst path across a boundary in the script's own report is ``scan_in[16]`` into the engine's chain (+0.1 ps, where the engine's own run
  reads +17.5 ps on its worst path). Both are input ports. The constraints give each port's budget against the
  register nearest the clock's mean arrival (the specification, *Partition port budgets*). In the flat netlist that
  mean is taken over every register of the slice, the partitions' 20,898 among them, and the register chosen is
  ``u_bank2/u_queue_rp.g_entry[6].held[25]`` at 515.9 ps; in the top's own run the partitions are views, the mean
  is taken over the top's registers, and the reference lies earlier. The capture registers of these inputs are
  clocked at 432 to 441 ps. Which reference the budgets of the slice's own ports should count from when the slice is
  flat is not settled in the specification; until it is, the flat run fails on these paths and stays listed.
- Floorplan check of the top (``scripts/check_floorplan.tcl``) on T6l's final database: pass (SLVT 9.4%, LVT 26.0%,
  RVT 64.6% of 31,894 cells; its own chains 20 to 25 of 954 and 955 flops on ``clk``, chain 26 of 70 on
  ``reg_clk``). The check now leaves the fill and decap cells out of the utilization, which on a routed database it
  had counted: N16's final database read 100.0% before and 64.3% now (60.1% on its placed database, the figure held
  to the starting utilization).

The engine from a clean checkout
--------------------------------

``make signoff-dir_bank signoff-dir_engine`` (``-j2``, 4 threads a stage) on a fresh clone of commit ba4f14c with an
empty build folder (stopped once in the ECO stage to free memory for T6k and T6l, and started again, which redid that
stage from its start) rebuilt the engine from synthesis and gave ``SIGNOFF PASS dir_engine`` with the figures of N16
exactly (setup 0.01746 ns, hold 0.006559 ns, 2.6622e+05 um of wire, 20 of 20 recorded figures equal). Its global route's
key and report equal N16's too. The bank's rebuild gave ``SIGNOFF PASS dir_bank: 28 passed`` with setup +7.5 ps and
hold +9.9 ps, 169,236 um of wire and 22,829 placed cells (B7: +15.4 ps, +10.0 ps, 169,323 um, 22,838), so its layout
is not B7's: B7's figures came from stages run by hand on earlier scripts, the rebuild's from the committed flow in
one make. Side by side, the two took 60 minutes of wall time from synthesis to their routed databases (the engine's),
and, once started again after the stop, 1 h 48 min from the ECO stage to both sign-off runs (``/usr/bin/time``). The top's part of the clean run was started on commit e6c6547 and had not finished at the time of
writing.

The top's timing models
-----------------------

``flow/scripts/views.tcl`` on T6l's database, one corner a session (three OpenROAD runs by hand, as ``make
flow-views-dir_slice`` runs them), wrote the top's abstract and its models at SS, TT and FF. At SS they give hold
requirements of 117 to 325 ps at the 176 inputs timed against ``clk`` (the least at ``scan_in[16]``, the most at
``scan_in[25]``), 79 to 220 ps at FF, and clock-to-output times of 525 to 1,120 ps at SS, the largest on the scan
outputs. *Integration notes* now quotes these.

Flat timing against the top's written constraints
-------------------------------------------------

The specification now settles the reference of the slice's own port budgets (*Clock trees*): they count from the
register that the top's own run takes, with its partitions as timing models, which is the register that the hand-off
constraints name. ``flow/scripts/handoff.tcl`` writes those constraints with the extracted parasitics read, as
sign-off reads them; on T6l it names ``u_csr.g_bank[3].u_ce_count.count[3]$_SDFF_PP0_/CLK`` for ``clk`` and
``u_reg_port.reg_rdata[19]$_SDFFE_PN0P_/CLK`` for ``reg_clk`` at SS. ``scripts/flat_load.tcl`` reads them through
``FLAT_SDC_DIR``, and ``make own-checks`` builds them first (``make handoff-dir_slice``). On the same three sign-off runs
(the constraints written by hand with ``handoff.tcl`` into a folder of their own, as the Makefile's target does):

.. code-block:: text

   mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  cross_setup   cross_hold
   func   slow         6.5          0.0       21.1          0.0          6.5         23.1
   func   fast       159.3          0.0        3.2          0.0        232.7          4.9
   shift  slow       292.3          0.0       29.1          0.0       5415.3         75.2
   shift  fast       536.5          0.0        6.6          0.0       5625.4         10.1
   dir_engine func   slow        17.5       17.5       29.1       29.1
   dir_slice  func   slow        13.6        6.5       26.3       23.1
   flat timing: PASS

The engine's part now equals its own run. The top's worst flat path, +6.5 ps, runs from ``u_bank2``'s
``rsp_valid`` register to ``u_lf_merge.merge_msg[6]``, which the top's own run, through the bank's timing model, reads
at +13.6 ps or more: the bank's model is about 7 ps optimistic on that output, within the margin that the top keeps.
The reader finds 2,030 drivers without parasitics at each corner (``report_parasitic_annotation -report_unannotated``
by hand): 1,955 are the clock trees' dummy loads (``clkload*``, whose outputs drive no net), 24 the register port's
inputs that no register reads (``reg_addr[1:0]``, ``reg_wdata[31:12]`` and ``reg_wdata[7:6]``), 40 engine cells
with an unused output, and 11 clock buffers of the top that drive nothing: ``delaybuf_0_clk``, ``delaybuf_14_clk``,
``delaybuf_20_clk``, ``clkbuf_leaf_5_clk``, ``clkbuf_leaf_15_clk``, ``clkbuf_1_0__f_reg_clk`` and five delay buffers
that the tree put in front of clock gates (``u_rl_merge_..._CLK_delay*``, ``u_lf_in_u_response_gate_..._CLK_delay*``).
Those eleven are left over from the top's tree, which moves late gates up the tree and re-roots the feeds after the
buffers were placed; they cost area and clock power and time nothing, and are listed as a weakness.

Port clocks
-----------

``scripts/port_clocks.tcl`` (flat, the same inputs and constraints) fails: the registers on partition port paths
span 117.3 ps at SS, and 26 of 6,231 lie outside +-50 ps of the mean (480.3 ps over 26,628 registers).

.. code-block:: text

   port clocks: slow mean arrival 480.3 ps over 26628 registers; top 462.9 u_bank0 487.3 u_bank1 485.0 u_bank2 495.7 u_bank3 485.1 u_engine 475.0
     top       3750 port registers, -61.0 to +52.4 ps from the mean
     u_bank2    425 port registers, +2.7 to +56.3 ps from the mean
     -60.7 ps  u_bank1/u_output.rsp_msg[33]$_DFF_P_ -> u_lf_merge.g_bank[1].u_buffer.g_entry[0].data[33]$_DFF_P_
   port clocks: 26 port registers outside +-50.0 ps of the mean at slow
   port clocks: 20 port registers outside +-50.0 ps of the mean at fast

The top's tree balances its gated branches against its own registers' mean (462.9 ps), 17 ps before the slice's,
and the merge buffers' gated entry registers sit at the early end of it; bank 2 sits about 10 ps after the other
banks. Sign-off's port skew at the top, which sees the partitions as models, passes (49.5 ps). The miss is listed in
``signoff/pending``; moving the top's gated branches later needs a new clock tree and route at the top.
