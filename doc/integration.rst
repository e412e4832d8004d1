Integration notes
=================

The directory slice is delivered as one hard block, ``dir_slice``, with its four ``dir_bank`` partitions and its
``dir_engine`` partition inside. A node controller places 16 of them. This note gives what chip integration needs to
place a slice, connect its clocks, resets and supplies, and close timing at its boundary. The ports, message formats,
credit rules and registers are in *Directory slice interface*, and the behaviour behind them in *Coherence directory
slice specification*.

Figures that follow the final run
---------------------------------

The figures below are those of the layout that ``make handoff`` delivers: the partitions of run L3 and the top of
run L3b, at commit c1d382c, whose flow this commit leaves unchanged (runs, *Port budgets moved by the named registers'
measured offsets, every level from an empty build folder (L3, L3b)*). Everything else is fixed by the specification.

Sign-off status: every level gives ``SIGNOFF PASS`` on that layout. Flat timing across the levels passes in the
functional mode. Flat timing in the scan-shift mode with every register clocked has not run on that layout, so the
slice is not signed off as a whole in the shift mode (see the README's open items).

Outline and pins
----------------

The slice is a rectangle of 221.4 x 248.4 um (54,996 um2, run L3b), against a goal of 55,000 um2 in the
specification's limits. The top keeps no margin between its core and the outline, so the chip places nothing of its
own inside it. The slice routes signals on M1 to M7 and its supply mesh on M8 and M9, so no chip wiring can cross it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - west
     - ``lf_in_*``, ``lf_out_*``, within the band of the spine between the two bank rows
     - M6
   * - east
     - ``rl_in_*``, ``rl_out_*``, within the same band
     - M6
   * - south
     - ``reg_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[27:0]``, ``scan_out[27:0]``
     - M7
   * - north
     - none
     -

The local-fabric partner sits west of the slice and the remote-link partner east of it. The remote link delivers a
request only after every response that the home sent before it, while a response may pass a blocked request. The slice
takes a fill and a snoop of one line in their order on ``rl_in``, and a link that let the snoop overtake the fill sent
before it would lose the line. The remote link's registers are placed within 15 um of their pins, because its budget
leaves 350 ps inside the slice, so the chip should keep the link layer's own wires to these pins short as well. The
abstract view (``dir_slice.lef``) gives the exact pin positions.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Shift mode
     - Source
   * - core
     - ``clk``
     - 1.0 GHz
     - 100 MHz
     - the node controller's core clock, the clock of both link partners
   * - register port
     - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - the register master's clock

Every register of the slice is clocked by one of the two pins, through clock gates only. There are no generated or
divided clocks. The clock tree of the slice starts at each pin, and its insertion delay is part of the timing views,
so the chip balances the partners' registers against the slice's arrival in those views. The two clocks are
asynchronous. The only paths between them are those of the register port, where the request, acknowledge, core-ready
and interrupt levels pass two-flop synchronizers and the held address, data and read data are stable whenever they are
sampled.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in their own domain.
Each may be asserted alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 64 ``clk`` cycles, with ``clk`` running
     - Clears the whole core. No credit is returned and no register access is acknowledged until the core is out of
       reset, and the banks then clear their SRAMs in 128 cycles, while requests wait in their queues. A register
       access that the master has not seen acknowledged is performed afterwards and acknowledged then.
   * - ``reg_rst_n``
     - 4 ``reg_clk`` cycles, with both clocks running
     - Clears the register side. ``reg_ack`` and ``reg_irq`` fall. An access that the core has already performed stays
       performed, and a ``reg_req`` still high after the reset is taken as a new request.
   * - both
     - the longer of the two
     - Both of the above

In shift mode (``test_mode`` high) the synchronizers are bypassed, and the tester drives both resets as plain inputs.

Credits after reset
~~~~~~~~~~~~~~~~~~~

The local-fabric and remote-link partners must be reset with ``rst_n`` and start their credit counters at zero,
because a credit loop is only whole when both of its ends leave reset together. Counting as edge 0 the first ``clk``
edge that samples ``rst_n`` high at the slice, the slice returns 8 credits on each of ``lf_in_credit`` and
``rl_in_credit`` for the partner to sample on edges 5 to 12. It counts the partners' credits on ``lf_out_credit`` and
``rl_out_credit`` from edge 4 on, and loses a credit that it samples earlier.

A partner that treats the reset as the slice does (credits counted from its own edge 4, its own credits returned from
its edge 5) may therefore leave reset at most one ``clk`` cycle before or after the slice. That is the uncertainty of
two synchronizers sampling the same release of ``rst_n``, so both partners should take ``rst_n`` from the same source
as the slice and synchronize it on ``clk``.

Timing at the boundary
----------------------

The port budgets are the specification's. Setup is checked against them at the slow corner (0.63 V, 100 C) with 5%
OCV and 30 ps of uncertainty, and hold at the slow and fast corners with 8 ps.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input and output delay outside the slice
     - Left inside the slice
   * - local fabric
     - ``lf_*``
     - 450 ps
     - 550 ps
   * - remote link
     - ``rl_*``
     - 650 ps
     - 350 ps
   * - register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``, ``reg_irq``
     - 4 ns (40% of 10 ns)
     - 6 ns
   * - scan
     - ``scan_in``, ``scan_out``
     - 4 ns in shift (40% of 10 ns), 400 ps in the functional mode
     - 6 ns in shift

The timing models carry the slice's clock insertion, so the partners read their hold and setup requirements from
them. The models of L3b's top were not read for figures here; ``python3 scripts/view_figures.py LIB`` prints the
range of hold and setup requirements at the inputs and of clock-to-output times at the outputs of a model that
``make handoff`` has written.
``reg_addr`` and ``reg_wdata`` must be stable while ``reg_req`` is high, so the register port needs no timing
relation to ``clk``. The request-to-response latency without contention is 9 ``clk`` cycles for every bank, against a
limit of 10, counted from the edge that samples the request to the edge at which the partner samples the response.

.. list-table:: Latency and throughput measured by the bench
   :header-rows: 1

   * - Build
     - ``latency_max_cycles``
     - ``latency_spread_cycles``
     - ``lookups_per_100_cycles``
   * - RTL
     - 9
     - 0
     - 200
   * - RTL with the bank's netlist
     - 9
     - 0
     - 200
   * - RTL with the engine's netlist
     - 9
     - 0
     - 200
   * - top netlist with both partitions' netlists
     - 9
     - 0
     - 200

These come from the bench's runs on the final netlists (``6_eco.v`` of runs L3 and L3b, by
``scripts/bench_figures.sh``), simulated without delays.

Test
----

In shift mode ``test_mode`` and ``scan_en`` are high and both clocks run at 10 ns. The slice has 28 scan chains, each
inside one partition and one clock domain: 991 and 992 flops in each bank's four, 1,007 and 1,008 in the engine's
five, up to 1,122 in the top's six on ``clk`` and 70 in its one on ``reg_clk`` (27,709 in all; the scan flush on runs L3
and L3b's final databases): bits
4b+3 to 4b of ``scan_in`` and ``scan_out`` in bank ``b``, bits 20 to 16 in the engine, bits 26 to 21 in the top's
``clk`` domain and bit 27 in its ``reg_clk`` domain. Every clock gate is open in shift mode. The reset synchronizers
are not on the chains.

Supply and power
----------------

The slice has one supply pair, VDD and VSS. Its mesh has straps 1.7 um wide and 1 um apart on a 5.4 um pitch on M8
and M9, and the bumps land on the M9 straps, so the chip's grid does not need to reach into the outline. The static
drop is shared out as 1% inside each partition and 2% at the top, 3% in all. It was computed for a flip-chip bump field
in which VDD and VSS bumps alternate in a checkerboard on a 43.2 um pitch, eight M9 strap pitches, each bump a 16 um pad
over the three M9 straps of its net beneath it, in as many rows and columns as keep the pads on the slice. That is
15 VDD and 15 VSS bumps on 221.4 x 248.4 um. Each SRAM is counted at 3 mW. A
package with a coarser bump field must have the drop computed again.

.. list-table:: Static drop and power (runs L3 and L3b)
   :header-rows: 1

   * - Level
     - Drop
     - Limit
     - Power on ``test=workload`` at TT
   * - ``dir_bank``
     - 0.40%
     - 1%
     - 37.6 mW
   * - ``dir_engine``
     - 0.20%
     - 1%
     - 13.4 mW
   * - ``dir_slice``
     - 1.34%; 1.74% summed with a bank's and 1.55% with the engine's (at most 3%)
     - 2%
     - 171.8 mW, with the partitions and SRAMs counted from their own runs

SRAM views
----------

The SRAM (``fakeregfile_128x64``, 16 in the slice) has only a typical timing view. Its cell delays are derated by 10%
at every corner, twice the derate of the other cells, and every timing, power or drop figure that includes it is an
estimate.

Hand-off views
--------------

``make handoff`` writes every view of every level from its final database into ``build/handoff/LEVEL/``, building
whatever is missing on the way. None of them is committed.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's includes its partitions' layouts
   * - ``LEVEL.lef``
     - abstract, with pins and obstructions
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL_slow_early.lib``, ``LEVEL_typical_early.lib``, ``LEVEL_fast_early.lib``
     - early timing models for min delays (``read_liberty -min``), with each clock-to-output arc from the earliest path
   * - ``LEVEL.v``
     - netlist
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of each mode, written out by the timer

Each timing model is written in an OpenROAD session of its own with only its corner loaded, from the functional
constraints without their driving cells, which the model would otherwise count into every arc, and with the slew of
the top's buffer beside the clock pin as the clock's input transition (20 ps at SS, 16 ps at TT, 12 ps at FF). A
model's clock-to-output arc comes from the latest path to its pin; the early model moves each such arc back by the
pin's spread between its latest and earliest arrival, and serves min delays (specification, section *Clock trees*). The
functional constraints hold ``scan_en`` and ``scan_mode`` at 0, so the models have no scan arcs and, at the slice, keep
the hold exceptions of ``rst_n`` and ``reg_rst_n``. The top's flow and its sign-off time the partitions with models of
their own, written the same way from the flow's constraints (``LEVEL_flow_CORNER.lib`` in the build folder), which leave
``scan_en`` free so that the scan paths through a partition are timed in the shift mode. Those are not handed off. Each SPEF is extracted
in its corner's session. The kit has one set of extraction rules, so the three SPEF files carry the same values. The
constraints are the ones that sign-off reads, written out after they are applied to the final database, so that they
stand without the project's scripts. Their port delays refer to the clock pin of one named register of each clock
(``-reference_pin``), the same in the flow, in sign-off at every corner and in flat timing:
``u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]`` for ``clk`` and ``u_reg_port.reg_rdata[22]`` for ``reg_clk``.
They are written with all three corners loaded, and each budget in them is moved by the named register's offsets
from the mean clock arrival of the top's registers at those corners and widened by 5 ps, so that it holds against
that mean at every corner (specification, section *Clock trees*). Chip integration closes the
slice's boundary against the written constraints, as the project's flat timing does. A partition's written
constraints take the register that its session at the slow corner finds nearest its mean, which its sign-off at the
fast corner may not take (a partition is timed at the slice through its timing models, not its constraints).

Rebuilding
----------

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make flow-eco-LEVEL``
     - the level's final database, from synthesis on
   * - ``make flow-gds-LEVEL``
     - its layout
   * - ``make flow-views-LEVEL``
     - its abstract and timing models, which the top reads for each partition
   * - ``make handoff``
     - every view above, for every level
   * - ``make signoff``
     - every level rebuilt and judged by sign-off, then the project's own checks
   * - ``make bench-figures``
     - the latency and throughput figures on the RTL and on every level's final netlist
