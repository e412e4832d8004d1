Flat timing, port clocks and IR drop across the levels
=====================================================

``signoff`` judges each level alone. The top is timed against the partitions' Liberty views, so three things are
left to scripts of our own: flat timing with every level linked, the clock arrival at the registers on partition
port paths, and the static IR drop of the levels added up. The scripts are ``scripts/flat_timing.tcl``,
``scripts/port_clocks.tcl`` (both in ``sta``, sharing the loading steps in ``scripts/flat_load.tcl``) and
``scripts/ir_levels.py``. By default they read signoff's outputs of each level under ``build/signoff``, which do not
exist yet, so the figures below come from the placed partitions and are placement estimates.

Flat timing links the top's netlist with the four ``dir_bank`` copies (``u_bank0`` to ``u_bank3``) and
``u_engine``, reads each level's SPEF (a partition's under its instance path) and times each mode in a session of
its own, at the slow and fast corners, with the top's SDC of that mode (5% derates, 10% on the SRAM, 30 ps and 8 ps
of uncertainty). The Liberty lists are the flow's ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES`` (the platform's
``WC_NLDM_LIB_FILES`` and ``BC_NLDM_LIB_FILES`` with the SRAM's typical view). It reports WNS, TNS and worst hold for
each mode and corner, the worst slack of the endpoints inside each instance next to the level's own figures from its
``report.json``, and the worst paths that cross a partition boundary. A missing SPEF stops the run with a warning
unless ``FLAT_ESTIMATE=1`` is set, and every figure of such a run is marked as an estimate.

Inputs of these runs
--------------------

No level has been through signoff and the top has no placed database yet, so the runs used stand-ins, all in the
build folder:

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Parasitics
   * - ``dir_bank``
     - ``write_verilog`` of ``4_place.odb``
     - ``estimate_parasitics -placement`` of the same database, the same RC at both corners
   * - ``dir_engine``
     - ``write_verilog`` of ``4_place.odb``
     - as for the bank
   * - ``dir_slice``
     - its synthesized netlist (``1_synth.v``), not placed
     - none, so its wires have no resistance or capacitance

Clocks are ideal, since no level has a clock tree in these netlists. The figures are therefore placement estimates
without extracted parasitics, and the top's share of every path is optimistic.

SPEF of several blocks in one session
-------------------------------------

The first runs read every SPEF with ``read_spef -corner CORNER -path INSTANCE``. In the ``sta`` installed here
(OpenSTA 3.1) each such read replaces the one before, so only the last file read (the engine's) annotated
anything, and ``report_net`` showed no wire capacitance on the banks' nets. The script now reads every SPEF of a
corner under one name (``read_spef -name slow``), which adds them up, and binds the names to the corners with
``define_scene``. Annotation then covers the partitions' nets. The unannotated drivers left are the top's, the
partitions' gated clock nets (the placement estimate leaves clock nets out) and the partitions' output buffers,
whose nets continue in the top.

.. list-table::
   :header-rows: 1

   * - Reading
     - Unannotated drivers
     - Flat setup inside the banks, func, slow
     - Worst path across a boundary, func, slow
   * - ``-corner`` with ``-path`` (last file only)
     - 83,884 of 119,081
     - +354.8 ps
     - +116.0 ps
   * - ``-name`` per corner
     - 19,883 of 119,081
     - +201.7 ps
     - +81.2 ps

A net that crosses a boundary is described by two files, the top's SPEF up to the partition pin and the
partition's from its port inward. No top SPEF exists yet, so a hand-written one with a single net (from
``_18514_/Y`` to ``u_bank0:req_lf_valid``, 5.0 fF) was read with the partitions' files. The flat net then carried
5.45 fF of wire, the top's 5.0 fF and the bank's 0.45 fF of its port net, and one driver fewer was reported as
partly annotated.

Results
-------

.. list-table:: Flat timing, estimate (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - func
     - slow
     - +10.7
     - 0
     - -14.5
     - -2,660.6
   * - func
     - fast
     - +276.9
     - 0
     - -15.6
     - -2,862.4
   * - shift
     - slow
     - +811.3
     - 0
     - -28.5
     - -2,212.2
   * - shift
     - fast
     - +891.3
     - 0
     - -20.2
     - -2,355.8

The worst setup endpoint is inside the engine (``u_table.entry_valid[2]``, +10.7 ps), an internal path that reads
the same in the engine's own placement report. The worst path across a boundary is the bank's table lookup into the
engine's compare::

   81.2 ps  u_bank3 > u_engine  from u_bank3/u_issue.issue_valid$_SDFF_PN0_  to u_engine/u_table.u_match.kind[2]$_DFF_P_/D

Alone, the engine meets this path by only +5.3 ps under its 800 ps budget behind the pins (run P3), and the bank
meets its 200 ps output budget by +31.7 ps. Linked, the path has about 80 ps to spare, but the top's wire between
the two pins is not annotated here, so part of that margin is the missing top parasitics.

Every hold miss is at the top or enters a partition from a top input. The worst ones are the scan inputs, which
reach the first flop of each bank chain with no hold buffer (-10.5 ps at slow). The top netlist is the synthesized
one, before scan stitching and hold repair, so these misses say nothing about the placed top.

The levels' own ``report.json`` files do not exist yet, so the comparison columns stayed empty. The parser was
run once on a hand-written file that gave the bank's placement figures as ``setup_slack_func_SS_ns`` and
``hold_slack_func_FF_ns``, and they appeared next to the flat figures.

Port clocks
-----------

``port_clocks.tcl`` finds every register that launches into or captures from a partition pin (6,289 here, in the
partitions and at the top) and reports each one's clock arrival at both corners, midway between its early and late
arrival, against the mean over every register of ``clk``. A register more than 5% of the period (50 ps) from that
mean fails, which is the window that signoff holds each level to. It also lists the largest skews between the two
registers of a path across a boundary.

With ideal clocks the script refuses to judge. With the clocks propagated through these netlists, which have no
tree, ``clk`` is one unbuffered net through every level and the arrivals come to about 6 ns at slow, so the check
failed as it must::

   port clocks: slow port registers span 1436.8 ps; worst -812.4 ps from the mean at u_bank0/reset_n$_DFF_P_; 6283 outside +-50.0 ps
   port clocks: FAIL

The same run with the window widened to 150% of the period passed, which shows only that the passing branch works.

Both scripts were also run on the partitions' ``5_cts.odb`` (netlists and placement-estimate SPEF, clocks
propagated), which exercises the SDC's reference pins for the port delays in the flat link. That run completed,
but the top's synthesized netlist has no tree, so its registers and the partitions' clock pins hang on one
unbuffered net and the slack (-621.5 ps at slow) and arrivals mean nothing. Inside the partitions the port
registers sat within 41 ps of each other in a bank and 14 ps in the engine at slow.

IR drop of the levels
---------------------

``ir_levels.py`` reads ``ir_drop_pct`` from each level's ``report.json`` and its limit from the level's limits file
(1% for each partition, 2% for the top), and adds the top's drop to each partition's against the specification's
3% per rail. Each figure is the level's worst rail, so the sums bound every rail. A missing file or figure fails. It
was run only on hand-written reports.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - ``flat_timing.tcl``
     - the top's SPEF missing, no ``FLAT_ESTIMATE``
     - ``ERROR: parasitics missing``, exit 1, nothing timed
   * - ``flat_timing.tcl``
     - the engine's netlist missing
     - ``ERROR: no netlist for dir_engine``, exit 1
   * - ``flat_timing.tcl``
     - func SDC with ``clk`` at 900 ps
     - setup -89.3 ps (TNS -550.5 ps) at slow, exit 1
   * - ``flat_timing.tcl``
     - the estimate inputs above
     - hold -15.6 ps, exit 1
   * - ``port_clocks.tcl``
     - ideal clocks
     - ``no clock tree timed``, exit 1
   * - ``port_clocks.tcl``
     - propagated clocks without a tree
     - 6,283 registers outside the window, exit 1
   * - ``ir_levels.py``
     - no reports
     - every level missing, exit 1
   * - ``ir_levels.py``
     - top at 2.3%, engine at 0.8%
     - top over its 2% and top plus engine at 3.1%, exit 1
   * - ``ir_levels.py``
     - engine report without ``ir_drop_pct``
     - the figure named as missing, exit 1

Not run
-------

Nothing here has run on signoff's outputs, on a placed top or with a clock tree at every level, so no figure above
says whether the slice closes flat. A passing flat timing run has not been seen, because hold fails on every
estimate. The joining of top and partition SPEF at a boundary was tried on one hand-written net only, and signoff's
corner names in its SPEF files and figures (taken as ``SS`` and ``FF``) are unconfirmed until its first run.
