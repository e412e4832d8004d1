Cell counts and the table depth
===============================

The cells were counted at the first synthesis of every level and again after placement (P1), at a table depth of 32.

.. list-table::
   :header-rows: 1

   * - Level
     - Planned
     - Synthesized
     - Placed
     - Copies
     - Placed in the slice
   * - ``dir_bank``
     - 21,000
     - 15,119
     - 15,741
     - 4
     - 62,964
   * - ``dir_engine``
     - 20,000
     - 38,320
     - 42,513
     - 1
     - 42,513
   * - ``dir_slice`` own
     - 12,000
     - 20,857
     - 22,612
     - 1
     - 22,612
   * - total
     - 116,000
     - 119,653
     - 
     - 
     - 128,089

Placement added 4% to the bank, 11% to the engine and 8% to the top. The placed total at 32 entries is 10% over the
116,000 target. One entry costs about 1,100 placed cells in the engine (its four-bank compare, its share of eight
table write ports and of seven line multiplexers), so 24 entries, the smallest depth accepted, bring the total to
about 119,000, the nearest to the target. The table depth is therefore 24. The planned sizes of the levels were off in
both directions (the bank is 25% under, the engine twice and the top almost twice its plan), and the specification
now states the measured ones; nothing was padded or cut.
