Detailed routing of the engine and the bank, and the top on its derived outline (N13r, N14, B6, B7, T4)
======================================================================================================

Engine markers (N13r)
---------------------

Run N13's router had not finished, so it left no marker report. N13r routes N13's global-route database again with
the router stopped after eight iterations (``DRT_END_ITERATION=8``, 10 threads), which took 1 h 7 min and wrote the
markers. The sequence up to there equals N13's (36,911 after the first iteration, 1,714 after the eighth), and the
report holds 1,443 markers:

.. code-block:: text

   369 Short M2         333 Lef58EolKeepOut M2     190 Lef58EolKeepOut M3
   104 Lef58EolKeepOut M4   98 Short M3           97 Short M4
    85 Lef58SpacingEndOfLine M2   71 Lef58CutSpacingTable V3

Counted in 5 um squares (x across, y up, lower left corners in um), the markers crowd one spot in the middle of the
block:

.. code-block:: text

          35   40   45   50   55   60   65
     50    0    1   36    2    1    6   25
     45    0    8   60   91   98    6   17
     40   24   13   55   90   19   10   23
     35    5   18   17  100   76   65   31
     30    0    0    1   43   30   74   44

The cells there are no denser than elsewhere (55.3% of the square from x 38 to 62 and y 28 to 52, against 51.5% and
52.5% on either side), so the cause is the wiring: the read ports of both output channels and the checks meet there.
The late iterations of N13 took 23 to 28 minutes each on one thread, which is one worker box in that spot.

Partial keep-out (N14)
----------------------

The global placer now keeps the cells at 70% of its density in the rectangle from (38, 26) to (66, 52) um
(``flow/dir_engine/density.tcl``), and the keep-out is removed before legalization. In the square above the cells
fell from 55.3% to 38.9% of the area, and the rest of the block rose by about 1.3 points. Placement setup +5.5 ps;
after the tree +0.3 ps and hold +10.0 ps (1,657 hold buffers); after global route and repair no overflow at 51.6% of
M2 to M5 (M2 66.2%, M3 59.1%, M4 53.9%, M5 24.3%), setup +16.3 ps and hold +10.0 ps (136 more hold buffers).

The detailed router (8 threads) converged in 22 iterations and 1 h 29 min, with a peak of 27.3 GB:

.. code-block:: text

   34707 18649 17446 5753 2875 1668 1097 773 596 403 163 68 52 52 6 4 4 4 4 1 1 0

N13 on the same table had 36,911 21,102 20,665 8,573 5,204 4,043 3,008 2,331 1,714 in its first nine iterations.
No antenna violation remained. The route stage's own report read setup +31.4 ps, but it had not read the extracted
parasitics back (it does now). ``signoff run signoff/dir_engine.toml`` on this routed layout, before any ECO, passed
routing, DRC, LVS, structure, equivalence, IR drop, power, the bench, gate-level simulation, coverage and mutants, and
missed two checks (recorded in ``runs/signoff.csv``):

.. code-block:: text

   fail slew/func/SS: 27 pins over; worst _53155_/D 0.3552 ns (at most 0.32)
   fail setup/func/SS: -0.080568 ns (at least 0), u_remote.u_request_credit.credit_q$_SDFF_PN0_/QN to
        g_entry[30].u_entry.replay_wanted$_SDFF_PN0_/D; 242 of 10084 endpoints miss, by 5.376 ns in all

Hold was +5.1 ps. Global route had read +16.3 ps for setup, so its estimate was about 97 ps short of the extracted
route on these paths, which cross the crowded middle of the block.

The ECO's first round read the same -80.6 ps after its slew repair (219 buffers in 167 nets with its 20% margins) and
reached +15.0 ps after setup repair, with 43 hold buffers. Its route of the 1,242 changed nets, with every other wire
kept, went 25,280, 11,150, 9,575, 7,526, 6,568, 5,827, 5,372 and 4,853, about 10% an iteration at 8 minutes each, and
was stopped. The new cells had been legalized into a placement whose other cells were locked, in the block's densest
rows. A trial round that repairs setup by resizing alone and adds no buffer but the 43 for hold (279 resized cells
and 35 pin swaps took setup from -80.6 to +15.0 ps; 852 nets to route) routed faster: 13,923, 4,308, 3,398, 1,936,
1,170, 745, 580, 427, 309, 267, 136, 63, 30, 19, 19, 18, 18, still going at 06:10 UTC when this was written. It
leaves the 27 slew pins unrepaired, since slew repair is what adds buffers. The trial's script is not committed.

Bank keep-out (B6)
------------------

B5's one marker was a short on M4 against the SRAM ``u_storage.g_pair[0].u_low``, whose pins face the channel
between the inner pair: a repair buffer stood on the first site beyond the rows' 2 um halo, 2.2 um from the pin
edge, and its net came down from M5 over the macro's edge. No cell is now placed within 4.32 um of an SRAM's pin
edge, over the macro's full height (``flow/dir_bank/keepout.tcl``). The keep-out starts beyond the end caps. The
floorplan check (``make flow-check-dir_bank``) now holds it too, fill, taps and end caps aside: on B5's routed
database it failed with 247 to 355 cells beside each SRAM, and on B6's first ECO round it passed.

B6 is the bank rebuilt from global placement with the keep-out and the 840 ps budgets. Its router went 8,772, 1,616,
1,327, 120, 14, 11, 11, 0. At route the flow read setup +12.6 ps and hold -33.4 ps (an SRAM write-data input, whose
library hold is 50 ps). The ECO stage then repaired on the extracted parasitics and routed every wire again (8,979
to 0 in seven iterations), after which hold read -12.5 ps: a scan path from one register's output to its neighbour's
scan input, whose clocks now differed by 52 ps, since routing every wire again had changed the tree's wiring too.

The ECO stage now has a second round, which starts from the first round's database and parasitics, repairs only what
is left and keeps the wires of the nets that it does not change. On B6 it added 38 hold buffers and routed their nets
(183, 27, 25, 0): hold +10.0 ps, setup -0.6 ps. Its first attempt stopped in setup repair with RSZ-0074 (``Failed to
build tree from global routes for pin u_issue.issue_valid$_SDFF_PN0_/QN``), also with the global routes made again,
so a second round repairs setup by resizing alone.

``signoff run signoff/dir_bank.toml`` on B6 (recorded in ``runs/signoff.csv``) failed two checks and passed the rest,
DRC included:

.. code-block:: text

   FAIL  lvs    fail wells: 62 n-wells reach no tap (fill every row): 52.812,5.67 um, 52.812,19.17 um, ...
   FAIL  slack  fail output_setup/func/SS: -0.002043 ns (at least 0), u_issue.issue_valid$_SDFF_PN0_/QN to
                tbl_lookup_valid; 1 of 235 endpoints miss, by 0.002043 ns in all

The fill had kept out of the keep-outs too, so the row pieces between the two keep-outs of the inner channel had no
well joining them to a tap. The keep-outs now hold through the ECO's repairs and are lifted for the fill. The setup
miss is the port register of B4's miss, 2 ps over the budget that the rule of *Partition port budgets* gives it.

B7 is the flow's rebuild with the lifted fill, from global placement on (``make flow-gds-dir_bank
flow-views-dir_bank``), started at 03:40 UTC. Global placement ran again because its script had changed, and placed
setup came out at +1.7 ps where B6 had +1.8 ps. Its router ended with 0 markers (8,752, 1,899, 1,428, 68, 11, 11, 1,
1, 0) at setup +12.6 ps and hold -32.8 ps before extraction. The ECO's first round, which routes every wire again on
the bank, was at 12 markers after six iterations at 06:10 UTC, so B7 has no sign-off run yet.

Top on its derived outline (T4)
-------------------------------

T4 builds the top on the outline derived from the partitions' (221.4 x 248.4 um, 54,996 um2; runs, *Top floorplan*,
F3) from synthesis to detailed route. It reads the bank's views of B4 and an engine view written from N13's
global-route database with global-route parasitics, which stands in for the routed engine's and is not committed.
Placement: setup +5.3 ps, hold -10.0 ps; after the tree setup -7.2 ps and hold +9.6 ps. Global route has no overflow
at 17.8% of M2 to M7 (M6 10.7%), where the first pass overflowed 8,563 M6 edges in the channels; setup +10.1 ps and
hold -6.2 ps after it. The router (4 threads, not capped) went 17,944, 4,141, 3,165, 575, 215, 129, 90, 88 and then
stayed between 45 and 112 from the ninth iteration to the 41st, where it was stopped after 2 h 10 min, so it left no
marker report. The top therefore routes to a few tens of markers on this outline, and where they lie is not known yet.

How these runs were made
------------------------

B6 and B7 ran through ``make`` (``FLOW_THREADS=5``) in a working folder; B6's ECO rounds and sign-off were started by
hand with the committed scripts of their time. N13r, N14 and T4 ran each stage's committed script by hand, with the
level's settings from ``flow/flow.mk``, at 8 to 10 threads for the engine and 4 for the top, so their folders carry no
stage keys, and ``make`` rebuilds them. None of these folders is the one that ``make signoff`` builds.
