One reference register for each clock of the slice's ports (L2, L2b, L2c)
=========================================================================

Why
---

On run L1 every level gave ``SIGNOFF PASS``, but the project's flat timing missed hold by 0.6 ps in the functional
mode at the fast corner, from the input ``reg_wdata[11]`` to ``u_reg_port.held_wdata[11]``. The slice's constraints
counted each clock's port budgets from the register nearest the mean clock arrival, and each session that read them
found that register itself. The written hand-off constraints, which flat timing reads, were written at the slow
corner and named ``u_reg_port.held_address[6]`` for ``reg_clk``; sign-off's session at the fast corner took
``u_reg_port.reg_rdata[3]``. On L1's sign-off the first lay 10.0 ps before the mean of ``reg_clk``'s 72 registers at
FF, the second on it, and sign-off read +8.3 ps on the path that flat timing missed.

The sign-off run of L1 (``sta.tsv`` of each mode and corner) gives every register's clock arrival. No register of
``reg_clk`` lies within the timer's 1% of the mean at all three corners: the nearest over all three,
``u_reg_port.reg_rdata[22]``, lies 3.8 ps before it at SS, 1.2 ps after at TT and 3.8 ps after at FF. For ``clk``,
``u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]`` lies within 0.6 ps of the mean of the top's 6,734 registers at
every corner.

What changed
------------

- Constraints (``constraints/dir_slice_references.tcl``, sourced by both modes' constraints): each clock's port
  budgets count from its named register's clock pin once the tree is built. Every budget is then widened by 5 ps on
  both sides (minimum -5 ps, maximum the budget plus 5 ps), so that it holds against the mean at every corner while
  the named register lies within 5 ps of it. Before the tree the constraints count from the clock alone and stand
  unwidened, as they did, so the top's placement is the same and its tree is built from the same database.
- The flow's keys take the new file in, with both modes' constraints for the hand-off.
- Specification (*Clock trees*), *Integration notes* (*Hand-off views*) and the comments of the flat-timing loader
  and the hand-off script say which registers the budgets count from.

Trial on L1's layout
--------------------

Before the run, the new constraints were read on L1's final database, in a scratch copy of the project:
``signoff run signoff/dir_slice.toml --only timing -j 4`` passed its eight timing checks (``SIGNOFF PARTIAL``, a
partial run, no sign-off), its ``sdc`` check included, which restates every port budget against the mean at each
corner; setup +16.1 ps, hold +6.7 ps. Flat timing with the new constraints (``FLAT_SDC`` on the committed file):
functional mode hold +8.7 ps at SS and +5.8 ps at FF, setup +15.1 ps at SS.

Run L2
------

``make flow-gds-dir_slice`` in L1's build folder, at 14 threads, with L1b's partitions unchanged. The top's netlist
came out of synthesis as L1's but for the source paths in its attributes (its stage keys changed with the
constraints). Its floorplan and legal placement ran again and wrote the same databases as L1's, byte for byte (its
power grid and global placement kept their keys and were not run again). Its clock tree stage, whose repair after the
tree reads the budgets from the named registers, wrote another database than L1's: -2.0 ps setup, +9.2 ps hold after
it (L1: -1.5 and +9.7 ps). Global route: +7.4 ps,
a total overflow of 16 (M4 12, M6 4; at most 2 tracks on one edge), passed on to the detailed router, as the flow
allows at the top (L1: 0). Detailed route: 0 markers,
-66.3 ps setup, -2.9 ps hold.

The ECO stage did not converge on setup. Round 1 read +15.1 ps after its repair and -40.4 ps once routed; round 2
-0.8 ps and -46.9 ps; round 3 +3.5 ps and -49.0 ps (``eco_slack.txt``). Reading L2's routed database in a session of
its own (6_final with its extracted parasitics) gave the cause:

- The failing paths go from ``u_bank1/rsp_sink`` to ``u_prx_merge.merge_msg[*]`` and cross the die three times. On
  the worst (``merge_msg[80]``, -66.3 ps) each crossing is one wire of 120 to 140 um between its pins, driven by a
  BUFx16f at one end, which loses 57 to 69 ps and reaches its gate at 172 to 209 ps of slew at SS; the AO32x1 and
  OR3x1 gates behind them take 51 to 64 ps each at 1 fF of load.
- The ECO's repair ran with no parasitic estimate (EST-0027): a net whose pins it changed lost its extracted
  parasitics and was timed with no wire at all. Its five resizes, ten pin swaps and one clone of round 1 therefore
  read +77 ps that the routed result did not have, and so did the pin swaps of rounds 2 and 3.

What changed for L2b
--------------------

The top's ECO repair (``flow/dir_slice/eco_repair.tcl``, whose change redoes the top's ECO stage alone):

- Each wire on a path under 30 ps whose delay from its driver to the path's load exceeds 25 ps gets a repeater
  (BUFx12f, SLVT) halfway between the driver and that load, which drives the loads nearer to it than to the driver;
  a repeater that would fall on a partition goes 1 um past its nearest edge, and the legal placement takes it from
  there.
- The nets changed by the ECO's own steps are estimated from their placement, and the resizer then estimates the
  nets that it changes in the same way; every other net keeps its extracted parasitics. Two orders that failed first:
  estimating every net before the steps stopped the resizer with EST-0104, and estimating single nets with the
  estimator not readied crashed the session (both in the first minutes of the stage, on L2's database).

Run L2b
-------

``make flow-gds-dir_slice`` again, in the same build folder at 14 threads: only the top's ECO stage and its GDS ran,
from L2's routed database. Round 1 put 53 repeaters on the failing paths' long wires; with them and the estimates the
resizer read +25.0 ps before its own repair, and the routed result read +1.7 ps, hold +6.0 ps, six slew violations
and 0 markers. Round 2 (ten more repeaters, one split net) routed to +15.1 ps, hold +8.5 ps, no slew violation and 0
markers; round 3 found nothing to repair. On the worst path of round 1 (``merge_msg[61]``) the crossing behind
``wire13040`` now reads 32.5 ps in the repeater and 69.0 ps into its AO32x1 in place of 57.4 and 51.5 ps.

Sign-off (``signoff run signoff/dir_slice.toml -j 8 --record``, stopped after 27 minutes to free the cores for the
next run): every check that had finished passed (lock, placement, size, structure, design, equiv, parasitics,
electrical, slack, corners, grid, crossings, bench, routing, macros, constrained, clocks, exceptions, coverage,
gatesim, power, ir, lvs) but ``sdc``::

    FAIL  sdc          17 of 21 items passed, 755 s
            fail input_delay/func: reg_addr[10], reg_addr[11], reg_addr[12] and 23 more: [0.002538, 4.013] ns against the mean clock arrival at FF (min at most 0, max at least 4); ...
            fail output_delay/func: reg_ack, reg_irq, reg_rdata[0] and 31 more: [-0.01254, 3.997] ns against the mean clock arrival at FF (min at most 0, max at least 4)

Its timing output gives each register's clock arrival (``sta.tsv``): on L2's tree ``u_reg_port.reg_rdata[22]``, the
named register of ``reg_clk``, lies -0.3 ps from the mean of the clock's 72 registers at SS, +4.8 ps at TT and +7.5 ps
at FF, beyond the 5 ps widening at FF; on L1's tree it had lain within 3.9 ps. The ECO session read it at +0.2 ps
(slow, late arrival) and +7.2 ps (fast, early arrival) already on L2's routed database, before any repair, so L2's
clock tree, not the ECO's routing, put it there. No register of ``reg_clk`` lies within 3.5 ps of the mean at FF on
this tree; the leaf of ``u_reg_port.reg_rdata[2]`` reads -4.2, +1.2 and +3.9 ps. Scan flush passed on all 28 chains
of L2b's top (``make own-checks``, stopped after it, as the next run was started).

What changed for L2c
--------------------

The top's ECO repair moves each named register that lies further than 2 ps from the mean of its clock (late arrival
at the slow corner, early arrival at the fast one, both loaded in the stage's session) to the leaf net nearest the
mean at both: a leaf of the same gated or free branch (the same clock gate or port above its buffers) within 50 um of
the register. The repeaters now go on paths under 40 ps (30 before), for more margin in the first round.

Run L2c
-------

``make flow-gds-dir_slice`` once more from L2's routed database. Round 1 moved
``u_reg_port.reg_rdata[22]`` from +0.2 and +7.2 ps to the leaf ``clkbuf_2_2_0_reg_clk_regs_split32_net`` (about -4.9
and +3.5 ps) and ``u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]`` from -6.7 and +0.0 ps to a leaf at about
-5.4 and +1.2 ps, and put 84 repeaters on the failing paths. The flow's ECO report (``eco_slack.txt``):

.. list-table::
   :header-rows: 1

   * - Round
     - Repeaters
     - Setup before the repair, estimated (ps)
     - Setup routed (ps)
     - Hold routed (ps)
     - Slew and capacitance violations
     - Router markers
   * - 1 (from -66.3 ps)
     - 84
     - +23.7
     - -2.8
     - +5.8
     - 0
     - 0
   * - 2
     - 11
     - +18.8
     - +13.6
     - +8.0
     - 17
     - 0
   * - 3
     - 8, and one net of the 17 violations split
     - +19.0
     - +19.8
     - +7.2
     - 0
     - 0

The second round read the named registers at -3.1 and +2.9 ps (``clk``) and -5.1 and +3.2 ps (``reg_clk``) from the
mean and the third at -3.0 and +2.8 ps and -5.8 and +2.7 ps, so neither moved them again. The worst setup path after
the third round runs from ``u_bank0`` to ``u_rl_merge.merge_msg[41]`` (+19.8 ps at SS on the flow's own parasitics).

.. image:: img/dir_slice_l2c.png
   :alt: L2c's final top: the four banks in the corners, the engine in the middle, the top's cells in the channels

L2c's final top database (``6_eco.odb``), drawn by ``flow/scripts/layout_image.tcl`` and ``layout_image.py`` (SLVT
red, RVT blue, LVT yellow, registers green, partitions grey).

Sign-off and own checks of L2c
------------------------------

``signoff run signoff/dir_slice.toml -j 8 --record``: ``SIGNOFF PASS dir_slice: 29 passed`` (setup +19.8 ps at SS, hold +7.1 ps at FF, port skew 40.5 ps, clock slew 31.5 ps at TT, IR 1.34%, DRC and LVS passing, power 171.9 mW; 55 minutes, beside the own checks). Its timing output puts the named registers at
-3.0, +0.4 and +2.5 ps (``clk``, SS, TT and FF) and -4.8, +0.5 and +3.3 ps (``reg_clk``) from their clocks' means,
and ``sdc`` passes 21 of 21 items.

``make own-checks`` on the L2c build: scan flush passes on every chain of every level; flat timing passes in both
modes (functional: setup +15.1 ps at SS, hold +8.8 ps at SS and +4.1 ps at FF, the last inside ``u_bank2``, paths
across the partitions' edges +22.4 ps setup at SS and +4.1 ps hold at FF; shift: hold +23.3 ps at SS and +4.1 ps at
FF); port clocks pass (0 port registers outside 50 ps of the slice's mean, worst -37.7 ps at SS and -32.6 ps at FF);
the floorplan checks pass on every level (the top at 82.4% with macros at 6_eco, SLVT 6.8% of its cells); the
four-state reset check passes with every level's netlists. ``scripts/ir_levels.py``, run once more after sign-off had written its report, passes (top 1.34%, summed 1.74% with the
bank and 1.55% with the engine). The bench figures (``make bench-figures``) pass on the RTL and with every level's final
netlists: latency 9 cycles with spread 0, 200 lookups per 100 cycles, peak 3 in one cycle and in 3 cycles in a row.
