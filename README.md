# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![routed top level of run L2c: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_l2c.png)

The picture is run L2c's final top database, drawn by `flow/scripts/layout_image.tcl` and `flow/scripts/layout_image.py`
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

Run L1 laid this design out once, from synthesis, at every level: the partitions' stages up to detailed routing ran on
the flow and RTL of commit 70a2268 (the RTL change of 8acabdd gave the bank the same netlist byte for byte), the
engine's ECO stage on d48b7a3's flow and the bank's on a48afd3's. Run L2 laid the top out again, from synthesis, with
this commit's constraints, which count the slice's port budgets from one named register of each clock: its netlist
(but for the source paths in its attributes), floorplan and legal placement came out as L1's, its clock tree stage,
whose repair reads the new budgets, did not, and its stages up to detailed routing ran on this commit's flow
but for the top's ECO repair, whose stage ran on this commit's flow as run L2c (runs, *One reference register for each
clock of the slice's ports (L2, L2b, L2c)*). Every level gives **`SIGNOFF PASS`**, each run with `--record`:

- `dir_bank` (L1b): 28 checks; setup +19.8 ps at SS, hold +9.3 ps at FF, power 37.6 mW.
- `dir_engine` (L1b): 27 checks; setup +15.0 ps at SS, hold +5.8 ps at FF, power 13.4 mW.
- `dir_slice` (L2c): 29 checks; setup +19.8 ps at SS, hold +7.1 ps at FF, port skew 40.5 ps, clock slew 31.5 ps, IR 1.34%,
  DRC and LVS passing, power 171.9 mW.

Every own check passes on the L1b partitions and the L2c top (`make own-checks`, and `scripts/ir_levels.py` once more
after the top's sign-off had written its report), flat timing in both modes with the constraints that are handed off
among them. Release 1.0 is commit 5ac9fb4 (runs, *Release 1.0*); it predates this round's mends.

## Targets

The run column is read from sign-off's output (`signoff run --record`, also in `runs/signoff.csv`; the partitions
from run L1b, the top from L2c), the own checks on the L2c build (`make own-checks`, and `scripts/ir_levels.py` once
more after the top's sign-off had written its report) and the flow's reports in that build folder (not committed),
the bench column from the bench on this commit's RTL.

| target | limit | this RTL (bench; runs L1b and L2c) |
|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank +19.8 ps, engine +15.0 ps, top +19.8 ps (sign-off); flat +15.1 ps |
| hold at SS and FF, 8 ps | slack >= 0 | bank +9.3 ps, engine +5.8 ps, top +7.1 ps at FF (sign-off); flat +4.1 ps at FF (inside `u_bank2`), +8.8 ps at SS; shift passes (+4.1 ps at FF) |
| clock slew at TT | at most 60 ps | bank 32.3, engine 22.9, top 31.5 ps (sign-off) |
| port skew at each level | within 50 ps of the mean | bank 19.3, engine 7.3, top 40.5 ps (sign-off) |
| clock arrival at port registers across the levels | within 50 ps of the slice's mean | 0 of the port registers outside at SS and FF; worst -37.7 ps at SS, -32.6 ps at FF |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0, on the RTL and with every level's final netlists |
| sustained workload, lines on random banks | >= 200 lookups per 100 cycles | 200: all 4,000 messages offered in 2,000 cycles taken, on the RTL and with every level's final netlists; answers within the window 1,999 per 1,000 cycles, lowest 100-cycle window 199 (seed 1; see weaknesses) |
| peak | three lookups a cycle | 3 in one cycle (a local miss, a remote snoop and a fill's replay in three banks), and in 3 cycles in a row, each answered at its latency alone (15, 9 and 15 cycles), on the RTL and with every level's final netlists |
| cells as placed | about 116,000 | 119,886 (4 x 16,035 + 31,468 + 24,278 at placement, fill, taps and macros aside) |
| SRAM macros | 16 | 16 |
| starting utilization | bank 52%, engine 56% | bank 51.93%, engine 55.98% (floorplan databases); top 79.74% with macros |
| outlines | bank 7,900, engine 9,000, top 55,000 um2 | 7,814, 8,463, 54,996 um2 |
| SLVT share | <= 35% at each level | bank 11.4%, engine 10.2%, top 6.8% (final databases) |
| routing | no overflow, no router marker | overflow 0 at the partitions' global routes, a total of 16 at the top's (L2; see weaknesses); 0 router markers on every level's final database; DRC and LVS pass at every level |
| static IR drop | 1% per partition, 2% at the top, 3% summed | bank 0.40%, engine 0.20%, top 1.34%; summed 1.74% (top and bank) and 1.55% (top and engine) |
| mutants and coverage | 26 of 30, 14 of 20; 90% of lines and branches | pass at every level (sign-off) |
| scan chains | flush through every chain; at most 1,250 flops a chain | flush passes on every level's final database: bank 4 chains of 991 and 992, engine 5 of 1,007 and 1,008, the slice 28 chains (the top's own of up to 1,122 flops, and 70 on `reg_clk`), 27,709 flops |
| four-state reset | no control output unknown after reset | passes on the RTL and with every level's final netlists |
| sign-off | SIGNOFF PASS at every level | PASS at every level |

## Open

No target is open: every level gives `SIGNOFF PASS` on the layout described under Status, and every own check passes
on it (`signoff/pending` is empty). What remains is listed below as known weaknesses.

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
- The top's ECO stage estimates the nets that it changes from their placement, which read 20 to 25 ps optimistic
  on its long wires in L2b and L2c (+25.0 and +23.7 ps before the first round's repair, +1.7 and -2.8 ps routed), so
  it closes setup in its second round and not its first.
- The named reference registers are held near the mean by the ECO stage from each round's arrivals before that
  round's routing, which moves the clock wires again by a few ps; only sign-off's `sdc` check reads the result. No
  register of `reg_clk` lies within 3.5 ps of the mean at FF on L2's tree.
- The top's global route of L2 ends with a total overflow of 16 (at most 2 tracks on one edge; M4 12, M6 4), which the flow passes on
  to detailed routing; every level's routed database has 0 router markers and passes DRC.
- `make own-checks` runs the IR check over the levels from the top's sign-off report, so it fails when run beside the
  top's sign-off before that has written its report (as in L1 and L2c, where it passed when run once more afterwards).

## Closed

- The specification, the interface and the review table (DR1 to DR31); both Murphi models (`make model`).
- The full-size RTL of every level with this round's mends; the self-checking bench with twelve runs (some carrying
  several tests), the reset cases and the directed cases in `tests/cases/`, passing at every level with its coverage
  and mutant bars.
- Constraints by mode, with the partitions' port budgets derived from flat timing (specification, *Partition port
  budgets*) and the slice's budgets counted from one named register of each clock, the same in the flow, sign-off,
  the hand-off and flat timing (*Clock trees*).
- The flow from synthesis to GDS at every level, its ECO stage, scan insertion and the hand-off views, all rebuilt
  by `make` from committed files. No ECO script or patch stands outside the flow: every repair is a step of the ECO
  stage (`flow/scripts/eco.tcl` and the levels' `eco_*.tcl`).
- The engine's floorplan at the required 56% (55.98% at the start), placed at 60.4% and routed with no overflow and
  no router marker, with five scan chains of 1,007 and 1,008 flops; its floorplan check, scan flush, four-state reset
  check and bench figures pass on its final database and netlist.
- Runs L1b (partitions) and L2c (top), this RTL laid out at every level: `SIGNOFF PASS` at `dir_bank`, `dir_engine`
  and `dir_slice`, and the own checks (scan flush of all 28 chains, flat timing in both modes, port clocks, IR over
  the levels, the floorplan checks on the floorplan and final databases, the four-state reset check and the bench
  figures on every level's final netlists).

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only `SIGNOFF PASS` is signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, OpenROAD and OpenSTA (`sta`), Yosys with
`read_slang`, KLayout, Verilator, Icarus Verilog, and rumur (Debian package `rumur`) for `make model`.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: `make ci` with an empty HOME |
| `make ci` | lock, design, bench, mutants and coverage at every level, the bank through placement with its own checks, early sign-off runs on every level, the four-state reset check |
| `make bench` | `signoff run --only lock,design,bench` at every level |
| `make model` | the two Murphi models (outside CI) |
| `make flow-STAGE-LEVEL` | one stage of one level: synth, floorplan, place, cts, grt, route, eco, gds, views |
| `make flow-check-LEVEL` | the starting utilization on the floorplan's database, and the floorplan, Vt and scan targets on the placed database (`CHECK_STAGE=6_eco` for the final one) |
| `make signoff` | every level rebuilt to GDS and judged in full, partitions first, then the own checks (scan flush, flat timing, port clocks, IR over the levels, the floorplan checks on the final databases, the four-state reset check and the bench figures on every level's netlists) |
| `make bench-figures` | the bench's latency, workload and peak runs on the RTL and with each level's final netlists |
| `make reset-x-netlists` | the four-state reset check with each level's final netlists |
| `make handoff` | GDS, abstract, functional Liberty at SS, TT and FF, netlist, SPEF and SDC of every level into `build/handoff/` (see *Integration notes*) |

`build/` is a link to a folder under /var/cache, made by hand and never committed; every stage is redone when the
content of its inputs changes, never for a date alone, so a later `make` reuses what an earlier one built from the
same inputs. Each level's thread count is pinned in `flow/flow.mk` (the partitions 7, the top 14; `FLOW_THREADS` on
make's command line sets every level's at once), since a stage's result repeats exactly only at the same count.
