r126 to r130: release 2.0's layouts signed off, before and after
================================================================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` on commit ``e88050b``
(the layouts of run record "release 2.0, the gated bank and the new tile laid
out"; the RTL freeze at ``0755277`` changed only documents), in the working
build:
five whole runs, each recording its figures into ``runs/signoff.csv``, then
the project's checks. It ended::

    nmt_bank-base: SIGNOFF PASS nmt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nmt_msg_engine-base: SIGNOFF PASS nmt_msg_engine-base: 28 passed; ...
    nmt_msg_engine-revb: SIGNOFF PASS nmt_msg_engine-revb: 28 passed; ...
    gunwale_nmt-base: SIGNOFF PASS gunwale_nmt-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gunwale_nmt-revb: SIGNOFF PASS gunwale_nmt-revb: 29 passed; ...
    checks: status 0

``record`` is not judged in a run that records, and these runs are not a
release: the clean run from a fresh clone with ``--release`` is still to be
made. The partitions' runs took 18 to 34 minutes and the tops' 88 minutes
each, side by side. The tile's power goal (at most 78.6 mW, in
``signoff/gunwale_nmt.toml``) passed at both revisions.

Before and after
----------------

Release 1.3's figures are those of its tapeout set (ECO 1's bank and tops,
release 1.2's engine; r109 to r111, r105, r106), with power on the locked
workload (run record "release 1.3's power on the locked workload", r112 to
r115, where the tile's figure is derived from the engine's power-only runs).
Power and drop rest on typical-only SRAM views and are estimates. Slack is in
ps at sign-off: setup at SS, hold at the worst corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nmt_bank``
     - ``nmt_msg_engine`` rev A / rev B
     - ``gunwale_nmt`` rev A / rev B
   * - Workload power, sign-off (mW)
     - 18.21 → 11.06
     - 6.09 / 6.29 → 6.03 / 6.12
     - 87.75 / 87.47 → 59.03 / 58.78
   * - Idle standard-cell power, the project's check (mW, share)
     -
     -
     - 4.38, 8.5% / 4.21, 8.2% → 4.18, 14.0% / 4.18, 14.1%
   * - Synthesized cells
     - 17,438 → 11,676
     - 11,491 → 11,491
     - 10,798 → 10,803
   * - Placed cells
     - 20,566 → 18,356
     - 18,355 / 18,446 → 18,070 / 18,014
     - 16,742 / 16,765 in 2.0
   * - Outline (um)
     - 77.76 x 119.88 → 75.60 x 116.10
     - 205.2 x 40.23 / 36.72 → 205.2 x 40.23 / 36.45
     - 324.0 x 201.69 / 198.18 → 315.36 x 197.91 / 194.13
   * - Die area (um²)
     - 9,321.9 → 8,777.2
     - 8,255.2 / 7,534.9 → 8,255.2 / 7,479.5
     - 65,347.6 / 64,210.3 → 62,412.9 / 61,220.8
   * - Utilization
     - 53.3% → 52.7%
     - 50.2% / 55.3% → 49.9% / 55.0%
     -
   * - Setup (ps)
     - +6.3 → +34.6
     - +40.0 / +25.2 → +29.2 / +31.9
     - +51.1 / +66.9 → +32.9 / +15.7
   * - Hold (ps)
     - +9.1 → +8.2
     - +8.9 / +7.8 → +5.0 / +7.4
     - +9.6 / +9.6 → +6.9 / +9.7
   * - Forwarding loop, setup at SS (ps)
     - +6.3 → +53.1
     -
     -
   * - Static drop
     - 0.34% → 0.25%
     - 0.40% / 0.60% → 0.43% / 0.51%
     - 1.13% / 1.41% → 0.89% / 1.86%
   * - Wire length (um)
     - 156,376 → 131,655
     - 167,061 / 144,436 → 168,224 / 146,430
     - 363,913 / 355,682 → 367,751 / 362,070
   * - Global route overflow (tracks)
     - 11 → 8
     - 962 / 1,679 → 805 / 1,795
     - 290 / 22 → 253 / 36

The tile's power fell by 32.7% in rev A and 32.8% in rev B, against the
target of at most 78.6 mW (the lower of 78.6 mW and 90% of release 1.3 on the
locked workload, 78.97 and 78.72 mW). Each bank draws 7.15 mW less. The idle
figure in mW fell a little (4.18 against 4.38 and 4.21 mW), and its share rose
to 14.0% and 14.1% because the workload's standard-cell power fell from 51.6 to
29.9 mW; the limit is 15%.

Power by group
--------------

Sign-off's own groups for the bank (mW)::

    release 1.3 (r109): sequential 8.236, clock 3.283, combinational 2.997, macro 3.693, leakage 0.546
    release 2.0 (r126): sequential 3.508, clock 1.238, combinational 2.623, macro 3.692, leakage 0.555

The project's breakdown (``make power-breakdown``, from the idle check's cell
tables, typical corner, mW), rev A, the whole tile:

.. list-table::
   :header-rows: 1

   * - Group
     - Workload, 1.3
     - Workload, 2.0
     - Idle, 1.3
     - Idle, 2.0
   * - The bank's gated groups (four banks)
     - 16.091
     - 2.077
     - 0.052
     - 0.053
   * - Other registers
     - 10.982
     - 10.866
     - 0.912
     - 0.912
   * - Clock tree (the banks' part)
     - 12.655 (10.255)
     - 5.547 (3.207)
     - 0.900
     - 0.882
   * - Logic
     - 11.875
     - 11.456
     - 2.515
     - 2.341
   * - SRAMs
     - 12.869
     - 12.862
     - 2.836
     - 2.836
   * - Total
     - 64.472
     - 42.807
     - 7.215
     - 7.023
   * - Standard-cell leakage (share of total)
     - 0.185 (0.29%)
     - 0.236 (0.55%)
     - 0.212
     - 0.262

Rev B gives the same picture (workload 42.5 mW in 2.0 against 64.2 mW). The
gated groups and their clock branches account for the saving: 14.0 mW of
register power and 7.0 mW of the banks' clock tree. Leakage of the standard
cells stays at 0.55% of the workload's power at the typical corner, below the
1% that the plan expects. Sign-off's leakage figure for the bank (0.555 mW,
5% of its power) holds the register files' Liberty leakage too. The check's
totals differ from sign-off's because it counts the SRAMs from their
Liberty alone and annotates every pin from its own simulation.

Review findings
---------------

P1. The response head register stays on the free clock. Every gate's
clock-gating checks (``make gates-nmt_bank-base`` on r117, the layout signed
off here) passed: worst enable setup +71.7 ps at SS (a queue store entry) and
+228.8 ps at FF, worst enable hold +83.4 ps at FF. Sign-off's worst paths of
the bank::

    Startpoint: rsp_ready (input port clocked by clk_core)
    Endpoint: u_response.count[2]$_SDFF_PP0_
                                            0.0346   slack (MET)
    Startpoint: u_execute.execute_bypass[0]$_DFF_P_
    Endpoint: u_execute.result_data[29]$_DFF_P_
                                            0.0531   slack (MET)

and at FF, hold between store entries on the scan path, whose gated clocks
differ::

    Startpoint: u_queue.g_store[15].entry[140]$_DFF_P_
    Endpoint: u_queue.g_store[21].entry[140]$_DFF_P_
                                            0.0082   slack (MET)

The skew at the bank's port registers passed sign-off's clocks check
(port skew 21.9 ps, clock skew 28.7 ps).

P2. The four-state reset check passed on the RTL, the synthesized netlists and
both routed tiles, with every one of the 169 register clock gates giving at
least 8 edges in reset, and the top bench's four-state reset runs passed.

P3. The engine's runs here use the locked bench: 6.03 and 6.12 mW, against
6.09 and 6.29 mW for release 1.3's engine on the same bench.

P4. The byte comparison is in the previous record.

The project's checks
--------------------

Every check of ``make checks`` passed, each failing case first: scan flush
(16 chains of at most 351 flops in the bank, 16 of at most 229 in the engine,
90 at the tile), four-state reset, Vt mix (SLVT 4.2%, 2.3% / 0.5%, 1.6% /
1.6%), utilization (52.67%, 49.90%, 55.02%), channels (4.32 um, spine
38.10 um), IR share (top with the engine 1.33% and 2.38%, with a bank 1.14%
and 2.11%), flat timing (setup +42.3 / +47.8 ps at SS, hold +14.3 / +12.0 ps at
FF across the partitions' edges), rev B pins, idle power and the breakdown,
and the stage reports. ``make handoff`` built and checked all five view sets.

Mutants that survive
--------------------

The bars passed at every level: 28 of 30 and 19 of 20 in the bank, 29 of 30
and 19 of 20 in the engine, 26 of 30 and 19 of 20 at the tops. New among them
is the bank's control mutant that drops the reset term of a store entry's gate
enable: the locked bank bench cannot see it, since an entry is always written
before it is read, and the four-state reset check, which counts each gate's
edges in reset, fails that fault. The rest are the known kinds: SRAM read
enables held on (an SRAM power test would see them), a test pin held off, a
root gate held open and the bank's ``busy`` term lost.

Not run
-------

The release run (``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone)
was not made. The top's engine hold of +5.0 ps is the least of the five, and
flat timing read +14.3 ps across the engine's edge at FF.
