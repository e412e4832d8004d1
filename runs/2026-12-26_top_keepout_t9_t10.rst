The top with routing keep-outs along the partitions' edges and the ECO stage's marker test (T9, T10)
====================================================================================================

Why
---

Run T8 (runs, *The partitions' timing views at the clock pin's slew, early views, and the top rebuilt around them
(T8)*) closed flat timing and brought the port-clock check to one register, but its top failed sign-off's routing
check on one M2 spacing marker between a scan net and the engine's abstract, on the first track outside the engine's
west edge, and its ECO stage had passed 215 router markers of its second round on: the second round's incremental
route among kept wires stalled at 213 markers, and the test that skips the third round read timing alone.

What changed
------------

- The top's floorplan (``flow/dir_slice/macros.tcl``) puts routing obstructions 0.1 um wide on M2 and M3 along the
  outside of each partition's edges (24 strips; the banks' edges on the die's boundary have none). The partitions'
  pins lie on M4 and M5 and the top's cells stay 2.16 um from the partitions (read on T8's final database), so the
  strips block no pin.
- The top's ECO (``flow/dir_slice/eco_repair.tcl``) routes every net again in its second round too, as in its first
  and third.
- Each level's stages run at a thread count pinned in ``flow/flow.mk``: 4 for the partitions (their release build),
  10 for the top (T8's). ``FLOW_THREADS`` on make's command line still sets every level's count.
- For T10 (after T9, below): the ECO stage's skip test (``flow/scripts/eco.tcl``) also requires that the routed
  database has no router marker (a missing report counts as markers), and the top's ECO repairs slew and capacitance
  to its margin in every round, not only where a pin is over its limit.

Run T9
------

The partitions are R1's with T8's views; the top ran from its floorplan in a build folder copied from T8's
(``make flow-gds-dir_slice``, the top at 10 threads). Its placement and tree stages repeated T8's figures exactly.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ps)
     - Notes
   * - place (``place_slack.txt``)
     - +5.0 / -41.7
     - as T8
   * - tree (``cts_slack.txt``)
     - -2.5 / +9.4
     - as T8 (78 gates resized, 33 copies)
   * - global route, after the top's repair (``grt_slack.txt``)
     - +9.5 / -26.8
     - 0 overflow (M2 30.3%, M3 31.6% used); 20 delay buffers at gates, 3 at partition pins, 920 hold buffers (T8:
       47, 5, 1,039); partitions -3.0 to +13.5 ps from the top registers they talk to, pins at 20.4 to 26.2 ps of
       slew
   * - detailed route (``route_slack.txt``)
     - -40.3 / -21.4
     - **0 markers** after 13 iterations in 37 minutes, counted by the log's violation lines (T8: 2 markers at the engine's
       west edge after 49)
   * - ECO round 1 (every wire routed again)
     - +18.4 / +8.7
     - 2 slew and capacitance violations, 0 markers (T8: 4 markers at the engine's west edge)
   * - ECO round 2 (every wire routed again)
     - +11.6 / +6.9
     - 6 slew violations, 0 markers; 16 cells changed
   * - ECO round 3 (every wire routed again)
     - +23.5 / +5.9
     - 18 slew violations, 0 markers; 18 cells changed, one net split

Sign-off of T9's top (``signoff run signoff/dir_slice.toml --only
routing,power,ir,slack,clocks,electrical,parasitics,equiv -j 8``, own ``--out``): **SIGNOFF FAIL** on
``electrical`` alone. ``routing`` passes (6 of 6), and so do ``slack`` (setup +23.5 ps at SS, hold +5.9 ps at FF),
``clocks`` (port skew 21.5 ps at SS, clock slew 42.4 ps at TT), ``ir`` (VDD 1.35%, VSS 1.33%), ``power`` (172.8 mW),
``parasitics`` and ``equiv``. The electrical check's lines::

    fail slew/func/FF: 18 pins over; worst u_lf_merge_g_bank_0__u_buffer_g_entry_1__u_gate_u_cell_copy7/SE 0.3312 ns (at most 0.32)
    fail slew/func/SS: 3 pins over; worst u_lf_merge_g_bank_0__u_buffer_g_entry_1__u_gate_u_cell_copy7/SE 0.3307 ns (at most 0.32)

The 18 pins are scan enable inputs on two nets, read in an OpenROAD session on the final database and its parasitics:
``net1838``, driven by the repair buffer ``load_slew1845`` (BUFx16f, SLVT) over 113 by 76 um to 21 loads with
44.1 fF of wire (the bank 0 entries of ``u_lf_merge``), and ``net1671``, driven by ``wire1678`` (BUFx16f, RVT) to 54
loads with 55.5 to 69.2 fF (the bank 1 entries of ``u_prx_merge``). The third round repaired slew only where a pin
was over its limit on the second round's wires (6 pins, taken by Vt swaps and one net split, so the resizer's
repair did not run); routing every net again then moved these two nets' wires over the limit.

Cause and fix: every round of the top's ECO routes every net again, so the slew of a net close to its limit moves
with each round; the repair therefore runs to its margin (20%) in every round. The ECO stage's skip test was fixed
in the same change (T8's fault); rerun with it, the partitions' ECO stages (bank and engine at 4 threads) wrote their
databases, DEF and netlists again byte for byte (their parasitics files differ only in the date line), so they keep
their databases.

Run T10
-------

T10 ran ``make flow-gds-dir_slice`` in T9's build folder with the two changes above: the top's tree and route
stages' inputs were unchanged, so it started from T9's routed database (``6_final.odb``) at the ECO stage, at 10
threads. The partitions kept their databases: their ECO stages had been rerun with the new skip test in a copy of the
build folder, in parallel with T9, and gave the same databases, DEF and netlists byte for byte; their layouts were
merged again from them and differ from R1's only in the GDS's date records (compared record by record).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup / hold (ps)
     - Notes
   * - ECO round 1 (every wire routed again)
     - +11.6 / +4.1
     - from -40.3 / -12.8 with 92 slew and capacitance violations; 16 slew drivers, 160 path cells and 2 path-end
       registers to SLVT, 16 nets split, the resizer's repair to its margin (T9's round 1 had skipped it once the splits left no pin over the
       limit); 503 cells changed (T9: 414), 31,469 nets routed to **0 markers** in 32 minutes; 0 slew and capacitance
       violations
   * - ECO rounds 2 and 3
     - +11.6 / +4.1
     - skipped by the stage's test: setup at least 5 ps, no hold or slew violation and no router marker
   * - whole ECO stage
     - 
     - 37 minutes (T9: about 2 hours with three rounds)

Sign-off of T10's top (``signoff run signoff/dir_slice.toml --record -j 12``, every check, in the build folder's
``build/signoff/dir_slice`` after the partitions' own runs, ``make -j2 signoff-dir_bank signoff-dir_engine``, which
gave **SIGNOFF PASS** at both again): **SIGNOFF PASS dir_slice, 29 passed** (not applicable: frozen, antenna,
rebuilt, faults, and record, whose figures this run wrote to ``runs/signoff.csv``). Setup +11.6 ps at SS
(``u_lf_in.port_msg[26]`` to ``u_lf_crossbar.g_bank[3].data[10]``), hold +4.1 ps at FF, clock slew 42.1 ps at TT,
port skew 20.7 ps at SS, IR 1.35% (VDD) and 1.33% (VSS), power 172.8 mW, 0 router markers, DRC (on 115 of the die's
575 windows) and LVS passing, 30,671 placed cells, wire length 357,797 um.

Own checks on T10 (``make own-checks`` in the same build folder, on sign-off's netlist and parasitics):

- Scan flush (``scripts/scan_flush.sh``): passes on all 27 chains (26,696 flops) of the top's final database with
  the partitions'.
- Flat timing (``scripts/flat_timing.tcl``): **func passes**, setup +11.6 ps at SS (inside the top), hold +22.1 ps
  at SS and +4.1 ps at FF; across a partition's pins setup +25.1 ps at SS (bank 2's ``rsp_valid`` to a clock-gate
  copy's enable in ``u_lf_merge``) and hold +5.3 ps at FF (``u_replay_router.g_bank[3]`` into bank 3's ``rp``
  input queue). **shift passes** (setup +348.7 ps, hold +6.6 ps). Each level's part of the flat run reads its own
  run's figures or better, but the banks' hold at FF: 5.3 ps flat in func (8.2 ps in shift) against 9.9 ps in the
  bank's own run, on the ``rp`` queue's inputs from the top above, whose budget the bank's run times as a port. R1: -3.2 / -2.9 ps; T8: +17.0 / +6.6 ps.
- Port clocks (``scripts/port_clocks.tcl``): **FAIL, 1 of 6,231 outside +-50 ps at SS**:
  ``u_bank2/u_correct.correct_set[0]`` at +52.2 ps, whose only port path is the bank's scan output, as on T8 (bank
  1's, +51.0 ps); 0 at FF. The slice's mean 503.5 ps at SS; the levels' means 487.3 (bank 0) to 519.3 ps (bank 2);
  bank 2's port registers +5.4 to +52.2 ps, the top's -46.1 to +30.0 ps. R1: 206 and 60.
- IR over the levels (``scripts/ir_levels.py``): passes, 1.68% (top and bank) and 1.56% (top and engine) per rail.
- Floorplan checks: bank and top pass; the engine fails as on R1 (60.1%, chains of 1,260 and 1,261 flops).
- Four-state reset check with each level's final netlists: passes.
- Bench figures (``make bench-figures``) on the RTL and with each level's final netlists: latency 9 cycles, spread
  0, 200 lookups per 100 cycles, 5,624 cycles, at every level.

``make own-checks`` ended with status 1, from the port-clock check and the engine's floorplan check.

.. image:: img/dir_slice_t10.png
   :alt: T10's final top: the four banks in the corners, the engine in the middle, the top's cells in the channels

T10's final top database (``6_eco.odb``), drawn by ``flow/scripts/layout_image.tcl`` and ``layout_image.py`` as the
release picture is (SLVT red, RVT blue, LVT yellow, registers green, partitions grey).

Outcome
-------

The keep-out strips took the routing marker class of T6l and T8 away: T9's and T10's tops routed to 0 markers after
detailed routing and after every ECO round. With slew repaired to the margin before the ECO stage routes every net
again, T10 needed one round, and its top gives SIGNOFF PASS with the partitions' runs beside it. Flat timing passes on
it. The port-clock check leaves one register outside the window by 2.2 ps, of the kind that T8 left: a bank's
scan-output register in a bank that the top's tree balances against the top registers it talks to, not against the
slice's mean; it stays in ``signoff/pending``. The engine's floorplan targets are unchanged. The ECO stage's skip test
now reads the router's markers; the partitions' ECO stages, rerun with it, gave their databases again byte for byte,
and T10's second and third rounds were skipped by it with no marker left.
