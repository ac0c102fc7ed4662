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

![Routed top level after its ECO, run 36](runs/highworth_l1_eco.png)

**Status: the bank is signed off, the top is not.** The RTL is frozen
(commit 7f222e6). The bank partition `l1_bank` is routed, streamed and signed
off: SIGNOFF PASS in a whole, recorded run on bank run v5, repeated on the
no-time-stamp GDS that the flow now writes (`runs/signoff.csv`,
`runs/l1_bank_first_pass.rst`). The committed flow builds top run 36, which
repeated exactly on rebuilds: the top is routed clean, and an ECO on its
routed database closes setup and hold. A whole sign-off run on run 36 passes
`slack` at every corner in both modes (setup +1.6 ps at SS, hold +2.7 ps at
FF) and every other group that reported, except `electrical`, which is open
on the slew limit at some 200 bank output pins (review row R5-4). The top's
whole run is a serial chain of some 5.5 hours on this machine
(`runs/signoff_time.rst`), so `make signoff` does not fit in six hours.

The top misses the insertion-delay limit and both skew limits, and flat
timing with the banks by instance reads its ports worse than the flow does.
The clock was planned again (`doc/plan.rst`, Clock plan; review rows R6-1
to R6-12), and trials of each part are in `runs/highworth_l1_clock.rst`:
moving the banks west took the latest clock pin from 769.2 to 701.9 ps but
did not close timing, holding the trunks on M6 and M7 gained only 12 to
18 ps because the trunk's repeaters take most of the delay, and a bank whose
SRAM clocks hang on flip-flop nets (trial v8) cuts the bank's skew from 95.1
to 50.1 ps. None of these is in the committed settings yet. The table gives
each target against the last measured figure and the run that made it.
Open items are listed in `signoff/pending`; runs are in `runs/`.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Load data per cycle, sustained hits | at least 128 B | 128 B | sign-off bench, `+test=workload`, RTL 7f222e6 |
| Load-hit latency, farthest bank | at most 10 cycles | 9 cycles | same |
| Agent acquire on an idle cache | at most 80 cycles | 72 cycles | same |
| Mutants caught, general and control | 85%, 70% | bank 28/30, 18/20; top 27/30, 19/20 | sign-off mutants, RTL 7f222e6 |
| Coverage, lines and branches | 90% | bank 100%, 100%; top 100%, 99.3% | sign-off coverage, RTL 7f222e6 |
| Bank setup slack, 833 ps | at least 0 | +28.2 ps SS, +92.7 TT, +125.8 FF | bank sign-off, run v5, commit 3d5978e, `runs/l1_bank_first_pass.rst` |
| Bank hold slack | at least 0 | +28.3 ps SS, +18.7 TT, +9.4 FF | same |
| Bank static IR drop | 1.0% | 0.56% VDD, 0.57% VSS | same |
| Bank clock slew at TT | 60 ps | 40.8 ps | same |
| Top setup slack at SS | at least 0 | +8.6 ps placed (run 24); -0.7 ps after the tree; -93.5 ps routed; after the ECO +0.1 ps (run 30; sign-off +0.2 ps), +0.3 ps (run 31; sign-off -2.2 ps on eight paths) and +0.3 ps (run 36, slow buffers behind the banks sized up; sign-off +1.6 ps at SS, +80.4 TT, +120.8 FF in the whole run) | top runs 24, 25 (route repeated in runs 28 to 36), 30, 31 and 36; whole sign-off run on run 36, `runs/highworth_l1_route.rst` |
| Top hold slack | at least 0 | run 30: sign-off -10.2 ps at FF on 127 input paths (review row R5-8); run 31, inputs timed 20 ps earlier in the ECO: sign-off +2.7 ps FF, +10.1 ps TT, +21.7 ps SS; run 36: +2.8 ps FF at finish, sign-off +2.7 ps FF, +10.1 ps TT, +21.7 ps SS in both modes, `slack` 42 of 42 | whole sign-off runs on top runs 30 and 36; sign-off slack and electrical on top runs 31 and 36 |
| Top routing | no violations | 0 router violations, 0 wiring faults | top runs 25, 30, 31 and 36 |
| Top slew | at most 320 ps | sign-off 206 pins over at SS, 62 at TT, 48 at FF, worst u_bank6/rsp_data[164] 390.8 ps: bank outputs by the bank's timing view, and the buffers behind them (missed, review row R5-4); 203, 63 and 49 on run 31; 202, 62 and 48 on run 36, worst u_bank3/rsp_data[164] 394.0 ps; trial bank v7: worst output transition of its slow view 104.9 ps (v5 318.3), 4 pins at their limits after the top's route (trial not closed) | whole sign-off runs on top runs 30 and 36; top run 31; trial bank v7 and top trial 2 |
| Insertion delay, clock pin to every flop and SRAM | at most 640 ps | 769.2 ps flat (missed); bank pins at 466.3 to 478.2 ps; trials: 701.9 ps with the banks moved west (T1), 757.4 ps with the trunks on M6 and M7 (T3), neither closed in timing | `make check-clock-highworth_l1` on top runs 31 and 36 with bank v5, and on trials T1 and T3 |
| Skew within a partition, across the block | 60 ps, 120 ps | 95.1 ps in each bank, tag way 3 61.6 ps early; 137.6 ps across (both missed); trial bank v8: 50.1 ps in the bank; trial T3: 114.6 ps across | `make check-clock-LEVEL` on top runs 31 and 36, trial bank v8 and trial T3 |
| Hold buffers | under 7% of cell area | bank 5.67%; top 6.54% | `make check-cells-LEVEL` on bank v5 and top runs 31 and 36 |
| SLVT cells | at most 25% | bank 11.24%; top 21.66% | `make check-cells-LEVEL` on bank v5 and top run 36 |
| Flat setup and hold, SS and FF, both modes | at least 0 | bank alone +23.3 ps setup SS, +10.1 ps hold FF; top with 8 banks -42.6 ps setup SS func at input ports, hold -31.5 ps SS and -60.5 ps FF at output ports (missed; the banks move the ports' clock reference, review row R5-5); no unconstrained endpoint in either mode | `make check-flat-LEVEL` on bank v5 and top run 36 |
| Scan shift through every chain | every chain | bank 2 of 2 (5,279 and 5,272 flops); top 8 of 8 (16,285 to 16,301 flops through the banks) | `make scan-LEVEL` on bank v5 and top runs 31 and 36 |
| No unknown control output after reset | none | none at either level; top ready at the 72nd clock edge after reset, fill credits at the next 8 edges | `make reset-x-LEVEL` on bank v5 and top runs 31 and 36 |
| Cells | about 290,000 | 8 x 29,825 + 89,434 = 328,034 synthesized | synthesis by the flow, RTL 7f222e6 |
| Die outline | derived | 842.4 x 526.5 um, 443,524 um² | `doc/plan.rst`, RTL freeze |

Figures that rest on the SRAMs' typical-only timing views are estimates.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | RTL, one module per file; `rtl/lib/` holds the SRAM, clock-gate and synchroniser wrappers |
| `tb/` | top-level testbench, fabric model, SRAM and cell models for simulation |
| `model/` | reference model in Python, its tests and case generator; Murphi models in `model/murphi/` |
| `tests/` | unit benches, lint waivers, generated cases in `tests/cases/` |
| `constraints/` | SDC for each level, functional and scan-shift modes |
| `flow/` | stage runner, shared stage scripts, and each level's floorplan, grid, pin, scan and clock scripts |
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
                          # function checks, the bank to GDS with its own checks, the top through its ECO
make flow-l1_bank         # one level through every stage (synth-, floorplan-, place-, cts-, route-, eco-, views- stop early)
make check-sta            # flat timing, clock budget and cell mix of both levels (make -k)
make scan reset-x         # scan shift and four-state reset simulations of the final netlists
make model                # Murphi models, outside CI
make signoff              # every level from a clean checkout to GDS, sign-off of each, then the own checks
make views                # hand-off views of both levels in build/views (doc/integration.rst)
make clock-report-LEVEL   # flat insertion delay and skew at SS and FF
make budgets              # port and clock budgets as built (doc/budgets.rst)
```

The test command is `make test`.
