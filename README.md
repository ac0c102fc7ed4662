# Highworth-L1

Highworth-L1 is the banked L1 data cache of one GPU compute unit, in ASAP7 at
833 ps (1.2 GHz) at the SS corner. It takes two 64-byte load or store requests
per cycle from the coalescer, looks them up in eight line-interleaved banks of
32 KB, and returns sectors to the register file on two response ports. Stores
write through to the memory fabric, and each line records whether this compute
unit wrote it, so that an agent-scope acquire keeps those lines and drops the
rest. The top level `highworth_l1` holds the ports, the crossbars, the fabric
interface and eight copies of the hardened bank partition `l1_bank`, which holds
8 data SRAMs and 4 tag SRAMs: 96 SRAMs in all.

![Top level with the ECO banks, after finish](runs/highworth_l1_eco.png)

**Status: the bank's ECO is signed off, the top's is not.** The RTL was
frozen at commit 7f222e6, and the design laid out on it is bank v5 and top
run 36, which `make` rebuilds exactly from `rtl/`, `tb/` and the committed
settings. A later fix of the tag pipeline (in the ECC correction cycle, a
fill or store that replays for want of queue space no longer writes its tag
word ahead of its data) is an ECO on those databases: `eco/tag_completion.patch`
holds the RTL change and the two bench sequences that fail without it, and
`make` applies it to a copy in `build/eco`. The ECO adds 329 cells at 188
write-data pins of the tag macros on bank v5's routed database, whose
netlist is proved equal to the patched RTL, and leaves the top's own layout
as it is (run record *Tag completion ECO on bank v5 and top run 36*). The ECO levels `l1_bank_eco` and
`highworth_l1_eco` are the design that is handed off and signed off.
The bank's ECO passes a whole sign-off run (SIGNOFF PASS, 29 passed). The top's ECO level reads setup +0.3 ps at SS and hold +2.8 ps at FF at finish in the flow, as run 36 did, and sign-off's timing of it meets setup and hold in all six sessions (+1.6 ps at SS, +2.7 ps at FF), with run 36's slew misses and every port buffered. No whole sign-off run of it fits a session on this machine. Two were stopped, after 4 h 15 min with 16 checks passed (function, logic, frozen, grid, placement, macros, LVS and DRC) and after 2 h with 12 of them passed again, since the sign-off process runs the top's large sessions one at a time and swaps once it has read the filled layout (run record *Whole sign-off run time*). Run on their own, slack, power, levels, parasitics, corners, routing, placement, goals, bench and size pass, electrical fails only on the slew misses and ir only on the `tool:` item below. Clocks, sdc, constrained and exceptions have no verdict yet: they rest on two constraint audits that come after six timing sessions of some 20 minutes each, so they need a run of their own that starts first in a session (same record, section Groups of 26 December). The top is therefore not signed off.

A layout of the fix without an ECO (bank v9, top runs 37 to 39) left the top
worse than before it and is not kept; its settings and the ECO's weak-driver
passes that it used run at commit 3eaa9f7.

Sign-off's drop solve at the top feeds each bank at the middle of its
supply straps and reads some 10% there. Our own check, with each bank as one
load on its pins, reads 0.90% and 0.96% against the top's 2.0% on the top's
ECO level (*Flat
timing, clock, cell-mix and drop checks*, section Top drop with the banks as
loads). The item stays open in `signoff/pending` with a reason that starts
with `tool:`. The top's whole sign-off run is a serial chain of more than eight
hours on this machine (run record *Whole sign-off run time*), so `make signoff` does not
fit in a session.

The top also misses the insertion-delay limit and both skew limits, and flat
timing with the banks by instance reads its ports worse than the flow does;
these stand as they were on run 36, the flat figures 0.2 ps worse (an ECO trial that blocks a track beside every clock net reads 0.1 ps worse on hold and equal on setup, and is not in the hand-off). The clock
was planned again (*Highworth-L1 design specification*, section Clock plan; review rows R6-1 to R6-12), and trials of each
part are in the run record *Clock re-plan trials*. None of these is in the committed
settings yet. The table gives each target against the last measured figure
and the run that made it. Open items are listed in `signoff/pending`; runs
are in `runs/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Load data per cycle, sustained hits | at least 128 B | 128 B | sign-off bench, `+test=workload`, in the whole sign-off of the bank's ECO (patched RTL) |
| Load-hit latency, farthest bank | at most 10 cycles | 9 cycles | same |
| Agent acquire on an idle cache | at most 80 cycles | 72 cycles | same |
| Mutants caught, general and control | 85%, 70% | bank 28/30, 18/20; top 27/30, 19/20 | whole sign-off of the bank's ECO; the top's function sign-off on the same RTL and bench (commit 3eaa9f7, where they stood in `rtl/` and `tb/`) |
| Coverage, lines and branches | 90% | bank 100%, 100%; top 100%, 99.3% | same |
| Bank setup slack, 833 ps | at least 0 | +9.0 ps SS, +92.8 TT, +125.6 FF | whole sign-off of the bank's ECO, `runs/tag_completion_eco.rst` |
| Bank hold slack | at least 0 | +28.3 ps SS, +18.7 TT, +9.1 FF | same |
| Bank static IR drop | 1.0% | 0.57% on the worse rail (4.01 mV) | same |
| Top setup slack at SS | at least 0 | sign-off +1.6 ps func SS, +80.4 ps TT, +120.8 ps FF, shift +183.2 ps SS; flow +0.3 ps after the ECO and at finish | `signoff run --only slack,clocks,electrical` on the top's ECO level; its flow |
| Top hold slack | at least 0 | sign-off +2.7 ps FF, +10.1 ps TT, +21.7 ps SS in both modes; flow +2.8 ps at FF at finish | same |
| Top routing | no violations | 0 router violations, 0 wiring faults; the ECO changes no cell or wire of the top | top run 36 and its ECO level |
| Top slew | at most 320 ps | 202 pins over at SS, 62 at TT and 48 at FF, worst u_bank3/rsp_data[164] at 394.0 ps, as on run 36 (missed, review row R5-4): bank outputs by the bank's timing view, and the buffers behind them | `signoff run --only slack,clocks,electrical` on the top's ECO level |
| Buffer or pad at each switching port | every port | every port (`port_buffers` passed) | same |
| Top static IR drop, with the eight banks' power | 2.0% | own check, each bank as one load on its pins: 0.90% VDD, 0.96% VSS on the top's ECO level; sign-off 10.04% VDD and 11.38% VSS at the banks' pin nodes, which its solve feeds at the middle of each strap (open, `tool:`) | `make eco-check-ir-highworth_l1`; `signoff run --only power,ir,levels` on the top's ECO level |
| Insertion delay, clock pin to every flop and SRAM | at most 640 ps | 769.2 ps flat (missed); trials on bank v5: 701.9 ps with the banks moved west (T1), 757.4 ps with the trunks on M6 and M7 (T3), neither closed in timing | `make eco-check-clock-highworth_l1`, trials T1 and T3 |
| Skew within a partition, across the block | 60 ps, 120 ps | 94.8 ps in each bank, tag way 3 61.4 ps early; 137.7 ps across (missed); trial bank v8: 50.1 ps in the bank; trial T3: 114.6 ps across | `make eco-check-clock-LEVEL`, trial bank v8 and trial T3 |
| Hold buffers | under 7% of cell area | bank 5.65%; top 6.54% | `make eco-check-cells-LEVEL` |
| SLVT cells | at most 25% | bank 11.4%; top 21.7% | same |
| Flat setup and hold, SS and FF, both modes | at least 0 | bank alone +1.9 ps setup SS, +10.1 ps hold FF; top with the eight ECO banks -42.8 ps setup SS func at the `fab_fill_data` and `fab_req_ready` inputs, hold -31.7 ps SS and -60.7 ps FF at the outputs (missed; review row R5-5), each 0.2 ps worse than run 36 with bank v5 | `make eco-check-flat-LEVEL`; bank v5 read +23.3 ps setup |
| Scan shift through every chain | every chain | bank 2 of 2 (5,279 and 5,272 flops); top 8 of 8 (16,285 to 16,301 flops through the banks) | `make eco-check-scan-LEVEL` |
| No unknown control output after reset | none | none at either level; top ready in cycle 71 after reset, fill credits in cycles 72 to 79 | `make eco-check-reset-x-LEVEL` |
| Cells | about 290,000 | 8 x 29,953 + 87,369 = 326,993 synthesized | synthesis of the patched copy by the flow |
| Die outline | derived | 842.4 x 526.5 um, 443,524 um² | `doc/plan.rst`, RTL freeze |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | frozen RTL, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchroniser wrappers |
| `tb/` | frozen top-level testbench, fabric model, SRAM and cell models for simulation |
| `eco/` | the ECO's RTL and bench patch, and the probe patch that only the ECO stage reads |
| `model/` | reference model in Python, its tests and case generator; Murphi models in `model/murphi/` |
| `tests/` | unit benches, lint waivers, generated cases in `tests/cases/` |
| `constraints/` | SDC for each level, functional and scan-shift modes |
| `flow/` | stage runner, shared stage scripts, each level's floorplan, grid, pin, scan and clock scripts, and the settings of the ECO levels |
| `tools/` | everything that names the implementation tools: synthesis script, make includes, versions |
| `signoff/` | sign-off configuration for each level, locked limits, pending items |
| `scripts/` | the floorplan and scan rule check |
| `checks/` | the project's own flat timing, clock, cell-mix, scan shift and reset checks |
| `doc/` | specification, interface, integration notes, budgets as built, design review, model check, verification and own checks |
| `runs/` | table of runs and a record of each run that decided something |

## Use

The tools are the installed synthesis, place-and-route, simulation and
equivalence tools (see `tools/README.rst` for which runs each step), OpenROAD,
Verilator, KLayout and the sign-off command `signoff`, which the project needs
and does not contain. The design's limits are judged by `signoff`, and only its
SIGNOFF PASS counts as signed off.

```
make test                 # what CI runs: lint, model tests, bad cases of the own checks, sign-off
                          # function checks on the patched copy, the bank and its ECO to GDS with
                          # the ECO's own checks and equivalence, the top through its ECO and the ECO stage
make flow-l1_bank         # one frozen level through every stage (synth-, floorplan-, place-, cts-, route-, eco-, views- stop early)
make flow-l1_bank_eco     # the bank's ECO on the frozen bank's routed database (then flow-highworth_l1_eco)
make equiv-l1_bank_eco    # the ECO's final netlist against the patched RTL
make eco-checks           # the own checks on the ECO builds: flat timing, clock, cell mix, drop, scan, reset
make model                # Murphi models, outside CI
make signoff              # every level and ECO from a clean checkout to GDS, sign-off of the ECO levels, own checks
make views                # hand-off views of both levels from their ECO builds in build/views (doc/integration.rst)
make clock-report-LEVEL   # flat insertion delay and skew at SS and FF
make budgets              # port and clock budgets as built (doc/budgets.rst)
```

The test command is `make test`.
