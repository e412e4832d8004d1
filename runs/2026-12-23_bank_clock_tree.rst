First clock tree of the bank (C1), failed
=========================================

``flow/scripts/cts.tcl`` takes the SRAM clock pins off the clock net before the tree and hangs them on a leaf after
it, sets the clock wire to M5, marks the tree as built, reads the SDC again so that the port budgets follow the mean
arrival, and repairs setup and hold.

The tree built, but clock arrivals spread from 130 ps (the clock gates) to 311 ps, and hold repair stopped:

.. code-block:: text

   [INFO RSZ-0046] Found 4394 endpoints with hold violations.
       0 |       0 |       0 |            0 |    +0.0% | -48.913 | -14682.720 | u_queue_rl.input_msg[57]$_DFF_P_/D
   final |       1 |    7197 |            0 |   +13.3% |  -0.433 |  -0.433 | u_queue_rp.tail[0]$_SDFF_PN0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

The endpoints are the input registers of the partition ports and the scan inputs between flops of different
branches. The spread between gated and free branches is the cause, so the next attempt balances the tree before
hold repair rather than raising the buffer limit. No ``5_cts.odb`` was written and no later stage ran.
