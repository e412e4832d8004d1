Model checking of the directory protocol
========================================

The message protocol and the bank pipeline are checked with two Murphi models, run with rumur at the
smallest sizes at which requests collide. ``murphi/message.m`` models the messages between two sockets,
one bank, the table and proxy, and a remote home. ``murphi/pipeline.m`` models one bank cycle by cycle.
Both are checked from every reachable state, and a message that a state does not expect stops the run
with an error.

``make model`` (or ``murphi/run.sh``) generates each model's C, compiles it with ``-O2 -mcx16`` and
runs it with four threads, under ``build/murphi/``. ``make model-faults`` (``murphi/run.sh faults``)
runs each model with one of the fixes below switched off and passes only when the model finds the
counterexample again. Neither target runs in CI.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time
     - Result
   * - ``message``
     - 2 sockets, 2 lines in one 1-way set, table of 4, exact home, without the rule of fault 2 (as the slice is built)
     - 2,391,806
     - 222 s
     - no error
   * - ``message_one_line``
     - 2 sockets, 1 line, table of 3, home that may snoop a node it does not list, with the rule of fault 2 (which
       the slice does not have)
     - 21,558
     - 1 s
     - no error
   * - ``pipeline``
     - 2 lines in one set, table of 2, output queue of 4
     - 7,939,743
     - 137 s
     - no error

The times were measured on a shared machine under load. Each run has a limit of 300 s, and a run that
reaches it fails.

The faults below were found in the protocol as the specification first stated it. Each fix is a
constant in the model (shown in the table), on by default. With every fix on, all properties hold.
The specification now has the fixes of faults 3 and 4 (section *Table indices*), and the model checks
them in the form it states.

.. list-table::
   :header-rows: 1

   * - Fault
     - Found by
     - Constant
     - Property broken without the fix
   * - 1. A socket answers a ``BACK_INV`` before forwarded data arrives
     - ``fault_back_inv``
     - ``SOCKET_HOLDS_BACK_INV``
     - one writer in the system
   * - 2. A snoop merged into an entry after the home has taken the line
     - ``fault_given_up``
     - ``GIVEN_UP_MISSES``
     - another node reads a stale version
   * - 3. A line with a deferred snoop is chosen as a victim
     - ``fault_deferred_victim``
     - ``DEFERRED_VICTIM_RETRY``
     - one entry per line
   * - 4. A deferral that only the window records
     - ``fault_defer_table``
     - ``DEFER_RECORD``
     - replay sees a stale deferred snoop

``fault_forward_depth`` forwards only three lookups and checks that the model then sees a stale set, so
that the fourth forward is shown to be needed.

The message model
-----------------

Contents
~~~~~~~~

The node has two sockets. The bank has one set of one way and two lines (X and Y) that map to it, so
that a miss to one line in a full set evicts the other. The table has four entries, one of which is
kept for snoops by the rule of the specification, section *Table indices*. The bank looks up one
request at a time from three queues (local, snoop, replay), in any order between the queues and in
order inside each. A lookup is one atomic step with the outcome that the specification's tables give.

The proxy keeps each entry's back-invalidates (one at a time, in ascending socket order), its link
request, a merged snoop and a deferred snoop. Fills and ``EVICT_ACK`` reach the proxy as soon as they
leave ``rl_in``, and set the mark, while snoops join the bank's snoop queue. ``INV_ACK`` and ``SNP_ACK``
are taken by their receiver at once, because they need no credit and are always accepted.

The home of both lines serves one transaction per line at a time. It serves our ``LINK_READ`` and
``LINK_EVICT`` in order, and it stands for every other node. Another node may read a line shared or own
(the home then snoops us if it lists us), write it and write it back. When our read needs the line, the
home takes it back from the other node at once.

Each data carrier (a socket's copy, a forward, a fill, a proxy entry, the home's memory, the other
node's copy) holds a version that is fresh or stale. Every new owner writes the line as it receives it,
which makes every other copy stale.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - one writer in the node
     - A socket that holds a line exclusive is the only socket that holds it
   * - one writer in the system
     - No socket holds a line while another node holds it exclusive, and no socket holds it exclusive
       while another node holds it at all
   * - home lists every holder
     - When a socket holds a line, the home lists the node (as owner, when the socket is exclusive)
   * - directory lists every holder
     - A socket that holds a line is in the way's sharer vector, or the line is busy, or a ``FORWARD``
       that takes the line from it is on its way
   * - holders have the newest version
     - Every copy that a socket or another node holds is fresh, and every read takes fresh data
   * - one entry per line
     - The table never holds two entries for one line
   * - every request is answered
     - From every reachable state, a state can be reached where no request is outstanding, the table is
       empty and the home is idle (a liveness property, checked by rumur on the whole state graph)

A socket that receives a ``GRANT``, ``RETRY``, ``FORWARD`` or forwarded data that its state does not
expect stops the run, and so does the proxy for a response that no entry waits for and the home for a
``SNP_ACK`` without a snoop.

What we decided
~~~~~~~~~~~~~~~

The specification leaves the sockets and the data path open, so the model fixes them as follows.

* The slice carries no data. Data goes with the message that implies it: a fill carries the home's
  data to the ``GRANT``, a socket that owns a line sends it with its ``EVICT`` or ``INV_ACK``, a
  ``FORWARD`` makes the forwarding socket send the line to the requester, and ``SNP_ACK`` and
  ``LINK_EVICT`` carry the data that the proxy entry holds. A home ignores the data of a
  ``LINK_EVICT`` from a node that it does not list.
* A socket has at most one request outstanding per line and drops a line only by ``EVICT``. An
  evicting socket keeps its copy to serve ``FORWARD`` messages until its eviction is granted.
* A ``FORWARD`` to a socket that waits for its own data for that line waits until the data arrives.
* ``lf_out`` keeps order per socket and line. Order between lines is free, as the interface states.
* ``UPGRADE`` and ``RD_OWN`` have the same outcome in the directory, and a socket upgrades only from a
  shared copy.
* After a ``SNP_ACK`` to ``SNP_SHD`` with aux[0] = 1, the home lists the node as shared, even when the
  snoop took the line from an owner.
* Line Y only makes the set evict. Socket 1 reads it shared and evicts it, and no other node asks for
  it. Line X has the whole protocol.
* The bank holds every free index. The reserve for snoops is kept exactly as the specification states,
  and the issue of index grants is left to the pipeline model.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has two sockets (not four), one way (not four), one bank, and queue depths that only bound
what the model can reach. A bank command reaches the proxy in the lookup's own step, so the late
merge of the specification (a ``CMD_MERGE`` that waits for ``lf_out`` credits while its entry retires)
is not reached. It leaves out single- and double-bit errors, uncorrectable sets, the
register port and resets. The ``lf_out`` order rule holds by construction, because a lookup's messages
enter the egress queues in the lookup's own step, so the model checks that the rule is enough, not
that the bank keeps it. The liveness property shows that every request can still be answered, not that
retries end, so a livelock by endless ``RETRY`` is not excluded. The home that snoops a node it does not
list is checked only with one line, because with two lines the run passes five minutes.

The pipeline model
------------------

Contents
~~~~~~~~

The model has stages B1 to B5 of the specification's table, one rule per clock edge, and the two
lookups after B5 whose new sets are still forwarded. On each edge the bank issues one lookup (a local
request, a snoop or a replay) or a bubble. The SRAM samples the read address at B1 and the write at B5,
and a read on the edge of a write to the same word returns the old word. The update stage takes its set
from the youngest of the four lookups ahead of it with the same set, or else from the corrected read.

A set's content is a version that every lookup increments, so a lookup that reads any other than the
newest set is caught. The table has the engine's copy, which sees an allocation or retire two cycles
after the update stage, the bank's window of the operations of the four lookups ahead, and the bank's
record of deferred snoops. The engine grants one free index a cycle, and the bank allocates only from indices it holds, keeping the
reserve for snoops of the specification, section *Table indices*. A lookup is issued only when the
output queue has room for it and every lookup ahead of it. The proxy's side is reduced to fills that
mark their read entry and replays that follow the order of the specification (a fill's replay before
the replay of a snoop deferred on it).

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Property
     - Meaning
   * - update stage sees a stale set
     - The set in the update stage equals the set after every older lookup
   * - busy check differs from the sequential table
     - The table hit (entry and kind) that the update stage uses equals the table after every older
       lookup
   * - replay sees a stale deferred snoop
     - A fill replay sees exactly whether a snoop was deferred on its entry
   * - snoop finds no held index
     - A snoop that must allocate always holds an index
   * - index granted while still in use
     - No index is granted or allocated before its last use has retired
   * - output queue overflow
     - The output queue never overflows

What we decided
~~~~~~~~~~~~~~~

The engine compares a lookup during the cycle after B1, on the table as it stood after the B1 edge, and
the bank registers the result at B3. The window compares the lookups one to four ahead, as the
specification states, and we take the youngest operation for the line. The mark is taken as exact at
the update stage, which the specification argues from the fixed latency of a response. A victim is
allocated only for a line that the table does not hold, since the model has no way states to choose a
victim from. The pipeline's outcome of each lookup is reduced to the table operations and to whether a
message goes out.

What it leaves out
~~~~~~~~~~~~~~~~~~

The run uses a table of two entries, so a miss with a victim (two allocations) never passes the
reserve check, and the second allocation is not exercised. A third line in another set (``OTHER_SET``)
would check that the forward selects compare set indices, and a table of three would exercise victims,
but both runs pass five minutes. The model leaves out the directory states themselves, error
correction, the ``lf_out`` credit wait of proxy commands, and more than one bank.

Faults and fixes
----------------

Each counterexample below is the shortest that the model finds, written as the messages at the ports
so that it can become a bench run. X and Y are two lines of one set of one bank. Entry letters stand
for table entry indices.

The bench replays faults 1, 3 and 4 and the forward depth as cases in ``tests/cases``, which the
``test=ordering`` run reads from ``model_checking.list``. Each case is a list of port-level steps, and the
bench's reference model checks every message as in the other runs. For fault 3 the reads that need a
victim reach the bank one and three cycles behind the deferred snoop, and must get ``RETRY``. A bank
without the victim rule sends a link read for them instead, and the run fails. Fault 2 needs a home that
the specification does not support, so it stays a model run.

1. A socket answers a ``BACK_INV`` before forwarded data arrives
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface states that a socket answers every ``BACK_INV`` with ``INV_ACK`` whatever its state.
When the socket answers at once, a snoop can take a line that is still on its way between two sockets.

1. ``lf_in``: socket 0 sends ``RD_OWN`` X, then socket 1 sends ``RD_SHD`` X.
2. Socket 0's read misses. Entry a is allocated and ``rl_out`` carries ``LINK_READ`` X (aux[0] = 1,
   tag a).
3. ``rl_in``: ``FILL_EXC`` X (tag a). The fill replay makes the way exclusive to socket 0, and
   ``lf_out`` carries ``GRANT`` exclusive to socket 0.
4. Socket 1's ``RD_SHD`` finds X exclusive to socket 0. ``lf_out`` carries ``FORWARD`` to socket 0
   (aux[1:0] = 1, aux[2] = 1), and the way becomes exclusive to socket 1.
5. ``rl_in``: ``SNP_SHD`` X for another node's read. The way is exclusive to socket 1, so it becomes
   ``INV``, snoop entry b is allocated and ``lf_out`` carries ``BACK_INV`` X to socket 1 (tag b).
6. Socket 1 has no copy yet and answers ``INV_ACK`` at once. Socket 0 takes its ``GRANT`` and writes X.
7. ``rl_out``: ``SNP_ACK`` X with aux[0] = 1 and no data. The home gives the other node a shared copy of
   its memory, while socket 0 still holds X exclusive with the newer data. When socket 0 then acts on
   the ``FORWARD``, socket 1 holds X exclusive, and neither the directory nor the home lists it.

Fix: a socket that has a read outstanding for a line and holds no copy of it answers a ``BACK_INV`` for
that line only after the read is answered (by ``GRANT``, ``RETRY`` or forwarded data), and meanwhile
keeps taking the later messages for that line. The socket must not hold the ``BACK_INV`` at the head of
its queue, because the ``RETRY`` that answers its read can be behind it. A socket that holds a copy
answers at once, which an upgrade needs: its requester is back-invalidated by a merged snoop while it
waits for the fill. This rule belongs in the interface's socket requirements. The bench's socket model
follows it, and the bench run is the sequence above with socket 0 slow to take its ``lf_out``
messages: ``SNP_ACK`` must then follow socket 1's ``INV_ACK``, which follows the data from socket 0.

2. A snoop merged into an entry after the home has taken the line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A snoop that hits an eviction is merged and answered with aux[0] = 1 and the entry's data. That is right
while the home still lists the node. Once the home has taken the line (it has served the
``LINK_EVICT``, or it has had our answer to a ``SNP_INV``), a later snoop to the same entry hands it an
old version. The fault needs a home that may snoop a node it does not list. The specification already
allows snoops to a node that holds nothing (a read entry with mark 0), and after a ``SNP_SHD`` that took
the line from an owner the home lists the node as shared although it holds nothing.

1. ``lf_in``: socket 1 sends ``RD_SHD`` X. It misses, entry a is allocated, ``rl_out`` carries
   ``LINK_READ`` X.
2. ``rl_in``: ``FILL_EXC`` X (tag a). ``lf_out``: ``GRANT`` exclusive to socket 1, which writes X.
3. ``lf_in``: socket 1 sends ``EVICT`` X with its data. The way becomes ``INV``, eviction entry b is
   allocated and ``rl_out`` carries ``LINK_EVICT`` X (aux[0] = 1, tag b). The home takes the data and
   answers ``EVICT_ACK`` X (tag b), and the proxy queues ``RP_EVICT`` b.
4. Another node reads X own, writes it and writes it back to the home.
5. ``rl_in``: ``SNP_INV`` X, before ``RP_EVICT`` b has been looked up. The snoop hits eviction entry b
   and is merged, and ``rl_out`` carries ``SNP_ACK`` X with aux[0] = 1 and the data of step 3. The home
   takes that older version over its memory.

The model also found two variants. After a merged ``SNP_INV`` has been answered, a second snoop to the
same eviction entry is answered with the same, now old, data. And after a merged ``SNP_INV`` on an
upgrade, a second snoop is merged again and back-invalidates the requester, which has lost its copy and
waits for its fill. Under the socket rule of fault 1 it holds that ``BACK_INV`` until its read is
answered, the fill waits for the home, and the home waits for our ``SNP_ACK``.

Fix: once the home has taken the line from an entry, later snoops to that entry are answered at once
with ``SNP_ACK`` aux[0] = 0. An eviction entry gets its mark set by its ``EVICT_ACK`` or by the proxy's
answer to a merged ``SNP_INV``, and a snoop to a marked eviction is answered like a snoop to a read with
mark 0. An upgrade entry whose merged ``SNP_INV`` has been answered becomes a read entry. With a home
that never snoops a node it does not list, the protocol holds without this fix. The specification
should state which kind of home it supports.

3. A line with a deferred snoop is chosen as a victim
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill replay whose entry has a deferred snoop installs the line in a stable state and keeps the entry.
Until the snoop's replay, a miss to another line of the set can pick that way as its victim, because
the victim is chosen from the ways in a stable state and its line is never compared with the table.
The run needs a table of four, so that the victim's two entries fit beside the kept entry and the
reserve.

1. ``lf_in``: socket 0 sends ``RD_OWN`` X, then socket 1 sends ``RD_SHD`` Y (same set).
2. X misses. Entry a is allocated and ``rl_out`` carries ``LINK_READ`` X (aux[0] = 1, tag a).
3. ``rl_in``: ``FILL_EXC`` X (tag a), then ``SNP_SHD`` X for another node's read. The fill marks entry
   a, and the snoop finds it marked: ``CMD_DEFER``, and the proxy queues ``RP_SNP_SHD`` behind
   ``RP_FILL_EXC``.
4. ``RP_FILL_EXC`` X installs X exclusive to socket 0, ``lf_out`` carries ``GRANT`` exclusive to socket
   0, and entry a stays.
5. Socket 1's ``RD_SHD`` Y misses in a full set, and the lowest stable way holds X. X becomes the
   victim, and its eviction entry is allocated while entry a still holds X. The deferred snoop's replay
   then finds no way for X.

Fix: while any deferred snoop is recorded in the bank, a miss that needs a victim gets ``RETRY``, as
the specification now states. The window lasts only until the snoop's replay. We also checked a second
fix that keeps victims going: a fill replay whose entry has a deferred snoop sends its ``GRANT`` but
leaves the way ``PND`` with the sharer vector and forwarder of the fill, and ``RP_SNP_INV`` and
``RP_SNP_SHD`` carry the fill's state (which the proxy knows), so that their update stage installs it
before performing the snoop (``DEFERRED_FILL_PENDING``). Both hold in the model.

4. A deferral that only the window records
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

As first stated, the bank kept a deferred snoop only in its window of four cycles, no table port
recorded it (``tbl_alloc0`` covers only a snoop replay's change of kind), and a replay ignores the
table match. A fill replay looked up five or more cycles after the snoop that deferred on it cannot see the
deferral and retires the entry.

1. Cycle 0: a local read of X misses, and its update stage allocates read entry a at cycle 3.
2. Cycle 3: a snoop of X is issued. Entry a's fill arrives and sets the mark before the snoop's update
   stage, which finds entry a marked and defers the snoop (``CMD_DEFER``).
3. Cycle 8: ``RP_FILL`` a is issued, five cycles after the snoop. The deferral has left the
   window and is not in the engine's table, so the fill replay retires entry a. The snoop's replay then
   names a free entry, which the engine may already have granted again.

A bench run sends ``SNP_SHD`` X on ``rl_in`` right after ``FILL_EXC`` X and keeps the fill's replay in
the replay queue for at least five cycles, for example behind replays to the same bank.

Fix: the bank keeps a record of the entries with a deferred snoop, set by the update stage that
defers the snoop and cleared by the snoop's replay, and a fill replay reads its own entry's bit there.
This is the record that the specification now relies on for the victim rule of fault 3. With it, the
model holds.
