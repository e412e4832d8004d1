Port budgets moved by the named registers' measured offsets, every level from an empty build folder (L3, L3b)
=============================================================================================================

Why
---

A clean checkout of commit d2d68db, built and judged by ``make signoff``, failed sign-off's ``sdc`` check at the top
on two machines, and on no item that ``signoff/pending`` listed::

    dir_slice:sdc:input_delay/func: reg_addr[10], reg_addr[11], reg_addr[12] and 23 more: [-0.02484, 3.985] ns against the mean clock arrival at SS (min at most 0, max at least 4); lf_in_msg[0], lf_in_msg[10], lf_in_msg[11] and 71 more: [0.003654, 0.4637] ns against the mean clock arrival at FF (min at most 0, max at least 0.45); ...
    dir_slice:sdc:output_delay/func: reg_ack, reg_irq, reg_rdata[0] and 31 more: [0.01484, 4.025] ns against the mean clock arrival at SS (min at most 0, max at least 4); ...
    dir_slice:sdc:input_delay/shift: ...
    dir_slice:sdc: 1 more items fail

At d2d68db the slice's budgets counted from one named register of each clock and were widened by a fixed 5 ps on both
sides, which holds against the mean only while that register lies within 5 ps of it. The figures above put
``u_reg_port.reg_rdata[22]`` 19.8 ps before the mean of ``reg_clk`` at SS and
``u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]`` 8.7 ps after the mean of ``clk`` at FF. Run L2c, the layout
that had passed, was not built from an empty folder: its partitions' stages up to detailed routing ran on older flows,
and its top's ECO stage ran from L2's routed database. The top's ECO stage moves a named register towards the mean
only in a round that repairs, and nothing else in the flow keeps it there. That clean build's databases and logs were
not available here, so where its tree put the registers, and why its ECO stage did not move them, was not read.

What changed
------------

- Constraints (``constraints/dir_slice_references.tcl``, both modes and the flow's constraints): once the tree is
  built, each session that reads the slice's constraints measures each named register's clock arrival less its
  clock's mean at every corner that it has loaded. The arrivals and the mean are the ones of the signoff helper that
  the constraints source: midway between early and late, with the macros left out. Each budget then moves by those
  offsets, and the 5 ps margin comes on top. With o from the lowest to the highest over the corners:

  - input maximum: budget + 5 ps - lowest o
  - input minimum: -5 ps - highest o
  - output maximum: budget + 5 ps + highest o
  - output minimum: -5 ps + lowest o

  Counted from the mean at each of those corners, every maximum is at least the budget plus 5 ps and every minimum at
  most -5 ps, wherever the tree has put the register. In a session that keeps the clocks ideal (sign-off's early
  runs) the offsets are 0.
- The slice's hand-off constraints are written with all three corners loaded (``flow/handoff.mk``), so that the budgets
  that flat timing and chip integration read hold against the mean at each corner.
- The top's repair on its global routes (``flow/scripts/global_route_top.tcl``) reads the constraints again on the
  routes' estimates, at its start and after the clock's delays. Run L3 showed why: read at the start of a session,
  before any parasitics, the constraints measure the tree with no wire at all.
- Specification (*Clock trees*), *Integration notes* (*Hand-off views*), the comments of the constraints, the
  hand-off script and the top's ECO repair say so.

Trial on a partition's tree
---------------------------

The references file was first read in a scratch session on the bank's tree database (``5_cts.odb`` of this run), with
the clock's named register replaced by the bank register farthest from the mean (``u_update.alloc0_index[0]``). Its
offsets were -17.78 ps at the slow corner and -11.13 ps at the fast one, so for a budget of 450 ps the constraints gave
472.78 and +6.13 ps for an input and 443.87 and -22.78 ps for an output. Counted from the mean these are 455.0 and
-11.6 ps for the input at SS and 461.6 and -5.0 ps at FF; for the output, 461.6 and -5.0 ps at SS and 455.0 and
-11.6 ps at FF. The timer's minimum path from an input (``req_lf_msg[12]``) started at that register's clock pin
plus 6.13 ps.

Partitions (L3)
---------------

A new worktree of this branch with an empty build folder: ``make -j2 flow-gds-dir_bank flow-views-dir_bank
flow-gds-dir_engine flow-views-dir_engine`` at 7 threads each, about 2 h 3 min. Both ECO reports are L1b's:

- bank: +19.7 ps setup and +9.3 ps hold after its second round;
- engine: +15.0 ps and +5.8 ps, with nothing to repair in its second round.

Sign-off, each at 4 threads with ``--record``:

- ``dir_bank``: **SIGNOFF PASS**, 28 checks; setup +19.8 ps at SS, hold +9.3 ps at FF, power 37.57 mW.
- ``dir_engine``: **SIGNOFF PASS**, 27 checks; setup +15.0 ps, hold +5.8 ps, power 13.4 mW.

These are L1b's figures. The partitions' inputs did not change in this round.

Top (L3, stopped)
-----------------

``make flow-gds-dir_slice`` at 14 threads against L3's partitions. The global route stage read -13.37 ps setup and
+2.25 ps hold after its repair. Each stage prints the named registers' offsets as its constraints measure them
(``slice references:``):

.. list-table::
   :header-rows: 1

   * - Session
     - ``clk`` (ps)
     - ``reg_clk`` (ps)
   * - tree stage, read again after the tree, on placement estimates
     - -3.04 to -2.81
     - -4.14 to -0.27
   * - repair on the global routes, read at its start (no parasitics)
     - -35.81 to -22.73
     - -1.05 to +0.20
   * - detailed routing, read at its start (no parasitics)
     - -41.62 to -26.08
     - -22.05 to -11.91

A scratch session on the saved global routes (``5_1_grt.odb``), with the constraints read again after
``estimate_parasitics -global_routing``, measured -18.09 to -10.96 ps (``clk``) and -4.97 to +3.71 ps (``reg_clk``).
On the path from ``reg_wdata[11]`` the input's minimum went from +6.91 to -8.71 ps, and the hold slack from 32.0 to
16.4 ps. The same session ran the second reading of the constraints without error; at d2d68db only the tree stage
read them twice. In L3b's repair (below) the database that L3's repair started from read -2.82 to -0.42 ps for
``clk`` on the routes' estimates, against -35.81 to -22.73 ps with no wire, so L3's repair had timed ``clk``'s ports
22 to 33 ps off. The run was stopped in
detailed routing, and the repair was changed to read the constraints again (L3b).

Top (L3b)
---------

``make flow-gds-dir_slice`` again in the same build folder: the global route stage and everything after it, 1 h
31 min of wall time in all (``/usr/bin/time``). On the readings again, the repair measured ``clk`` at -2.82 to
-0.42 ps and ``reg_clk`` at +14.33 to +14.63 ps before the clock's delays, and -18.09 to -10.96 ps and -4.97 to
+3.71 ps after them.

- Global route: setup -13.37 ps, hold +2.24 ps, TNS -26.1 ps, overflow 0 on every layer (L2: 16).
- Detailed route: 18,609 markers after the first iteration and 0 after the eighth. The stage's own report reads
  -34.6 ps setup and -8.3 ps hold, but it counts the ports with the offsets measured before its parasitics were read,
  -41.62 to -26.08 ps for ``clk`` as in L3.
- ECO stage (``eco_slack.txt``), each round reading its constraints with the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Round
     - Offsets read (``clk``; ``reg_clk``; ps)
     - Named registers moved
     - Before (setup, hold; ps)
     - Routed (setup, hold; ps)
     - Slew and capacitance violations
     - Router markers
   * - 1
     - -5.88 to -2.43; -0.29 to +7.74
     - both: ``clk``'s from -6.3 and -1.7 ps to about -5.0 and -0.7 ps (slow late, fast early), ``reg_clk``'s from
       -0.3 and +7.0 ps to about -5.2 and +3.4 ps
     - -34.6, -1.3
     - -4.3, +4.0
     - 21 before, 0 after
     - 0
   * - 2
     - -5.06 to -1.22; -6.40 to +2.16
     - ``reg_clk``'s, from -7.0 and +2.0 ps to about -3.3 and +4.5 ps; ``clk``'s stays (no leaf nearer the mean)
     - -4.3, +7.0
     - +14.9, +8.6
     - 0
     - 0
   * - 3
     - -7.65 to -3.25; -3.61 to +4.37
     - none: nothing to repair, the database went on unchanged
     - +14.9, +8.0
     - +14.9, +8.0
     - 0
     - 0

Round 1 put 62 repeaters on the failing paths' long wires and changed 595 cells; round 2 added 9 repeaters. A
register moved in a round is timed in that round's session with offsets measured before the move. The next round's
session, and sign-off, measure after the move.

Sign-off and own checks of L3b
------------------------------

``signoff run signoff/dir_slice.toml -j 8 --record``: ``SIGNOFF PASS dir_slice: 29 passed`` (setup +14.9 ps at SS,
hold +8.0 ps at FF, port skew 36.4 ps, clock slew 32.6 ps at TT, IR 1.34%, DRC and LVS passing, power 171.8 mW; about
36 minutes). ``sdc`` passes 21 of 21 items. The partitions' two runs and this one rewrote their rows of
``runs/signoff.csv``.

``make own-checks`` on the L3b build, started beside the top's sign-off, exits 1:

- Scan flush passes on every chain of every level; port clocks pass (0 port registers outside 50 ps of the slice's
  mean, worst -46.5 ps at SS and -35.3 ps at FF); the floorplan checks pass on every level (the top at 82.3% at
  6_eco, SLVT 6.4% of its cells); the four-state reset check passes with every level's netlists; the bench figures
  pass on the RTL and with every level's final netlists (latency 9 cycles with spread 0, 200 lookups per 100 cycles,
  peak 3 in one cycle and in 3 cycles in a row).
- ``scripts/ir_levels.py`` failed, having run before sign-off had written its report; run once more afterwards it
  passes (top 1.34%, summed 1.74% with the bank and 1.55% with the engine).
- Flat timing passes in the functional mode (setup +15.1 ps at SS, hold +8.0 ps at SS and +5.8 ps at FF) and
  **fails in the shift mode**: hold -130.3 ps at SS and -89.5 ps at FF, one endpoint of the top. The written shift
  constraints (``build/handoff/dir_slice/dir_slice_shift.sdc``) hold no ``set_input_delay`` at all, against 454 in the
  functional ones. The hand-off session for the shift mode prints no ``slice references:`` line. Run again by hand
  with the constraints read inside ``catch``, it stops at line 55 of the shift constraints (``port_clock clk``) with
  ``u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]$_DFF_P_/CLK is no register of clk``. In that session the signoff
  helper finds the register's active edge (rise) but no clock path at it, and ``report_checks`` through its output
  finds no path. The flow's loader holds the constraints' messages and prints them, and it went on to write the
  constraints without stopping. Sign-off's shift sessions, each at one corner, time the same register and pass
  ``sdc``.

The hand-off session for the shift mode at the slow corner alone stops the same way. In it, ``report_disabled_edges``
lists the clock gate in front of the register (``u_lf_merge.g_bank[1].u_buffer.g_entry[3].u_gate.u_cell``, ICGx4)
with ``CLK GCLK constant SE=1``, and so every other clock gate's. So in the flow's sessions the timer disables the
clock gates' CLK to GCLK arcs under the constant SE=1 of the shift mode, and no clock reaches the registers behind
them, the named register of ``clk`` among them: the clock reaches the gate's CLK pin (361.5 ps at SS) but not its
GCLK pin. Sign-off's shift sessions give the register an arrival (-7.65 ps from the mean at SS, -3.25 ps at FF). Why
the two kinds of session differ there was not found; sign-off reads the RVT libraries first and the flow the LVT
ones, and they read different partition views.

The hand-off script now loads the database with empty constraints and reads the mode's constraints itself, so that an
error in them stops the session, and it first removes the file of an earlier run. ``make handoff-dir_slice`` then
stopped on the shift constraints with that error, after it had written the functional ones (the same 208,500 bytes),
and flat timing failed with ``no constraints for mode shift``.

Sign-off's source gives the difference: it reads a copy of each ASAP7 Liberty file in which a falling-only arc's
condition, ``when : "(ENA) + (!ENA * SE)"``, is removed, since with it a clock gate held open passes no rising edge.
The session that writes a mode's constraints (``flow/scripts/handoff.tcl``) now reads copies with the same mend,
written in the build folder (10 arcs in each of the nine SEQ files of the three corners), and every other session of
the flow reads the kit's files. ``make handoff-dir_slice`` then wrote both modes' constraints: the functional ones
as before (208,500 bytes, the same offsets), the shift ones with 456 input delays, and its shift session measured
-7.65 to -3.25 ps (``clk``) and -3.61 to +4.37 ps (``reg_clk``), as sign-off's shift sessions did at SS and FF.
Flat timing then passes both modes: functional setup +15.1 ps at SS, hold +8.0 ps at SS and +5.8 ps at FF; shift
setup +545.8 ps at SS (sign-off's shift setup at SS), hold +23.3 ps at SS and +5.8 ps at FF. Flat timing reads the
kit's Liberty files, and whether its shift mode times the registers behind the gates was not checked.
``signoff/pending`` is empty again.
