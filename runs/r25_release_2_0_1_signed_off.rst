r167 to r176: release 2.0.1 signed off
======================================

With the engine's delay cells and its outline from rev B's routed area
(run record "r162 to r165: the rev A engine's utilization"), the rev A engine's
utilization row left ``signoff/pending`` (commit ``a435467``), and release
2.0.1 was run again from clean clones, first recording and then as a release.

Recording run
-------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_CORES=4`` on a fresh clone of
``a435467`` with no ``build/`` (r167 to r171) took 100 minutes and ended::

    nmt_bank-base: SIGNOFF PASS nmt_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nmt_msg_engine-base: SIGNOFF PASS nmt_msg_engine-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    nmt_msg_engine-revb: SIGNOFF PASS nmt_msg_engine-revb: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    gunwale_nmt-base: SIGNOFF PASS gunwale_nmt-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    gunwale_nmt-revb: SIGNOFF PASS gunwale_nmt-revb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: status 0
    make signoff: SIGNOFF PASS at every level and revision, and every check passed

Every drop run passed and all 25 of the project's checks and failing cases
passed, among them::

    UTILIZATION PASS: nmt_msg_engine-base is at 49.75%, within 49.5% to 50.5%
    UTILIZATION PASS: nmt_msg_engine-revb is at 54.83%, within 54.5% to 55.5%
    IDLE POWER PASS: base, 13.9% of the workload's standard-cell power and 4.110 mW, at most 15% and 4.38 mW
    IDLE POWER PASS: revb, 13.8% of the workload's standard-cell power and 4.070 mW, at most 15% and 4.21 mW
    FLAT TIMING PASS at slow, base

The layouts' DEFs equal those of r165 and r166 byte for byte, and the bank's
equals release 2.0's (SHA-1 ``4e5097bb1bba``). The renewed ``runs/signoff.csv``
is commit ``392b09e``. ``make handoff`` in the same clone passed (39, 39, 39,
43 and 43 items).

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` on a fresh clone of
``392b09e`` with no ``build/`` (r172 to r176) judged ``record`` against the
renewed file at every level, with nothing open, and ended::

    nmt_bank-base: SIGNOFF PASS nmt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nmt_msg_engine-base: SIGNOFF PASS nmt_msg_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nmt_msg_engine-revb: SIGNOFF PASS nmt_msg_engine-revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    gunwale_nmt-base: SIGNOFF PASS gunwale_nmt-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    gunwale_nmt-revb: SIGNOFF PASS gunwale_nmt-revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: status 0
    make signoff: SIGNOFF PASS at every level and revision, and every check passed

Its figures, drops and check results equal the recording run's. ``make
handoff`` was not run again in this clone; its layouts are those of the
recording run's, where it passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Drop at SS
     - Cells, utilization
   * - ``nmt_bank-base``
     - r172
     - +34.6
     - +8.2
     - 11.06
     - 0.39%
     - 18,356, 52.67%
   * - ``nmt_msg_engine-base``
     - r173
     - +22.1 (+21.5)
     - +9.2 (+7.3)
     - 5.88 (6.54)
     - 0.54% (0.59%)
     - 16,907 (18,827), 49.75% (50.94%)
   * - ``nmt_msg_engine-revb``
     - r174
     - +39.4 (+35.0)
     - +8.7 (+6.1)
     - 5.75 (6.08)
     - 0.57% (0.61%)
     - 17,139 (17,850), 54.83% (55.01%)
   * - ``gunwale_nmt-base``
     - r175
     - +11.2 (+30.0)
     - +8.8 (+9.6)
     - 58.71 (59.11)
     - 1.83% (1.61%)
     - 17,575 (16,704)
   * - ``gunwale_nmt-revb``
     - r176
     - +56.1 (+27.2)
     - +9.8 (+10.0)
     - 58.52 (59.33)
     - 1.94% (1.92%)
     - 17,456 (17,593)

The first layout of release 2.0.1 (r157 to r161) is in parentheses. The power
of the tops counts every level. The engine's cells fell with the smaller hold
repair, and so did its power. The rev A top's worst setup path is the
func-mode path from ``scan_in[74]`` on the south edge to the engine's scan port
(+11.2 ps), which flat timing also reads as the worst crossing (+9.6 ps at SS).
Flat timing gave setup +9.6 and +57.9 ps at SS, hold +17.4 and +43.6 ps at SS
and +11.9 and +17.7 ps at FF. The drop through the top into the engine is 2.37%
and 2.51%. Power and drop rest on the register files' typical-only views and
are estimates.
