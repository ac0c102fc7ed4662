Gate-level simulation checks
============================

Two checks of our own run the final netlist of each level in the simulator:
a scan shift through every chain, and a four-state reset in which no control
output may stay unknown. Sign-off does not trace the chains, and its bench
runs the netlist from a two-state start, so neither is covered there. Both
run with zero delay, on the kit's behavioural cell models and the project's
own macro models (``tb/macros``). The simulator and its options are named in
``tools/``.

Netlists
--------

The checks read ``build/l1_bank/6_final.v`` and ``build/highworth_l1/6_final.v``,
and fail when either is missing. The top's run links the bank's final netlist
into all eight bank instances. Before the build, each netlist is copied into
the check's folder without its fillers, taps and decaps, which have no pins
(about 300,000 instances in each bank). The platform has behavioural models
of its RVT cells only, so every L and SL cell that a netlist uses is compiled
as a generated wrapper of the RVT model of the same name.

The kit's flip-flop models update in the time step of their clock edge. We
checked that the simulator still keeps the order of two flops in a row whose
clock reaches the second through five buffers, and the bank's chains, which
cross between leaves of the tree at every few flops, shift without a lost
bit. The models are therefore used as they are.

Scan shift
----------

The chains are first walked in the netlist, back from each ``scan_out`` pin
through buffers, inverters and scan flops to a ``scan_in`` pin. At the top, a
bank's chain counts with the length that the walk through the bank's own
netlist gives. The walk fails a chain that reaches anything else, that comes
from another chain's input, or that inverts as a whole. It also fails the
level when a scan flop is on no chain.

The bench then holds ``scan_en`` and ``test_mode`` high and shifts at 100 MHz
from an all-x start. Every chain gets alternating bits for as many cycles as
the longest chain has flops, then zeros with a single one. The phase of the
alternating bits and the place of the one differ from chain to chain. The
scan input changes at the falling edge, and each ``scan_out`` is compared at
every falling edge, from the cycle equal to its chain's length on, with the
bit given that many cycles before. A chain passes when no bit differs or is
unknown and the one arrives after exactly the chain's length.

.. list-table:: Results
   :header-rows: 1

   * - Level and netlist
     - Chain
     - Length (flops)
     - Result
   * - Bank, routed (``6_final.v``)
     - 0
     - 5,279
     - pass
   * - Bank, routed
     - 1
     - 5,272
     - pass
   * - Top, routed with its ECO (top run 26), with routed banks
     - 0 and 4
     - 16,285
     - pass
   * - Top, routed, with routed banks
     - 1, 2, 3, 5, 6 and 7
     - 16,301
     - pass

Each top chain holds the 10,551 flops of its bank's two chains and the top's
own flops. All 45,968 scan flops of the routed top are on a chain, no chain
inverts as a whole, and the walking one arrives after exactly each chain's
length with no mismatch and no unknown bit. The placed top gave 15,927 to
15,944 flops a chain, before the tree stage restitched the chains by leaf.

Reset
-----

The reset bench starts every register at x, runs the clock at 1.2 GHz, holds
``rst_n`` low for the 8 cycles that the interface allows at least, and then
watches 300 cycles. No request or fill is offered. The fabric accepts, and
the bank gets no credit back from the top. The control outputs are listed
below.

.. list-table:: Control outputs
   :header-rows: 1

   * - Level
     - Outputs
   * - Top
     - ``req0_ready``, ``req1_ready``, ``rsp0_valid``, ``rsp1_valid``,
       ``fab_req_valid``, ``fab_fill_credit``
   * - Bank
     - ``req_credit``, ``fill_credit``, ``rsp_valid``, ``fab_valid``,
       ``acq_done``, ``init_done``, ``ecc_single``, ``ecc_double``

.. list-table:: Rules
   :header-rows: 1

   * - Rule
     - Level
     - Requirement
   * - ``closed``
     - top
     - Every control output is 0 in every cycle while ``rst_n`` is low
   * - ``unknown``
     - both
     - Every control output is 0 or 1 in every cycle after ``rst_n`` rises
   * - ``idle``
     - both
     - No response, fabric request or acquire completion
   * - ``ready``
     - both
     - ``init_done`` (bank) or both ready outputs (top) rise within the window
       and stay high
   * - ``credits``
     - both
     - The bank returns no ``req_credit`` or ``fill_credit``. The top returns
       exactly 8 ``fab_fill_credit`` pulses, in consecutive cycles
   * - ``counters``
     - both
     - Every credit counter holds its reset value at the end of reset and at
       the end of the window

The credit counters are read from their flops, which the register record of
synthesis names. The reset values are the depths of the bank boundary's
queues and buffers: 4 input-queue and 2 fill-queue credits of each bank at
the top, and 3 response-buffer and 2 fabric-buffer credits in each bank.

.. list-table:: Results
   :header-rows: 1

   * - Level and netlist
     - Ready after reset (cycles)
     - Result
   * - Bank, routed
     - 65 (``init_done``)
     - pass
   * - Top, routed with its ECO (top run 26), with routed banks
     - 72nd edge (both ready outputs), fill credits at the next 8 edges
     - pass

Faulty copies
-------------

Each check is run once on a copy of the bank with one fault, made from the
real netlist at run time, and that run must fail in the expected way.

- ``make scan-bad`` leaves the scan input of the middle flop of chain 1 open.
  The walk stops at that flop, the 2,636 flops ahead of it are on no chain,
  and the simulation reads x on ``scan_out[1]`` in 7,938 cycles and never
  sees the one. Chain 0 still passes.
- ``make reset-x-bad`` feeds the flop behind ``rsp_valid`` from its own
  output through an inverter, so that reset no longer reaches it.
  ``rsp_valid`` stays x after reset, and the ``unknown`` and ``idle`` rules
  fail.

Running
-------

.. list-table::
   :header-rows: 1

   * - Target
     - Run
   * - ``make scan-l1_bank``, ``make scan-highworth_l1``
     - Scan shift of one level (``make scan`` for both)
   * - ``make reset-x-l1_bank``, ``make reset-x-highworth_l1``
     - Reset of one level (``make reset-x`` for both)
   * - ``make scan-bad``, ``make reset-x-bad``
     - The faulty copies, which pass only when the check fails as expected

A miss fails the check unless ``signoff/pending`` lists its key:
``scan/LEVEL/chainK`` for a chain, ``scan/LEVEL/unchained`` for flops off the
chains, and ``reset_x/LEVEL`` for the reset. A missing netlist or register
record, a build error, a run that ends without results and a time-out
(``GATE_SIM_TIMEOUT_S``, 1,800 s by default) always fail. Each run writes its
copies, generated files and log under ``build/checks/``.
``GATE_CHECK_ARGS="--netlist FILE --work DIR"`` runs a check on another
netlist, which is how the placed top was checked.

.. list-table:: Run time and peak memory, 3 threads
   :header-rows: 1

   * - Run
     - Time
     - Memory
   * - Scan shift, bank
     - 13 s, of which 4 s simulation
     - 0.2 GB
   * - Reset, bank
     - 11 s, of which 2 s simulation
     - 0.2 GB
   * - Reading, walking and copying the placed top and bank netlists
     - 28 s
     - 0.4 GB
   * - Scan shift, routed top (run 26)
     - 110 s, of which 30 s simulation
     - not measured
   * - Reset, routed top (run 26)
     - 75 s, of which 7 s simulation
     - not measured

Not covered
-----------

- Timing. The runs have no delays, so a hold miss on a shift path is only
  seen in sign-off's ``shift`` mode.
- Capture. No pattern is launched and captured through the logic.
- Reset under traffic and an access in the first cycle after reset, which the
  top-level testbench runs on the RTL.
