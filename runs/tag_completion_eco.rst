Tag completion ECO on bank v5 and top run 36
============================================

The tag pipeline's completion gate (in the correction cycle of a tag ECC
error, the update's target holds only where the fill or store completes) was
first laid out anew: bank v9 at placement density 0.58, since at 0.62 the
mended bank overflowed its routing, and top runs 37 to 39 on it. That layout
left the design worse than it was before the mend, so the mend is now an ECO
on the frozen databases that signed off before it: bank v5 and top run 36,
rebuilt by the committed flow on the frozen RTL. The new layout runs at commit
3eaa9f7 and is not kept.

.. list-table:: The new layout against the frozen one
   :header-rows: 1

   * - Figure
     - Bank v5, top run 36
     - Bank v9, top run 38 or 39
   * - Top setup at SS, flow after its ECO
     - +0.3 ps
     - -16.5 ps, 78 endpoints
   * - Top setup at SS, sign-off
     - +1.6 ps
     - -22.5 ps, 31 endpoints
   * - Top SLVT share
     - 21.66%
     - 26.77%
   * - Output ports behind a buffer
     - all
     - rsp0_valid and rsp1_valid driven by AND2 (run 38)
   * - Bank flat setup at SS
     - +23.3 ps
     - -0.5 ps at fab_data[170]
   * - Skew within each bank
     - 95.1 ps
     - 118.8 ps
   * - Top slew, worst pin
     - 394.0 ps
     - 435.7 ps

Rebuilt from the committed files on this machine, bank v5 reads setup
+23.3 ps and hold +10.1 ps after routing, and top run 36 reads -0.7 ps after
the tree, -93.5 ps after routing, +0.3 ps setup and -4.5 ps hold (with the
ECO's hold margins) after its ECO, and +0.3 ps and +2.8 ps at finish, with
170,553 cells, 21.7% SLVT and hold buffers at 6.54% of the cell area. These
are the figures of the original runs.

Method
------

The change is ``eco/tag_completion.patch`` (RTL and bench), which make
applies to a copy of the frozen sources in ``build/eco``. Synthesis of the
copy gives the netlist that the ECO must compute. The ECO stage
(``flow/scripts/eco_netlist.tcl``) writes the frozen routed database's
netlist, and ``flow/scripts/rectify.py`` compares the two by random
simulation from shared registers, macro outputs and ports: 188 write-data
pins of the four tag macros differ, nothing else.

The mend clears the update's target where the completion gate is low, so for
a store or a fill the tag word written is then the base word, which in the
correction cycle is the corrected word. A second copy with the probe patch
(``eco/tag_completion_probe.patch``) keeps that select and the corrected
words as named wires. At each changed pin the rectifier walks back through
buffers to the gate that folds in the error injection, and puts a 2:1 choice
(AO22) on its word input: the corrected word where the select holds, the
frozen word elsewhere. Each choice is checked on three fresh draws, and the
whole edit on a fourth. The new cells go beside the gate that they feed, the
frozen cells stay locked, the new nets are buffered, and only the changed
nets are routed again.

Attempts
--------

.. list-table:: ECO attempts on bank v5 (flow at 4 threads)
   :header-rows: 1

   * - Attempt
     - Cells added
     - Setup at SS
     - Router markers
     - Equivalence
   * - Copy of the new netlist's cone at each pin, 730 cells removed
     - 816
     - -683.7 ps
     - 9,762 (router gave up)
     - not run
   * - AND of the gate into the target's terms
     - 28
     - -91.6 ps after repair
     - 0
     - not equivalent at one pin
   * - The same terms on the tree database, then the route stage
     - 27
     - +16.7 ps in the bank
     - 0
     - not run; the top read -103.5 ps on the moved bank outputs
   * - Choices at the pins, values from the layout's own nets
     - 267
     - +2.5 ps
     - 0
     - not equivalent at one pin
   * - Choices at the pins, values from the probe's wires only (kept)
     - 329
     - +1.9 ps
     - 0
     - equivalent, 20 s

The gated terms were too early in the word logic: the gate waits for
``install_candidate`` and ``hit_any`` (708 and 750 ps at SS), and the tag
write-data pins had 33 to 38 ps in hand on bank v5. Both inexact attempts
took a net that matched the wanted value on the random samples alone. The
kept ECO takes values only from the probe's kept wires, skips buffers as
choice points (a choice ahead of a buffer missed the injection term, which
the samples seldom set), and falls back to the new netlist's cone for any
pin that a fresh draw finds wrong.

Results
-------

.. list-table:: Kept ECO
   :header-rows: 1

   * - Figure
     - Bank v5
     - Bank v5 with the ECO
   * - Cells (area)
     - 38,803 (6,879.9 um2)
     - 39,145 (6,917.3 um2), 329 added and 13 repair buffers
   * - Setup / hold after routing, flow
     - +23.3 / +10.1 ps
     - +1.9 / +10.1 ps
   * - Router markers, wiring faults
     - 0, 0
     - 0, 0
   * - SLVT share, hold buffers
     - 11.2%, 5.67%
     - 11.4%, 5.65%
   * - Equivalence of the final netlist
     - with the frozen RTL
     - with the patched RTL, 20 s

The bank's abstract is unchanged, and its timing views differ from v5's at
some 270 table entries by up to 13 ps at the largest load, on a few fab_line
and rsp_data outputs that the repairs touched. The top's own layout is run 36
unchanged: its ECO level finds no sink to change, and with the new banks it
reads setup +0.3 ps and hold +2.8 ps at finish, as run 36.

Sign-off of the bank's ECO, whole and recorded (``make signoff-run-l1_bank_eco``)::

    PASS  frozen       5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS l1_bank_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures: setup +9.0 ps at SS, +92.8 ps at TT and +125.6 ps at FF, hold
+28.3, +18.7 and +9.1 ps; static drop 0.57% (4.01 mV); power 87.59 mW;
mutants 28 of 30 and 18 of 20; coverage 100% of lines and branches; the
frozen check counts 342 cells added, none removed, 166 resized, 63 moved and
1,690 nets routed again.

Sign-off of the top's ECO level, in groups (``signoff run --only
slack,clocks,electrical`` and ``--only power,ir,levels,frozen,structure``,
each with its own output folder)::

    PASS  slack        42 of 42 items passed
    OPEN  electrical   7 of 13 items passed
          fail slew/func/SS: 202 pins over; worst u_bank3/rsp_data[164] 0.394 ns (at most 0.32)
    PASS  frozen       6 of 6 items passed
    PASS  power        3 of 3 items passed
          note: each l1_bank counts with the 87.59 mW of its own run
    PASS  structure    7 of 7 items passed

Setup is +1.6 ps at SS, +80.4 ps at TT and +120.8 ps at FF in the func mode,
and hold +21.7, +10.1 and +2.7 ps, as on run 36 (+1.6 ps and +2.7 ps in its
whole run). The slew misses are run 36's: 202 pins at SS, 62 at TT and 48
at FF, worst 394.0 ps. The first try of the top's ``frozen`` check stopped
because its start was the final DEF itself, byte for byte; it now starts
from the frozen ECO stage's database.

A whole run of the top's ECO level (``make signoff-run-highworth_l1_eco
SIGNOFF_CORES=12``) passed 16 checks in 4 h 15 min and was then stopped, as
the rest could not end within the session (run record *Whole sign-off run
time*, section Whole run on the top's ECO level). The groups that it had
not reached and that no earlier group had judged ran on their own after
it (``signoff run --only power,ir,levels``, own output folder)::

    PASS  power        3 of 3 items passed, 2968 s
          note: each l1_bank counts with the 87.59 mW of its own run
    OPEN  ir           0 of 2 items passed, 6311 s
          fail drop/VDD: 10.042 % (at most 2), 70.3 mV at u_bank4 (248.52, 426.33) [open: tool: ...]
          fail drop/VSS: 11.382 % (at most 2), 79.7 mV at u_bank5 (409.608, 426.326) [open: tool: ...]
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=764.4

Sign-off 1.6d reads the drop as the earlier version did on run 37: at the
banks' pin nodes, where its solve feeds each bank at the middle of its
straps. The own check on the same layout (``make
eco-check-ir-highworth_l1``), with each bank as one load on its straps cut
into 2 um pieces, reads 0.90% on VDD (6.29 mV) and 0.96% on VSS (6.72 mV).
A group of clocks, routing, corners, parasitics and sdc was started beside
it and stopped before its first verdict, so that the drop could end. Run
again with goals, and beside constrained and exceptions in a run of their
own, it passed parasitics (3 of 3) and corners (11 of 11); the others were
still in their constraint audits when the runs were stopped (run record
*Whole sign-off run time*, section Groups on their own). A second whole run
was stopped after two hours. Of the groups run on their own after it,
routing (6 of 6), placement (4 of 4), goals (4 of 4), bench (15 of 15) and
size (2 of 2) pass; clocks, sdc,
constrained and exceptions were still in the shift mode's audit when that
run was stopped (same record, sections Whole run of 26 December and Groups
of 26 December).

.. list-table:: The ECO layout against the layout before the mend
   :header-rows: 1

   * - Figure
     - Before the mend (bank v5, top run 36)
     - ECO layout
   * - Top setup at SS, sign-off
     - +1.6 ps
     - +1.6 ps
   * - Top SLVT share
     - 21.66%
     - 21.66%
   * - Output ports behind a buffer
     - all
     - all
   * - Bank flat setup at SS
     - +23.3 ps
     - +1.9 ps
   * - Skew within each bank
     - 95.1 ps
     - 94.8 ps
   * - Top slew, worst pin
     - 394.0 ps
     - 394.0 ps
   * - Top flat setup at SS
     - -42.6 ps
     - -42.8 ps
   * - Top flat hold at SS
     - -31.5 ps
     - -31.7 ps

The top's flat figures are 0.2 ps worse; the same check on the rebuilt run 36
reads -42.6 ps and -31.5 ps again. The flat check counts the port budgets
from the mean clock arrival of all registers in view, the banks' among them,
and that mean moved later with the ECO.

Clock arrival after the ECO
---------------------------

The bank's clock check (``clock_budget.py``, SS, late derate) was run on
bank v5 and on each ECO below, and the arrivals compared pin by pin.

- Kept ECO: the registers' mean arrival is 0.224 ps later than on bank v5
  (0.203 ps early), at most 2.4 ps at one pin. Only one clock net was routed
  again (``clknet_leaf_86_clk``, some 100 registers, about 2.4 ps), but the
  extracted capacitance of 108 clock nets rose, by 10.4 fF in all.
- The 5,149 registers under ``clknet_2_1_0_clk`` arrive 0.40 ps later, the
  5,402 under ``clknet_2_0_0_clk`` 0.05 ps. That trunk has 1,904 ohm of wire,
  and its capacitance rose from 10.11 to 10.36 fF: three nets that the ECO
  routed again (``_13214_``, ``_18838_`` and ``_18844_``) couple 0.27 to
  0.34 fF more onto it. ``_13214_`` feeds the ECO's new select logic and runs
  on M5 two tracks beside the trunk's M5 wire.

.. list-table:: ECO trials on the clock arrival (bank, SS)
   :header-rows: 1

   * - Trial (setting of the ECO stage)
     - Flow setup / hold
     - Markers
     - Clock nets' capacitance
     - Register clock mean
   * - Kept ECO
     - +1.9 / +10.1 ps
     - 0
     - +10.4 fF
     - +0.224 ps
   * - Wider spacing on the 728 routed nets (``ECO_NET_SPACING`` =
       M2 0.036, M3 0.036, M4 0.048, M5 0.048)
     - -1.2 / +10.1 ps
     - 0
     - +22.4 fF
     - +0.308 ps
   * - One free track blocked beside every clock wire while routing
       (``ECO_CLOCK_KEEPOUT`` = ``clk clknet_*``, 28,588 pieces)
     - +1.7 / +10.1 ps
     - 0
     - +0.4 fF (``clknet_2_1_0_clk`` still +0.33 fF, from the same nets two
       tracks away)
     - +0.198 ps
   * - Two tracks beside every clock wire (``ECO_CLOCK_KEEPOUT_TRACKS`` = 2,
       16,322 pieces)
     - -56.4 / +1.9 ps
     - 26
     - not read
     - not read
   * - Two tracks beside the trunk nets only (``clk clknet_[0-9]*``, 8,500
       pieces)
     - -206.3 / +4.7 ps
     - 19
     - not read
     - not read

The spacing rule lengthens the new routes and adds coupling. One blocked
track leaves the nets that run two tracks away, which carry most of it. Two
blocked tracks leave the routed repairs too few tracks near the tag pipeline:
they end with router markers and setup misses. None of the trials is kept,
and the top's flat figures stay at -42.8 ps and -31.7 ps, listed in
``signoff/pending``. The trials run with ``flow/flow.py l1_bank_eco --build
DIR --set NAME=VALUE --to finish``; the settings are off in the committed
levels.

Keep-out at the tree's own spacing
----------------------------------

The trials above left a blockage at the layer's spacing from each clock
wire. The tree's trunks carry the tree builder's non-default rule of double
spacing, so such a blockage broke the trunk's own rule, and the router moved
the trunk: with blockages beside ``clknet_2_1_0_clk`` alone its routing grew
from 60 DEF lines to 138 and 205, and its capacitance from 10.11 fF to 11.33
and 12.60 fF. That also explains the two-track trials above. The ECO stage
now keeps each blockage at the net's own rule spacing, takes only nets of
signal type ``CLOCK`` (gated branches such as ``_11878__copy3``, whose names
are not ``clknet_*``, among them), and has a wider keep-out for named nets
(``ECO_CLOCK_KEEPOUT_WIDE``, ``ECO_CLOCK_KEEPOUT_WIDE_TRACKS``). All are
trial settings, off in the committed levels.

The top's flat check (``checks/flat_timing.py highworth_l1`` on the top's
ECO netlist and extraction, with the trial bank's) judges each trial. The
port budgets count from the register whose clock arrival is nearest the
mean, here ``u_bank7/u_response_queue.rsp_tag[2]`` in every run, so the
flat figures follow that register's clock.

.. list-table:: ECO trials with the blockages at the tree's spacing (bank, SS; top flat check)
   :header-rows: 1

   * - Trial
     - Flow setup / hold, markers
     - Clock
     - Top flat setup / hold SS / hold FF
   * - Bank v5 and top run 36 (before the mend)
     - +23.3 / +10.1 ps, 0
     - reference
     - -42.6 / -31.5 / -60.5 ps
   * - Kept ECO
     - +1.9 / +10.1 ps, 0
     - mean +0.224 ps
     - -42.8 / -31.7 / -60.7 ps
   * - ``clknet_2_1_0_clk``, 3 and 2 tracks, layer spacing
     - +0.6 / +10.1 ps, 0
     - trunk moved
     - -44.9 / -33.8 and -46.3 / -35.3 ps at SS
   * - ``clknet_2_1_0_clk``, 2 tracks, rule spacing
     - +0.8 / +10.1 ps, 0
     - trunk moved (11.20 fF)
     - -44.7 / -33.6 ps at SS
   * - ``clk clknet_*``, 1 track, rule spacing
     - +0.6 / +10.1 ps, 0
     - trunks unchanged; mean +0.064 ps
     - -42.6 / -31.6 / -60.6 ps
   * - Every clock net, 1 track, rule spacing
     - +1.1 / +10.1 ps, 0
     - mean +0.051 ps, reference +0.072 ps
     - -42.6 / -31.6 / -60.6 ps
   * - Every clock net, 2 tracks
     - -6.9 ps, 20 markers
     - not read
     - not read
   * - Every clock net 1 track, the upper trunks 2
     - -206.9 ps after routing, 63 markers in the tenth repair round
     - stopped
     - not read

With one track blocked beside every clock net at the rule's spacing, the
trunks keep their wires, the clock nets' capacitance is within 0.27 fF of
bank v5, and flat setup is back at -42.6 ps. What is left on the reference
register, +0.072 ps, comes from ``clknet_1_0_0_clk`` (+0.039 fF, from
``fab_line[8]``) and ``clknet_2_1_0_clk`` (+0.050 fF, from ``_12496_``), two
tracks away; it moves flat hold from -31.5 to -31.6 ps at SS and from -60.5
to -60.6 ps at FF. Two blocked tracks, beside every clock net or beside the
upper trunks only, leave the ECO's repairs too few tracks: they end with
markers and, beside the trunks, with a setup miss of some 200 ps.

The best trial, every clock net with one track, is not kept in this
hand-off: the top's sign-off groups of the ECO level were judged on the kept
bank, and a new bank redoes both levels' sign-off. The flat rows in
``signoff/pending`` give both figures.

Held wires
----------

The trials above still let the router move nets that the ECO does not
change. Against bank v5, the best trial changed the wires of 1,415 nets: 423
whose pins changed, 342 new ones, and 992 whose pins are as before. Among
the last are ``fab_line[8]``, which now runs closer to ``clknet_1_0_0_clk``,
and the trunk ``clknet_2_0_0_clk`` itself. The ECO's first route starts at
-215 ps, so the repair rounds that follow resize and buffer cells near the
tag pipeline and route again each time.

We tried holding every other wire in the ECO's first route. Each net that
keeps its wires is marked special there, so that the router takes them as
fixed, and it is released before extraction. With every such net held, the
router found no access point for five pins of the new AO22 cells (DRT-0073),
so nets with a wire on M1 to M3 within 1 um of a new cell stay free. The
patch is ``flow/trials/eco_hold_wires.patch`` (setting ``ECO_HOLD_WIRES``),
run with the best trial's keep-out.

.. list-table:: Held wires in the first route (bank, SS; top flat check)
   :header-rows: 1

   * - Trial
     - Flow setup / hold, markers
     - Nets moved with the same pins
     - Top flat setup / hold SS / hold FF
   * - Every clock net, 1 track, rule spacing (best)
     - +1.1 / +10.1 ps, 0
     - 992
     - -42.6 / -31.6 / -60.6 ps
   * - The same, with 38,119 nets held (2,950 near new cells free)
     - +0.6 / +10.1 ps, 0
     - 1,096
     - -43.1 / -32.1 / -61.2 ps

The first route ended clean, but the repair rounds moved more nets than
before, and the flat figures are 0.5 ps worse than the best trial. The
repairs, which the ECO needs to close setup, route through the flow's own
repair command and are not held. The trial is not kept.

.. image:: l1_bank_eco.png
   :alt: Bank v5 with the tag completion ECO after finish, drawn by the flow's picture step and scaled to 1,200 pixels
