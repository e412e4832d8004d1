Bank registers against the RTL
==============================

The sign-off run B2 failed its register-by-register comparison with the RTL while all outputs were proved equal:

.. code-block:: text

   FAIL  rtl   fail registers: 406 of 4045 registers' next states differ from the RTL: u_output.entries[0],
               u_output.entries[112], u_output.entries[113], u_output.entries[114], u_output.entries[115] and 401 more

The 406 registers were the output queue's message bits that the update stage decides (aux, opcode, entry indices,
invalidate mask, sink and back-invalidate), the output register, the update stage's new set and table operations,
and the index pool's count, slots and snoop check. All of them depend on the index pool's ``taken`` register. We
listed the RTL's registers with Yosys (``read_slang``, ``proc``, ``flatten``) and matched them by name against the
synthesized netlist. Of 4,048 RTL register bits, 99 were constant spare bits of the output queue and the output
register, and one was missing: ``u_pool.taken[1]``. Synthesis had merged it into ``u_update.alloc1_valid``, which
has the same input (a miss that takes two indices) and the same reset. With that register gone, the comparison
gave the RTL's ``taken[1]`` a free value of its own, so every register behind the pool differed. No state was
re-encoded, no register was inverted, and the scan multiplexers played no part.

The merge is correct, so the fix is in the RTL and not in the check or the synthesis settings. The pool now takes
that bit from the update stage's own register (``tbl_alloc1_valid``) and keeps a register only for a take of one.
The netlist has the same number of registers as before.

.. list-table::
   :header-rows: 1

   * - Run
     - Registers compared
     - Differ
     - Undecided
     - Outputs proved
   * - B2, before
     - 4,045
     - 406
     - 8 registers (SEC-DED syndrome and a tag match) and 16 SRAM write-data bits
     - 242 of 242
   * - ``--only rtl`` on the new global-route netlist
     - 4,047
     - 0
     - 4 registers and 12 SRAM write-data bits, with no difference in 64 random runs of 20,000 cycles
     - 242 of 242

The bench passes on the changed RTL (15 of 15 items).
