Design review
=============

The plan of Gunwale-NMT was reviewed against the requirements before design
work began, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across partition edges, the clock and power
plans, and the design's own hazards. Every fault below was shown with its
failing case, and the plan was changed as the fix column says. The changes to
the architecture that followed (response FIFO with credits, per-port response
buffers, alternation at the core ports, the reset rules) were reviewed in the
same way, which gave the second table.

Bank bench runs are the plus arguments of ``tb/bank/`` and top bench runs those
of ``tb/top/``. The model checks are targets of ``make model``, the project's
other checks are make targets named ``check-*``, and the floorplan check is
``flow/check_floorplan.py``. Layout runs are named by their numbers in the run
table and by the titles of their run records.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The message engine is too short for upright 28.0 um SRAMs: at the full
       tile width it is about 30.5 um tall in rev A and 27.7 um in rev B, and
       no aspect near 1.6 rescues it.
     - critical
     - The plan's fix laid the SRAMs flat (R90) in a block at the engine's
       west end. That layout proved unroutable (case 7 below), so the SRAMs
       stand upright in back-to-back pairs, the engine's height is an SRAM
       and a channel, and its width follows its core area at 55% in rev B.
     - * Floorplan check (macro orientation, utilization) on both engine
         revisions
       * Engine SRAMs lying flat: routing trial
       * Runs r26 and r27 (Partitions routed, no router marker)
   * - R2
     - Pending-write window too short: an atomic add to X, a load of Y and two
       loads of X on consecutive cycles. Both loads of X read the SRAM before
       or at the add's write and execute after the add has left the buffer,
       so they return the old X.
     - high
     - Each result stays visible until every younger operation that read the
       SRAM at or before its write has executed. Each operation compares
       against the whole window, and the youngest match wins.
     - * ``make model`` (bank, bank-no-older-entry, bank-oldest-first)
       * Bank bench ``+test=r2``
       * Top bench ``+test=directed``
   * - R3
     - Line reads not forwarded: a store to offset 0x10, then a line read of
       0x00 in the next cycle. Word 2 of the line comes from the SRAM before
       the store's write.
     - high
     - Forwarding compares each of the line's four words, lane by lane.
     - * ``make model`` (bank-line-not-forwarded)
       * Bank bench ``+test=r3``
       * Top bench ``+test=directed``
   * - R4
     - One response register cannot sustain one request per cycle: when the
       core port's arbiter grants another bank, the next result either
       overwrites the waiting one or stalls the pipeline (25% of the rate with
       a one-slot credit).
     - high
     - Response FIFO of 5 beats, issue on credits that return when a beat is
       taken, no stall inside the pipeline.
     - * Bank bench ``+test=workload`` (``bank_rate_pct`` with random back-
         pressure) and ``+test=credits``
       * Top bench ``+test=workload`` (``two_bank_rate_pct``)
   * - R5
     - Head-of-line blocking in the inbound response queue: core 0's port
       saturated by local responses gives the engine one slot in five, core 1's
       responses wait behind core 0's, and the flit rate on ``link_rsp_in``
       falls to about 40%.
     - high
     - A response buffer per core port at the queue head. At each core port
       the engine gets every other turn when the banks also want it, where
       plain round robin over five sources gave it one in five (case 3 of the
       second table).
     - Top bench ``+test=workload`` (``flit_rate_pct``)
   * - R6
     - Root gates closed during reset: the enable's set terms are low and
       ``busy`` is unknown, so the banks get no edges, keep random valid bits
       and answer with random tags.
     - high
     - The internal core reset, ``scan_en`` and ``test_mode`` open every root and
       local gate, and a reset lasts at least 8 cycles.
     - * Four-state reset simulation (``make check-reset_four_state``, and
         ``-synth`` and ``-placed`` on the netlists)
       * Top bench ``+test=reset_idle``
   * - R7
     - Core reset alone: credits leak or overrun, flits taken during reset are
       dropped, fence counts go below zero on late responses, and stale tags
       are delivered.
     - high
     - Outputs forced low by the reset pin, the router port reset with the
       tile, full credits returned after the reset, the quiesce rule, and
       unexpected responses dropped and counted.
     - * Top bench ``+test=reset_core`` and ``+test=registers`` (dropped
         answers)
       * ``make model`` (protocol-reset-in-traffic), and top bench
         ``+test=protocol_cases`` (a packet cut short by a core reset is
         reported)
   * - R8
     - One-domain reset makes register copies disagree: after a core reset
       the core copy of ``OWNER_MAP`` returns to its reset value while AHB-Lite
       reads back the programmed one, and a fabric reset in mid-write can mix
       old and reset bits.
     - high
     - Registers used by core logic live once, in ``clk_core``, and are read
       back from there. Held data has no reset. An access during a core reset
       ends with ERROR within 8 fabric cycles.
     - Top bench ``+test=reset_domains`` and ``+test=register_cases`` (the
       core reset at every ``clk_core`` step of a read and a write)
   * - R9
     - ``req_ready`` is still 1 at the first edge after an asynchronous reset
       assertion, so a request counts as taken and is then cleared.
     - medium
     - Ready, valid and credit outputs are forced low combinationally by the
       reset pin.
     - Top bench ``+test=reset_core`` (reset asserted 0.8 and 0.95 of a cycle
       after an edge with ``req_valid`` high)
   * - R10
     - SRAM power: the Liberty's 1.345 pJ per clock edge gives about 5.9 mW
       per SRAM with both clocks running, and adding the assumed 2 mW on top
       would count it twice.
     - medium
     - The drop is analysed at SS with each SRAM at its workload power plus
       2 mW, in runs of their own beside the whole runs, whose power stays the
       workload's (D3 in Review of release 2.0.1). The SRAM wrappers gate each
       port's clock by its enable.
     - Drop runs of ``make signoff``, ``make check-ir_share``
   * - R11
     - An outline sized from the synthesized count misses the growth from
       hold buffers at the SRAM pins, scan and the tree (8 to 24%), so the bank
       would sit near 60% in its planned outline.
     - medium
     - Outlines sized from the area measured after scan, the tree and hold
       repair (13% in the bank, 25% in the engine), with rows for hold
       buffers at each SRAM pin edge.
     - * Runs r11 to r20 (Outlines from the growth measured after the clock
         tree)
       * Runs r25 to r27 (Partitions routed, utilization)
       * Floorplan check (utilization)
   * - R12
     - The root gate wakes late: its enable is set for the delivery edge but
       drops before ``busy`` rises, so an isolated request loses one or two
       edges, which the bank bench (no root gate) cannot see.
     - medium
     - The enable is held 4 cycles after each delivery and while ``busy`` is
       high, and a request to an idle bank is answered in as many cycles as
       one to a busy bank.
     - Top bench ``+test=ordering`` (latency to an idle and to a busy bank,
       every bank and port)

Review of the changes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - 1
     - Response FIFO and the clock gate: a response held by ``rsp_ready``
       outlasts the gate's 4-cycle hold after the pipeline has emptied. The
       gate closes, the crossbar takes the beat with the bank clock stopped,
       the FIFO does not pop, and the response is delivered twice with its
       credit lost.
     - high
     - ``busy`` covers the response FIFO until its last beat is taken.
     - * ``make model`` (bank-busy-without-fifo)
       * Bank bench ``+test=busy``
       * Top bench ``+test=ordering`` (responses held 60 cycles after their
         banks went idle, each delivered once)
   * - 2
     - Fence starvation: a fence waits for its port's count to reach zero,
       and younger remote requests accepted behind it keep the count up for
       ever.
     - high
     - After accepting a fence, the port stage stalls (interface
       specification, Ordering).
     - * ``make model`` (protocol-no-fence-stall)
       * Top bench ``+test=registers`` (a fence not answered while answers
         are held), ``+test=ordering`` and ``+test=protocol_cases`` (a remote
         request presented in the cycle after the fence)
   * - 3
     - Engine priority starves a bank: with the engine's responses first at a
       core port, a stream of remote line reads to that port keeps a local
       response waiting. The bank's FIFO fills and the bank stops serving its
       other sources.
     - medium
     - The engine and the bank group alternate at each core port, and a grant
       is held to the last beat.
     - Top bench ``+test=ordering`` (a local load during a stream of remote
       line reads, then of remote loads, answered no later than one remote
       answer after its idle-bank latency)
   * - 4
     - Link credits lost at a skewed reset release: the block returns its
       credits as soon as its own reset rises, while the router port is
       still in reset and misses them, so the link runs short of credits for
       good.
     - high
     - Both ends wait before their first credit, and the two releases differ
       by at most 8 cycles (interface specification, Router links).
     - * ``make model`` (protocol-short-credit-wait)
       * Top bench ``+test=reset_core`` (router released 8 cycles after and
         before the block) and ``+test=reset_idle`` (exactly 64 credits per
         network)
   * - 5
     - A stalled core port blocks the other port's network responses: its
       buffer fills, its next packet waits at the head of the inbound
       response queue, and the other port's responses wait behind it.
     - medium
     - Kept as an interface rule: a core port must take its responses without
       waiting for the other port. The per-port buffers hold one line each,
       and the engine promises no more. The model shows that a port that never
       takes its responses also stalls, through the response network, the
       banks of the tiles that owe it responses.
     - * ``make model`` (protocol-port-stops)
       * Top bench ``+test=ordering`` (a port stalled with ten line reads
         queued while the other port completes 150 local requests)
   * - 6
     - An AHB-Lite write presented in the first cycle after the fabric reset
       pin rises meets a slave whose internal reset is still low for two
       more cycles. The transfer is ignored while ``hreadyout`` is high, and the
       write is lost.
     - medium
     - An address phase selected while the internal fabric reset is low is
       captured in registers without reset, its data phase is stalled, and it
       is served once the reset ends.
     - Top bench ``+test=reset_domains`` (first transfer in the first cycle
       after the pin rises, once behind a transfer to another slave)
   * - 7
     - The plan's flat SRAM block in the engine does not route. Turned R90,
       the abstract's M4 pins lie 0.096 um apart along the M4 direction, and
       each landing grows to about 0.084 um for M4's minimum area, so every
       pair of neighbouring pins breaks M4 spacing (784 markers per SRAM).
       A full-width engine about 25 um tall also lacks the tracks to pass the
       block (global route overflow 17,182 at best).
     - critical
     - Upright SRAM pairs in an engine whose height is an SRAM and a channel
       and whose width follows its area. The engine no longer spans the full
       north edge, and the corner east of it has rows only in a strip along
       the north edge, which moves down with the edge. The rev B strip takes
       its height from the engine alone, and beside it crosses the link
       column above the link pins and the empty corner.
     - * Engine SRAMs lying flat: routing trial
       * Runs r22 to r27 (Partitions routed)
       * Floorplan check on both revisions
       * Rev B pin comparison (``make check-revb_pins``)

Review of the first full pass
-----------------------------

The first layouts of every level were reviewed against the requirements once
they had been through sign-off. Each finding was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - P1
     - The bank routed at 51.8% against its 53% target (77.76 x 122.58 um,
       r35): its outline came from an estimate of the repair's growth.
     - medium
     - The outline follows the routed area, 77.76 x 119.88 um.
     - Utilization check (``make check-utilization``), runs r51 and r62
   * - P2
     - The engine routed at 51.1% and 56.8% against 50% and 55% (r36, r37).
     - medium
     - Each revision's height follows its routed area on the row grid, 40.23
       and 36.72 um, and the rev B strip comes out at 3.51 um.
     - Utilization check, runs r52, r53, r63 and r64
   * - P3
     - The top's ``levels`` check read whichever engine run had written last,
       and a concurrent run of the other revision failed r43.
     - medium
     - Each partition of the top names its own variant's whole run, and
       ``make signoff`` runs each partition before its top, each in a folder
       of its own.
     - Runs r74 and r75
   * - P4
     - Flat timing across the hierarchy had run on placement only
       (-41.8 ps).
     - medium
     - It runs on the routed levels with sign-off's parasitics, setup at SS
       and hold at SS and FF, and its port budgets count from the mean arrival at
       the top's own registers, as in the top's sign-off (case F1 below for
       the budgets).
     - ``make check-flat_timing``, Closure of both revisions
   * - P5
     - The ``ir_share`` row gave 4.47% for the top while its whole run gave
       1.10%, and the ``planned_size`` row called the cell ceiling a miss.
     - low
     - The share check reads the whole runs of the current layouts, matched
       by their DEF. The sizes are stated in the specification and the row
       removed.
     - ``make check-ir_share``
   * - P6
     - Idle power, channel widths and the rev B pin comparison had run on
       placed layouts only.
     - medium
     - Each runs on the routed tops of both revisions, idle power with the
       top's clock tree.
     - ``make check-idle_power``, ``make check-channels``,
       ``make check-revb_pins``
   * - P7
     - The layout pictures showed the partitions as black abstracts.
     - low
     - Pictures are drawn from the merged GDS.
     - ``make gds-picture-gunwale_nmt-base``
   * - P8
     - The changed floorplan had no review of its own.
     - medium
     - Reviewed in the next table.
     - Floorplan review after the first full pass
   * - P9
     - Coverage was not part of continuous integration.
     - low
     - CI runs the coverage check of every level, at 90% of lines and
       branches. All levels reach it without exclusions.
     - ``make ci``
   * - P10
     - The documents did not say that the Murphi models came after the RTL.
     - low
     - The verification document says so, with what each model leaves out.
     - Verification, Model checking

Floorplan review after the first full pass
------------------------------------------

The floorplan as changed by the first full pass (engine 205.2 um wide, a
corner without rows, a 38 um spine, the outlines from the routed area) was
reviewed in the same way, against the requirements, the floorplan document and
the specification's floorplan and clocking sections.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 27 25

   * - Case
     - Failing case
     - Severity
     - Fix or outcome
     - Covered by
   * - F1
     - The crossbar's shares did not close: the top had 268 ps between a
       bank's output and a partition's input, but took 351.7 ps from bank 1's
       ``rsp_valid`` to the engine's ``net_rsp_op`` and 368.7 ps from bank 1's
       ``rsp_src`` to bank 0's ``rsp_ready`` (r38). It passed only because
       the banks used 150 to 165 ps of their 282 ps; a bank at its budget
       would miss by 77 ps.
     - high
     - Re-split: bank outputs 180 ps, the top 380 ps, the receivers 322 ps,
       and the cross-bank path listed.
     - Partition whole runs r62 to r64, flat timing in Closure of both
       revisions
   * - F2
     - The four bank root gates were placed at the spine centre but ended 34
       to 121 um away after legalization and repair.
     - medium
     - They are held (FIRM) once placed at the root.
     - Closure of both revisions (gate positions)
   * - F3
     - The specification and the integration notes gave the link band and
       pin depth of the earlier tile (164.268 to 193.101 um), 1.5 um inside
       the northmost 5% of the current rev A.
     - medium
     - Figures regenerated from the plan (161.58 to 191.305 um, 0.18 um
       deep).
     - Floorplan check on both revisions, ``make check-revb_pins``
   * - F4
     - No top had been laid out or signed off on the current outlines.
     - medium
     - Both tops rebuilt and signed off.
     - Runs r74 and r75, the release's clean run
   * - F5
     - The reset path to the engine's link outputs: the top's share was
       counted as 270 ps but is 240 ps, and the engine's reset pin at its west
       end put 257.5 ps of wire on it. The link column took 38.6 ps of its
       30 ps.
     - low
     - The engine's resets stand over the middle channel, the link column
       gets 45 ps (engine 375 ps), and the top's share is 225 ps.
     - Engine whole runs r63 and r64, top whole runs r74 and r75
   * - F6
     - A partition's scan ports were budgeted as spine registers, but run to
       the tile's pins with 500 ps: the engine's ``scan_in`` arrived 586 ps
       after the clock against 450 ps.
     - low
     - The scan ports have 620 ps outside. The test controls keep 450 ps,
       since they hold still in functional mode.
     - Partition whole runs r62 to r64
   * - F7
     - 248 of the 390 core port pins stand over the engine, 40 um from the
       nearest top row, where the documents promised a buffer beside each.
     - low
     - The documents say so. The pins stay over the engine, where the core
       complex meets them.
     - none, a statement of the floorplan
   * - F8
     - The northmost M8 pair did not fit under the rev B edge (pitch 21.6 um
       from 4.0 um), so 19 um of the engine hung on M7 alone.
     - low
     - M8 pairs from 2.0 um at a pitch that fits both revisions (10.5 um
       since release 2.0.1).
     - Static drop in runs r74 and r75, ``make check-ir_share``
   * - F9
     - The utilization band of 0.5 points was not enforced, the floorplan
       check allowing 3 points.
     - low
     - The utilization check holds each routed partition within 0.5 points.
     - ``make check-utilization``
   * - F10
     - Derivation slips: the rev B channel is 7.64 um, the pins 0.18 um
       deep, the r38 overflow 508 tracks.
     - low
     - Corrected in the specification and the floorplan document.
     - none

Review of release 1.0
---------------------

Release 1.0 was reviewed against the requirements once it had signed off. Each
finding was fixed at its cause or answered with its reason.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - V1
     - Three counterexamples of the protocol model were written as sequences
       that the bench should run, not as tests: a remote request presented in
       the cycle after a fence, a fence's beat behind held remote answers, and
       a packet that a core reset cuts short, which the router model did not
       report.
     - medium
     - Each is a directed case, and the router model reports a cut packet.
       Each case was shown to fail on a local change that breaks what it
       guards.
     - Top bench ``+test=protocol_cases``, run record "directed cases for the
       protocol counterexamples and core-register resets"
   * - V2
     - No bench run put a core reset inside a core-register access, so the
       abort branch was unreached, and no counter passed bit 15. The
       specification's rule (ERROR whenever a reset enters the access) could
       not be met for a reset in the last core cycles of the data phase,
       which the fabric side sees only through its synchronizer.
     - medium
     - The specification states the reset window in edges of the two clocks.
       A case sweeps the reset over every core step of a read and a write,
       with an access in the first fabric cycle after each reset, and carries
       ``ATOMICS`` past bit 15. Top coverage is 100% of lines and branches.
     - Top bench ``+test=register_cases``, coverage in CI
   * - V3
     - Mutants survived at every level, among them three lost resets and
       bank 1's ``busy`` terms.
     - low
     - No port shows any of them in functional mode: the lost resets clear at
       the second edge of the internal reset, which lasts at least two edges,
       and ``busy`` at the top only holds a clock gate that the delivery hold
       and the response term keep open. Each is listed with its reason, and
       a run aims resets at single cycles. The bank bench catches the
       ``busy`` mutant at the bank's port.
     - Top bench ``+test=reset_edges``, run record "mutant survivors of the
       release runs"
   * - V4
     - The rev B engine kept 4,517 tracks of global-route overflow and +9.2 ps
       of setup slack, against 962 and +40.0 ps in rev A. Crossbar pins under
       SRAMs on the south margin climbed over them, and every wire past a pair
       shared the thin north channel.
     - medium
     - Rev B's SRAM pairs stand on the north margin with the channel along
       the pin edge. Overflow 2,115 tracks with M6 straps of 0.16 um, setup
       +37.4 ps; since release 2.0.1 the straps are 0.288 um (D3) and the
       overflow about 2,500 tracks, all cleared by the detailed route. The
       rest lies over the two western pairs, which every queue's link wires
       must pass.
     - Run record "the rev B engine's route", runs r79 and r80
   * - V5
     - The closure record showed no path of the signed-off layouts.
     - low
     - The release run's record gives the worst setup and hold path of each
       level and revision with what limits it.
     - Run record of release 1.1
   * - V6
     - The integration notes called the three SPEF files one corner each,
       while they are one extraction with the PDK's single RC rules, and did
       not say that the top's Liberty view drops the false path from
       ``rst_fabric_n``.
     - low
     - Both stated in the integration notes.
     - none, a statement of the views
   * - V7
     - The README and release notes named a tag that the repository does not
       hold.
     - low
     - Each release is named by its commit.
     - none

Review of ECO 1
---------------

ECO 1 (atomic OR and AND, Architecture of ECO 1 in the plan) was reviewed
against the requirements and the released design before the patch was
written. Each finding has its test or run.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - Copying the fan-in cone of the execute stage's result register, as a
       plain functional ECO does, rebuilds the one-cycle forwarding loop
       (bypass muxes of word 0, the 65-bit adder, the comparators and the
       select, about 800 cells) from unrepaired synthesis cells, and the loop
       met 909 ps only after placement repair. The top's port-stage cone would
       copy the owner-field shifter and comparator twice.
     - high
     - The routed netlist is edited at the changed gates only: one AO21 on
       each ``result_data`` D pin with its operand terms from registers, the
       issue and queue classes in the bank, and in the top the reserved-range
       decode and each bank's atomic term, found by their function. The loop's
       slack is read after placement and after routing.
     - ECO run record (cells added, removed and resized, the loop's slack
       before and after), [frozen] placement and goals in the ECO's sign-off
       runs
   * - E2
     - If OR and AND are only two more terms of the select, ``take_old`` stays
       the complement of the three old selects and is ORed into every lane, so
       a 64-bit AND of old 0xFF with 0x0F writes 0xFF. OR hides the fault.
     - medium
     - The select keeps the old value for OR and AND, and the new stage after
       it sets the operand's ones (OR) or clears its zeros (AND), so AND
       cannot leave memory unchanged. This differs from the plan's fix
       (``take_old`` as the complement of all five selects) and gives the same
       result, with the select and the loop ahead of it left as they were.
     - ECO benches: every OR and AND at both sizes and both halves read back
       from memory, the 0xFF and 0x0F case among them
   * - E3
     - The top bench reads the committed directed cases file, which expects an
       error for ops 11 and 12. A patched bench in a copy would still read it
       and fail, and writing it again in place would break the frozen benches.
     - medium
     - The ECO's bench reads its own cases file, named by ``+cases`` in the
       ECO's design description. The frozen file and benches are unchanged.
     - ECO sign-off bench runs, and the frozen levels' bench runs in the same
       release run
   * - E4
     - The plan named release 1.2 as the start while the released design was
       1.1, and did not state which rev B engine layout the ECO builds on.
     - low
     - Release 1.2 (the rev B engine's SRAM row inside its core) comes first,
       and its routed layouts are the ECO's start.
     - Release 1.2 run record

Review of release 2.0
---------------------

Release 2.0 (ECO 1 in the RTL and local clock gates in the bank, Release 2.0
in the plan) was reviewed against the requirements, the bank's released RTL
and the locked limits before its RTL was written. Push and pop in one cycle, a
full store, a push into an empty store, the bypass to the head, line reads
writing two response beats, and the root gate around the local gates were
worked through and hold. Each finding has its test or run.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - P1
     - The response FIFO's head register loads on ``head_load``, which follows
       ``rsp_ready`` (input delay 560 ps), and the bank's worst path outside
       the loop already ran from ``rsp_ready`` to ``u_response.count`` at
       +22.5 ps. A gate there adds about 20 ps of enable setup over a flop's
       and loses 70 to 90 ps because its clock arrives ahead of the 152 flops
       that it drives, about -10 to -50 ps in all, and the head is the
       response port register, held to the port-register skew. It would save
       about 0.2 mW.
     - high
     - The response head register stays on the free clock with its
       multiplexer. 28 gates clock 4,496 flops.
     - ``make gates-nmt_bank-base``: setup at SS and FF and hold at SS and FF
       of every gate's enable, and the bank's worst paths, in the bank's run
       record
   * - P2
     - In a functional core reset ``scan_en`` and ``test_mode`` are 0, and the
       new enables fall to 0 after the first reset edge, so 4,496 flops would
       get no edge for the rest of the reset, against the rule that the
       internal core reset opens every local gate.
     - low
     - Every new enable is ORed with the internal core reset's assertion.
     - ``make check-reset_four_state``, ``-synth`` and ``-layout``: four-state
       reset on the RTL, the synthesized netlists and the layouts, which
       counts every register clock gate's edges during reset and fails a head
       gate without the reset term (``check-reset_four_state-case``); and
       ``make check-reset_four_state-bench``, the top bench's reset runs
   * - P3
     - Release 1.3's tile power counts each engine with its own run on the
       frozen bench (5,180 cycles, no hot atomics). Release 2.0's locked bench
       adds the hot-atomics window with a network source at one flit per
       cycle, so the engine's part of the 10% comparison is not like for
       like.
     - low
     - Release 1.3's engine layouts are measured again on the locked bench,
       and the target is at most 78.6 mW and at most 90% of release 1.3's
       figure with every level on the locked workload, whichever is lower.
     - Power-only sign-off runs of release 1.3's layouts on the locked bench,
       and release 2.0's whole runs
   * - P4
     - ECO 1's patch set the model's default output to a cases file that
       leaves the tree, so running the model directly would not renew the
       cases file that the bench reads.
     - low
     - The model's default output is ``tests/cases/top_directed.hex`` again,
       and the committed file equals what it writes.
     - The cases file's make rule, and a byte comparison in the run record of
       release 2.0's baseline

Review of release 2.0.1
-----------------------

Release 2.0.1 mends two design faults and two analyses of release 2.0. The bank
partition is unchanged. Each finding has its test or run.

.. list-table::
   :header-rows: 1

   * - Case
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - With a router buffer of 4 on the response network and each credit
       returned in the cycle after its flit, ``link_rsp_out`` carried three
       flits in four cycles, and a router holding its buffer got 3 flits
       against 4 credits. The engine's ready register asked for two free
       credits before any beat, for a line answer's head and first data flit.
     - high
     - Each flit takes one credit. A line answer's first data flit waits in
       the hold register until its credit has come, and no beat is taken
       meanwhile, so the second beat goes straight to the link register.
     - Top bench ``+test=link_credits`` and the end of
       ``+test=protocol_cases``
   * - D2
     - A fabric reset falling just before the first data-phase edge of a
       core-register access, and reaching the request 50 ps after the held
       address, made the core registers perform a mixed access (a
       ``THRESHOLDS`` write landed in ``OWNER_MAP``, or a clearing
       ``SNAPSHOT`` was repeated), because the request and the load of the
       held fields each took the asynchronously asserted reset directly.
     - high
     - The slave's request, state and held-field load take the reset from one
       register. The core registers' ``rdata`` loads on the acknowledge's own
       set term, so the other direction has no such pattern.
     - ``make tb-fabric-reset``
   * - D3
     - The static drop was analysed on the workload's power at TT, in which
       each SRAM wrapper clocks its SRAM only on an access (about 0.9 mW a
       bank SRAM, 0.26 mW an engine SRAM), against the requirements' 2 mW
       per SRAM at full rate, and as a share of 0.7 V.
     - high
     - Drop runs of their own at SS (0.63 V), each SRAM at 2 mW more than its
       workload share. The top's grid was made denser and the rev B engine's
       M6 straps wider until every share held (Power grid in the plan).
     - Drop runs of ``make signoff``, ``make check-ir_share``
   * - D4
     - The flat timing check computed the worst SS hold across the partition
       edges and did not judge it.
     - medium
     - Hold is judged at SS and at FF, and the README gives both figures.
     - ``make check-flat_timing``, and its failing case with the partition's
       flop clocked late (``make check-flat_timing-case``)
   * - D5
     - The rev A engine routed at 50.94% against 50% (r158). Hold repair put
       4,662 buffers into it, 386 um² of its 2,666 um² of cells, and stopped
       at its buffer limit after the tree. The outline could not grow a row
       within 8,350 um², and a wider engine would have taken rev B, at
       55.01%, out of its band.
     - medium
     - The engine's repair after the tree also takes the delay cells
       ``HB1xp67`` to ``HB4xp67``, about twice a ``BUFx2``'s delay per unit
       of area. Rev B stands at its least height, so its routed area at 55%
       sets the engine's width, and rev A's height follows at that width.
     - ``make check-utilization``, runs r162 to r165 and the clean run
