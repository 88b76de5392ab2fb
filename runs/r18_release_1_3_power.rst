r112 to r115: release 1.3's power on the locked workload, by level and group
============================================================================

Release 2.0's power targets are set against release 1.3 (commit ``f9c8002``)
with every level on the locked workload (implementation plan, Release 2.0;
design review, Release 2.0, P3). Release 1.3's tapeout set is ECO 1's bank and
tops with release 1.2's engine. The bank's run (r109) and the tops' runs (r110,
r111) already used ECO 1's patched benches, which are the locked ones, but the
engine's figures come from release 1.2's runs (r105, r106) on the frozen bench:
5,180 cycles without the hot word of mixed atomics, against 6,285 to 6,286.
The engine's power was therefore measured again, and the tile's power was
broken down by level and group for both windows of the idle power check.

What was run
------------

Nothing was laid out again. The layouts are those of release 1.3's clean run
(``build/eco1/nmt_bank/base``, ``build/eco1/gunwale_nmt/{base,revb}`` and
``build/flow/nmt_msg_engine/results/asap7/nmt_msg_engine/{base,revb}``), in a
build folder whose routed DEFs equal that run's byte for byte, used from a
scratch clone of ``f9c8002``. Its ``build/eco1/src`` equals a fresh application
of ``eco/eco1.patch`` to the clone, and its ``tb/`` is the locked bench. In the
clone only, ``designs/nmt_msg_engine.json`` was pointed at that patched copy the
way ``designs/eco1_gunwale_nmt.json`` is: its RTL and bench files under
``build/eco1/src`` (the engine's own RTL is unchanged there, and the package
gains ``OP_OR`` and ``OP_AND``), the include folder, the cases file
``tests/cases/eco1_top_directed.hex`` with its ``+cases`` plusarg, and the
patched model. Then, one command for each revision (shown for rev A)::

    signoff run signoff/nmt_msg_engine.toml --only power -D variant=base -j 4 \
      --out build/signoff-runs/locked-nmt_msg_engine-base
    signoff run signoff/eco1_gunwale_nmt.toml --only power -D variant=base \
      -D engine_signoff=build/signoff-runs/locked-nmt_msg_engine-base -j 4 \
      --out build/signoff-runs/locked-gunwale_nmt-eco1-base
    make check-idle_power-eco1-base
    python3 checks/power_breakdown.py --work build/checks/idle_power/eco1-base \
      --name gunwale_nmt-eco1-base --rst build/checks/idle_power/eco1-base/breakdown.rst

The idle check and the breakdown ran with this branch's ``checks/power.tcl``,
``checks/idle_power.py`` and ``checks/power_breakdown.py`` copied over the
clone's, whose first two were otherwise the same files. ``make -n`` showed that
the idle check would write only the stage views (netlist, DEF and parasitics
from each routed database) and the cell models.

Sign-off's power on the locked workload
---------------------------------------

Both engine runs passed ``power`` on the locked bench, whose workload passed
with every rate at 100%::

    FIGURE hot_atomics_rate_pct 100
    FIGURE cycles 6286
    BENCH PASS
    PASS  power        3 of 3 items passed, 370 s
    figures: power_mw=6.0912

The top did not count the engine's power-only runs. It counted each bank with
r109 and the engine with its Liberty view alone, which carries no power::

    PASS  power        4 of 4 items passed, 384 s
            note: each nmt_bank counts with the 18.21 mW of its own run
            note: the power of nmt_msg_engine is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
    figures: power_mw=81.658

and 81.180 mW in rev B. The note gives no reason. The engine's runs are on the
same GDS, but their verdict is SIGNOFF PARTIAL, and a partition counts at the
top only with a run that says PASS (release 1.3's record saw the same with
reports copied from other builds). Sign-off's own tile figure on the locked
workload therefore needs whole engine runs in this build, which were not made.
The tile figures below add the engine's locked run to the top's figure. The
top's own share (81.658 - 4 x 18.21 = 8.82 mW in rev A, 8.34 mW in rev B)
equals that of r110 and r111, whose workload was already the locked one, so
the engine's run is the only change.

.. list-table::
   :header-rows: 1

   * - Level
     - Release 1.3 as signed off (mW)
     - Locked workload (mW)
     - Source on the locked workload
   * - ``nmt_bank`` (each, both revisions)
     - 18.21
     - 18.21
     - r109, already on the patched bank bench
   * - ``nmt_msg_engine`` rev A
     - 6.03 (r105)
     - 6.09
     - r112
   * - ``nmt_msg_engine`` rev B
     - 6.22 (r106)
     - 6.29
     - r113
   * - Tile rev A
     - 87.69 (r110)
     - 87.75
     - r114 (81.66) plus r112
   * - Tile rev B
     - 87.40 (r111)
     - 87.47
     - r115 (81.18) plus r113

Power is sign-off's at TT over the sustained part of the workload run (240 to
5,204 ns). Every figure rests on the register files' typical-only views, so it
is an estimate. On the locked bench the engine draws 0.33 mW more in its SRAMs
and 0.27 mW less in its other cells, over a window that adds the hot atomics
and their network source at one flit per cycle.

Targets for release 2.0
-----------------------

The tile's workload power must be at most 78.6 mW (10% below release 1.3's
lower figure, 87.40 mW in rev B) and at most 90% of release 1.3's figure on the
locked workload, whichever is lower.

.. list-table::
   :header-rows: 1

   * - Revision
     - Release 1.3, locked workload (mW)
     - 90% of it (mW)
     - Fixed target (mW)
     - Target for release 2.0 (mW)
   * - A
     - 87.75
     - 78.97
     - 78.6
     - 78.6
   * - B
     - 87.47
     - 78.72
     - 78.6
     - 78.6

At both revisions 78.6 mW is the lower bound. These are estimates, and the
90% figures rest on the derived tile figures above.

Breakdown by level and group
----------------------------

The breakdown comes from the idle power check, not from sign-off: the top
bench's workload run is simulated on the stage netlists, and each window's
activity is read at TT with the extracted parasitics of every level. Each
session also writes every leaf cell's power, and the cells sum to within 0.07%
of the session's own total. Tap cells (11,204 in rev A, 11,104 in rev B) have no
Liberty view and draw no power there. The banks carry the top bench's traffic
here, about 12.3 mW each, where sign-off's 18.21 mW is the workload of the
bank's own bench.

The gated bank registers are the groups that release 2.0 gates: the request
queue's store (``u_queue.entries``, 3,726 flops), its head register
(``u_queue.held_entry``, 162) and the response FIFO's store
(``u_response.entries``, 608), 4,496 flops in each bank. Release 1.3 has no
gate that drives only these, so the root gates count as clock tree. A cell
is clock tree when it is a clock gate or drives a pin that the timing engine
places in a clock's network.

.. table:: Workload window, gunwale_nmt-eco1-base, 117585 cells (mW)

   ==========================  ===============  ============  ========  ==============  ======
   Group (mW)                  gunwale_nmt own  nmt_bank (4)  per bank  nmt_msg_engine  tile
   ==========================  ===============  ============  ========  ==============  ======
   Gated bank registers        0.000            16.091        4.023     0.000           16.091
   Other registers             3.103            5.982         1.496     1.897           10.982
   Clock tree                  1.583            10.255        2.564     0.818           12.655
   Logic                       4.421            5.528         1.382     1.927           11.875
   SRAMs                       0.000            11.332        2.833     1.536           12.869
   Total                       9.106            49.189        12.297    6.177           64.472
   Standard cells              9.106            37.857        9.464     4.641           51.604
   Leakage (standard cells)    0.034            0.119         0.030     0.032           0.185
   Leakage share of total (%)  0.37             0.24          0.24      0.52            0.29
   ==========================  ===============  ============  ========  ==============  ======

.. table:: Idle window, gunwale_nmt-eco1-base, 117585 cells (mW)

   ==========================  ===============  ============  ========  ==============  =====
   Group (mW)                  gunwale_nmt own  nmt_bank (4)  per bank  nmt_msg_engine  tile
   ==========================  ===============  ============  ========  ==============  =====
   Gated bank registers        0.000            0.052         0.013     0.000           0.052
   Other registers             0.520            0.013         0.003     0.380           0.912
   Clock tree                  0.535            0.005         0.001     0.360           0.900
   Logic                       1.768            0.066         0.017     0.681           2.515
   SRAMs                       0.000            2.062         0.516     0.773           2.836
   Total                       2.822            2.199         0.550     2.194           7.215
   Standard cells              2.822            0.137         0.034     1.420           4.379
   Leakage (standard cells)    0.039            0.137         0.034     0.036           0.212
   Leakage share of total (%)  1.38             6.22          6.22      1.63            2.93
   ==========================  ===============  ============  ========  ==============  =====

.. table:: Workload window, gunwale_nmt-eco1-revb, 117418 cells (mW)

   ==========================  ===============  ============  ========  ==============  ======
   Group (mW)                  gunwale_nmt own  nmt_bank (4)  per bank  nmt_msg_engine  tile
   ==========================  ===============  ============  ========  ==============  ======
   Gated bank registers        0.000            16.091        4.023     0.000           16.091
   Other registers             3.124            5.982         1.496     1.834           10.940
   Clock tree                  1.425            10.255        2.564     0.938           12.617
   Logic                       4.055            5.525         1.381     2.059           11.639
   SRAMs                       0.000            11.332        2.833     1.536           12.868
   Total                       8.604            49.186        12.297    6.366           64.156
   Standard cells              8.604            37.854        9.463     4.830           51.288
   Leakage (standard cells)    0.030            0.119         0.030     0.027           0.176
   Leakage share of total (%)  0.34             0.24          0.24      0.43            0.27
   ==========================  ===============  ============  ========  ==============  ======

.. table:: Idle window, gunwale_nmt-eco1-revb, 117418 cells (mW)

   ==========================  ===============  ============  ========  ==============  =====
   Group (mW)                  gunwale_nmt own  nmt_bank (4)  per bank  nmt_msg_engine  tile
   ==========================  ===============  ============  ========  ==============  =====
   Gated bank registers        0.000            0.052         0.013     0.000           0.052
   Other registers             0.519            0.013         0.003     0.384           0.916
   Clock tree                  0.506            0.005         0.001     0.457           0.968
   Logic                       1.382            0.066         0.017     0.828           2.276
   SRAMs                       0.000            2.062         0.516     0.773           2.836
   Total                       2.407            2.199         0.550     2.442           7.048
   Standard cells              2.407            0.137         0.034     1.669           4.212
   Leakage (standard cells)    0.034            0.137         0.034     0.030           0.201
   Leakage share of total (%)  1.40             6.22          6.22      1.25            2.85
   ==========================  ===============  ============  ========  ==============  =====

The gated groups' own flops draw 4.02 mW in each bank at TT. Their share of
the bank's clock tree, which draws 2.56 mW in all, is counted under clock
tree. Standard-cell leakage is 0.29% of the workload's power in rev A and
0.27% in rev B, below the 1% expected at the typical corner. At idle the root
gates hold the banks still, and the top's own cells and the engine draw nearly
all of the standard-cell power.

Idle power
----------

.. list-table::
   :header-rows: 1

   * - Revision
     - Idle, standard cells (mW)
     - Workload, standard cells (mW)
     - Idle share (limit 15%)
   * - A
     - 4.38
     - 51.6
     - 8.5%
   * - B
     - 4.21
     - 51.3
     - 8.2%

Both checks ended with ``IDLE POWER PASS``, at the same shares as release 1.3's
run (r17)::

    FIGURE idle_power_mw 4.380
    FIGURE idle_power_pct 8.5
    IDLE POWER PASS: eco1-base, 8.5% of the workload's standard-cell power, at most 15%
    idle standard-cell power 4.379 mW, 8.5% of the workload's 51.604 mW (the sessions' own reports: 4.380 and 51.600 mW)

The figures are estimates (typical-only SRAM views, activity without cell
delays). Release 2.0's idle figure in mW is to be held against these, 4.38 mW
in rev A and 4.21 mW in rev B, which the same check measured. The plan's
figure of about 6.1 mW (8.5% of 72.1 mW) is not the check's: its workload
standard-cell power is 51.6 mW.

Not run
-------

- Whole runs of the engine on the locked bench, about 40 minutes each, so the
  tile's figure on the locked workload is derived as above and not sign-off's
  own.
- Static IR drop at the locked workload: the runs were power only.
- The bank was not run again, since r109 already used its locked bench.
- ``make power-breakdown-base`` and ``-revb`` were run through this branch's
  Makefile on the clone's check folders, with the same results. The clone's
  own Makefile predates the target, so the script was run there by hand.
