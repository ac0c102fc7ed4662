Top level, clock tree and routing
=================================

These notes record the clock tree, global and detailed routing, finish, GDS
and views of ``highworth_l1``, on placements 20 to 24 of
*Top level, placement*, and run 25, a new route of the tree stage of run 24. Setup is at SS and 833 ps, hold at SS and FF, with
the 5% derates and the uncertainties of the constraints. The banks enter as
the abstract and the timing views of the routed bank v5, so every slack
across a bank boundary is an estimate.


Clock tree
----------

The tree script (``flow/highworth_l1/clock_tree.tcl``) builds two trees
from ``clk``, one for the eight bank clock pins and one for the top's own
flip-flops, and then delays the earlier of the two at its root until the top
flip-flops see the clock when the bank registers do.

- Clock gates. Each of the 78 gates of the RTL is split into copies, each
  clocking one compact group of at most 32 flops directly, as in the bank.
  This gives 2,159 copies, so a gate's enable is timed against nearly the
  edge of its own flops.
- Bank pins. The pins are taken off the clock net before the tree builder
  runs and fed by an H laid by the script: a trunk of ``BUFx24`` repeaters
  every 120 um from the clock pin to the middle of the bank pins, two halves
  to the middle of each pair of columns, and one buffer in the spine for the
  two pins of each column. Every pin is the same distance from the middle.
- Top flops. The tree builder builds their tree on the rest of the net, with
  ``BUFx24``, ``BUFx16f`` and ``BUFx12f``, 30 ps of skew and 50 ps of slew,
  with its wires estimated on M5.
- Balance. The mean arrival of every twentieth top flip-flop is compared with
  the mean arrival at the bank pins plus 250 ps, the mean latency from a bank
  pin to its registers (253 to 299 ps in the bank's own run, which counts
  some 25 ps of port driver). ``BUFx12f`` delay buffers go in at the root of
  the earlier tree, one at a time, until the gap is under half a buffer.

Run 23, on the 100 um spine:

.. code-block:: text

   clock gates: 2159 copies of 78 gates, at most 32 flops each
   [INFO CTS-0901]  Latency 416.1 - 443.0 ps, skew 26.9 ps, largest slew at a register 49.0 ps
   clock balance: bank pins 343.5 ps, top registers 431.7 ps, gap 161.8 ps after 0 delay buffers
   clock balance: bank pins 341.3 ps, top registers 588.3 ps, gap 3.0 ps after 10 delay buffers
   clock balance: u_bank7/clk at 340.6 ps
   clock balance: u_bank0/clk at 342.0 ps

Priced on M6 and M7, the eight bank pins lie within 1.4 ps of each other at
341 ps, 21 ps over the budget of 320 ps. With the trunk on M5 (first trial) the pins came at
396 ps and the top flip-flops would have needed 677 ps, over the limit of
640 ps. M6 and M7 took the pins to 341 ps, so the tree builder and the
balance price the trunks on those layers (``set_routing_layers -clock``).

For routing, the trunks had to be given every layer again. With all trunk
nets on M6 and M7 the global route ended 90 gcell edges short of tracks, and
with M4 to M7 147, because every net that feeds a clock gate copy counts as
a trunk. With M2 to M7 the same placement ended 10 short. The router is
therefore free to put the bank tree on lower layers than its estimate
assumed, and it does (see below).

Scan chains
~~~~~~~~~~~

Placement stitches the chains by location before the tree exists, so chain
neighbours hang on different leaves. On the first tree (on placement 20) the
shift paths took most of 29,233 hold buffers, 8.33% of the cell area. The
tree stage now stitches the chains again by the same rules with each flop
counted at the middle of its leaf (``flow/highworth_l1/scan_reorder.tcl``),
so that the flops of one leaf follow each other. On placement 21 this gave
12,423 hold buffers, 3.62% of the cell area.

.. code-block:: text

   scan reorder: 45968 top flops on 3584 leaves, 57 cells of the old links removed
   flow-check: scan_flops_unchained = 0

Tree stage results
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run (placement)
     - Setup WNS / TNS
     - Hold WNS
     - Hold buffers, share of cell area
     - SLVT share
     - Outcome
   * - 20
     - -146.6 / -16,863 ps
     - +6.4 ps
     - 29,233, 8.33%
     - 15.6%
     - 853 ends miss; RTL changed (placement record)
   * - 21
     - -82.1 / -82.1 ps
     - +10.0 ps
     - 12,423, 3.62%
     - 20.3%
     - chains by leaf; one end, ``fab_req_ready`` to ``out_valid``
   * - 22
     - +2.6 / 0 ps
     - +10.0 ps
     - 13,031, not measured
     - not measured
     - met; global route 147 edges short with trunks on M4 to M7
   * - 23
     - -0.9 / -2.6 ps
     - -0.8 ps
     - 24,289, 7.05%
     - 22.5%
     - detailed route did not close, see below
   * - 23, balanced for the router's layers
     - -1.4 / -7.1 ps
     - +2.3 ps
     - 21,000, not measured
     - not measured
     - bank pins 396 ps, top flops 644 ps; stopped at global route
   * - 24 (130 um spine)
     - -0.7 / -1.8 ps
     - +1.8 ps
     - 18,614, not measured
     - not measured
     - bank pins 427 ps, top flops 681 ps; routed

Run 23 was built with the trunks priced on M6 and M7 for the balance and on
M2 to M7 for the repairs after it. Its hold repair found 10,471 ends, against
4,908 in run 22, most of them bank inputs, because the bank tree already
reads later there than the balance assumed.


Global route
------------

.. list-table:: Global route of the tree stage's database
   :header-rows: 1

   * - Run
     - Clock trunk layers
     - Spine band along the bank pins
     - Gcell edges short of tracks
   * - 21
     - M6 to M7
     - none
     - 90
   * - 21, trial
     - M2 to M7
     - none
     - 15
   * - 22
     - M4 to M7
     - 5 um at 30%
     - 147
   * - 22, trial
     - M2 to M7
     - 5 um at 30%
     - 10, also with 250 rounds
   * - 23
     - M2 to M7
     - 8 um at 20%
     - 23
   * - 23, passed on with overflow
     - M2 to M7
     - 8 um at 20%
     - 4

Every short edge is vertical, one track over a capacity of 9, in the row of
gcells that straddles the pin edge of a north bank, mostly banks 4 and 5:

.. code-block:: text

   violation type: Vertical congestion
           comment: capacity:9 usage:10 congestion:1
           bbox = (258.2100, 298.1100) - (258.7800, 298.6800) on Layer -

A bank takes some 2,300 wires along its 151 um pin edge, 15.4 per um, which
fills nearly every vertical track of that row before any wire crosses it.
The soft blockage along the pin edges did not clear it. The route of run 23
was passed on to the detailed router with its overflow
(``GLOBAL_ROUTE_ALLOW_CONGESTION``, given for that run only), so it breaks
the rule that detailed routing starts with none. The last global route left
4 edges one track short.

On global-route parasitics the repair started from -886.7 ps, on the east
segment of the response lanes into the east group registers, and ended at
-461.6 ps with 5,977 ends missing. Hold then missed by 137.3 ps at the
request pins of the banks, and its repair added 50,878 hold buffers, which
is far over the 7% of cell area allowed.

Balance for the router's layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing put the bank tree on lower layers than the balance had
priced, so the bank pins came some 50 ps later than the top flops expected,
and hold at their request inputs missed by 137 ps. The balance now prices
the trunks on every layer that the router has. That keeps the boundary
balanced, but it moves the whole tree later:

.. list-table::
   :header-rows: 1

   * - Run
     - Bank pins, spread
     - Top flops, mean
     - Delay buffers at the root
   * - 23, trunks priced on M6 and M7
     - 341.3 ps, 1.4 ps
     - 584.8 ps
     - 10
   * - 23, trunks priced on M2 to M7
     - 395.9 ps, 2.1 ps
     - 643.8 ps
     - 9
   * - 24, 130 um spine, M2 to M7
     - 426.9 ps
     - 680.6 ps
     - 8

With the balance for the router's layers, the bank pins miss their budget of
320 ps by 76 to 107 ps, and the top flops miss the insertion limit of 640 ps
(mean of early and late) by 4 to 41 ps. The wider die of run 24 adds 48 um to
the way to the far banks. A trunk that the router keeps on M6 and M7 would
take back about 55 ps, which the tree has no means to ask for today.


Detailed route
--------------

Run 23, on the 100 um spine, was passed to the detailed router with four
gcell edges short. After its first pass the router stopped:

.. code-block:: text

   [WARNING DRT-9910] 1235531 violations are left after 0 rounds; this layout does not close.
   [INFO DRT-9984] Why: 258781 nets met in far more places than rounds can part.
   590683 violation type: Short
   306633 violation type: Lef58EolKeepOut
   125639 violation type: Lef58SpacingEndOfLine

Counted by place, the violations lie in the spine, worst over column 0, and
most are on the horizontal layers M2, M4 and M6, which carry the lanes and
the request and fill buses along the spine. The global router's own measure
had said as much: 18% of the die asked for more than detailed routing can
fill, up to 142%. The 100 um spine was set by trial global routes at
placement, before the clock tree and its hold buffers, and no detailed route
had been tried on it. The setup repair on global routes also found the lanes
routed round the congestion (-886.7 ps before repair, -461.6 ps after).

Run 24 therefore takes a 130 um spine. Its global route took 26 s against
140 to 220 s on the 100 um spine, and left no gcell edge short. Repair on
global routes ended at -85.6 ps, on the fill beat inputs, and hold repair
added 20,803 hold buffers, after which the incremental route left one edge
short and 9% of the die above what detailed routing can fill, up to 152% near
(641.8, 323.8) um. The detailed router, given 1,500 s, went down from 584,106
violations after its first pass to 206,603 at the end:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 584106.
   [INFO DRT-0199]   Number of violations = 468684.
   [INFO DRT-0199]   Number of violations = 395937.
   [INFO DRT-0199]   Number of violations = 352473.
   [INFO DRT-0199]   Number of violations = 311766.
   flow-check: setup_wns_ps = -123.8
   flow-check: hold_wns_ps = -36.5
   flow-check: router_violations = 206603
   flow-check: wiring_faults = 8190

An earlier run of the same route with 2,400 s went through the same counts,
about 12% fewer in each round of some four minutes, so the route would not
have closed in any time that the run had. The picture of that route
(area-averaged to 900 pixels wide; the one in this folder is now that of
run 25) showed why: nearly all of the top's wire lies in the spine and the
strips, and little of it uses M6 and M7 over the banks, which the bank's
abstract leaves free (its obstructions end at M5). The lanes and the request
and fill buses take the shortest way, along the spine.


Finish, GDS and views
---------------------

The finish stage could not extract the routed top:

.. code-block:: text

   [WARNING RCX-0572] Net _000465_ touches metal of another net.
   [ERROR RCX-0577] 45536 faults of the layout; no parasitics are kept.

It therefore wrote no final database, DEF, netlist or SPEF, and the views
stage, which reads the finish stage's SPEF, had nothing to read. No Liberty
or LEF view of the top exists from this run.

The GDS stream was run on the routed DEF outside the stages, to try the merge
of the bank's GDS into the top. It first streamed the bank as an empty
abstract, because the stream reads LEF paths from the DEF's folder and the
bank's LEF path was relative. The top's settings now give the stream
absolute paths, and the second stream placed the bank's own layout in all
eight instances (5 minutes, 535 MB):

.. code-block:: text

   gds: .../6_final.gds, 210 cell layouts from the kit, top cell highworth_l1
   top highworth_l1 cells 483 bbox um (0,0;842.4,526.5)
   l1_bank children 238 bbox um (0,0;151.2,196.02) instances in top 8


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23, 100 um spine
     - Run 24, 130 um spine
   * - Die
     - 794.448 x 496.530 um
     - 842.400 x 526.500 um
   * - Setup at placement
     - +9.2 ps
     - +8.6 ps
   * - Tree stage setup / hold
     - -0.9 / -0.8 ps
     - -0.7 / +1.8 ps
   * - Bank pins, top flops (mean)
     - 341 ps, 585 ps (M6 and M7 pricing)
     - 427 ps, 681 ps (M2 to M7 pricing)
   * - Global route
     - 23 edges short, 18% of the die over
     - none short, then 1 after repair, 9% over
   * - Hold buffers at global route
     - 50,878
     - 20,803
   * - Setup after repair on global routes
     - -461.6 ps
     - -85.6 ps
   * - Detailed route violations
     - 1,235,530, router stopped after one pass
     - 206,603 after 1,500 s
   * - Setup / hold after detailed route
     - -516.1 / -10.6 ps
     - -123.8 / -36.5 ps


Not run or not checked
----------------------

- No route closed, so there is no finished database, no extraction, no top
  view and no sign-off run of the layout groups. Every slack after global
  routing comes from estimates on unfinished wires.
- Runs 23 and 24 reached the detailed router only with
  ``GLOBAL_ROUTE_ALLOW_CONGESTION``, and the runs after the tree were made
  outside the stage runner (their tree stages missed setup by under 2 ps,
  which is not yet listed as open), so they carry no stamps.
- The insertion delay limit of 640 ps is missed (681 ps mean at the top
  flops in run 24, 749 ps at the latest), and the bank pins miss their budget
  of 320 ps (427 ps). Balancing for the router's layers is what moved both.
- Hold buffers are under 7% of cell area only in the tree stage of run 21
  (3.62%). After global routing, run 24 has about 39,000.
- The scan chains after reordering were checked only for being whole (no
  flop left out). Neither the shift simulation nor equivalence was run on any
  netlist after the tree.
- The GDS of the unclosed route was streamed only to try the merge with the
  bank; it is no deliverable.


Run 25
------

Run 25 routes the tree stage of run 24 again, unchanged (its DEF is the same
file), with three changes to the route stage. The detailed route closed, and
the layout went on through finish, GDS and views.

Cause
~~~~~

We read the route log of run 24, its congestion report and its last marker
report, and repeated its first global route outside the stages.

- The global router had no capacity cuts, so it planned on every track. The
  spine's horizontal layers carried 60% (M4) and 63% (M6) of their tracks on
  average, and more near the columns, which the detailed router could not
  wire around the pin access and end-of-line rules. Its first pass left
  156,621 shorts on M6, 99,832 on M2 and 80,625 on M4.
- The repair on global routes added 22,446 buffers on 17,222 nets that run
  into or over the banks (``RSZ-9972``). These are the tool's own cures
  against crosstalk, which no limit of ours asks for, and all of them went
  into the spine, which the routes already filled.
- The hold repair added 20,803 buffers, and the incremental global route
  only patched the routes of the new cells into a spine that was already
  routed. That is where 9% of the die went above what detailed routing can
  fill, up to 152% (``GRT-9012``).

Counted by place, the last marker report of run 24 has 102,545 in the
middle of the spine, 89,287 within 10 um of a bank pin edge and 6,454 over
the banks. Along x they gather over the east halves of columns 0 and 2.

Changes
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Change
     - Where
   * - Global routing capacity cut by 0.5 on M2, 0.4 on M3, 0.35 on M4, 0.25
       on M5, 0.2 on M6 and 0.15 on M7, for every global route of the stage
     - ``flow/highworth_l1/route_guides.tcl`` (``FASTROUTE_TCL``)
   * - Crosstalk cures of the repairs turned off; slew, load and length are
       still repaired
     - ``tools/route.tcl`` (``ROUTE_TOOL_TCL``)
   * - A full global route after the repairs and port buffers, in place of
       the incremental one alone
     - ``GLOBAL_ROUTE_AFTER_REPAIR`` in the route stage
   * - A stop file for the detailed router, not used in this run
     - ``flow/scripts/route.tcl``

A cut lowers the share of a gcell edge that the router aims to fill. An edge
may still take wires above its cut share, but never more than its tracks,
so the route is accepted as long as no edge is short of tracks. Both new
inputs are hashed by the route stage.

We tried cuts on the tree stage's database by global routes alone, before
any repair:

.. list-table:: Trial global routes of the tree stage of run 24
   :header-rows: 1

   * - Cuts
     - Edges above their cut share
     - Edges short of tracks
     - Wire on M6 and M7
     - Wire over the banks
   * - None (run 24)
     - none
     - none
     - 32.3%
     - 3.7%
   * - 0.25 on every layer
     - 81,802
     - none
     - 31.3%
     - 4.3%
   * - 0.2 on M2 falling to 0.05 on M7
     - 1,391
     - none
     - 32.9%
     - 3.9%
   * - Graded as in run 25
     - 253,412
     - none
     - 36.6%
     - 6.5%
   * - 0.15 to 0.3 on M2 to M6, over the spine only
     - 56,129
     - none
     - 32.7%
     - 4.0%
   * - 0.3 on M2 to 0.1 on M7, and 0.3 to 0.5 over the spine
     - not given
     - 5
     - 38.6%
     - 11.8%

Heavy cuts over the spine pushed the most wire over the banks, but left five
edges short of tracks, and light cuts over the spine alone moved little, so
we kept the cuts by layer. We also weighed moving hold repair ahead of the
global route. The tree stage already repairs hold on placement estimates,
and the misses appear only on the estimates from global routes, so the
repair stays after the first global route and the full route follows it.
The placement, with its band of low density along the bank pin edges, stays
as it was, so the tree stage is that of run 24.

Global route
~~~~~~~~~~~~

.. code-block:: text

   [INFO GRT-9010] 306419 gcell edges exceed the adjusted capacity by 433002 tracks; all have free tracks.
   [INFO RSZ-0038] Inserted 3292 buffers in 3289 nets.
   [INFO RSZ-0032] Inserted 28598 hold buffers.
   [INFO GRT-9010] 232748 gcell edges exceed the adjusted capacity by 301544 tracks; all have free tracks.
   [INFO LPN-0001] global_route: wall 528.66 s, cpu 2747.29 s, peak 4424 MB

The repair on global routes added 3,292 buffers for slew and length, and
setup went from -337.9 to -164.0 ps. With the cuts the lanes take longer
ways, which costs time here. Hold repair added 28,598 buffers, 7,795 more
than in run 24, most likely because the cures' buffers had lengthened some
of those paths there. The full route after the repairs left no edge short
of tracks and gave no warning of area beyond what detailed routing can
fill. The worst edge in its report takes 15 tracks above its cut share. M6 carried 22% of the wire and M7 15%.

Detailed route
~~~~~~~~~~~~~~

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 70685.
   [INFO DRT-0199]   Number of violations = 482.
   [INFO DRT-0199]   Number of violations = 110.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 370.11 s, cpu 1670.87 s, peak 7548 MB

The first pass left 70,685 violations, an eighth of run 24's, most of them
shorts on M6 (12,578) and spacing on M2 (14,166). The route was clean after
370 s. On the extraction that followed, setup was -129.0 ps and hold
-27.9 ps. One round of repair on extracted wires added 424 buffers for slew
and 2,501 hold buffers, and its route of the changes went from 31,621 to
zero in six passes:

.. code-block:: text

   [INFO RCX-0911] Round 1 kept: setup slack -93.429, total -41292.484, hold slack 3.242, pins at or over limits 216.
   flow-check: setup_wns_ps = -93.5
   flow-check: hold_wns_ps = 3.2
   flow-check: router_violations = 0
   flow-check: wiring_faults = 0

The stage took 1,526 s, with a peak of 9.2 GB. Its setup miss is not listed
as open, so the stage runner leaves it without a stamp. The later stages
were run with the runner's own stage function in the same build folder, and
carry stamps only where their checks passed.

Of the routed wire, 35.5% is on M6 and M7 (31.8% in run 24) and 6.9% lies
over the banks (2.8%). In the picture of this route
(``highworth_l1_route.png`` in this folder) the M6 and M7 wires now reach
some 20 um over the banks on both sides of the spine, and the banks beyond
stay bare.

Finish, GDS and views
~~~~~~~~~~~~~~~~~~~~~

The finish stage extracted the routed top without a fault and wrote the
final database, DEF, netlist and SPEF:

.. code-block:: text

   [INFO RCX-0045] Extract 208754 nets, 5928502 pieces of metal, 7210587 ccs
   scene slow: setup -93.5 ps, hold 21.8 ps
   scene fast: setup 110.9 ps, hold 3.2 ps
   cells: 197676, area 32546.8 um2, SLVT 18.4%, hold buffers 4343.9 um2 (13.35% of the area)
   flow-check: wiring_faults = 0

The worst setup path starts in bank 4 at ``rsp_data[486]``, whose pin drives
24 fF with a 387 ps edge, and passes 14 hold buffers on its way to
``buffer[4].u_response_buffer.slot[1].u_entry.q[486]``. The limit report
lists 202 pins over the slew limit of 320 ps, up to 390 ps. They are 100
bank outputs of ``fab_data`` and ``rsp_data``, the first cell behind each,
and two others. Run 24's repair already found some 100 such bank outputs
that it could not mend. The latest
top flop sees the clock at 678 ps at SS, over the limit of 640 ps.

The GDS stream took 984 s and placed the bank's own layout in all eight
instances, with the macros left as empty cells as the settings ask:

.. code-block:: text

   top highworth_l1 bbox um (0,0;842.4,526.5) cells 498
   l1_bank children 238 bbox um (0,0;151.2,196.02) instances in top 8
   empty cells 2 ['fakeram_256x128', 'fakeregfile_64x64']

The views stage wrote ``highworth_l1.lef`` and the slow, typical and fast
Liberty views, each in its own session. The GDS and views stages have their
stamps in the build folder of this run. The route and finish stages have
none, because their setup miss is not listed as open.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - Global routing cuts
     - none
     - 0.5 on M2 to 0.15 on M7
   * - Buffers of the repair on global routes
     - 22,446
     - 3,292
   * - Hold buffers at global route
     - 20,803
     - 28,598
   * - Setup after repair on global routes
     - -85.6 ps
     - -164.0 ps
   * - Global route before the detailed route
     - incremental, 1 edge short, 9% of the die over, up to 152%
     - full, no edge short, no area over
   * - Detailed route violations after the first pass
     - 584,106
     - 70,685
   * - Detailed route at its end
     - 206,603 after 1,500 s
     - 0 after 370 s
   * - Routed wire, share on M6 and M7, share over the banks
     - 5.52 m, 31.8%, 2.8%
     - 5.94 m, 35.5%, 6.9%
   * - Setup / hold after one round of repair on extracted wires
     - -123.8 / -36.5 ps
     - -93.5 / +3.2 ps
   * - Wiring faults
     - 8,190
     - 0
   * - Extraction at finish
     - 45,536 faults, no SPEF
     - clean
   * - Hold buffers at finish, share of cell area
     - not measured
     - 13.35%

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- Setup misses by 93.5 ps at SS (TNS -41,148 ps) after routing, and no
  further round of repair on extracted wires was tried.
- Hold buffers take 13.35% of the cell area, against 7% allowed, and 202
  pins, most of them bank outputs and their first loads, exceed the slew
  limit.
- The insertion delay is still over its limit (678 ps at the latest top flop).
- No sign-off run, flat timing across the banks, equivalence check, scan
  shift or reset simulation was run on the final netlist.
- The GDS was checked only for the bank's layout in the eight instances. No
  DRC or LVS of the merged layout was run.
- The trial global routes were run outside the stages on the tree stage's
  database, and only the first global route of each was compared.


Run 26: ECO on the routed database
----------------------------------

Run 26 takes the routed database of run 25 unchanged and adds the ECO stage
(``flow/scripts/eco.tcl``, settings in ``flow/highworth_l1/eco.tcl``) between
route and finish.

Cause
~~~~~

The worst path of run 25 holds at FF by 291 ps. It was padded with 14 hold
buffers before the tree and the wires were extracted, and on the final
extraction none of them is needed:

.. code-block:: text

   u_bank4/rsp_data[486] -> buffer[4].u_response_buffer.slot[1].u_entry.q[486]
   setup at SS   -93.5 ps   (14 hold buffers, 464 ps of the path at SS)
   hold at FF   +291.1 ps   (the same buffers, 216 ps at FF)
   hold at SS   +596.4 ps

Run 25 has 52,075 hold buffers. 51,200 of them lie in 13,045 chains (runs
of hold buffers, each the only load of the one before); the other 875
follow a hold buffer that drives several cells, and the trim leaves them
alone. 32,962 of the chained buffers pad paths that keep over 25 ps of hold
at both corners without them.

Changes
~~~~~~~

- Hold-buffer trim (``flow/scripts/hold_trim.tcl``). On the routed and
  extracted database, each chain is timed at its first input, at each
  corner, by its worst early path. From the chain's end backwards a buffer
  is taken out while both corners keep 25 ps of hold after its delay. The
  nets of the removed buffers are routed again, globally and in detail.
- Repair on extracted wires for four rounds, each with its own route of the
  changes.
- Nets that keep a port's name after a buffer went between them and the port
  are renamed. The first sign-off run on run 25 found the written netlist
  joining such a net to ``scan_out[c]`` by name, which gave each of the eight
  scan outputs two drivers.

Results
~~~~~~~

.. code-block:: text

   eco start: setup -93.5 ps, hold 3.2 ps, hold buffers 13.35% of the cell area
   hold trim: 32962 of 51200 hold buffers in 13045 chains may go
   [INFO DRT-0199]   Number of violations = 2998.
   [INFO DRT-0199]   Number of violations = 0.
   eco trimmed: setup -71.9 ps, hold -1.7 ps, hold buffers 5.12% of the cell area
   [INFO RCX-0911] Round 1 kept: setup slack -24.565, total -4159.037, hold slack 9.229, pins at or over limits 211.
   [INFO RCX-0911] Round 2 kept: setup slack -7.535, total -72.714, hold slack 10.107, pins at or over limits 208.
   [INFO RCX-0911] Round 3 kept: setup slack -4.567, total -28.526, hold slack 10.107, pins at or over limits 210.
   [INFO RCX-0911] Round 4 kept: setup slack 3.057, total 0.000, hold slack 10.107, pins at or over limits 208.
   flow-check: setup_wns_ps = 3.0
   flow-check: hold_wns_ps = 10.1
   flow-check: router_violations = 0
   flow-check: wiring_faults = 0

The stage took 427 s at 8 threads with a peak of 8.2 GB, and repeated
exactly in a second run (425 s). The global route of the trim routed no
net itself: the removal had already taken the wires off the touched nets,
and the detailed router laid them from 2,998 markers to none in three
passes. With the trim alone setup went from -93.5 to -71.9 ps, as other
paths then led, and hold fell to -1.7 ps. We did not trace which ends that
hold miss was on. The four rounds of repair mended both. The 204 pins over
the slew limit at the end (200 when the repair began, up to 392.8 ps) are
the bank outputs of run 25 and the buffers behind them
(review row R5-4): the bank's timing view gives those outputs 313 to 318 ps
with no outside load, so no repair at the top can bring them under 320 ps.

Finish, GDS and views
~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   [INFO RCX-0045] Extract 176455 nets, 5858820 pieces of metal, 7201301 ccs
   scene slow: setup 3.0 ps, hold 22.7 ps
   scene fast: setup 121.2 ps, hold 10.1 ps
   cells: 165377, area 29883.6 um2, SLVT 22.5%, hold buffers 1527.0 um2 (5.11% of the area)
   flow-check: wiring_faults = 0

The GDS took 809 s and the three Liberty views and the LEF were written as
in run 25. The picture of the ECO's DEF is ``highworth_l1_eco.png`` in this
folder.

The project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~

Each check ran on the final netlist, extraction and database of run 26,
with the routed bank v5 linked into every bank instance:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 25
     - Run 26
   * - Flat setup, SS func
     - -90.4 ps (bank rsp_data into the response buffers)
     - -37.6 ps (input ports fab_req_ready and fab_fill_data)
   * - Flat hold, SS and FF
     - +23.6 ps, +4.1 ps
     - -49.2 ps, -64.0 ps (output ports req0_ready, rsp0 and rsp1)
   * - Latest clock pin, skew across partitions
     - 767.4 ps, 135.9 ps
     - 767.8 ps, 136.3 ps
   * - Hold buffers, SLVT share
     - 13.35%, 18.35%
     - 5.11%, 22.50%
   * - Scan shift, 8 chains
     - pass
     - pass (16,285 to 16,301 flops)
   * - Control outputs after reset
     - known, ready in cycle 71
     - known, ready in cycle 71

Flat timing reads the ports worse than the flow does. Their budgets count
from the mean clock arrival of the registers in view, and the banks'
registers, which flat timing sees, arrive later than the top's flops: 25 to
136 ps at SS by the clock check, and 71 ps at SS and 66 ps at FF between the
means of every tenth register, by a query in the flat session that is no
part of the checks. The tree balanced them by the tree stage's estimate of
the H, which the route made slower (review rows R5-2 and R5-5). In run 25
the surplus hold buffers covered the output ports; the trim keeps 25 ps of
hold as the flow and sign-off see it, and no more. A
trial trim that kept the buffers on every path to an output port removed
23,594 in place of 32,962 buffers, which we estimate at 7.2% of the cell
area, so the trim treats those paths like all others.

Before and after
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 25 (route)
     - Run 26 (ECO)
   * - Setup WNS / TNS at SS
     - -93.5 / -41,148 ps
     - +3.0 / 0 ps
   * - Hold at SS / FF
     - +21.8 / +3.2 ps
     - +22.7 / +10.1 ps
   * - Hold buffers, share of cell area
     - 52,075, 13.35%
     - 19,188, 5.11%
   * - Standard cells
     - 197,676
     - 165,377
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Pins over the slew limit
     - 202
     - 204

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

- The trial trim that kept the port paths' buffers was stopped after the
  trim, so its hold share is an estimate.
- The clock insertion delay (767.8 ps against 640) and the skew across
  partitions (136.3 ps against 120) are as in run 25; the ECO does not touch
  the tree.
- The flow's own equivalence step was not run on the final netlist.


Run 27: top flops balanced to the routed bank latency (trial, not kept)
-----------------------------------------------------------------------

Run 27 tried the cause of review row R5-5 on the placement of run 24. The
balance of the tree asked for the top's flip-flops 321 ps after the bank
pins, in place of 250 ps, so that they would meet the banks' registers as
routed in run 26 (71 ps later on average). The run was made in a trial
folder with the stage runner:

.. code-block:: sh

   python3 flow/flow.py highworth_l1 --build build/dev/r27 --set BANK_CLOCK_LATENCY=321

.. code-block:: text

   clock balance: bank pins 426.9 ps, top registers 743.5 ps, gap 4.4 ps after 12 delay buffers
   tree stage:   flow-check: setup_wns_ps = -5.1     flow-check: hold_wns_ps = 0.8
   route stage:  flow-check: setup_wns_ps = -95.5    flow-check: hold_wns_ps = 6.1
   eco start: setup -95.5 ps, hold 6.1 ps, hold buffers 15.94% of the cell area
   hold trim: 46094 of 63739 hold buffers in 14713 chains may go
   [INFO RCX-0911] Round 3 kept: setup slack -84.746, total -10403.657, hold slack 10.132, pins at or over limits 211.
   flow-check: setup_wns_ps = -84.7

The ECO stopped at -84.7 ps. The worst paths now lie inside the top, from
the response buffers' read selects and entries to the east group registers
of the lanes (``buffer[3].u_response_buffer.read_select[15]`` to
``lane[0].u_east_group.u_main.q[331]``), which the later clock of the top's
own flops does not change, so the new tree and its route placed and wired
that stretch worse. The hold buffers after the trim were 4.79% of the cell
area. Four rounds of repair did not gain on those paths (-84.746 ps after
rounds 1 and 3). The setting was not kept, and run 26 stays the top's
layout. The flat checks were not run on this trial.

Run 28: reset bypass muxes rebuilt in the ECO
---------------------------------------------

A whole sign-off run on run 26 failed its ``crossings`` check: the reset pin
``rst_n`` reached the enables of the port clock gates (``u_port0`` and
``u_port1``, main and skid), the port and bank-station flops, the arbiter
and the control reset register without passing a synchroniser. That run was
stopped with the session before its verdict, so none of its figures are
recorded in ``signoff.csv``.

Cause
~~~~~

Synthesis mapped each reset synchroniser's test bypass
(``select_n = test_mode ? rst_n : second``) as one OA222 that keeps the
consensus term:

.. code-block:: text

   OA222x2 _110458_ -> u_fabric_reset_sync.copy[0].select_n
     A1 ~test_mode  A2 rst_n     (~tm | rst)
     B1 test_mode   B2 second    (tm | second)
     C1 rst_n       C2 second    (rst | second)

With ``test_mode`` held at 0 the gate still has ``rst_n`` on its C1 input,
so a structural trace of the reset passes it. ``_110460_`` drives
``u_reset_sync.copy[1].select_n`` in the same way; synthesis merged
``copy[0]`` of that synchroniser into ``copy[1]``.

Change
~~~~~~

The ECO stage rebuilds both gates as ``AO22x2`` of the same threshold
flavour at the same origin, ``Y = tm & rst | ~tm & second``, the same
function without the consensus term, so that ``test_mode = 0`` blocks the
reset pin (``flow/scripts/reset_bypass.tcl``, nets named in
``flow/highworth_l1/eco.tcl``). The script checks each gate's pins before
the swap (A2 and C1 on one net, B2 and C2 on one net, A1 the inverse of B1
through buffers) and refuses a net that no OA222 drives; that refusal was
seen on ``rst_n``. The reset repeater net is dont_touch and is opened for the
swap only. The five nets of each gate lose their wires and are routed again
with the hold trim's nets.

The bank was rebuilt from a clean build folder in the same session and the
top's route stage repeated run 25 exactly (setup -93.5 ps, hold +3.2 ps,
0 violations).

.. code-block:: text

   eco start: setup -93.5 ps, hold 3.2 ps, hold buffers 13.35% of the cell area
   hold trim: 32962 of 51200 hold buffers in 13045 chains may go
   reset bypass: _110458_ on u_fabric_reset_sync.copy[0].select_n: OA222x2 -> AO22x2_ASAP7_75t_L
   reset bypass: _110460_ on u_reset_sync.copy[1].select_n: OA222x2 -> AO22x2_ASAP7_75t_SL
   eco trimmed: setup -71.9 ps, hold -1.7 ps, hold buffers 5.12% of the cell area
   Round 4 kept: setup slack 0.086, total 0.000, hold slack 10.104, pins at or over limits 208.
   flow-check: setup_wns_ps = 0.1     flow-check: hold_wns_ps = 10.1
   flow-check: router_violations = 0  flow-check: wiring_faults = 0
   finish: cells: 165297, area 29830.5 um2, SLVT 22.2%, hold buffers 1541.1 um2 (5.17% of the area)
   GDS 493 s; views one corner a session (17, 16, 15 s)

Results
~~~~~~~

``signoff run signoff/highworth_l1.toml --only crossings`` on run 28:

.. code-block:: text

   PASS  crossings    3 of 3 items passed, 451 s
           note: mode shift only shifts scan chains, and was not searched

Setup at SS is +0.1 ps (run 26: +3.0 ps), hold +10.1 ps at FF; 204 pins
stay over the 320 ps slew limit, the bank outputs of review row R5-4 and the
wire buffers behind them (worst ``u_bank7/rsp_data[164]``, 394.7 ps). The
own checks on run 28: hold buffers 5.17% of the cell area and SLVT 22.24%
of the cells (pass); latest clock pin 770.1 ps, skew 95.1 ps in each bank,
138.6 ps across partitions, bank pins 466.3 to 478.4 ps, spread 12.1 ps
(``make check-cells-highworth_l1 check-clock-highworth_l1``). Run 28
replaces run 26 as the top's layout; the picture of its ECO is
``highworth_l1_eco.png`` in this folder.

Own checks on run 28 with bank v5 (same session): scan shift passes on all
8 chains (16,285 to 16,301 flops), the four-state reset check passes (ready
in cycle 71); flat timing reads -44.3 ps setup at SS in func on input ports
(``fab_fill_data[297]`` to the fill beat register), hold -51.1 ps at SS and
-65.6 ps at FF on output ports (``u_port0.ready`` to ``req0_ready``), the
same cause as on run 26 (review row R5-5). It also finds 9 unconstrained
endpoints in the shift mode, which run 26 did not have: with the bypass now
an AO22, ``test_mode = 1`` leaves ``rst_n`` the only source of
``control_rst_n`` and the bank stations' reset registers, and the SDC gives
``rst_n`` no input delay in shift. That is listed in ``signoff/pending`` as
``flat/highworth_l1/constrained``.

Whole sign-off run on run 28 (stopped out of memory)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/highworth_l1.toml -j 2 --record`` on run 28 with
bank v5 started at 16:37 and printed these verdicts before the kernel ended
its main process out of memory at about 18:00 (30.7 GB resident, with a
mutant's synthesis beside it on the 47 GB machine):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 167 s
   PASS  structure    7 of 7 items passed, 196 s
   PASS  design       14 of 14 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 516 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 3326 s
   PASS  coverage     3 of 3 items passed, 3403 s
   PASS  bench        15 of 15 items passed, 3886 s
   PASS  placement    4 of 4 items passed, 4074 s
   PASS  gatesim      24 of 24 items passed, 4609 s

The run gave no verdict and wrote no report, so nothing of it is in
``signoff.csv``. Mutants, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels,
goals and faults have not been judged on the routed top. The crossings
check passed in a run of its own on the same layout (above). The next whole
run takes one job (``-j 1``) and nothing else on the machine.

Run 28 rebuilt, and a whole sign-off run
----------------------------------------

The machine was new, so both levels were built again from the committed
files at 8 threads: bank v5 (4 threads) and the top's route stage repeated
run 25 exactly (-93.5 ps, hold +3.2 ps), and its ECO repeated run 28
(+0.1 ps, hold +10.1 ps, 0 router violations). The shift mode of the SDC now
gives ``rst_n`` a zero input delay, so that its one-period bound reaches the
nine reset registers that the bypass feeds in shift. The flat check on the
rebuilt run 28 then finds no unconstrained endpoint (the other figures are
those of run 28 above):

.. code-block:: text

   corner mode   setup WNS    setup TNS   hold WNS     hold TNS
   SS     func       -44.3      -5813.3      -51.1      -8636.6
   SS     shift     +157.1          0.0      -51.1      -8636.5
   FF     func       +79.0          0.0      -65.6     -72383.5
   FF     shift     +361.2          0.0      -65.6     -72374.3
   PASS  flat/highworth_l1/constrained        0 warnings of check_setup over the sessions

``signoff run signoff/highworth_l1.toml -j 10 --record`` on the rebuilt run 28
started at 20:42 with nothing else of the project running at first, and a
40 GB swap file on the machine, so that the main process (up to 29 GB) was not
ended as before. DRC read the merged GDS in 901 windows and took most of the
first two hours. The groups that have given a verdict:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 121 s
   PASS  structure    7 of 7 items passed, 149 s
   PASS  design       14 of 14 items passed, 170 s
   PASS  rtl          6 of 6 items passed, 445 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  bench        15 of 15 items passed, 457 s
   PASS  coverage     3 of 3 items passed, 463 s
   PASS  placement    4 of 4 items passed, 549 s
   PASS  gatesim      24 of 24 items passed, 1346 s
   PASS  crossings    3 of 3 items passed, 1477 s
   PASS  mutants      2 of 2 items passed, 1618 s
   PASS  lvs          7 of 7 items passed, 3913 s
   PASS  drc          3 of 3 items passed, 6664 s
   PASS  grid         7 of 7 items passed, 7512 s
   PASS  macros       7 of 7 items passed, 7660 s
   PASS  power        3 of 3 items passed, 8282 s
   FAIL  electrical   6 of 13 items passed, 8939 s
         fail slew/func/SS: 200 pins over; worst u_bank7/rsp_data[164] 0.3935 ns (at most 0.32)
         fail slew/func/FF: 44 pins over; worst u_bank7/rsp_data[164] 0.3314 ns (at most 0.32)
         fail port_buffers: 3 ports meet logic with no buffer or pad between: req0_ready, rsp0_valid, rsp1_valid
   PASS  parasitics   3 of 3 items passed, 8953 s
   FAIL  slack        39 of 42 items passed, 8960 s
         fail setup/func/SS: -0.004481 ns (at least 0), u_bank3/rsp_data[7] to buffer[3].u_response_buffer.slot[0].u_entry.q[7]$_DFF_P_/D; 21 of 103599 endpoints miss
         fail hold/func/FF: -0.00532 ns (at least 0), column[1].u_request_station.port[0].u_bus.q[190]$_DFF_P_/QN to u_bank1/req_data[126]; 247 of 103597 endpoints miss
         fail hold/shift/FF: -0.00532 ns (at least 0), same path
   PASS  corners      11 of 11 items passed, 8960 s
   N/A   antenna      the kit has no antenna rules

The slew misses are those of review row R5-4. The other two were new:

* ``port_buffers``. The three outputs that ``rst_n`` must clear within a
  period are driven by an AND2 each. After the route stage a hold buffer
  stood between the gate and each port, and the ECO's hold trim took it out.
* ``slack``. The flow read hold +10.3 ps at FF on the same path. Timed by
  OpenSTA with the flow's SPEF, ``u_bank1/clk`` sees the clock at 346.9 ps
  late and the path meets hold by 10.3 ps; with sign-off's SPEF it sees it
  at 363.6 ps and misses by 5.3 ps. The nets of the bank trunk carry the
  same wire resistance and capacitance in both files (1,282 against
  1,287 ohm on ``clock_bank_trunk_1_out``). Sign-off's extraction gives each
  cut a resistance (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and
  V7), which the kit's technology LEF does not. OpenRCX without those values
  put the pin at 337.2 ps. The layout tool's own extraction gave 346.9 ps
  with and without them, so it cannot be told to price the vias as sign-off
  does. The same gap costs 4.6 ps of setup at SS on paths from the bank
  outputs.

The sdc, constrained and exceptions checks audit every port of the top
(3,491) in each mode. The audit of the shift mode at SS had passed 2,260 of
them after 78 minutes, so with ``patience = 2`` it would have ended on its
time-out of 120 minutes, and the func mode's audit was still to come. The
run was stopped at 00:44 to leave the machine to run 30's checks below; it
gave no verdict and wrote no report, so nothing of it is in ``signoff.csv``.
Routing, ir, clocks, sdc, constrained, exceptions, levels, goals and faults
have no verdict on the routed top. A whole run at this size needs about five
hours, and ``patience`` of 3 or more.

Run 30: the ECO against sign-off's timing
-----------------------------------------

The route is that of run 25 again (repeated exactly). The ECO now

* keeps each hold buffer that drives a port out of the trim, and keeps every
  buffer that drives an output from the repairs (32 outputs);
* gives the captures at the bank clock pins 25 ps of hold uncertainty, the
  SDC's 8 ps and the 16.7 ps that sign-off's extraction adds to the bank
  clock at FF (review row R5-8), and the repairs a setup margin of 8 ps;
* runs six rounds of repair on extracted wires in place of four.

Two other ideas were tried on the same route first and not kept. A cut
resistance set in the database before extraction changed nothing (the
ECO's first timing read -93.5 ps and +3.2 ps as before). A late derate of
1.10 on the bank trunk's cells and nets moved hold as intended, but at SS as
well, where sign-off differs by only 4.6 ps, and the ECO ended at -93.3 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 30
   * - ECO setup, SS
     - +0.1 ps
     - +0.1 ps
   * - ECO hold, FF
     - +10.1 ps
     - +4.3 ps (25 ps uncertainty at the bank pins)
   * - Hold buffers, share of cell area
     - 5.17%
     - 6.51%
   * - SLVT cells
     - 22.24%
     - 21.70%
   * - Cells
     - 165,297
     - 170,687
   * - Latest clock pin, skew across partitions
     - 770.1 ps, 138.6 ps
     - 769.9 ps, 138.1 ps
   * - Flat, setup SS func, hold SS, hold FF
     - -44.3, -51.1, -65.6 ps
     - -44.3, -32.5, -61.3 ps

Scan shift passes on all 8 chains and the four-state reset check passes
(ready in cycle 71) on run 30's netlist. The own checks ran on the trial build
folder (``STA_CHECK_ARGS`` and ``GATE_CHECK_ARGS``).

Trial: the top on bank v6 (branch ``bank-v6``, not kept)
--------------------------------------------------------

Bank run v6, on the branch ``bank-v6``, puts a ``BUFx4`` beside every
output pin after global placement and holds it there (review row R5-4),
moves each macro's clock buffer to the tap whose arrival suits it (R5-3),
and routes the bank's clock nets on M4 and M5. In the bank alone the worst
output transition of the slow view falls from 318.3 to 26.3 ps, the bank's
clock skew from 95.1 to 47.6 ps, and the own and sign-off subset checks pass
(setup +28.1 ps, hold +9.9 ps at FF). The output paths inside the bank take
some 38 ps longer (output setup in the bank 62.3 ps against 100.7).

The top built on those views (trial run 29, from synthesis, which reads the
bank's slow view) left only 3 pins over the slew limit after the route, in
place of 216. It missed setup by 148.1 ps after the tree and 166.9 ps after
the route, on paths inside the top from the response buffers to the east
groups and from ``fab_req_ready``, and the ECO ended at -116.0 ps with 1,651
endpoints short. Synthesis of the top reads the bank's slow view, and gave
a different netlist (the reset bypass nets took the other copy's index, so
the ECO now names them by pattern). Why the top's own paths came out so much
slower than on run 25 was not traced, so bank v6 is not merged.

.. code-block:: text

   route_29  setup -166.9 ps  TNS -174,184 ps  hold +10.1 ps  0 violations  3 pins over limits
   eco_29    setup -116.0 ps  TNS  -76,354 ps  hold +10.8 ps  hold buffers 6.38%

Sign-off of run 30, in part
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/highworth_l1.toml -D build=build/dev/run30 --only
slack,electrical`` timed run 30 one mode and corner at a time, about eleven
minutes a session. Read from its reports before the run's own verdict, at
FF (func) and at SS (shift):

.. code-block:: text

   func/FF   hold.rpt      -0.0102 ns  req1_addr[44] (input port) -> u_port1.u_skid.q[628]$_DFF_P_   5 paths violated
   func/FF   setup.rpt     +0.4340 ns
   func/FF   max_slew.rpt  49 pins over 0.32 ns, worst u_bank6/rsp_data[164] 0.3289 ns
   shift/SS  hold.rpt      +0.0048 ns
   shift/SS  max_slew.rpt  207 pins over 0.32 ns, worst u_bank6/rsp_data[164] 0.3908 ns

The session of the func mode at SS, which holds run 30's setup figure, had
not started when the run was stopped with the session at 01:40, so setup of
run 30 is read only by the flow (+0.1 ps with an 8 ps margin asked).

The bank inputs now meet hold at FF, and no output lacks its buffer in the
flow's count. Five request port 1 inputs miss hold by up to 10.2 ps at the
skid register of ``u_port1``, where the flow read +4.3 ps at worst. The same
extraction gap reaches the top's own clock tree, and the repair's hold margin
of 10 ps was not enough there.
