Top level, placement
====================

These notes record placement runs 1 to 24 of ``highworth_l1``. Runs 1 to 14
settled the placement method, the grid pitch, the height of the spine and the
reset, acknowledge and port register changes, and runs 15 to 23 took setup at
placement from -187.7 ps to a pass, also behind the clock tree (runs 22 to
24). Run 24 has a spine of 130 um, because the detailed route of run 23 did
not close on the 100 um spine. The floorplan, grid and scan scheme
that came out of them are given in the Highworth-L1 design specification
(sections Floorplan, Spine, Strips and top pins, Power plan, Scan and clock
gating), and its section Timing at placement sums up where timing stands.
Setup is at SS and 833 ps, with the 5% derates and 25 ps uncertainty, on an
ideal clock. Each bank enters as the bank's abstract and slow timing view, so
every slack here is an estimate. Runs 1 to 9 have a 64 um spine, run 10 an
84 um spine and runs 11 to 14 the 100 um spine.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Change
     - WNS
     - TNS
     - Hold
     - Outcome
   * - 1
     - stock place stage, timed from the start, chains in slabs
     - -957.6 ps
     - -695,498 ps
     - not recorded
     - replaced
   * - 2
     - fences for each column and for the strips
     - -3,122 ps
     - -5,919,846 ps
     - not recorded
     - dropped
   * - 3
     - flops placed first, chains stitched, second placement from there, no timing in either
     - -230.0 ps
     - -40,496 ps
     - not recorded
     - method kept
   * - 4
     - second placement timed
     - -166.5 ps
     - -778 ps
     - not recorded
     - kept
   * - 5
     - chain ends beside the scan ports
     - -160.7 ps
     - -469 ps
     - not recorded
     - kept
   * - 6
     - ``fabric_ack`` registers locked beside ``fab_req_ready``
     - -194.3 ps
     - -48,454 ps
     - not recorded
     - dropped
   * - 7
     - run 6 at densities 0.55 and 0.45
     - -225.1 and -214.2 ps
     - -35,782 and -68,001 ps
     - not recorded
     - dropped
   * - 8
     - run 5 with 0.312 um M5 straps at a 10.8 um pair pitch
     - -174.7 ps
     - -738 ps
     - not recorded
     - grid kept
   * - 9
     - run 8, routability-driven
     - -160.4 ps
     - -2,092 ps
     - not recorded
     - dropped
   * - 10
     - run 8 with an 84 um spine
     - -186.5 ps
     - -3,145 ps
     - not recorded
     - replaced
   * - 11
     - run 8 with a 100 um spine
     - -221.6 ps
     - -4,333 ps
     - +18.3 ps
     - spine kept
   * - 12
     - second synchroniser, registered fabric acknowledge, port registers held beside their pins
     - -190.5 ps
     - -59,284 ps
     - +0.7 ps
     - kept
   * - 13
     - run 12 with the fabric output register 40 um in and the response data registers free
     - -226.2 ps
     - -219,892 ps
     - -7.0 ps
     - dropped
   * - 14
     - run 12 again, same inputs
     - -187.7 ps
     - -85,945 ps
     - +0.7 ps
     - replaced
   * - 15
     - repeater chain for ``rst_n``, read select copied per slice, relay in the fabric lane
     - -783.5 ps
     - -782,836 ps
     - -6.5 ps
     - dropped
   * - 16
     - run 15 without register spreading in the second placement
     - not repaired
     - not repaired
     - not repaired
     - dropped
   * - 17
     - run 15 with a second placement by wire length alone
     - -76.4 ps
     - -2,111 ps
     - +0.6 ps
     - kept
   * - 18
     - run 17 with the clock gates timed at their flops' edge, and the reachable ends closed
     - +32.4 ps
     - 0 ps
     - +0.6 ps
     - kept
   * - 19
     - run 18 with a timed second placement
     - not repaired
     - not repaired
     - not repaired
     - dropped
   * - 20
     - run 18 with a register for each fill beat at the fabric port
     - +42.7 ps
     - 0 ps
     - -6.0 ps
     - replaced
   * - 21
     - run 20 with the grant's port copied per slice of the port select, and the group registers' enables cut short
     - -12.7 ps
     - -12.7 ps
     - -5.9 ps
     - replaced
   * - 22
     - run 21 with a soft blockage of 30% in a 5 um band of the spine along each bank pin edge
     - +38.8 ps
     - 0 ps
     - -5.9 ps
     - replaced
   * - 23
     - run 22 with the band at 20% over 8 um
     - +9.2 ps
     - 0 ps
     - -6.0 ps
     - routed, did not close
   * - 24
     - run 23 with a 130 um spine, die 842.4 x 526.5 um
     - +8.6 ps
     - 0 ps
     - -6.0 ps
     - in the build folder


Placement method, runs 1 to 7
-----------------------------

Run 1 placed with timing from the start. The fabric group register and the
response and fabric buffers of columns 0 and 1 ended in the west strip, up to
700 um from their banks, and the worst path ran from ``u_fabric_group`` to
``u_fabric_port`` over 811 um and a 1.5 mm route.

Run 2 held each column's registers to a fence in the spine and the port logic
to the strips. The placer takes every region as a fence for all cells, so the
logic between the registers, which loses its module names in synthesis, had to
be divided up by connectivity, and the buffers that the repairs add belong to
no region. The legaliser then moved cells up to 667 um, and the fences were
dropped.

From run 3 on, the flops are placed first without timing, the chains are
stitched, and the second placement goes on from there, which keeps the
stations and buffers at their columns. Timing that second placement (run 4)
took the WNS from -230.0 to -166.5 ps. Run 5 moved each chain's end flops
beside its scan ports, which ended misses of -94 ps on ``scan_out`` and
-17 ps on ``scan_in``. Closing the reachable ends in the repair changed
nothing in run 5.

Runs 6 and 7 show how far the result moves with small changes, about 60 ps of
WNS and up to 68 ns of TNS. Locking the eight acknowledge registers beside
``fab_req_ready`` met those ends but moved the rest of the placement to
-194.3 ps and -48 ns of TNS.


Grid and spine, runs 8 to 11
----------------------------

Run 8 took the final grid. Runs 1 to 7 had the first grid, whose drop was too
high. The drop was estimated with the flow's analysis at the typical corner,
with the timer's default activity, 40 mW for each bank and the bump array of
the Power plan. On the 64 um floorplan (441 mW, 121 mW of it in the top's
cells) the M5 pitch was what mattered:

.. list-table:: Static drop at VDD, 64 um floorplan
   :header-rows: 1

   * - M5 straps
     - Worst
     - Mean
   * - 0.120 um, pair every 21.6 um (runs 1 to 7)
     - 8.79%
     - 1.38%
   * - 0.312 um, 21.6 um
     - 6.84%
     - 0.66%
   * - 0.312 um, 21.6 um, up to 8 rows of cuts
     - 6.43%
     - 0.48%
   * - 0.312 um, 10.8 um (run 8 on)
     - 3.16%
     - 0.36%

With the final grid 53 of 137,348 supply pins lay over 2%, the worst at the two
clock gates of ``lane[1]``'s east group, whose gated clocks have no tree yet.
On the 100 um floorplan (397 mW, 77 mW in the top's cells) the same estimate
gives 1.20% at VDD and 1.59% at VSS, mean 0.14%, with none of 148,517 supply
pins over 2%.

A trial global route of each placed floorplan, run outside the flow's stages,
set the height of the spine:

.. list-table:: Trial global route
   :header-rows: 1

   * - Spine, run
     - Die (um)
     - Congested gcell edges
     - Area over what detailed routing can fill
   * - 64 um, one of runs 1 to 8 (run not recorded)
     - 736.992 x 460.620
     - 411,092
     - 26%, up to 272%
   * - 64 um, run 9, routability-driven
     - 736.992 x 460.620
     - not recorded
     - 28%, up to 302%
   * - 84 um, run 10
     - 768.960 x 480.600
     - 42,538
     - 21%, up to 202%
   * - 100 um, run 11
     - 794.448 x 496.530
     - 5
     - 18%, up to 140%

With the 64 um spine the congestion lay along the spine and over the banks
beside it, where only M6 and M7 are free, over columns 0 to 2, and worst at the
pin edge of ``u_bank5``. The spine had been sized for about 18,000 top flops
and the lanes, and it holds most of 43,102 flops and over 56,000 repair
buffers. Run 10 took a synthesis of 85,049 cells, against 85,033 for runs 1 to
9, so it compares with them only roughly. At 100 um the layers are used as
follows (run 11): M2 28.2%, M3 25.1%, M4 35.3%, M5 22.5%, M6 18.6%, M7 12.4%.

Run 11 missed at these ends. Its report has been overwritten, so the figures
are as recorded when it ran.

.. list-table:: Failing ends, run 11
   :header-rows: 1

   * - Slack
     - From
     - To
     - Cause
   * - -221.6 ps
     - ``rst_n``
     - ``fab_req_valid``, and ``fab_fill_credit`` at -211.2 ps
     - west synchroniser closes two east outputs, 383 ps left for 794 um
   * - -75.8 ps
     - ``fab_req_ready``
     - ``fabric_ack[*]``, 4 ends
     - register decodes a late input 450 to 555 um into the spine
   * - -74.2 ps
     - ``rst_n``
     - ``rsp0_valid``, ``rsp1_valid``, and ``req*_ready`` at -17.0 ps
     - output gates at the end of the 725 um internal reset tree
   * - -73.8 ps
     - ``u_fabric_port.u_main``
     - ``fab_req_*``, 113 ends
     - output register 280 to 430 um from its pins
   * - -39.1 ps
     - ``lane[0].u_response_port.u_response``
     - ``rsp0_data``, 3 ends, and ``rsp1_data`` at -11.8 ps
     - output register drawn into the spine by its lanes

The output registers stood 280 to 430 um from their pins, and the outer parts
of both strips stayed almost empty (own cells at 1.7% of the west strip's rows
and 2.7% of the east's). The clocked path from the west synchroniser to the
fabric outputs had missed by 175 ps on the 64 um floorplan. In run 8 the east
groups and the fabric group also missed by up to 15 ps, where a group register
sends a 523- or 623-bit select 400 to 500 um to its port register in the next
cycle (up to 120 ps in run 6), and the 520 um first cycle from ``u_port1`` to
the request station of column 3 missed by 8 ps.


Reset, acknowledge and port register changes, runs 12 to 14
-----------------------------------------------------------

Runs 12 to 14 take these changes, which the specification describes under
Reset and Timing budgets:

- A second synchroniser (``u_fabric_reset_sync``) in the east strip, fed by
  ``rst_n``, gates ``fab_req_valid`` and ``fab_fill_credit``. The west gates
  take their own copy of the west synchroniser's output.
- ``rst_n`` to a gated output is bounded by one period from the pin, written
  as 833 ps plus the port's output budget.
- The fabric acknowledge is registered beside the fabric output register and
  decoded per bank one cycle later.
- After the first global placement, the place stage packs each listed output
  port's register, the gate at its pin and the synchroniser behind a gated
  output into rows beside the pins, holds them through the timed placement
  and releases them to the legaliser (``flow/highworth_l1/port_registers.tcl``).

Synthesis now gives 85,596 cells and 43,110 registers. Run 14 logs:

.. code-block:: text

   port registers: 3370 cells beside their pins, 1 left where they were
   scan: 43106 top flops in 8 chains
   worst slack max -187.7
   worst slack min 0.7
   flow-check: setup_wns_ps = -187.7

The ends of run 11 that these changes aim at no longer appear among the
failing paths of runs 12 and 14. Run 14 repeats run 12 on the same inputs and
lands 3 ps and 27 ns of TNS away from it, so the placement is not repeatable
to that precision. In run 13 the fabric output register stood 40 um in, over
the spine rows beside column 3, and the east group ends fell to -226 ps, so run
12's settings are kept.

What is left in run 14, from the place stage's setup report:

.. list-table:: Failing ends, run 14
   :header-rows: 1

   * - Slack
     - From
     - To
   * - -187.7 ps
     - ``rst_n``
     - ``fab_fill_credit``, ``fab_req_valid``
   * - -134.7 ps
     - ``buffer[3]``, ``buffer[7]`` response buffer read pointers
     - ``lane[0]``, ``lane[1]`` east group registers
   * - -113.8 ps
     - ``u_fabric_group.u_arbiter.above_q[2]``
     - ``u_fabric_group.u_main``
   * - -112.6 ps
     - ``u_fabric_group.out_valid``
     - ``u_fabric_port.u_main``
   * - -89.8 ps
     - ``rst_n``
     - ``u_fabric_reset_sync.u_second``, recovery

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: fab_fill_credit (output port clocked by clk)
        3    6.35   24.97   41.19  946.56 v load_slew81228/Y (BUFx4f_ASAP7_75t_R)
        2    1.36   21.07   41.94  988.50 v _105491_/Y (OA222x2_ASAP7_75t_SL)
        1    4.91   25.45   31.28 1019.78 v _105495_/Y (AND2x2_ASAP7_75t_SL)
                                  1020.69   data arrival time
                                   833.00   data required time
                                  -187.69   slack (VIOLATED)

   Startpoint: buffer[3].u_response_buffer.read_pointer[0]$_DFFE_PP_
   Endpoint: lane[1].u_east_group.u_main.q[489]$_DFF_P_
                                   904.46   data arrival time
                                   769.80   data required time
                                  -134.66   slack (VIOLATED)

Their causes, and what would end them:

- ``rst_n`` crosses about 780 um of die to the east synchroniser. Repair
  treats it as a net into reset pins and buffers it in short steps, 26 buffers
  for 943 ps to ``RESETN`` in run 14, about three times the 267 ps of the best
  wire across the die. Setup repair then takes the target as out of reach,
  takes fewer steps and leaves the other ends less repaired. A proper repeater
  chain for this net was not tried.
- Each read pointer of the response buffers of banks 3 and 7 selects 523 bits,
  about 400 ps of buffer tree, for an east group register about 300 um away.
  These ends met in run 11. A copy of the pointer for each slice of the head
  select was not tried.
- With the fabric output register at the east edge, the lane from the west
  group register takes the whole distance. A balance point for the output
  register between the group register and the pins was not tried, and one
  more lane register in the spare cycle is the fallback.


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
     - Run 14
   * - Setup WNS / TNS
     - -221.6 / -4,333 ps
     - -190.5 / -59,284 ps
     - -187.7 / -85,945 ps
   * - Hold WNS before the tree
     - +18.3 ps
     - +0.7 ps
     - +0.7 ps
   * - Failing endpoints
     - 151
     - not recorded
     - 1,670 at the end of repair
   * - Worst end
     - ``rst_n`` to ``fab_req_valid``
     - ``rst_n`` to the fabric outputs
     - ``rst_n`` to ``fab_fill_credit``
   * - Cells synthesized, registers
     - 85,025 (16,887 um²), 43,104
     - 85,596, 43,110
     - 85,596, 43,110
   * - Cells placed, taps apart
     - 132,624, 24,008 um²
     - not recorded
     - 143,390, 25,126 um²
   * - Design area with banks and taps
     - 261,577 um², 67.3%
     - not recorded
     - 262,695 um², 67.5%
   * - Own cells in west strip, spine, east strip
     - 1.7%, 35.4%, 2.7%
     - not recorded
     - 11.8%, 26.9%, 5.1%
   * - SLVT share of cells
     - 8.9%
     - not recorded
     - 14.4%
   * - Scan chains, top flops
     - 8, of 5,375 to 5,392
     - not recorded
     - 8, of 5,376 to 5,393
   * - Placement run time, 8 threads
     - 359 s, 1.8 GB
     - not recorded
     - 262 s, 1.8 GB

The run 14 figures for cells, areas, strips, SLVT share and chains were read
from its placed DEF. Synthesis of run 11 took 31 s (1.1 GB) and its floorplan
25 s (0.6 GB). The picture for the README (``highworth_l1_place.png`` in this
folder) is run 14's place stage picture, area-averaged to 900 pixels wide.


Checks
------

The floorplan check passes every rule on run 14:

.. code-block:: text

   PASS  outline          die 794.448 x 496.530 um, ratio 1.600000 (target 1.6, long side east-west)
   PASS  keepouts         6 hard blockages, 6 channels, halo 2.00 um, 0 cells inside; 0 regions, 0 members outside
   PASS  scan_flops       43106 scan flops, 4 exempt of 4 allowed, 0 others
   PASS  scan_chains      8 chains of 5376 to 5393 flops, 43106 of 43106 flops stitched
   0 failed

Its bad case, a small top with one fault for each rule but utilisation, fails
exactly those eight rules, and with the channel limit in the check raised to
20 um the case failed as it should. The top's constraints passed the sdc,
constrained and exceptions checks of an early sign-off run on a trial
synthesis of the top with the banks as blocks.


Not run or not checked
----------------------

- The place stage of run 14 failed its own setup check, because the miss was
  not yet listed as an open item of sign-off, so it left no stamp. The item is
  listed now, and the stage has not been run again.
- Setup at placement misses by 187.7 ps in run 14 against an aim of about
  -40 ps, and the result moves by tens of ps with small changes.
- Runs 12 to 14 were not routed, even globally. Only run 11 had a trial global
  route, clean at 5 congested edges, with 18% of the die above what detailed
  routing fills easily. No detailed route was tried.
- There is no clock tree, so the balance of the top's flops to the banks'
  clock pins is not seen. The repair timed the clock gate enables against the
  tree to come and ended at -286.3 ps on
  ``u_fill_buffer.slot[0].u_slot.u_gate.u_icg/ENA``, which the report on an
  ideal clock does not show.
- Each run read the bank's abstract and slow view as they stood in the bank's
  build folder at the time. By the build log times, run 14 read the views of
  the routed bank v2 (not equivalent), and they have been rewritten from v3
  since. The floorplan
  and place stages do not count the bank's abstract and views among their
  inputs, so a new bank does not place the top again.
- The top's constraints carry no SRAM derate, since the top sees each bank as
  a block. Timing that runs flat across both levels must add the 10% on the
  SRAMs.
- The via spacing of the grid (V6, V7 and V8 cut pitches) follows the kit's
  notes, and no rule deck has checked it. The drop figures use the timer's
  default activity and a guessed bank power of 40 mW.
- The grid script writes the bump list for sign-off's power sources into the
  top's build reports, but the top's sign-off configuration does not list it
  yet.
- The port select beside each bank is driven by one grant flip-flop with a
  fan-out of 627, which repair buffers. It is not among the failing ends of
  run 14, and the flip-flop has not been copied.
- Keeping ``lane_link`` as hierarchy does not by itself place a link at its
  column. The flop-first placement keeps the stations and buffers at their
  columns, but where the links land was not measured.
- Not run on the placed top: sign-off's early check, the scan shift
  simulation, and equivalence of the placed netlist (placement rebuilt 1,115
  logic cones in run 14 and stitched the chains).
- The top's 85,596 synthesized cells are above its ceiling of 68,000 cells.


Fixes for the three causes, runs 15 to 20
------------------------------------------

Run 14 missed by 187.7 ps for three causes, each of which now has a fix.

- ``rst_n`` to the east synchroniser. The place stage now lays a chain of
  eight ``BUFx12f`` repeaters, 100 um apart along the middle of the spine,
  from the pin to the east loads of ``rst_n``, and marks it so that repair
  leaves it alone (``flow/highworth_l1/reset_repeaters.tcl``). The west
  synchroniser keeps the pin's own net. The synchroniser's rules are
  unchanged: assertion still reaches the east gates without a clock edge.
  The chain takes 446 ps for 787 um, against 925 ps for repair's own buffers.
- Response buffer read pointers. ``credit_buffer`` keeps its read pointer as
  a one-hot copy for each 64-bit slice of the head, so no select net drives
  more than 64 bits of each entry. This adds 27 flip-flops to a response
  buffer and 20 to a fabric buffer.
- Fabric lane from the west group register. The east merge's take crossed
  the segment from the east strip to column 1 and back in one cycle. The west
  group register now feeds a three-entry relay (``u_fabric_relay``) on
  credits, so every path between the two crosses the segment once. A fabric
  request from banks 0, 1, 4 and 5 takes one cycle more. Hits and acquires
  do not use the lane, and the bench's hit latency, throughput and acquire
  figures are unchanged (9, 128 and 72).

With these fixes the timed second placement of run 15 went wrong. Its wire
length went from 4.13 m to 11.13 m, the columns' buffers, stations and the
east group registers were drawn into the west strip, and repair ended at
-783.5 ps:

.. code-block:: text

   [INFO GPL-1018] Final HPWL (um): 4129457.14
   [INFO GPL-1018] Final HPWL (um): 11134455.41
   buffer[3].u_response_buffer.slot[1].u_entry.q[72]  PLACED ( 8856 400140 )
   worst slack max -783.5

Turning register spreading off (run 16) gave the same wire length to the
last digit, and timing the clock gates at their flops' edge (run 19) still
gave 11.10 m. The second placement therefore now goes by wire length alone
(run 17), and repair times it afterwards. This kept the registers at their
columns and gave -76.4 ps.

Repair then stopped early because it timed the clock gate enables of the
fill buffer against the edge that a gate ahead of a whole subtree would see
(-250 ps on ``u_fill_buffer.slot[5].u_slot.u_gate.u_icg/ENA``), and took the
clock as out of reach (RSZ-9960). The clock tree splits every gate into
copies that stand among their own flops, so the place stage now gives the
gate clock pins a latency of zero, which times their enables at the flops'
edge, and asks repair to close every reachable end. Run 18 met setup with
+32.4 ps.

The clock tree trial on run 18 showed what placement does not: a gate copy
sees the clock up to 124 ps before the mean of the registers once the 5%
derates are counted, and the fill slot enables, behind the 450 ps budget of
``fab_fill_valid``, missed by 549 ps. Run 20 takes each fill beat into a
register at the port (``beat_*`` in ``fill_buffer``), loaded in every cycle
without a clock gate, and writes the slot one cycle later. The beat holds a
fabric credit like a slot, so a slot is always free for it. Fills arrive one
cycle later at the banks.

Run 20:

.. code-block:: text

   reset repeaters: 8 BUFx12f_ASAP7_75t_SL over 787 um to 3 east loads of rst_n
   clock gates: 78 timed at the edge of their flops
   [INFO GPL-1018] Final HPWL (um): 4308688.58
   worst slack max 42.7
   tns max 0.0
   flow-check: setup_wns_ps = 42.7

Its worst ends are the fill buffer's credit counters (+42.7 ps) and the fill
data inputs into the beat register (+48.5 ps). Hold before the tree misses by
6.0 ps at the beat register's inputs, which the tree stage repairs.

Behind the first clock tree on run 20, 853 ends missed setup, by up to
146.6 ps (tree stage report and a full list of the violators):

- ``fab_req_ready`` to the gate copies of the fabric output register's skid
  and main entries (-146.6 and -105.2 ps). A gate copy sees the clock some
  130 ps before the mean of the registers, against which the port budget
  counts.
- The grant's port flip-flop of column 3 to the request pins of banks 3 and
  7 (-121.1 ps). The flip-flop stood at the west end of the 627 selects that
  it drives, 200 ps of buffered wire from the bank.
- The take paths into the response port and east group registers (-53.6 ps).

Run 21 changes the RTL for the first two. ``select_register`` loads its main
entry whenever it is free and its skid entry whenever a source is taken
while the main entry holds one, so that ``out_take`` reaches only the main
entry's gate and the valid flags. The skid entry's contents count only once
``skid_valid`` is set, so nothing that leaves the register changes, but the
fabric request fields now follow the lane while ``fab_req_valid`` is low.
``request_station`` keeps a copy of each grant's port for every 64-bit slice
of the port select, as the response buffers do for their read pointer.

.. code-block:: text

   worst slack max -12.7
   tns max -12.7
   fab_req_ready  u_fabric_port.out_valid$_DFFE_PP_  -12.69 slack (VIOLATED)

Run 21 misses at one end, where the gate that forms ``out_valid`` from
``fab_req_ready`` stands some 200 um from both the pin and the flip-flop.
Placement by wire length alone puts it there, and repair buffers the wire
but does not move the gate. Behind the tree the same end misses by 82.1 ps
and every other end meets setup.

Runs 22 and 23 add a soft blockage along the pin edge of every bank, for the
global placer only, because the global route of run 21 ran short of vertical
tracks in the row of gcells on a north bank's pin edge (route record). Run 22
met setup behind the tree with +2.6 ps, and run 23, with a wider and emptier
band, placed at +9.2 ps. Neither band cleared the short edges.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 14
     - Run 20
     - Run 21
   * - Setup WNS / TNS
     - -187.7 / -85,945 ps
     - +42.7 / 0 ps
     - -12.7 / -12.7 ps
   * - Failing ends behind the clock tree
     - no tree
     - 853, worst -146.6 ps
     - 1, -82.1 ps
   * - Hold WNS before the tree
     - +0.7 ps
     - -6.0 ps
     - -5.9 ps
   * - Cells synthesized, registers
     - 85,596, 43,110
     - 88,902, 45,900
     - 89,434, 45,972
   * - Design area with banks and taps
     - 262,695 um², 67.5%
     - 262,700 um², 68%
     - 262,802 um², 68%
   * - Wire length after the second placement
     - not recorded
     - 4.31 m
     - 4.31 m
   * - Placement run time, 8 threads
     - 262 s, 1.8 GB
     - 245 s, 1.4 GB
     - 311 s, 1.7 GB

Run 24 takes the spine from 100 to 130 um (``SPINE_HEIGHT``), because the
detailed router left 1.2 million violations in the 100 um spine of run 23,
most of them shorts on M2, M4 and M6 (route record). The ratio of 1.6 puts
the 48 um of width that this adds into the west strip, which is now
172.9 um wide and holds 2.3% of its rows in cells. The floorplan check passes
every rule on it:

.. code-block:: text

   PASS  outline          die 842.400 x 526.500 um, ratio 1.600000 (target 1.6, long side east-west)
   PASS  utilisation      60.2% placed (cells 25660, taps 576, macros 237106 of 437629 um2); own cells west 2.3%, spine 27.3%, east 6.4% (reported only)
   PASS  scan_chains      8 chains of 5734 to 5750 flops, 45968 of 45968 flops stitched
   0 failed

Runs 16 to 19 were trials outside the build folder, at four threads each.
Runs 16 and 19 were stopped after their second placement. The RTL changes of
runs 15, 20 and 21 passed the top bench, 15 runs of 15, with the same
figures as before: 128 bytes per cycle, a hit latency of 9 cycles and an
acquire of 72 cycles. The fabric request fields now follow the lane while
``fab_req_valid`` is low, which the bench does not read.
