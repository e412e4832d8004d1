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
