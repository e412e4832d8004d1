Clock arrival at the port registers across the levels (T6m)
===========================================================

The miss
--------

The project's flat check (``scripts/port_clocks.tcl``) holds every register on a partition port path, in the
partitions and at the top, within 5% of the period (50 ps) of the mean clock arrival over the slice's 26,628
registers, at SS and at FF. On T6l with B7 and N16 it found 26 registers outside at SS and 20 at FF. Read from its
detail file (``port_clocks.txt``), every register beyond 45 ps belongs to one of four groups:

.. list-table::
   :header-rows: 1

   * - Registers
     - SS from the mean (ps)
     - FF from the mean (ps)
     - Why it is a port register
   * - 20 of ``u_lf_merge.g_bank[0].u_buffer.g_entry[0].data``
     - +50.9 to +52.4
     - +54.5 to +56.0
     - capture ``u_bank0/rsp_msg``
   * - 19 of ``u_lf_merge.g_bank[1].u_buffer.g_entry[0].data``
     - -61.0 to -40.1
     - -45.3 to -25.6
     - capture ``u_bank1/rsp_msg``
   * - ``u_bankN/u_correct.correct_set[0]``, one in each bank
     - +45.5 to +47.9, bank 2 +56.3
     - +35.6 to +38.1, bank 2 +47.2
     - drives the bank's ``scan_out[0]`` alone
   * - further gated merge-buffer entries (``g_entry[1]`` of ``u_lf_merge`` and ``u_prx_merge``)
     - -49.9 to -40.3, +40.2 to +42.1
     - inside
     - capture bank responses

Clock paths read on the flat netlist (``report_checks -format full_clock_expanded``, by hand):

- ``g_bank[1]`` entry 0 is early because its gate's branch ends in lightly loaded leaves: one of them,
  ``clkbuf_3_3__f_..._split14``, drives 2 registers (3.1 fF) and reaches them at 391.3 ps at SS, against a mean of
  480.3 ps.
- ``g_bank[0]`` entry 0 is late on wires: the gate's clock pin hangs at the end of ``delaybuf_21_clk``'s net
  (10 loads, 59.3 fF) with 41.7 ps of wire and 141.5 ps of slew at SS, and below the gate the branch's root buffer
  reaches the split leaves over another 29.4 ps of wire (102 ps of slew). The gate sits far from the clock tree's
  buffers and its registers spread wide.
- Bank 2's registers sit about 10 ps later than the other banks' (495.7 ps mean against 485.0 to 487.3), since its
  clock feed at the top runs through two delay buffers and a long wire (122 ps of slew at ``wire1884``).
- ``correct_set[0]`` is a port register only through the bank's scan output. The check follows the netlist, not
  case analysis, so in the functional mode it counts a path that the scan enable holds off; sign-off's own port skew
  (at most 50 ps at each level, from its own ports) passes at every level. This is listed as a weakness of the check,
  which is left as it is.

Attempt: a skew round on the routed top (T6m)
---------------------------------------------

A fourth ECO round on T6l's database (a scratch copy; 3 threads) measured the clock arrival on the extracted
parasitics and moved the top's branches; the procedures are those of commit 17b452a (``flow/scripts/eco_skew.tcl``
there), run through the ECO script's round hook in a scratch copy of the script:

- The slice's mean is estimated at the top from each top register's arrival and, for each partition, its register
  count times its clock pin's arrival plus its registers' mean arrival from that pin, read from the partition's
  final netlist and parasitics in a session of ``sta`` of its own. That estimate read 484.1 ps at SS and 309.5 ps at
  FF (flat: 480.3 and 304.9). The middle of a partition's timing view's shortest and longest clock-tree path, which
  the tree stage uses, had put the banks' registers 12.5 ps (SS) and 17.2 ps (FF) too late, and the mean 7 and 11 ps.
- A branch is the clock gate above a port register, or else its leaf buffer. Of 3,814 top port registers in 111
  branches, 9 reached beyond +-40 ps: 8 early branches got one or two delay buffers in front of their clock input,
  and the late ``g_bank[0]`` entry 0 gate, whose clock pin read 155.6 ps of slew, got a copy of its driving buffer
  beside it.
- Hold was then repaired to 3 ps: 99 endpoints, most of them scan inputs of the moved branches' registers fed from
  neighbouring branches (-84.7 ps before, timed with wire load models for the new nets: ``EST-0027``), took 197
  hold buffers. With 250 changed cells, 355 nets were routed among
  the kept wires: 676 violations after iteration 0, then 185, 191, 15 and 0 after iteration 4 (after one DRT-1231 stop, handled as in
  the ECO stage), about 50 minutes at 3 threads.

The flat check on T6m (the top's flow netlist without fill, its flow extraction, B7 and N16 as before):

.. list-table::
   :header-rows: 1

   * - Run
     - Outside +-50 ps, SS
     - Outside, FF
     - Top's port registers, SS (ps)
     - Worst
   * - T6l
     - 26
     - 20
     - -61.0 to +52.4
     - -61.0 (``g_bank[1]`` entry 0)
   * - T6m
     - 23
     - 20
     - -35.3 to +53.8
     - +55.2 (``u_bank2/u_correct.correct_set[0]``) at SS, +55.4 (``g_bank[0]`` entry 0) at FF

The early side is closed. The late gate did not move: the copy stands beside the gate, so the long wire now lies on
its input, and the copy's stage read 92.5 ps against the 37.2 ps of driver and 41.7 ps of wire before; two registers
of ``g_bank[0]`` entry 1 went from inside to +53.8 ps with their delay buffer. Bank 2's scan-out register went from
+56.3 to +55.2 ps only because the mean moved 1.1 ps later.

The skew round was taken out of the flow again (commit 6cc6e75), so that the release runs on the flow that made
T6l's sign-off; T6m had no sign-off run. The check stays open in ``signoff/pending``.

What the next attempt changes
-----------------------------

The causes lie in the top's tree and in the bank: the gated merge-buffer branches' gates sit far from the tree and
from their registers, so the branch is set by wires, and the tree stage balances gated branches on placement
estimates, without the partitions' registers in the mean. The next attempt places each gate of the merge buffers
beside its registers before the tree is built, balances the gated branches against the slice's mean as estimated
above, at the tree stage and again after global routing, and moves bank 2's feed onto the other banks' arrival.
The banks' scan-out registers need their leaf in the bank, or the check's port paths taken under the mode's case
analysis.
