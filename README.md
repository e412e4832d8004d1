# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![routed top level of the release run: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_release.png)

The picture is the release run's final top database, drawn by `flow/scripts/layout_image.tcl` and
`flow/scripts/layout_image.py` (SLVT cells red, RVT blue, LVT yellow, registers green, partitions grey).

The documents, in doc/: *Coherence directory slice specification* (the plan, with its floorplan, clocking and RTL
freeze), *Directory slice interface* (ports, messages and registers), *Integration notes* (placing the slice and
closing its boundary), *Design review* (the review table) and *Model checking of the directory protocol*. The run table
and run records are in runs/.

## Release 1.0

Release 1.0 is commit 5ac9fb4. Its figures come from `make signoff` on a fresh clone of the repository with an empty
build folder (run R1, runs, *Release 1.0*), made in four invocations of the Makefile's targets in that clone while it
moved forward to 5ac9fb4; every stage is keyed on the content of its inputs, so what an earlier invocation built was
reused only where its inputs were the same at 5ac9fb4.

Every level gives `SIGNOFF PASS`: `dir_bank` (setup +7.5 ps, hold +9.9 ps), `dir_engine` (+17.5 ps, +6.6 ps) and the
`dir_slice` top (+13.6 ps at SS, +9.3 ps at FF, IR 1.54%, DRC and LVS passing, no router marker). signoff's release
bars (`signoff run --release` on R1's databases) pass at every level too.

**The design is not signed off as a whole.** Three of the project's own checks fail on the release build, each listed
in `signoff/pending` with its figure and cause: flat timing across the levels (setup -3.2 ps and hold -2.9 ps at the
top's paths into and out of bank 0, where each level's own run passes), the clock arrival at the registers on
partition port paths (206 of 6,231 outside +-50 ps of the mean at SS), and the engine's floorplan targets
(utilization after placement 60.1% against 56% +-3, four scan chains of 1,260 and 1,261 flops against the cap of
1,250).

## Since release 1.0: the partitions' timing views corrected, the top rebuilt and the engine given a fifth scan chain (runs T7 to T13b)

Run T7 rebuilt the top's clock tree around R1's partitions (runs, *The top's clock tree around the partitions' pins
and the merge buffers' gates (T7)*) and brought the port-clock check from 206 registers outside the window to 4, but
failed sign-off, and flat timing got worse. Read side by side, the flat misses lay in the partitions' timing views:
their launch arcs were taken at an ideal clock edge and from the latest path, and served the early path too. Run T8
(runs, *The partitions' timing views at the clock pin's slew, early views, and the top rebuilt around them (T8)*)
writes each view with the slew of the top's pin buffer at the clock pin and gives it an early twin for min delays,
and rebuilt the top from its floorplan with T7's tree stage, its faults fixed: flat timing passed, but its top failed
sign-off's routing check on one M2 marker beside the engine's abstract, and its ECO stage had passed 215 router
markers on.

Runs T9 and T10 (runs, *The top with routing keep-outs along the partitions' edges and the ECO stage's marker test
(T9, T10)*) put 0.1 um routing keep-outs on M2 and M3 along the partitions' edges into the top's floorplan, route
every net again in each ECO round at the top, repair slew to its margin in every such round, and make the ECO stage
route a database with router markers again instead of passing it on. T9's top routed with no marker but left 18
scan enable pins over the slew limit; T10 took T9's routed top through the changed ECO stage. **On the T10 build
every level gives `SIGNOFF PASS`** (bank and engine as R1, whose ECO stages rerun with the new test gave their
databases byte for byte; top setup +11.6 ps at SS, hold +4.1 ps at FF, IR 1.35%, DRC and LVS passing, 0 router
markers), and **flat timing passes** (func setup +11.6 ps at SS, hold +4.1 ps at FF; shift passes).

Run T11 (runs, *The top's tree balanced against the mean of all its registers (T11), and the five-chain engine
(N17, T12)*) took the T10 build from the top's tree stage again, with the partitions balanced against the mean of all
the top's registers instead of the top registers that talk to each partition's pins. **On the T11 build every level
gives `SIGNOFF PASS`** (bank and engine as R1; top setup +23.2 ps at SS, hold +4.7 ps at FF, IR 1.35%, DRC and LVS
passing, 0 router markers), **flat timing passes** (func setup +17.5 ps at SS, hold +2.5 ps at FF; shift passes) and
**the port-clock check passes** (0 of 6,231 registers on partition port paths outside +-50 ps of the slice's mean at
SS and FF; T10: 1, R1: 206).

Runs N17 to T13b (runs, the T11 record and *The top placed against its clocks as the tree builds them, with the
five-chain engine (T13)*) give the engine a fifth scan chain through new scan ports on the engine and the top, and
hold the engine's placement repair to BUFx5 and smaller (N17: 58.3% placed, chains of 1,008 and 1,009 flops, where R1
had 60.1% and four chains of 1,260 and 1,261). The top rebuilt around it missed setup by 57 to 68 ps at global route
(T12, T12b): its placement, timed with ideal clocks and placed for wire length alone, read the banks' paths into
`u_lf_merge` 130 to 220 ps better than the built tree did. The top's placement now times its clocks as the tree
builds them (clock gates 100 ps ahead of their registers, the partitions' clock pins +-54 ps of derate, in
`flow/dir_slice/placement_clocks.tcl`) and places timing-driven: T13 read -14.2 ps at global route with no overflow.
Its first sign-off failed port skew on one register (`u_reset.core_rst_n`, 56.0 ps from the mean against 50), which
the top's ECO stage now moves up the tree (T13b).

**On the T13b build every level gives `SIGNOFF PASS` and every own check passes**: bank (R1's database, signed off
again in that build folder: setup +7.5 ps, hold +9.9 ps), engine (N17: +12.1 ps, +7.2 ps) and top (setup +11.0 ps at
SS, hold +8.1 ps at FF, IR 1.35%, DRC and LVS passing, 0 router markers); flat timing (func +11.0 ps at SS and +3.5 ps
at FF, shift passing), port clocks (0 of 6,234 outside), scan flush of all 28 chains, IR over the levels, the
floorplan checks of all three levels, the four-state reset check and the bench figures. Main's flow is T13b's (commit
a669f88).

**The design is not yet signed off from one clean-checkout `make signoff` of this flow.** The T13b build is a
stage-by-stage one: its bank is R1's database (built by `make signoff` from an empty build folder, and rebuilt byte
for byte at every stage by a clean checkout in this round), its engine N17's (built by make from synthesis in a
folder of its own), its top built by make from synthesis in that folder (T13), with its ECO stage run again (T13b);
sign-off ran at each level with its own `--out` in that folder (the top's with `--record`), and the own checks as
the steps of `make own-checks` one by one. A `make signoff` of this flow on a fresh clone with an empty build folder
(runs, the T13 record) has rebuilt every level's databases byte for byte as the T13b build's, from global placement
to the top's ECO stage, and its sign-off runs gave `SIGNOFF PASS` at every level (the record checks passing against
the recorded figures of R1's bank, N17's engine and T13b's top); its own checks were running when this was
written (run R2). Release 1.0 stays commit 5ac9fb4.

![routed top level of run T13b: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_t13.png)

The picture is T13b's final top database, drawn as the release picture is.

## Targets

Figures are from the T13b build (flow of commit a669f88: R1's bank, N17's engine, T13b's top) unless a run is named.
The T13 record (runs, *The top placed against its clocks as the tree builds them, with the five-chain engine (T13)*),
the T11 record (N17) and the release record (runs, *Release 1.0*) carry them, read from sign-off's reports and the own
checks' output, which are not committed. `runs/signoff.csv` holds the figures that sign-off recorded: the bank's on
R1's database, the engine's on N17's, the top's on T13b's (`signoff run --record`, each of which gave `SIGNOFF
PASS`).

| target | limit | measured (T13b build) | source |
|---|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank +7.5 ps, engine +12.1 ps, top +11.0 ps; flat +11.0 ps | sign-off, `scripts/flat_timing.tcl` |
| hold at SS and FF, 8 ps | slack >= 0 | bank +9.9 ps, engine +7.2 ps, top +8.1 ps (FF); flat +3.5 ps at FF | sign-off, flat timing |
| shift mode, 100 MHz | slack >= 0 | every level passes; flat setup +483.1 ps, hold +7.2 ps | sign-off, flat timing |
| clock slew at TT | at most 60 ps | bank 43.7, engine 19.3, top **58.5** ps (`u_reset.core_rst_n`, see Open) | sign-off |
| port skew at each level | within 50 ps of the mean | bank 36.3, engine 7.9, top 36.7 ps (SS) | sign-off |
| clock arrival at port registers across the levels | within 50 ps of the slice's mean | 0 of 6,234 outside at SS and at FF; span 92.4 ps at SS, worst **+49.9 ps** (T11: 0 outside, worst -37.3 ps; R1: 206) | `scripts/port_clocks.tcl` |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0, on the RTL and with each level's final netlists | bench `test=latency`, `make bench-figures` |
| sustained workload | >= 200 lookups per 100 cycles | 200 on the RTL and with each level's final netlists | bench `test=workload` |
| cells as placed | about 116,000 | 116,948 (4 x 15,864 + 31,549 + 21,943, fill and taps aside) | floorplan check |
| SRAM macros | 16 | 16 | RTL |
| starting utilization | bank 52%, engine 56% (+-3 after placement) | bank 52.7%, engine 58.3% (R1: 60.1%) | floorplan check |
| outlines | bank 7,900, engine 8,800, top 55,000 um2 | 7,814, 8,791, 54,996 um2 | sign-off |
| top outline | aspect <= 1.25, channels <= 12 um | 1.12 (221.4 x 248.4 um), channels 10.15 to 10.26 um | floorplan |
| SLVT share | <= 35% at each level | bank 11.6%, engine 9.9%, top 5.4% (placed) | floorplan check |
| routing | no overflow, no router marker | global route overflow 0 at every level at the stage's final congestion report; 0 router markers at every level; DRC and LVS pass | flow logs, sign-off |
| static IR drop | 1% per partition, 2% at the top, 3% summed | bank 0.33%, engine 0.22%, top 1.35%; summed 1.68% and 1.58% | sign-off, `scripts/ir_levels.py` |
| power at TT, workload | (reported) | bank 37.8 mW, engine 13.5 mW, slice 172.4 mW | sign-off |
| mutants | 26 of 30, 14 of 20 | bank 90% and 100%, engine 86.7% and 85%, top 90% and 100% | sign-off |
| coverage | 90% of lines and branches | bank 99.8% and 98.9%, engine 97.2% and 97.2%, top 99.8% and 98.9% | sign-off |
| scan chains | flush through every chain; at most 1,250 flops a chain | flush passes: 28 chains, 26,696 flops; bank 991, engine 1,008 and 1,009, top 954 to 955 and 70 | `scripts/scan_flush.sh`, floorplan check |
| four-state reset | no control output unknown after reset | passes on the RTL and with each level's netlists | `tb/reset_x.sh` |
| sign-off | SIGNOFF PASS at every level | PASS at every level | sign-off |

## Open

- No `make signoff` of this flow from a clean checkout has finished yet: the T13b build reused R1's bank and N17's
  engine and built the top by make stage by stage (see above). One on a fresh clone (run R2) has reproduced every
  level's databases byte for byte and gives `SIGNOFF PASS` at every level; its own checks were running when this was
  written. `signoff/pending` lists no item.

Known weaknesses:

- Two figures of the T13b build sit close to their bars: the top's clock slew, 58.5 ps at TT against 60, at
  `u_reset.core_rst_n`, whose clock pin the ECO stage moved onto the long wire above its old leaf to bring it from
  56.0 ps after the mean to within the port-skew bar (the stage's clock-slew split, which follows the move, read the
  new connection without its wire); and the port-clock check's worst register, +49.9 ps from the slice's mean at SS
  against +-50 (`u_prx_merge.g_bank[1].u_buffer.read_pointer`).
- The top's placement times its clocks by two fixed figures read on earlier runs (the gates' lead of 100 ps, the
  median over T11's gates, which spread from 26.5 to 156.2 ps; the partitions' derate of +-54 ps from T11's mean
  insertion); a gate far from the median is timed too early or too late there.
- The ECO stage's incremental global routes write no congestion report, so the overflow after the top's repairs is
  not read; detailed routing ended with 0 markers, and DRC passes.
- The port-clock check follows the netlist, not case analysis, so in the functional mode it counts registers whose
  only partition port path runs through the scan output (one per bank, 45 to 56 ps after the mean on T6l).
- The top's tree stage trims the gated branches with one batch of feeds from the clock port, so a late branch can
  stay (+35.2 ps on placement estimates on T8), and after global routing it only adds delays, so branches that took
  delays at the tree stage read up to +41.8 ps late on T8 (runs, the T8 record); neither put a register outside the
  port-clock window there.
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

## Closed

- The specification, the interface and the review table (DR1 to DR31); both Murphi models (`make model`).
- The full-size RTL of every level, frozen at commit bba3ddd apart from the changes named in their commits; the
  self-checking bench with twelve runs, the reset cases and the directed cases in `tests/cases/`, passing at every
  level with its coverage and mutant bars in CI.
- Constraints by mode, with the partitions' port budgets derived from flat timing (specification, *Partition port
  budgets*) and the slice's budgets counted from the top's register (*Clock trees*).
- The flow from synthesis to GDS at every level, its ECO stage, scan insertion and the hand-off views, all rebuilt
  by `make` from committed files.
- Flat timing across the levels (own check): func setup +11.0 ps at SS and hold +3.5 ps at FF, shift passing, on
  the T13b build (T11: +17.5 / +2.5 ps), with the partitions' views written at the clock pin's slew and early views
  for min delays (T8).
- Clock arrival at the registers on partition port paths across the levels (own check): 0 of 6,234 outside +-50 ps
  of the slice's mean at SS and FF on the T13b build (T11: 0 of 6,231), with the top's tree balancing each partition
  against the mean of all the top's registers (T11; five attempts before it, runs, *Clock arrival at the port
  registers across the levels* and the T7 to T10 records).
- The engine's floorplan targets (own check): 58.3% after placement and five scan chains of 1,008 and 1,009 flops on
  N17 (R1: 60.1% and four chains of 1,260 and 1,261), with the top built around it closing at every check (T13b).
- `SIGNOFF PASS` at every level and every own check passing on the T13b build (see above).
- `SIGNOFF PASS` at every level from a clean checkout (run R1), with scan flush through all 27 chains, the four-state
  reset check and the bench's latency (9 cycles, spread 0) and workload (200 lookups per 100 cycles) figures on the
  RTL and with every level's final netlists, IR over the levels, and the hand-off views (`make handoff`) built from
  that build.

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
| `make flow-check-LEVEL` | the floorplan and scan targets on the placed database |
| `make signoff` | every level rebuilt to GDS and judged in full, partitions first, then the own checks (scan flush, flat timing, port clocks, IR over the levels, floorplan targets, the four-state reset check and the bench figures on every level's netlists) |
| `make bench-figures` | the bench's latency and workload runs on the RTL and with each level's final netlists |
| `make reset-x-netlists` | the four-state reset check with each level's final netlists |
| `make handoff` | GDS, abstract, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level into `build/handoff/` (see *Integration notes*) |

`build/` is a link to a folder under /var/cache, made by hand and never committed; every stage is redone when the
content of its inputs changes, never for a date alone, so a later `make` reuses what an earlier one built from the
same inputs. The release run's last invocation (`make -j3 FLOW_THREADS=10 SIGNOFF_THREADS=4 signoff`, with
the partitions and the top's stages up to detailed route already built) took 2 h 33 min on 15 cores and ended with status 2, since own checks fail; the partitions'
part had taken 1 h 48 min at 4 threads a stage, and the top from synthesis to detailed route 32 minutes at 8 and 12.
Each level's thread count is pinned in `flow/flow.mk` (the partitions 4, the top 10; `FLOW_THREADS` on make's command
line sets every level's at once), since a stage's result repeats exactly only at the same count, and not always then: the bank's and the engine's tree
stages at 4 threads gave R1's databases byte for byte in one run, and the bank's at 14 another one (runs, the T7
record); in T8's build the bank's tree stage at 4 threads wrote a database whose bytes differ from R1's with the same
log apart from run times, and the engine's gave R1's bytes again (runs, the T8 record); with the ECO stage's new
skip test both partitions' ECO stages at 4 threads gave R1's databases byte for byte (the T9/T10 record). T9's top
took 3 h 3 min from its floorplan to its layout at 10 threads, with those two ECO stages running beside it, and
T10's ECO stage 37 minutes; T11's top from its tree stage to its layout took about 1 h 40 min at 10 threads (tree 8
minutes, global route and its repairs 12, detailed route 47, one ECO round and the GDS 39), with the engine's run
N17 beside it at 4. T13's top from synthesis to its layout took about 1 h 45 min at 10 threads (synthesis to placement 7
minutes, tree 7, global route and its repairs 8, detailed route 44, one ECO round and the GDS 39), with other runs
beside it; T13b's ECO stage and GDS 41 minutes.
