Top power grid and static drop (T2)
===================================

T1's sign-off run put the top's static drop at 7.87% of VDD (55.1 mV, at ``u_bank2``) against the top's 2%. The
slice draws 159 mW at the typical corner in that run's workload, 37.5 mW of it in each bank, and each supply was fed
at three points on one 1.6 um M9 strap for each of its 15 bumps.

Cause
-----

The mesh over the partitions was whole. Over ``u_bank2`` it had 5 M9, 4 M8, 5 M7 and 14 M6 straps of each net, with
534 M5 to M6 vias into the bank's pins. The drop came from thin straps and from the way the analysis feeds a partition:

- The M8 and M9 straps were 1.6 um wide on a 21.6 um pitch, 7% of each layer for each net. The largest currents of the
  solution, 18 to 20 mA, ran along single M9 straps next to the feed points, at 0.25 ohm per um.
- M7 had one 0.544 um strap of each net every 21.6 um, so the current from M8 reached M6 at few places.
- The analysis draws each partition's current from the middle of each of its M5 supply pins (the solution's nodes
  for a bank sit at half its height on every pin), about 1.3 mA a pin in a bank. From there it flows along the 0.12 um pin to the nearest M6 strap, up to 2.7 um away, and through that
  crossing's vias. This step alone was 7 mV of the drop in the layer map of an intermediate grid (M5 at 12.9 mV
  against 5.5 mV on M6 above a bank).

Fix
---

- M8 and M9 straps of 1.7 um with 1 um between the nets on a 5.4 um pitch, 31% of each layer for each net. M8 and M9
  may be at most 2 um wide.
- M7 straps of 0.544 um every 5.4 um.
- Over each partition, the M6 straps follow the 5.4 um pitch, and a pair of 0.544 um straps crosses at half the
  partition's height, with the regular pairs kept half a pitch away from it.
- Each bump feeds every M9 strap of its net under its 16 um pad, at points 2 um apart along the pad, and the field
  takes as many rows and columns as keep the pads on the die (``make power-sources``).

The grid was chosen with OpenROAD's ``analyze_power_grid`` on the power grid stage alone (partitions placed, no
cells), with the banks' powers of T1 and the engine at none, as T1 counted it. These figures compare grids, not the
final drop, since the top's own cells (9 mW) are left out. On the first-pass outline (221.4 x 275.4 um):

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
   * - T1's grid, fed under the whole pad
     - 6.50%
   * - M8, M9 2 um every 6.08 um
     - 3.18%
   * - and M7 every 10.8 um
     - 2.36%
   * - and M7 every 5.4 um
     - 1.90%
   * - the same with M6 every 10.8 um
     - 3.01%
   * - M8, M9 1.7 um every 5.4 um, M7 every 5.4 um, field on the die's full height
     - 2.08%
   * - and M6 every 2.7 um over the partitions
     - 1.33% (VSS 1.52%)

On the new outline (221.4 x 248.4 um, 5 x 6 bumps) the final grid read 1.28% for VDD and 1.45% for VSS, better than
M6 every 2.7 um over the partitions without the wide pair (1.41% for VDD), which would also take twice the M6 tracks
over the partitions, where M6 is the top's only horizontal layer.

Result
------

T2 is the top rebuilt from its floorplan with this grid, against the first-pass partitions' routed views (the engine
still at 130.0 x 106.9 um), through detailed routing and GDS. Its feed points came from ``make power-sources`` on its
own power grid (18 VDD and 17 VSS bumps, 432 and 408 points). ``signoff run signoff/dir_slice.toml --only ir``, with
each partition's power taken from its own sign-off run (bank 37.5 mW, engine 7.2 mW, 166 mW in all):

.. code-block:: text

   pass drop/VDD 1.2531 % (at most 2), 8.77 mV at u_bank2 (52.948, 36.99)
   pass drop/VSS 1.2811 % (at most 2), 8.97 mV at u_bank3 (168.633, 36.99)

.. list-table::
   :header-rows: 1

   * - Figure
     - T1
     - T2
     - Limit
   * - Top, VDD
     - 7.87% (55.1 mV)
     - 1.25% (8.77 mV)
     - 2%
   * - Top, VSS
     - 7.16% (50.1 mV)
     - 1.28% (8.97 mV)
     - 2%
   * - Top and bank (``scripts/ir_levels.py``)
     - 8.25%
     - 1.66%
     - 3%
   * - Top and engine
     - 8.10%
     - 1.51%
     - 3%

A first T2 run read 0.73%, because the partitions' own sign-off runs were not in this build's folder and signoff
then counted them at no power. That figure is not used. T2's M7 straps take a quarter of M7's tracks, against a
fifteenth before. M7 is 10% used after global routing, so nothing was lost there.

T2's own routing is no better than T1's. Global routing left 8,308 overflowed edges (M6 8,131), and the router,
stopped after two iterations as set for the top, left 5,697 markers. ``signoff run --only drc`` on T2's GDS, over 129
of the 644 windows, found the cells and wires of the database in place and 16 failing rules, all of them metal and
via rules of M2 to M6 at that routing (M4.S.2 424, M4.AUX.3 289, M4.S.1 244, V4.S.1-2-3 97, M5.S.2 58, and 11 more
rules with 1 to 16 markers). None is on M7 to M9 or on V7 and V8, and the one V6 marker is a signal via between two
M7 straps. The drop must be run again once the engine has its new outline.
