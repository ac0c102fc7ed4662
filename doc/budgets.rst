Highworth-L1 budgets as built
=============================

The top level ``highworth_l1`` drives eight copies of the bank partition
``l1_bank`` (``u_bank0`` to ``u_bank7``) and its own flip-flops from one clock,
``clk``, at 833 ps. The budgets are set in *Highworth-L1 design
specification*, sections Clock plan and Timing budgets, and in
``signoff/highworth_l1.limits.toml``. These notes give the figures that top
run 36 with bank v5 reaches on this build, at SS and at FF, so that the bank,
the top and the chip above it can be checked against each other.

Every figure here was made by ``make budgets`` (``checks/sta.mk``), which runs
``make clock-report-l1_bank``, ``make clock-report-highworth_l1`` and
``checks/budgets.py``, and writes its raw figures to
``build/reports/l1_bank_clock.txt``, ``build/reports/highworth_l1_clock.txt``
and ``build/reports/budgets.txt``. Times are in ps.

How the figures are taken
-------------------------

Every session reads the level's SDC in the ``func`` mode, with its derates
(0.95 early and 1.05 late on cells and nets) at both corners, so the FF
figures carry the derates too. Clocks are propagated and counted from the
``clk`` port, its driving cell included.

- Clock latency is timed flat and extracted, with each bank linked from its
  netlist and read with its own SPEF (``checks/clock_budget.py --corner SS
  --corner FF --report``). The earliest figure is an early arrival, the
  others are late arrivals, and a skew is the spread of late arrivals.
- Port paths at the top are timed on the top's ``6_final.v`` and
  ``6_final.spef`` with each bank linked to its timing view of the corner,
  as the finish stage times it (``checks/budgets.tcl``). The session reads
  setup +0.3 ps at SS and hold +2.8 ps at FF for the whole top, the finish
  stage's figures for run 36.
- The chip's view of the block is the top's own timing view,
  ``highworth_l1_slow.lib`` at SS and ``highworth_l1_fast.lib`` at FF, placed
  as one cell in a wrapper with the limits' driver, load and port budgets
  (``checks/budgets_view.tcl``).

The SRAM views are typical only and carry a 10% derate, so every figure that
passes through an SRAM is an estimate.

Clock latency by partition
--------------------------

The top's own row holds its 45,972 register clock pins. Each bank row holds
its 10,567 clock pins, 16 of them SRAM clock pins. The clock pin column is
the late arrival at the bank's ``clk`` pin.

.. list-table:: Clock latency at SS with the late derate (top run 36 with bank v5, this build, by ``make clock-report-highworth_l1``)
   :header-rows: 1

   * - Partition
     - ``clk`` pin
     - Earliest
     - Latest
     - Skew
     - Skew of the registers
   * - Top's own flip-flops
     -
     - 549.5
     - 677.4
     - 45.9
     - 45.9
   * - ``u_bank0``
     - 475.1
     - 588.1
     - 766.5
     - 95.1
     - 51.8
   * - ``u_bank1``
     - 470.5
     - 584.0
     - 761.8
     - 95.1
     - 51.8
   * - ``u_bank2``
     - 477.5
     - 590.5
     - 769.2
     - 95.1
     - 51.8
   * - ``u_bank3``
     - 465.6
     - 578.6
     - 755.8
     - 95.1
     - 51.8
   * - ``u_bank4``
     - 475.4
     - 588.4
     - 766.9
     - 95.1
     - 51.8
   * - ``u_bank5``
     - 470.3
     - 583.8
     - 761.6
     - 95.1
     - 51.8
   * - ``u_bank6``
     - 477.2
     - 590.1
     - 768.7
     - 95.1
     - 51.8
   * - ``u_bank7``
     - 465.4
     - 578.3
     - 755.5
     - 95.1
     - 51.8

.. list-table:: Clock latency at FF (top run 36 with bank v5, this build, by ``make clock-report-highworth_l1``)
   :header-rows: 1

   * - Partition
     - ``clk`` pin
     - Earliest
     - Latest
     - Skew
     - Skew of the registers
   * - Top's own flip-flops
     -
     - 378.2
     - 470.8
     - 36.3
     - 36.3
   * - ``u_bank0``
     - 350.5
     - 421.5
     - 546.9
     - 68.0
     - 39.3
   * - ``u_bank1``
     - 346.2
     - 417.7
     - 542.6
     - 68.0
     - 39.3
   * - ``u_bank2``
     - 353.8
     - 424.6
     - 550.5
     - 68.0
     - 39.3
   * - ``u_bank3``
     - 343.0
     - 414.2
     - 538.8
     - 68.0
     - 39.3
   * - ``u_bank4``
     - 350.7
     - 421.8
     - 547.2
     - 68.0
     - 39.3
   * - ``u_bank5``
     - 346.0
     - 417.5
     - 542.4
     - 68.0
     - 39.3
   * - ``u_bank6``
     - 353.5
     - 424.3
     - 550.1
     - 68.0
     - 39.3
   * - ``u_bank7``
     - 342.8
     - 414.0
     - 538.6
     - 68.0
     - 39.3

The clock plan's budgets are set at SS with the late derate.

.. list-table:: Clock budgets (top run 36 with bank v5, this build, by ``make clock-report-highworth_l1`` and ``make clock-report-l1_bank``)
   :header-rows: 1

   * - Figure
     - Budget
     - SS
     - FF
   * - ``clk`` port to the latest bank ``clk`` pin
     - 320 before derate (336)
     - 477.5
     - 353.8
   * - Spread of the eight bank ``clk`` pins
     - 20
     - 12.1
     - 11.0
   * - Bank ``clk`` pin to its latest pin, in place
     - 230 before derate (242)
     - 290.1 to 291.7
     - 195.8 to 196.7
   * - Bank ``clk`` port to its latest pin, bank alone
     - 230 before derate (242)
     - 298.1
     - 198.5
   * - Skew in a bank, bank alone and in place
     - 60
     - 95.1 (registers 51.8)
     - 68.0 (registers 39.3)
   * - Latest pin of the block
     - 640
     - 769.2 (``u_bank2/u_fill_queue.in_data[332]``)
     - 550.5 (``u_bank2/u_fill_queue.in_data[392]``)
   * - Skew across the block
     - 120
     - 137.6
     - 116.0

The bank alone is timed from its own ``clk`` port with the driving cell of
its SDC, which the top's buffer at the pin replaces, so it reads 6.4 to 8.0 ps
more than the bank in place. The FF column is given for hold and for the
chip's balance, and is not judged.

SRAM clock pins
~~~~~~~~~~~~~~~

The clock plan takes the SRAM clock pins up to 30 ps ahead of the bank's
registers. Tag way 3 (``u_tag_array.g_way[3]``, both clock pins) is the
earliest clock pin of every bank, and tag way 1 its latest SRAM clock pin.

.. list-table:: SRAM clock pins, earliest (early arrival) and latest (late arrival) (bank v5 alone and top run 36 with bank v5, this build, by ``make clock-report-l1_bank`` and ``make clock-report-highworth_l1``)
   :header-rows: 1

   * - SRAM
     - Bank alone, SS
     - Bank alone, FF
     - Eight banks in the top, SS
     - Eight banks in the top, FF
   * - ``fakeram_256x128`` (data, 8 per bank)
     - 217.9 to 272.1
     - 142.5 to 175.4
     - 621.7 to 743.1
     - 443.0 to 527.4
   * - ``fakeregfile_64x64`` (tag, 4 per bank, ``rclk`` and ``wclk``)
     - 174.5 to 280.5
     - 113.5 to 180.2
     - 578.3 to 751.6
     - 414.0 to 532.2

Bank port budgets
-----------------

The bank is built to ``constraints/l1_bank.sdc``, which gives every port
450 ps of input or output delay from the bank's mean register arrival and
0 ps at least, in the ``func`` mode, and 2.0 ns in scan shift. Note that it
gives ``scan_en`` the same 450 ps as the other inputs, where the
specification's table of bank port budgets gives 550 ps. The top does not
time against those figures. It times each bank by its view, in which an input
needs its setup time before the edge at the bank's ``clk`` pin and its hold
time after it, and an output changes a clock-to-output delay after that edge.

The table gives, for the worst path of each group over the eight banks, the
view's arc on that path and the slack left at the top. Groups are named as
the ports of ``rtl/bank/l1_bank.sv``. A negative setup time means that the
data may arrive after the edge at the bank's pin.

.. list-table:: Bank port groups in the top (top run 36 with bank v5, this build, by ``make budgets`` in ``checks/budgets.tcl``)
   :header-rows: 1

   * - Group
     - Direction
     - Pins per bank
     - Setup time or clock-to-output, SS
     - Setup slack, SS
     - Hold time or clock-to-output, FF
     - Hold slack, FF
   * - ``req_*``
     - input
     - 629
     - 36.1
     - +14.0
     - 122.1
     - +22.6
   * - ``req_credit``
     - output
     - 1
     - 429.9
     - +40.7
     - 232.7
     - +110.3
   * - ``fill_*``
     - input
     - 519
     - -61.6
     - +87.2
     - 102.7
     - +23.2
   * - ``fill_credit``
     - output
     - 1
     - 504.8
     - +50.8
     - 263.6
     - +144.8
   * - ``rsp_credit``
     - input
     - 1
     - 11.4
     - +171.0
     - 96.1
     - +28.8
   * - ``rsp_*``
     - output
     - 524
     - 487.8
     - +5.5
     - 200.8
     - +39.7
   * - ``fab_credit``, ``fab_ack``
     - input
     - 2
     - -35.5
     - +188.7
     - 113.7
     - +34.9
   * - ``fab_*``
     - output
     - 624
     - 476.0
     - +12.3
     - 195.0
     - +31.1
   * - ``inject_*``
     - input
     - 24
     - -43.1
     - +90.8
     - 121.1
     - +23.7
   * - ``acq_done``
     - output
     - 1
     - 447.1
     - +17.3
     - 223.9
     - +100.2
   * - ``init_done``
     - output
     - 1
     - 420.4
     - +19.7
     - 227.0
     - +108.0
   * - ``ecc_*``
     - output
     - 2
     - 473.4
     - +32.5
     - 245.0
     - +125.0
   * - ``rst_n``
     - input
     - 1
     - -59.2
     - +164.9
     - 111.6
     - +26.6
   * - ``scan_in``
     - input
     - 2
     - -47.5
     - +296.3
     - 101.6
     - +23.7
   * - ``scan_out``
     - output
     - 2
     - 444.0
     - +183.5
     - 258.4
     - +110.2
   * - ``scan_en``
     - input
     - 1
     - no path (held at 0)
     -
     - no path (held at 0)
     -

The worst setup path through the bank ports is ``u_bank3/rsp_data[164]`` into
its response buffer, +5.5 ps, and the worst hold path is
``u_bank3/req_data[316]`` from its request station, +22.6 ps. Hold at SS
leaves at least +58.1 ps (``fab_*`` outputs), and setup at FF at least
+257.7 ps (``rsp_*`` outputs).

Clock budgets of the banks in the top
-------------------------------------

The top times each bank's clock pin in the same sessions, with the banks by
their views. The pins' late arrivals agree with the flat ones above within
0.2 ps. The port budgets count from the register nearest the mean arrival of
the top's own flip-flops. The views carry each bank's internal latency, which
puts the latest clock pin of the block at 755.3 ps at SS (769.2 ps flat).

.. list-table:: Bank clock pins with the banks by their views (top run 36 with bank v5, this build, by ``make budgets``)
   :header-rows: 1

   * - Figure
     - SS, early and late
     - FF, early and late
   * - Bank ``clk`` pins
     - 408.5 to 419.2, 465.2 to 477.3
     - 302.0 to 311.8, 342.6 to 353.6
   * - Reference register of the port budgets
     - 569.5, 657.5
     - 395.2, 452.5
   * - Least and greatest latency, views' internal latency included
     - 549.5, 755.3
     - 378.2, 541.1

The reference register is ``u_fabric_relay.slot[0].u_entry.q[50]`` at SS and
``buffer[6].u_fabric_buffer.slot[1].u_entry.q[99]`` at FF.

The block at its pins
---------------------

The chip sees the block through its views. The view's clock pin latency,
from the chip's ``clk`` port through the ``BUFx2_ASAP7_75t_R`` driver of the
limits, is 578.4 to 732.5 ps at SS and 398.1 to 524.4 ps at FF (``make
budgets``, ``report_clock_latency -include_internal_latency`` in the wrapper).
The limits give no latency budget. The view's greatest latency at SS is over
the 640 ps insertion limit, as is the flat 769.2 ps.

The limits' budgets count from the block's mean register arrival. In the
wrapper each input delay is the budget plus the reference register's late
arrival from the top's session (its early arrival for the minimum), and each
output delay the budget less the early arrival (less the late arrival for the
minimum), so that the view is timed as the top's SDC times the block. The
setup uncertainty is 25 ps and the hold uncertainty 8 ps. The budgets of the
limits equal those of ``constraints/highworth_l1.sdc`` for every group, which
``checks/budgets.py`` checks before it times anything.

.. list-table:: Port groups of the top's views under the limits' budgets (top run 36 with bank v5, this build, by ``make budgets`` in ``checks/budgets_view.tcl``)
   :header-rows: 1

   * - Group
     - Direction
     - Budget
     - Setup time or clock-to-output, SS
     - Setup slack, SS (top)
     - Hold time or clock-to-output, FF
     - Hold slack, FF (top)
   * - ``req0_*``
     - input
     - 300
     - -157.2
     - +11.1 (+10.2)
     - 358.4
     - +20.9 (+20.3)
   * - ``req0_ready``
     - output
     - 330
     - 872.8
     - +155.9 (+154.8)
     - 471.0
     - +18.5 (+20.7)
   * - ``req1_*``
     - input
     - 300
     - -155.7
     - +12.9 (+11.9)
     - 360.6
     - +21.1 (+20.4)
   * - ``req1_ready``
     - output
     - 330
     - 839.4
     - +189.3 (+191.3)
     - 500.8
     - +48.3 (+49.3)
   * - ``rsp0_*``
     - output
     - 330
     - 880.6
     - +148.2 (+146.7)
     - 469.1
     - +16.6 (+18.9)
   * - ``rsp1_*``
     - output
     - 330
     - 891.6
     - +137.1 (+135.7)
     - 469.0
     - +16.5 (+18.8)
   * - ``fab_req_ready``
     - input
     - 450
     - -297.2
     - +8.4 (+7.6)
     - 345.0
     - +34.9 (+34.4)
   * - ``fab_req_*``
     - output
     - 450
     - 818.0
     - +90.7 (+101.4)
     - 474.2
     - +21.7 (+30.9)
   * - ``fab_fill_*``
     - input
     - 450
     - -294.1
     - +4.5 (+3.7)
     - 376.6
     - +16.6 (+13.5)
   * - ``fab_fill_credit``
     - output
     - 450
     - 806.1
     - +102.6 (+115.3)
     - 462.2
     - +9.7 (+19.6)
   * - ``scan_in``
     - input
     - 300
     - -331.7
     - +170.3 (+169.7)
     - 371.7
     - +20.2 (+14.2)
   * - ``scan_out``
     - output
     - 330
     - 836.3
     - +192.4 (+192.8)
     - 487.4
     - +34.9 (+36.2)
   * - ``scan_en``, ``test_mode``
     - input
     - 300
     - no path (held at 0)
     -
     - no path (held at 0)
     -
   * - ``rst_n``
     - input
     - none in the SDC
     - not measured
     -
     - not measured
     -

The figure in brackets is the slack of the same group in the top with its
banks by their views, under the SDC. The view reads within 1.0 ps of the top
on input setup, up to 6.0 ps more on input hold (``scan_in``) and up to
12.7 ps less on the outputs (``fab_fill_credit``). The view's clock-to-output
and setup times count from the edge at its ``clk`` pin, so they hold the
block's clock latency. The tightest figures at the pins are setup on
``fab_fill_data`` (+4.5 ps) and ``fab_req_ready`` (+8.4 ps) at SS, and hold
on ``fab_fill_credit`` (+9.7 ps) at FF.

Not measured
------------

- The TT corner and the scan shift mode.
- ``rst_n`` at the pins. It has no clocked budget in the SDC, where the limits'
  ``*`` entry would give it 300 ps. The top's own bound on its paths
  (``set_max_delay``, one period) leaves +318.3 ps at SS.
- Slack on sign-off's own extraction. The sessions read the finish stage's
  ``6_final.spef``.
