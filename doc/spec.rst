Coherence directory slice specification
=======================================

The directory slice is one of the 16 address-interleaved slices of a node controller that joins four-socket nodes into
one coherent system. It tracks which of the node's four sockets hold lines whose home is in another node. A local read
of a line that is already shared inside the node is answered by a forward to one socket that holds it. Everything else
goes over the remote link to the line's home, through a proxy that also back-invalidates local copies when the
directory evicts a line or a remote home snoops it.

The slice is built in ASAP7 at 1.0 GHz as three levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Instances
     - Cells (estimate)
   * - ``dir_bank``
     - one directory bank with its four SRAMs
     - 4 (``u_bank0`` to ``u_bank3``)
     - 21,000
   * - ``dir_engine``
     - transient-transaction table and remote-request proxy
     - 1 (``u_engine``)
     - 20,000
   * - ``dir_slice``
     - ports, message crossbar, register port and CSRs
     - top
     - 12,000 of its own

The ports, message formats, credit rules and registers are in *Directory slice interface*. This document describes the
behaviour behind them.

Addresses
---------

A line address is physical address bits 40 to 6 (35 bits). Line address bits 3:0 select the slice, bits 5:4 the bank,
bits 13:6 the set and bits 34:14 are the tag. A message whose slice field is not ``CONFIG.slice_id`` is counted and
dropped at the ingress port.

Directory bank
--------------

Each bank holds 256 sets of 4 ways. A way is 30 bits.

.. list-table::
   :header-rows: 1

   * - Way bits
     - Field
   * - 29:9
     - tag
   * - 8:6
     - state
   * - 5:2
     - sharer vector, bit ``k`` for socket ``k``
   * - 1:0
     - forwarder, the socket that answers the next forwarded read

Way ``w`` of a set sits in bits ``30w+29`` to ``30w``. The 120 bits of a set are protected by eight SEC-DED check bits
in bits 127:120, built like the message code of *Directory slice interface*, section *Message format*, over 120 data
bits. A set is stored across two ``fakeregfile_128x64`` SRAMs side by side (bits 63:0 and 127:64). Sets 0 to 127 are
in one pair and sets 128 to 255 in the other.

.. list-table:: Way states
   :header-rows: 1

   * - Code
     - State
     - Meaning
   * - 0
     - ``INV``
     - The way is free
   * - 1
     - ``SHD``
     - The node holds the line shared; the sharers hold it read-only and the forwarder is one of them
   * - 2
     - ``EXC``
     - The node holds the line exclusive; exactly one socket (the only bit of the sharer vector, and the forwarder)
       owns it
   * - 3
     - ``PND``
     - The way is reserved for a transaction in flight (a read of a new line, or an upgrade of a shared line, whose
       sharers stay listed until the fill)

Codes 4 to 7 are never written, and a way read with one of them is taken as ``INV``. A ``PND`` way whose line is not
busy can only follow an uncorrectable error; a local request to it is answered with ``RETRY`` and a snoop with
``SNP_ACK`` (aux[0] = 0). A request with an opcode that its queue does not expect cannot reach a bank, because the
ingress ports drop it; a bank answers one with ``RETRY`` (local), as ``SNP_INV`` (remote) or by retiring its entry
(replay).

After reset each bank writes every set as four ``INV`` ways with correct check bits, 128 cycles with both SRAM pairs
written together. Lookups start after that, and requests wait in the queues until then.

Lookup pipeline
~~~~~~~~~~~~~~~

Each bank has three 8-entry request queues, one for each source (local fabric, remote link, proxy replay), and issues
one lookup a cycle from their heads by round robin. A lookup is issued only when the bank's 8-entry output queue has
room for it, counting the lookups already in the pipeline, so the pipeline never stalls. A remote snoop is issued only
when a table index is held for it (section *Table indices*).

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - What is registered
   * - B0
     - queue
     - the request at the bank's input
   * - B1
     - issue
     - arbitration winner; the SRAM samples the read address; the line address goes to the engine
   * - B2
     - read
     - raw SRAM set and its syndrome
   * - B3
     - correct
     - corrected set, tag matches, same-set forward selects, the table match and the local window compare
   * - B4
     - update
     - new set, the message in the output queue, table allocations and retires
   * - B5
     - write
     - the SRAM samples the encoded new set

The update stage is the same-set loop. Its input set is the corrected set from B3, unless a lookup up to four cycles
older wrote the same set, in which case it is that lookup's new set. An SRAM read sampled on the edge of a write to the
same word returns the old word, so a lookup issued five cycles after another reads its result from the SRAM, and the
four lookups in between take it from the forward path. The forward selects are computed in B3 from the set indices in
flight, so that the loop is a register, a multiplexer with registered selects, the tag compare and the next-state
logic, and a register.

A single-bit error in a set read from the SRAM is corrected in B3 and counted (``err_ce``). A set taken from the
forward path is not checked again, because the older lookup already counted its error. The update stage always writes the set back,
so the error is scrubbed. A set with a double-bit error is counted (``err_ue``), sets ``STATUS.fatal``, and is taken as
four ``INV`` ways, which the update stage writes back with correct check bits. The lookup then proceeds on that set.
The directory has lost track of the sockets that held those lines, which is why the error is fatal.

Requests
~~~~~~~~

In the tables below ``s`` is the requesting socket, ``V`` the sharer vector and ``F`` the forwarder of the way that
matches the line. A line is busy when the table holds an entry for it (section *Table and proxy*). Every local request
to a busy line is answered with ``RETRY`` and changes nothing.

.. list-table:: Local requests to a line that is not busy
   :header-rows: 1

   * - Request
     - Way
     - Outcome
   * - ``RD_SHD``
     - ``SHD``, ``s`` not in ``V``
     - ``FORWARD`` to ``F`` (aux[2] = 0); ``V`` gains ``s``; ``F`` becomes ``s``
   * - ``RD_SHD``
     - ``SHD``, ``s`` in ``V``
     - ``GRANT`` shared; no change
   * - ``RD_SHD``, ``RD_OWN``, ``UPGRADE``
     - ``EXC`` owned by ``t`` other than ``s``
     - ``FORWARD`` to ``t`` with aux[2] = 1; the way becomes ``EXC`` owned by ``s``
   * - ``RD_SHD``, ``RD_OWN``, ``UPGRADE``
     - ``EXC`` owned by ``s``
     - ``GRANT`` exclusive; no change
   * - ``RD_OWN``, ``UPGRADE``
     - ``SHD``
     - Upgrade: the way becomes ``PND`` keeping ``V`` and ``F``, an upgrade entry is allocated, and ``CMD_READ``
       (ownership) goes to the proxy with the invalidate mask ``V`` without ``s``
   * - ``RD_SHD``, ``RD_OWN``, ``UPGRADE``
     - no way matches
     - Miss, below
   * - ``EVICT``
     - no way matches, or ``s`` not in ``V``
     - ``GRANT`` eviction complete; no change
   * - ``EVICT``
     - ``SHD`` with ``s`` and other sharers in ``V``
     - ``s`` leaves ``V``; if ``F`` was ``s`` it becomes the lowest-numbered remaining sharer; ``GRANT`` eviction
       complete
   * - ``EVICT``
     - ``SHD`` or ``EXC`` with ``V`` = {``s``}
     - The way becomes ``INV``, an evict entry is allocated and ``CMD_LOCAL_EVICT`` goes to the proxy. The socket's
       ``GRANT`` (eviction complete) follows the home's ``EVICT_ACK``.

A miss takes the lowest-numbered ``INV`` way of the set. It becomes ``PND`` with the new tag, one read entry is
allocated and ``CMD_READ`` goes to the proxy. When the set has no ``INV`` way, the victim is the lowest-numbered way in
a stable state (``SHD`` or ``EXC``). It is given to the new line at once as ``PND``, two entries are allocated (the read
of the new line and the eviction of the victim), and one ``CMD_READ_EVICT`` carries both to the proxy. The requester
is not retried, and gets its ``GRANT`` after the fill. A ``PND`` way is never a victim, so a line cannot be evicted
twice. A set whose four ways are all ``PND`` answers with ``RETRY``, and so does a lookup that needs more table indices
than it may take.

The fill decides the final state, whatever was asked: ``FILL_SHD`` gives ``SHD`` with ``V`` = ``F`` = ``s`` and a shared
grant, ``FILL_EXC`` gives ``EXC`` owned by ``s`` and an exclusive grant.

.. list-table:: Remote snoops to a line that is not busy
   :header-rows: 1

   * - Snoop
     - Way
     - Outcome
   * - either
     - no way matches
     - ``SNP_ACK`` with aux[0] = 0
   * - ``SNP_SHD``
     - ``SHD``
     - ``SNP_ACK`` with aux[0] = 1; no change
   * - ``SNP_INV``
     - ``SHD``
     - The way becomes ``INV``, a snoop entry is allocated and ``CMD_SNOOP`` goes to the proxy with the mask ``V``
   * - either
     - ``EXC``
     - As above, with the mask {owner}. A shared snoop also takes the line from the owner, because no downgrade
       message exists.

A snoop entry's replay (``RP_SNOOP``) sends ``SNP_ACK`` with aux[0] = 1 once every socket in the mask has acknowledged
its back-invalidate.

Snoops against transactions in flight
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A remote snoop is never retried, because the home may be waiting for its answer before it serves our own request for
the line. The slice assumes an exact home directory: the home serves one transaction per line at a time and snoops a
node only while it lists the node as a holder. A home that may also snoop a node that has already given the line up
needs the further rule of *Model checking of the directory protocol* (fault 2), which the slice does not have. A snoop to a busy line is handled against the entry that makes it busy. The table returns the entry's index,
kind and mark with the match. The mark is set when the entry's fill arrives at the engine.

.. list-table::
   :header-rows: 1

   * - Entry
     - Mark
     - Snoop
     - Outcome
   * - read of a new line
     - 0
     - either
     - ``SNP_ACK`` with aux[0] = 0 at once. The node holds no copy, and the home will serve our read later.
   * - upgrade
     - 0
     - ``SNP_SHD``
     - ``SNP_ACK`` with aux[0] = 1 at once. Shared copies may stay.
   * - upgrade
     - 0
     - ``SNP_INV``
     - ``CMD_MERGE``: the proxy back-invalidates every socket that the way's ``V`` lists, also those that the upgrade
       has already invalidated, and the requester only when ``V`` lists it. It then sends ``SNP_ACK`` with aux[0] = 1
       and goes on with the upgrade. The fill then grants the requester as a new owner.
   * - read or upgrade
     - 1
     - either
     - ``CMD_DEFER``: the fill has arrived, and the snoop is performed after it. The bank keeps the entry past the
       fill's replay, and the proxy replays the snoop (``RP_SNP_INV`` or ``RP_SNP_SHD``) after the fill's replay.
       The snoop is then performed on the installed line as in the table above, reusing the entry as its snoop entry if
       it needs back-invalidates, or retiring it otherwise.
   * - eviction
     - 
     - either
     - ``CMD_MERGE``: the proxy sends ``SNP_ACK`` with aux[0] = 1 once the eviction's back-invalidates are acknowledged,
       and goes on with the link evict.
   * - snoop
     - 
     - either
     - ``CMD_MERGE`` as for an eviction. The home serves one transaction per line at a time, so this is a protocol error
       of the home, and it is counted in ``UNEXPECTED_COUNT``.

An entry holds one merged or deferred snoop until it has been answered or replayed. A further snoop of its line before
that, which only a home outside the assumption sends, is dropped and counted in ``UNEXPECTED_COUNT``.

A merge that reaches the proxy after its entry has finished is answered from the command's own fields (section
*Proxy*).

The mark is exact for a snoop that follows the fill on ``rl_in``. A response goes from the port register (edge 0)
through one spine register (edge 1) to the engine's input register (edge 2). Its line comparison is registered at
edge 3 and it sets the mark at edge 4, a fixed latency, because the engine accepts a response every cycle. A request
sampled one edge later goes through the crossbar register (edge 2) and the bank's queue (edge 3), is issued at edge 4
at the earliest and compared with the table in the cycle after edge 4, when the mark is already set.

A snoop that is compared with the table after the mark is set is performed after the fill, whichever of the snoop and
the fill's replay its bank issues first, because the bank's local window (section *Table indices*) shows each lookup
the retires and allocations of the four lookups ahead of it.

Replays
~~~~~~~

A replay carries its entry index. It is never retried, it ignores the table match (the only entry that can hold its
line is its own), and its update stage retires the entry, except a fill replay whose entry has a deferred snoop.

.. list-table::
   :header-rows: 1

   * - Replay
     - Outcome
   * - ``RP_FILL_SHD``, ``RP_FILL_EXC``
     - The ``PND`` way with the line's tag gets the fill's state with ``V`` = ``F`` = ``s``; ``GRANT`` to the requester.
       If no ``PND`` way holds the tag (an uncorrectable set lost it), ``RETRY`` to the requester.
   * - ``RP_EVICT``
     - No directory change; ``GRANT`` eviction complete to the socket when aux[6] is set
   * - ``RP_SNOOP``
     - No directory change; ``SNP_ACK`` with aux[0] = 1
   * - ``RP_SNP_INV``, ``RP_SNP_SHD``
     - The deferred snoop, performed as a remote snoop to a line that is not busy

Table and proxy
---------------

The transient-transaction table has ``TABLE_DEPTH`` entries: 40, the largest of the accepted 24 to 40, which brings
the slice nearest the planned 116,000 placed cells (run N11 of *Engine table rework* in runs/). Each bank owns a
quarter of the entries, those whose index has the bank's number in its low two bits, so ten at 40. A line belongs to
one bank, so an entry that can hold it is always one of that bank's. A shared table, in which any entry could serve any
bank, brought every bank's lookup and write port to every entry, and that wiring did not fit M2 to M5 in the middle of
the engine at 56% (run N10). An entry holds the line address, its kind (read, upgrade, eviction or snoop), the requester (node,
socket, tag), the sockets still to be back-invalidated, a deferred or merged snoop, and the mark. Every lookup's line
address is compared with all entries on the bank's own table port, and the hit (with index, kind and mark) is
registered in the bank at B3.

An entry is kept as compact state, and the engine's wide logic exists once for each port rather than once for each
entry. Each bank has one compare and one write port into the entries, and the entries are read through three read
multiplexers. A fill or evict ack on ``rl_in`` has one of its own, because it sets the fill's mark at a fixed latency.
The other two belong to the proxy's two output channels, and each is shared with the check of an incoming message that
needs it only now and then: the local channel's with ``INV_ACK``, the remote channel's with merges and deferrals. An
output channel has an arbiter that picks an entry index, and then reads only the fields that its messages need. A
message is put together after that read, never inside the entries. Each read multiplexer first collects each bank's
ten entries and keeps those four partial results through synthesis, so that a bank's entries, its compare and write
port and the first level of every read tree lie together on the bank's side of the engine, and only four partial
results a field cross the block (run N13 of *Engine check stage and read ports by bank* in runs/).

.. list-table:: Entry state
   :header-rows: 1

   * - Fields
     - Bits
     - Written by
   * - valid, line (tag and set), bank, kind
     - 1, 29, 2, 2
     - the bank's allocation, through its write port
   * - mark
     - 1
     - the entry's fill, and cleared by any allocation
   * - role, flag, requester (node, socket, tag)
     - 2, 1, 18
     - the command that starts the entry
   * - snoop (node, tag, shared)
     - 17
     - a merged or deferred snoop
   * - sequence: started, sockets still to invalidate, invalidate outstanding and its socket, link request due, response
       awaited and received, fill exclusive, acknowledge due, deferred snoop, replays sent, replay due
     - 17
     - the proxy's events

Wide fields are written once: the line, bank and kind at allocation, the requester by the starting command, and the
snoop by a merge or deferral. Later events (a grant of an output channel, an accepted response) change only the narrow
sequence state. The wide fields load through enables rather than clock gates. With a clock gate for each small group of
flops, the gated clocks came out of the clock tree up to 90 ps apart, the scan chains, which run through the flops in
placement order, needed hold buffers on most hops, and the gated clock nets, which the router spaces double, crossed
the middle of the block, where horizontal tracks run short.

Table compare and writes
~~~~~~~~~~~~~~~~~~~~~~~~

Each entry compares its line with the lookup of the bank that owns it, and each bank's port collects the matching
entry's index, kind and mark from its own entries only. An address is held by one entry at most, so the port simply ORs the fields of the entries that
match. The result is registered in the engine, and the bank samples it at B3.

Each bank's write port carries the two allocations that one update stage can make. The second is always the victim of
the same set, so the port carries the set once, the first allocation's tag and kind, and the victim's tag, each
allocation with its granted index. A port reaches only its own bank's entries. An entry takes its set and kind from
its bank's port when an index there names it, and its tag from that port's first or second allocation. A retire clears the entry's valid. The engine registers the
ports' allocations and retires and writes the entries on the next edge, so a lookup sees them two cycles after the
update stage, as section *Table indices* assumes. An allocation to an entry already in use is a snoop replay that turns
its own entry into a snoop entry, which changes only the kind and takes no granted index.

Table indices
~~~~~~~~~~~~~

A bank allocates entries in its update stage from indices that the engine granted it beforehand, so allocation needs no
round trip. The engine grants one free index a cycle to each bank that holds fewer than four, always one of the
bank's own entries, so an index that a bank frees never goes to another bank. A bank holds an index again five cycles
after the update stage that took it, one a cycle, while one of its own entries is free. A bank needs one index
for a read, an upgrade, a local eviction or a snoop, and two for a miss with a victim.

Remote snoops must always find an index, or two nodes whose tables are full of reads of each other's shared lines would
wait for each other for ever. So each bank keeps one index for snoops. A remote snoop is issued from its queue only
when the bank holds more indices (after those taken by lookups in their update stage) than there are snoops issued and
not yet past their update stage. A local lookup in its update stage may take ``n`` indices only if the bank then still
holds more indices than there are snoops behind it in the pipeline. Replays need no new index: a deferred snoop reuses
its own entry.

A line whose fill replay kept its entry for a deferred snoop sits in a stable way while its entry is still busy. Such a
way must not be a victim, so while any deferred snoop is recorded in the bank, a miss that would need a victim is
answered with ``RETRY``. The window lasts only until the deferred snoop's replay.

An allocation or retire reaches the engine's compare two cycles after the update stage, so the bank also compares each
lookup with its own allocations, retires and deferred snoops of the last four cycles. For the lookup right behind, that
compare is made in the update stage next to the tag compare. The busy check is therefore exact from the cycle of
allocation.

Proxy
~~~~~

The proxy takes one bank command a cycle and records it in its entries. For each entry it sends the back-invalidates
one at a time in ascending socket order, each waiting for its ``INV_ACK``, then the link request, and when the answer
arrives it makes the entry's replay due.

.. list-table::
   :header-rows: 1

   * - Entry
     - Sequence
   * - read
     - ``LINK_READ``; on the fill, mark and replay the fill
   * - upgrade
     - back-invalidate the mask, ``LINK_READ`` with ownership; on the fill, mark and replay the fill
   * - eviction of a victim
     - back-invalidate the victim's sharers, ``LINK_EVICT``; on ``EVICT_ACK``, ``RP_EVICT``
   * - local eviction
     - ``LINK_EVICT``; on ``EVICT_ACK``, ``RP_EVICT`` with the socket to answer
   * - snoop
     - back-invalidate the mask; ``RP_SNOOP``

A fill or evict ack is registered at the engine's input together with the entry that its tag names and reads that
entry's line. An ``INV_ACK`` is registered once more before it reads its entry's line, and a bank command twice. Each
registers the comparison of the line that it carries with its entry's line, and is taken by its entry one cycle after
the read, with the entry's state of that cycle. The take of a fill also sets its mark. The registered comparison
allows for the table writing the entry in the cycle of the read: it then compares with the line being written, so it
equals a comparison made in the cycle of the take. The entry's write therefore depends only on its own state, the
registered comparison and the one-hot entry select, and no read multiplexer lies between one entry's state and
another's.

Two output channels send the proxy's messages. The local channel sends back-invalidates to ``lf_out`` and replays to
the banks, and the remote channel sends link requests and the proxy's own ``SNP_ACK`` to ``rl_out``. An entry requests
at most one message of a channel at a time. Each channel works the same way. A round-robin arbiter picks one entry
among those whose request has a credit, and the entry updates its sequence on that grant. The winner is registered, the
channel reads the fields of its messages from that entry, and they are registered at the partition port on the next
edge. A message is therefore formed from the state that its grant left: a back-invalidate names the socket that the
grant recorded as invalidated, and a replay tells a deferred snoop from its fill by the count of replays sent. A
channel grants nothing in the cycle before a check reads through its multiplexer, which it sees in the check's input
register.

.. list-table:: Output channels
   :header-rows: 1

   * - Channel
     - Message
     - An entry requests it when
     - Credits
   * - local
     - back-invalidate (``prx_lf_out``)
     - it has sockets left to invalidate and none outstanding
     - 2
   * - local
     - replay (``prx_rp``)
     - its replay is due
     - 8 for each bank
   * - remote
     - link request (``prx_rl_req``)
     - its link request is due, every back-invalidate is sent and acknowledged, no merged acknowledge is due, and
       the late answer queue is empty
     - 4
   * - remote
     - snoop acknowledge (``prx_rl_ack``)
     - a merged acknowledge is due and every back-invalidate is sent and acknowledged; the oldest late answer also
       requests it, ahead of every entry
     - 4

Each channel sends at most one message a cycle, so back-invalidates and replays share one a cycle, and so do link
requests and snoop acknowledges. The sustained workload needs a replay and a link request every other cycle. A run of
``INV_ACK`` holds the local channel only as long as the back-invalidates that it sent. A run of merges and deferrals
holds the remote channel's entries for at most about ``TABLE_DEPTH`` commands: each is the snoop of a different line
in flight, since the home sends no second snoop of a line before our answer, and no command can start a new entry
during the run.

A credit of the remote channel comes back four cycles after the grant that spent it. The grant is registered in the
winner register and then in the port register, the egress port returns the credit from a register when the message
leaves its queue, and the engine registers the credit at its input before it can grant with it. Each of the two
messages therefore has four credits, and the egress port holds four link requests and four of the proxy's
``SNP_ACK``, so that a burst leaves one message a cycle. With two credits a burst of link requests left about one
every other cycle (bench ``test=snoop``, case ``link_burst``: 52 per 100 cycles with two, 100 with four).

A merged ``SNP_ACK`` goes before the entry's link request when that has not been sent yet, and the entry's replay waits
until the back-invalidates and the ``SNP_ACK`` are done. A ``CMD_MERGE`` can wait at the head of its bank's queue for
``lf_out`` credits. If its entry has meanwhile sent its last replay, retired or been reused for another line, the merge
has come too late, and the proxy answers the snoop with ``SNP_ACK`` (aux[0] = 1) from the command's own node, tag and
address, and does not count it in ``UNEXPECTED_COUNT``, whatever its entry was. With an exact home this never happens,
since the home acknowledges our link evict or sends our fill only after the transaction whose snoop we are answering,
and our answer waits for the merge. It happens with a home that
acknowledges a ``LINK_EVICT`` while its own snoop of the line is still unanswered. The engine cannot refuse a command,
so the late answers wait in a queue, oldest first. While the queue holds an answer, that answer is granted ahead of
every entry (also in the cycle before a check, because it reads no entry), and no link request is granted.

The late answer queue holds two answers. A home that snoops each line once until we answer could leave more waiting:
from the cycle in which the queue takes an answer until it is empty again, no link request leaves, so the only
entries that can still get their response, send their replay and leave a merge too late are those whose link request
was already out in that first cycle, at most ``TABLE_DEPTH``. Every other late merge of that period was already on its
way in the first cycle: at most 8 in each bank's output queue, which counts the lookups in the bank's pipeline, 2 on
each bank's proxy credits in the crossbar, and 2 in the engine's command registers, 42 in all. A queue of
``TABLE_DEPTH`` + 42 answers (82 at 40 entries) would add about 14,600 cells, more than half of the engine, for a home
that the slice does not assume. A late merge that finds the queue full is dropped and counted in ``UNEXPECTED_COUNT``,
so a home outside the assumption shows in the status registers. A hold on the engine's command input, which the
proxy's command merge in the top would honour, would bound the queue for any home; it is not built.

The engine's ports carry only the fields of a message that vary. The top adds the opcode where it is fixed,
``CONFIG.node_id`` in back-invalidates and link requests, and the slice bits of ``CONFIG.slice_id`` in every line
address.

Replays are taken by round robin like every other request of the local channel. The order between entries is free,
because no two entries hold the same line. An entry with a deferred snoop makes its second replay due only once its
fill's replay has been granted, so the fill's replay always reaches the bank first. A response that
no entry waits for (wrong index, wrong line, an ``INV_ACK`` from a socket that the entry did not back-invalidate, or
an entry in another step) is dropped and counted in ``UNEXPECTED_COUNT``. A response lost to a double-bit error leaves
its entry busy for good, which is why that error is fatal.

Message order
~~~~~~~~~~~~~

Messages caused by one bank's lookups leave each egress port in lookup order. The bank's output queue is one in-order
queue for all sinks. A bank sends a message to a sink only with a credit from the crossbar, and the ``lf_out`` credit
comes back only when the message has entered the egress port's queue, whose order is then fixed. A command to the
proxy that can cause back-invalidates (``CMD_READ`` with a mask, ``CMD_READ_EVICT``, ``CMD_SNOOP`` and ``CMD_MERGE``)
waits at the head of the bank's queue until all the bank's ``lf_out`` credits are back. A back-invalidate therefore
never overtakes a forward or grant that an older lookup of the same bank sent.

Crossbar and ports
------------------

The request side registers each source's message once for the bank that its address selects, and holds 8 credits for
each bank's queue of that source. Requests from ``lf_in`` and ``rl_in`` pass through an 8-entry ingress buffer, which
returns the port's credits and passes a message straight through when it is empty. Responses bypass the buffer and go
to the proxy with a fixed latency. The response side merges, for each sink, the four banks' messages into one a cycle
by round robin, from a buffer for each bank with as many entries as the bank has credits for the sink. The proxy's messages join each egress port's queue, which takes
messages in arrival order (a bank's message first when both arrive together).

.. list-table:: Latency without contention
   :header-rows: 1

   * - Edge
     - Where
     - What
   * - 0
     - port
     - ingress port register
   * - 1
     - spine
     - check, class split and crossbar register for the addressed bank
   * - 2 to 6
     - bank
     - B0 to B4
   * - 7
     - spine
     - sink merge register
   * - 8
     - port
     - egress port register, check bits generated before it

The receiver samples the response on edge 9, so the latency is 9 cycles against the limit of 10, the same for every
bank because every bank's path has the same registers.

A credit comes back four cycles after the message leaves the bank. Each bank holds four credits for the local fabric
and four for the remote link, so that one bank can send one message a cycle to an egress port. Lines fall on the
banks at random, and a burst of lookups in one bank would otherwise leave the merge idle while the other banks have
nothing to send. The proxy gives each bank two credits, because a faster burst of late merges from one bank could
overrun the engine's late answer queue (section *Proxy*). A bank therefore sends at most two commands to the proxy in
any four cycles, and a third back-to-back lookup whose answer is a command waits in the bank's output queue, by two
cycles for the third of a burst. Lookups keep issuing one a cycle meanwhile.

Throughput
----------

Peak throughput is three lookups a cycle, one from each source, in different banks. Every replay is caused by a
response on an ingress port, so two lookups a cycle is also the ceiling of any long run. The sustained workload is
therefore forwarded local reads on ``lf_in`` at one a cycle, and on ``rl_in`` a mix of snoops of lines without local
sharers and fills at one a cycle, with the lines spread over the four banks. The fills answer misses that the workload
makes on ``lf_in`` at the same rate. It is counted after a warm-up, and must reach 200 lookups in 100 cycles.

The figure has no margin, since each egress port then sends a message every cycle. The bench picks the bank of every
line at random. A burst of messages into one bank delays their answers for a while, because a bank looks up one a
cycle, but with four credits for each egress port the bank then sends one message a cycle until it has caught up
(section *Crossbar and ports*). The slice therefore takes every message offered on both ports and holds no partner
off. The answers counted within a window differ from the lookups taken by the few that are in flight at its ends.

At the peak, a local miss, a remote snoop and a fill's replay looked up in one cycle in three different banks are each
answered at the latency that they have alone: ``LINK_READ`` 15 cycles after the miss, ``SNP_ACK`` 9 after the snoop and
``GRANT`` 15 after the fill. The bench checks this for one such cycle and for three in a row.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Domain
   * - core
     - ``clk``
     - 1.0 ns (10 ns in shift)
     - everything but the register port
   * - register port
     - ``reg_clk``
     - 10 ns
     - four-phase slave, asynchronous to ``clk``

Resets
~~~~~~

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released through a two-flop reset synchronizer in each
domain. Every other flop that has a reset has a synchronous one, because ASAP7 has no scan flop with an asynchronous
reset. Valids, pointers, counters and state are reset. Wide data registers (queue entries, the set pipeline, message
registers) have none, because a reset valid qualifies them. The core reset leaves the synchronizer, passes one register in the
top, and then one more register, in the top for its own logic and inside each partition for the partition's, so every
part of the slice leaves reset on the same edge.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 64 ``clk`` cycles, with ``clk`` running
     - Clears the whole core: queues, pipelines, table, proxy, crossbar, ports, CSRs and counters; the banks clear
       their SRAMs afterwards. The partners must be reset with it. The register side withholds ``reg_ack`` while it
       sees the core in reset. An access that the master has not seen acknowledged is performed after the core leaves
       reset and acknowledged then.
   * - ``reg_rst_n`` alone
     - 4 ``reg_clk`` cycles, with both clocks running
     - Clears the register side: ``reg_ack`` and ``reg_irq`` fall and the request to the core is withdrawn. An access
       that the core has already performed stays performed. The register side takes no new request until the core has
       withdrawn its acknowledge.
   * - both
     - the longer of the two
     - Both of the above

The 64 cycles cover the reset synchronizer and two distribution registers (4 cycles) and three ``reg_clk`` edges for the
register side to see the core's reset through its synchronizer (30 ns), with margin. ``reg_rst_n`` needs two
``reg_clk`` edges for its synchronizer and two more to clear the register side.

Reset runs
^^^^^^^^^^

The bench applies the resets in its runs ``test=reset`` and ``test=reset_crossing``. Both start with every flop and
SRAM word at a random value (``+verilator+rand+reset+2``). A reset is held for its minimum length, counted as
rising edges of its clock that sample it low (64 of ``clk``, 4 of ``reg_clk``), and both together for 64 edges of
``clk``. The local-fabric and remote-link partners are reset with ``rst_n``, and the reference model is reset with
them. Two checks hold through both runs. No credit or message leaves the slice from the fourth ``clk`` edge of
``rst_n`` until the credits after reset, and ``reg_ack`` never rises on the fourth or a later ``reg_clk`` edge of
``rst_n``.

.. list-table:: Reset runs
   :header-rows: 1

   * - Case
     - Run and step
     - Check
   * - ``rst_n`` alone in mid-traffic
     - ``test=reset``, after random traffic on both ports, with a register read in flight
     - Eight credits on each ingress port, sampled on edges 5 to 12. The read is acknowledged after the reset with
       the reset value. Every register then matches the model, which was reset with the core, and so does the
       traffic that follows.
   * - ``reg_rst_n`` alone in mid-traffic
     - ``test=reset``, during random traffic, with a register read in flight
     - ``reg_ack`` and ``reg_irq`` are low from the fourth edge. The core's traffic goes on under the model, the
       registers keep their values and ``reg_irq`` comes back.
   * - First access after ``rst_n``
     - ``test=reset``. A request on ``lf_in`` and a snoop on ``rl_in`` queued during the reset, the partners'
       credits from edge 4, and a register write and read raised as the reset ends
     - The request and snoop leave on the first credit and are answered as the model predicts. Every partner credit
       is used. The write is performed, and the read returns the reset value, not the value before the reset nor
       the data that the core's read data register still holds.
   * - First access after ``reg_rst_n``
     - ``test=reset``. A read and a write raised as the reset ends, and a write held through it
     - The read returns the register's value and each write is performed.
   * - ``rst_n`` alone from a random start
     - ``test=reset``, at the start, after ``reg_rst_n`` alone
     - One lookup of every set in every bank and then every register, compared with the model.
   * - ``reg_rst_n`` alone from a random start
     - ``test=reset``, at the start, with the core not yet reset
     - ``reg_ack`` and ``reg_rdata`` stay low.
   * - Both from a random start
     - ``test=reset_crossing``, at the start
     - One lookup of every set in every bank and then every register, compared with the model.
   * - Both in mid-traffic
     - ``test=reset``, with a request and a snoop queued during the reset and a register read raised as it ends
     - Eight credits on each ingress port on edges 5 to 12, the request and snoop leave on the first credit, and
       every partner credit is used. The read returns 0 and every register matches the model.
   * - Either reset and both in each cycle of a register access
     - ``test=reset_crossing``, in each of 12 ``reg_clk`` cycles of a read and of a write, and in each of 40 ``clk``
       cycles of the core's side. A reset is asserted at least 50 ps away from an edge of either clock.
     - A read acknowledged before the core reset returns the value before it, and one acknowledged after it the
       reset value. A write acknowledged before the core reset is not performed again, and one acknowledged after it
       is performed. Under ``reg_rst_n`` alone, an acknowledged access is complete, a cut write is performed once
       or not at all, and the next read, of another register, gets its own data.

Some cases are not run. Each run has one random start. ``reg_rst_n`` alone from a random start is checked only at
the register port, because the core has not been reset and its outputs mean nothing yet. No run resets a partner
without the core, or sends a response (which takes no credit) on an ingress port during ``rst_n`` or in the first
cycles after it, because a partner reset with the core has none to send and the specification gives no outcome for
one. Reset in shift mode is not run.

Register port crossing
~~~~~~~~~~~~~~~~~~~~~~

The register side captures address, direction and data when it samples ``reg_req`` high and holds them in registers
without reset, then raises a request level to the core. The core synchronizes it with two flops, copies the held
fields into its own registers, performs the access on the next cycle, loads the read data into a register that has no
reset, and raises an acknowledge level. The register side synchronizes that with two flops, takes the read data (which
is stable by then), raises ``reg_ack`` and drops the request level at once. This keeps a core reset that arrives after
the acknowledge from performing the access twice. ``reg_ack`` falls once ``reg_req`` is low and the core's acknowledge
is seen low. With the core running at 1 GHz, ``reg_ack`` rises on the third ``reg_clk`` edge after the edge that
samples ``reg_req`` high, and falls on the first edge that samples it low, but not before the third edge after its
rise. A ``reg_req`` that is still high after ``reg_rst_n`` is taken as a new request. Because the core's read data
register has no reset, an acknowledged read never returns partly cleared data. ``reg_irq`` is the core's interrupt
level through a two-flop synchronizer.

Test
~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` and ``scan_en`` are 1, both clocks run at 10 ns, every
clock gate is open through its test enable and the reset synchronizers pass their reset pin straight through. All
flops but the reset synchronizers are on scan chains of about 1,000 flops, each inside one partition and one clock
domain: four chains in each bank, five in the engine, six in the top's core domain and one in its register domain.
Clock gates (``ICGx*``), synchronizers, reset synchronizers and SRAMs stand behind wrappers.

Floorplan
---------

The four banks sit in the corners of the die, mirrored so that each one's port edge faces a horizontal spine through
the middle. The spine holds the engine at its centre, the local fabric port logic with the register port and CSRs at
the west end and the remote link port logic at the east end. The crossbar's per-bank registers sit in the two strips
between the spine and the bank rows, next to the banks' pins and the engine's.

The top's outline follows from the partitions' abstracts. It is two banks and a 10 um channel across, and two banks,
the engine and two 10 um channels up. The east banks stand on a 0.432 um column grid (eight sites, nine M5 tracks), and
the engine and the north banks on a 2.16 um row grid (eight rows, 45 M4 tracks), so every partition's pins land on the
top's tracks and its edges on row boundaries. The rounding widens each channel by a few tenths of a micron. The die is
168.48 um taller than the engine whatever the engine's width, so the area goal of 55,000 um2 holds for an engine of at
most 79.92 um (296 rows). With the engine 79.92 um tall (run F3 used a stand-in of that height) the die is
221.4 x 248.4 um, 54,996 um2, at an aspect of 1.12 against the limit of 1.25.

.. list-table::
   :header-rows: 1

   * - Block
     - Size (um)
     - Place and orientation
   * - ``u_bank0``
     - 105.6 x 74.0
     - north-west, MX
   * - ``u_bank1``
     - 105.6 x 74.0
     - north-east, R180
   * - ``u_bank2``
     - 105.6 x 74.0
     - south-west, R0
   * - ``u_bank3``
     - 105.6 x 74.0
     - south-east, MY
   * - ``u_engine``
     - 105.9 x 79.92
     - centre of the spine
   * - channels
     - 10.15 to 10.24
     - between each bank row and the spine, and between the two banks of a row

The outlines are derived from the cell area at the floorplan, after the scan flops are swapped in and synthesis's
buffers are taken out, which the placement's repair puts back where the loads are. A bank has 2,540.7 um2 of cells and
1,123.6 um2 of SRAM, so 52% utilization needs 7,047 um2 of core. Its height is set by the 33.6 um SRAM row and about
40 um of logic depth (274 rows of 0.27 um with the ring), and the die is 105.6 um wide, which starts at 51.9%. The
engine, at 40 entries with its registered line checks, late-merge queue and the kept partial results of its read
multiplexers, has 4,298.4 um2 of cells, so 56% needs 7,676 um2 of core. Its wiring runs mostly on the horizontal
layers, so it is as tall as the spine allows, and the die is 105.9 x 79.92 um (8,463 um2 against the goal of 9,000),
which starts at 56.0%. The first pass built the
engine with about 1,100 placed cells an entry against the planned 300, and at 56% its wiring overflowed M2 to M5 by far
(*Engine congestion at 56%* in runs/). Its table was rebuilt as section *Table and proxy* describes, first with a
table that any bank could use, which still left 766 to 859 overflowed edges in the middle third of the block (runs N9
and N10 of *Engine table rework* in runs/), and then with entries owned by bank, which left 15 (run N11 of *Engine
entries owned by bank*). With the read multiplexers collecting each bank's entries first, global routing has no
overflow at 51.6% of the tracks (run N13 of *Engine check stage and read ports by bank*). The top is then
105.6 + 10.15 + 105.6 um across and 74 + 10.24 + 79.92 + 10.24 + 74 um up, with every partition snapped to the
track and row grid.

Inside a bank (drawn as the south-west copy) the port edge is the north edge. The four SRAMs (8.36 x 33.6 um, all 211
signal pins on one long edge on M4) stand upright, R0 or MY only, along the south edge as two back-to-back pairs. The
outer two face the row's ends and the inner two face each other across a 15 um gap, so each SRAM's pins have a channel
of their own, which also holds the hold buffers that the SRAM inputs need. No cell stands within 4.32 um of an SRAM's
pin edge, over the macro's height, so that every pin keeps room for its stub and via (runs, *Detailed routing of the
engine and the bank*). The row is about 64 x 33.6 um and leaves
40 um of logic depth between it and the port edge, where the read, correct and update stages are placed. The table
port pins are on the north edge at the end nearest the engine, and the crossbar pins next to them.

Each bank's table-port pins on the engine stand straight across the channel from the bank's own, in the same order, so
that the table wires cross the channel straight. The proxy's local-fabric and command pins face west and
its remote-link and replay pins face east, toward the port logic and the crossbar strips that they serve.

Power grid
~~~~~~~~~~

Partitions route on M1 to M5 with their supply pins on M5. The top routes signals on M1 to M7 and crosses the
partitions on M6 and M7. The static drop limit of 3% is shared out as 1% inside each partition and 2% at the top, which
is 14 mV of the 0.7 V supply, with each SRAM counted at 3 mW. Sign-off counts the slice at 166 mW in its workload
(run T2), 37.5 mW in each bank and 7.2 mW in the engine, so each supply carries about 240 mA and a bank draws about
4.8 W/mm2.

.. list-table::
   :header-rows: 1

   * - Layer
     - Straps (um)
     - Pitch (um)
     - Purpose
   * - M1, M2
     - 0.018
     - 0.54
     - rails of the top's cells
   * - M5
     - 0.12
     - 5.4
     - the top's cells, from their rails
   * - M6
     - 0.288, and one pair of 0.544 across the middle of each partition
     - 5.4
     - M5 to M7, over the partitions' M5 supply pins
   * - M7
     - 0.544
     - 5.4
     - M6 to M8
   * - M8, M9
     - 1.7, 1.0 apart
     - 5.4
     - the mesh under the bumps, whose M9 straps are the supply pins

M8 and M9 carry no signals, so their straps are as wide as the rules allow for a 1 um spacing, and the two layers
spread a bump's current in both directions. Everything from M5 up repeats every 5.4 um. The top's drop calculation
draws each partition's current from the middle of each of its supply pins, so the wide M6 pair crosses there. With
plain 5.4 um straps, the vias and the M5 between them and a bank's pins alone took 7 mV.

The slice sits under the die's flip-chip bump field, which is an assumption of this specification: fine-pitch bumps on
a 43.2 um pitch, VDD and VSS alternating in a checkerboard, each on a 16 um pad. The pitch is eight strap pitches, so
every pad covers the same pattern of M9 straps, three of its own net. The pad's vias reach each of those
straps, and the drop calculation feeds each at points 2 um apart along the pad. The slice takes as many rows and
columns of bumps as keep every pad on the die, centred, which on a die of 221.4 x 248.4 um gives 5 x 6 bumps, 15 of
each supply, about 16 mA a bump. Fewer bumps put the slice's corners further from a feed, and a package with a coarser
field must be checked again. The feed points are generated from the top's grid into the sign-off configuration.
With the first-pass engine (5 x 7 bumps) the top's drop is 1.28% of VSS and 1.25% of VDD, 1.66% with a bank's own
(run T2, *Top power grid and static drop* in runs/).

Timing budgets
--------------

Setup is met at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty, and hold at SS and FF with 8 ps. The SRAM has
only a typical view and is derated by 10%.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Input and output delay
     - Left inside the slice
   * - local fabric, west
     - ``lf_*``
     - 450 ps
     - 550 ps, less 30 ps of uncertainty
   * - remote link, east
     - ``rl_*``
     - 650 ps
     - 350 ps, less 30 ps of uncertainty, so the port registers sit within 15 um of their pins
   * - register port, south
     - ``reg_*``
     - 4 ns (40% of 10 ns)
     - 6 ns

The remote link's register is the first flop, and the path from it to the farthest bank (about 150 um) has a whole
cycle, because the correction and the crossbar register share edge 1.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partitions' port budgets are derived from flat timing, with every level linked and its extracted parasitics read
(run F4, on the top of run T3 and the partitions of runs B2 and E1). For each partition pin, the worst path through it
at the slow corner is split at the pin, counted from the partition's mean register clock arrival, as its constraints
count their budgets. The outside share is the time up to the pin for an input, and the time from the pin to the
capturing register for an output. The inside share is the rest of the path, with setup and uncertainty. A port's
budget (its input or output delay) is the outside share plus half of what the period leaves after both shares, so the
top and the partition each keep half of the margin. A port that leaves from a register right behind its pin keeps at
least that register's clock-to-pin time and the uncertainty, since no change inside the partition can shorten them,
and a miss on such a port falls to the other side's logic. The table gives the largest shares of each group over the four
banks or the engine, and the budgets as written, rounded to 10 ps. Minimum delays stay at 0.

.. list-table:: Port budgets (ps, slow corner, run F4)
   :header-rows: 1

   * - Level
     - Ports
     - Outside share
     - Inside share
     - Budget
   * - ``dir_bank``
     - ``req_*`` in (``req_*_credit`` out)
     - 235 (489)
     - 308 (201)
     - 510 (660)
   * - ``dir_bank``
     - ``rsp_msg`` out, ``rsp_*_credit`` in
     - 799, 305
     - 452, 271
     - 550, 520
   * - ``dir_bank``
     - ``rsp_valid``, ``rsp_sink`` out
     - 957
     - 125
     - 840
   * - ``dir_bank``
     - ``tbl_lookup_*`` out
     - 892
     - 201
     - 840
   * - ``dir_bank``
     - other ``tbl_*`` in and out
     - 396
     - 336
     - 560 in, 570 out
   * - ``dir_bank``
     - ``csr_*``, ``err_*``, ``rst_n``
     - 426
     - 368
     - 530 in, 560 out, 490 reset
   * - ``dir_engine``
     - ``tbl_lookup_*`` in
     - 277
     - 852
     - 200
   * - ``dir_engine``
     - other ``tbl_*`` in and out
     - 372
     - 384
     - 550 in, 570 out
   * - ``dir_engine``
     - ``prx_*`` in
     - 343
     - 460
     - 430 to 510
   * - ``dir_engine``
     - ``prx_*`` out
     - 791
     - 324
     - 630 to 840, one for each port
   * - ``dir_engine``
     - ``csr_*``, ``err_*``, ``rst_n``
     - 365
     - 341
     - 510 in, 540 out

Two groups do not fit the period. The bank's responses, valid and sink, and the table lookup from bank to engine are
missed in the flat run by 69 to 103 ps. Both leave the bank from a register behind the pin, whose clock-to-pin time
at the slow corner is 126 ps in the bank's routed layout (run B4, with the buffer at the pin and the register's clock
13 ps after the mean). Half of the miss left the bank less than that, so their budgets are the period less the
uncertainty and that time, rounded down to 840 ps, and the top's merge logic and the engine's compare keep the miss. For ``rsp_msg`` the largest
shares come from different bits and add up to more than the period, while every bit has at least 58 ps of slack, so its
budget is the period less the bank's largest share.

Clock trees
-----------

Each partition's tree is built by the tree builder from its clock pin, with the clock gates as intermediate sinks and
wires estimated on M5. The SRAMs' clock pins are taken off the net for the build. Afterwards each SRAM gets a leaf
buffer of its own beside its pins, a copy of the nearest ungated leaf buffer on the same net, so that the SRAMs are
clocked with the flops that feed them rather than ahead of them. The two clock pins of an SRAM load a leaf as much as
a hundred flops do, which is why they share no leaf with flops. The SRAMs block M1 to M4, and M5 above them runs north
to south, so a leaf wire reaches past an SRAM only around the row. The bank's timing ECO therefore gives every group of
a leaf's flops inside the row that lies beyond an SRAM from its buffer a copy of that buffer beside it. A bank's
registers sit about 300 ps behind its clock pin at the slow corner, and its views carry that insertion delay as minimum
and maximum clock-tree paths.

At the top, both sides of a partition port must be clocked at about the same time. The tree builder treats the
partitions and the clock gates as macro sinks and balances them coarsely, so it builds the top's tree for the top's
own registers and clock gates alone, with the partitions' clock pins off the net. The top's clock gates are the
four-times size, since the smallest one could not drive a routed wire to its branch. Before the tree is built, a gate
whose registers spread wider than a square of 60 um is copied: its registers are split in halves across their longer
side until each group fits, the gate keeps the largest group and each other group gets a copy of the gate on the same
clock, enable and test inputs. Each gate then moves to the centre of the pins that it drives, where the tree builder
takes it as a sink among its registers' neighbours. Leaves that spread over more than 30 um are split into groups,
each with a copy of the leaf buffer. A gated branch whose registers end early gets delay buffers in front of its gate,
and one that ends late moves its gate one level up the tree, at most twice; a gate still late after that is fed from
the clock port like a partition (a root for all such gates, a feed of its own part of the way to the gate, repeaters
every 80 um), and delayed as needed, until every branch is within 12 ps of the free registers' mean at the slow
corner. Each partition is fed from the clock port through a root buffer, a buffer of its own and repeaters every
80 um, and ends in a buffer beside its clock pin, so that every partition's pin sees the slew that its timing views
are written with (below). Delay buffers in front of that pin buffer bring the partition's registers to the mean of
the top registers that launch into its pins or capture from them. A partition's registers are taken to sit at its pin
arrival plus the middle of the shortest and longest clock-tree path of its slow view, which on the bank was 3 ps from
the mean register arrival of its own sign-off run (B2). If even the shortest feed arrives too late, the top's tree is
delayed at its root instead.

The routed clock wires of the top come out slower than their placement estimate, so after global routing the gated
branches and the partitions are measured again: gated branches that end early get delay buffers in front of their
gate, and then each partition, counted against its registers on the top with those delays included, gets delay
buffers in front of its pin buffer where it is early or gives back as many as it has there where it is late. Hold is
also repaired there, with a chain of delay buffers in front of each endpoint that is short of it, counted from one
buffer's delay at the fast corner and held back where setup would suffer. The port budgets follow the built tree,
as the constraints read again after the tree (below).

A partition's timing views are the top's picture of its netlist, and two of their properties decide whether the top's
own run sees the paths that cross a partition's pins as a flat netlist has them. The views are written with the slew
that the top's pin buffer gives at the partition's clock pin (20 ps at SS, 16 ps at TT, 12 ps at FF) as the clock's
input transition; written at an ideal clock edge, the bank's clock-to-output arcs came out 12 ps shorter than its
netlist with 45 ps at the pin (run T7). Each clock-to-output arc of a timing model is taken from the latest path to its
pin and also serves the earliest, so each view has an early twin in which every such arc is moved back by the pin's
spread between its latest and earliest arrival (up to 32 ps on the bank at SS); the top reads the early view for min
delays alone. Setup and hold requirements at a partition's inputs are the worst over its paths in both.

Port budgets count from the mean clock arrival at the registers. The slice's constraints name, for each clock, one
register of the top, and every port of that clock counts from its clock pin (``-reference_pin``):
``u_lf_merge.g_bank[1].u_buffer.g_entry[3].data[43]`` for ``clk`` and ``u_reg_port.reg_rdata[22]`` for ``reg_clk``. So
the flow's stages, sign-off at each corner, the written hand-off constraints and flat timing all count the slice's
ports from the same two clock pins, and chip integration closes the slice's boundary against what the slice was signed
off with. On the sign-off run of L1's layout they were the registers nearest the mean at all three corners, within 0.6
ps of it for ``clk`` (6,734 registers) and 3.9 ps for ``reg_clk`` (72 registers); another tree puts them elsewhere.
Once the tree is built, each session that reads the constraints measures the named register's offset from its clock's
mean at each corner that it has loaded, and moves every budget by it, with a margin of 5 ps on top: with offsets from
the lowest to the highest over those corners, an input's maximum is the budget plus the margin less the lowest offset
and its minimum minus the margin less the highest, an output's maximum the budget plus the margin plus the highest
offset and its minimum minus the margin plus the lowest. Counted from the mean at each of those corners, every maximum
is then at least the budget plus 5 ps and every minimum at most -5 ps, wherever the tree has put the named register.
Sign-off loads one corner in each session, the flow's stages the slow and the fast corner, and the hand-off
constraints are written with all three loaded. In a round that repairs, the top's ECO stage moves a named register
that lies more than 2 ps from the mean towards it, which keeps the moves small. Before the tree every register takes
the ideal clock edge, which is the mean, so the constraints then count from the clock alone and the budgets stand as
given. The mean is the top's own registers', since the partitions stand as their timing models in the top's flow and
sign-off; a flat netlist's mean, with the partitions' registers, lies about 50 ps later (515.9 ps at SS on runs B7,
N16 and T6l), and flat timing still counts from the named registers with the written budgets. A partition's ports
count from the register that each of its own sessions finds nearest its mean.

RTL freeze
----------

The RTL is frozen at the state of commit bba3ddd, whose bench, coverage and mutant runs pass at every level. From then
on, an RTL change needs a reason from a report, a review or a failing test, named in its commit.
