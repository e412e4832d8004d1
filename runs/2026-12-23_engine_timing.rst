Engine timing at placement (E0 to E6)
=====================================

Seven placed runs of ``dir_engine`` at a table depth of 32, each after one RTL change, read against the worst 20
endpoint groups. Runs E0 to E3 used a table-input budget of 200 ps and E4 to E6 one of 450 ps; the figure in brackets
re-times the same database with 200 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Cells at synthesis
     - Change
   * - E0
     - -309
     - -43,294
     - 40,847
     - baseline
   * - E1
     - -162
     - -4,028
     - 39,112
     - response tag decoded to a one-hot entry select before its register; command line check one cycle early; senders
       and replay build their message the cycle after the choice; slice id from ``CONFIG``
   * - E2
     - -181
     - -4,513
     - 43,507
     - each entry compares its own line with every response; match registers without reset
   * - E3
     - -197
     - -4,924
     - 42,695
     - replay readiness registered from next state; victim allocation shares the set bits
   * - E4
     - -394 (-137)
     - -13,377 (-4,656)
     - 41,843
     - link response back to one multiplexer; fill kind offered without the line compare
   * - E5
     - -551 (-302)
     - -26,213 (-17,656)
     - 42,894
     - two edits in the entry and response logic, which made it worse
   * - E6
     - -481 (-233)
     - -15,552 (-6,679)
     - 42,371
     - E5's edits taken back

After E6 every path outside the table compare is within about 50 ps (replay readiness -48 ps, unexpected-event
register -35 ps). The compare itself starts at the table-port pins, and its fan-out of each lookup bit to every entry
is the cause. Synthesis moved the compare's slack by about 150 ps between runs with the same RTL, so a single run
decides little there.

.. image:: img/dir_engine_placed.png
