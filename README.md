# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![routed top level of run L1: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_l1.png)

The picture is run L1's final top database, drawn by `flow/scripts/layout_image.tcl` and `flow/scripts/layout_image.py`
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
engine's ECO stage on d48b7a3's flow, the bank's on a48afd3's, and the top's stages on 945fee9's flow (the same flow
files as this commit). Every level gives **`SIGNOFF PASS`**, each run with `--record`:

- `dir_bank`: 28 checks; setup +19.8 ps at SS, hold +9.3 ps at FF, power 37.6 mW.
- `dir_engine`: 27 checks; setup +15.0 ps at SS, hold +5.8 ps at FF, power 13.4 mW.
- `dir_slice`: 29 checks; setup +16.1 ps at SS, hold +8.1 ps at FF, port skew 39.2 ps, clock slew 31.8 ps, IR 1.34%,
  DRC and LVS passing, power 171.7 mW.

Every own check passes on the L1 build except one: **flat timing misses hold by 0.6 ps** in the functional mode at the
fast corner, on the register port's input `reg_wdata[11]` into `u_reg_port.held_wdata[11]`, timed against the top's
written constraints (see Open and `signoff/pending`). The design is therefore not closed at every target. Release 1.0
is commit 5ac9fb4 (runs, *Release 1.0*); it predates this round's mends.

## Targets

The L1 column is read from sign-off's output (`signoff run --record`, also in `runs/signoff.csv`), the own checks
(`make own-checks`, and `scripts/ir_levels.py` once more after the top's sign-off had written its report) and the
flow's reports in the L1 build folder (not committed), the bench column from the bench on this commit's RTL.

| target | limit | this RTL (bench, run L1) |
|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank +19.8 ps, engine +15.0 ps, top +16.1 ps (sign-off); flat +15.1 ps |
| hold at SS and FF, 8 ps | slack >= 0 | bank +9.3 ps, engine +5.8 ps, top +8.1 ps at FF (sign-off); **flat -0.6 ps at FF** (`reg_wdata[11]`, a miss), +16.6 ps at SS; shift passes |
| clock slew at TT | at most 60 ps | bank 32.3, engine 22.9, top 31.8 ps (sign-off) |
| port skew at each level | within 50 ps of the mean | bank 19.3, engine 7.3, top 39.2 ps (sign-off) |
| clock arrival at port registers across the levels | within 50 ps of the slice's mean | 0 of the port registers outside at SS and FF; worst -41.8 ps at SS, -32.8 ps at FF |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0, on the RTL and with every level's final netlists |
| sustained workload, lines on random banks | >= 200 lookups per 100 cycles | 200: all 4,000 messages offered in 2,000 cycles taken, on the RTL and with every level's final netlists; answers within the window 1,999 per 1,000 cycles, lowest 100-cycle window 199 (seed 1; see weaknesses) |
| peak | three lookups a cycle | 3 in one cycle (a local miss, a remote snoop and a fill's replay in three banks), and in 3 cycles in a row, each answered at its latency alone (15, 9 and 15 cycles), on the RTL and with every level's final netlists |
| cells as placed | about 116,000 | 119,886 (4 x 16,035 + 31,468 + 24,278 at placement, fill, taps and macros aside) |
| SRAM macros | 16 | 16 |
| starting utilization | bank 52%, engine 56% | bank 51.93%, engine 55.98% (floorplan databases); top 79.74% with macros |
| outlines | bank 7,900, engine 9,000, top 55,000 um2 | 7,814, 8,463, 54,996 um2 |
| SLVT share | <= 35% at each level | bank 11.4%, engine 10.2%, top 6.2% (final databases) |
| routing | no overflow, no router marker | overflow 0 at every level's global route; 0 router markers on every level's final database; DRC and LVS pass at every level |
| static IR drop | 1% per partition, 2% at the top, 3% summed | bank 0.40%, engine 0.20%, top 1.34%; summed 1.74% (top and bank) and 1.55% (top and engine) |
| mutants and coverage | 26 of 30, 14 of 20; 90% of lines and branches | pass at every level (sign-off) |
| scan chains | flush through every chain; at most 1,250 flops a chain | flush passes on every level's final database: bank 4 chains of 991 and 992, engine 5 of 1,007 and 1,008, the slice 28 chains (the top's own of up to 1,122 flops, and 70 on `reg_clk`), 27,709 flops |
| four-state reset | no control output unknown after reset | passes on the RTL and with every level's final netlists |
| sign-off | SIGNOFF PASS at every level | PASS at every level |

## Open

- **Flat timing, hold at the fast corner: -0.6 ps** (own check, `scripts/flat_timing.tcl`, `signoff/pending`). The
  path runs from the register port's input `reg_wdata[11]` (minimum input delay 0) to `u_reg_port.held_wdata[11]`.
  The slice's constraints count the register port's inputs from the register at the mean clock arrival of `reg_clk`
  (*Clock trees*), and each tool session finds that register itself: the top's written constraints, which flat timing
  reads, name `u_reg_port.held_address[6]` (clock at 147.4 ps at FF), while sign-off's session takes
  `u_reg_port.reg_rdata[3]` (156.3 ps) and reads +8.3 ps on the same path. The capture register's gated branch
  arrives 13.5 ps after the written reference. Every other figure of flat timing passes (setup +15.1 ps at SS, hold
  +16.6 ps at SS, paths across the partitions' edges +22.0 and +9.0 ps, shift mode). Next: name the reference register
  once, in the constraints that the flow, sign-off and the hand-off share, and repair the top's hold against it in an
  ECO round.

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
- `make own-checks` runs the IR check over the levels from the top's sign-off report, so it fails when run beside the
  top's sign-off before that has written its report (as in L1, where it passed when run once more afterwards).

## Closed

- The specification, the interface and the review table (DR1 to DR31); both Murphi models (`make model`).
- The full-size RTL of every level with this round's mends; the self-checking bench with twelve runs (some carrying
  several tests), the reset cases and the directed cases in `tests/cases/`, passing at every level with its coverage
  and mutant bars.
- Constraints by mode, with the partitions' port budgets derived from flat timing (specification, *Partition port
  budgets*) and the slice's budgets counted from the top's register (*Clock trees*).
- The flow from synthesis to GDS at every level, its ECO stage, scan insertion and the hand-off views, all rebuilt
  by `make` from committed files. No ECO script or patch stands outside the flow: every repair is a step of the ECO
  stage (`flow/scripts/eco.tcl` and the levels' `eco_*.tcl`).
- The engine's floorplan at the required 56% (55.98% at the start), placed at 60.4% and routed with no overflow and
  no router marker, with five scan chains of 1,007 and 1,008 flops; its floorplan check, scan flush, four-state reset
  check and bench figures pass on its final database and netlist.
- Run L1, this RTL laid out once at every level: `SIGNOFF PASS` at `dir_bank`, `dir_engine` and `dir_slice`, and every
  own check but flat timing's hold at the fast corner (scan flush of all 28 chains, port clocks, IR over the levels,
  the floorplan checks on the floorplan and final databases, the four-state reset check and the bench figures on every
  level's final netlists).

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
