Gunwale-NMT specification
=========================

Gunwale-NMT is the near-memory scratchpad and message block of one processor
tile. It sits between the tile's core complex and its mesh router. It serves
loads, stores, line reads, atomics and fences from two core ports and from the
mesh, keeps a 16 KB scratchpad in four banks, and exchanges 128-bit flits with
the router on a request network and a response network. The block is built in
the ASAP7 PDK for 1.1 GHz (909 ps) at the slow corner (SS, 0.63 V, 100 C),
with hold also closed at the fast corner.

What is seen at the ports and registers, with every ordering rule, is stated
in the interface specification, and the partition ports in Partition
interfaces.

Levels and names
----------------

The block is hardened in three levels. Each level has its own sign-off
configuration under ``signoff/``.

.. list-table::
   :header-rows: 1

   * - Module (sign-off name)
     - Instances
     - Contents
     - Estimate (cells)
     - Synthesized (cells)
   * - ``nmt_bank``
     - ``u_bank0`` to ``u_bank3``
     - input register, request queue, four 128x64 SRAMs, forwarding window,
       atomic unit, response FIFO
     - 21,000
     - 11,676 (queue of 24)
   * - ``nmt_msg_engine``
     - ``u_msg``
     - packet builder and parser, three SRAM queues (six 64x64 SRAMs), link
       credits, outstanding-tag tables, fences
     - 21,000
     - 11,491
   * - ``gunwale_nmt``
     - top
     - core port stages, request and response crossbars, arbiters, delivery
       registers, root clock gates, response serializers, registers, AHB-Lite
       slave, reset synchronizers
     - 11,000 of its own
     - 10,803 of its own

Rev B is built from the same RTL and constraints as the variant ``revb`` of
``nmt_msg_engine`` and ``gunwale_nmt``. The ``nmt_bank`` layout is shared by
both revisions.

The synthesized counts are those that sign-off read in release 2.0's whole
runs, r126 to r130. The bank's fell from 17,438 in release 1.3, because the 4,496 flops behind its local clock gates no
longer need feedback multiplexers; nothing was added to make up the count.
In release 1.3 the routed tile of rev A held about 128,000 placed cells without fill (four
banks of 21,756, the engine's 19,665 and the top's 21,147 in runs r51, r52 and
r67), against about 116,000 in the requirements. The sign-off limit ``cells``
of each level is a ceiling on synthesized cells, and the size check allows 1.5
times it. It is set at twice the estimate (42,000, 42,000 and 22,000), because
synthesis settings alone move the count by half. Neither partition is padded
toward its estimate.

The one sizing parameter is ``BANK_QUEUE_DEPTH``, allowed from 8 to 24. It was
set to 24 after trial synthesis, the depth that brings the bank nearest its
estimate. Throughput does not depend on it, because issue waits only on
response credits.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional period
     - Shift period
     - Domain
   * - ``clk_core``
     - 909 ps
     - 10 ns
     - everything but the AHB-Lite slave, its interrupt and two top chains
   * - ``clk_fabric``
     - 2.5 ns, asynchronous to ``clk_core``
     - 10 ns
     - AHB-Lite slave, ``IRQ_STATUS``, ``IRQ_ENABLE``, ``irq``

The modes are functional (``scan_en`` and ``test_mode`` low) and scan shift
(both high, both clocks at 100 MHz). In shift mode every clock gate is open and
the reset synchronizers are bypassed. The setup uncertainty is 27 ps on
``clk_core`` and 75 ps on ``clk_fabric``, and the hold uncertainty 8 ps. The
constraints and their exceptions are described in Timing constraints.

Signals cross between the clocks only in the register handshake and the
interrupt conditions. The request level from ``clk_fabric`` and the acknowledge
level from ``clk_core`` each pass a two-stage synchronizer, the address, write
data and read data are held still by the handshake while they cross, and the
queue and drop conditions behind ``IRQ_STATUS`` are synchronized into
``clk_fabric``.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low, asserted asynchronously and
released through a two-stage synchronizer (``nmt_reset_sync``) in their own
domain. The synchronizer's output is the internal reset, which every register
uses synchronously, because no ASAP7 scan flop has an asynchronous reset. The
partitions receive the internal core reset on their ``rst_core_n`` port. A
reset lasts at least 8 cycles of its own clock, and both clocks run during
either reset.

From the fall of a reset pin, the ready, valid and credit outputs of its
domain are forced low combinationally by the pin itself: ``core*_req_ready``
and ``core*_rsp_valid`` in the top, ``link_*_out_valid`` and
``link_*_in_credit`` in the engine (through ``rst_core_async_n``). The one
exception is ``ahb_hreadyout``, which is high during a fabric reset, and
``irq`` is low. So no transfer is accepted or offered from the first edge at
which the reset is seen, even before a register has seen it.

Every root and local clock gate is forced open by the internal core reset, so
every register is clocked through the reset. The scratchpad is never cleared:
its contents are undefined until written, and a core reset keeps them (a write
in progress at the reset may or may not be applied).

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - Core reset
     - Clears every register in ``clk_core``: port stages, crossbars,
       banks, engine with its credits, tag tables and fence state, and the
       registers ``OWNER_MAP``, ``THRESHOLDS``, counters and snapshot.
       Requests and responses inside the block are lost. The router's port
       facing the tile is reset with the block (integration notes), and the
       link credits restart as the interface specification states (Router
       links). The fabric domain keeps running. An AHB-Lite access to a core
       register during the reset ends with ERROR within 8 fabric cycles and
       writes nothing.
   * - Fabric reset
     - Clears ``IRQ_STATUS``, ``IRQ_ENABLE`` and the AHB-Lite slave. The core
       domain keeps running and keeps every register. A write whose data
       phase the reset cuts either completes or leaves its register
       unchanged, because the handshake's held data has no reset and the
       slave's request, its state and the load of the held data take the
       reset from one register, so that an asserting reset reaches all of
       them at the same edge. An address
       phase selected while the internal fabric reset is still low is kept in
       registers without reset and served once the reset ends.

Remote traffic to and from the tile must be quiesced before a core reset. The
model checking below shows why the rule that drops unexpected responses does
not replace it.

Data flow
---------

A core request enters at a port stage on the north edge, crosses the spine to
a bank or to the engine, and its response comes back through the response
crossbar and the port's serializer. A network request enters the engine on the
west edge, goes to a bank through the same request crossbar, and its response
leaves through the engine.

Core port stage
~~~~~~~~~~~~~~~

Each core port has a stage in the spine below the engine: an input register,
the decode, and a two-entry skid buffer whose ``req_ready`` is a register. The
decode takes the bank from ``addr[6:5]`` and the owner tile from the field
that ``OWNER_MAP`` places. A 64-bit compare-and-swap arrives in two transfers
and leaves the stage as one request, with the swap value in data bits 127:64
and the compare value in bits 63:0. Reserved operations are treated as local
and go to bank ``addr[6:5]``, which answers one error beat. Fences and remote
requests go to the engine.

The stall after a fence (interface specification, Ordering) keeps the fence's
count from rising behind it.

Request crossbar
~~~~~~~~~~~~~~~~

The request crossbar has three sources (core 0, core 1, the engine's network
requests) and five targets (four banks and the engine's outbound path). Each
target has a round-robin arbiter. Each bank target has a delivery register in
the spine, on the free-running clock, that drives the bank's request ports.
The arbiter may grant bank b when its delivery register is empty or the bank
takes the waiting request in the same cycle (``req_ready`` is a bank register).

Bank pipeline
~~~~~~~~~~~~~

The four 128x64 SRAMs of a bank are the four 64-bit words of a line: the SRAM
is ``addr[4:3]`` and the row ``addr[13:7]``. Edges are counted from the edge at
which the bank takes the request, and each stage's work is done in the cycle
before its edge and registered at it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Work
   * - 0
     - input register
     - The request is taken (``req_valid`` and ``req_ready``). The line and read
       decode is registered with it.
   * - 1
     - issue
     - The oldest request (the queue's head register, or the input register
       when the queue is empty) issues when the response FIFO has a credit
       for it (two for a line read). The SRAMs read the row at this edge.
       A request that does not issue goes into the queue.
   * - 2
     - read stage
     - The SRAM data is merged, lane by lane, with the result register and
       the older entry (youngest first), and the bypass select for the
       operation then executing is registered.
   * - 3
     - execute
     - The operand mux takes the result register where the bypass select is
       set, the atomic unit computes the new value, the response beats are
       pushed into the response FIFO, and the result enters the result
       register.
   * - 4
     - write
     - The result register writes the SRAM at this edge, and moves to the
       older entry.

``rsp_valid`` is high after edge 3, so a request to an empty bank is answered
three edges after it is taken, within the specification's 7 cycles. The bank
bench measures this as ``bank_latency_cycles``.

Same-word forwarding keeps each result visible until every younger operation
that read the SRAM at or before the result's write has executed. An operation
taken at edge 0 reads the SRAM at edge 1 and executes between edges 2 and 3.
The three operations issued just before it are missing from that read. The
last one executes during the operation's read stage and is taken from the
result register at execute (the bypass). The one before it sits in the result
register during the read stage and writes only at edge 2, so it is merged
there. The third writes at edge 1, the edge of the read itself, which returns
the old row, so it is merged from the older entry. The window is therefore the
result register and one older entry at the read stage, plus the bypass at
execute. Every operation
compares its word (a line read each of its four words) against the whole
window, lane by lane (32-bit halves), and the youngest match wins. The result
register feeds the operand mux directly, so a hot word takes one update per
cycle in arrival order, and that loop stays within one cycle. Atomics always
write, the old value when a compare-and-swap misses, so forwarding never waits
on the compare.

The response FIFO holds 5 beats. A line read gives two 128-bit beats on
consecutive cycles, any other request one. Issue takes one credit per beat, and
a credit returns at the edge after its beat is taken. Four credits cover the
three stages from issue to the FIFO and the cycle of the credit's return, and
the fifth lets a line read wait for its second credit without a gap. The
pipeline never stalls between issue and the FIFO. ``busy`` is a register that is
high while the input register, queue, pipeline, result or older entry, or the
response FIFO holds anything.

A store's response is one beat of 0. Atomics return the old value, a 32-bit
one zero-extended in bits 63:0. Reserved operations and fences at a bank answer
one beat of 0 with ``rsp_error`` high and leave memory unchanged.

Response crossbar and serializers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response crossbar has three targets: core 0, core 1 and the engine's
``net_rsp``. At a core port the arbitration has two levels: the engine and the
bank group alternate when both request, and the banks share their turn round
robin. At the engine's target the banks are round robin. A grant is held to a
response's last beat. Each core port has a response register and serializer
near the north edge, which turns a 128-bit line beat into two core beats (bits
63:0 first) and sustains one core beat per cycle for single-beat responses.

Message engine
~~~~~~~~~~~~~~

The engine holds three queues of 64 entries of 128 bits, each two 64x64 SRAMs
side by side: the inbound request queue (``link_req_in`` flits), the inbound
response queue (``link_rsp_in`` flits) and the outbound request queue (built
request packets). There is no outbound response queue: a bank's response to a
network request waits in the bank and the response crossbar until a
``link_rsp_out`` credit is free, so responses never wait behind requests.

Outbound credit counters start at zero after a core reset and count
``link_*_out_credit`` pulses. The inbound queues return one credit for each
entry they free, after the initial 64.

Each core port has a count of outstanding remote requests (``pending0`` and
``pending1``, 9 bits for up to 256 tags) and a 256-entry outstanding-tag table.
A count rises when a remote request's head flit is built and falls when the
last beat of its response leaves the engine on its port's response channel
(``port0_rsp_*`` or ``port1_rsp_*``). A response whose port and tag are not
outstanding is dropped with its further flits and counted, and it
never changes a count. One fence can wait per port. It is answered with one
beat (data 0, the fence's tag) once its port's count is zero, behind every
earlier response of that port.

Responses from the inbound response queue pass through a buffer for each core
port, one line deep, before they leave as 128-bit beats. A port that is slow to
take its responses therefore holds the other port's responses only once its
own buffer is full. A core port must take its responses without waiting for
the other port (interface specification, Core ports), and the engine promises
no more than that.

The engine's registers run on the free-running clock, because link flits may
arrive in any cycle. Large groups are gated by local clock gates whose enable
is forced on by the reset and whose test enable is ``scan_en`` or
``test_mode``.

Registers
~~~~~~~~~

``OWNER_MAP`` and ``THRESHOLDS`` live once, in ``clk_core``. ``FENCE_STATUS`` and the
counters are read from ``clk_core`` through the same four-phase handshake with
held data, and ``IRQ_STATUS`` and ``IRQ_ENABLE`` live in ``clk_fabric``. The register
map is in the interface specification.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - Rule
     - Figure
     - Measured by
   * - A bank takes one request per cycle when its queue has room
     - 100% of cycles
     - bank bench ``bank_rate_pct``
   * - Request taken to ``rsp_valid`` at a bank, empty bank
     - 3 edges (limit 7)
     - bank bench ``bank_latency_cycles``
   * - Updates of one word
     - one per cycle, in arrival order
     - bank bench ``+test=hot``, top ``hot_word_rate_pct``
   * - A core port takes one request per cycle when its bank is free
     - 100% of cycles
     - top ``request_rate_pct``, ``two_bank_rate_pct``
   * - Flits on each link channel, each way
     - one per cycle
     - top ``flit_rate_pct``
   * - Load at a core port, idle bank
     - the response beat can transfer at the ninth rising edge of ``clk_core``
       after the request's transfer edge (``rsp_valid`` is high after the
       eighth)
     - top ``load_latency_cycles``
   * - A request to an idle (gated) bank against one to a busy bank with the
       same backlog
     - equal
     - top ``+test=ordering``

Model checking
--------------

The message protocol and the bank's pipeline were model-checked with Murphi
models in ``murphi/``, run by ``make model`` with the Rumur checker. The target
also runs one deliberately broken copy of each model per check, each of which
must fail on the check that it was made for, so that no check passes
vacuously. Each failing trace is written out as a test sequence in the
counterexamples of the Murphi models.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Time (4 threads)
   * - Message protocol
     - two tiles, two ports, one word, two flits a network
     - 13,852,998
     - 106 s
   * - Bank pipeline
     - two rows of two words, three requests a run
     - 901,315
     - 8 s
   * - Bank pipeline
     - one row of two words, four requests a run
     - 5,242,488
     - 47 s

The protocol model has a requesting tile with two core ports and an owner tile
that holds the word in its bank and has one core port of its own. Every link
buffer and inbound queue holds two flits. It checks credit conservation and
overrun on every link, framing (a flit that no state expects is an error),
that each request executes once and at its owner, the data and tag of each
response, the order of one port's requests at the word, that a fence is
answered only after every earlier response of its port, that a waiting fence's
count never rises, and that no state is left without an enabled rule. A core
reset of the requesting tile with its router port is included, with the
release skew and credit wait counted in cycles (scaled to 2 and 3).

It leaves out loads and stores, which move like line reads and adds, traffic
from the owner to the requester, whose path is the mirror image, the
requester's own banks and the core-port response arbiter, the registers, and
queue depths beyond two. At most three of the requester's four tags are
outstanding at once, the word has two values, and the owner's bank is one
queue entry and one FIFO entry deep. The owner's port issues one request
between two remote completions, so that a blocked protocol ends in a state with
no enabled rule.

The bank model follows the pipeline above edge by edge, with the root clock
gate and delivery register of the top. It checks that every response beat
equals the sequential result in arrival order, that the memory equals the
sequential memory after each run, that no request is delivered and no response
taken while the bank clock is stopped, and that the credits equal the beats
held. It leaves out minimum, maximum, swap and compare-and-swap (they write
like an add), fences and reserved operations, reset, and lines of more than two
words. Its queue is three deep and each lane holds two bits.

The design as specified passes both models. The broken copies, and what was
decided from them:

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Failure
     - Decision
   * - No stall after a fence
     - A fence's count rises while it waits, so the fence can wait for ever.
     - The port stage stalls after a fence (interface specification,
       Ordering).
   * - Count falls when a response packet arrives
     - The fence's answer overtakes an earlier response still in the port's
       buffer.
     - A count falls when the response's last beat leaves the port's buffer,
       and the fence's beat goes into the same buffer behind it.
   * - Engine returns credits one cycle after its release
     - A credit pulse reaches the router port while that is still in reset,
       and the credit is lost for good.
     - Both ends wait before their first credit and the releases differ by
       at most 8 cycles (interface specification, Router links).
   * - Core reset with remote traffic in flight
     - A compare-and-swap cut after its head flit leaves the owner parsing
       the next packet's head as its swap flit. A stale response matches a
       reused tag and is delivered.
     - Remote traffic, outbound packets included, is quiesced before a core
       reset. Dropping unexpected responses protects the counts, not a reused
       tag.
   * - One core port stops taking responses
     - The other port's remote responses stop behind it, and so does the
       owner's bank, whose response waits for response-network credits.
     - A core port must take its responses (integration rule). The engine
       gives no stronger promise.
   * - Result kept one cycle less (no older entry)
     - A load three edges after a write returns the old value.
     - The window holds the result register and one older entry.
   * - Line read not forwarded
     - A line read right after a store returns the old word.
     - Each word of a line is compared lane by lane.
   * - Oldest match taken
     - Two writers of one half, then a reader: the first writer's value.
     - The youngest match wins.
   * - ``busy`` without the response FIFO
     - A response held by ``rsp_ready`` for more than the gate's hold is taken
       while the bank clock is stopped and offered again.
     - ``busy`` covers the response FIFO until its last beat is taken.

Floorplan
---------

The tile is a rectangle with its long side east-west. The four banks stand in
a row along the south edge, above a band of top-level rows, and the engine lies
along the north edge, east of a column of top-level rows at the west end. The
spine of top-level logic lies between the banks and the engine. The corner east
of the engine has no rows but a strip along the north edge. The outlines are
computed by ``flow/floorplan.py`` from each level's routed area and
written out with the Tcl that places macros and pins. Every figure is listed
in Floorplan, and the derivation is summarized here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rev A
     - Rev B
   * - Tile (um)
     - 315.36 x 196.83 (aspect 1.60)
     - 315.36 x 193.32 (aspect 1.63)
   * - ``nmt_bank`` outline (um), four in a row at y = 3.24
     - 75.60 x 116.10
     - same
   * - Channels between banks (um)
     - 4.32, 4.32, 4.32
     - same
   * - South band of top rows (um)
     - 3.24
     - same
   * - Spine (um)
     - 38.10
     - same
   * - Link column of top rows, west of the engine (um)
     - 17.28
     - same
   * - ``nmt_msg_engine`` outline (um), at (17.28, 157.44)
     - 204.336 x 39.15
     - 204.336 x 35.64
   * - Corner east of the engine (um)
     - 93.744 wide, rows only in a strip of 3.24 along the north edge
     - same

Sizes of the SRAMs
~~~~~~~~~~~~~~~~~~

The PDK's abstracts give 8.36 x 33.6 um for the 128x64 SRAM and 8.36 x 28.0 um
for the 64x64 SRAM, with every signal pin on one long edge on M4.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Outline (um)
     - Area (um²)
     - Count
     - Total (um²)
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 4 per bank, 16
     - 1,123.6 per bank, 4,494.3
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
     - 6 in the engine
     - 1,404.5

The 22 SRAMs cover 5,898.8 um², 9.5% of the rev A tile (62,413.4 um²). Every
SRAM stands upright. In a bank they stand in two columns of two at the south
corners, the west column mirrored, so that every pin edge faces the logic
between the columns. They take 2 x 33.6 = 67.2 um of the bank's 116.10 um
height and 2 x 8.36 = 16.72 um of its 75.60 um width. The engine's six stand
along its south margin in three back-to-back pairs, one queue a pair, centred
at 25%, 52% and 80% of its width, with a channel of at least 6.48 um above them
for the wires that cross the pairs. In rev B the pairs stand on the north
margin, so that the channel runs along the south edge's crossbar pins (the rev B
engine's route, r79). Every SRAM is placed so that the M5 tracks pass at
least 0.006 um beside its M4 pins, because a via dropped on a pin meets the
SRAM's own M4 supply bar (Partitions routed, r21).

The plan first laid the engine's SRAMs flat (R90) in a block at the west end of
a full-width engine. That block does not route: turned R90, the M4 pins lie
0.096 um apart along the M4 direction, every pair of neighbouring landings
breaks the M4 spacing rules, and an engine about 25 um tall lacks the
east-west tracks to pass the block (Engine SRAMs lying flat: routing trial,
and Partitions routed, r22 to r24). The design review records the change.

Outlines
~~~~~~~~

Each partition's core holds the level's routed cells and SRAMs at its
utilization target, with a 0.54 um margin on each side. The routed area is the
cell and macro area of a routed layout of the level (r116 and r164), as
``flow/floorplan.toml`` records it. Before a first route the generator has only
an estimate: the synthesized logic, 0.0729 um² more per flop for the scan swap,
and 13% (bank) or 25% (engine) for buffers, sizing, the clock tree and hold
repair, measured after the clock tree (Outlines from the growth measured after
the clock tree, r16 to r18). Routed at outlines from that estimate, the bank
filled 51.8% and the engine 51.1% (56.8% in rev B), outside the 0.5 points that
the utilization check allows, so the outlines now follow the routed area. In
release 2.0 the bank's estimate gave 73.44 x 111.24 um, which its routed cells
filled to 57.0% (r116).

.. list-table::
   :header-rows: 1

   * - Step
     - ``nmt_bank``
     - ``nmt_msg_engine`` rev A
     - ``nmt_msg_engine`` rev B
   * - Routed cells and SRAMs (um²)
     - 4,546.4 (r116)
     - 3,856.5 (r164)
     - 3,865.8 (r164)
   * - Utilization target
     - 53%
     - 50%
     - 55%
   * - Core area (um²)
     - 4,546.4 / 0.53 = 8,578.1
     - 3,856.5 / 0.50 = 7,713.0
     - 3,865.8 / 0.55 = 7,028.7
   * - Core height over the core width (um)
     - 8,578.1 / 74.52 = 115.11
     - 7,713.0 / 203.256 = 37.95
     - 7,028.7 / 203.256 = 34.58
   * - Outline (um), margins added and rounded
     - 75.60 x 116.10
     - 204.336 x 39.15
     - 204.336 x 35.64
   * - Utilization of the outline at that area
     - 53.0%
     - 49.8%
     - 55.0%

Widths are rounded to 0.432 um (a multiple of the 0.054 um site and of the
0.048 um M4 and M5 pitch). A bank's width is a quarter of the tile's width less
three channels, (315.36 - 3 x 4.32) / 4 = 75.60 um, and its height is rounded to
two rows (0.54 um). The engine's heights are rounded to one row (0.27 um),
because a step of two rows moves its utilization by 0.7 points.

The engine's width comes from its lowest outline. It can be no lower than an
SRAM, the channel above the pairs and the margins, 28.0 + 6.48 + 2 x 0.54 =
35.56 um, or 35.64 um in rows. Rev B stands at that height, and its routed area
at 55% gives the width, 7,028.7 / 34.56 + 1.08 = 204.46 um, so 204.336 um on the
0.432 um step (the estimated area gave 205.2 um before the first route). Both
revisions keep that width, and rev B's channel beside the SRAMs is 6.56 um.
The engine's hold repair after the clock tree takes the delay cells
``HB1xp67`` to ``HB4xp67`` as well as buffers, since they give about twice a
``BUFx2``'s delay per unit of area. With the width kept from the estimate, rev B
could not lose the height that this smaller repair freed and stood at 53.0%
(r162).

The tile's height is the stack of the south band, a bank, the spine and the
engine, rounded up to a row of the top: 3.24 + 116.10 + 38.10 + 39.15 =
196.59 um, so 196.83 um, and the core port pins reach down the last 0.24 um to
the engine. The spine is planned at 38 um for the crossbar's east-west wires,
not for its cells. Over the partitions the top has only M7, which runs
north-south, so every east-west crossbar wire runs in the spine on M2, M4 and
M6, and a spine of 25 um left 59,037 tracks of global route overflow (Top
routed, r29). The engine's origin is rounded up to 0.192 um (a multiple of the
M4 and M6 pitches), which makes the spine 38.10 um. The tile width for an
aspect of 1.6 solves to 314.85 um, and the tile is 315.36 um (730 steps of
0.432 um, with three equal channels and banks on the 0.432 um step), which
gives 1.60. Release 1.3's tile was
324.0 um wide, and its banks 77.76 x 119.88 um.

The top's own rows lie in the spine, the channels, the south band, the link
column and the corner's north strip. The band holds the buffers of the south
ports and the column those of the router links, so those ports have a buffer
next to their pins (Top rows for the port buffers, r31 to r34). The corner's
rows are cut away but for the north strip, which holds the buffers of the core
ports above it. The other core port pins stand over the engine, which holds no
top cells, so their first cells are in the spine, about 40 um south, and their
wires cross the engine on M7. With rows there, the placer put most of the spine's logic into the
corner, and the global route overflowed by 100,611 tracks (Top routed, r28).

Rev B strip
~~~~~~~~~~~

Rev B removes a strip of 3.51 um from the full north edge. Its height comes
from the engine alone: at the same width and with its cells unchanged, the
engine is 39.15 um tall at 50% in rev A and 35.64 um at 55% in rev B, and the
strip is the difference. It is 315.36 x 3.51 = 1,106.9 um², 1.8% of the rev A
tile (62,072.3 um²), against the specification's figure of about 2%. Across
the tile's width the strip takes 204.336 um of the engine, the top 3.51 um of
the link column west of it (17.28 um wide, above the link pins) and the top of
the corner east of it (93.744 um wide). The strip of rows that holds the core
ports' buffers in that corner moves south with the north edge and stays
3.24 um tall. The south edge stays at y = 0, the west and south pins keep their
exact places, and the north pins move down with the edge in the same order.

Layers and pins
~~~~~~~~~~~~~~~

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only
supply. The core port wires cross the engine on M7, which the partitions leave
free.

.. list-table::
   :header-rows: 1

   * - Level
     - Edge
     - Layer
     - Ports
   * - top
     - west
     - M4 and M6 in turn
     - router links from y = 157.74 to 186.689 um, 0.3 um above the engine's
       south edge and 0.3 um below the northmost 5% of rev A (186.9885 um)
   * - top
     - north
     - M7
     - core port 0 in the west half, core port 1 in the east half
   * - top
     - south
     - M7
     - clocks and resets at the centre, each bank's scan chains under that
       bank, the engine's and the top's chains beside the centre, AHB-Lite,
       interrupt and test controls between them
   * - top
     - east
     -
     - none
   * - ``nmt_bank``
     - north
     - M5
     - every port but the scan ports, facing the spine
   * - ``nmt_bank``
     - south
     - M5
     - scan ports, within 6 um of the middle, above the top's scan pins
   * - ``nmt_msg_engine``
     - west
     - M4 and M6 in turn
     - router links, at the top's heights
   * - ``nmt_msg_engine``
     - south
     - M5
     - crossbar ports (``net_req_*``, ``net_rsp_*``, ``out_req_*``) within
       50 um of the tile's middle, scan ports within 16 um of it, every other
       port from 16.2 um east of the west edge

The west and south pins lie clear of the northmost 5% of rev A, so that rev B
keeps them in place. The engine's crossbar pins face the middle of the spine,
which all four banks reach alike. Placed by the engine's own logic they sat
over bank 0, and a response from bank 3 missed the period by 82 ps (Partitions
routed). The core port pins are 0.18 um deep, down to the engine's north edge.
The pin orders are in the integration notes.

Power grid
----------

The partitions' grids have M1 and M2 rails, M5 straps (0.12 um at 5.4 um) and
M6 straps (0.288 um at 5.4 um). The M6 straps are their supply pins, and the
SRAMs take the M5 straps on their M4 supply rails. The top has M7 straps
(0.544 um at 5.4 um) over the whole tile, which join the partitions' M6 pins
through via stacks, and M8 straps (2.0 um at 10.5 um, pairs that fit under the
north edge of both revisions) and M9 straps (2.0 um at 10.8 um) for supply
alone. The M9 straps are the tile's supply pins, fed from a bump array that the
integration notes assume.

The static IR drop limit of 3% per rail is shared out between the levels,
because a partition's drop adds to the top's: 1.0% inside each partition and
2.0% in the top. At the slow corner's 0.63 V these are 6.3 mV and 12.6 mV.

The requirements assume 2 mW per SRAM at full rate. The drop of every level is
therefore analysed at SS with each SRAM drawing 2 mW more than its share of the
workload, in a sign-off run of its own (``signoff/LEVEL_drop.toml``, power and
drop alone), which adds the 2 mW through sign-off's power table. The top's run
takes each partition's power from that partition's drop run. The workload
power figures and their goal come from the whole runs, at TT. The SRAMs'
Liberty energy (1.345 pJ on each edge of ``rclk`` and ``wclk``) would give
4 x 1.345 pJ x 1.1 GHz = 5.9 mW per SRAM with both ports clocked every cycle,
but each SRAM wrapper gates its read and write clocks by the port's enable, so
an SRAM draws clock energy only on an access.

Sign-off's analysis draws each partition's current at one point of each of its
M6 pins, the point nearest the partition's centre, so the top's figure is set
by the grid between the M9 straps and the engine's centre. The M7, M8 and M9
pitches and the rev B engine's M6 width were chosen for that: at M7 10.8 um,
M8 21.0 um, M9 21.6 um and 0.16 um M6 straps in the rev B engine, the top
dropped 3.25% and 6.61%.

The figures below come from release 2.0.1's release run (whole runs r172 to
r176, drop runs beside them) and the project's checks that followed,
with release 2.0's in parentheses (r126 to r130). Power is sign-off's, over the
sustained part of the workload run at TT (0.7 V). The drops come from the drop
runs at SS and are shares of 0.63 V. All of them rest on the register files'
typical-only views, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - SRAM power, all 22 ports clocked every cycle (upper bound)
     - 22 x 5.9 = 130 mW
     - the SRAMs' Liberty
   * - Power of the sustained workload, ``nmt_bank``
     - 11.06 mW (11.06 mW), 3.69 of it in the four SRAMs
     - r172 (r126)
   * - Power of the sustained workload, ``nmt_msg_engine``
     - 5.88 mW (rev A) and 5.75 mW (rev B) (6.03 and 6.12 mW)
     - r173, r174 (r127, r128)
   * - Power of the sustained workload, the tile (every level)
     - 58.71 mW (rev A) and 58.52 mW (rev B) (59.03 and 58.78 mW), against at most 78.6 mW
     - r175, r176 (r129, r130)
   * - Idle power, standard cells (limit 15% of the workload's, and release
       1.3's figure in mW)
     - 4.11 mW, 13.9% (rev A) and 4.07 mW, 13.8% (rev B) (4.18 mW, 14.0% and 14.1%)
     - idle power check
   * - Static IR drop at SS, each SRAM at 2 mW more than its workload share,
       partitions (limit 1.0%)
     - bank 0.39% (2.4 mV), engine 0.54% (rev A, 3.4 mV) and 0.57% (rev B,
       3.6 mV)
     - drop runs beside r172 to r174
   * - The same, top (limit 2.0%), and with the partition it feeds (limit 3%)
     - 1.83% (rev A, 11.5 mV) and 1.94% (rev B, 12.2 mV), the top's own drop;
       2.37% and 2.51% with the engine
     - drop runs beside r175 and r176, IR share check

Release 2.0 set three targets of its own beside every target of the
specification, and release 2.0.1 keeps them: the tile's workload power at most
78.6 mW (10% below release 1.3's lower figure, and below 90% of release 1.3 on the locked workload, 78.97 and
78.72 mW), a goal in ``signoff/gunwale_nmt.toml``; the idle power in mW no
higher than release 1.3's as the idle check measures it (4.38 and 4.21 mW),
since the rack budget is set at idle; and the forwarding loop at +15 ps or
more of setup slack at sign-off (+53.1 ps in r126, on the same bank layout as
r172).

Clocking
--------

``clk_core`` enters at the centre of the south edge and climbs the middle
channel to the spine. Four root clock gates (``nmt_bank_clock``, one per bank)
stand together at the spine's centre (157.68, 138.39 um), the root of their
branches, each driving one bank's clock pin. A gate's enable is a register in
the spine beside it. It is set in the cycle in which the arbiter grants the
bank, so that the bank has an edge while the delivery register presents the
request, and it is held while the delivery register is full, for 4 cycles
after each delivery, and while the bank's ``busy`` is high. The internal core
reset opens every gate, and the gates' test enable is ``scan_en`` or
``test_mode``, so every bank is clocked through reset and scan shift. A request
to an idle bank is answered in as many cycles as one to a busy bank with the
same backlog. The engine and the spine stay on the free-running clock and gate
their own register groups locally.

Inside each bank, 28 local gates clock the register groups that hold their
value on most cycles, 4,496 of the bank's 5,608 flops: one gate for each of the
request queue's 23 store entries, opened in the cycle that writes it, one for
the queue's head register, opened on a pop or a load from the input register,
and one for each of the response FIFO's 4 store entries, opened on either
beat's write. The response FIFO's head register is the bank's response port
register, and its load follows ``rsp_ready`` late in the cycle, so it stays on
the free clock with its multiplexer. The input register and the forwarding
loop's registers stay on the free clock too, so the loop gains no gate delay or
skew between its launch and capture flops. Every local gate's enable is ORed
with the internal core reset's assertion, and its test enable is ``scan_en`` or
``test_mode``, so every flop is clocked in reset, scan shift and capture. The
push term of a store entry's enable follows the issue stage's take in the same
cycle, so that path ends at the gate's enable and is timed as a clock-gating
check against the gate's clock pin, which arrives ahead of the flops' by the
gated branch's delay.

Each partition builds its tree with the skew bounded to 20 ps. Before the tree
is built, each register group's gate is moved to the centre of the registers it
clocks, so that its branch starts in the middle of its sinks. The SRAM clock
pins are set aside while the tree is built, and each SRAM port's clock gate is
moved beside its clock pin and sized up to ``ICGx5``. After the tree the gate
is hung two buffer levels nearer the root, so that an SRAM, which needs 50 ps
of hold on its inputs, is clocked no later than the registers that feed it.

The top's tree counts each partition's clock pin with the insertion delay of
that partition's timing view, and may spend up to 60 ps of skew on paths that
need it, within 80 ps in all. A partition whose registers still come more than
15 ps before the mean arrival at the top's registers gets buffers at its clock
pin. On the routed top two banks got one buffer each (Top routed).

.. list-table::
   :header-rows: 1

   * - Insertion delay at the slow corner
     - Value
   * - ``nmt_bank``, clock pin to flops
     - 158 ps (Top routed, the bank's view)
   * - ``nmt_bank``, clock pin to SRAM clock pins
     - not recorded for the routed bank (r25), whose SRAM clock gates hang
       nearer the root than in the outline runs
   * - ``nmt_msg_engine``, clock pin to flops
     - 252 ps (Top routed, the engine's view)
   * - Top, ``clk_core`` pin to its own registers, mean
     - 384 ps (Top routed)

Every figure that involves the SRAMs rests on their typical-only Liberty views
and is an estimate.

Scan
----

Every flop is swapped for the scan flop of the same drive after the floorplan.
The chains are stitched by location after global placement, one clock domain
per chain, at most 512 flops per chain, no chain crossing a partition boundary
and no chain ending on a synchronizer's first stage. The partitions declare
their scan ports in the RTL, where ``scan_out`` is 0. Every chain is flushed in
simulation by ``checks/scan_flush.py``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops per chain (placed)
   * - ``nmt_bank`` (each)
     - 16 on ``clk_core``
     - 350 or 351
   * - ``nmt_msg_engine``
     - 16 on ``clk_core``
     - 228 or 229
   * - ``gunwale_nmt``
     - 8 on ``clk_core``, 2 on ``clk_fabric``
     - 403 or 404, 55

The chain map at the top's ports is in the integration notes.

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Size
     - Derivation
     - Margin
   * - Usable core cycle
     - 909 - 27 ps uncertainty = 882 ps
     - shared across partition edges as Timing constraints, Partitions,
       states
   * - Bank latency
     - 3 edges, input register, issue, read stage, execute
     - 4 edges under the limit of 7
   * - Response FIFO
     - 3 stages from issue, 1 cycle of credit return, 1 for a line read's
       second credit: 5 beats
     - none needed: the pipeline never stalls
   * - Forwarding window
     - result register plus one older entry at the read stage, and the
       bypass at execute: the three results before each operation
     - none: one less fails the bank model
   * - Request queue
     - 24 entries, the nearest to the bank's cell estimate
     - within the allowed 8 to 24
   * - Fence and request counts
     - 256 tags per port, so 9 bits
     - none needed
   * - Credit start after a core reset
     - the block's first credit at the 33rd edge after its release
       (interface specification, Router links), against the 9th, the first
       edge at which a router port released 8 cycles later counts a credit
     - 24 edges
   * - Root gate hold
     - 4 cycles after each delivery, then ``busy`` (a register) holds it
     - ``busy`` covers the response FIFO, so the hold only bridges the bank's
       first edges
   * - Bank utilization
     - 53% target, outline from the routed area of r116
     - 0.5 points, held by the utilization check on the routed layout
   * - Engine utilization
     - 50% (55% rev B) target, outline from the routed areas of r164
     - 0.5 points, held by the utilization check on the routed layout
   * - Engine height
     - 39.15 um in rev A at 50%, and 35.64 um in rev B, the least for an SRAM,
       a 6.48 um channel and the margins, whose routed area at 55% sets the
       width of 204.336 um
     - 0.08 um more channel beside the SRAMs in rev B (6.56 um)
   * - Spine
     - 38 um for the crossbar's east-west wires, 38.10 um on the engine's
       0.192 um origin grid
     - 253 tracks of global route overflow left in rev A (r124), no router
       marker
   * - Rev B strip
     - 39.15 - 35.64 = 3.51 um, 1.8% of the tile
     - against about 2% in the specification
   * - Link pins
     - 157.74 to 186.689 um, 0.3 um inside the engine's south edge and the
       northmost 5% of rev A
     - 0.3 um at each end
   * - Channels
     - 4.32 um
     - 7.68 um under 12 um
   * - IR drop
     - 1.0% per partition plus 2.0% in the top
     - the sum is the 3% limit, so none

Verification
------------

A Python reference model (``model/gunwale_model.py``) states the block's rules
a second time and writes the directed cases. The bank has its own
self-checking testbench (``tb/bank/``) and the top a self-checking testbench
written from the interface specification (``tb/top/``), whose workload run
measures the throughput and gives the activity for power. Each reset is tested
alone in mid-traffic, with an access in the first cycle after it ends. The
runs are described in Bank testbench and Top-level verification, and the
faults found in the design review, each with the test or run that covers it,
are in Design review.

Atomic OR and AND
-----------------

Graph kernels keep frontier and visited sets as bitmaps and set or clear one
bit per vertex. Fetch-and-OR (op 11) and fetch-and-AND (op 12), at 32 and 64
bits, do this in one request where a compare-and-swap loop would fail and
retry on a hot word. They are served like add: one flit on the request
network, the owner's bank, the pending-write buffer for a hot word, and a count
in ``ATOMICS``. The port stage's reserved range starts at 13.

In ``nmt_bank`` the issue stage decodes both as atomics, the request queue
counts them as reads of memory, and the controls registered into the execute
stage encode them with the spare codes of the compare controls (``read_max``
alone for OR, ``read_signed`` alone for AND, ``read_minmax`` low), so they need
no register of their own. The atomic unit's select keeps the old value for
both, and a stage after it sets the operand's ones or clears its zeros, inside
the one-cycle forwarding loop. ``nmt_msg_engine``
carries the 4-bit op in the header and decodes only compare-and-swap, fence and
line read, so it does not see them.

The two operations first came as ECO 1 on the routed layouts of release 1.2
(release 1.3, commit f9c8002), and are part of the RTL from release 2.0.
