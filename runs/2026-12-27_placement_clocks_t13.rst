The top placed against its clocks as the tree builds them, with the five-chain engine (T13)
==========================================================================================

Why
---

The engine with a fifth scan chain and the placement's repair held to BUFx5 and smaller (run N17) meets its
floorplan targets and gives ``SIGNOFF PASS``, but the top rebuilt around it missed setup at global route: -68.0 ps
on T12 and -57.2 ps on T12b, whose placement read the partitions' arcs 1.6 times as long (runs, *The top's tree
balanced against the mean of all its registers (T11), and the five-chain engine (N17, T12)*). The worst paths ran
from bank 0's outputs into ``u_lf_merge``'s merge register and its bank-0 entry gates.

Read on T12b's and T11's placed databases (an OpenROAD session on each, placement parasitics, SS), the path from
bank 0's ``rsp_valid`` to ``u_lf_merge.merge_msg[9]`` passes the same cells on both (the new synthesis changed the
top's netlist in its scan ports only), but the placer, which placed for wire length alone, took it across the core
between the channels five times, 60 to 100 um at a time, and differently on each run: its data delay at global route
was 777 ps on T12 and 623 ps on T11. The placement's timing, with ideal clocks, had no reason to shorten it, for two
reasons read on the databases after the tree:

- A clock gate's clock pin runs ahead of its registers by the gate and the tree below it: 100.3 ps at the median
  over the top's 111 gates on T11's global route (26.5 to 156.2 ps). The enable of ``u_lf_merge``'s first bank-0
  entry gate read +159.4 ps at T12b's placement and -57.2 ps at its global route.
- A partition is fed apart from the top's tree from the clock port on, so the 5% derates act on the whole of both
  clock paths of a path between a partition and the top, about 540 ps each at SS (T11's top registers: mean
  540.7 ps), with no reconvergence credit: about 54 ps.

What changed
------------

On the branch ``five-chains-s15`` (from ``engine-five-chains``, with main merged in):

- ``flow/dir_slice/placement_clocks.tcl`` sets both as clock latencies on pins for the top's placement stages alone
  (commit b653150): each clock gate's clock pin leads by 100 ps while its output keeps the registers' instant (a
  latency on the gate's clock pin alone carries to the registers below it; probed on T12b's placement: the merge
  register's setup moved from +10.1 to -89.9 ps, and back with a zero latency on the gate's output), and each
  partition's clock pin reads +54 ps late and -54 ps early, so that its outputs lose 54 ps on setup as launches and
  its inputs as captures. ``global_place.tcl`` places a level that has this file timing-driven
  (``global_placement -timing_driven``), and ``place.tcl`` repairs setup against it. The 1.6 arc derate of T12b is
  gone. The partitions' global placement and placement, rerun with the changed scripts, gave their databases byte
  for byte (cmp against the earlier build).
- The top's ECO repair (``flow/dir_slice/eco_repair.tcl``, commit a669f88) moves a register on a port path that reads
  more than 40 ps after the mean clock arrival of its clock's registers up the tree, onto its leaf buffer's input,
  unless it would then read more than 40 ps before the mean (below, T13b).

Run T13
-------

The top from synthesis at 10 threads with N17's views and R1's bank, commit b653150's flow. Its synthesis gave T12's
netlist but for the source paths in its attributes.

.. list-table::
   :header-rows: 1

   * - stage
     - setup / hold at SS (ps)
     - notes
   * - placement (``place_slack.txt``, read against the placement clocks)
     - +6.2 / (not meant)
     - ``placement clocks: 78 clock gates lead by 100.0 ps, 5 partitions at +-54.0 ps``; timing-driven global
       placement (area +1.69% after its virtual repair); the setup repair found 94 violating endpoints and resized
       122 cells; hold reads -96.8 ps against the early latencies, which nothing repairs before the tree
   * - tree (``cts_slack.txt``)
     - **-11.4** / +9.8
     - TNS -59.6 ps, on ``u_prx_merge``'s merge register (T12: -72.1, T12b: -78.8 ps)
   * - global route (``grt_slack.txt``)
     - **-14.2** / +3.8
     - TNS -21.8 ps, 2 endpoints (``u_rl_crossbar.g_bank[0]`` and ``u_lf_crossbar.g_bank[3]`` gate enables);
       **0 overflow** at the final congestion report; ``u_lf_merge`` no longer among the 20 worst (T12: -68.0,
       T12b: -57.2 ps); partitions -25.2 (engine) to +9.0 ps (bank 0) from the top's registers before the balance,
       2 delay buffers at partition pins and 13 at gates after it
   * - detailed route (``route_slack.txt``)
     - -50.7 / -26.4
     - **0 markers** (36 minutes, peak 20.8 GB)
   * - ECO round 1 (every wire routed again)
     - +10.7 / +6.5
     - 150 cells to SLVT (setup +15.2 ps after the Vt pass), 608 hold buffers, 5 slew nets split, 829 cells changed,
       0 markers; rounds 2 and 3 skipped by the stage's test

Sign-off of T13's top (``signoff run signoff/dir_slice.toml -j 6 --record``, own ``--out``): **SIGNOFF FAIL**, 27
checks passed (setup +10.7 ps at SS, hold +8.3 ps, IR, DRC and LVS among them), two failed:

- ``clocks``: ``port_skew/func/SS/clk: 0.056028 ns (at most 0.05), u_reset.core_rst_n$_DFF_P_/CLK at 0.5511, mean
  0.495; 1 of 308 port registers over``. Read in an OpenROAD session on sign-off's database and parasitics, the
  register's leaf (``clkbuf_leaf_86_clk_regs``, 47 ps) stands beside it at the south edge behind a repeater on a
  long wire (``max_length5743``, 33 ps), below ``clkbuf_3_5_0_clk_regs``, in front of which the tree stage had put
  two delay buffers for the registers that branch clocks elsewhere.
- ``levels``: ``dir_bank: no run of its own has judged this GDS``: this build folder held no sign-off run of the
  bank (R1's bank database, byte for byte). ``signoff run signoff/dir_bank.toml`` with its own ``--out`` in that
  folder then gave **SIGNOFF PASS** (29 checks; setup +7.5 ps, hold +9.9 ps, as R1).

The figures that run wrote into ``runs/signoff.csv`` were taken back out.

Run T13b: the ECO stage again
-----------------------------

T13's ECO stage from its routed database (``6_final.odb``) with commit a669f88's ``eco_repair.tcl``, 10 threads.

- ``eco: port register u_reset.core_rst_n$_DFF_P_/CLK moved from +57.6 ps to about +22.7 ps from the mean, onto the
  input of clkbuf_leaf_86_clk_regs``; ``eco: clk: 5735 registers, mean clock arrival 529.8 ps, 308 of them on port
  paths`` (sign-off's count); ``reg_clk: 72 registers, mean clock arrival 298.8 ps, 63 of them on port paths``.
- Round 1 as T13's otherwise (150 cells to SLVT, 609 hold buffers, 830 cells changed, every wire routed again):
  setup +11.0 ps, hold +4.6 ps, 0 slew and capacitance violations, **0 markers**; rounds 2 and 3 skipped.

Sign-off of T13b's top (``-j 6 --record``, own ``--out``): **SIGNOFF PASS** (29 checks): setup +11.0 ps at SS, hold
+8.1 ps at FF (+12.3 ps at SS), port skew 36.7 ps at SS (``u_rl_out.credit_in``, 0 of 308 over; TT 35.1, FF
34.4 ps), clock slew **58.5 ps** at TT (at most 60; ``u_reset.core_rst_n``, the register just moved, whose clock pin
now hangs on the long wire above its old leaf), IR 1.35%, power 172.4 mW, 0 router markers, DRC and LVS passing,
``levels`` passing. Its figures replace T11's in ``runs/signoff.csv``; the engine's there are N17's and the bank's
R1's.

Own checks on the T13b build, run as the steps of ``make own-checks`` one by one (``ir_levels.py`` after the top's
sign-off, whose report it reads):

- Scan flush (``scripts/scan_flush.sh``): passes on every level: the bank's four chains of 991, the engine's five of
  1,008 and 1,009, and the top's **28 chains**, 26,696 flops.
- Flat timing (``scripts/flat_timing.tcl``): **func passes**, setup +11.0 ps at SS, hold +12.3 ps at SS and +3.5 ps
  at FF; **shift passes** (setup +483.1 ps, hold +7.2 ps at FF).
- Port clocks (``scripts/port_clocks.tcl``): **passes, 0 of 6,234 outside +-50 ps** at SS and FF; at SS the span is
  92.4 ps and the worst **+49.9 ps** (``u_prx_merge.g_bank[1].u_buffer.read_pointer``), at FF -36.7 ps.
- IR over the levels (``scripts/ir_levels.py``): passes, 1.68% (top and bank) and 1.58% (top and engine).
- Floorplan checks: **all three pass**: bank 52.7%, engine **58.3%** with five chains of 1,008 and 1,009 flops
  (SLVT 9.9%), top 79.6% with macros, chains 954 to 955 and 70 (SLVT 5.4%).
- Four-state reset check with each level's final netlists: passes.
- Bench figures (``make bench-figures``): latency 9 cycles, spread 0, 200 lookups per 100 cycles on the RTL and with
  each level's final netlists.

The steps ended with status 0, and ``ir_levels.py`` with 0.

.. image:: img/dir_slice_t13.png
   :alt: T13b's final top: the four banks in the corners, the engine in the middle, the top's cells in the channels

T13b's final top database (``6_eco.odb``), drawn by ``flow/scripts/layout_image.tcl`` and ``layout_image.py`` as the
release picture is (SLVT red, RVT blue, LVT yellow, registers green, partitions grey).

Outcome
-------

Timing the top's placement against its clocks as the tree builds them, and placing it timing-driven, took the
five-chain top from -57.2 ps (T12b) to -14.2 ps at global route, and the ECO stage closed it. On the T13b build
(R1's bank, N17's engine, T13b's top) every level gives ``SIGNOFF PASS`` and every own check passes, the engine's
floorplan check included. Two figures sit close to their bars: the top's clock slew (58.5 ps against 60, at the
register that the port-skew move put on a long wire) and the port-clock check's worst register (+49.9 ps against
+-50). The build is a stage-by-stage one (the partitions' databases from earlier runs, the top built by make in that
folder), not a clean-checkout ``make signoff``; run R2 (below) is one, whose own checks did not finish.

Clean-checkout ``make signoff`` of this flow (run R2, own checks unfinished)
---------------------------------------------------------------------------

A fresh clone of the repository with an empty build folder (taken at commit 288008c, whose flow was main's), running
``make -j3 SIGNOFF_THREADS=4 signoff``. It had built both partitions up to their ECO stages with main's flow of
that time (four engine chains) when the clone was moved to commit a669f88 (05:57) and ``make -j3 SIGNOFF_THREADS=4 signoff`` started again in
it; the clone moved on to 447bcc3 at 07:08, which changed records only (``README.md``, ``runs/``,
``signoff/pending``), so that sign-off's record check compares with T13b's recorded figures. Every stage is keyed on
the content of its inputs, so a stage built earlier in that folder was reused only where its inputs were the same.

- Bank: global placement and placement ran again with the changed scripts; every stage's database (global
  placement to ECO) equals R1's byte for byte (``cmp``). ``signoff run`` in the clone: **SIGNOFF PASS** (29 checks,
  ``record`` 20 of 20 against R1's recorded figures).
- Engine, from synthesis at 4 threads: every stage's database (global placement to ECO) equals N17's byte for
  byte. ``signoff run`` in the clone: **SIGNOFF PASS** (28 checks, ``record`` 20 of 20).
- Top, from synthesis at 10 threads: every database from the floorplan to detailed routing (``6_final.odb``) equals
  T13's byte for byte; its ECO stage moved ``u_reset.core_rst_n`` as T13b's did and its router's marker counts
  followed T13b's (14,244, 2,774, 1,957, 113, 9, 0), and the ECO stage's database (``6_eco.odb``) equals T13b's byte for byte.
- The top's sign-off run in the clone: **SIGNOFF PASS** (30 checks, ``record`` 21 of 21 against T13b's recorded
  figures): setup +11.0 ps at SS, hold +8.1 ps at FF, power 172.4 mW, as T13b.
- ``make own-checks``, which ``make signoff`` runs after the three sign-off runs, started at 09:47. By 10:12 the scan
  flush, flat timing (func and shift), port clocks and IR over the levels had passed; the floorplan checks, the
  four-state reset check and the bench figures were still running when the session ended, which stopped the run.
  The machine was then replaced and the build folder is gone, so R2's own checks have no result.
