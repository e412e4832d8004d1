Bank with the derived port budgets (B4)
=======================================

B4 is the bank rebuilt by ``make flow-views-dir_bank flow-gds-dir_bank`` from synthesis, after two changes to its
inputs: the port budgets derived from flat timing (specification, *Partition port budgets*, run F4) and the table
depth of 40, which gives the bank's deferral record a bit for each entry (15,884 placed cells, 15,685 before).

Figures
-------

From the stages' own reports. The route report does not read the corners' parasitics back, so its hold figure is not
comparable; the ECO stage's is.

.. list-table::
   :header-rows: 1

   * - Figure
     - Detailed route (6_final)
     - Timing ECO (6_eco)
   * - Setup (ps)
     - -47.7
     - -64.4 (TNS -142.0)
   * - Hold (ps)
     - not read per corner
     - +6.6
   * - Pins over the slew limit at SS
     - 
     - 0
   * - Router markers
     - 0
     - 0
   * - Cells changed
     - 
     - 7 clock leaf buffers added and 1 moved, 3 slew buffers, 4 resized, 121 hold buffers

The two M4 shorts that B3's ECO left at one SRAM's pins did not come back: the first route ended with 0 markers, and
the ECO's reroute went from 62 to 0 markers in its iterations.

Setup misses at the ports
-------------------------

All eleven endpoints that fail setup are output ports whose budget leaves the bank less time than its port register
needs. The ECO's repair could not change them:

.. code-block:: text

   0* |  0 |  0 |  0 | 0 | 0 | +0.0% | -60.827 | -951.6 | -158.7 | 11 | rsp_sink[0]
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_output.rsp_sink\[0\]$_DFF_P_/QN
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_output.rsp_valid$_SDFF_PN0_/QN
   [WARNING RSZ-0075] makeBufferedNet failed for driver u_issue.lookup_addr\[25\]$_SDFF_PN0_/QN
   [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path is a register, an inverter and the port buffer, 113 ps from the clock to the pin, against the 80 ps that
the budget of 920 ps on ``rsp_valid`` and ``rsp_sink`` leaves:

.. code-block:: text

   299.66  299.66   clock network delay (propagated)
    77.54  377.19 v u_output.rsp_sink[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    14.87  392.06 ^ _17952_/Y (INVx1_ASAP7_75t_SL)
    20.21  412.27 ^ output337/Y (BUFx3_ASAP7_75t_SL)
  -920.00  348.19   output external delay
                    -64.41   slack (VIOLATED)

The derivation split each flat path's shortfall evenly between the top and the partition. For these ports the flat
path was short by 82 ps (957 ps outside the bank, in the top's response merge of the first-pass top, and 125 ps
inside), so half of the shortfall falls on a path inside the bank that is already a register and a buffer. The
lookup outputs (budget 860 ps) are in the same position, against the shared table's compare of the first-pass engine
(852 ps inside the engine). The budgets have to be derived again once the top's response merge is shorter and the
engine with entries owned by bank, whose compare no longer chooses among four lookups, is routed; the bank's side
cannot be made shorter than its port register.
