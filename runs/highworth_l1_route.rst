Top level, clock tree and routing
=================================

These notes record the clock tree, global and detailed routing, finish, GDS
and views of ``highworth_l1``, on placements 20 to 24 of
*Top level, placement*. Setup is at SS and 833 ps, hold at SS and FF, with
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
have closed in any time that the run had. The picture of the route
(``highworth_l1_route.png`` in this folder, area-averaged to 900 pixels
wide) shows why: nearly all of the top's wire lies in the spine and the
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
