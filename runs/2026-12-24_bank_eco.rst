Bank timing ECO
===============

The ECO stage (``flow/scripts/eco.tcl``) reads the routed bank with its extracted parasitics at both corners,
repairs slew, setup and hold, legalizes only the new and resized cells, routes again and puts the fill back. It had
been switched off after a one-cell repair on run B2 left 345 router markers that three more iterations did not clear.

Why the markers did not clear
-----------------------------

We ran the stage on B2's routed database with the repair taken out, so that nothing changed before the router. It
gave the same markers, so the repair was not their cause:

.. code-block:: text

   eco: 0 nets to route again
   [INFO DRT-0199]   Number of violations = 345.
   Viol/Layer          M1     M2     M3
   Metal Spacing      109    234      2

Every marker lies between a clock net and a rail or a neighbouring net, at a pin-access via of a clock pin:

.. code-block:: text

   violation type: Metal Spacing
       srcs: net:VSS net:clknet_0_u_queue_lf.g_entry\[1\].u_gate.gated_clk
       bbox = (8.8740, 23.7330) - (8.9100, 23.7510) on Layer M1

The tree's nets carry a double-spacing rule. Read back into the router, their pin-access vias are held to that rule
too, while the first route had placed them to the default spacing. B2's own routing and DRC checks passed on the
same wires, so these were the rule's markers and not faults, but the router cannot clear them without moving the
clock pins' access.

On the new routed bank (run B3 below) we then lifted the rule for the ECO's route and routed only the nets of the
changed cells (48 cells, 126 nets). Two more traps showed. The router stopped on a pin that the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_queue_rp.g_entry\[1\].held\[57\]$_DFF_P_/SE does not have access point

With that net's wires destroyed as well, the route ran through 64 iterations and kept 718 markers (shorts and
end-of-line spacing on M2 to M4), all beside the SRAMs, where the old wires around the changed nets stayed where they
were. The stage now routes every wire again from the global routes after the repair. The placement and the global
routes are kept, so this is the first route repeated with the repaired cells in place.

Clock leaves across the SRAM row
--------------------------------

The clock check on B3's routed database (before the ECO) found 37 flop clock pins over the 60 ps limit at the
typical corner. We measured the clock pin slews on that database with its own parasitics and found six leaves, each
with flops on both sides of an SRAM inside the row, for example:

.. code-block:: text

   clknet_4_5__leaf_u_read.data_clk: driver at (57, 8), sinks at (57, 8), (79, 5) ... (87, 5); 10 pins at up to 120 ps
   clknet_4_1__leaf_u_correct.u_forward.u_written_gate.gated_clk: driver at (80, 27), 6 sinks at (54 to 56, 30 to 34)

The SRAMs block M1 to M4 and the bank has only M5 above them, which runs north to south, so these leaves were routed
around the row. The ECO now gives each group of a leaf's flops inside the row that lies beyond an SRAM from its
buffer, and more than 10 um from it, a copy of that buffer at the group's centre on the same net; a leaf whose flops
all lie in such a group has its buffer moved instead. On B3 that added 10 buffers and moved 3.

Figures
-------

Run B3 on the new routed bank, from the stage's own report (``eco_slack.txt``, both corners read from the
extracted parasitics). No sign-off run was made on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (6_final)
     - After (6_eco)
   * - Setup (ps)
     - -46.9
     - +12.0
   * - Hold (ps)
     - -1.2
     - +4.5
   * - Pins over the slew limit at SS
     - 10
     - 8
   * - Router markers
     - 1
     - 2
   * - Cells changed
     - 
     - 182 (37 slew buffers, 130 hold buffers, 10 clock leaf buffers, 3 moved)

The stage does not yet reach zero markers. Both shorts are on one net (``net4827``, a long-wire buffer net from
global route) against the M4 pins of ``u_storage.g_pair[0].u_low.u_macro``, and the same net stayed short against
that SRAM through the first route's 64 iterations too. Routing it once more on its old guides did not clear it.
The SRAMs' 256 write-mask pins are all tied to one net along the pin edges, which crowds M4 there; a tie cell for
each SRAM, or new guides for the net, are the next things to try. Eight slew misses remain as well.
