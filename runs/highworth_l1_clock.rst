Clock re-plan trials
====================

Top run 36 with bank v5 misses three clock limits in the project's flat
clock check (``make check-clock-highworth_l1``, SS with the late derate):
the latest clock pin is at 769.2 ps (limit 640), the skew inside each bank is
95.1 ps (limit 60), and the skew across the block is 137.6 ps (limit 120).
The bank pins come at 465.4 to 477.5 ps and each bank's registers up to
291.7 ps after its pin. The clock plan (*Highworth-L1 design specification*,
section Clock plan) was derived again from these figures, and the trials
below test its three parts one at a time. Each was judged at the tree stage
and then routed, since the routed clock is what the limits judge. None is in
the committed settings yet.

Trial T1: banks moved west
--------------------------

The floorplan gave the 123 um that the 1.6 to 1 ratio leaves over to the
west strip, between the clock pin and the banks, and the layout of run 36
shows that strip nearly empty. T1 keeps the west strip at the 50 um asked and
gives the rest to the east strip (``outline.tcl``: the spare width is added
to ``EAST_STRIP`` instead of the bank origin). The columns then start at
x = 52.272 um instead of 175.104 um, and the longest trunk from the clock
root to a bank pin shortens from 788 to 665 um. The synthesized netlist and
every other setting are those of run 36, at 4 threads.

.. list-table:: Clock of trial T1 against run 36
   :header-rows: 1

   * - Figure
     - Run 36
     - T1
   * - Bank pins, tree stage's price
     - 427 ps
     - 365 ps
   * - Top flip-flops before the balance, tree stage
     - 557.8 ps
     - 507.8 ps
   * - Bank pins, routed, flat
     - 465.4 to 477.5 ps
     - 403.5 to 410.8 ps
   * - Top flip-flops, routed, flat (late arrivals)
     - 631.5 to 677.4 ps
     - 570.5 to 622.3 ps
   * - Latest clock pin (limit 640 ps)
     - 769.2 ps
     - 701.9 ps
   * - Skew across the block (limit 120 ps)
     - 137.6 ps
     - 131.3 ps

The move took 67 ps off the latest pin, more than the 52 ps that the plan
expected on M6 and M7. Routed, the bank pins came about 12% after the tree
stage's price, as in run 36, so the trunks still run partly below M6.

Timing did not close. Placement read -17.5 ps (run 36: +8.6 ps), on
``control_rst_n`` to ``lane[0].u_response_port.rsp_valid``, which crosses the
die. The tree stage met setup (+0.1 ps) and hold (+4.8 ps). The route read
-229.2 ps (run 36: -93.5 ps) with 0 router violations, and the ECO -95.5 ps
(run 36: +0.3 ps). The finish stage's worst paths run from
``lane[0].u_east_group.out_valid`` to ``lane[0].u_response_port.u_response``
(-95.4 ps) and from ``u_port0.u_main`` to the request station of column 3
(-92.3 ps).

::

   Startpoint: lane[0].u_east_group.out_valid$_DFFE_PP_
   Endpoint: lane[0].u_response_port.u_response.q[501]$_DFF_P_
                                   -95.39   slack (VIOLATED)

The layout shows the cause. Every west port net that enters north or south of
the spine must run along the strip to the spine's 130 um mouth, and in 50 um
the strip is full from edge to banks. The east strip, now 153 um wide, draws
the east end of each lane further from the west response ports. A 50 um west
strip is therefore too narrow for the 2,344 west pins over 386 um of edge
(review row R6-10).

Trial T2: a 100 um west strip
------------------------------

T2 is T1 with ``WEST_STRIP`` at 100 um, so the columns start at
x = 102.384 um and the east strip is 103 um wide, at 6 threads. It tests
whether the crowded west strip alone broke T1.

.. list-table:: Trials T1 and T2 against run 36
   :header-rows: 1

   * - Figure
     - Run 36
     - T1 (50 um)
     - T2 (100 um)
   * - Bank pins, tree stage's price
     - 427 ps
     - 365 ps
     - 390 ps
   * - Bank pins, routed, flat
     - 465.4 to 477.5 ps
     - 403.5 to 410.8 ps
     - 438.4 to 446.5 ps
   * - Latest clock pin (limit 640 ps)
     - 769.2 ps
     - 701.9 ps
     - 738.8 ps
   * - Skew across the block (limit 120 ps)
     - 137.6 ps
     - 131.3 ps
     - 151.2 ps
   * - Setup at placement, SS
     - +8.6 ps
     - -17.5 ps
     - -1.7 ps
   * - Setup after the tree
     - -0.7 ps
     - +0.1 ps
     - -14.9 ps
   * - Setup after routing
     - -93.5 ps
     - -229.2 ps
     - -196.8 ps
   * - Setup after the ECO and at finish
     - +0.3 ps
     - -95.5 ps, -95.4 ps
     - -186.1 ps, -186.1 ps

T2's worst paths run from the request port registers (``u_port0.u_main``,
``u_port1.u_main``) to the request station of column 3, -186.1 ps after the
ECO, where global routing already read -414.6 ps. The wider west strip
relieved the response lanes but not the request buses. Its top flip-flops
come about 17 ps later than T1's and its bank pins 35 ps later, so the skew
across the block grew. Moving the banks west with the
present placement settings does not close, at either strip width. The top's
placement was set up over runs 24 to 36 for the banks in their old place
(port register bands, relay positions and the column stations), and the move
needs that set-up done again, which was not tried here.

Trial T3: trunks routed on M6 and M7
------------------------------------

T3 keeps run 36's floorplan and sets ``CLOCK_ROUTE_LAYERS`` to M6-M7, so the
H's trunks are priced and routed on M6 and M7 only. The router takes that
range for clock nets that reach no register or macro clock pin, so the four
column nets, which end at the bank pins, still take the signal layers. At 6
threads. The tree stage priced the bank pins at 371.6 ps and met setup
(+1.0 ps) and hold (+10.0 ps). The route read -99.0 ps (run 36: -93.5 ps)
with 0 router violations, and the ECO -88.9 ps, hold -5.3 ps (+10.1 ps at
finish), so T3 is not closed either.

The routed trunks did stay up: each segment of the H holds 79 to 162 um of
M6 or M7 and at most 1 um below M6. Yet the bank pins came at 447.9 to
466.0 ps, only 12 to 18 ps before run 36's, and the latest clock pin at
757.4 ps. The skew across the block passes at 114.6 ps. The arrivals along
the H, from the finish stage's extraction at SS, show where the time goes:

.. code-block:: text

   cell                 input   output   wire on its output net
   clock_bank_root       21.1     52.6   M6 91 um
   clock_bank_trunk_1    66.6     97.6   M6 95 um
   clock_bank_trunk_2   107.6    137.4   M6 95, M7 9 um
   clock_bank_trunk_3   155.2    188.9   M6 95, M7 11 um
   clock_bank_trunk_4   206.7    240.4   M6 95, M7 7 um
   clock_bank_trunk_5   258.7    296.6   M6 162, M7 33 um
   clock_bank_west_1    317.0    352.5   M6 83, M7 13 um
   clock_bank_west_2    368.8    406.1   M6 161 um
   clock_bank_column0_1 421.6    456.9   M7 129 um
   u_bank0/clk          465.8

Each ``BUFx24_ASAP7_75t_SL`` takes 30 to 38 ps, and each 95 um of M6 only 11
to 15 ps. The H splits every segment into equal steps of at most
``BANK_CLOCK_PITCH`` (120 um), so a 481 um trunk gets five buffers 96 um
apart, and the nine buffers take some 306 of the 466 ps. With a buffer of about
33 ps and M6 at 11.9 ohm and 0.176 fF per um, the spacing that gives the
least delay per um is about sqrt(2 x 33 ps / (11.9 ohm x 0.176 fF per um²))
= 177 um. Trial T4 lays the H at 180 um.

Trial T4: the H at 180 um
-------------------------

T4 is T3 with ``BANK_CLOCK_PITCH`` at 180 um, at 8 threads. The tree stage
priced the bank pins at 344 to 345 ps (T3: 371.6 ps) and met setup
(+0.7 ps) and hold (+10.0 ps). The route read -43.8 ps, the ECO -15.4 ps
with hold +3.8 ps (+10.1 ps at finish) and 0 router violations, the best
routed timing of the trials but not closed. Routed, the bank pins came at
438.3 to 461.1 ps and the latest clock pin at 752.5 ps, with 140.7 ps across
the block, so the price held no better after routing than in T3. The arrivals
along T4's H were not read.

Trial bank v8: macros tapped from flip-flop nets
------------------------------------------------

In bank v5, tag way 3's clock pins come 61.6 ps ahead of the registers'
mean, and 73 ps ahead of the latest, which makes the bank's skew 95.1 ps
against its registers' own 51.8 ps. The clock tree stage hangs each SRAM
clock pin through a buffer on the nearest net of the register tree. Nets
that clock gates count as well, and the tree builder hangs gates at every
depth, so a macro can be fed from a net near the root. Bank v8 takes only
nets that clock flip-flops (``--set CLOCK_MACRO_FEED=flops``, at 4 threads).
The tree still has 11 levels.

.. list-table:: Bank v8 against v5, flat at SS with the late derate
   :header-rows: 1

   * - Figure
     - v5
     - v8
   * - Skew, registers and macros (limit 60 ps)
     - 95.1 ps
     - 50.1 ps
   * - Skew, registers alone
     - 51.8 ps
     - 50.1 ps
   * - Macros against the registers' mean
     - up to 61.6 ps ahead
     - 10.9 ps ahead to 33.9 ps behind
   * - Latest clock pin
     - 298.1 ps
     - 298.7 ps
   * - Setup, flow and flat at SS
     - +23.3 ps
     - +1.2 ps
   * - Hold, flat at FF
     - +10.1 ps (flow)
     - +6.6 ps
   * - Hold buffers, share of cell area (limit 7%)
     - 5.67%
     - 6.70%

``make check-flat-l1_bank``, ``check-clock-l1_bank`` and
``check-cells-l1_bank`` pass on v8 in both modes at SS and FF. The skew
limit is met, and the later macro clock takes setup from the paths into the
macros. The bank's latency is unchanged, so R5-2 and R6-1 stay open. Unset,
the option rebuilds bank v5 exactly (same DEF, Liberty and GDS digests). A
whole sign-off run of v8 was not made, because the top's whole run was using
the machine, and the top has not been built on it.

Trial bank v8 with a coarser tree
---------------------------------

On bank v8, the tree builder was given sink clusters of 32 and at most 60 um,
and a slew aim of 65 ps at SS in place of 50 ps. It built 606 buffers in
place of 825, still in 11 levels. The latest clock pin came at 295.7 ps
(v8: 298.7 ps) and the skew rose to 62.6 ps, so it was not kept. The bank's
earliest clock pin already comes about 200 ps after its pin, so the levels
that the builder adds to balance the gated branches set the latency, not the
leaf clusters.

Not run or not checked
----------------------

- No trial yet holds the trunks on M6 and M7 through routing (R6-9), and no
  trial shortens the bank's tree (R6-1).
- T1 and T2 were not streamed or signed off, and their scan, reset and flat
  port checks were not run. Their databases are not kept.
- Bank v8 has no whole sign-off run, and no top is built on it.
