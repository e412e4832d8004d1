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

## Since release 1.0: the partitions' timing views corrected and the top rebuilt (runs T7 and T8)

Run T7 rebuilt the top from its tree stage on, around R1's partitions, with a changed tree stage: a buffer beside each
partition's clock pin, the top's clock gates at the centre of their registers, gates that stay late fed from the clock
port like the partitions, and early gated branches delayed again after global routing (runs, *The top's clock tree
around the partitions' pins and the merge buffers' gates (T7)*). It brought the port-clock check from 206 registers
outside the window to 4, but failed sign-off (drop 2.22% beside the clock port), and flat timing got worse. Read side
by side, the flat misses lay in the partitions' timing views: their launch arcs were taken at an ideal clock edge and
from the latest path, and served the early path too.

Run T8 (runs, *The partitions' timing views at the clock pin's slew, early views, and the top rebuilt around them
(T8)*) writes each view with the slew of the top's pin buffer at the clock pin and gives it an early twin for min
delays, and rebuilds the top from its floorplan around R1's partitions with T7's tree stage, its faults fixed. On T8,
**flat timing passes** (func setup +17.0 ps at SS, hold +6.6 ps at FF; shift passes) and the **port-clock check
leaves 1 register outside the window** (+51.0 ps at SS, bank 1's scan-output register; 0 at FF). But T8's top is not
signed off: of sign-off's checks, 27 pass (setup +13.7 ps at SS, hold +4.1 ps at FF, IR 1.35%, clocks, DRC, LVS,
equivalence with its 33 clock-gate copies among them), and two fail: routing, on one M2 spacing marker between a scan
net and the engine's abstract at its west edge, and the record of R1's figures, which T8 is not. The ECO stage also
passed 215 router markers of its second round on, because the test that skips its third round looks at timing alone. Main's flow is the release's again (T8's flow is commit adf383a),
so `make signoff` rebuilds release 1.0's design; the next step is that skip test, an M2 keep-out along the
partitions' edges at the top, and one clean `make signoff` with T8's flow.

## Targets

Figures are from run R1 (commit 5ac9fb4) unless a run is named. The release record (runs, *Release 1.0*) carries them,
read from sign-off's reports and the own checks' output of that run, which are not committed. `runs/signoff.csv` holds
the figures that sign-off recorded on R1's databases: `signoff run --record` at each level, each with its own
`--out`, in the release run's clone and build folder after the release run, gave `SIGNOFF PASS` at every level
again.

| target | limit | measured (R1, 5ac9fb4) | source |
|---|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank +7.5 ps, engine +17.5 ps, top +13.6 ps; flat **-3.2 ps** (a miss; T6l with B7 and N16: +6.5 ps) | sign-off, `scripts/flat_timing.tcl` |
| hold at SS and FF, 8 ps | slack >= 0 | bank +9.9 ps, engine +6.6 ps, top +9.3 ps (FF); flat **-2.9 ps** at FF on 12 endpoints (a miss; T6l: +3.2 ps) | sign-off, flat timing |
| shift mode, 100 MHz | slack >= 0 | every level passes; flat setup +311.5 ps, hold +6.6 ps | sign-off, flat timing |
| clock slew at TT | at most 60 ps | bank 43.7, engine 23.5, top 44.7 ps | sign-off |
| port skew at each level | within 50 ps of the mean | bank 36.3, engine 11.0, top 34.9 ps | sign-off |
| clock arrival at port registers across the levels | within 50 ps of the slice's mean | **206 of 6,231 outside at SS** (worst +73.3 ps), 60 at FF (a miss; T6l: 26 and 20) | `scripts/port_clocks.tcl` |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0, on the RTL and with each level's final netlists | bench `test=latency`, `make bench-figures` |
| sustained workload | >= 200 lookups per 100 cycles | 200 on the RTL and with each level's final netlists | bench `test=workload` |
| cells as placed | about 116,000 | 117,444 (4 x 15,864 + 31,557 + 22,431, fill and taps aside) | floorplan check |
| SRAM macros | 16 | 16 | RTL |
| starting utilization | bank 52%, engine 56% (+-3 after placement) | bank 52.7%; engine **60.1%** (a miss) | floorplan check |
| outlines | bank 7,900, engine 8,800, top 55,000 um2 | 7,814, 8,791, 54,996 um2 | sign-off |
| top outline | aspect <= 1.25, channels <= 12 um | 1.12 (221.4 x 248.4 um), channels 10.15 to 10.26 um | floorplan |
| SLVT share | <= 35% at each level | bank 11.6%, engine 10.2%, top 9.1% (placed) | floorplan check |
| routing | no overflow, no router marker | global route overflow: bank 0, engine 0, top 48 edges (5 on one layer), which the top's router clears; 0 router markers at every level; DRC and LVS pass | flow logs, sign-off |
| static IR drop | 1% per partition, 2% at the top, 3% summed | bank 0.33%, engine 0.21%, top 1.54%; summed 1.88% and 1.75% | sign-off, `scripts/ir_levels.py` |
| power at TT, workload | (reported) | bank 37.8 mW, engine 13.5 mW, slice 172.5 mW | sign-off |
| mutants | 26 of 30, 14 of 20 | bank 90% and 100%, engine 86.7% and 85%, top 90% and 95% | sign-off |
| coverage | 90% of lines and branches | bank 99.8% and 98.9%, engine 97.2% and 97.2%, top 99.8% and 98.9% | sign-off |
| scan chains | flush through every chain; at most 1,250 flops a chain | flush passes: 27 chains, 26,696 flops; bank 991, top 954 to 955 and 70, engine **1,260 and 1,261** (a miss) | `scripts/scan_flush.sh`, floorplan check |
| four-state reset | no control output unknown after reset | passes on the RTL and with each level's netlists | `tb/reset_x.sh` |
| sign-off | SIGNOFF PASS at every level | PASS at every level | sign-off |

## Open

Misses, each in `signoff/pending` with its best figure and cause:

- Flat timing (own check). On the release build the top's paths into and out of `u_bank0` miss by 3.2 ps (setup at
  SS, `u_bank0/u_output.rsp_valid` to `u_lf_merge.merge_msg[6]`) and 2.9 ps (hold at FF, 12 endpoints from
  `u_rl_crossbar.g_bank[0]` into the bank's `rl` input queue), while each level's own run passes with the others as
  timing models. The cause was in the partitions' timing views: each clock-to-output arc was taken at an ideal clock
  edge and from the latest internal path, and served the early path too, which hid misses of about 12 ps from the
  top's own run (read side by side on T7). With views written at the clock pin's slew and early views for min delays,
  and the top rebuilt against them (T8), flat timing passes (func setup +17.0 ps at SS, hold +6.6 ps at FF; shift
  passes), but T8's top is not signed off (one routing marker), so the release's figures stand as the design's.
- Clock arrival at the registers on partition port paths across the levels (own check): 206 of 6,231 outside +-50 ps
  of the slice's mean at SS on the release build (worst +73.3 ps), 26 on T6l, 4 on T7, **1 on T8** (+51.0 ps at SS,
  `u_bank1/u_correct.correct_set[0]`, whose only port path is the bank's scan output; 0 at FF), whose top is not
  signed off. Four attempts: T6l's tree, T6m's skew round on the routed top, T7's tree and T8's (runs, *Clock arrival
  at the port registers across the levels* and the T7 and T8 records).
- T8's top: sign-off's routing check fails on one M2 spacing marker between a scan net and the engine's abstract at
  its west edge, and the ECO stage's test for skipping its third round looks at timing alone, so 215 router markers
  of its second round went on (sign-off's own routing check reads one). Both are to be fixed before T8's flow goes
  back to main.
- The engine's floorplan targets: utilization after placement 60.1% against 56% +-3 (the repair's buffers and hold
  buffers in a die held to its 8,800 um2 goal), and four scan chains of 1,260 and 1,261 flops against the flow's cap
  of 1,250 (a fifth chain needs a scan port pair on the engine and the top). Both need an engine and top rebuild.

Known weaknesses:

- The port-clock check follows the netlist, not case analysis, so in the functional mode it counts registers whose
  only partition port path runs through the scan output (one per bank, 45 to 56 ps after the mean on T6l).
- The top's clock tree leaves buffers that drive nothing (on T6l: three delay buffers of the feeds, two leaf
  buffers, one on `reg_clk` and five delay buffers in front of clock gates; runs, *The top's third ECO round*).
- Late merges from a home outside the specification's assumption (DR29); the slice assumes an exact home (DR20); with
  victim misses a bank can use 8 of its 10 entries (DR27); a socket must not evict a line during its own upgrade of
  it, which the interface states and no run checks.
- The SRAM has only a typical timing view, so every SRAM figure is an estimate; the bump field behind the top's IR
  figure is an assumption of the specification; the owned table has had no independent review of its own.
- The specification does not say whether a merge that reaches a snoop entry after its replay is counted in
  `UNEXPECTED_COUNT`: in one trial outside the committed cases the RTL answered two such merges without counting them
  and the bench's model counted them. The bench accepts a RETRY from a bank's snoop reserve but cannot require one.
  Two mutants of the registered line check's write path survive, since an entry written in the read's cycle waits
  for nothing at the take (DR31).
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
A stage's result repeats exactly only at the same `FLOW_THREADS`, and not always then: the bank's and the engine's tree
stages at 4 threads gave R1's databases byte for byte in one run, and the bank's at 14 another one (runs, the T7
record); in T8's build the bank's tree stage at 4 threads wrote a database whose bytes differ from R1's with the same
log apart from run times, and the engine's gave R1's bytes again (runs, the T8 record).
