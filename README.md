# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![routed top level of run L3b: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_l3b.png)

The picture is run L3b's final top database (`6_eco.odb`), drawn by `flow/scripts/layout_image.tcl` and `flow/scripts/layout_image.py`
(SLVT cells red, RVT blue, LVT yellow, registers green, partitions grey).

The documents, in doc/: *Coherence directory slice specification* (the plan, with its floorplan, clocking and RTL
freeze), *Directory slice interface* (ports, messages and registers), *Integration notes* (placing the slice and
closing its boundary), *Design review* (the review table) and *Model checking of the directory protocol*. The run table
and run records are in runs/.

## Status

Main's RTL has four mends of this round, each with a bench test that failed before it and passes after it:
`UNEXPECTED_COUNT` adds every event of a cycle (up to three), an `INJECT` performed during a bank's SRAM clear reaches
exactly one set, a message dropped with a double-bit error returns no credit, and each bank holds four credits for each
egress port (two for the proxy, as before). The bench's workload takes the bank of every line at random, and its peak
run issues three lookups in one cycle. The hand-off timing models are written from the functional constraints, `make
signoff` runs the floorplan check on each level's final database, and the engine's floorplan starts at the required
56%. The run record is runs, *Mends of the counters, the clear, the ingress credits and the egress credits, laid out
once (L1)*.

Run L3 laid this commit's design out at every level from an empty build folder, as `make signoff` does: both
partitions (their figures are L1b's, since nothing that they read changed), then the top, whose global route stage and
everything after it ran again as L3b once that stage read the constraints on its routes' estimates (runs, *Port
budgets moved by the named registers' measured offsets, every level from an empty build folder (L3, L3b)*). The
slice's constraints count each clock's port budgets from one named register, and once the tree is built every session
moves each budget by that register's measured offsets from the mean clock arrival at its corners, with a margin of
5 ps, so that the budgets hold against the mean wherever the tree puts the register (specification, *Clock trees*).
Each level was judged with `--record`:

- `dir_bank` (L3): **`SIGNOFF PASS`**, 28 checks; setup +19.8 ps at SS, hold +9.3 ps at FF, power 37.6 mW.
- `dir_engine` (L3): **`SIGNOFF PASS`**, 27 checks; setup +15.0 ps at SS, hold +5.8 ps at FF, power 13.4 mW.
- `dir_slice` (L3b): **`SIGNOFF PASS`**, 29 checks; setup +14.9 ps at SS, hold +8.0 ps at FF, port skew 36.4 ps, clock
  slew 32.6 ps, IR 1.34%, DRC and LVS passing, power 171.8 mW; `sdc` passes all 21 items.

On the L3 and L3b build these own checks pass (`make own-checks`, `scripts/ir_levels.py` once more after the top's
sign-off had written its report): flat timing in the functional mode (setup +15.1 ps at SS, hold +8.0 ps at SS and
+5.8 ps at FF), scan flush, port clocks, IR over the levels, the floorplan checks, the four-state reset check and the
bench figures. Flat timing in the shift mode is open: on that build it read the kit's Liberty, under which no clock
passes a clock gate held open by `scan_en`, so it timed 8,008 of the slice's 27,713 register clock pins. It now reads
the clock gates' mended copies and stops on any unclocked register clock pin, and has not yet run so on the final
layout.

Release 1.0 is commit 5ac9fb4 (runs, *Release 1.0*); it predates this round's mends.

## Targets

The run column is read from sign-off's output (`signoff run --record`, also in `runs/signoff.csv`; the partitions
from run L3, the top from L3b), the own checks on the L3b build (`make own-checks`, and `scripts/ir_levels.py` once
more after the top's sign-off had written its report) and the flow's reports in that build folder (not committed),
the bench column from the bench on this commit's RTL.

| target | limit | this RTL (bench; runs L3 and L3b) |
|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank +19.8 ps, engine +15.0 ps, top +14.9 ps (sign-off); flat +15.1 ps |
| hold at SS and FF, 8 ps | slack >= 0 | bank +9.3 ps, engine +5.8 ps, top +8.0 ps at FF (sign-off); flat functional +5.8 ps at FF (inside `u_engine`), +8.0 ps at SS; flat shift open: not run with every register clocked on this layout |
| clock slew at TT | at most 60 ps | bank 32.3, engine 22.9, top 32.6 ps (sign-off) |
| port skew at each level | within 50 ps of the mean | bank 19.3, engine 7.3, top 36.4 ps (sign-off) |
| clock arrival at port registers across the levels | within 50 ps of the slice's mean | 0 of the port registers outside at SS and FF; worst -46.5 ps at SS, -35.3 ps at FF |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0, on the RTL and with every level's final netlists |
| sustained workload, lines on random banks | >= 200 lookups per 100 cycles | 200: all 4,000 messages offered in 2,000 cycles taken, on the RTL and with every level's final netlists; answers within the window 1,999 per 1,000 cycles, lowest 100-cycle window 199 (seed 1; see weaknesses) |
| peak | three lookups a cycle | 3 in one cycle (a local miss, a remote snoop and a fill's replay in three banks), and in 3 cycles in a row, each answered at its latency alone (15, 9 and 15 cycles), on the RTL and with every level's final netlists |
| cells as placed | about 116,000 | 119,886 (4 x 16,035 + 31,468 + 24,278 at placement, fill, taps and macros aside) |
| SRAM macros | 16 | 16 |
| starting utilization | bank 52%, engine 56% | bank 51.93%, engine 55.98% (floorplan databases); top 79.74% with macros |
| outlines | bank 7,900, engine 9,000, top 55,000 um2 | 7,814, 8,463, 54,996 um2 |
| SLVT share | <= 35% at each level | bank 11.4%, engine 10.2%, top 6.4% (final databases) |
| routing | no overflow, no router marker | overflow 0 at every level's global route; 0 router markers on every level's final database; DRC and LVS pass at every level |
| static IR drop | 1% per partition, 2% at the top, 3% summed | bank 0.40%, engine 0.20%, top 1.34%; summed 1.74% (top and bank) and 1.55% (top and engine) |
| mutants and coverage | 26 of 30, 14 of 20; 90% of lines and branches | pass at every level (sign-off) |
| scan chains | flush through every chain; at most 1,250 flops a chain | flush passes on every level's final database: bank 4 chains of 991 and 992, engine 5 of 1,007 and 1,008, the slice 28 chains (the top's own of up to 1,122 flops, and 70 on `reg_clk`), 27,709 flops |
| four-state reset | no control output unknown after reset | passes on the RTL and with every level's final netlists |
| sign-off | SIGNOFF PASS at every level | PASS at every level (L3, L3b) |

## Open

Every level gives `SIGNOFF PASS` on the layout described under Status (L3 and L3b, built from an empty build
folder; `signoff/pending` is empty). Open:

- Flat timing in the shift mode, with every register clocked (see Status): not run on the final layout.

What remains is listed below as known weaknesses.

Known weaknesses:

- The sustained workload's figure counts the lookups that the slice takes, all 4,000 offered in the 2,000 counted
  cycles. Answers counted within the same window are 1,999 to 2,000 per 1,000 cycles on seeds 1 to 3, and the lowest
  100-cycle window of answers is 199, since a random burst into one bank delays some answers past the window's end.
  The stream makes one miss in four local requests.
- The proxy keeps two credits for each bank, so a third command from one bank within four cycles waits in the bank's
  output queue behind which the bank's other messages wait too; four let a burst of late merges overrun the engine's
  late answer queue.
- The top's flow and its sign-off time the partitions with the flow's views (`scan_en` free), which carry the scan
  paths; the functional views are the ones handed off.
- The top's placement times its clocks by two fixed figures read on earlier runs (the gates' lead of 100 ps, the
  median over T11's gates, which spread from 26.5 to 156.2 ps; the partitions' derate of +-54 ps from T11's mean
  insertion); a gate far from the median is timed too early or too late there.
- The ECO stage's incremental global routes write no congestion report, so the overflow after the ECO's repairs is
  not read; detailed routing ends with 0 markers, and DRC passes.
- The port-clock check follows the netlist, not case analysis, so in the functional mode it counts registers whose
  only partition port path runs through the scan output.
- The top's tree stage trims the gated branches with one batch of feeds from the clock port, so a late branch can
  stay, and after global routing it only adds delays.
- The top's clock tree leaves buffers that drive nothing (on T6l: three delay buffers of the feeds, two leaf
  buffers, one on `reg_clk` and five delay buffers in front of clock gates; runs, *The top's third ECO round*).
- Late merges from a home outside the specification's assumption (DR29); the slice assumes an exact home (DR20); with
  victim misses a bank can use 8 of its 10 entries (DR27); a socket must not evict a line during its own upgrade of
  it, which the interface states and no run checks.
- The SRAM has only a typical timing view, so every SRAM figure is an estimate; the bump field behind the top's IR
  figure is an assumption of the specification; the owned table has had no independent review of its own.
- The bench accepts a RETRY from a bank's snoop reserve but cannot require one. Two mutants of the registered line
  check's write path survive, since an entry written in the read's cycle waits for nothing at the take (DR31).
- The locked planned sizes (`cells` in the limits files: 42,000, 40,000 and 24,000) are twice the requirements'
  estimates (21,000, 20,000 and 12,000). This only widens the synthesis size bar, and it stays as locked.
- A partition's constraints still count its port budgets from the register that each session finds nearest the mean
  clock arrival, so a partition's written constraints (slow corner) can name another register than its sign-off
  takes at the fast corner. The slice times its partitions by their timing models, not their constraints; naming
  the partitions' registers would change every stage of both partitions and was not run.
- The top's ECO stage estimates the nets that it changes from their placement, which read optimistic on its long
  wires: +25.0, +23.7 and +13.2 ps before the first round's repair in L2b, L2c and L3b, and +1.7, -2.8 and -4.3 ps
  once routed. So it closes setup in its second round and not its first.
- The slice's constraints measure the named registers' offsets from the mean when they are read, and the budgets stay
  at those figures for the rest of the session. A session that reads them before its parasitics counts the ports
  from offsets taken with no wire. The detailed routing stage's own report is one such session: for `clk`, -41.6 to
  -26.1 ps on L3b against -5.9 to -2.4 ps in the ECO stage's first round. The repair on the global routes reads the
  constraints again on its estimates. An ECO round that moves a named register times its ports, for the rest of
  that round, with the offsets from before the move; the next round and sign-off measure again.
- The budgets move with the named registers' offsets, and their spread over the corners tightens every budget by
  that spread at some corner. On L3b's last ECO round that is up to 4.4 ps for `clk` (-7.65 to -3.25 ps) and 8.0 ps
  for `reg_clk` (-3.61 to +4.37 ps), on top of the 5 ps margin.
- `make own-checks` runs the IR check over the levels from the top's sign-off report, so it fails when run beside the
  top's sign-off before that has written its report (as in L1, L2c and L3b, where it passed when run once more afterwards).

## Closed

- The specification, the interface and the review table (DR1 to DR31); both Murphi models (`make model`).
- The full-size RTL of every level with this round's mends; the self-checking bench with twelve runs (some carrying
  several tests), the reset cases and the directed cases in `tests/cases/`, passing at every level with its coverage
  and mutant bars.
- Constraints by mode, with the partitions' port budgets derived from flat timing (specification, *Partition port
  budgets*). The slice's budgets count from one named register of each clock, the same in the flow, sign-off, the
  hand-off and flat timing, and move by that register's measured offsets from the mean clock arrival, so that they
  hold against the mean wherever the tree puts it (*Clock trees*).
- The flow from synthesis to GDS at every level, its ECO stage, scan insertion and the hand-off views, all rebuilt
  by `make` from committed files. No ECO script or patch stands outside the flow: every repair is a step of the ECO
  stage (`flow/scripts/eco.tcl` and the levels' `eco_*.tcl`).
- The kit's clock gates carry a falling-only CLK to GCLK arc whose condition disables their default arc once SE is
  held at 1, so a timer reading the kit's files passes no clock through a gate held open in the shift mode. Every
  session that times the shift mode reads copies with that condition removed, which `flow/scripts/liberty_mend.tcl`
  writes into `build/liberty/`: the hand-off session of a mode's constraints, flat timing and the port-clock check
  (sign-off mends the files that it reads in the same way; the flow's stages leave `scan_en` free and read the kit's
  files). Flat timing, the port-clock check and the hand-off stop when a register clock pin takes no clock in the
  mode that they time (`scripts/clock_reach.tcl`). `make clock-reach-dir_bank`, part of `make ci`, requires every
  register clock pin of the placed bank to take a clock in the shift mode with the copies, and the same check to fail
  with the kit's files, where 494 of the bank's 3,971 register clock pins take one.
- The engine's floorplan at the required 56% (55.98% at the start), placed at 60.4% and routed with no overflow and
  no router marker, with five scan chains of 1,007 and 1,008 flops; its floorplan check, scan flush, four-state reset
  check and bench figures pass on its final database and netlist.
- Runs L3 (partitions) and L3b (top), this RTL laid out at every level from an empty build folder: `SIGNOFF PASS` at
  `dir_bank`, `dir_engine` and `dir_slice`, and the own checks (scan flush of all 28 chains, flat timing in the
  functional mode, port clocks, IR over the levels, the floorplan checks on the
  floorplan and final databases, the four-state reset check and the bench figures on every level's final netlists).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog, and rumur (Debian package `rumur`) for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` with an empty HOME |
| `make ci` | lock, design, bench, mutants and coverage at every level, the bank through placement with its own checks and its clock reach in the shift mode, early sign-off runs on every level, the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | the two Murphi models (outside CI) |
| `make flow-STAGE-LEVEL` | one stage of one level: synth, floorplan, place, cts, grt, route, eco, gds, views |
| `make flow-check-LEVEL` | the starting utilization on the floorplan's database, and the floorplan, Vt and scan targets on the placed database (`CHECK_STAGE=6_eco` for the final one) |
| `make signoff` | every level rebuilt to GDS and judged in full, partitions first, then the own checks (scan flush, flat timing, port clocks, IR over the levels, the floorplan checks on the final databases, the four-state reset check and the bench figures on every level's netlists) |
| `make clock-reach-LEVEL` | every register clock pin of the level's placed database clocked in the shift mode with the clock gates' mended Liberty, and the same check failing with the kit's files |
| `make bench-figures` | the bench's latency, workload and peak runs on the RTL and with each level's final netlists |
| `make reset-x-netlists` | the four-state reset check with each level's final netlists |
| `make handoff` | GDS, abstract, functional Liberty at SS, TT and FF, netlist, SPEF and SDC of every level into `build/handoff/` (see *Integration notes*) |

`build/` is a link to a folder under /var/cache, made by hand and never committed; every stage is redone when the
content of its inputs changes, never for a date alone, so a later `make` reuses what an earlier one built from the
same inputs. Each level's thread count is pinned in `flow/flow.mk` (the partitions 7, the top 14; `FLOW_THREADS` on
make's command line sets every level's at once), since a stage's result repeats exactly only at the same count.
