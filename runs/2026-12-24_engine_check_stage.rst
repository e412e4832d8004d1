Engine check stage and read ports by bank (N12, N13)
===================================================

Run N11 left two causes open in the engine at 40 entries (*Engine entries owned by bank*). Setup at global route read
-204.4 ps on loops from the entries through a read multiplexer in the middle of the block and back to every entry in
one cycle, and its detailed route did not converge: 69,915, 55,739 and 58,071 violations after three iterations,
most of them end-of-line keep-outs and shorts on M2 to M4, with M2 and M3 at 70% in the global route and M5 at 42%.

Check stage (N12)
-----------------

The three checks of an incoming message against its entry's line (a fill or evict ack, an ``INV_ACK`` and a bank
command) now register the comparison in the cycle of the read, and the message is taken one cycle later with the
entry's state of that cycle (specification, *Proxy*). Each entry decides a merge or deferral from its own state, the
registered comparison and a registered one-hot select, so no multiplexer lies between one entry's state and
another's write. The comparison allows for the table writing the checked entry in the cycle of the read, by
comparing with the line being written, so its result equals a comparison made in the cycle of the take. A fill sets
its mark at edge 4 instead of edge 3, and the mark stays exact for a snoop that follows the fill on ``rl_in``, whose
lookup is compared in the cycle after edge 4 at the earliest (specification, *Snoops against transactions in
flight*).

Synthesis grew from 28,663 cells (3,873 um2, N11, before the late-merge queue) to 30,232 cells (4,072 um2), about a
third of it the late-merge queue and the rest the stage's registers and the second comparison. At 56% of 4,472.6 um2
with scan flops the outline becomes 110.0 x 79.92 um (8,791 um2 against the goal of 8,800).

``make flow-grt-dir_engine`` on this RTL (commit dd3af44) placed at 57.2% and gave, after the first global route:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              240239        179726           74.81%             3 /  1 / 515
   M3              321320        233122           72.55%             1 /  1 / 32
   M4              251480        161601           64.26%             4 /  0 / 1148
   M5              237196         91933           38.76%             1 /  2 / 30
   Total          1050235        666382           63.45%             9 /  4 / 1725
   [INFO GRT-0018] Total wirelength: 488887 um

The stage was stopped during repair. The check stage cut the loops but not the wiring: an entry's flops were still
spread over the whole block. In N11's placement, the flops of one entry lay 20 to 30 um (one standard deviation)
from their mean in each direction, in a block 105 x 80 um, and a table tag bit's net was 44 um long on average, since
each tag bit feeds its bank's compare and three read multiplexers whose trees each span all 40 entries.

Read ports by bank (N13)
------------------------

Each read port now collects each bank's ten entries first and keeps those four partial results through synthesis
(``dir_engine_read``), so that the first level of every field's tree lies among one bank's entries, next to that
bank's compare and write port, and only four partial results a field cross the block. The logic is the same
function. It costs 1,569 synthesized cells (31,801 cells, 4,172 um2), since the kept partial results stop synthesis
from sharing logic across them; with scan flops the engine is 4,572.4 um2, 57.2% of the 110.0 x 79.92 um outline,
inside the floorplan check's three points of 56%, and 56% exactly would need 8,975 um2, over the goal.

.. list-table:: Placement and global route (slow corner, from the stage reports)
   :header-rows: 1

   * - Figure
     - N12, check stage
     - N13, and read ports by bank
   * - Total placed half-perimeter wire length
     - 273.6 mm
     - 244.8 mm
   * - Spread of a bank's entry flops in y (one standard deviation)
     - 21 to 26 um
     - 8 to 13 um
   * - Table tag bits' nets
     - 36.0 mm
     - 5.1 mm
   * - Global route wire length
     - 488.9 mm
     - 390.3 mm
   * - Usage of M2 to M5, first global route
     - 63.5%, 1,725 overflowed edges
     - 51.6%, no overflow
   * - Setup at global route
     - stopped in repair
     - +12.4 ps, TNS 0
   * - Hold at global route
     - stopped in repair
     - +8.7 ps

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              240042        159524           66.46%             0 /  0 /  0
   M3              321320        191810           59.69%             0 /  0 /  0
   M4              251480        131503           52.29%             0 /  0 /  0
   M5              237196         58902           24.83%             0 /  0 /  0
   Total          1050038        541739           51.59%             0 /  0 /  0

The clock tree inserted 1,620 hold buffers at setup +4.0 ps, and the repair after global routing 456 buffers for
slew and capacitance, 48 for setup and 135 for hold, bringing the design area to 5,036 um2 (63%).

Detailed route
--------------

``make flow-route-dir_engine`` on N13's global routes, at eight threads. The router's violation counts after each
iteration:

.. code-block:: text

   36911 21102 20665 8573 5204 4043 3008 2331 1714 1420 1034 853 600 490 470 447 447 1950

N11 had 69,915, 55,739 and 58,071 after its first three. The first iterations took about 7 minutes each, the later
ones 13 to 14, with under two threads busy, since the rest lie in a few small regions. The count stalled at 447 and
rose to 1,950 in the eighteenth iteration, in which the router rips up larger regions. After the fifteenth iteration
the 470 were mostly shorts and end-of-line keep-outs on M2 (88 and 90), metal spacing on M3 (59) and keep-outs on M4
(38):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     19      0      4      0
   EOL                  0     28      0      8      0      3      0      1
   Metal Spacing        4     12      0     59      0     10      0      1
   Recheck              0     11      0      4      0      0      0      0
   Short                0     88      1     24      1     25      1      3
   eolKeepOut           0     90      0     28      0     38      0      6

The router writes its database and marker report only when it ends, so where the last markers lie has not been read.
When this record was written the run was still going, so there is no routed engine, ECO, views or sign-off run
for this RTL yet. The next run caps the router's iterations, so that the markers' places can be read from the
database, and clears those spots at placement before routing them incrementally.
