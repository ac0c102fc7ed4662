Flat timing, clock, cell-mix and drop checks
============================================

Sign-off times each level alone, and the top sees a bank only through the
bank's timing view and abstract. Four checks of our own cover the targets
that this leaves open: setup and hold timed flat across both levels, clock
insertion delay and skew per partition and per macro, the share of hold
buffers and SLVT cells, and the top's static drop with each bank as one load
on its supply pins. Each check runs on the final files of the flow, writes a short
report to ``build/checks/`` and fails on a miss that ``signoff/pending`` does
not list. A missing input, a session that stops early, a time-out or a line
that can't be read fails it too.

.. list-table:: Make targets
   :header-rows: 1

   * - Target
     - Check
     - Report
   * - ``check-flat-LEVEL``
     - setup and hold, flat, at SS and FF in the ``func`` and ``shift`` modes
     - ``flat_LEVEL.txt``
   * - ``check-clock-LEVEL``
     - insertion delay and skew at SS
     - ``clock_LEVEL.txt``
   * - ``check-cells-LEVEL``
     - hold-buffer area and SLVT share
     - ``cells_LEVEL.txt``
   * - ``check-ir-highworth_l1``
     - static drop of the top's grid with each bank as one load on its pins
     - ``ir_highworth_l1.txt``
   * - ``check-sta``
     - flat timing, clock and cell mix at both levels (use ``make -k``)
     -
   * - ``check-sta-bad``
     - each check on its bad case, which it must fail
     - ``build/checks/cases/``

The same checks take the ECO levels' builds, which are the ones handed
on, through ``eco-check-flat-LEVEL``, ``eco-check-clock-LEVEL``,
``eco-check-cells-LEVEL`` and ``eco-check-ir-highworth_l1`` (and
``eco-checks`` for all, the scan and reset simulations included); their
reports go to ``build/checks/eco/``, and the top takes the ECO banks' netlist
and extraction, and the power of the bank ECO's sign-off record.

``LEVEL`` is ``l1_bank`` or ``highworth_l1``. The scripts are in ``checks/``:
a Python driver for each check and the timer sessions that it starts through
``$(PNR)``. The drop check's session runs through ``$(OPENROAD)`` instead and
reads LEF and DEF, since it adds pin shapes to the bank's master, which the
layout tool's own database refuses. Each session's log, path reports and tables stay beside the report
under ``build/checks/flat/``, ``clock/`` and ``cells/``.

Flat timing
-----------

A session times one level at one corner in one mode, as sign-off does. It
reads the kit's Liberty of that corner for all three threshold flavours and
the macros' views, then the netlists, and links from the Verilog. At the top,
``build/highworth_l1/6_final.v`` is linked with ``build/l1_bank/6_final.v``,
so each of the eight bank instances is the bank's routed netlist, not its
timing view. The check fails when the top does not link to exactly ``BANKS``
copies of the bank.

Parasitics come from the flow's extraction. The top's ``6_final.spef`` is read
for the top, and the bank's ``6_final.spef`` once for each bank instance with
``read_spef -path``. The finish stage extracts one SPEF with the platform's
rules, and ASAP7 has only one set of RC rules, so both corners use the same
wires. Sign-off does the same on this kit. What is left out is the spread of
wire RC between corners, which no ASAP7 rule file gives. A loaded net without
parasitics fails the check (item ``parasitics``); drivers with no load, such
as the tag macros' unused outputs, are not counted.

The constraints are the level's own SDC, read after ``clock_tree_built`` is
set, with ``SIGNOFF_MODE`` giving the mode. Clocks are propagated. The top's
SDC names no macro, because the top holds none, so the session puts the 10%
derate of the banks' typical-only macro views on the macros inside the banks,
as the bank's SDC does. Every figure that passes through a macro is therefore
an estimate.

Each of the four sessions gives setup WNS and TNS and hold WNS and TNS, and
the ten worst paths of each kind in ``paths_CORNER_MODE.txt``. Setup and hold
are judged at both corners in both modes. ``check_setup`` must be clean in
every session (item ``constrained``). The bank alone is timed the same way,
from its own SDC and SPEF, with its port budgets.

Clock insertion delay and skew
------------------------------

One flat session at SS in the ``func`` mode writes the early and late arrival
of the rising edge at every register clock pin and every macro clock pin,
derates included. The macros' write clocks have no clock-to-output arc, so
they are taken from the macros' Liberty. Arrivals count from the ``clk`` port
and include its driving cell.

The budgets are those of the *Highworth-L1 design specification*, section
Clock plan, which are the statement of work's:

.. list-table::
   :header-rows: 1

   * - Item
     - Measure
     - Limit
   * - ``insertion``
     - latest late arrival at any register or macro clock pin
     - 640 ps
   * - ``skew``
     - spread of the late arrivals in each partition: every bank instance with
       its macros, and the top's own registers
     - 60 ps
   * - ``skew_across``
     - spread of the late arrivals over the whole block (top only)
     - 120 ps
   * - ``reached``
     - clock pins that the clock does not reach
     - none

The specification reads both at SS with the 5% late derate, so the skew is
taken from late arrivals. The report also gives the earliest early arrival,
the spread of the registers alone, and how far each macro is ahead of the
mean of its partition's registers, which the clock plan allows up to 30 ps.
At the top it
lists each bank's clock pin against the specification's split of 320 ps to
the latest bank pin and 230 ps inside the bank, both before derate, and the
spread of the eight bank pins against 20 ps. The split is reported, not
judged, since only the sum is a requirement.

Hold buffers and SLVT cells
---------------------------

The check reads the level's ``6_final.odb`` and counts standard cells as the
finish stage does: cells of class ``CORE``, so no bank, macro, fill, tap or
tie cell. Hold buffers are the instances named as ``HOLD_BUFFER_NAMES`` in the
level's settings (``hold*``, the names that hold repair gives its buffers).
Where a level's settings have no such entry, the check uses ``hold*`` and says
so.

- ``hold``: the hold buffers' area must stay under 7% of the cell area.
- ``slvt``: SLVT cells (master names ending in ``_SL``) must be at most 25% of
  the cells.

At the top the banks are blocks, so each level counts its own cells only.

Top drop with the banks as loads
--------------------------------

Sign-off's drop solve sees a bank through its abstract, whose supply pins
are 23 straps a net on M5, each 0.12 um wide and 196 um long. The solver ties
an instance's load to the middle of each of its pin shapes, so each bank's
125 mA enters every strap at one point and runs along it to the nearest via
stack from M8. The bank's own run takes the same straps as ideal supplies,
so that path is counted by neither level as it is built, and at the top it
is priced as if the whole load flowed through it.

The check reads the top's ``6_final.def`` with the technology, cell and bank
LEF, cuts every supply strap of the bank into 2 um pieces, and solves the
drop of each rail from the sign-off configuration's 840 source points a net
on M9. Each bank draws the power of its own sign-off run (``runs/signoff.csv``)
spread over its pieces, which the solver ties together, so the bank counts
as one load on its pins and the drop inside it stays the bank's own. The
top's cells share the top's recorded power by their area. Sheet and cut
resistances come from the kit's wire estimates at each layer's minimum
width, and M8 and M9 from the grid script's values. The limit is the top's
2.0% of the 3% allowed per rail.

Results on top run 38, on the top's ECO level and its bad case:

.. list-table::
   :header-rows: 1

   * - Case
     - VDD
     - VSS
     - Result
   * - Top's ECO level (``make eco-check-ir-highworth_l1``), banks at
       87.59 mW, top cells at 63.72 mW
     - 0.90% (6.29 mV)
     - 0.96% (6.72 mV)
     - PASS
   * - Top run 38, banks at 87.83 mW, top cells at 63.72 mW
     - 0.90% (6.31 mV)
     - 0.96% (6.74 mV)
     - PASS
   * - Bad case: each bank at 2,000 mW (``--bank-mw 2000``)
     - 20.32% (142.2 mV)
     - 21.80% (152.6 mV)
     - FAIL, as it must

Sign-off's own solve of run 37, whose grid run 38 keeps, read 10.07% on VDD
(70.5 mV at ``u_bank4``) and 11.41% on VSS (79.9 mV at ``u_bank5``), both at
the banks' pin nodes, with a total of 766.1 mW. Away from the banks, the
same solve read at most 1.13% on VDD (a filler at the east edge beside
``u_bank3``) and 1.29% on VSS (the clock root at the west edge). Those
figures carry the top cells' own currents from sign-off's activity, which
this check spreads by area.

The check does not model the top's cells by their own activity, the
current inside a bank, or the bumps' own resistance.

Open items
----------

A miss fails the check unless ``signoff/pending`` lists its key, with its
figure and run. The keys are:

.. list-table::
   :header-rows: 1

   * - Check
     - Keys
   * - Flat timing
     - ``flat/LEVEL/CORNER/MODE/setup``, ``flat/LEVEL/CORNER/MODE/hold``
       (corner ``ss`` or ``ff``, mode ``func`` or ``shift``),
       ``flat/LEVEL/parasitics``, ``flat/LEVEL/constrained``
   * - Clock
     - ``clock/LEVEL/insertion``, ``clock/LEVEL/skew``,
       ``clock/highworth_l1/skew_across``, ``clock/LEVEL/reached``
   * - Cell mix
     - ``cells/LEVEL/hold``, ``cells/LEVEL/slvt``

A listed key is reported as ``OPEN`` with its reason, and a listed key that
passes is noted, so that its entry can be removed. A check that can't run
fails whatever the list says.

Results
-------

The bank was routed and extracted by the flow (bank run v5, 38,803 cells).
The top's figures are from top run 26, routed, changed by its ECO and
extracted by the flow, with the bank's routed netlist and extraction in all
eight instances. Run 25, before the ECO, is in its run record.

.. list-table:: Bank, flat, with its port budgets
   :header-rows: 1

   * - Corner, mode
     - Setup WNS / TNS
     - Hold WNS / TNS
   * - SS, ``func``
     - +23.3 / 0 ps
     - +26.4 / 0 ps
   * - SS, ``shift``
     - +7,640.7 / 0 ps
     - +26.4 / 0 ps
   * - FF, ``func``
     - +125.8 / 0 ps
     - +10.1 / 0 ps
   * - FF, ``shift``
     - +7,742.8 / 0 ps
     - +10.1 / 0 ps

Every loaded net had parasitics and ``check_setup`` was clean. The worst setup
path at SS runs from tag macro way 0 to the stage-1 partial-word register, and
the worst hold path at FF between two words of the response queue. Each
session took 3 to 4 s.

.. list-table:: Bank clock at SS, late derate
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Latest arrival (``u_fill_queue.in_data[332]``)
     - 298.1 ps
     - 640 ps
   * - Spread, registers and macros
     - 95.1 ps (203.0 to 298.1 ps)
     - 60 ps
   * - Spread, registers alone
     - 51.8 ps
     -
   * - Earliest arrival, early derate
     - 174.5 ps (tag macro way 3)
     -

The skew misses because of one macro. Both clock pins of tag macro way 3
arrive at 203.0 ps, 61.6 ps ahead of the mean of the bank's registers, against
the 30 ps that the clock plan allows. The other eleven macros lie between
15.9 ps behind and 7.9 ps ahead of it. Without way 3 the bank's spread would
be about 52 ps. The bank's latency from its ``clk`` port, about 298 ps with
the port driver and the derate, is over the specification's 230 ps share, as
the first-pass record already notes. That share is not judged here.

.. list-table:: Bank cell mix
   :header-rows: 1

   * - Item
     - Figure
     - Limit
   * - Standard cells, area
     - 38,803, 6,879.9 um2
     -
   * - Hold buffers
     - 4,409, 390.3 um2, 5.67% of the cell area
     - under 7%
   * - SLVT cells
     - 4,362, 11.24%
     - at most 25%

These agree with the finish stage's own count in its log.

On the placed top (``3_place.odb``, before the tree and hold repair), the cell
check counted 193,234 cells of which 33.1% were SLVT.

.. list-table:: Top with eight banks, flat, top run 26
   :header-rows: 1

   * - Item
     - Measured
     - Limit
   * - Setup WNS / TNS, SS ``func``
     - -37.6 ps / -4,885.7 ps at input ports (listed open)
     - 0
   * - Hold WNS / TNS, SS, both modes
     - -49.2 ps / -7,190.5 ps at output ports (listed open)
     - 0
   * - Hold WNS / TNS, FF, both modes
     - -64.0 ps / -69,557.1 ps at output ports (listed open)
     - 0
   * - Setup WNS, ``shift``, SS and FF
     - +143.8 ps, +352.4 ps
     - 0
   * - Setup WNS, FF ``func``
     - +78.0 ps
     - 0
   * - Latest clock pin, SS
     - 767.8 ps, ``u_bank2`` fill queue (listed open)
     - 640 ps
   * - Skew within each bank
     - 95.1 ps (listed open)
     - 60 ps
   * - Skew of the top's own flip-flops
     - 46.0 ps (631.6 to 677.5 ps)
     - 60 ps
   * - Skew across partitions
     - 136.3 ps (listed open)
     - 120 ps
   * - Hold buffers
     - 5.11% of cell area
     - under 7%
   * - SLVT cells
     - 22.50%
     - at most 25%

The ten worst failing paths of each session, which the check writes out, all
start at an input port (setup) or end at an output port (hold). The SDC counts the port budgets from the register whose
clock arrival lies nearest the mean of all registers in view. Timed flat,
the banks' registers are in view, and they see the clock 25 to 136 ps after
the top's flip-flops (the clock check above), so the reference moves later
than in the flow and in sign-off, which time the banks by their views and
read +3.0 ps of setup and +10.1 ps of hold (review row R5-5). In run 25 the hold buffers that the ECO of run
26 took out still covered the output ports (+4.1 ps at FF).

Every loaded net of the top had parasitics, so the renaming of the
``scan_out`` nets seen on a placed netlist does not happen in the finish
stage's netlist.

Bad cases
---------

``check-sta-bad`` runs ``tests/cases/check_sta_bad.sh``, which requires each
check to fail on exactly the items that its case breaks and to stop on a
missing netlist. The cases are a few cells each:

- ``sta_bad_top.v`` with two copies of ``sta_bad_block.v``, their SPEF files
  and ``sta_bad.sdc``. A 300 fF net between the top's launch flop and both
  blocks misses setup at SS in ``func``. Inside each block the second flop's
  clock passes a buffer that drives 60 fF, which misses hold at both corners
  in both modes and spreads the block's clock by 189 to 276 ps. The second
  block's clock passes another buffer with 200 fF at the top, so its latest
  pin arrives at 863 ps. Flat timing fails its five setup and hold items, and
  the clock check fails ``insertion``, ``skew`` and ``skew_across``.
- ``sta_bad_cells.v`` with five standard cells, three of them SLVT and two
  named as hold buffers, plus a tap and a filler that must not count. Its
  database is written by ``sta_bad_cells.tcl``. The cell check finds 25.6%
  hold-buffer area and 60% SLVT and fails both items.
- The flat check given a netlist that does not exist must stop with a
  missing input.

All three checks failed as expected, and the missing netlist stopped the
flat check with exit status 2.

Not checked
-----------

- Corner-specific wire RC, which the kit does not give.
- Paths through the macros rest on their typical-only views with a 10%
  derate, so those slacks and the macros' clock-to-output are estimates.
