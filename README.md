# Rockslide-DIR coherence directory slice

This repository holds one coherence directory slice of a multi-socket node controller, in ASAP7 at 1.0 GHz. The slice
tracks which of a node's four sockets hold lines whose home is in another node, answers local reads of lines shared
inside the node by a forward to one socket, and sends everything else over the remote link through a proxy. It is built
as three levels: four `dir_bank` partitions (256 sets of 4 ways in four `fakeregfile_128x64` SRAMs each), one
`dir_engine` partition (the transient-transaction table and the remote-request proxy) and the `dir_slice` top (ports,
message crossbar, register port and CSRs).

![routed top level: the four banks in the corners, the engine at the centre of the spine, port logic east and west](runs/img/dir_slice_routed.png)

The documents, in doc/: *Coherence directory slice specification* (the plan, with its floorplan, clocking and RTL
freeze), *Directory slice interface* (ports, messages and registers), *Integration notes* (placing the slice and
closing its boundary), *Design review* (the review table) and *Model checking of the directory protocol*. The run table and run records are in runs/.

## Status

Nothing is signed off: no level has `SIGNOFF PASS`. Every miss is listed in `signoff/pending` with its figure and
cause. The full sign-off runs in `runs/signoff.csv` (B2, E1, T1) were made on the first full pass. Since then the
engine's table has been reworked and the top's power grid, GDS merge and clock tree redone, but no level has been
through a whole sign-off run again, and `make signoff` has not yet run from a clean checkout in one go.

- Closed: the specification, interface and review table (DR1 to DR29); both Murphi models; the full-size RTL of every
  level; the self-checking bench with twelve runs, its reset cases (each reset alone in traffic, at minimum length,
  together from a random start and in every cycle of the register crossing) and the directed cases in `tests/cases/`;
  the four-state reset check on the RTL and on every level's netlist; the bench's latency
  (9 cycles, spread 0) and workload (200 lookups per 100 cycles) on the RTL and on every level's first-pass netlist
  (runs, *Netlist bench*); constraints by mode; the flow from synthesis to GDS at every level; the scan flush; the
  hand-off views (`make handoff`) and the integration notes in draft.
- Engine: the table was reworked so that entries hold state only, each bank has one write port and two output
  channels read narrow fields and form their messages after the read (specification, *Table and proxy*; runs,
  *Engine table rework*). It shrank from 33,679 to 26,227 synthesized cells at 24 entries and now stands at 56% in
  91.0 x 79.9 um (7,272 um2 against the goal of 8,800). It still does not route: after its clock tree, global
  routing leaves 859 overflowed edges in the middle third of the block and setup reads -324 ps there (run N10), and
  its detailed route had not finished. A review of the reworked sections found five faults (DR25 to DR29). Bench
  cases cover all five; the one for late merges (DR29) fails on the RTL, so the bench fails at every level until the
  engine's command input is fixed, and signoff cannot measure coverage or mutants meanwhile (both stay in CI and are
  listed in `signoff/pending`).
- Bank: synthesis had merged a pool register with an equal one in the update stage, which broke the register
  comparison with the RTL; the pool now reads that bit from the update stage. Each SRAM has a clock leaf buffer of its
  own, and the timing ECO stage now repairs slew, setup and hold on extracted parasitics and routes again from the
  kept global routes. The bank has not been signed off again with these changes.
- Top: the merged GDS now holds every cell at its database place (53,282 were off: the platform's cell LEFs had been
  dropped, runs *Top GDS merge*). The new power grid gives 1.25% of drop at the top and 1.66% over the top and a bank
  (run T2, against 2% and 3%). With the engine's table pins straight across the channel from the banks' own, the top's
  global route overflow fell from 8,434 to 2 edges (runs F1, F2), and the outline from the engine at 79.9 um tall is
  221.4 x 248.4 um, 54,996 um2 (run F3, on a stand-in engine). Its clock tree now balances the partitions against the
  top registers they talk to and repairs hold after global routing. The top has not been rebuilt around the reworked
  engine, so its database is still the first pass's, and its LVS did not finish: signoff's own process was stopped by
  the kernel for want of memory at about 40 GB.
- Known weaknesses: the engine's link request and snoop acknowledge channels carry about one message every two cycles
  in bursts, and with victim misses only 16 of 24 entries can be in use (DR27, DR29); the slice assumes an exact home
  (DR20); a socket must not evict a line during its own upgrade of it, which the interface states and no run checks;
  the SRAM has only a typical timing view, so every SRAM figure is an estimate; the bump field behind the top's IR
  figure is an assumption of the specification; port budgets are still the first estimates, not derived from flat
  timing.
- The locked planned sizes (`cells` in the limits files: 42,000, 40,000 and 24,000) are twice the requirements'
  estimates (21,000, 20,000 and 12,000). This only widens the synthesis size bar, and it stays as locked.

## Targets

Sign-off figures are from the first full pass (`runs/signoff.csv`, runs B2, E1 and T1). Later figures name their runs
in runs/, all made on the commits of this README's branch up to the one that added run N10.

| target | limit | measured | source |
|---|---|---|---|
| setup at SS, 1.0 GHz, OCV 5%, 30 ps uncertainty | slack >= 0 | bank -4.7 ps, top -175.3 ps, flat -175.3 ps (first pass); reworked engine -324.3 ps at global route | sign-off, flat timing, run N10 |
| hold at SS and FF, 8 ps | slack >= 0 | bank +5.5 ps, top -161.5 ps, flat -180.0 ps (first pass); reworked engine +0.9 ps at global route | sign-off, flat timing, run N10 |
| request-to-response latency | <= 10 cycles, same for every bank | 9 cycles, spread 0, on the RTL and first-pass netlists | bench `test=latency`, runs *Netlist bench* |
| sustained workload | >= 200 lookups per 100 cycles | 200 | bench `test=workload` |
| cells as placed | about 116,000 | 112,275 (4 x 15,685 + 27,120 + 22,415) | runs P3, N9 |
| SRAM macros | 16 | 16 | RTL |
| starting utilization | bank 52%, engine 56% | bank 51.4%, engine 56% (57.3% placed) | floorplan reports, run N10 |
| outlines | bank 7,900, engine 8,800, top 55,000 um2 | bank 7,814, engine 7,272, top 60,974 built (54,996 planned) | floorplan, runs N10, F3 |
| top outline | aspect <= 1.25, channels <= 12 um | 1.24 built, 1.12 planned; channels 10.15 to 10.26 um | floorplan, run F3 |
| SLVT share | <= 35% at each level | bank 11.2% routed; 8.6% top at placement | floorplan check, run P3 |
| routing | no overflow, no router marker | bank 0 markers (first pass); engine 859 overflowed edges (N10); top 8,563 (T1) | runs |
| static IR drop | 1% per partition, 2% at the top, 3% summed | bank 0.38%, engine 0.22% (first pass), top 1.25%, top and bank 1.66% | sign-off, run T2 |
| mutants | 26 of 30, 14 of 20 | bank 28 and 20, engine 26 and 18, top 27 and 19 before the rework; not measurable while the late-merge case fails | runs, *Mutants*; CI |
| coverage | 90% of lines and branches | passed at every level before the rework; not measurable while the late-merge case fails | CI |
| sign-off | SIGNOFF PASS at every level | FAIL at every level on the first pass; not run since | sign-off |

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

`make signoff` has not yet been run from a clean checkout in one go. The figures above come from the stages run one by
one, as recorded in runs/. `build/` is a link to a folder under /var/cache, made by hand and never committed.