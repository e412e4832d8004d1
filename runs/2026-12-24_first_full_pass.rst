First full pass of the engine and the top (E1, T1)
==================================================

Engine
------

The engine was placed in its 130.0 x 106.9 um outline (35%, see *Engine congestion at 56%*), its tree built (setup
+0.03 ps, hold +9.9 ps, 3,457 hold buffers, 40% utilization after the tree) and routed globally with a reserve of 0.15
(no overflow after seven rip-up iterations; repair then took setup from -129.4 ps to +20.0 ps with 92 buffers and 972
resized cells, and hold to +10.0 ps with 1,172 more buffers). Detailed routing was far harder than global routing
suggested:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 56411.     (iteration 0, 20 minutes on 8 threads)
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   Short                0   7442    458   2787     57   2799     74    227
   eolKeepOut           0  13188      0   4757      0   4702      0    387
   [INFO DRT-0199]   Number of violations = 38951.     (iteration 1, 40 minutes)
   Total wire length = 543446 um.

The engine's wiring is 543 mm on four layers in 13,900 um2, about 39 um of wire for each um2, against roughly 65 um
of usable track. The router was stopped after its first iterations so that the engine reaches sign-off in this pass,
and the markers stay in its sign-off run as a listed miss. Bringing them to zero needs less wiring (a narrower table
write path) or more layers, and either is an architecture change.

Top
---

The top was built against views that the partitions' clock-tree databases gave (the same outlines, pins and blocked
layers as the routed ones, with estimated timing). The tree builder took the partitions' insertion delay from their
views (minimum and maximum clock-tree paths, about 250 to 320 ps) and balanced the top's registers against it, which
put the top's registers about 700 ps behind the clock port at the slow corner. A first attempt that fed the partitions
straight from the port by buffers of their own clocked them 330 ps after the top's registers and was dropped.

After the tree, the worst paths end on the enables of the top's clock gates, which are clocked about 200 ps ahead of
the registers behind them; repair took setup from -175.0 ps to -39.8 ps (hold +7.0 ps). Global routing then left
8,563 overflowed edges on M6, the only horizontal layer over the partitions, in the channels where the crossbar meets
the banks' and the engine's pins. Repair on that congested route did not finish its first pass over 34,206 nets in
20 minutes, so the top goes to detailed routing with its repair from the tree stage, and its router stops after its
first iterations like the engine's.

Sign-off runs
-------------

Each level's full ``signoff run`` (``--record``, figures in ``runs/signoff.csv``):

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Fails
     - Setup, hold (ps)
     - IR drop
   * - ``dir_bank``
     - FAIL, 23 checks pass
     - rtl, slack, clocks, electrical
     - -4.7, +5.5
     - 0.38%
   * - ``dir_engine``
     - FAIL, 20 checks pass
     - structure, routing, drc, lvs, slack, electrical
     - -54.2, +1.9
     - 0.22%
   * - ``dir_slice``
     - FAIL
     - structure, crossings, electrical, slack, clocks, macros, lvs, routing, ir and more (see ``signoff/pending``)
     - -175.3, -161.5
     - 7.87%

The top's worst setup paths end on the response merge (a queue count into the merged message), and its hold misses
are partition outputs (``u_bank0/rsp_msg``) straight into the merge's entry registers, 161 ps short at SS: the top's
registers sit about 700 ps behind the clock port while a bank's outputs leave about 420 ps after its clock pin, and
no hold repair ran after global route. The IR drop of 7.9% peaks inside ``u_bank2``, far from a bump. Neither was
analysed further in this pass.

Flat timing
-----------

``scripts/flat_timing.tcl`` in ``sta`` linked the signoff netlists of all levels (159,756 leaf instances, the four
banks and the engine under the top) with each level's extracted parasitics, in the functional mode at the slow and
fast corners with 5% OCV:

.. code-block:: text

   flat: negative slack, func setup at slow: worst -175.3 ps, total -11563.7 ps
   flat: negative slack, func hold at slow: worst -180.0 ps, total -55874.2 ps
   flat: negative slack, func hold at fast: worst -97.1 ps, total -44629.4 ps
   -97.0 ps  u_bank0 > top  from u_bank0/u_output.rsp_msg[46]$_DFF_P_  to u_prx_merge.g_bank[0].u_buffer.g_entry[1].data[46]$_DFF_P_/D

The script's summary, with each partition's worst slack inside the flat link against its own run:

.. code-block:: text

   mode   corner  setup_wns    setup_tns   hold_wns     hold_tns  cross_setup   cross_hold
   func   slow      -175.3     -11563.7     -180.0     -55874.2       -135.1       -180.0
   func   fast       138.6          0.0      -97.1     -44629.4        138.6        -97.1
   shift  slow       603.9          0.0     -175.7      -1325.6       5362.3        -67.4
   shift  fast       763.9          0.0     -105.5      -3887.7       5584.9        -58.7
   level      mode   corner  own_setup flat_setup   own_hold  flat_hold
   dir_bank   func   slow        -4.7      -43.8       24.0       25.8
   dir_engine func   slow       -54.2      -52.5       30.9       30.9

Inside the bank, flat setup is 39 ps worse than the bank's own run, because the top drives its inputs later than the
bank's input budget assumes. Flat setup equals the top's own figure; flat hold is worse at SS (-180.0 against -161.5 ps), since the top's own run
reads the banks through their views. The port budgets in the partitions' constraints are still the first estimates
(500 ps, and 800 ps for the bank's table outputs); deriving them from these flat paths is open, because the paths
that cross a boundary are dominated by the top's clock-tree offset, which must be fixed first.
