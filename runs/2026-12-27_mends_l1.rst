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
(``--record``): **SIGNOFF PASS**, 28 checks, setup +22.2 ps at SS, hold +9.3 ps at FF, power 37.6 mW, the clock slew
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
Detailed routing of the top was running at the time of writing; the session's end stops it, and the stages are
keyed on their inputs' content, so a later run in the same build folder takes up from the last stage that was
saved.
