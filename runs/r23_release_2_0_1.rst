r141 to r161: release 2.0.1
===========================

Release 2.0.1 mends two design faults of release 2.0 and two of its analyses.
The bank's RTL and layout are unchanged; the engine and the top were laid out
again at both revisions.

Response link credits
---------------------

With a router buffer of 4 on the response network and each credit returned in
the cycle after its flit, ``link_rsp_out`` carried three flits in four cycles,
and a router that held its buffer received 3 flits against 4 credits. The
engine's response stage kept its ready register high only while two credits
were free, because a line answer's first beat sends its head and its first
data flit in consecutive cycles. A single-flit answer therefore waited for a
second credit. Now each flit takes one credit. A line answer's first data flit
waits in the hold register until its credit has come, no beat is taken while
it waits, and the second beat goes straight to the link register.

The top bench's new run ``link_credits``, repeated at the end of
``protocol_cases`` in shorter windows, failed before the change and passes
after it::

    before: response link: 3 flits sent against 4 credits from a router buffer of 4 that returns none
    before: response link with a router buffer of 4 carries 301 flits in 401 cycles, expected one per cycle
    after:  3 of 3, 127 of 127 and 4 of 4 flits against held credits; 401 flits in 401 cycles, single-flit
            answers and mixed (80 line, 161 single-flit answers)

Fabric reset across the register handshake
------------------------------------------

The register slave loaded its held address, write bit and data on
``start && rst_n`` and the request on ``start`` under the synchronous reset.
The fabric reset is asserted asynchronously, so at the edge where it falls the
held fields and the request could see different values, and the request could
rise over held fields of the previous access. The request, the slave's state
and the held-field load now take the reset from one register. The new
``make tb-fabric-reset`` bench models the arrival skew with two copies of the
slave::

    before: a held mixed skew 50 ps fall -25 ps: register 00 reads 00001f77, expected 00000321
    before: b held early skew 50 ps fall -25 ps: register 30 reads 00000002, expected 00000005
    before: 120 cases, THRESHOLDS written by 37 of the cut writes, 11 errors
    after:  120 cases, THRESHOLDS written by 60 of the cut writes, 0 errors

The other crossing registers were checked for the same pattern. The core
registers' ``rdata`` loads on the acknowledge's own set term and has no reset,
and the register writes stay inside the core domain.

Static drop with the SRAM current
---------------------------------

Release 2.0 analysed the drop on the workload's power at TT, with each SRAM
drawing only on an access (about 0.9 mW a bank SRAM and 0.26 mW an engine
SRAM), against the requirements' 2 mW per SRAM. Each level now has a drop run
of its own at SS (0.63 V) with 2 mW added to each SRAM through sign-off's
power table. Sign-off gave the partitions no power at the top from such a
run (``macro_power_mw`` 0, with only a note), so the top's configuration
takes their figures from their drop runs (``flow/drop_config.py``).

On the new RTL with release 2.0's grid (r141 to r145) the partitions held
their 1.0% but the top did not. Sign-off draws each partition's current at the
point of each of its M6 pins nearest its centre, so the top's drop is that of
the grid between the M9 straps and the engine's centre (119.88 um east). The
current report of r145 showed the largest parts in the M6 pin from that point
to the nearest M7 strap (1.6 um of a 0.16 um strap, about 15 mV), its vias,
and the M8 strap from the M9 strap to that M7 strap (6 um, about 11 mV).
Three changes followed, each judged by drop runs on the new top layout:

.. list-table::
   :header-rows: 1

   * - Runs
     - Grid
     - Top drop, rev A
     - Top drop, rev B
   * - r141 to r145
     - release 2.0's: M7 0.544 um at 10.8 um, M8 1.6 at 21.0, M9 1.6 at 21.6,
       rev B engine M6 0.16 um
     - 3.25% (20.5 mV)
     - 6.61% (41.6 mV)
   * - r146, r147
     - M7 at 5.4 um, M8 at 10.5 um, M9 at 10.8 um
     - 1.70%
     - 3.15%
   * - r148, r149
     - and the rev B engine's M6 straps at 0.288 um (engine 0.83% to 0.61%)
     - 
     - 2.05%
   * - r150, r151
     - and M8 and M9 at 2.0 um, their widest
     - 1.61% (10.1 mV)
     - 1.92% (12.1 mV)

M7 carries about 6% of the top's signal demand at global route, and M8 and M9
carry none, so the denser straps cost no routing. The rev B engine with the
wider M6 straps kept 2,534 tracks of global-route overflow (1,795 before) and
routed with no marker. A first try at 2.4 um on M8 stopped at the grid
(PDN-0107, 2.0 um is the widest strap). The north pins keep clear of the denser
M7 pairs, as the floorplan generator places them.

Flat timing at SS hold
----------------------

``checks/flat_timing.tcl`` computed the worst SS hold across the partition
edges and did not judge it. It now judges setup at SS and hold at SS and FF.
Its failing case adds the path into the partition with the partition's flop
clocked 600 ps late::

    judged at slow: setup 1334.327148 hold -474.367370
    FLAT TIMING FAIL at slow on hold, flat_timing

A layout script's change now also restarts that level's layout. Before, the
grid change left the built tops standing in a working tree, which was seen
before any figure was taken from them.

First whole runs
----------------

``make signoff SIGNOFF_FLAGS=--record`` in the working tree on commit
``9b41cf6`` (r152 to r156) gave SIGNOFF PASS at all five layouts, and every
drop run passed. Three of the project's checks failed::

    FAIL check-utilization (1 s)
    FAIL check-idle_power (5 s)
    FAIL power-breakdown (1 s)

The idle power check stopped at its first step, the top bench's workload run on
the routed netlists in four states::

    ERROR cycle 4 (3750): unknown AHB or irq output

The slave's state now takes the fabric reset one edge after the synchronizer,
so ``hresp`` stayed unknown for one more fabric edge in reset. ``hresp`` is now
held low by the reset pin, as ``hreadyout`` is held high and ``irq`` low, with
the same untimed path from the pin (commit ``78bee6e``). The power breakdown
reads the idle check's results and failed with it.

The rev A engine is at 50.94% utilization, outside the band of 49.5% to 50.5%.
Its cells grew from 2,583 um2 in release 2.0 to 2,666 um2, nearly all in hold
buffers (3,052 after the clock tree and 1,610 at global route), and its outline
cannot grow by a row within the die area limit. The miss stands in
``signoff/pending``.

Clean run
---------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` on a fresh clone of
``78bee6e`` with no ``build/`` (r157 to r161) ended::

    nmt_bank-base: SIGNOFF PASS nmt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nmt_msg_engine-base: SIGNOFF PASS nmt_msg_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nmt_msg_engine-revb: SIGNOFF PASS nmt_msg_engine-revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gunwale_nmt-base: SIGNOFF PASS gunwale_nmt-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gunwale_nmt-revb: SIGNOFF PASS gunwale_nmt-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL check-utilization (1 s)
    IDLE POWER PASS: base, 14.4% of the workload's standard-cell power and 4.320 mW, at most 15% and 4.38 mW
    IDLE POWER PASS: revb, 13.6% of the workload's standard-cell power and 4.110 mW, at most 15% and 4.21 mW
    checks: status 2

Every other check passed, the drop runs and the flat timing with SS hold
among them. ``make handoff`` in the same clone passed (39, 39, 39, 43 and 43
items). The bank's and the engines' DEFs equal those of r152 to r154 byte for
byte, and the bank's equals release 2.0's (SHA-1 ``4e5097bb1bba``).

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Drop at SS
   * - ``nmt_bank-base``
     - r157
     - +34.6
     - +8.2
     - 11.06
     - 0.39%
   * - ``nmt_msg_engine-base``
     - r158
     - +21.5 (+29.2)
     - +7.3 (+5.0)
     - 6.54 (6.03)
     - 0.59%
   * - ``nmt_msg_engine-revb``
     - r159
     - +35.0 (+31.9)
     - +6.1 (+7.4)
     - 6.08 (6.12)
     - 0.61%
   * - ``gunwale_nmt-base``
     - r160
     - +30.0 (+32.9)
     - +9.6 (+6.9)
     - 59.11 (59.03)
     - 1.61%
   * - ``gunwale_nmt-revb``
     - r161
     - +27.2 (+15.7)
     - +10.0 (+9.7)
     - 59.33 (58.78)
     - 1.92%

Release 2.0's figures are in parentheses. Flat timing gave setup +33.3 and
+33.7 ps at SS, hold +35.6 and +27.4 ps at SS and +11.0 and +11.8 ps at FF.
Not run: the release run with ``--release``, which judges ``record`` against
the renewed rows. Power and drop rest on the register files' typical-only
views and are estimates.
