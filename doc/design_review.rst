Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan. They worked concrete
cases through it and reported the faults that they could show. A second reading of the plan added DR15 to DR18, and
the model-checking runs of *Model checking of the directory protocol* added DR19 and DR20. DR21 to DR24 were found
while the engine's table was reworked (specification, section *Table and proxy*), and DR25 to DR29 by a review of
the reworked sections by a reviewer who had only the requirements and those sections. DR30 records the later change
of the table to entries owned by bank, which removed the fault of DR25 with the shared table, and DR31 the registered
line checks of the engine. Each row gives the
failing case, its severity, the fix now in the specification, and the bench run or model-checking run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - A fill's replay is a lookup. It matched its own table entry and was retried for ever, and nothing told the
       engine that the replay had updated the directory, so entries never retired and the table filled after
       ``TABLE_DEPTH`` misses.
     - serious
     - Replays carry their entry index, are never retried, ignore their own entry in the compare and retire it from
       their update stage. The bank's local window also covers its recent retires.
     - bench ``test=same_set`` (reads 1 to 4 cycles after a fill replay, occupancy 0 at the end of every run); model run ``pipeline``
   * - DR2
     - A miss in a full set needed two messages, a retry to the requester and an eviction order to the proxy, where a
       lookup may send one.
     - serious
     - The victim way goes to the new line at once as ``PND``, two entries are allocated, and one ``CMD_READ_EVICT``
       carries both. The requester is not retried.
     - bench ``test=evict``; model run ``message``
   * - DR3
     - After ``rst_n`` alone the partner kept its 8 credits and received 8 more, and our own sender restarted at 0
       with nothing to give it credits. Inside the slice, credits from the top reached banks that were still in
       reset.
     - serious
     - Both ends of every credit channel leave reset together. The port partners are reset with ``rst_n``, and the
       reset reaches the top and the partitions through the same number of registers.
     - bench ``test=reset`` (partners reset with ``rst_n``, credits counted on both sides, a message on the first
       credit, the partners' credits from the first edge that the slice counts, each used)
   * - DR4
     - Socket 0 upgrades X and the link read waits at a home that serves one transaction per line. The home snoops us
       for another node's read-own, the snoop is retried because X is busy, and both sides wait for ever.
     - serious
     - Remote snoops are never retried. A snoop to a busy line is handled against the entry in flight, as the
       specification's table of snoops against transactions in flight states.
     - bench ``test=snoop`` (snoop invalidate against an upgrade in flight, and its cases ``last_inv_ack`` and
       ``second_snoop``: merges while back-invalidates are unacknowledged, a second snoop deferred on a merged
       upgrade); model run ``message``
   * - DR5
     - A retried miss in a full set started a new eviction at each attempt, so one request evicted four live lines
       and used four entries.
     - serious
     - Follows from DR2: the requester is not retried, and a ``PND`` way is never a victim.
     - bench ``test=evict`` (repeated misses into one full set, each victim back-invalidated once); model run ``pipeline``
   * - DR6
     - ``rst_n`` during a register read cleared the read data under an acknowledge that was still crossing to
       ``reg_clk``.
     - serious
     - The register side sees the core's reset through a synchronizer and withholds ``reg_ack``, and the core's read
       data register has no reset. The specification states the outcome of either reset in each cycle of an access.
     - bench ``test=reset_crossing`` (either reset and both in each of 12 ``reg_clk`` cycles of a read and a write,
       and ``rst_n`` alone and with ``reg_rst_n`` in each of the 40 ``clk`` cycles of the core's side)
   * - DR7
     - A forward to socket 1 waited at ``lf_out`` for credit while a later snoop's back-invalidate to socket 1 came
       through the proxy and left first, so the socket got a forward for a line it had dropped.
     - serious
     - One in-order output queue per bank, egress queues that keep arrival order, and ``lf_out`` credits that return
       only when a message has entered the egress queue (see DR18).
     - bench ``test=ordering``
   * - DR8
     - All 211 signal pins of the SRAM are on one 33.6 um edge on M4, so a row of upright SRAMs cannot face its pins
       to the logic, and turning them makes the row 134 um wide and breaks the aspect limit.
     - serious
     - SRAMs upright (R0 or MY) in two back-to-back pairs, the inner two facing each other across a 15 um gap, a row
       of about 64 x 33.6 um along the bank's outer edge.
     - floorplan check ``make flow-check-dir_bank`` in CI, and the placed bank run in runs/
   * - DR9
     - Counted pin to pin the latency is 9 cycles, not 8, so one cycle is spare, not two.
     - minor
     - Latency stated as 9. Both buffers pass a message straight through when empty. At most one wire stage may be
       added, on every bank's path alike.
     - bench ``test=latency`` (``latency_max_cycles``, ``latency_spread_cycles``)
   * - DR10
     - Every replay needs an ingress response, so two lookups a cycle is also the ceiling and the sustained figure has
       no margin.
     - minor
     - The sustained workload is defined in the specification and counted after warm-up.
     - bench ``test=workload`` (``lookups_per_100_cycles``)
   * - DR11
     - A response dropped for a double-bit error leaves its entry busy for good.
     - minor
     - Every double-bit error at an ingress port sets ``STATUS.fatal`` and raises ``reg_irq`` when enabled.
     - bench ``test=errors`` (double-bit error on a fill)
   * - DR12
     - The lookup right behind an allocation could miss it in the registered table hit.
     - minor
     - The bank compares that lookup with the allocation in its update stage, next to the tag compare.
     - bench ``test=same_set`` (lookups right behind a fresh allocation); model run ``pipeline``
   * - DR13
     - The register port, CSRs and the proxy's crossbar registers had no room in the middle of the spine, which the
       engine fills.
     - minor
     - Crossbar registers in the 10 um strips beside the spine, register port and CSRs at its west end.
     - the top floorplan and its placed run in runs/
   * - DR14
     - ``TABLE_DEPTH`` moves the total by only about 2%, while placement adds scan, hold and repair buffers, so sizing
       on the synthesized count misses the placed target.
     - minor
     - Sized on the placed count, from the growth measured on the first placed bank.
     - cell counts at synthesis and placement in runs/
   * - DR15
     - The home sends a fill exclusive for our read-own of X and, one cycle later, a snoop invalidate of X. The snoop
       reaches the bank before the fill's replay, finds X pending with no local copy and is acknowledged, and then the
       replay grants X to our socket while the home has given it to another node.
     - serious
     - The engine marks an entry when its fill arrives and returns the mark with the match. A snoop that finds a marked
       entry is deferred and replayed right after the fill's replay. Other snoops to a pending read are answered at
       once, because waiting for the fill deadlocks when the home snoops before serving us.
     - bench ``test=snoop`` (fill exclusive followed one cycle later by a snoop invalidate); model run ``message``
   * - DR16
     - Both nodes' tables are full of read-owns of lines that the other node shares. Each home snoop needs a new entry
       to invalidate local copies and none is free, so neither node answers and no fill can come.
     - serious
     - Each bank keeps one table index for snoops. A snoop is issued only when the bank holds more indices than snoops
       in flight, and local lookups may not take the last one.
     - bench ``test=deadlock`` (a full table with snoops still served); case ``snoop_reserve`` of ``test=snoop`` (nine
       reads in each bank leave it one index, a snoop takes it, and the bank's next snoops are still served while
       reads in every bank get ``RETRY``)
   * - DR17
     - Requests and responses shared buffers and credits, so a full ``rl_in`` buffer of snoops blocked the home's fill,
       while our snoop acknowledges waited for ``rl_out`` credit behind our own link reads.
     - serious
     - Responses take no credit in either direction and the receiver accepts one every cycle. The proxy always accepts
       responses and bank commands. ``lf_out`` stays one ordered class.
     - bench ``test=deadlock`` (request credits used up both ways while responses pass)
   * - DR18
     - With ``lf_out`` stalled, bank 0's grant of X waited in the crossbar merge while its next lookup evicted X, and
       the proxy's back-invalidate reached the egress queue first. The socket acknowledged without a copy and then got
       the grant, holding a line the directory had dropped.
     - serious
     - ``lf_out`` credits return to a bank only when its message enters the egress queue, and a command that can
       cause back-invalidates waits in the bank until all its ``lf_out`` credits are back.
     - bench ``test=ordering`` (a back-invalidate behind a grant held in the crossbar)
   * - DR19
     - A socket that had dropped its copy answered a back-invalidate at once while a migratory ``FORWARD`` to it was
       still under way. The snoop's acknowledge let the home give the line to another node, and then the forwarded
       data arrived, leaving two writers.
     - serious
     - A rule for the sockets in *Directory slice interface*, section *Requests that meet*: a socket without a copy
       answers a ``BACK_INV`` only after its outstanding read of the line is answered.
     - model runs ``message`` and ``fault_back_inv`` (the rule switched off reproduces the fault); bench
       ``test=ordering`` (forwarded data still on its way when the snoop's ``BACK_INV`` reaches the requester, whose
       socket model holds its ``INV_ACK`` until the data is in)
   * - DR20
     - A home that may snoop a node it no longer lists can merge a snoop into an eviction after its ``EVICT_ACK``, and
       the slice then answers with an old version.
     - serious for such a home
     - None in the design. The specification requires an exact home, which the model shows safe without the rule.
       The rule that would serve an inexact home is checked in the model.
     - model runs ``message`` (exact home), ``message_one_line`` and ``fault_given_up`` (inexact home with and without
       the rule)
   * - DR21
     - The engine's output channels and the checks of incoming messages share read multiplexers. An ``INV_ACK`` check
       and a back-invalidate or replay read in the same cycle would each get the other's entry.
     - serious
     - A channel grants nothing in the cycle before a check reads through its multiplexer, which it sees in the
       check's input register. The ``INV_ACK`` check is registered once more for that, and a merge or deferral reads
       in its apply cycle.
     - bench ``test=evict`` and ``test=snoop`` (back-invalidates with their acknowledges, merges); engine unit bench
   * - DR22
     - A run of checks could hold an output channel for ever.
     - minor
     - None needed. An ``INV_ACK`` run is as long as the back-invalidates that the channel sent, and a run of merges
       and deferrals is bounded by the lines in flight, since no command can start an entry during it.
     - specification, section *Proxy*; bench ``test=deadlock``
   * - DR23
     - Replays now leave in round-robin order, so the replay of a deferred snoop could pass its own fill's replay.
     - serious
     - The entry makes the snoop's replay due only after the grant of the fill's replay, and the channel forms each
       message from the state that its own grant left.
     - bench ``test=snoop``; engine unit bench (replay set with a deferred snoop); model run ``pipeline``, whose
       replays leave in any order
   * - DR24
     - Sharing the fill's read multiplexer would delay the fill's mark past edge 3, so a snoop that follows the fill
       on ``rl_in`` could see the entry unmarked and be answered as if the fill had not arrived.
     - serious
     - Fills and evict acks keep a read multiplexer of their own, and the mark is still set at edge 3.
     - bench ``test=snoop`` (snoops right behind fills)
   * - DR25
     - After the table rework, a snoop that takes a bank's last index and retires could free that index to another
       bank, which spends it on a read to the same home, so the bank's next snoop could never issue.
     - serious
     - Gone with entries owned by bank (DR30). A bank is granted only its own free entries, so the index that its
       snoop frees comes back to it whatever the order of grants. With the shared table a freed index went first to
       a bank that held none.
     - bench ``test=snoop``, case ``snoop_reserve`` (passes)
   * - DR26
     - The plan's words "no back-invalidate is left" could be read as no socket left to invalidate, so a link request,
       a grant or a merged ``SNP_ACK`` could leave before the last ``INV_ACK``.
     - serious
     - None needed in the RTL, which waits for every outstanding back-invalidate. The specification's *Proxy* now says
       sent and acknowledged.
     - bench ``test=snoop``, case ``last_inv_ack`` (five sequences, each ``INV_ACK`` 40 cycles late, pass)
   * - DR27
     - With victim misses only, a bank stops at two held indices once its other entries are in use, so only 8 of its
       10 entries and 32 of the 40 can be in use, and further victim misses get ``RETRY``. A bank owns its entries,
       so an idle bank's ten serve no other bank, and with one bank idle only 24 are in use.
     - minor
     - Open. The table depth is to be derived from the outstanding transactions wanted plus the indices that the
       banks keep, or the banks' holding is to be capped.
     - bench ``test=snoop``, cases ``victim_occupancy`` (32 entries with victim misses, 36 with a plain miss added in
       each bank) and ``victim_idle_bank`` (24 with one bank idle)
   * - DR28
     - A second snoop deferred on an entry after a merged one must carry its own node and tag.
     - serious
     - None needed. The snoop fields are written by the deferral as well.
     - bench ``test=snoop``, case ``second_snoop`` (passes)
   * - DR29
     - The link request and snoop acknowledge channels reuse each of their two credits about every four cycles, so
       they carry about 0.5 messages a cycle (52 and 50 per 100 cycles in bursts of link requests). A merge that
       arrives too late for its entry is answered from one holding register, and a second one while it is full is
       dropped, so its home never gets its ``SNP_ACK``.
     - serious
     - A credit of either message comes back four cycles after its grant, so each now has four, in the engine and in
       the remote egress port alike. With an exact home, which the specification assumes, no merge comes late. For a
       home that acknowledges a link evict while its own snoop is unanswered, late merge answers wait in a queue of
       two, granted ahead of every entry while no link request is granted, and a merge that finds it full is dropped
       and counted as unexpected. Open: room for every late merge of such a home needs ``TABLE_DEPTH`` + 42 answers
       (specification, *Proxy*), more than half of the engine, or a hold on the engine's command input, not built.
     - bench ``test=snoop``, cases ``link_burst`` (100 per 100 cycles, 52 before), ``victim_burst`` (60, 50 before)
       and ``late_merge`` (passes); the bench's check of unexpected events, seen failing in ``late_merge`` with the
       queue forced to one entry
   * - DR30
     - In the shared table every bank's compare and write port reached every entry, which did not route in the
       engine at 56% (run N10), and an index that a bank's snoop freed stayed with that bank only through the order of
       grants (DR25).
     - serious
     - Each bank owns the entries whose index has the bank's number in its low two bits, ten at 40, and its port
       reaches only those. The engine grants a bank only its own free entries, so a freed index never reaches
       another bank.
     - bench ``test=snoop``, case ``snoop_reserve`` (36 reads held at the home, nine in each bank, then snoops in
       one bank and in two at once, with reads in every bank answered ``RETRY`` and 36 entries in use at the end);
       the engine's placed and routed runs in runs/ for the wiring, none yet at 40 entries
   * - DR31
     - The check of a merge or deferral read its entry's line through the remote channel's read multiplexer and wrote
       the result into the entry in the same cycle, and a fill set its mark the same way. Those paths ran through the
       middle of the engine at -204.4 ps at global route (run N11). Once the comparison is registered, a response or
       merge whose entry is freed and allocated again in the cycle of its read is compared with the line that the
       table is overwriting.
     - serious
     - Every command and response registers the comparison with its entry's line and is taken one cycle after the
       read. When the table writes the entry in the read's cycle, the message is compared with the line being
       written (specification, *Proxy*). A fill sets its mark at edge 4, still before a snoop that follows it on
       ``rl_in`` reaches the table (specification, *Snoops against transactions in flight*). An entry written in the
       read's cycle takes its starting command at least two cycles later, so at the take it waits for no response or
       merge. The message is then dropped and counted, or answered as a late merge, whichever line it was compared
       with, and the ports cannot show the write path of the comparison.
     - bench ``test=snoop``, cases ``every_entry`` (a deferral and a merge into each entry that a bank can fill) and
       ``replay_credit`` (nine replays for a bank that issues nothing); the engine's mutant run, in which the two
       mutants of the write path survive
