Top clock tree against the partitions, and hold after global route (T3)
=======================================================================

The first top (T1) failed setup by 175 ps and hold by 161 ps, and both misses came from its clock tree. The tree
builder had taken the partitions' clock pins and the top's 71 clock gates as macro sinks. It clocked the top's
registers about 700 ps after the clock port, behind 15 delay buffers, while a bank's registers sat about 490 ps after
it, so the bank's responses reached the top's merge registers too early for hold. The gated registers came out about
130 ps ahead of the free ones, so the clock gates themselves were clocked about 200 ps ahead of the registers that
launch their enables. No hold repair ran after global routing. From T1's sign-off run:

.. code-block:: text

   setup/func/SS  -0.17528 ns, u_prx_merge.g_bank[0].u_buffer.count[1]$_SDFFE_PN0P_/QN to u_prx_merge.merge_msg[67]$_DFF_P_/D
   hold/func/SS   -0.16147 ns, u_bank0/rsp_msg[46] to u_prx_merge.g_bank[0].u_buffer.g_entry[1].data[46]$_DFF_P_/D
   port_skew/func/SS/clk  0.14941 ns (at most 0.05); 3 of 308 port registers over
   slew/func/TT   341.13 ps (at most 60); 358 of 5836 pins over

Tree
----

The top's part of the clock-tree stage (``flow/scripts/cts_top.tcl``) now works as the specification's *Clock trees*
describes. The runs that decided it, all from the lead's placed top (``4_place.odb``) with the partitions' routed
views:

.. list-table:: Tree runs, slow corner, placement estimates
   :header-rows: 1

   * - Run
     - Change
     - Top registers
     - Gated branches
     - Partitions against the top
   * - T1
     - partitions and gates as macro sinks
     - about 700 ps
     - 130 ps ahead of the free registers
     - about 180 ps ahead
   * - a
     - partitions off the tree, own feeds, gates trimmed
     - 559 ps
     - within 16 ps
     - within 13 ps
   * - b
     - as a, clock gates at ICGx4, leaves split at 30 um
     - 523 ps
     - within 16 ps
     - within 12 ps

Run a showed two faults once routed globally. A gated branch of ``u_prx_merge`` sat 200 ps behind the others, since
its ICGx1 drove a routed wire to the branch's first buffer with 259 ps of slew, and some leaves spread over 70 um
with 196 ps of slew at their far registers. Both are fixed in run b.

Global route
------------

On global-route parasitics the top's tree came out 45 ps slower than its placement estimate while the partitions'
feeds did not, so the partitions' responses again reached the top's registers early:

.. code-block:: text

   0 |       0 |       0 |            0 |    +0.0% | -163.920 | -49634.570 | u_prx_merge.g_bank[0].u_buffer.g_entry[1].data[54]$_DFF_P_/D   (run a)
   0 |       0 |       0 |            0 |    +0.0% |  -95.650 | -20460.893 | u_prx_merge.g_bank[2].u_buffer.g_entry[0].data[75]$_DFF_P_/D   (run b)

The resizer's hold repair on these parasitics had not finished its first pass over 1,649 endpoints after 25
minutes, and its setup repair over the whole top had not finished in 20 minutes on T1. Two changes followed. The
top's repair after global routing runs in a session of its own from the saved routes
(``flow/scripts/global_route_top.tcl``), inside the router's incremental mode, where electrical and setup repair took
5 minutes in a trial. And the partitions are measured again there against the top registers that they talk to, and
each endpoint short of hold gets a chain of delay buffers at its pin, counted at once from one buffer's delay. In the
trial on run b, the partitions came out within 15 ps of their registers on the top without further delay, and the
hold chains (4,218 buffers at 1,649 endpoints) took hold from -95.7 ps to +6.2 ps on the flow's constraints.

Routed top and flat timing (T3, F4)
-----------------------------------

The flow then routed the top (detailed route stopped after its second iteration with 32,560 markers, as for T1). Sign-off
was run with ``--only slack,clocks`` on that database, and ``scripts/flat_timing.tcl`` linked it with the partitions
of runs B2 and E1:

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - T1
     - T3
   * - setup, func, SS
     - -175.3
     - -107.5 (138 endpoints)
   * - hold, func, SS / FF
     - -161.5 / -89.9
     - +20.3 / -7.4 (13 scan inputs)
   * - removal, shift, SS
     - -108.4
     - +53.9
   * - port registers from the mean, SS
     - 149.4 (3 over 50)
     - 55.5 (19 over 50)
   * - clock slew, TT
     - 341 (358 pins over 60)
     - 69.3 (8 pins over 60)
   * - flat setup func SS, hold func FF
     - -175.3, -97.1
     - -107.5, -7.4
   * - flat hold, shift FF
     - -105.5
     - -0.5
   * - bank's worst endpoint, own / flat
     - -4.7 / -43.8
     - -4.7 / -20.9

The remaining setup misses are the merge paths from the banks' response ports (``rsp_sink``, ``rsp_valid``) through the
top's merge logic, lengthened by the congested channels. Flat timing does not close.

Not run
-------

The partitions' own runs with the new budgets (specification, *Partition port budgets*) were started but stopped on
a reused output folder, so their agreement with the flat run is not shown. ``scripts/port_clocks.tcl`` was run only on
T1's inputs (3,773 port registers outside 50 ps at SS), not on T3. No full sign-off run, DRC, LVS or IR was run on T3.
