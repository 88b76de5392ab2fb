# Gunwale-NMT

Gunwale-NMT is the near-memory scratchpad and message block of one tile of a
graph-analytics processor. It serves loads, stores, line reads, atomics
(32- and 64-bit add, signed and unsigned minimum and maximum, swap,
compare-and-swap, OR and AND) and fences from two core ports and from the
mesh, holds a 16 KB scratchpad in four banks of four 128x64 SRAMs, and
exchanges 128-bit flits with the tile's router on a request network and a
response network, with credits per virtual network. An AHB-Lite slave on a
400 MHz fabric clock holds the owner map, thresholds, counters and fence
status. The block is built in the ASAP7 PDK for 1.1 GHz (909 ps) at the SS
corner (0.63 V, 100 C), with hold closed at FF, and is hardened as four
instances of the bank partition `nmt_bank`, one message engine
`nmt_msg_engine` and the top `gunwale_nmt`. Rev A keeps the base outline,
315.36 x 196.83 um. Rev B gives up a 3.51 um strip of the north edge, all of it
from the engine's height.

![The routed tile of release 2.0.1, rev A, drawn from its merged GDS: four banks along the south edge, the engine along the north edge, the spine of crossbars between them](runs/pictures/gunwale_nmt_base_gds.png)

## Status

Release 2.0.1, commit `392b09e`, is **signed off**. It mends two faults and two
analyses of release 2.0: the engine's response link sends one flit on each
credit, the register slave takes the fabric reset from one register so that a
cut core-register access is never mixed, the static drop of every level is
analysed at SS with each SRAM at 2 mW more than its workload share (the top's
grid was made denser for it), and the flat timing check judges hold at SS too.
The engine's hold repair also takes delay cells, and the engine's width now
follows rev B's routed area, which brought the rev A engine back into its
utilization band. The bank's layout is release 2.0's. One `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone of `392b09e` with no `build/` gave
SIGNOFF PASS at all five levels and revisions with nothing open, passed every
drop run and every project check (runs r172 to r176), and `signoff/pending` is
empty. The recording run before it, on `a435467` with the same layouts, gave the
same verdicts (r167 to r171), and `make handoff` in its clone built and checked
both revisions' views (run record "release 2.0.1 signed off"); it was not run again in the release clone, whose layouts are the same.

Release 2.0, commit `30197bb`, is the release before it (doc/release.rst).
Release 1.3 is commit `f9c8002`, release 1.2 commit `893e0c6`, release 1.1
commit `c516775` (figures from `c693a56`) and release 1.0 commit `493321a`
(figures from `e592e67`). `tb/pending` is empty. The register files have
typical-only views, so the figures that rest on them are estimates.

What stays open besides: the least hold slack is +8.2 ps, in the bank; the rev B
top's drop is 1.94% of its 2.0% share at SS; the rev B engine's global route
keeps about 5,100 tracks of overflow at its least height, all cleared by the
detailed route; the mutants that survive change no port in functional mode,
and a scan capture test or an SRAM power test would be needed to catch the
test-pin and power-saving ones; the static drop was analysed without the
chip's bump map.

| Level | Die (um) | Die area (um2) | Utilization (target) |
|---|---|---|---|
| `nmt_bank` | 75.60 x 116.10 | 8,777.2 | 52.7% (53%) |
| `nmt_msg_engine`, rev A | 204.336 x 39.15 | 7,999.8 | 49.8% (50%) |
| `nmt_msg_engine`, rev B | 204.336 x 35.64 | 7,282.5 | 54.8% (55%) |
| `gunwale_nmt`, rev A | 315.36 x 196.83 | 62,072.3 | |
| `gunwale_nmt`, rev B | 315.36 x 193.32 | 60,965.4 | |

## Targets against measured results

The figures are those of release 2.0.1's release run (whole runs r172 to r176
and the drop runs beside them) and the project's checks that ended it, with
release 2.0's in parentheses where the change moved them (run record "release
2.0.1 signed off"). Estimates are marked.

| Target (specification) | `nmt_bank` | `nmt_msg_engine` (rev A / rev B) | `gunwale_nmt` (rev A / rev B) | Source |
|---|---|---|---|---|
| Setup at SS, 909 ps with 27 ps uncertainty and 5% OCV | +34.6 ps | +22.1 / +39.4 ps (+29.2 / +31.9) | +11.2 / +56.1 ps (+32.9 / +15.7) | whole sign-off runs |
| Hold at SS and FF, 8 ps uncertainty | +8.2 ps | +9.2 / +8.7 ps (+5.0 / +7.4) | +8.8 / +9.8 ps (+6.9 / +9.7) | whole sign-off runs |
| Forwarding loop, one cycle, at least +15 ps at sign-off (release 2.0) | +53.1 ps | | | bank's whole run |
| Workload power at most 78.6 mW (release 2.0) | 11.06 mW | 5.88 / 5.75 mW (6.03 / 6.12) | 58.71 / 58.52 mW (59.03 / 58.78), estimate | whole sign-off runs |
| Port budgets, uncertainty, derates (sdc, constrained, exceptions) | pass | pass / pass | pass / pass | whole sign-off runs |
| Slew, capacitance, fanout | pass | pass / pass | pass / pass | whole sign-off runs |
| DRC, LVS | pass, pass | pass, pass | pass, pass | whole sign-off runs |
| Static IR drop at SS (0.63 V), each SRAM at 2 mW more than its workload share, 1.0% per partition, 2.0% top, 3% per rail | 0.39% | 0.54% / 0.57% | 1.83% / 1.94% (with the engine 2.37% / 2.51%) | drop runs, `make check-ir_share` |
| SLVT at most 25% of cells | 4.2% | 3.2% / 0.6% | 3.2% / 0.8% | `make check-vt_mix` |
| Utilization: bank 53%, engine 50% (55% rev B), within 0.5 points | 52.67% | 49.75% / 54.83% (49.90% / 55.02%) | | `make check-utilization` |
| Plain channels at most 12 um | | | 4.32 / 4.32 um | `make check-channels` |
| Bank latency at most 7 cycles | 3 | | | bank bench |
| One request per cycle per bank | 100% | | 100% per source | benches |
| One flit per cycle each way per network, also with a router buffer of 4 | | | 100%, and 401 flits in 401 cycles at a buffer of 4 | top bench |
| Idle power at most 15% of the workload's, and at most release 1.3's in mW | | | 13.9%, 4.11 mW / 13.8%, 4.07 mW (limits 4.38 / 4.21 mW), estimate | `make check-idle_power` |
| Flat timing across the hierarchy, setup at SS, hold at SS and FF | | | +9.6, +17.4, +11.9 ps / +57.9, +43.6, +17.7 ps | `make check-flat_timing` |
| Rev B pins: kept edges unchanged, north order kept, same bank GDS | | | pass | `make check-revb_pins` |
| Stage report of each routed layout | pass | pass / pass | pass / pass | `make check-report_stage` |
| Outline (die area limit) | 8,777.2 um2 (9,420) | 7,999.8 um2 (8,350) | 62,072.3 um2 (66,000) | whole sign-off runs |
| Coverage of the RTL, lines / branches | 100% / 100% | 100% / 100% | 100% / 100% | whole sign-off runs |
| Sign-off verdict, release run (`--release`) | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | runs r172 to r176 |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the
benches of every level in sign-off's bench check, the mutant and coverage
checks, the flow through global placement of `nmt_bank` with the floorplan and
scan check and an equivalence proof of its netlist, `signoff run --early`
on every level, and the fabric reset bench of the register slave
(`make tb-fabric-reset`). `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | The checks above, in about 20 minutes |
| `make signoff` | Every level from a clean checkout to GDS, ECO rounds included, the whole `signoff run` of each layout (partitions side by side, each top after its partitions), a drop run of each layout at SS with every SRAM at 2 mW more than its workload share (`signoff/LEVEL_drop.toml`, power and drop alone), and the project's own checks; it prints each verdict and each step's time |
| `make checks` | The project's own checks on the routed layouts: scan flush, four-state reset (with every register clock gate's edges in reset), Vt mix, utilization, channels, IR share, flat timing, idle power (share and mW), the power breakdown by level and group, rev B pins, stage reports |
| `make gates-LEVEL-REV` | Clock-gating setup and hold of every clock gate at SS and FF, and the bank's forwarding loop, on the routed layout |
| `make handoff` | The hand-off views into `build/handoff/`: merged GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF per corner, SDC per mode and pin orders per edge, each set checked against its layout |
| `make model` | The two Murphi models and their deliberately broken copies (needs the Debian package rumur) |
| `make help` | The layout targets of each level and revision |

The required tools are the machine's `signoff` command, which is the project's
sign-off and the only source of a SIGNOFF PASS, the synthesis, place-and-route,
simulation and equivalence programs named in `tools/README.rst`,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, Yosys, KLayout and
ImageMagick (for the committed pictures). Nothing of the kit is copied into
the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `bank/`, `msg/`, `top/` |
| `tb/` | The bank bench, the top bench and the simulation models of the SRAMs and the clock gate |
| `model/` | The Python reference model and the generator of the top bench's directed cases |
| `murphi/` | The message protocol and bank pipeline models |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | Floorplan generator, power grid, scan, clock tree, ECO, hand-off, picture and report scripts, per-level settings |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence programs |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, the locked limits and the open items |
| `checks/` | The project's own checks of the targets that sign-off does not measure |
| `doc/` | The specification, interface, partitions, floorplan, constraints, verification, design review, integration notes and release notes |
| `runs/` | The run table, the run records and the layout pictures |
