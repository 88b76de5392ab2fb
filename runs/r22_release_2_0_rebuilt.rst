r136 to r140: release 2.0 rebuilt on a new machine
==================================================

The build machine was replaced after the release run, and every build result
was lost with it. Release 2.0 was therefore built again from a fresh clone of
commit ``814896d``, which differs from the release commit ``30197bb`` only in
documents, run records and tool notes, with the same command, ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_CORES=4``, and an empty ``build/``. It took
72 minutes (173 on the earlier machine) and ended::

    nmt_bank-base: SIGNOFF PASS nmt_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nmt_msg_engine-base: SIGNOFF PASS nmt_msg_engine-base: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    nmt_msg_engine-revb: SIGNOFF PASS nmt_msg_engine-revb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    gunwale_nmt-base: SIGNOFF PASS gunwale_nmt-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    gunwale_nmt-revb: SIGNOFF PASS gunwale_nmt-revb: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    checks: status 0
    make signoff: SIGNOFF PASS at every level and revision, and every check passed

``record`` was judged at each level against the rows of ``runs/signoff.csv``
and passed. Every one of the 110 figures in those rows was also compared with
the new reports: 105 are equal and 5 differ only by the rounding of the
stored value (for example the bank's wire length, 131655 against 131654.596
um). The routed DEFs of the earlier release run were lost with its machine, so
the byte comparison made in the run record "release 2.0 signed off" could not
be repeated. The SHA-1 prefixes of the new DEFs are kept for the next one.

.. list-table::
   :header-rows: 1

   * - Layout
     - Run
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - Static drop
     - DEF SHA-1
   * - ``nmt_bank-base``
     - r136
     - +34.6
     - +8.2
     - 11.06
     - 0.25%
     - ``4e5097bb1bba``
   * - ``nmt_msg_engine-base``
     - r137
     - +29.2
     - +5.0
     - 6.03
     - 0.43%
     - ``1463157cfe7e``
   * - ``nmt_msg_engine-revb``
     - r138
     - +31.9
     - +7.4
     - 6.12
     - 0.51%
     - ``0ff7e65afdd1``
   * - ``gunwale_nmt-base``
     - r139
     - +32.9
     - +6.9
     - 59.03
     - 0.89%
     - ``8850a9b10474``
   * - ``gunwale_nmt-revb``
     - r140
     - +15.7
     - +9.7
     - 58.78
     - 1.86%
     - ``d39dfd978dfb``

The project's checks gave the release run's figures: idle power 4.180 mW in
both revisions (14.0% and 14.1%), flat timing passed at both corners, the rev B
pin comparison found 520 west, 293 south and no east pins in place and 390
north pins in order, and the drop through the top into the engine was 1.33%
(rev A) and 2.38% (rev B)::

    IDLE POWER PASS: base, 14.0% of the workload's standard-cell power and 4.180 mW, at most 15% and 4.38 mW
    IDLE POWER PASS: revb, 14.1% of the workload's standard-cell power and 4.180 mW, at most 15% and 4.21 mW
    FIGURE ir_path_nmt_msg_engine-revb_pct 2.38
    REV B PINS PASS
    0 checks failed

``make handoff`` in the same clone then built and checked the views of all
five layouts::

    HANDOFF VIEWS PASS nmt_bank-base: 39 passed, 0 failed
    HANDOFF VIEWS PASS nmt_msg_engine-base: 39 passed, 0 failed
    HANDOFF VIEWS PASS nmt_msg_engine-revb: 39 passed, 0 failed
    HANDOFF VIEWS PASS gunwale_nmt-base: 43 passed, 0 failed
    HANDOFF VIEWS PASS gunwale_nmt-revb: 43 passed, 0 failed

The clock arrivals, skews, drops and pin spans of the integration notes were
taken from these runs and their hand-off views, since the notes had kept
release 1.0's. The layout pictures of the five merged GDS files and the tops' congestion
maps were drawn again from these runs (``make gds-picture-LEVEL-REV``,
``congestion-gunwale_nmt-REV``, ``run-pictures``). Each equals the committed
picture pixel for pixel (``compare -metric AE`` gave 0 differing pixels), so
the files under ``runs/pictures/`` show these layouts, and they were not
committed again.
