r131 to r135: release 2.0 signed off
====================================

Release 2.0 is commit ``30197bb``. Its clean run is ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=4`` on a fresh clone of that commit with
no ``build/``: every level synthesized and laid out from RTL, the five whole
runs as releases, with ``lock`` and ``record`` judged at each (``record``
against the rows that r126 to r130 wrote), ``levels`` and the power goal at the
tops, then the project's checks. It took 173 minutes and ended::

    nmt_bank-base: SIGNOFF PASS nmt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nmt_msg_engine-base: SIGNOFF PASS nmt_msg_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nmt_msg_engine-revb: SIGNOFF PASS nmt_msg_engine-revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    gunwale_nmt-base: SIGNOFF PASS gunwale_nmt-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    gunwale_nmt-revb: SIGNOFF PASS gunwale_nmt-revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: status 0

Every routed DEF of the run equals, byte for byte, those of r126 to r130, so
the figures of the run record "release 2.0's layouts signed off" stand for the
release, its before-and-after table among them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Verdict (release)
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Static drop
   * - ``nmt_bank-base``
     - r131
     - SIGNOFF PASS
     - +34.6
     - +8.2
     - 11.06
     - 0.25%
   * - ``nmt_msg_engine-base``
     - r132
     - SIGNOFF PASS
     - +29.2
     - +5.0
     - 6.03
     - 0.43%
   * - ``nmt_msg_engine-revb``
     - r133
     - SIGNOFF PASS
     - +31.9
     - +7.4
     - 6.12
     - 0.51%
   * - ``gunwale_nmt-base``
     - r134
     - SIGNOFF PASS
     - +32.9
     - +6.9
     - 59.03
     - 0.89%
   * - ``gunwale_nmt-revb``
     - r135
     - SIGNOFF PASS
     - +15.7
     - +9.7
     - 58.78
     - 1.86%

The project's checks in the same run::

    PASS check-scan_flush-case (9 s)
    PASS check-reset_four_state-case (2 s)
    PASS check-vt_mix-case (0 s)
    PASS check-utilization-case (1 s)
    PASS check-channels-case (1 s)
    PASS check-ir_share-case (1 s)
    PASS check-idle_power-case (2 s)
    PASS check-power_breakdown-case (1 s)
    PASS check-flat_timing-case (1 s)
    PASS check-revb_pins-case (0 s)
    PASS check-handoff_views-case (8 s)
    PASS check-scan_flush (69 s)
    PASS check-reset_four_state (1 s)
    PASS check-reset_four_state-synth (2 s)
    PASS check-reset_four_state-layout (5 s)
    PASS check-reset_four_state-bench (2 s)
    PASS check-vt_mix (9 s)
    PASS check-utilization (2 s)
    PASS check-channels (1 s)
    PASS check-ir_share (2 s)
    PASS check-flat_timing (29 s)
    PASS check-revb_pins (31 s)
    PASS check-idle_power (695 s)
    PASS power-breakdown (5 s)
    PASS check-report_stage (24 s)

``make handoff`` in the same clone built and checked the views of all five
layouts (``hand-off views of nmt_bank-base nmt_msg_engine-base nmt_msg_engine-revb gunwale_nmt-base gunwale_nmt-revb in build/handoff, every set checked``), and ``check-revb_pins`` above compared the two
revisions' tops.

Figures that rest on the register files' typical-only views (power, drop) are
estimates.
