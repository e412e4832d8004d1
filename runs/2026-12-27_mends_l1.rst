Mends of the counters, the clear, the ingress credits and the egress credits, laid out once (L1)
================================================================================================

Why
---

Four faults and three eased targets were found on the T13b design:

- ``UNEXPECTED_COUNT`` lost every event past one a cycle: the engine turned up to three events a cycle into one pulse
  a cycle, drained from a backlog that saturates at 15 (64 cycles of an unexpected ``INV_ACK`` and ``FILL_SHD`` read 79
  against 128).
- An ``INJECT`` performed during a bank's clear after ``rst_n`` put its error into two sets, since the clear writes
  set i and set i + 128 together with one write word.
- A double-bit error on a response returned a credit that the response had never taken, so the partner held nine
  credits for the eight-entry ingress buffer, and a ninth request overwrote an entry still in use (a ``GRANT`` twice
  for one tag, none for another).
- The hand-off timing models were written from the flow's constraints (``scan_en`` free and, at the slice, the reset
  hold exceptions lifted), where the integration notes promise the functional ones.
- The workload run took the banks in strict turn. With the bank of every line at random, each bank's two credits for
  a sink, back four cycles after use, held a burst into one bank to one message every other cycle: 3,963 to 3,971
  answers in 2,000 cycles on the bench (lowest 100-cycle window 187 to 192), and the ``lf_in`` partner was held off.
  The peak run measured no peak.
- ``make signoff`` ran the floorplan check on the placed databases, and the check held the utilization after
  placement to a band of +-3 points.
- The engine's floorplan was sized from its cell area before synthesis's buffers were taken out.

What changed
------------

- RTL (commit 70a2268): the engine sends the number of unexpected events each cycle (0 to 3) on a two-bit
  ``err_unexpected``, which the CSR counter adds; the bank's write stage keeps an arming through the clear and puts it
  into the first set that a lookup writes; an ingress port returns no credit for a message dropped with a double-bit
  error; each bank holds four credits for the local-fabric and remote-link sinks, whose merge buffers hold four
  entries, and two for the proxy, as before.
- With four proxy credits too, the bench's ``test=snoop`` failed in case ``late_merge`` (``no quiet after 5000 cycles,
  and UNEXPECTED_COUNT reads 36 where the bench caused 35``): three late merges from one bank then reach the engine on
  consecutive cycles and the third finds the late answer queue full. The proxy therefore keeps two credits a bank. In
  a trial build of the bench whose workload took random banks (not kept), four proxy credits gave the same answer
  counts as two on four seeds (3,991 to 3,996 in 2,000 cycles).
- Bench (commit 1ba8cdd): tests ``counters``, ``inject_clear`` and ``drop_credit``; the
  workload on random banks; a peak run of three lookups in one cycle. Each new test failed on the RTL before the mends
  with the lines quoted in that commit and passes after them.
- Flow: ``views.tcl`` writes the functional views that ``make handoff`` delivers and the flow's views
  (``LEVEL_flow_CORNER.lib``) that the top's flow and sign-off read, each corner and mode in a session of its own;
  ``make own-checks`` runs the floorplan check on the final databases, and the check reads the starting utilization
  from the floorplan's database; the engine's die is 105.9 um wide (56.0% at the start); the partitions' stages run
  at 7 threads.

Run L1
------

Both partitions from synthesis at 7 threads, ``make -j3 SIGNOFF_THREADS=4 signoff`` in a new worktree with an empty
build folder. The figures are the flow's own reports (slow corner).

.. list-table::
   :header-rows: 1

   * - stage
     - ``dir_bank``
     - ``dir_engine``
   * - floorplan (start, floorplan check)
     - 51.93% (3,664.3 um2 with the SRAMs in 7,056.8 um2)
     - 55.98% (4,298.4 um2 in 7,679.0 um2; 53.8% in the 110.0 um die)
   * - placement
     - -8.9 ps, 52.8%
     - +3.9 ps, 60.4%
   * - tree
     - -12.5 / +10.0 ps
     - -7.8 / +10.0 ps
   * - global route
     - -5.5 / +9.9 ps, overflow 0
     - +19.1 / +10.0 ps, overflow 0 (M2 59.5% used)
   * - detailed route
     - -14.0 ps, 7,668 to 0 markers in 7 iterations
     - -28.4 ps, 21,302 to 0 markers in 15 iterations
   * - ECO
     - +15.3 / +6.9 ps, 0 markers (every wire routed again)
     - Vt swaps to +3.5 ps (estimate); the incremental route of 25 nets left 100 markers for 20 iterations (44
       end-of-line keep-outs and 40 shorts, scattered), and 109 once their 55 nets were routed again; stopped

The bank's first sign-off run failed ``clocks``: ``slew/func/TT: 91.386 ps (at most 60),
u_correct.u_forward.write_set[95]$_DFF_P_/CLK; 6 of 3967 pins over``. Read on its routed database, that flop's leaf
``clknet_4_5__leaf_u_correct.u_forward.u_write_gate.gated_clk`` is driven by a BUFx24 at x = 78.2 um and reaches its
six flops at x = 48.4 to 53.8 um, beside the SRAM row. The tree stage had left five leaves of the write buffer's two
gated clocks 30 to 33 um from their flops (8 to 14 um for every other leaf). The bank's ECO stage now moves any clock
leaf more than 20 um from the centre of its loads to that centre (``flow/dir_bank/eco_repair.tcl``), and the stage ran
again (L1b). The engine's ECO stage now routes every wire again, as the bank's and the top's do, and ran again (L1b):
the same 15 router iterations as its detailed route, to 0 markers, setup +15.0 ps and hold +5.8 ps, and a second round
with nothing to repair.

The engine's sign-off run (``signoff run signoff/dir_engine.toml -j 4 --record``): **SIGNOFF PASS**, 27 checks,
setup +15.0 ps at SS, hold +5.8 ps at FF, power 13.4 mW; seven mutants survive among those drawn, as its notes list,
within the bar. The engine's floorplan check, scan flush (five chains of 1,007 and 1,008 flops), four-state reset
check and bench figures (latency 9 cycles, 200 lookups per 100 cycles, peak 3) pass on its final database and
netlist, as the same steps did on the RTL.

The bank's ECO stage again (L1b): ``eco: 2 clock leaf buffers moved to their registers``, besides the three that the
stage copies or moves across the SRAM row; every wire routed again, setup +15.4 ps and hold -2.3 ps, so a second
round repaired hold (19 cells, 39 nets routed again, 26 to 0 markers): setup +19.7 ps, hold +9.3 ps. Sign-off
(``--record``): **SIGNOFF PASS**, 28 checks, setup +19.8 ps at SS, hold +9.3 ps at FF, power 37.6 mW, the clock slew
within its bar. Its floorplan check (51.93% at the start, SLVT 11.4%), scan flush (four chains of 991 and 992 flops),
four-state reset check and bench figures pass on its final database and netlist.

The top from synthesis at 14 threads, against both partitions' final views: the outline as before (221.4 x 248.4 um),
placement +7.6 ps (against the placement clocks), tree -1.5 ps, and at global route, before its repair, **-396.0 ps**
(TNS -20,832 ps, hold -34.5 ps), with no overflow. The worst path runs from ``u_bank1/rsp_sink[0]`` into
``u_prx_merge.merge_msg[40]``: a BUFx6f at x = 165.9 um, against the engine's east edge (163.8 um), drives 46.8 fF to
multiplexer cells at x = 52.7 to 53.2 um across the engine (336.8 ps on that wire), and two more such nets follow
(210.4 and 246.0 ps). A column of the merge's AO32 cells stands at x = 165.9 um from y = 99.9 to 132 um, while the
merge register lies west of the engine, where the proxy's command pins are. The repair after global routing
(``global_route_top.tcl``) read -119.8 ps after its electrical pass, and its setup pass (358 cells resized, 138
buffers inserted) and hold pass ended at **-1.4 ps** and hold +9.1 ps, with no overflow (T13: -14.2 and +3.8 ps).
The session's end stopped the top's detailed routing. A later session ran ``make flow-gds-dir_slice`` in the same
build folder (the flow files unchanged, at 945fee9): every stage up to global route was taken up by its key, and the
top went on from detailed routing.

The top to GDS
--------------

- Detailed routing (14 threads, 1 h 03 min): 18,368 markers after the first pass, 14 after the fifth iteration, 0
  after the ninth. On the routed database: setup **-44.0 ps**, hold -10.1 ps, TNS -457.6 ps. The worst path runs from
  ``u_csr.slice_id[1]`` to the enable of ``u_rl_crossbar.g_bank[0].u_gate.u_cell``, through two long-wire BUFx16f
  buffers (63.9 and 76.4 ps).
- ECO round 1: 5 slew drivers and 227 cells on paths under 15 ps to SLVT (setup -20.5 ps on its estimate), 8
  path-end registers to SLVT (-15.7 ps), one clock net split behind a buffer, repair of 4 setup endpoints (to +10.7 ps
  on its estimate) and of 306 hold endpoints with 318 buffers; 635 cells changed, 35,365 nets routed again, 0 markers
  after nine iterations (51 min). Extracted: setup **+3.6 ps**, hold +5.0 ps, 2 slew or capacitance violations.
- ECO round 2: 1 slew driver and 30 cells to SLVT (+16.7 ps on its estimate), 5 buffers for 9 slew violations, 43
  hold buffers; 81 cells changed, every net routed again, 0 markers. Extracted: setup **+16.1 ps**, hold **+8.1 ps**,
  no slew or capacitance violation, 0 markers.
- ECO round 3: nothing to repair, so the database went to the hand-off files unchanged; then the merged GDS.

The top's sign-off run (``signoff run signoff/dir_slice.toml -j 8 --record``, 30 min): **SIGNOFF PASS**, 29 checks;
setup +16.1 ps at SS, hold +8.1 ps at FF (+16.6 ps at SS), port skew 39.2 ps, clock slew 31.8 ps, IR 1.34% (9.4 mV),
DRC and LVS passing, power 171.7 mW; its count of cells over all levels (``all_levels_cells``) is 107,262. Sign-off's
record of the top in ``runs/signoff.csv`` was renewed from this run.

Own checks (``make own-checks``, started beside the top's sign-off run):

- Scan flush: passes at every level; the slice's 28 chains (27,709 flops) flush through the partitions' chains.
- Flat timing: **fails** on one path. Functional mode: setup +15.1 ps at slow and +174.0 ps at fast, hold +16.6 ps at
  slow and **-0.6 ps at fast**; paths across the partitions' edges: setup +22.0 ps, hold +9.0 ps (bank 1's
  ``rsp_msg[80]`` into ``u_prx_merge``). Shift mode passes (hold +23.3 ps at slow, +5.8 ps at fast). The miss: input
  ``reg_wdata[11]`` (minimum input delay 0) into ``u_reg_port.held_wdata[11]``, data at 172.5 ps against 173.1 ps
  required. The top's written constraints (``make handoff``), which flat timing reads, count the register port's
  inputs from ``u_reg_port.held_address[6]``, clocked at 147.4 ps, the register that the top's own session found
  at the mean arrival of ``reg_clk``; sign-off's session found ``u_reg_port.reg_rdata[3]``, clocked at 156.3 ps, and
  read +8.3 ps on the same path. The capture register's gated branch arrives at 160.9 ps, 13.5 ps after the written
  reference. Listed in ``signoff/pending``.
- Port clocks: passes; 0 port registers outside +-50 ps of the slice's mean at SS and FF (span 78.1 and 58.4 ps,
  worst -41.8 ps at ``u_rl_crossbar.bank_valid[2]``).
- IR over the levels: failed in that run, since the top's sign-off had not written its report yet; run once more
  afterwards (``python3 scripts/ir_levels.py``): passes, 1.74% (top and bank) and 1.55% (top and engine).
- Floorplan checks on the floorplan and final databases: all three pass; bank 51.93% at the start, 61.6% final, SLVT
  11.4%; engine 55.98% at the start, 64.7% final, SLVT 10.2%; top 79.74% at the start with macros, 82.2% final, SLVT
  6.2%.
- Four-state reset check with every level's final netlists: passes.
- Bench figures with every level's final netlists (``make bench-figures``): pass; latency 9 cycles, spread 0, 200
  lookups per 100 cycles, 1,999 answers within the window per 1,000 cycles, lowest 100-cycle window 199, peak 3
  lookups in one cycle and 3 such cycles in a row, on the RTL and with each level's netlists.

``make own-checks`` ended with status 1, from flat timing and the IR check over the levels alone.

Cells at placement (instances of ``4_place.odb`` without fill, taps and macros, counted in OpenROAD): bank 16,035,
engine 31,468, top 24,278; 119,886 with four banks.

Excerpts
~~~~~~~~

The top's sign-off verdict (``build/signoff_dir_slice.log``)::

   SIGNOFF PASS dir_slice: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The flat hold miss at the fast corner, as ``scripts/flat_load.tcl`` links the levels in the functional mode (read by
``report_checks -path_delay min -scenes fast -format full_clock_expanded`` in a session of its own)::

   Startpoint: reg_wdata[11] (input port clocked by reg_clk)
   Endpoint: u_reg_port.held_wdata[11]$_DFF_P_
             (rising edge-triggered flip-flop clocked by reg_clk)
   Path Group: reg_clk
   Path Type: min
   Corner: fast

   Fanout     Cap    Slew   Delay    Time   Description
   -----------------------------------------------------------------------------
                             0.00    0.00   clock reg_clk (rise edge)
                             0.00    0.00   clock source latency
        2   23.67   45.79   22.57   22.57 ^ reg_clk (in)
        1    4.00   10.28   13.83   36.41 ^ wire5773/Y (BUFx4f_ASAP7_75t_SL)
        5   37.31   15.96   17.40   53.81 ^ clkbuf_0_reg_clk/Y (BUFx24_ASAP7_75t_L)
        1    3.08    7.78   23.71   77.52 ^ clkbuf_1_0__f_reg_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.75    6.89   14.38   91.90 ^ delaybuf_2_reg_clk/Y (BUFx24_ASAP7_75t_L)
        3    4.57    7.55   14.37  106.27 ^ delaybuf_3_reg_clk/Y (BUFx24_ASAP7_75t_L)
        1    0.58    5.93   14.96  121.23 ^ u_reg_port_u_held_gate_u_cell_copy7_CLK_delay2213148/Y (BUFx4_ASAP7_75t_L)
        1    1.72    7.31   14.15  135.38 ^ u_reg_port_u_held_gate_u_cell_copy7_CLK_delay2313149/Y (BUFx4_ASAP7_75t_L)
        1    0.71    4.94   11.95  147.32 ^ u_reg_port_u_held_gate_u_cell_copy7/GCLK (ICGx4_ASAP7_75t_R)
                     4.94    0.06  147.39 ^ u_reg_port.held_address[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             0.00  147.39 v input external delay
        1   10.18   21.49   10.65  158.04 v reg_wdata[11] (in)
        1    0.75    5.73   14.34  172.38 v input93/Y (BUFx2_ASAP7_75t_L)
                     5.73    0.07  172.45 v u_reg_port.held_wdata[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                   172.45   data arrival time

                             0.00    0.00   clock reg_clk (rise edge)
                             0.00    0.00   clock source latency
        2   24.44   47.30   25.71   25.71 ^ reg_clk (in)
        1    4.57   11.06   15.69   41.40 ^ wire5773/Y (BUFx4f_ASAP7_75t_SL)
        5   38.83   16.70   19.67   61.07 ^ clkbuf_0_reg_clk/Y (BUFx24_ASAP7_75t_L)
        1    2.37   10.31   47.83  108.90 ^ u_reg_port_u_held_gate_u_cell_copy5_CLK_delay2013146/Y (BUFx4_ASAP7_75t_L)
        1    2.89    8.43   16.35  125.24 ^ u_reg_port_u_held_gate_u_cell_copy5/GCLK (ICGx4_ASAP7_75t_R)
        2   10.31    9.41   16.88  142.12 ^ clkbuf_0_u_reg_port_u_held_gate_u_cell_copy5_net/Y (BUFx24_ASAP7_75t_L)
        4    3.82    7.35   18.51  160.63 ^ clkbuf_1_0__f_u_reg_port_u_held_gate_u_cell_copy5_net/Y (BUFx24_ASAP7_75t_L)
                     7.36    0.27  160.90 ^ u_reg_port.held_wdata[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                             8.00  168.90   clock uncertainty
                             0.00  168.90   clock reconvergence pessimism
                             4.17  173.07   library hold time
                                   173.07   data required time
   -----------------------------------------------------------------------------
                                   173.07   data required time
                                  -172.45   data arrival time
   -----------------------------------------------------------------------------
                                    -0.63   slack (VIOLATED)

.. image:: img/dir_slice_l1.png
   :alt: L1's final top: the four banks in the corners, the engine in the middle, the top's cells in the channels

L1's final top database (``6_eco.odb``), drawn by ``flow/scripts/layout_image.tcl`` and ``layout_image.py`` (SLVT red,
RVT blue, LVT yellow, registers green, partitions grey).

Outcome
-------

This RTL, laid out once from synthesis, gives ``SIGNOFF PASS`` at every level, recorded. Every own check passes but
flat timing, whose hold at the fast corner misses by 0.6 ps on one input of the register port, since the top's written
constraints and sign-off's session take different registers as the mean of ``reg_clk``. Next: name the reference
register once, in the constraints that the flow, sign-off and the hand-off share, and repair the top's hold against it
in an ECO round.
