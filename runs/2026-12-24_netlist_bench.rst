Bench and reset check on the netlists
=====================================

``make bench-figures`` runs the bench's ``test=latency`` and ``test=workload`` on the RTL and with each level's final
netlist (``build/flow/LEVEL/6_eco.v``, the top with both partitions' netlists under it), and ``make
reset-x-netlists`` runs the four-state reset check in Icarus the same way. Both were run on the netlists of the first
full pass (runs B2, E1 and T1), copied into a build folder of their own. The cell models are written at run time by
``scripts/asap7_cells.sh`` from the platform's files.

First attempt
-------------

The first build took every cell model from the kit's Verilog, which Verilator 5.046 reads, table primitives included.
The RTL passed, and the top's netlist failed both runs::

    BENCH FAIL a credit is returned 3 cycles after rst_n is sampled high, before the fifth
    FAIL dir_slice: test=latency does not pass (build/bench_figures/dir_slice/latency.log)

The kit's flip-flops are table primitives, whose outputs change among the active events of the clock edge. Without
delays, a flop on a later leaf of the clock tree then samples the new state of a flop on an earlier leaf, so the
reset synchronizer and the two distribution registers passed the release in fewer edges than they have.

Fix
---

The script now writes the flip-flops, latches and clock gates itself, after the kit's Liberty functions, with
nonblocking assignments, so that every register samples the state from before the edge wherever its leaf is. The
combinational cells stay the kit's. The LVT and SLVT cells take the RVT cells' models under their own names.

Results
-------

.. list-table::
   :header-rows: 1

   * - Build
     - ``latency_max_cycles``
     - ``latency_spread_cycles``
     - ``lookups_per_100_cycles``
     - Four-state reset check
   * - RTL
     - 9
     - 0
     - 200
     - pass
   * - RTL with the bank's netlist
     - 9
     - 0
     - 200
     - pass
   * - RTL with the engine's netlist
     - 9
     - 0
     - 200
     - pass
   * - top netlist with both partitions' netlists
     - 9
     - 0
     - 200
     - pass

With the same models, the runs that the reset and register changes of this pass touched (``test=reset`` from a random
and from an all-ones start, ``test=reset_crossing`` from a random start, ``test=ordering`` with the cases of
``tests/cases`` and ``test=registers``) also pass on the top's netlist. An egress valid register without its reset,
put into a copy of the RTL, fails the four-state check with 225 unknown control outputs.

Not checked
-----------

The netlists are simulated without delays, so these runs say nothing of timing. The other runs of the bench were not
repeated on the netlists here. Sign-off's own netlist simulation covers every run from its own cell models.
