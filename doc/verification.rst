Top-level verification
======================

The top-level testbench ``gunwale_nmt_tb`` (``tb/top/``) drives one
``gunwale_nmt`` as instance ``dut`` through its ports only, and predicts every
response from the interface specification. It does not override parameters,
look inside the design or write files. A Python reference model
(``model/gunwale_model.py``) states the same rules a second time and writes the
directed cases that the bench checks response by response, so the two must
agree. Each run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after at most
twelve ``ERROR`` lines, each giving the cycle, the value seen and the value
expected.

Bench structure
---------------

``clk_core`` runs at ``+period_ns`` (0.909 ns unless given), high for half the
period rounded to 1 ps and low for the rest, and ``clk_fabric`` at 2.5 ns
(``+fabric_ns``). The two clocks have no fixed phase. The bench samples the
outputs of each domain at its rising edge, works out what was transferred there,
and changes its inputs at the falling edge. Resets are asserted and released
between edges, never on one. ``scan_en``, ``test_mode`` and ``scan_in`` are 0.

.. list-table::
   :header-rows: 1

   * - Part
     - What it does
   * - Core port agents
     - One per port. Requests come from a queue that a test fills or a random
       generator keeps full, after an idle gap of 0 to 3 cycles drawn per request.
       A request stays unchanged until taken. A 64-bit compare-and-swap is two
       transfers, the second with random values in every field but ``req_data``.
       Fields of an idle port are random. Tags are drawn at random from the free
       ones below 248. ``rsp_ready`` is high always, never, or with a set
       probability.
   * - Router model
     - One port per network. Outbound, it counts the credits given to the block
       and the flits received, and drains its buffer at a set rate, returning
       one credit per entry freed. Inbound, it sends a flit only while it holds
       a credit of the block, and sends the flits of one packet in order, with
       random gaps. It is reset with the block and released up to 8 cycles
       before or after it, and returns its buffer depth as credits 32 cycles
       after its own release. A packet that the reset cuts short, in either
       direction on either network, fails the run, except in a run that
       breaks the quiesce rule on purpose, which counts it.
   * - Other tiles
     - Each tile owns a memory whose words start at a fixed function of tile
       and word. A tile serves this block's request packets in arrival order
       and answers after a set latency, in order per tile. A tile answers a
       chosen line with an error when a test asks for it.
   * - Network requester
     - Sends request packets of every operation from other tiles, with tags
       unique per tile and port, to words of this block.
   * - AHB-Lite master
     - Pipelined transfers of random type (``NONSEQ`` or ``SEQ``), address bits
       31:8 random, idle cycles with ``hsel`` high and ``htrans`` IDLE or BUSY.
       A second slave on the same bus takes some transfers and holds
       ``hready`` low for random wait states.
   * - Register model
     - ``OWNER_MAP``, ``THRESHOLDS`` and ``IRQ_ENABLE`` exactly, counters as the
       bench counts the events, and ``FENCE_STATUS`` from the requests it has
       outstanding.
   * - Word scoreboard
     - Keeps every operation on each 64-bit word of the scratchpad, per source
       (core 0, core 1, network). When a word has nothing outstanding, it
       searches the orders that keep each source's order and put an operation
       answered before another was taken ahead of it, and fails when no order
       gives every response seen. Halves of a word that may have been lost to a
       reset are unknown and take the value the next response shows.

Checks
------

Each check runs in every cycle in which its signal is defined.

.. list-table::
   :header-rows: 1

   * - Interface
     - Checks
   * - Core ports
     - ``req_ready`` and ``rsp_valid`` low from the reset pin falling until three
       edges after it rises. No request taken while a fence of the port waits.
       A response offered only for an outstanding tag. Response fields steady
       while a beat waits. Tag, ``rsp_last`` and ``rsp_error`` of every beat, four
       beats for a line read and one otherwise, never interleaved. Data from the
       word scoreboard (local), from the answering tile (remote), 0 for stores,
       fences and reserved operations. A remote beat delivered only after the
       flit that carries it has arrived, so a line's first two beats may leave
       before its last flit. A fence answered only after the answer to every
       remote request that its port had accepted before it has begun to arrive.
   * - Router links
     - ``out_valid`` and ``in_credit`` low in reset. No flit without a credit and
       no flit while the router port is in reset. No more credits returned than
       the block's 64 entries. The first credit 31 to 36 cycles after the
       internal reset rises, then 64 on consecutive cycles. Every request
       packet matches an outstanding remote request of its port and tag, with
       destination, source, operation, size, offset, payload and second flit;
       requests of one port to one remote word leave in the port's order.
       Every response packet matches a network request, with destination,
       source, port, tag, operation, size, error, offset 0 and data. When
       traffic has drained, each side holds all the other's credits.
   * - AHB-Lite
     - ``hreadyout`` high during a fabric reset and whenever this slave has no
       data phase. ``hresp`` low outside an ERROR response, and every ERROR
       response two cycles long. A data phase ends within 8 wait states after
       the internal fabric reset is high. ``hrdata`` of every read against the
       register model. Transfers of a size other than 32 bits and to unmapped
       offsets end with ERROR. Accesses to a core register while the core
       reset has been asserted for 3 fabric cycles and stays asserted end with
       ERROR and do not write.
   * - ``irq``
     - Low during a fabric reset and in every cycle of a run that sets no
       threshold that can be reached. Set, masked, cleared and set again as
       ``IRQ_STATUS`` and ``IRQ_ENABLE`` say, in the registers run.
   * - Unknown values
     - ``$isunknown`` on every control output after reset. It only acts in a
       four-state simulator.

Readings of the specification
-----------------------------

Where the interface specification allows more than one reading, the bench
accepts each of them and checks the rest exactly.

* The size field of a line read's request packet is not checked.
* A write to ``FENCE_STATUS`` or to a counter may end with OKAY or ERROR and
  changes nothing.
* Outside ``register_cases``, an access to a core register that starts within 8
  fabric cycles of a core reset edge may end with OKAY or ERROR, and the next
  read decides whether a write landed. ``register_cases`` holds such accesses to
  the exact rule of the interface specification, section AHB-Lite.
* A response waiting for ``rsp_ready`` is offered with ``rsp_valid`` high, since a
  block that waited for ``rsp_ready`` before raising ``rsp_valid`` could deadlock
  a core that does the same.
* ``hreadyout`` is forced high only while the fabric reset pin is low. An address
  phase taken in the two cycles before the internal reset rises is served
  afterwards, with its wait states counted from then.

Runs
----

The runs are the ``plusargs`` of the bench in the design description, each
from the project root with ``+period_ns=0.909`` added.

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Cases of the design review
   * - ``+test=workload``
     - Sustained workload. Each source streams to its own bank (core 0 to bank
       0, core 1 to bank 1, the network to bank 2) with loads, stores, atomics
       and 32-bit compare-and-swap, first over 16 words, then to one word each.
       Then remote traffic both ways: core 0 half local to bank 0 and half
       remote, core 1 all remote, the network to banks 1 to 3. Then each port
       streams to two banks. Then backlogs: a full outbound request queue must
       leave at one flit per cycle once credits return, and a port with
       responses queued must deliver one beat per cycle once ``rsp_ready``
       rises. Then 500 idle cycles. Every rate below 100% fails the run, since
       the specification asks for one request per cycle per port and bank, one
       update per cycle to a hot word, one flit per cycle on each channel and
       one beat per cycle at a ready port.
     - R4, R5
   * - ``+test=random +seed=1``
     - Random mixed traffic from all three sources, every operation, with
       same-word collisions on three hot words and back-pressure everywhere,
       register traffic and the second slave, in four bursts of 2500 cycles,
       each under another ``OWNER_MAP`` (field positions 2, 24, 9 and 31).
       The seed modulo 3 picks the flavour: 1 balanced, 2 hot words and tight
       buffers, 0 remote and network heavy.
     -
   * - ``+test=random +seed=2``
     - As seed 1, with 70% of requests to two hot words of one bank, router
       ports of two entries, slow drains, ``rsp_ready`` high 45% of the time,
       answer latencies from 1 to 60 cycles and one remote line answered with
       an error.
     -
   * - ``+test=random +seed=3``
     - As seed 1, with 70% of core requests remote, a quarter line reads,
       fences and 64-bit compare-and-swap, the network at up to 40 requests
       outstanding, answers after 0 to 8 cycles, router ports of 12 entries and
       one remote line answered with an error.
     -
   * - ``+test=directed``
     - The cases of ``tests/cases/top_directed.hex``, written by
       ``model/top_cases.py``: the bench's operation unit against the model's
       vectors, every operation and size on both halves at corner values,
       compare-and-swap that hits and misses, line reads after stores, reserved
       operations, fences, remote requests to two tiles, network requests, six
       ``OWNER_MAP`` settings with the decode checked per request, and every
       register and counter.
     - R2, R3 (through the top)
   * - ``+test=reset_core``
     - Core reset in mid-traffic, remote traffic quiesced first. The router port
       is released 8 cycles after the block, then 8 cycles before it. A load
       presented through each reset must be taken within 16 cycles of the
       internal reset rising and return the word kept across the reset, and a
       network request queued during the reset is sent on the first credit. The
       second reset hits a full block: responses held by ``rsp_ready`` low, remote
       answers received and not delivered, network requests whose answers wait
       for router credits, remote requests waiting for credits, and answers
       still at other tiles, which arrive after it. Nothing from before the reset
       may come out afterwards, and every port and tag (512 answers) must be
       dropped as unexpected. The counters must then match the bench's counts,
       ``FENCE_STATUS`` read 0 and a fence be answered at once. Then reset asserted
       0.8 and 0.95 of a cycle after an edge, with ``req_valid`` and
       ``req_ready`` high: nothing may be taken at the next edge.
     - R7, R9
   * - ``+test=reset_domains``
     - Fabric reset alone, twice, cutting a ``THRESHOLDS`` write, with core
       traffic running. The first transfer is presented in the first cycle
       after the pin rises, once behind a transfer to the other slave that
       holds ``hready`` low. ``THRESHOLDS`` reads the old or cut value, then the
       new one; ``IRQ_ENABLE`` and ``IRQ_STATUS`` read 0 and ``OWNER_MAP`` keeps
       its value. Then core reset alone during register accesses, three of
       which must end with ERROR; ``OWNER_MAP``, ``FENCE_STATUS`` and ``DROPPED``
       read 0 and ``IRQ_ENABLE`` keeps its value. The map is then written, read
       back and used.
     - R8
   * - ``+test=registers``
     - Register decode, sizes and holes; counters compared with the bench's
       counts after a snapshot, after a snapshot that clears, and after
       another; ``FENCE_STATUS`` with remote answers held (3 and 5
       outstanding) and unmoved by an unexpected answer; a fence not answered
       while they are held; each interrupt source raised, masked, cleared
       while true and cleared when false; a status bit kept after its
       condition ends until a fabric reset clears it and its enable.
     - R7 (dropped answers)
   * - ``+test=ordering``
     - Latency of a request to an idle bank against one to the same bank while
       busy, for every bank and port; responses held with ``rsp_ready`` low for
       60 cycles after their banks went idle, and network answers held by
       router credits, each delivered once; a fence answered while other
       traffic flows; a local load during a continuous stream of remote line
       reads, then of remote loads, to the same port, on each port, answered no
       later than one remote answer (4 beats or 1) after its latency to an idle
       bank, since the engine and the bank group alternate; a port stalled
       with ten lines queued while the other port completes 150 requests.
     - R12, second review
   * - ``+test=reset_idle``
     - Both reset pins fall just after time zero, before the first clock edge, and are released. For 200 cycles nothing
       may be offered and exactly 64 credits returned per network. Every
       register reads its reset value. Each bank is then written and read from
       each port and the network, and an answer to every port and tag is
       dropped (``DROPPED`` = 512).
     - R6
   * - ``+test=reset_edges``
     - Core resets aimed at single cycles, each followed by a map write: answers
       of six remote requests (one a line read) released to port 0 by
       ``rsp_ready`` 0 to 3 cycles before the reset; an unexpected answer 0 to
       5 cycles after its flit, with ``DROPPED`` read after a snapshot and
       required to be 0; a store from core 0 to bank 1 0 to 4 cycles after its
       transfer; a store answered 0 to 4 cycles before the reset, whose word
       must then load the stored value. Then ``FENCE_STATUS`` must read 0 and
       every counter must match the bench's count.
     -
   * - ``+test=protocol_cases``
     - Three counterexamples of the protocol model, each on the ports of the
       block. On each port, a remote line read presented in the cycle after a
       fence must see ``req_ready`` low and be taken only after the fence's
       beat, while the answer to an earlier remote load is held for 120
       cycles. On each port, with ``rsp_ready`` low, the answers to a remote
       compare-and-swap and a line read arrive, the port must offer one of
       them and not the fence accepted after them, and once ``rsp_ready``
       rises the fence's beat must follow both. Then a core reset cuts a
       compare-and-swap after its head flit, the block holding one request
       credit, and the router model must report that packet alone. A line
       read with the same tag is then served from the same word. The run ends
       with the cases of ``link_credits`` in 120-cycle windows.
     - R7, second review case 2
   * - ``+test=link_credits``
     - The response link's credits after a core reset with the router port,
       answers to network loads and line reads always waiting. With the router
       holding every flit, buffers of 3, 127 and 4 flits must take exactly
       that many flits and no more, with single-flit answers and then with
       line answers mixed in. With a buffer of 4 whose credit returns in the
       cycle after each flit, the link must carry a flit in every cycle of a
       400-cycle window, first with single-flit answers, then mixed, each
       answer checked against its request and the flits of a line answer
       consecutive. Not in sign-off's list, which holds twelve runs, so
       ``protocol_cases`` repeats it.
     -
   * - ``+test=register_cases``
     - ``ATOMICS`` carried past bit 15 by three atomics per cycle (core 0,
       core 1 and the network to their own banks), then read against the
       bench's count. Then the core reset pin falls at every ``clk_core`` step
       from three cycles before the address phase of a ``THRESHOLDS`` read to
       20 cycles after it, then of a write, and is released so that another
       access is taken at the first fabric edge after the pin rises, with a
       read behind it. Then eight reads and eight writes meet resets of 8.4
       cycles, each timed so that the fabric side drops its request as late
       as it can, after the reset has ended, and two reads follow. Every
       access must end within 8 fabric cycles of its address phase, with the
       outcome and read data that the interface specification gives for its
       place around the reset, and ``THRESHOLDS`` must read its reset value
       after each reset.
     - R8

Figures
-------

.. list-table::
   :header-rows: 1

   * - FIGURE
     - Run
     - Definition
   * - ``request_rate_pct``
     - workload
     - Requests taken per cycle, in percent, over a 1000-cycle window after 200
       cycles of warm-up, with core 0 streaming to bank 0, core 1 to bank 1 and
       the network to bank 2: the lowest of the three sources. A request is a
       transfer at a core port and a one-flit packet on ``link_req_in``.
   * - ``flit_rate_pct``
     - workload
     - Flits per cycle, in percent, over a 1000-cycle window after 200 cycles
       of warm-up while remote traffic streams both ways: the lowest of
       ``link_req_out``, ``link_req_in``, ``link_rsp_out`` and ``link_rsp_in``.
   * - ``hot_word_rate_pct``
     - workload
     - As ``request_rate_pct``, over 500 cycles, with each source sending every
       request to one word of its bank.
   * - ``two_bank_rate_pct``
     - workload
     - Requests taken per cycle at the lower of the two ports, in percent, over
       600 cycles while core 0 streams to banks 0 and 3 and core 1 to banks 1
       and 2.
   * - ``workload_start_ns``, ``workload_end_ns``
     - workload
     - Simulation time at the start of the first stream and after the last
       drains: the window for the workload's activity and power.
   * - ``idle_start_ns``, ``idle_end_ns``
     - workload
     - A window of 500 cycles with both clocks running and no request, for
       idle power.
   * - ``load_latency_cycles``
     - ordering
     - Rising edges from a load's transfer at a core port to the transfer of
       its response beat, with ``rsp_ready`` high, to an idle bank with no
       contention.
   * - ``cycles``
     - every run
     - ``clk_core`` cycles of the run.

Each window run also prints its idle, stalled and credit-starved cycles, which
tell a bench bubble from back-pressure of the block.

Mutants that no port shows
--------------------------

Sign-off's mutant check leaves the top-level and engine mutants below alive.
None of them changes a port in functional mode, where ``scan_en`` and
``test_mode`` are 0, so they are answered here rather than with a case. The
internal core reset is low for at least two rising edges of ``clk_core``
however short the pin's pulse, because the synchronizer releases on the second
edge after the pin rises, and every bank clock gate opens while it is low. Each
lost reset below was applied to the RTL, with the state it names set at the
first reset edge by ``reset_core`` or ``reset_edges``, and every run passed.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
     - What would show it
   * - ``stage0_valid`` of the inbound response queue keeps its value through a
       reset (``nmt_msg_queue.sv``, line 118)
     - The first reset edge clears the second staging entry, the link input
       register, the pending read and both port buffers. At the second edge
       the head finds room and is popped, and the register clears.
     - Nothing. Scan modes hold the reset released.
   * - ``dropped_q`` keeps its value through a reset (``nmt_core_regs.sv``,
       line 116)
     - Its only input, the engine's drop event, is cleared at the first reset
       edge, so the register clears at the second. The counter it feeds is
       cleared at every reset edge, the last one included.
     - Nothing.
   * - ``input_valid`` of bank 1's request queue keeps its value through a
       reset (``nmt_bank_queue.sv``, line 76)
     - It loads ``req_valid`` and ``req_ready`` in every cycle, and
       ``req_ready`` is cleared at the first reset edge, so the register clears
       at the second.
     - Nothing.
   * - ``busy`` of bank 1 without the queue, issue, execute and forward terms
       (``nmt_bank.sv``, line 292)
     - At the top, ``busy`` only keeps the bank's clock gate open, which also
       stays open for four cycles after each delivery. A delivered request
       reaches the response FIFO within that time, and it waits longer only
       for response credits, which are short only while the FIFO holds beats.
       The FIFO term of ``busy`` therefore covers every cycle that the other
       terms cover.
     - The bank testbench, which checks ``busy`` at the bank's own port.
   * - ``hold != 0`` stuck at 1 in bank 2's clock enable
       (``nmt_bank_clock.sv``, line 31)
     - Bank 2's clock is never gated. The extra edges reach an idle bank,
       whose control registers keep their values with no request presented,
       and the bank testbench runs its bank on a free-running clock.
     - Idle power, or the toggle rate of bank 2's clock in the workload's
       idle window.
   * - ``test_mode`` stuck at 0 in the engine's ``scan_en || test_mode``
       (``nmt_msg_engine.sv``, line 102)
     - Both terms are 0 in functional mode.
     - A scan capture cycle (``test_mode`` high, ``scan_en`` low), in which
       the engine's gated registers must capture. The scan shift simulation
       holds ``scan_en`` high and does not show it.
   * - The engine's outbound request queue, lower SRAM: test pin of the write
       clock gate stuck at 1 (``nmt_clock_gate.sv``, line 8)
     - The write clock runs in every cycle, but the register file writes only
       with its write enable, which is unchanged.
     - Clock activity or power of that SRAM while idle.
   * - The engine's inbound request output buffer: reset term of the head
       register's clock gate stuck at 0 (``nmt_msg_buffer.sv``, line 49)
     - The head register holds data only. It is read only while its valid
       bit, which is reset, is high, and the first transfer after the reset
       loads it. The crossbar takes the fields only while that bit is high.
     - A check of the engine's request data outputs while their valid is
       low, which the interface specification does not define.

Reference model
---------------

``model/gunwale_model.py`` holds the operations of both sizes, the owner decode,
the packet formats, the other tiles and the registers with their counters. It
serves requests one at a time in the order given. ``model/top_cases.py`` writes
the directed case file. Sources never share a word between two barriers, so
the file's responses do not depend on the block's free orders. Each line is one
512-bit record.

.. list-table::
   :header-rows: 1

   * - Record
     - Bits
   * - all
     - 511:508 kind: 0 end, 1 core request, 2 network request, 3 register
       write, 4 register read, 5 barrier, 6 operation vector
   * - core request
     - 507 port, 506:503 op, 502 size, 501:462 address, 461:398 data, 397:334
       swap (second transfer), 333:326 tag, 325 error, 321 remote, 255:0 beats
       (beat k in 64k+63:64k)
   * - network request
     - 507:502 source tile {y, x}, 501 port, 500:493 tag, 492:489 op, 488 size,
       487:474 offset, 473:410 payload, 409:346 second flit, 345 error, 255:0 data
   * - register write or read
     - 507:476 address, 475:444 data, 443 ERROR
   * - operation vector
     - 505:442 old word, 441:438 op, 437 size, 436 half, 435:372 operand,
       371:308 swap, 307:244 new word, 243:180 response

``python3 model/test_gunwale_model.py`` (also taken by pytest) checks the model
against answers worked by hand from the specification, checks that a model with
signed and unsigned minimum swapped fails them, and replays the case records.
``make tests/cases/top_directed.hex`` runs it and writes the file again.

Model checking
--------------

The message protocol and the bank pipeline also have Murphi models
(``murphi/``), which ``make model`` runs outside CI. Their sizes, checks and
broken copies are listed in the specification under Model checking. The models
were written after the RTL that they describe, once the RTL was frozen, so they
check the design as built and did not shape it. No RTL change followed from
them. Every rule that the specification lists as decided from a broken copy
was already in the RTL or in the interface specification. Each counterexample
is written out as a bench sequence in the counterexamples of the Murphi models.

Both models are cut down to run within five minutes. A fault in what they
leave out is found only by the benches.

.. list-table::
   :header-rows: 1

   * - Model
     - Left out
   * - Message protocol
     - Cycle timing. Events are ordered but not timed, and the 32-cycle credit
       wait and the 8-cycle release skew are scaled to 3 and 2 steps.
       Loads and stores, which move like line reads and adds.
       Requests in the other direction, from the owner tile to the requesting
       tile. The requesting tile's own banks, the core-port response arbiter,
       the owner map and the registers.
       Error responses, and the data of the owner's local requests.
       Queues and buffers deeper than two flits, and more than two tags a port
       (256 in the RTL), with at most three outstanding at once.
       More than one word, and more than two values of it. A line response
       carries that one word.
       The owner's bank pipeline. The model's bank executes one operation at
       a time, with one queue entry and one response FIFO entry. The owner's
       own core port issues only adds, one between two remote completions.
       Resets other than a core reset of the requesting tile with its router
       port, which comes only while remote traffic is quiet.
   * - Bank pipeline
     - Minimum, maximum, swap and compare-and-swap, which write like an add,
       and fences and reserved operations. Adds of any operand but 1.
       Reset, scan, and the error, source and context fields.
       A request queue deeper than three entries (24 in the RTL).
       Lanes wider than two bits, more than two rows of two words, lines of
       more than two words (four in the RTL), and more than three requests a
       run (four with one row). Every run starts from a zeroed memory.
       Requesters other than the top's one delivery register, which may be
       granted a request in any cycle in which it is empty or being taken.

Atomic OR and AND
-----------------

The benches test fetch-and-OR and fetch-and-AND, which came as ECO 1 in
release 1.3 and are part of the RTL from release 2.0. The benches and the
directed cases file, ``tests/cases/top_directed.hex`` (2,401 records, written
by ``model/top_cases.py``), are those that ECO 1 patched and that the lock now
holds.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - OR and AND at 32 and 64 bits in both halves, from each core, to a
       remote owner and from the network, each read back with a 64-bit load.
       All-zero and all-one operands, the other half non-zero, and the 64-bit
       AND of old 0xFF with 0x0F (which must leave 0x0F)
     - Top ``directed``, bank ``ops``, model self-test
   * - Ops 13 to 15 answered with one beat of 0 and ``rsp_error``, memory
       unchanged, locally, at a remote address and from the network
     - Top ``directed``, bank ``ops``
   * - One word hit by add, minimum, maximum, swap, 32-bit compare-and-swap,
       OR and AND at one request per cycle, checked in arrival order: each
       source to a word of its own bank for 500 cycles, then all three
       sources to one word for 300 cycles. The lowest rate is printed as
       ``FIGURE hot_atomics_rate_pct`` and held at 100 by a goal
     - Top ``workload``, bank ``hot``
   * - OR and AND in random traffic, and their count in ``ATOMICS``
     - Top ``random``, ``registers``, ``register_cases``

When ECO 1 added them, each new check was seen to fail on a scratch copy of
the patched RTL broken on purpose (nothing of it committed):

.. list-table::
   :header-rows: 1

   * - Broken copy
     - First failing line
   * - AND leaves memory unchanged
     - ``core0 tag 2 op 0: data 00000000000000ff error 0, reference model
       gives 000000000000000f error 0``
   * - OR not counted in ``ATOMICS``
     - ``counter 40 reads 323, expected 354``
   * - Op 13 executed by the bank
     - ``core0 tag 85 op 13: rsp_error 0, expected 1``
   * - Op 14 writes memory
     - ``core0 tag 92 op 0: data f8911f31f5394582 error 0, reference model
       gives fff7fa5b00000000``
   * - OR and AND kept in the reserved range at the port
     - ``port 0: tag 146 to a remote word sent before the earlier tag 145``
   * - AND skips the result register bypass
     - ``core0 tag 218 op 12: data 80000000ffffffff error 0, reference model
       gives 00000000000000ff``
   * - One bubble after each OR
     - ``atomics to one word reach 93% of one per cycle``
   * - 32-bit OR writes both halves
     - ``expected ...00000000ffffffff, got ...00000001ffffffff`` (bank ``ops``)

Every run of both benches passed on ECO 1's patched RTL, as did random seeds 3
to 40 at the top and the bank (run record of ECO 1), and every run passes on
release 2.0's RTL. ``make signoff`` repeats ``reset_idle``, ``reset_core`` and
``directed`` of the top bench in the four-state simulator
(``make check-reset_four_state-bench``).

Clock gates in the bank
-----------------------

Release 2.0's local clock gates in the bank change no port or register's
behaviour, so the locked benches are the test of the function and run
unchanged. What they cannot see is a gate that reset leaves shut, since every
gated entry is written before it is read. The four-state reset check counts
the clean edges of every register clock gate of the tile while the core reset
is asserted (169 gates, at least 8 each, SRAM port gates aside) on the RTL,
the synthesized netlists and both routed tiles, and fails a copy of the queue
whose head gate lacks the reset term. Sign-off's mutant that drops that term
in a store entry's gate survives the benches for the same reason, and this
check is its test. Each gate's enable is timed as a clock-gating check at both
corners (``make gates-nmt_bank-base``).

The bank pipeline model has one read-modify-write kind (add) for every atomic.
OR and AND take the same issue class, queue class, bypass and write as add and
differ only in the lane function, so the model's checks of ownership, order and
deadlock cover them as they stand. The lane function itself is left to the
benches.

Fabric reset across the register slave
---------------------------------------

``nmt_fabric_reset_tb`` (``tb/top/``) holds ``nmt_ahb_slave`` and ``nmt_core_regs``
alone to the rule of the interface specification, section Reset of one domain,
that a fabric reset leaves the core registers as if the access it cuts had been
performed with its own offset, write bit and data, or not at all. The fabric
reset is asserted asynchronously, and the laid-out net reaches the slave's
registers at different times, which an RTL simulation of one slave cannot
show. The bench therefore runs two copies of the slave on the same clock and
inputs. The synchronized reset of the early copy falls first, and that of the
late copy falls at the same time or 50 ps later, and rises with the same skew.
The request to the core registers and the bus responses come from the late
copy, and each held bit (``core_addr``, ``core_write``, ``core_wdata``) from the
copy that the run names. The bench reads only what the core registers drive
and what the registers read back.

.. list-table::
   :header-rows: 1

   * - Case
     - Access cut by the reset
   * - a
     - A ``THRESHOLDS`` write of 0x00001F77 that follows an ``OWNER_MAP`` write of
       0x00000321, with ``THRESHOLDS`` at 0x40302010 before it.
   * - b
     - A read of ``REMOTE_SENT`` that follows a ``SNAPSHOT`` write with bit 0 set,
       taken after five remote-sent events, with two more events between the
       snapshot and the read.

Each case runs with the held bits all early, all late and mixed
(``core_addr[2]`` early, the rest late), with a skew of 0 and 50 ps, and with the
early fall at ten times from 2.4 ns before the first data-phase edge to 9.975 ns
after it (120 runs). Five of those times lie 25 ps before an edge, so that the
50 ps skew puts the edge between the two arrivals. Before the cut, both domains
are reset, the counters and ``IRQ_STATUS`` bit 0 are set by events and
``IRQ_ENABLE`` is 0xF. The first read is taken in the first cycle after the
internal reset rises. ``OWNER_MAP`` must read 0x00000321 and its outputs must
keep that value from its write on, ``THRESHOLDS`` must read 0x40302010 (or
0x00001F77 in case a), ``FENCE_STATUS`` the pending counts, ``IRQ_STATUS`` and
``IRQ_ENABLE`` 0 and every counter its snapshot. A ``SNAPSHOT`` write without
clear must then give the counts since the first snapshot.

Running
-------

``make tb-top`` builds the bench in Verilator as sign-off does and runs every
run, with one log each in ``build/tb_top/``. Each run takes under a second of
RTL simulation, except ``register_cases`` at about 1.2 s. ``make tb-top-four-state`` runs ``reset_idle``, ``reset_core`` and
``directed`` in the four-state simulator named in ``tools/``, where the checks
for unknown values act, and fails on any failed assertion. ``make
tb-fabric-reset`` runs the fabric reset bench in the same simulator in under a
second, and passes only when the run exits with 0 and its last line is ``BENCH
PASS``. CI runs it as a step of its own.
