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
`nmt_bank`, one message engine `nmt_msg_engine` and the top `gunwale_nmt`. Rev A
keeps the base outline. Rev B gives up a 3.78 um strip of the north edge, all of
it from the engine's height.

![The routed top, rev A: four banks along the south edge, the engine along the north edge, the spine of crossbars between them](runs/pictures/gunwale_nmt_base_route.png)

## Status

The design is **not signed off** as a whole. Every level and revision has been
taken through scan, clock tree, routing, two ECO rounds, fill and GDS. The
whole `signoff run` gives **SIGNOFF PASS** for `nmt_bank` and for both
revisions of `nmt_msg_engine` (runs r40 to r42, commit `0fc1f8b`). The top,
`gunwale_nmt` rev A, passes 28 checks of its whole run (r43), DRC and LVS
included, and fails only `levels`, which read another run's report of the
engine that said FAIL instead of the passing run r41. Rev B of the top passed 28 checks of its whole
run (r44). The project's own checks of flat timing and idle power have run on placed
netlists only. What is open stands in `signoff/pending` with its figure.

RTL freeze is declared at commit `54cb57a`: the first full pass called for no
further RTL change, and the RTL has not changed since. An RTL change now needs
a reason from a report, a review case or a failing test.

| Level | Die (um) | Die area (um2) | Utilization (target) |
|---|---|---|---|
| `nmt_bank` | 77.76 x 122.58 | 9,531.8 | 51.8% (53%) |
| `nmt_msg_engine`, rev A | 205.2 x 39.42 | 8,089.0 | 51.1% (50%) |
| `nmt_msg_engine`, rev B | 205.2 x 35.64 | 7,313.3 | 56.8% (55%) |
| `gunwale_nmt`, rev A | 324.0 x 203.58 | 65,959.9 | |
| `gunwale_nmt`, rev B | 324.0 x 199.8 | 64,735.2 | |

## Targets against measured results

Figures of the whole sign-off runs are from commit `0fc1f8b`, on the layouts of
runs r35 to r39 (run record "every level rebuilt and signed off"). Estimates
are marked.

| Target (specification) | `nmt_bank` | `nmt_msg_engine` (rev A / rev B) | `gunwale_nmt` rev A | Source |
|---|---|---|---|---|
| Setup at SS, 909 ps with 27 ps uncertainty and 5% OCV | +53.7 ps | +30.6 / +17.9 ps | +40.3 ps | whole sign-off runs |
| Hold at SS and FF, 8 ps uncertainty | +9.1 ps | +5.9 / +6.6 ps | +7.6 ps | whole sign-off runs |
| Port budgets, uncertainty, derates (sdc, constrained, exceptions) | pass | pass / pass | pass | whole sign-off runs |
| Slew, capacitance, fanout | pass | pass / pass | pass | whole sign-off runs |
| Router markers, DRC, LVS | 0, pass, pass | 0, pass, pass | 0, pass, pass | whole sign-off runs |
| Static IR drop, 1.0% per partition, 2.0% top, 3% per rail | 0.31% | 0.51% / 0.59% | 1.10% (1.61% with the engine) | whole sign-off runs |
| SLVT at most 25% of cells | 0.3% | 2.3% / 2.4% | 3.1% | run table, r35 to r39 |
| Utilization: bank 53%, engine 50% (55% rev B) | 51.8% | 51.1% / 56.8% | | whole sign-off runs |
| Plain channels at most 12 um | | | 4.32 um | Floorplan |
| Bank latency at most 7 cycles | 3 | | | bank bench |
| One request per cycle per bank | 100% | | 100% per source | benches |
| One flit per cycle each way per network | | | 100% | top bench |
| Idle power at most 15% of the workload's | | | 4.7% (estimate, placed netlists, no top clock tree) | `make check-idle_power` |
| Flat timing across the hierarchy | | | -41.8 ps at SS (placement, open) | `make check-flat_timing` |
| Rev B pins: kept edges unchanged, north order kept | | | pass (placed tops) | `make check-revb_pins` |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS / SIGNOFF PASS | all checks pass but `levels` (r43) | whole sign-off runs |

## Building and testing

The test command is `make ci`. It runs the reference model's self-test, the
benches of every level in sign-off's bench check, the mutant and coverage
checks, the flow through global placement of `nmt_bank` with the floorplan and
scan check and an equivalence proof of its netlist, and `signoff run --early`
on every level.
`.ci/run` installs what it needs and calls it.

| Command | What it does |
|---|---|
| `make ci` | The checks above, in about 20 minutes |
| `make signoff` | Every level from a clean checkout to GDS, the whole `signoff run` of each, and the project's own checks |
| `make checks` | The project's own checks: scan flush, four-state reset, Vt mix, IR share, idle power, flat timing, rev B pins |
| `make model` | The two Murphi models and their deliberately broken copies (needs the Debian package rumur) |
| `make help` | The layout targets of each level and revision |

The required tools are the machine's `signoff` command, which is the project's
sign-off, the synthesis, place-and-route, simulation and equivalence programs
named in `tools/README.rst`, OpenROAD-flow-scripts with the ASAP7 platform,
Verilator, Yosys and KLayout. Nothing of the kit is copied into the repository.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package, SRAM, clock gate and synchronizer wrappers), `bank/`, `msg/`, `top/` |
| `tb/` | The bank bench, the top bench and the simulation models of the SRAMs and the clock gate |
| `model/` | The Python reference model and the generator of the top bench's directed cases |
| `murphi/` | The message protocol and bank pipeline models |
| `constraints/` | SDC of each level, modes func and shift |
| `flow/` | Floorplan generator, power grid, scan, clock tree, ECO and report scripts, per-level settings |
| `tools/` | Everything that names the synthesis, place-and-route, simulation and equivalence programs |
| `designs/`, `signoff/` | Design descriptions and sign-off configurations, the locked limits and the open items |
| `checks/` | The project's own checks of the targets that sign-off does not measure |
| `doc/` | The specification, interface, partitions, floorplan, constraints, verification, design review and integration notes |
| `runs/` | The run table, the run records and the layout pictures |
