Top GDS merge (T1)
==================

The top's sign-off run T1 found 53,282 of its cells away from their database places in the merged GDS, so that DRC
reported front-end faults all over the die (10,180 of ACTIVE.S.2A among them) and LVS did not trace. The merge log
of that run shows the cause:

.. code-block:: text

   --lef-files .../klayout_tech.lef .../asap7sc7p5t_28_L_1x_220121a.lef .../fakeregfile_128x64.lef
               .../dir_bank.lef .../dir_engine.lef
   Warning: Macro not found in LEF file: INVx2_ASAP7_75t_R - creating dummy macro (line=53861, cell=, file=6_final.def)
   Warning: Macro not found in LEF file: AND3x1_ASAP7_75t_SL - creating dummy macro (line=53864, cell=, file=6_final.def)

The top's GDS rule set ``ADDITIONAL_LEFS`` on make's command line to add the partitions' abstracts. A command-line
setting overrides the platform's own additions to that variable, which are the LEF files of the RVT and SLVT cells,
so KLayout's technology file listed only the LVT cells. KLayout then made an empty cell without a size for every RVT
and SLVT master. A flipped instance's DEF location is the corner of its outline, and without the cell's height the
mirrored layout lands one row (0.27 um) below its place. The first two cells that signoff named, ``_18345_`` and
``_18348_``, are an RVT and an SLVT cell, both placed FS. The partitions' own merges were right, because their rule
sets nothing on the command line.

The top's configuration now lists ``$(GDS_PARTITION_LEFS)`` after the SRAM's LEF in ``ADDITIONAL_LEFS``, and only the
GDS rule sets that variable, so the platform still appends its cell LEFs. The merge of the same database (T1's
``6_eco.def``) then lists all three cell LEFs and reports no dummy cell:

.. code-block:: text

   --lef-files .../klayout_tech.lef .../asap7sc7p5t_28_L_1x_220121a.lef .../fakeregfile_128x64.lef
               .../dir_bank.lef .../dir_engine.lef .../asap7sc7p5t_28_R_1x_220121a.lef .../asap7sc7p5t_28_SL_1x_220121a.lef
   [INFO] No orphan cells in the final layout

``signoff run signoff/dir_slice.toml --only drc`` on the new GDS drew the same 129 of the die's 644 windows as T1:

.. list-table::
   :header-rows: 1

   * - Item
     - T1
     - New merge
   * - ``gds/cells``
     - 53,282 cells off their places
     - 0
   * - ``gds/wires``
     - pass
     - pass
   * - Front-end rules (ACTIVE, LIG, LISD, GATE, V0, M1, VT, select)
     - 29 rules fail, 10,180 markers of ACTIVE.S.2A alone
     - none
   * - Metal and via rules that stock blocks never break
     - 13 rules
     - the same 13 with the same counts (M4.S.2 252, M4.AUX.3 202, M4.S.1 178, V4.S.1-2-3 41, M5.S.2 30, M6.S.1 20,
       V3.S.2 13, V5.S.1-2-3 10, M6.AUX.3 6, M6.S.2 4, V3.S.1 3, V3.W.1 1, V6.S.1-2-3 1)
   * - Markers of rules that stock blocks break too (not judged)
     - 104,801 in 23 rules
     - 68,582 in 18 rules

What is left comes from T1's routing. Its detailed route was stopped after two iterations with the global route's 8,563
overflowed M6 edges in the channels (*First full pass*), and the markers sit there and at the pins on the west and east
edges. The one V6 marker is a signal via beside an M5 supply strap, not part of the grid. The DRC verdict therefore
follows the routing.

LVS has not run on a corrected GDS. Started together with DRC on this one, signoff's own process grew to 40.7 GB
before the kernel stopped it for want of memory. As a run of its own on T2's GDS (*Top power grid and static drop*),
with a DRC run of about 4 GB beside it, it was stopped the same way at 38.6 GB after 14 minutes. The machine has 47 GB, and the top's
LVS stays a miss until it can run.
