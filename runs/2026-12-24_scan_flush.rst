Scan flush
==========

The scan flush puts a level in shift mode and shifts a random pattern into every ``scan_in`` at once, then finds the
delay after which each ``scan_out`` repeats its own input, either as shifted or inverted. That delay is the chain's
length. SDFH has only ``QN``, so a chain with an odd number of flops inverts. The script is
``scripts/scan_flush.sh``. It writes the netlist from a database with OpenROAD's ``write_verilog``, builds functional
models of the kit's cells from the typical Liberty files with Yosys (the clock gates are written by the script, since
Yosys leaves them out), and simulates the netlist with ``tb/scan_flush_tb.sv`` in Verilator. At the top the partitions'
netlists come from their own databases and are linked under the top's netlist.

During the shift ``test_mode`` (``scan_mode`` in a partition) and ``scan_en`` are held at 1, ``clk`` and ``reg_clk``
run together at 10 ns, and every other input, resets included, takes a new random value each cycle. A chain passes
when one delay of at least one flop fits every shifted bit, with at least 256 bits judged. The search goes up to the
number of scan flops in the design, because a bad netlist can join chains. A chain fails when its output carries no
input's pattern or carries another chain's (the line names which). When every chain passes, the sum of the lengths
must equal the number of SDFH cells in the netlist, so that a flop cut out of a chain is caught too.

Results
-------

Both partitions were run on their placed databases (``4_place.odb``) and on their databases after the clock tree
(``5_cts.odb``, as they stood in the build at the time). The flow's own placed top did not exist yet, so the top was
run on a trial placement made outside the flow's build folder, linked with the partitions' placed databases. Every
length agrees with the scan stitcher's report of its placement (``scan_chains.txt``), and the top's 25,148 scan flops
are the partitions' 19,316 and 5,832 of its own. Chains of 960 flops come out non-inverting, as they must. The run
times are for the whole script with two threads, nearly all of it the Verilator build. The simulation itself takes
well under a second for a partition.

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Chain lengths
     - Scan flops
     - Result
     - Run time
   * - ``dir_bank``
     - ``4_place.odb``
     - 0 to 3: 987
     - 3,948
     - pass
     - 54 s
   * - ``dir_bank``
     - ``5_cts.odb``
     - 0 to 3: 987
     - 3,948
     - pass
     - 59 s
   * - ``dir_engine``
     - ``4_place.odb``
     - 0 to 3: 881
     - 3,524
     - pass
     - 1 min 58 s
   * - ``dir_engine``
     - ``5_cts.odb``
     - 0 to 3: 881
     - 3,524
     - pass
     - 1 min 58 s
   * - ``dir_slice``
     - trial ``4_place.odb``
     - 0 to 15: 987, 16 to 19: 881, 20 to 23: 960, 24 and 25: 961, 26 (``reg_clk``): 70
     - 25,148
     - pass
     - 4 min 29 s

From the bank's run::

   chain 0: length 987, inverting, PASS
   chain 1: length 987, inverting, PASS
   chain 2: length 987, inverting, PASS
   chain 3: length 987, inverting, PASS
   scan flops: 3948 on chains, 3948 in the netlist, PASS
   scan flush dir_bank: pass

Bad netlists
------------

Three bad netlists were made from the bank's placed netlist, each with one edit, and every run exited with status 1.

.. list-table::
   :header-rows: 1

   * - Edit
     - What the flush printed
   * - ``SI`` of the last flops of chains 0 and 1 swapped
     - ``chain 0: scan_out[0] carries scan_in[1] after 987 cycles, FAIL`` and the same for chain 1
   * - ``SI`` of one flop of chain 2 tied low
     - ``chain 2: scan_out[2] never carries the pattern of any scan_in, FAIL``
   * - ``SI`` of the first and last flops of chain 3 swapped, which leaves a chain of one flop and a loop of 986
     - ``chain 3: length 1, inverting, PASS``, then ``scan flops: 2962 on chains, 3948 in the netlist, FAIL``

The last case shows why the flop count is needed: a chain that skips most of its flops still flushes.

Not run
-------

The flow's own placed top (``build/flow/dir_slice/4_place.odb``) did not exist yet, so the top's result above
rests on the trial placement and must be repeated on the flow's database. No routed database was run. On the top's
synthesized netlist, whose flops are not yet swapped or stitched, chains 0 to 19 passed through the partitions'
placed netlists and the top's own chains 20 to 26 failed (``scan_out[20] never carries the pattern of any scan_in``),
as they must while their outputs are tied low.

The simulation has no delays, so it does not check shift timing (hold on the scan paths is a matter for the timing
sign-off in shift mode). A small netlist with flops clocked through six buffers and a clock gate, feeding each other in
both directions, flushed correctly, and so did both partitions' netlists with their clock trees, so the buffers of a
clock tree cause no races in this simulation. Capture is not simulated.
