Gunwale-NMT interface
=====================

Gunwale-NMT serves loads, stores, line reads, atomics and fences from two core
ports and from the mesh. It holds a 16 KB scratchpad in four banks and exchanges
128-bit flits with the tile's router on a request network and a response
network. This document states what is seen at the block's ports and registers.
A testbench can be written from it alone.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk_core``
     - in
     - Core clock, 1.1 GHz (909 ps). Every port except AHB-Lite and ``irq`` is synchronous to its rising edge.
   * - ``clk_fabric``
     - in
     - Fabric clock, 400 MHz (2.5 ns), asynchronous to ``clk_core``. AHB-Lite and ``irq`` are synchronous to it.
   * - ``rst_core_n``
     - in
     - Core reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``clk_core``. It must stay low for at least 8 ``clk_core`` cycles.
   * - ``rst_fabric_n``
     - in
     - Fabric reset, active low, asserted asynchronously, released through a two-stage synchronizer on ``clk_fabric``. It must stay low for at least 8 ``clk_fabric`` cycles.
   * - ``scan_en``
     - in
     - Scan shift enable. Low in functional mode.
   * - ``test_mode``
     - in
     - High in scan modes. Low in functional mode. It holds both internal resets released and forces every clock gate on.
   * - ``scan_in[89:0]``, ``scan_out[89:0]``
     - in, out
     - Scan chains. The chain map is in the integration notes.

Both clocks run during either reset. The internal reset of a domain is the
synchronizer's output, which falls with the pin and rises on the second rising
edge of the domain's clock after the pin rises.

Core ports
----------

There are two identical core ports, with the prefixes ``core0_`` and ``core1_``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``req_valid``
     - in
     - 1
     - Request valid
   * - ``req_ready``
     - out
     - 1
     - Request ready. A request transfers on a rising edge with ``req_valid`` and ``req_ready`` both high.
   * - ``req_op``
     - in
     - 4
     - Operation (table below)
   * - ``req_size``
     - in
     - 1
     - 0 for 32 bits, 1 for 64 bits
   * - ``req_addr``
     - in
     - 40
     - Byte address
   * - ``req_data``
     - in
     - 64
     - Store data or atomic operand
   * - ``req_tag``
     - in
     - 8
     - Returned with the response
   * - ``rsp_valid``
     - out
     - 1
     - Response beat valid
   * - ``rsp_ready``
     - in
     - 1
     - Response beat ready. A beat transfers on a rising edge with both high.
   * - ``rsp_data``
     - out
     - 64
     - Response data
   * - ``rsp_tag``
     - out
     - 8
     - The request's tag
   * - ``rsp_last``
     - out
     - 1
     - High on the last beat of a response
   * - ``rsp_error``
     - out
     - 1
     - High on every beat of a response to a request that failed

Once ``req_valid`` is high it stays high, with all request fields stable, until
the transfer. The same holds for ``rsp_valid`` and the response fields. ``req_ready``
may fall without a transfer. A core port must accept its responses without
waiting for a response on the other port or for any request to be accepted.

Operations
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ``req_op``
     - Name
     - Size
     - Response data
   * - 0
     - load
     - 32 or 64
     - The addressed data
   * - 1
     - store
     - 32 or 64
     - 0
   * - 2
     - line read
     - (ignored)
     - Four beats, the 64-bit words of the 32-byte line in address order
   * - 3
     - atomic add
     - 32 or 64
     - Old value. Memory gets old + operand, modulo the size.
   * - 4
     - signed minimum
     - 32 or 64
     - Old value. Memory gets the smaller, as two's-complement numbers.
   * - 5
     - signed maximum
     - 32 or 64
     - Old value. Memory gets the larger, as two's-complement numbers.
   * - 6
     - unsigned minimum
     - 32 or 64
     - Old value. Memory gets the smaller, as unsigned numbers.
   * - 7
     - unsigned maximum
     - 32 or 64
     - Old value. Memory gets the larger, as unsigned numbers.
   * - 8
     - swap
     - 32 or 64
     - Old value. Memory gets the operand.
   * - 9
     - compare-and-swap
     - 32 or 64
     - Old value. Memory gets the swap value when the old value equals the compare value.
   * - 10
     - fence
     - (ignored)
     - 0, once every earlier remote request of the port is acknowledged
   * - 11
     - fetch-and-OR
     - 32 or 64
     - Old value. Memory gets old | operand.
   * - 12
     - fetch-and-AND
     - 32 or 64
     - Old value. Memory gets old & operand.
   * - 13 to 15
     - reserved
     -
     - One beat of 0 with ``rsp_error`` high. Memory is unchanged.

Address bits that a request does not use are ignored: the low two for 32 bits,
the low three for 64 bits, the low five for a line read, the bits of
``addr[39:14]`` outside the owner field, and the whole address of a fence. A
32-bit access uses the half of the 64-bit word that ``req_addr[2]`` selects (0
for bits 31:0). A 32-bit result is returned in ``rsp_data[31:0]`` with bits 63:32
zero, and a 32-bit operand is taken from ``req_data[31:0]``.

A 32-bit compare-and-swap is one transfer: ``req_data[31:0]`` is the compare value
and ``req_data[63:32]`` the swap value. A 64-bit compare-and-swap is the one
request of two transfers: the first carries the compare value and the second the
swap value in ``req_data``. The port takes only ``req_data`` from the second
transfer. No other request is accepted on that port between the two.

A core must not reuse a tag on a port while a request with that tag is
outstanding there.

Every request gets exactly one response: one beat, or four for a line read. Every
beat carries the request's tag. ``rsp_last`` is high on the only beat and on the
fourth beat of a line read. Beats of one response are never interleaved with
another response on the same port.

Local and remote requests
~~~~~~~~~~~~~~~~~~~~~~~~~

The local offset is ``addr[13:0]``. Within the tile, the bank is ``addr[6:5]``,
the SRAM within the bank (the 64-bit word of the line) is ``addr[4:3]`` and the
row is ``addr[13:7]``. The owner tile's coordinates are the 6-bit field
``addr[L+5:L]``, with x in the low 3 bits and y in the high 3 bits. L is
``14 + OWNER_MAP.FIELD_POS``, and field bits above bit 39 read as 0. A request is
local when the field equals ``OWNER_MAP.OWN_Y`` and ``OWNER_MAP.OWN_X``, and
remote otherwise. Fences are neither: they go to the message engine. A request
with a reserved operation is local whatever its owner field.

A remote request is sent to the owner tile as a packet, served there as a
network request, and its response packet is returned to the port as beats of
the same form as a local response. A remote request that the owner answers with
an error reaches the core with ``rsp_error`` high.

Ordering
~~~~~~~~

- Requests from one port to one 64-bit word complete, and take effect in
  memory, in the order in which the port accepted them. This holds for local and
  for remote words, and across line reads, which take each of their four words
  at one point in that order.
- Requests from different sources (core 0, core 1, the network) to one word
  take effect one at a time, each seeing all earlier ones in full. Their order
  is free, and so is the order of responses on one port from different banks,
  or from a bank and the network. A core must match responses by tag.
- An atomic operation is indivisible. A load after an atomic to the same word
  from the same port returns the atomic's result. Updates to one word are
  applied at up to one per cycle, in arrival order at the bank.
- A fence on a port is answered once every remote request that the port
  accepted before the fence has been acknowledged. After accepting a fence the
  port takes no request at or before the edge at which the fence's beat
  transfers. A fence can wait for an earlier local request of the port to be
  passed to its bank, but not for that request's response. The fence's response
  follows every response of the port's earlier remote requests.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Each port accepts one request per cycle when the target bank is free, and
delivers one response beat per cycle when ``rsp_ready`` is high. Each bank serves
one request per cycle. A request to an idle bank, whose clock is gated, is
answered in exactly as many cycles as one to a busy bank with the same backlog.

Router links
------------

There are two links, one per virtual network: ``link_req_`` (requests) and
``link_rsp_`` (responses). Each has an outbound and an inbound channel.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Description
   * - ``out_valid``
     - out
     - 1
     - A flit is sent in this cycle
   * - ``out_flit``
     - out
     - 128
     - Outbound flit
   * - ``out_credit``
     - in
     - 1
     - One pulse per buffer entry freed by the router for this network
   * - ``in_valid``
     - in
     - 1
     - A flit arrives in this cycle
   * - ``in_flit``
     - in
     - 128
     - Inbound flit
   * - ``in_credit``
     - out
     - 1
     - One pulse per buffer entry freed by the block for this network

Credits count 128-bit flits. The block sends a flit only while it holds a
credit for that network, and the router does the same. Each flit takes one
credit, so a router that returns no credit receives exactly as many flits as
its buffer holds once enough are waiting. The flits of one packet go out on
consecutive credits, never interleaved with another packet's. The router's buffer for
each network must hold at least 3 flits and at most 127. One flit per cycle on
a link needs a router buffer at least as deep as the credit round trip, which is
4 cycles at the block's side.

The router's port facing the tile is reset with the block's core reset, and the
two releases may differ by at most 8 ``clk_core`` cycles. After a core reset the
block's outbound credit counts are zero. The block's inbound queues each hold 64
flits, and the block returns 64 credits on each ``in_credit``, one per cycle. The
block's first credit pulse is sampled at the 33rd rising edge after the one at
which its internal core reset rises. The router must return its own buffer depth
as credits in the same way, and its first credit pulse is sampled no earlier
than the ninth rising edge after the one at which its own reset is released. A
pulse sampled at or before the edge at which the block's internal reset rises
is lost.

Packets
~~~~~~~

A packet is one head flit and up to two further flits. The head flit carries
the header in bits 127:64 and a 64-bit payload in bits 63:0.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:125
     - Destination tile x
   * - 124:122
     - Destination tile y
   * - 121:119
     - Source tile x
   * - 118:116
     - Source tile y
   * - 115
     - Source core port
   * - 114:107
     - Tag
   * - 106:103
     - Operation
   * - 102
     - Size
   * - 101:88
     - Local offset at the owner, ``addr[13:0]`` as the core gave it, with
       the bits that the operation ignores
   * - 87
     - Error (responses)
   * - 86:64
     - 0

.. list-table::
   :header-rows: 1

   * - Packet
     - Network
     - Flits
     - Payload
   * - Load, store, line read, add, minimum, maximum, swap, OR, AND
     - request
     - 1
     - ``req_data``, all 64 bits, also for a 32-bit operation
   * - Compare-and-swap (32 or 64 bits)
     - request
     - 2
     - Head: the compare value. Second flit: the swap value in bits 63:0,
       bits 127:64 zero. For 32 bits each value is zero-extended.
   * - Response to a line read, with or without its error bit
     - response
     - 3
     - Head payload 0. Second flit: words 0 and 1 (word 0 in bits 63:0). Third flit: words 2 and 3.
   * - Any other response
     - response
     - 1
     - Response data as at a core port

In a response, the destination is the requester's tile, the source is the owner
and the source port, tag, operation and size are the request's. The source tile
is the ``OWNER_MAP`` value in force when the block builds the packet. Flits of
one packet are sent on consecutive credits and never interleaved with another
packet on that network. Routing is dimension-ordered, so the flits of one
network between two tiles arrive in order.

A response whose port and tag are not outstanding at the block is dropped with
its further flits and counted in ``DROPPED``, and never decrements a fence
count. Every flit where a head is expected is taken as a head, and the
destination of an inbound request is not checked. A request with operation 10
or 13 to 15 is answered with one error flit.

AHB-Lite
--------

The block is a 32-bit AHB-Lite slave on ``clk_fabric``: ``ahb_hsel``,
``ahb_haddr[31:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` (in), ``ahb_hreadyout``, ``ahb_hrdata[31:0]``
and ``ahb_hresp`` (out). ``irq`` is a level output on ``clk_fabric``.

A transfer is selected when ``hsel``, ``htrans[1]`` and ``hready`` are high. Only
32-bit transfers (``hsize`` = 2) to the registers below are served; any other
selected transfer ends with a two-cycle ERROR response. ``haddr[7:0]`` selects
the register and the upper bits are ignored. A write to a read-only register
completes with OKAY and changes nothing. An access to ``IRQ_STATUS`` or
``IRQ_ENABLE`` has one wait state, and a write takes effect at the first
``clk_fabric`` edge after the one that takes its address phase. ``hreadyout`` is
high and ``hresp`` low while ``rst_fabric_n`` is low. An address phase that is selected after the
pin rises but while the internal fabric reset is still low is kept, and its
data phase is stalled until the reset ends and then served.

Registers that the core logic uses live in ``clk_core``. An access to them
crosses with a request-acknowledge handshake and stalls the data phase for up to
8 fabric cycles. It is performed at one rising edge of ``clk_core``, no earlier
than the third after the first ``clk_fabric`` edge after the one that takes its
address phase, and a write takes effect there, before the data phase ends.

An access that a core reset meets still ends within 8 fabric cycles of its
address phase. Its outcome depends on when ``rst_core_n`` falls or rises:

* If the pin is low at the address phase, or falls before the third rising
  edge of ``clk_core`` after the first ``clk_fabric`` edge after the one that
  takes its address phase, the access ends with ERROR. A write so ended is not
  performed, during the reset or after it.
* If the pin falls later, the access may already have been performed, and it
  ends with OKAY or ERROR. A read that ends with OKAY returns the value from
  before the reset. A write that was performed is cleared by the reset with the
  other core registers, so after the reset the register reads its reset value
  whatever the outcome.
* After the pin rises, an access whose address phase is taken at the first
  rising edge of ``clk_fabric`` ends with ERROR and is not performed. Accesses
  taken from the fourth edge on are served. One taken at the second or third
  edge may end either way, and is not performed if it ends with ERROR.

These edge counts hold at the clock rates above, because the fabric side
learns of the core reset through a two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Domain
     - Reset
     - Fields
   * - 0x00
     - ``OWNER_MAP``
     - RW
     - core
     - 0
     - 2:0 OWN_X, 6:4 OWN_Y, 12:8 FIELD_POS (0 to 31), others 0
   * - 0x04
     - ``THRESHOLDS``
     - RW
     - core
     - 0
     - 7:0 inbound request queue, 15:8 inbound response queue, 23:16 outbound request queue, 31:24 dropped responses
   * - 0x08
     - ``FENCE_STATUS``
     - RO
     - core
     - 0
     - 8:0 remote requests outstanding on core port 0, 24:16 on core port 1,
       others 0
   * - 0x0C
     - ``IRQ_STATUS``
     - RW1C
     - fabric
     - 0
     - 0 inbound request queue, 1 inbound response queue, 2 outbound request
       queue, 3 dropped responses, others 0
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - fabric
     - 0
     - 3:0, one bit per status bit, others 0
   * - 0x14
     - ``SNAPSHOT``
     - WO
     - core
     -
     - Writing copies every counter into the counter registers. Bit 0 written
       as 1 also clears the counters after the copy.
   * - 0x20 to 0x2C
     - ``BANK_REQUESTS0`` to ``3``
     - RO
     - core
     - 0
     - Requests delivered to the bank, of every operation and source, reserved
       operations and fences included
   * - 0x30
     - ``REMOTE_SENT``
     - RO
     - core
     - 0
     - Remote requests sent
   * - 0x34
     - ``REMOTE_SERVED``
     - RO
     - core
     - 0
     - Network requests served (responses sent)
   * - 0x38
     - ``FLITS_IN``
     - RO
     - core
     - 0
     - Flits received on both networks
   * - 0x3C
     - ``FLITS_OUT``
     - RO
     - core
     - 0
     - Flits sent on both networks
   * - 0x40
     - ``ATOMICS``
     - RO
     - core
     - 0
     - Atomic requests delivered to the banks (ops 3 to 9, 11 and 12)
   * - 0x44
     - ``DROPPED``
     - RO
     - core
     - 0
     - Responses dropped as unexpected

Counters are 32 bits and wrap. The counter registers read the last snapshot,
which a core reset clears. A read of ``SNAPSHOT`` returns 0.

``FLITS_IN``, ``FLITS_OUT``, ``REMOTE_SENT`` and ``REMOTE_SERVED`` count a flit
or packet at most two rising edges after the edge at which it crosses its link
port. ``SNAPSHOT`` copies the live counts as they stand after the edge at which
the write is performed.

A status bit of ``IRQ_STATUS`` is set in every fabric cycle in which its
condition, synchronized from ``clk_core``, is true: the queue's occupancy is at
least its nonzero threshold, or ``DROPPED``'s live count is at least its nonzero
threshold. Writing 1 clears a bit. ``irq`` is high while any enabled status bit
is set, and low during a fabric reset.

Reset of one domain
-------------------

Every ready, valid and credit output of a domain is forced low from the moment
its reset pin falls until its internal reset rises, except ``ahb_hreadyout``,
which is high while the pin is low, as AHB-Lite requires. No transfer is
accepted or offered in that time.

A core reset clears every register in ``clk_core``, including ``OWNER_MAP``,
``THRESHOLDS``, the counters and the link credit state. Requests and responses
inside the block are lost, and their tags are free again after the reset.
Remote traffic to and from the tile must be quiesced before a core reset, with
no packet partly sent or received on either network. A fabric reset clears ``IRQ_STATUS`` and ``IRQ_ENABLE`` and
leaves the core domain running. A write whose data phase a fabric reset cuts
either completes or leaves its register unchanged.
