Directory slice interface
=========================

This document gives everything that can be seen at the ports and registers of ``dir_slice``, and the internal partition
ports that the hardened ``dir_bank`` and ``dir_engine`` blocks expose. The behaviour behind the messages (directory
states and the outcome of every request) is in the specification, *Coherence directory slice specification*, section
*Protocol*. Here we give formats, timing rules, credit rules and the register map.

Top-level ports
---------------

All signals except the register port are synchronous to ``clk`` and sampled on its rising edge. The register port is
synchronous to ``reg_clk``, which is asynchronous to ``clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz in functional mode, 100 MHz in shift mode
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously, released synchronously inside
   * - ``lf_in_valid``, ``lf_in_msg``
     - in
     - 1, 72
     - Local fabric ingress message
   * - ``lf_in_credit``
     - out
     - 1
     - One request credit returned to the local fabric
   * - ``lf_out_valid``, ``lf_out_msg``
     - out
     - 1, 72
     - Local fabric egress message
   * - ``lf_out_credit``
     - in
     - 1
     - One credit returned by the local fabric
   * - ``rl_in_valid``, ``rl_in_msg``
     - in
     - 1, 72
     - Remote link ingress message
   * - ``rl_in_credit``
     - out
     - 1
     - One request credit returned to the remote link
   * - ``rl_out_valid``, ``rl_out_msg``
     - out
     - 1, 72
     - Remote link egress message
   * - ``rl_out_credit``
     - in
     - 1
     - One request credit returned by the remote link
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 100 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asserted asynchronously
   * - ``reg_req``, ``reg_we``
     - in
     - 1, 1
     - Four-phase request and its direction (1 for a write)
   * - ``reg_addr``, ``reg_wdata``
     - in
     - 16, 32
     - Byte address and write data, stable while ``reg_req`` is high
   * - ``reg_ack``
     - out
     - 1
     - Four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``reg_irq``
     - out
     - 1
     - Interrupt, synchronous to ``reg_clk``, level
   * - ``test_mode``
     - in
     - 1
     - 1 in shift mode; opens every clock gate and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 28, 28
     - Scan chains: bits 4b+3 to 4b in bank ``b``, 20 to 16 in the engine, 26 to 21 in the top's ``clk`` domain and
       27 in its ``reg_clk`` domain

Message format
--------------

Every channel carries 72 bits: a 64-bit payload in bits 63 to 0 and eight SEC-DED check bits in bits 71 to 64. The
check bits are an extended Hamming code over the payload: bits 64 to 70 are the Hamming check bits for positions 1 to
127 of a (127,120) code shortened to 64 data bits, and bit 71 is the even parity of all 71 other bits. The code is
given exactly by the reference model's encoder (``model/dir_ref_pkg.sv``), which is written from this paragraph. Data
bit ``i`` of the payload sits at the ``i``-th Hamming position that is not a power of two, counting positions from 1.
Check bit ``k`` (``k`` = 0 to 6) is the XOR of the data bits whose position has bit ``k`` set.

.. list-table:: Payload fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:60
     - ``opcode``
     - Message kind; the meaning depends on the direction
   * - 59:54
     - ``node``
     - Node that started the transaction
   * - 53:52
     - ``socket``
     - Local socket: the requester inbound, the destination outbound
   * - 51:42
     - ``tag``
     - Transaction tag, echoed by the answer
   * - 41:7
     - ``addr``
     - Line address, physical address bits 40 to 6
   * - 6:0
     - ``aux``
     - Per opcode, below; zero where unused

Inside ``addr``, bits 3:0 select the slice, bits 5:4 the bank, bits 13:6 the set and bits 34:14 are the 21-bit tag.

.. list-table:: Inbound opcodes
   :header-rows: 1

   * - Code
     - Name
     - Port
     - Class
     - Fields used
   * - 1
     - ``RD_SHD``
     - ``lf_in``
     - request
     - socket, tag, addr
   * - 2
     - ``RD_OWN``
     - ``lf_in``
     - request
     - socket, tag, addr
   * - 3
     - ``UPGRADE``
     - ``lf_in``
     - request
     - socket, tag, addr
   * - 4
     - ``EVICT``
     - ``lf_in``
     - request
     - socket, tag, addr
   * - 5
     - ``INV_ACK``
     - ``lf_in``
     - response
     - socket, tag (the back-invalidate's), addr
   * - 8
     - ``SNP_INV``
     - ``rl_in``
     - request
     - node, tag, addr
   * - 9
     - ``SNP_SHD``
     - ``rl_in``
     - request
     - node, tag, addr
   * - 10
     - ``FILL_SHD``
     - ``rl_in``
     - response
     - tag (the link read's), addr
   * - 11
     - ``FILL_EXC``
     - ``rl_in``
     - response
     - tag (the link read's), addr
   * - 12
     - ``EVICT_ACK``
     - ``rl_in``
     - response
     - tag (the link evict's), addr

Any other code, or a code on the other port, is an illegal message. It is counted in ``MISROUTED_COUNT`` and dropped,
and a request's credit is returned. A message whose slice field differs from ``CONFIG.slice_id`` is counted and
dropped the same way. Inbound ``aux`` is ignored.

.. list-table:: Outbound opcodes
   :header-rows: 1

   * - Code
     - Name
     - Port
     - Class
     - Fields
   * - 1
     - ``FORWARD``
     - ``lf_out``
     - ordered
     - socket = forwarding socket, tag = the requester's, addr, aux[1:0] = requester socket, aux[2] = 1 when the
       forwarding socket must give up its copy (the requester becomes the only holder)
   * - 2
     - ``BACK_INV``
     - ``lf_out``
     - ordered
     - socket = destination, tag = table entry index, addr
   * - 3
     - ``GRANT``
     - ``lf_out``
     - ordered
     - socket and tag = the requester's, addr, aux[1:0] = 0 shared, 1 exclusive, 2 eviction complete
   * - 4
     - ``RETRY``
     - ``lf_out``
     - ordered
     - socket and tag = the requester's, addr
   * - 8
     - ``LINK_READ``
     - ``rl_out``
     - request
     - node = ``CONFIG.node_id``, socket = requester, tag = table entry index, addr, aux[0] = 1 for ownership
   * - 9
     - ``LINK_EVICT``
     - ``rl_out``
     - request
     - node = ``CONFIG.node_id``, socket unused (any value), tag = table entry index, addr, aux[0] = 1 when the node
       held the line exclusive
   * - 10
     - ``SNP_ACK``
     - ``rl_out``
     - response
     - node and tag = the snoop's, socket unused (any value), addr, aux[0] = 1 when the node held the line when the
       snoop was performed

Code 11 (``LINK_RETRY``) is reserved on ``rl_out`` and never sent, because a remote snoop is never retried. Every message on
``lf_out`` carries ``CONFIG.node_id`` in its node field, because every requester on the local fabric is in this
node.

Check bits
~~~~~~~~~~

An ingress port corrects a single-bit error (counted in ``LF_CE_COUNT`` or ``RL_CE_COUNT``) and processes the corrected
message. A message with a double-bit error is dropped, counted in ``LF_DROP_COUNT`` or ``RL_DROP_COUNT``, and sets
``STATUS.fatal``, because it may have been a response whose table entry can now never complete. No credit is returned
for it, since a response took none and the ingress buffer has no room for a ninth request. A request lost so costs its
sender one credit of its window. A message dropped as illegal or misrouted returns a credit unless its opcode is one of
that port's response opcodes. Egress messages carry check bits generated from their payload.

Credits
-------

Each channel direction has a credit loop for requests. On an ingress port every message whose opcode is not one of
that port's response opcodes takes a credit, illegal ones included, and the slice returns it when it drops or forwards
the message, except after a double-bit error (*Check bits*). Responses (``INV_ACK``, ``FILL_SHD``, ``FILL_EXC``,
``EVICT_ACK`` inbound, and ``SNP_ACK`` outbound) take no credit: the receiver must accept one response every cycle
whatever else it holds, so that a response can always pass blocked requests.

.. list-table::
   :header-rows: 1

   * - Channel
     - Credited messages
     - Receiver's depth
     - Credit returned
   * - ``lf_in``
     - ``RD_SHD``, ``RD_OWN``, ``UPGRADE``, ``EVICT``
     - 8
     - when the request leaves the slice's ingress buffer, or is dropped
   * - ``rl_in``
     - ``SNP_INV``, ``SNP_SHD``
     - 8
     - as for ``lf_in``
   * - ``lf_out``
     - every message
     - the partner's
     - by the partner, when it frees a buffer entry
   * - ``rl_out``
     - ``LINK_READ``, ``LINK_EVICT``
     - the partner's
     - by the partner, when it frees a buffer entry

A credit is a one-cycle pulse of ``*_credit``. A sender may send a credited message only while its counter is above
zero, and decrements the counter when it sends. The slice's counters for ``lf_out`` and ``rl_out`` start at zero after
``rst_n`` and count up to at most 15, so a partner may hold at most 15 entries. After ``rst_n`` is released, the slice
returns 8 credits on each of ``lf_in_credit`` and ``rl_in_credit``, one a cycle. Counting as edge 0 the first ``clk``
edge that samples ``rst_n`` high, the partner samples the credits on edges 5 to 12. The slice counts the
``lf_out_credit`` and ``rl_out_credit`` pulses that it samples on edge 4 or later and loses any that it samples earlier,
so a partner returns its first credit no earlier than edge 4. Partners must be reset with ``rst_n`` and must start
their own counters at zero, as the slice does.

The slice sends at most one message a cycle on each egress port. On ``rl_out``, when a response and a request that
has a partner credit both wait in the egress port, the two classes take turns, so a home that snoops every cycle
still gets our link requests. A response needs no credit, so it always leaves within two cycles of reaching the head
of its queue. A request never leaves ahead of a proxy ``SNP_ACK`` that reached the port before it, which keeps a
merged ``SNP_ACK`` ahead of its entry's link request. The order between the two classes is otherwise free.

Ordering
--------

Messages that one bank's lookups cause leave each egress port in lookup order, including back-invalidates that the
proxy sends on behalf of a later lookup of that bank. In particular a ``BACK_INV`` for a line never leaves ``lf_out``
ahead of a ``FORWARD`` or ``GRANT`` for that line that a lookup of the same bank sent earlier. Between different banks,
and between different lines, the order on an egress port is free.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one line from any sources
     - Handled in the order in which their bank looks them up. Lookups of one bank are in issue order, and the order
       in which the bank takes its three queues is free (round robin).
   * - A local request to a line with a transaction in flight
     - ``RETRY`` to the requester, nothing changes.
   * - A remote snoop to a line with a transaction in flight
     - Never retried; the outcome for each kind of transaction is in the specification, section *Snoops against
       transactions in flight*.
   * - A fill followed on ``rl_in`` by a snoop to the same line
     - The snoop is performed after the fill has been installed and granted. The remote link delivers a request only
       after every response that the home sent before it. A response may pass a blocked request, but a request never
       passes a response.
   * - A snoop followed on ``rl_in`` by a fill of the same line
     - With the bank idle, the snoop is performed on the state before the fill. A snoop that waits in its bank's queue
       may be performed after the fill, so that order is free. An exact home sends the fill only after our answer.
   * - A request and a response on ``lf_in`` for one line
     - Free order; the response goes to the proxy and the request to the bank.
   * - An ``EVICT`` from a socket that is being back-invalidated for the line
     - The line is busy, so the evict gets ``RETRY``. The socket must answer every ``BACK_INV`` with ``INV_ACK``,
       whatever its state.
   * - A ``BACK_INV`` to a socket that holds no copy but has a read of the line outstanding
     - The socket answers only after its read has been answered (by ``GRANT``, ``RETRY`` or the data of a
       ``FORWARD``), and keeps taking later messages meanwhile, because the answer can be queued behind the
       ``BACK_INV``. Otherwise a forward's data can reach a socket after the snoop that revoked it. A socket that
       holds a copy answers at once. Note that the rule must not make a socket wait on an upgrade of the same line
       that it evicted meanwhile: with an exact home, that upgrade's grant comes only after the ``SNP_ACK`` that
       waits for this ``INV_ACK``, so the two would wait on each other. A socket therefore does not evict a line
       while its own upgrade of it is outstanding. The bench's sockets follow this, and no run checks the slice
       against a socket that breaks it.
   * - A ``FORWARD`` to a socket whose own read of the line is unanswered
     - The socket serves it once its read has been answered, and keeps taking later messages meanwhile, as for a
       ``BACK_INV``.
   * - Two register accesses
     - One at a time, by the four-phase handshake.
   * - A register write and traffic that updates the same counter
     - The write wins in the cycle it is performed; later events count from the written value.
   * - ``INJECT`` armed while the bank writes
     - The error goes into the first set that a lookup writes after the arming reaches the bank. The clear after a
       reset writes no error, since it writes two sets at once, so an arming that reaches the bank during the clear
       waits for the first lookup.
   * - ``INJECT`` written again before the bank writes a set
     - A later write that arms an error replaces the arming, so one set gets one error, of the later kind.
   * - A register read and traffic that updates the same register
     - The read may return the value from before or after an event of the same cycle, so that order is free.
   * - A ``CONFIG`` write and messages in the slice
     - A message that is in the slice when ``CONFIG`` changes may be checked, and have its node and slice fields
       filled in, with either value, so that order is free.
   * - Local requests that need table entries while their bank holds too few
     - ``RETRY`` to the requester. A remote snoop still finds the index that each bank keeps for snoops
       (specification, section *Table indices*).
   * - A miss in a full set while a snoop deferred on a fill is recorded in the same bank
     - ``RETRY`` to the requester, until the deferred snoop's replay (specification, section *Table indices*).

Register port
-------------

The register port is a four-phase slave. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, the slice raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid for a read), the
master drops ``reg_req`` and the slice drops ``reg_ack``. ``reg_rdata`` is zero while ``reg_ack`` is low. Addresses are
byte addresses of 32-bit registers, and bits 1:0 are ignored. A read of an unmapped address returns 0 and a write to it
is ignored. Registers live in the ``clk`` domain, so an access takes about 8 ``reg_clk`` cycles.

While the core is in reset, as seen through the register side's synchronizer, the slice does not raise ``reg_ack``.
The register side sees a core reset within three ``reg_clk`` edges, so ``reg_ack`` never rises on the fourth or a
later edge of it. An access that was requested before or during the core's reset is performed after the core leaves
reset, exactly once for a write, and acknowledged then.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x0D1C0001
     - Block identifier and version
   * - 0x004
     - ``CONFIG``
     - RW
     - 0
     - [5:0] ``node_id``, [11:8] ``slice_id``
   * - 0x008
     - ``STATUS``
     - RW1C
     - 0
     - [0] ``fatal``, [1] ``corrected`` (a single-bit error was corrected anywhere), [2] ``dropped`` (an illegal,
       misrouted or unexpected message)
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [2:0] enables for the ``STATUS`` bits; ``reg_irq`` is high while any enabled status bit is set
   * - 0x010
     - ``INJECT``
     - RW
     - 0
     - [0] arm a single-bit error, [1] arm a double-bit error (wins when both are set), [5:4] bank. The write sends
       a one-shot arming to that bank, which inverts bit 0 (single) or bits 0 and 1 (double) of the next encoded set
       that a lookup writes. A write with bits 1:0 both 0 arms nothing and leaves an earlier arming. Bits 1:0 always
       read 0; bits 5:4 read back.
   * - 0x014
     - ``OCCUPANCY``
     - RO
     - 0
     - [5:0] table entries allocated to a transaction and not yet retired (indices that a bank holds but has not
       allocated are not counted)
   * - 0x018
     - ``FATAL_CAUSE``
     - RO
     - 0
     - [0] double-bit error on ``lf_in``, [1] on ``rl_in``, [2] uncorrectable set in a bank; cleared with
       ``STATUS.fatal``
   * - 0x020 + 0x10 * b
     - ``BANK_CE_COUNT``
     - RW0
     - 0
     - [15:0] corrected sets read in bank ``b``, saturating
   * - 0x024 + 0x10 * b
     - ``BANK_UE_COUNT``
     - RW0
     - 0
     - [15:0] uncorrectable sets read in bank ``b``, saturating
   * - 0x028 + 0x10 * b
     - ``BANK_ERR_ADDR``
     - RO
     - 0
     - [7:0] set index of the last corrected or uncorrectable set in bank ``b``, [8] 1 if it was uncorrectable
   * - 0x02C + 0x10 * b
     - ``BANK_LOOKUPS``
     - RW0
     - 0
     - [31:0] lookups completed in bank ``b``, wrapping
   * - 0x060
     - ``LF_CE_COUNT``
     - RW0
     - 0
     - [15:0] corrected messages on ``lf_in``, saturating
   * - 0x064
     - ``LF_DROP_COUNT``
     - RW0
     - 0
     - [15:0] messages dropped for a double-bit error on ``lf_in``
   * - 0x068
     - ``RL_CE_COUNT``
     - RW0
     - 0
     - [15:0] corrected messages on ``rl_in``
   * - 0x06C
     - ``RL_DROP_COUNT``
     - RW0
     - 0
     - [15:0] messages dropped for a double-bit error on ``rl_in``
   * - 0x070
     - ``MISROUTED_COUNT``
     - RW0
     - 0
     - [15:0] inbound messages dropped for an illegal opcode or another slice's address
   * - 0x074
     - ``UNEXPECTED_COUNT``
     - RW0
     - 0
     - [15:0] responses that no table entry waits for, snoops merged into a snoop entry, and snoops and late answers
       that are dropped
   * - 0x080
     - ``RETRY_COUNT``
     - RW0
     - 0
     - [31:0] ``RETRY`` messages sent, wrapping
   * - 0x084
     - ``FORWARD_COUNT``
     - RW0
     - 0
     - [31:0] ``FORWARD`` messages sent, wrapping

RW0 registers are cleared by any write. RW1C bits are cleared by writing 1. Counters count every event, including
several in one cycle (two misrouted messages, or retries and forwards from four banks). A write to a counter wins over
an event in the same cycle. An error event in the same cycle as a write that clears ``STATUS`` or ``FATAL_CAUSE`` wins,
so no error is lost. ``FATAL_CAUSE`` is cleared together with ``STATUS.fatal``. ``STATUS.dropped`` is set by illegal and
misrouted messages and by every event that ``UNEXPECTED_COUNT`` counts. A double-bit error sets only ``fatal``. 16-bit
counters saturate and 32-bit counters wrap. Bits that no field names read 0 and ignore writes.

Partition ports
---------------

These ports are internal to the slice. Every partition port is registered inside the partition, except the engine's
table compare inputs (``tbl_lookup_*``), whose compare logic follows the port. Each partition has ``clk``, ``rst_n``
(a registered synchronous reset from the top), ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out``.

Bank ``dir_bank``
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``req_lf_valid``, ``req_lf_msg``
     - in
     - 1, 64
     - Local fabric request for this bank's queue (corrected payload)
   * - ``req_lf_credit``
     - out
     - 1
     - A local fabric queue entry was freed
   * - ``req_rl_*``
     - 
     - 
     - The same for remote snoops
   * - ``req_rp_*``
     - 
     - 
     - The same for the proxy's replays (replay format below)
   * - ``rsp_valid``, ``rsp_sink``, ``rsp_msg``
     - out
     - 1, 2, 112
     - Head of the output queue: sink 0 local fabric, 1 remote link, 2 proxy. Bits 63:0 are the payload; bits
       111:64 are used only toward the proxy
   * - ``rsp_lf_credit``, ``rsp_rl_credit``, ``rsp_prx_credit``
     - in
     - 1 each
     - A credit back from the crossbar for that sink (after reset four each for the local fabric and remote link,
       two for the proxy)
   * - ``tbl_lookup_valid``, ``tbl_lookup_addr``
     - out
     - 1, 29
     - Issued lookup's tag and set (line address bits 34:6 without the slice and bank bits: {tag, set})
   * - ``tbl_match_hit``, ``tbl_match_index``, ``tbl_match_kind``, ``tbl_match_mark``
     - in
     - 1, 6, 2, 1
     - The engine's compare result for that lookup, two cycles later; kind 0 read, 1 upgrade, 2 evict, 3 snoop; mark
       is set when the entry's fill has arrived
   * - ``tbl_grant_valid``, ``tbl_grant_index``
     - in
     - 1, 6
     - A free table entry given to the bank
   * - ``tbl_alloc0_valid``, ``_index``, ``_kind``, ``_addr``
     - out
     - 1, 6, 2, 29
     - Allocation of a granted entry (or, for a snoop replay, a change of its own entry's kind)
   * - ``tbl_alloc1_valid``, ``_index``, ``_addr``
     - out
     - 1, 6, 29
     - Second allocation of the same lookup, always an eviction of the victim
   * - ``tbl_retire_valid``, ``tbl_retire_index``
     - out
     - 1, 6
     - Retire of a replay's entry
   * - ``csr_inject_valid``, ``csr_inject_double``
     - in
     - 1, 1
     - Arms a single- or double-bit error for the next set written
   * - ``csr_lookup``, ``csr_retry``, ``csr_forward``
     - out
     - 1 each
     - One-cycle pulses per completed lookup, ``RETRY`` and ``FORWARD`` sent
   * - ``err_ce``, ``err_ue``, ``err_set``
     - out
     - 1, 1, 8
     - One-cycle pulse per corrected or uncorrectable set read, with its set index

Engine ``dir_engine``
~~~~~~~~~~~~~~~~~~~~~

The ``tbl_*`` ports are the four banks' ports side by side, bank ``b`` in the ``b``-th slice of each vector. They
are the banks' table ports, except that the engine takes only the tag of the second allocation, bits 28:8 of the bank's
``tbl_alloc1_addr``, because the victim is always in the lookup's own set.

The proxy's ports carry only the fields of a message that vary. A line is line address bits 34:4, without the slice
bits. The top forms the whole message: it adds the fixed opcode bits and zero fields, the slice bits of
``CONFIG.slice_id`` in every address and ``CONFIG.node_id`` in a link request's node field. The local fabric egress
port puts ``CONFIG.node_id`` into every message, back-invalidates included. Inbound, the top passes on only the fields
that the engine reads.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``tbl_alloc1_valid``, ``_index``, ``_tag``
     - in
     - 4, 24, 84
     - Second allocation of each bank's lookup, always the eviction of a victim in the same set
   * - ``prx_cmd_valid``
     - in
     - 1
     - One bank command a cycle from the crossbar; always accepted
   * - ``prx_cmd_opcode``, ``_node``, ``_socket``, ``_tag``, ``_line``, ``_aux``
     - in
     - 3, 6, 2, 10, 31, 3
     - The command's opcode bits 2:0 (bit 3 is always 0), node, socket, tag, line and aux bits 2:0
   * - ``prx_cmd_entry_a``, ``_entry_b``, ``_inv_mask``, ``_victim_mask``
     - in
     - 6, 6, 4, 4
     - Command bits 69:64, 75:70, 79:76 and 83:80
   * - ``prx_lf_in_valid``, ``_socket``, ``_tag``, ``_line``
     - in
     - 1, 2, 10, 31
     - ``INV_ACK`` from ``lf_in``; always accepted
   * - ``prx_rl_in_valid``, ``_opcode``, ``_tag``, ``_line``
     - in
     - 1, 2, 10, 31
     - ``FILL_SHD``, ``FILL_EXC`` or ``EVICT_ACK`` from ``rl_in`` by opcode bits 1:0 (2, 3 or 0); always accepted
   * - ``prx_lf_out_valid``, ``_socket``, ``_index``, ``_line``
     - out
     - 1, 2, 6, 31
     - ``BACK_INV`` to the ``lf_out`` egress port: destination socket, entry index as the tag
   * - ``prx_lf_out_credit``
     - in
     - 1
     - Its credit (two after reset)
   * - ``prx_rl_req_valid``, ``_evict``, ``_socket``, ``_index``, ``_line``, ``_flag``
     - out
     - 1, 1, 2, 6, 31, 1
     - ``LINK_READ`` (``_evict`` 0) or ``LINK_EVICT`` (1) to the ``rl_out`` egress port: requester socket, entry index
       as the tag, aux[0]
   * - ``prx_rl_req_credit``
     - in
     - 1
     - Its credit (two after reset)
   * - ``prx_rl_ack_valid``, ``_node``, ``_tag``, ``_line``
     - out
     - 1, 6, 10, 31
     - The proxy's own ``SNP_ACK`` (aux[0] = 1) to the ``rl_out`` egress port: the snoop's node and tag
   * - ``prx_rl_ack_credit``
     - in
     - 1
     - Its credit (two after reset)
   * - ``prx_rp_valid``, ``_opcode``, ``_node``, ``_socket``, ``_tag``, ``_line``, ``_answer``, ``_index``
     - out
     - 1, 3, 6, 2, 10, 31, 1, 6
     - One replay a cycle, routed by the crossbar to the bank that its line selects: opcode bits 2:0, node, socket,
       tag, line, aux[6] and the entry index in aux[5:0]
   * - ``prx_rp_credit``
     - in
     - 4
     - Credits of each bank's replay queue, passed back by the crossbar (8 each after reset)
   * - ``csr_occupancy``
     - out
     - 6
     - Entries in use
   * - ``err_unexpected``
     - out
     - 2
     - Number of events that ``UNEXPECTED_COUNT`` counts, 0 to 3 each cycle

Internal formats
~~~~~~~~~~~~~~~~

Replays (``req_rp_msg``, formed by the top from the ``prx_rp_*`` ports) use the payload layout with these opcodes.
``aux[5:0]`` is always the table entry index.

.. list-table::
   :header-rows: 1

   * - Code
     - Replay
     - Fields
   * - 1
     - ``RP_FILL_SHD``
     - socket and tag of the requester, addr
   * - 2
     - ``RP_FILL_EXC``
     - socket and tag of the requester, addr
   * - 3
     - ``RP_EVICT``
     - addr of the evicted line, aux[6] = 1 with socket and tag of a local ``EVICT`` to answer
   * - 4
     - ``RP_SNOOP``
     - node and tag of the snoop, addr
   * - 5
     - ``RP_SNP_INV``
     - a deferred snoop invalidate: node and tag of the snoop, addr
   * - 6
     - ``RP_SNP_SHD``
     - a deferred snoop shared: node and tag of the snoop, addr

Bank commands (``rsp_msg`` toward the proxy) are 112 bits. Bits 63:0 use the payload layout with the command opcodes
below, and bits 111:64 carry: [69:64] entry A, [75:70] entry B, [79:76] invalidate mask, [83:80]
victim mask, [104:84] victim tag, [111:105] zero.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Fields
   * - 1
     - ``CMD_READ``
     - entry A = the read, socket and tag of the requester, addr, aux[0] = ownership, invalidate mask = sockets to
       back-invalidate before the link read (an upgrade's other sharers)
   * - 2
     - ``CMD_READ_EVICT``
     - as ``CMD_READ``, plus entry B = the victim's eviction, victim tag, victim mask = the victim's sharers, aux[1] =
       the victim was held exclusive
   * - 3
     - ``CMD_LOCAL_EVICT``
     - entry A, socket and tag of the evicting socket, addr, aux[1] = the line was held exclusive
   * - 4
     - ``CMD_SNOOP``
     - entry A, node and tag of the snoop, addr, invalidate mask = the sockets that hold the line, aux[2] = snoop
       shared
   * - 5
     - ``CMD_MERGE``
     - entry A = the entry in flight, node and tag of the snoop, addr, invalidate mask = the sockets that the way
       lists, aux[2] = snoop shared
   * - 6
     - ``CMD_DEFER``
     - entry A = the marked entry, node and tag of the snoop, addr, aux[2] = snoop shared

The lines of the victim are {victim tag, set, bank, slice} of the command's addr.
