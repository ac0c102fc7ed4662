Highworth-L1 integration
========================

Highworth-L1 is the banked L1 data cache of one GPU compute unit, built in
ASAP7 for 833 ps (1.2 GHz) at the SS corner. The block ``highworth_l1`` is
842.4 x 526.5 um and holds eight copies of the hardened bank partition
``l1_bank`` in two rows of four, with the spine between them. It has one
clock and one reset. The request, response and test ports and the clock are
on the west edge, the fabric ports on the east edge, all pins on M4 and M6.
The ports are specified in *Highworth-L1 interface*, section Ports, and the
outline is derived in *Highworth-L1 design specification*, section
Floorplan.

The block is not signed off. The layout that is handed on is that of the
ECO levels: the frozen bank v5 with the tag completion ECO (329 cells at the
tag macros' write data, proved equal to the patched RTL), and the frozen top
run 36 with those banks, whose own cells and wires the ECO does not change
(*Tag completion ECO on bank v5 and top run 36*). The bank's ECO passes a
whole sign-off run. The top meets setup and hold in its flow (+0.3 ps at SS,
+2.8 ps at FF at finish) and in sign-off's timing of all six sessions
(+1.6 ps at SS, +2.7 ps at FF), but no whole sign-off run of it was made.
What is still open is listed at the end of these notes.

Ports and budgets
-----------------

Every budget counts from the mean clock arrival at the block's registers,
not from ``clk`` at the pin. The constraints take the register nearest that
mean as the reference pin, and sign-off's locked limits give the same
figures. Each input is driven by ``BUFx2_ASAP7_75t_R`` and each output
carries 4 fF. The minimum input and output delay is 0 ps on every port, and
in the scan shift mode every budget is 2.0 ns. ``p`` is 0 or 1.

.. list-table:: Functional mode
   :header-rows: 1

   * - Interface
     - Ports
     - Input, output delay
     - While ``rst_n`` is low
   * - Request, west
     - ``reqp_*`` inputs, ``reqp_ready``
     - 300 ps, 330 ps
     - ``reqp_ready`` is 0, and the coalescer holds ``reqp_valid`` at 0
   * - Response, west
     - ``rspp_valid``, ``rspp_tag``, ``rspp_status``, ``rspp_data``
     - none, 330 ps
     - ``rspp_valid`` is 0. Tag, status and data are not reset
   * - Fabric request, east
     - ``fab_req_*`` outputs, ``fab_req_ready``
     - 450 ps, 450 ps
     - ``fab_req_valid`` is 0. The other fields are not reset
   * - Fill return, east
     - ``fab_fill_*`` inputs, ``fab_fill_credit``
     - 450 ps, 450 ps
     - ``fab_fill_credit`` is 0, and the fabric holds no credit
   * - Test, west
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 300 ps, 330 ps
     - ``scan_out`` is not reset

Nothing reads ``req1_addr[5:0]``, because port 1 takes no configuration
packets and loads and stores ignore the byte offset. These six inputs keep
their 300 ps budget against the clock alone. ``rst_n`` has no clocked
budget (see Reset). Timed flat with the eight banks by instance, in place of
their views, the port paths miss (see Open items).

Clock
-----

``clk`` enters on M6 at the middle of the west edge. Its period is 833 ps in
the functional mode and 10 ns in scan shift, with 25 ps of setup and 8 ps
of hold uncertainty and 5% early and late derates. The block makes no other
clock and drives none out.

Two trees start at the pin. The bank clock pins are fed by an H of
``BUFx24`` repeaters every 120 um, which puts every bank pin at the same
distance from the middle. The top's flip-flops have a tree of their own,
and delay buffers at its root set them to the bank pins' mean arrival plus
250 ps, the bank's latency to its registers. The eight bank pins are
balanced to each other, and the top's flip-flops to the bank registers.
Inside a bank the SRAM clock pins are taken up to 30 ps ahead of the
registers. Both trees are later than planned, because the router puts the
H's trunks on M2 to M7 where the balance first priced them on M6 and M7
(review row R5-2). The project's clock check gives these figures
(``make check-clock-highworth_l1`` on top runs 31 and 36 with bank v5).

.. list-table:: Clock at SS with the late derate
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``clk`` pin to the bank clock pins
     - 320 ps
     - 466.3 to 478.2 ps
   * - ``clk`` pin to the latest flip-flop or SRAM
     - 640 ps
     - 769.2 ps
   * - Skew within a bank, across the block
     - 60 ps, 120 ps
     - 95.1 ps (tag way 3 61.6 ps early), 137.6 ps

Because the budgets count from the block's mean register arrival, a parent
register that exchanges data with the block gets its share of the period
only when it is clocked in step with the block's registers. The timing views
carry the latency from ``clk`` to each port, and the parent is timed with
them.

Reset
-----

``rst_n`` is active low and must stay low for at least 8 cycles with ``clk``
running. It asserts asynchronously. ``reqp_ready``, ``rspp_valid``,
``fab_req_valid`` and ``fab_fill_credit`` are each gated by an AND after
their flip-flop and fall without waiting for a clock edge. The constraints
bound that path to one period plus the port's budget, 1,163 ps to the west
outputs and 1,283 ps to the fabric outputs. Requests in flight are dropped
without a response.

The release goes through two two-flop synchronisers. ``u_reset_sync`` in the
west strip opens the request and response ports and releases the internal
logic, and ``u_fabric_reset_sync`` in the east strip opens the fabric
outputs. They release independently, which neither east port can show,
because both stay low until well after the release. ``rst_n`` has no hold
check, and ``test_mode`` bypasses both synchronisers in test.

After the release each bank writes an invalid word into every tag entry.
Both ready outputs rise at the 72nd rising edge of ``clk`` after ``rst_n``
rises and stay high, and ``fab_fill_credit`` pulses once after each of the
next 8 edges (*Highworth-L1 interface*, section Reset;
``make reset-x-highworth_l1`` on top runs 31 and 36, from an all-x start,
with no unknown control output). A request offered in the first ready cycle
is served as on a cold cache, and the configuration registers hold their
reset values. While ``rst_n`` is low, the fabric must set its credit count
to zero and drop the fill of every read that it accepted before ``rst_n``
rose.

Scan
----

Scan is full. Every flip-flop except the four of the two reset synchronisers
is a scan flip-flop. Chain ``k`` of eight enters at ``scan_in[k]``, runs
through top flip-flops into bank ``k``'s chain 0 and then its chain 1, and
returns through top flip-flops to ``scan_out[k]``. Each chain begins and ends
with the two west strip flip-flops nearest its own pins.

The chains hold 16,285 to 16,301 flip-flops each (``make
scan-highworth_l1`` on top runs 31 and 36), of which 10,551 are the bank's
own two chains of 5,279 and 5,272 (bank v5). No chain inverts as a whole.

Shift runs on ``clk`` at 100 MHz, the 10 ns period of sign-off's shift mode,
with 2.0 ns budgets on every port. ``scan_en`` and ``test_mode`` are held
high for the whole of shift and low in the functional mode. ``scan_en``
drives the test enable of every clock gate, which makes every register
shift. Neither pin has a setup requirement at 833 ps, because both switch
only in test.

Power
-----

The block has one supply domain, VDD and VSS, at 0.7 V in the typical corner.
The grid has M1 and M2 rails on the top's rows, M5 straps 0.312 um wide with
a pair every 10.8 um that stop 2 um short of the banks, and M8 and M9 straps
1.6 um wide, VDD and VSS 4 um apart, a pair every 8 um over the whole die.
The banks' M5 supply pins are joined from M8, and the M9 straps are the
block's supply pins.

Each net has a bump every 50 um in x and y, with the VSS array offset by
25 um in both directions. A 16 um pad feeds every M9 strap of its net under
it at three points 6 um apart. Sign-off takes these as the power sources,
840 points per net from 160 bumps, the first VDD bump at (33.7, 25.75) um and
the first VSS bump at (58.7, 50.75) um (grid script's report on top run 36).
The drop figures rest on these points, and the parent's bumps must match
them. The 3% static drop allowed per rail is split into 1.0% for the bank
and 2.0% for the top.

.. list-table:: Static drop and power on the workload
   :header-rows: 1

   * - Figure
     - Measured
     - Run
   * - Bank static drop (1.0%), worse rail
     - 0.57% (4.01 mV)
     - whole sign-off run of the bank's ECO
   * - Top static drop (2.0%), each bank as one load on its pins
     - 0.90% on VDD (6.29 mV) and 0.96% on VSS (6.72 mV), the banks at
       87.59 mW each
     - ``make eco-check-ir-highworth_l1`` on the top's ECO level
   * - Top static drop, sign-off's solve
     - 10.04% on VDD (70.3 mV at ``u_bank4``), 11.38% on VSS (79.7 mV at
       ``u_bank5``), at the banks' pin nodes (its solve feeds each bank at
       the middle of its supply straps); at most 1.13% and 1.29% elsewhere
       on top run 37, whose grid the ECO level keeps
     - ``--only power,ir,levels`` on the top's ECO level; top run 37
   * - Bank power
     - 87.6 mW, 81.3 mW of it in the SRAMs
     - whole sign-off run of the bank's ECO
   * - Top power
     - 63.7 mW of the top's own cells (whole sign-off run on top run 30);
       764.4 mW with the eight banks counted at 87.59 mW each (the top's
       ECO level)
     - whole sign-off run on top run 30; ``--only power,ir,levels`` on the
       top's ECO level

Sign-off's power check runs the bench's workload on the final netlist with
extracted wires, and counts each bank at the power of its own run. Its drop
solve sees a bank through the abstract, whose supply pins are 23 straps a
net on M5, and ties the bank's 125 mA to the middle of each strap. The bank's
own run takes the same straps as ideal supplies. Most of the 10.07% and
11.41% is 5.4 mA running up to 4 um along each 0.12 um strap from that one
point, whereas the bank's rails draw along the whole strap. The figure stands
open in ``signoff/pending`` with a reason that starts with ``tool:``. Our own
check ties each bank's load to its straps cut into 2 um pieces, as one load
on its pins, and reads the top's share within its 2.0% (*Flat timing, clock,
cell-mix and drop checks*, section Top drop with the banks as loads).

Fabric ordering and configuration
---------------------------------

The cache answers a store only after the fabric has accepted its write. The
fabric must make accepted writes visible in acceptance order, and perform
each read after every write accepted before it and before every write
accepted after it. With that order an
answered store comes before every later request to any bank, and a load
behind a store to the same sector reads the store's bytes. The whole
contract, with the fill beats and their credits, is in *Highworth-L1
interface*, section Fabric contract, and the rules that rest on it in
*Highworth-L1 design specification*, section Ordering and replay.

Configuration packets are accepted on request port 0 only, as opcode 3 for a
read and 4 for a write. ``req0_addr[7:0]`` selects the register, a write
takes ``req0_data[63:0]``, and a read returns the register in
``rsp0_data[63:0]``. A packet on port 1 or at any other address gets a
request error and has no other effect. The packets are answered in the west
strip, and a write is seen by every request accepted in or after the cycle
of its response. The
registers (``ID``, ``ECC_COUNT`` and ``ECC_INJECT``) are given in
*Highworth-L1 interface*, section Configuration registers.

Routing layers
--------------

The block leaves no layer free. Signals and the clock are routed on M2 to
M7 over the whole die, with the pins on M4 and M6. The grid takes M1 and M2
for the rails, M5 beside the banks, and M8 and M9 across the whole die. The
abstract that the flow writes (``build/highworth_l1/highworth_l1.lef``)
obstructs M1 to M9 over the full outline, and the parent must route round
the block. This agrees with sign-off's routing limits of M7 for signals and
M9 for supply.

Hand-off views
--------------

Each level is handed on as a set of views in ``build/views/LEVEL/``, which
``make views`` takes from the finished build of the level's ECO
(``build/LEVEL_eco``). It starts no stage of the flow, so both ECO levels
must have run through their views stage (``make flow-LEVEL_eco``), and a
missing file stops it with the name of that file. The two SDC files are written by ``write_sdc`` in a session of the
place-and-route tool on ``6_final.odb`` with the slow corner's Liberty and the
finish stage's extraction. The constraints are read there with the clock tree
taken as built, so the port budgets count from the mean clock arrival of the
extracted tree, as in the timing views.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/views/LEVEL/``
     - Made from
   * - Layout
     - ``LEVEL.gds``
     - ``6_final.gds`` of the GDS stage
   * - Abstract
     - ``LEVEL.lef``
     - ``LEVEL.lef`` of the views stage
   * - Timing, SS, TT and FF
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib`` and ``LEVEL_fast.lib`` of the
       views stage, one session for each corner; the library inside keeps its
       name (``LEVEL_slow`` and so on)
   * - Netlist
     - ``LEVEL.v``
     - ``6_final.v`` of the finish stage
   * - Parasitics, SS, TT and FF
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - three copies of ``6_final.spef``, because ASAP7 has one set of
       extraction rules for every corner
   * - Constraints, functional mode
     - ``LEVEL_func.sdc``
     - ``constraints/LEVEL.sdc`` read with ``SIGNOFF_MODE=func``
   * - Constraints, scan shift
     - ``LEVEL_shift.sdc``
     - ``constraints/LEVEL.sdc`` read with ``SIGNOFF_MODE=shift``

Note that the timing views and the SDC files describe different modes. The
views are written from ``constraints/LEVEL.views.sdc`` without
``SIGNOFF_MODE``, which is the flow's own mode: the ports have no driving
cell, and ``scan_en`` (and ``test_mode`` at the top) has a hold check but no
setup check. The SDC files hold the sign-off modes, with case analysis on
those pins and ``BUFx2_ASAP7_75t_R`` driving every input. Their port budgets
refer to one register clock pin, ``u_fabric_relay.slot[0].u_entry.q[50]$_DFF_P_/CLK``
at the top and ``u_fill_queue.g_slot[0].data_q[93]$_DFF_P_/CLK`` in the bank.
Both bank SDC files read back into a plain OpenROAD session with the bank's
netlist and SPEF without a warning from the SDC.

Reading the top as a macro
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-read`` reads the top's LEF and SS Liberty into a fresh OpenROAD
session with the kit's technology and cell LEFs and SS Liberty only, and
writes ``build/views/highworth_l1/read.log``. The figures below are from the
views of the top's ECO level, and equal those of runs 36 to 38.

.. list-table::
   :header-rows: 1

   * - Item
     - Reported
   * - Macro
     - ``highworth_l1``, class BLOCK, 842.400 x 526.500 um
   * - LEF pins
     - 3,499 signal pins, and VDD and VSS
   * - Liberty pins
     - 3,499 (1,811 inputs, 1,688 outputs), with 28 buses
   * - Pins in one view alone
     - none
   * - Timing arcs
     - 13,994 in 6,997 arc sets: 3,376 clock to output, 1,802 setup,
       1,803 hold, 12 combinational, and the width, period and clock tree
       path arcs of ``clk``

Both views were read without an error, and every signal pin of the abstract
has its Liberty pin. The only warnings were 30 of STA-1212 (timing group from
output port) from the kit's own SIMPLE libraries, ten for each threshold
flavour, and none came from the block's views. The 12 combinational arc sets
run from ``rst_n`` to the six ready and valid outputs, and ``rst_n``,
``req1_addr[5:0]`` and ``clk`` carry no setup or hold check.
``report_lib_cell`` is not used, because it stops OpenROAD (signal 11) at the
clock tree path arcs of a timing model, which have no related pin.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Slew at the bank outputs (review row R5-4)
     - 202 pins over 320 ps at SS, 62 at TT and 48 at FF, worst ``u_bank3/rsp_data[164]`` at 394.0 ps. Some 12 ``rsp_data`` and ``fab_data`` outputs of each
       bank and the first cell behind each miss, because the bank's view
       puts its own output wire on the driver. Trial bank v7 cures the view,
       but the top built on it misses setup by 66.1 ps after its best ECO
       trial
     - whole sign-off run on top run 36, whose top layout the ECO level keeps, trial bank v7
   * - Flat timing with the banks by instance (R5-5)
     - setup -42.8 ps at SS on ``fab_req_ready`` and ``fab_fill_data``,
       hold -31.7 ps at SS and -60.7 ps at FF on ``fab_fill_credit``,
       ``rsp0_data`` and ``rsp1_data``, each 0.2 ps worse than run 36 with
       bank v5. The banks' later registers move the reference of the port
       budgets; the ECO's routes couple onto one bank clock trunk and put
       the bank's registers 0.22 ps later (run record *Tag completion ECO on
       bank v5 and top run 36*, section Clock arrival after the ECO). An ECO
       trial with one track blocked beside every clock net reads -42.6 ps,
       -31.6 ps and -60.6 ps (section Keep-out at the tree's own spacing),
       and is not in the hand-off
     - ``make eco-check-flat-highworth_l1``; ``make check-flat-highworth_l1``
       on the rebuilt run 36
   * - Whole sign-off run of the top's ECO level
     - two runs stopped, after 4 h 15 min with 16 checks passed (size,
       structure, design, bench, equiv, coverage, rtl, gatesim, crossings,
       frozen, mutants, grid, placement, macros, lvs, drc) and after 2 h
       with the first 12 of them passed again; a whole run needs more than
       eight hours on this machine. On their own, slack, frozen, power,
       structure, levels, parasitics, corners, routing, placement, goals,
       bench and size pass, electrical fails only on the slew above and ir
       on the ``tool:`` item above; clocks, sdc, constrained, exceptions and
       record have no verdict on the ECO level, since the four that rest on
       the constraint audits need a run of their own that starts first in a
       session
     - ``make signoff-run-highworth_l1_eco`` (stopped twice); ``signoff run
       --only`` on those groups of the top's ECO level

The clock misses its insertion delay and skew limits, as given under Clock
(review rows R5-2 and R5-3): 769.2 ps at the latest pin, 94.8 ps of skew in
each bank and 137.7 ps across (``make eco-check-clock-highworth_l1``). The
top's own stages on run 36 miss setup by 0.7 ps after the clock tree and by
93.5 ps after routing, and its ECO closes it. The project's own equivalence
step proves the bank ECO's final netlist equal to the patched RTL and the
top's placed database equal to its RTL; it refuses the top's databases from
the clock tree on, which is an open item (``equiv/highworth_l1`` in
``signoff/pending``). Scan capture is not simulated, since the
checks only shift. Sign-off's drop solve fails the top at the banks' pin
nodes, which it feeds at the middle of each supply strap, and our own check
with each bank as one load on its pins reads 0.90% on VDD and 0.96% on VSS on
the top's ECO level. The block is
therefore not signed off, and only a SIGNOFF PASS of a whole sign-off run
counts.
