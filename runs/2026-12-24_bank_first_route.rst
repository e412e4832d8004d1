First routed bank and its sign-off run (B1)
===========================================

The bank went through the new stages once: clock tree with the SRAM clock pins hung on the nearest ungated leaf
(setup +12.4 ps, hold +9.1 ps, 4,187 hold buffers, 3,060 of them on scan inputs), global route with repair (no
overflow, setup -5.0 ps, hold +5.9 ps) and detailed route (0 violations after 8 iterations, 0 antenna violations).
The full ``signoff run`` on that layout gave:

.. code-block:: text

   FAIL  slack        fail setup/func/SS: -0.059746 ns (at least 0), u_read.read_msg[20]$_DFF_P_/QN to
                      u_correct.correct_match[2]$_DFF_P_/D; 6 of 8256 endpoints miss, by 0.1387 ns in all
   FAIL  electrical   fail slew/func/SS: 139 pins over; worst u_correct.u_forward.u_write_gate.u_cell/SE 0.6148 ns
                      fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  clocks       fail slew/func/TT: 81.482 ps (at most 60), u_correct.same_line_last$_SDFF_PN0_/CLK; 3 of 3948
   FAIL  structure    fail constant_output: 11 constant outputs not listed under [[allow]]
   FAIL  rtl          fail registers: 406 of 4045 registers' next states differ from the RTL
   PASS  lock, placement, grid, size, design, equiv, lvs, macros, routing, parasitics, corners, crossings, power,
         constrained, exceptions, sdc, coverage, bench, ir, gatesim, drc, mutants

Causes, as read from the reports:

- Setup: all six endpoints are fed by one buffer (``_14068_``, BUFx2) that drives ten loads over about 20 x 7 um. Its
  routed wire adds about 150 ps that the global-route estimate did not show, so global-route repair ended 65 ps
  optimistic.
- Slew: 40 of the 139 pins are clock-gate test enables on the test-mode net, which the constraints hold at 0, so
  repair never buffered it. The rest sit on nets like the one above, slower once routed.
- Port buffers: the scan outputs are connected by the chain stitcher after the ports were buffered.
- Clock slew: three leaf pins at 81 ps, against 60 ps at the typical corner.
- Constant outputs: the spare bits of the bank's responses (aux[6:3] and the bits above the victim tag), which the
  interface defines as zero.
- Registers: 406 registers (208 in the output queue, 120 of the update stage's set, the index pool's slots) have next
  states that the check finds different from the RTL, while all 242 outputs are proved equal, the bench passes on the
  netlist and the netlist equals its synthesis. Not analysed further yet.

Fixes for the next run, all in the scripts: the clock-tree stage lifts the case analysis on the test-mode input and
repairs its net, buffers each scan output, and builds the tree to 45 ps of clock slew; global-route repair keeps
20 ps of setup margin and 20% of slew and capacitance margin; the routed database gets a timing ECO stage on its
extracted parasitics; the spare response bits are listed under ``[[allow]]`` with their reason. The timing ECO first
stopped with ``RSZ-0074`` (the resizer could not rebuild net ``_10595_`` from its guide), so a repair that stops is now
reported and the run goes on to the sign-off run, which judges the result.

Second run and the timing ECO
-----------------------------

With those fixes the bank was routed again: the tree (setup +12.4 ps, hold +9.1 ps, clock skew report 227.6 ps
between clock gates and flops), global route with repair (no overflow) and detailed route (0 markers). Read back with
its extracted parasitics at both corners, the routed bank had no hold miss at a 5 ps margin and one setup endpoint
short. The timing ECO resized one cell (two nets to route again), and its detailed route then reported 352 markers,
then 345 and 345 after the next two iterations, on a design that had none before the ECO:

.. code-block:: text

   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   eco: 2 nets to route again
   [INFO DRT-0199]   Number of violations = 352.
   [INFO DRT-0199]   Number of violations = 345.
   [INFO DRT-0199]   Number of violations = 345.

The run was stopped. The cause is not found yet. Until it is, the ECO stage repairs nothing unless ``ECO_REPAIR`` is
set, and writes the routed database as the hand-off files, so the one setup endpoint stays as a listed miss.
