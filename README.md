# Gunwale-NMT

Gunwale-NMT is the near-memory scratchpad and message block of one tile of a
graph-analytics processor. It serves loads, stores, line reads, atomics
(32- and 64-bit add, signed and unsigned minimum and maximum, swap,
compare-and-swap) and fences from two core ports and from the mesh, holds a
16 KB scratchpad in four banks of four 128x64 SRAMs, and exchanges 128-bit
flits with the tile's router on a request network and a response network, with
credits per virtual network. An AHB-Lite slave on a 400 MHz fabric clock holds
the owner map, thresholds, counters and fence status. The block is built in the
ASAP7 PDK for 1.1 GHz (909 ps) at the SS corner (0.63 V, 100 C), with hold
closed at FF, and is hardened as four instances of the bank partition
`nmt_bank`, one message engine `nmt_msg_engine` and the top `gunwale_nmt`.
Rev A keeps the base outline, 324.0 x 201.69 um. Rev B gives up a 3.51 um strip
of the north edge, all of it from the engine's height.

![The routed tile of release 1.3, rev A, drawn from its merged GDS: four banks along the south edge, the engine along the north edge, the spine of crossbars between them, and the cells added by ECO 1 marked in red](runs/pictures/gunwale_nmt_base_eco1_gds.png)

## Status

The tree is release 2.0 in progress and is **not signed off**: ECO 1's atomic
OR and AND are now part of the RTL, model and benches, and the bank's request
queue and response FIFO get local clock gates to cut the workload's power.
Release 1.3 below is built again from its own commit, `f9c8002`, with `make
signoff` and `make handoff` there, since this tree no longer holds ECO 1's
patch, layout scripts or configurations.

Release 1.3, commit `f9c8002` (layouts and figures from the same commit), is
release 1.2 with ECO 1, fetch-and-OR and fetch-and-AND, edited into the routed
bank and both tops. Its clean `make signoff SIGNOFF_FLAGS=--release` gave
**SIGNOFF PASS** at every frozen level and revision (`nmt_bank`,
`nmt_msg_engine` rev A and rev B, `gunwale_nmt` rev A and rev B) and at every
ECO configuration (`nmt_bank-eco1`, `gunwale_nmt-eco1-base`,
`gunwale_nmt-eco1-revb`), with `lock` and `record` judged at all eight,
`levels` at the tops and `frozen` and the ECO's goals at the ECO levels (runs
r104 to r111, run record "release 1.3"). Every one of the project's checks in
the target passed on both sets of layouts, and `make handoff` in the same
clone built and checked the tapeout set: ECO 1's bank and tops with release
1.2's engine (doc/release.rst, Tapeout set). Release 1.3 is **signed off**.
Release 1.2 is commit `893e0c6`, release 1.1 commit `c516775` (figures from
`c693a56`) and release 1.0 commit `493321a` (figures from `e592e67`).
`signoff/pending` and `tb/pending` are empty. The register files have
typical-only views, so the figures that rest on them are estimates.

RTL freeze of release 1.x was declared at commit `54cb57a`. In release 1.3,
ECO 1 changed the frozen RTL and benches only through a patch that make
applied to a copy, and the ECO was a gate-level edit of release 1.2's layouts
(run record "ECO 1"): 223 cells added in the bank and 39 and 42 in the tops,
none removed, resized or moved.

What stays open, though no target is missed: the bank's forwarding loop keeps
+6.3 ps of setup slack after ECO 1, and hold slack is 7.8 to 9.6 ps at every
level; the rev B engine's global route keeps 1,679 tracks of overflow
against 962 in rev A, all cleared by the detailed route; the mutants that
survive change no port in functional mode, and a scan capture test or an SRAM
power test would be needed to catch the test-pin and power-saving ones; the
static drop was analysed without the chip's bump map.

| Level | Die (um) | Die area (um2) | Utilization (target) |
|---|---|---|---|
| `nmt_bank` (ECO 1) | 77.76 x 119.88 | 9,321.9 | 53.3% (53%) |
| `nmt_msg_engine`, rev A | 205.2 x 40.23 | 8,255.2 | 50.2% (50%) |
| `nmt_msg_engine`, rev B | 205.2 x 36.72 | 7,534.9 | 55.3% (55%) |
| `gunwale_nmt`, rev A | 324.0 x 201.69 | 65,347.6 | |
| `gunwale_nmt`, rev B | 324.0 x 198.18 | 64,210.3 | |

## Targets against measured results

The figures are those of the tapeout set in release 1.3's clean run (r105,
r106 and r109 to r111, commit `f9c8002`), with the project's checks that the
same run ended with: ECO 1's bank and tops and release 1.2's engine.
Estimates are marked.

| Target (specification) | `nmt_bank` (ECO 1) | `nmt_msg_engine` (rev A / rev B) | `gunwale_nmt` (ECO 1, rev A / rev B) | Source |
|---|---|---|---|---|
| Setup at SS, 909 ps with 27 ps uncertainty and 5% OCV | +6.3 ps | +40.0 / +25.2 ps | +51.1 / +66.9 ps | whole sign-off runs |
| Hold at SS and FF, 8 ps uncertainty | +9.1 ps | +8.9 / +7.8 ps | +9.6 / +9.6 ps | whole sign-off runs |
| Port budgets, uncertainty, derates (sdc, constrained, exceptions) | pass | pass / pass | pass / pass | whole sign-off runs |
| Slew, capacitance, fanout | pass | pass / pass | pass / pass | whole sign-off runs |
| DRC, LVS | pass, pass | pass, pass | pass, pass | whole sign-off runs |
| Static IR drop, 1.0% per partition, 2.0% top, 3% per rail | 0.34% | 0.40% / 0.60% | 1.13% / 1.41% (with the engine 1.54% / 2.02%) | whole sign-off runs, `make check-ir_share-eco1` |
| SLVT at most 25% of cells | 0.5% | 1.9% / 0.6% | 2.0% / 1.0% | `make check-vt_mix` |
| Utilization: bank 53%, engine 50% (55% rev B), within 0.5 points | 53.33% | 50.21% / 55.27% | | `make check-utilization` |
| Plain channels at most 12 um | | | 4.32 / 4.32 um | `make check-channels` |
| Bank latency at most 7 cycles | 3 | | | bank bench |
| One request per cycle per bank | 100% | | 100% per source | benches |
| One flit per cycle each way per network | | | 100% | top bench |
| Hot word of mixed atomics, one per cycle (ECO 1's goal) | | | 100% | top bench |
| Idle power at most 15% of the workload's | | | 8.5% / 8.2% (estimate) | `make check-idle_power-eco1` |
| Flat timing across the hierarchy, setup at SS, hold at FF | | | +47.1 ps, +10.5 ps / +72.3 ps, +15.8 ps | `make check-flat_timing-eco1` |
| Rev B pins: kept edges unchanged, north order kept, same bank GDS | | | pass | `make check-revb_pins-eco1` |
| Stage report of each routed layout | pass | pass / pass | pass / pass | `make check-report_stage` |
| ECO 1: cells added (at most 1,000 bank, 200 top), nets routed again | 223, 392 | | 39, 114 / 42, 79 | ECO sign-off runs |
| Outline (die area limit) | 9,321.9 um2 (9,420) | 8,255.2 um2 (8,350) | 65,347.6 um2 (66,000) | whole sign-off runs |
| Coverage of the RTL, lines / branches | 100% / 100% | 100% / 100% | 100% / 100% | whole sign-off runs |
| Sign-off verdict, as a release | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | runs r105, r106, r109 to r111 |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the
benches of every level in sign-off's bench check, the mutant and coverage
checks, the flow through global placement of `nmt_bank` with the floorplan and
scan check and an equivalence proof of its netlist, and `signoff run --early`
on every level. `.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | The checks above, in about 20 minutes |
| `make signoff` | Every level from a clean checkout to GDS, ECO rounds included, the whole `signoff run` of each layout (partitions side by side, each top after its partitions), and the project's own checks; it prints each verdict and each step's time |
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
