Whole sign-off run time
=======================

A whole sign-off run of the bank takes 29 minutes at ``-j 6`` or ``-j 8``.
The top's took 6.6 hours on run 30 and did not end within its session on run
36, at ``-j 12`` on a machine with 15 cores and 47 GB. The times below come
from the run's own logs: each tool run leaves a command file when it starts
and its log when it ends (``build/signoff/highworth_l1/``).

Where the time goes
-------------------

Sign-off starts a large tool run only while its estimate of memory fits 80%
of the machine's memory, and always lets one run at a time. It estimates its
own process at 60 times the size of the layout database and each OpenROAD
session at 22 times. The top's database is 1.46 GB (``layout/final.odb``),
so the estimate for its own process alone is 88 GB, against 37.6 GB of room,
and every session on the database waits for the one before it. Measured, the
process held 7.4 GB and a timing session 5.2 GB.

So the timing sessions, the grid and drop solves, the power analysis, the
routing tiles and the constraint audits run one after another. On the run of
top run 36 that started at 11:56 (previous session):

.. list-table:: Serial sessions of the top's whole run (run 36)
   :header-rows: 1

   * - Session
     - Minutes
   * - Export, survey, parasitic extraction
     - 15
   * - Six timing sessions (two modes, three corners)
     - 73 (11 to 15 each)
   * - Routing shapes and five routing tiles
     - 13
   * - Grid, VDD and VSS
     - 14
   * - Power, clocks and switching
     - 19
   * - Static drop, VDD (VSS waited behind the audits)
     - 11
   * - Constraint audit, shift mode
     - 94
   * - Constraint audit, functional mode
     - more than 94 (unfinished at 17:57)

The audits take most of it. Each times the paths from and to every one of
the top's 3,491 ports in turn, once before and once after the path
exceptions, so some 7,000 searches on the whole top, at about 0.8 s each. The
function checks, DRC windows and LVS run beside these sessions and end
within the first 2.6 hours. The sessions alone come to about 5.5 hours, which
with the flows of both levels (35 minutes) and the bank's run beside the
top's flow puts ``make signoff`` at about 6.5 to 7 hours.

What was tried
--------------

- More cores do not help the serial part, so ``make signoff`` runs the bank's
  sign-off beside the top's flow (6 cores and 8 threads) and then the top's
  run alone at ``-j 12``.
- A smaller database would let sessions run side by side. A scratch fill of
  run 36 with decap cells first and fillers only where no decap fits placed
  652,830 cells where the flow places 5.3 million fillers, and the database
  fell from 1.78 to 0.78 GB. That is still above the 0.39 GB under which two
  sessions would fit the estimate. The decaps' M1 also added about 0.3% of
  wire capacitance in the bank's extraction, which would take part of the
  top's +1.6 ps of setup, so the change was not kept.

``make signoff`` from a clean checkout therefore cannot end within six hours
on this machine, with the top's database at its present size. The figures of
the run started at 20:37 on run 36 are in the run record *Top level, clock
tree and routing*, section Whole sign-off run on run 36, second run.

Whole run on the top's ECO level
--------------------------------

A whole run of ``highworth_l1_eco`` (``make signoff-run-highworth_l1_eco
SIGNOFF_CORES=12``) started at 16:20 in a session of its own, with the
bank's ECO run recorded beforehand. It was stopped at 20:35, when the
constraint audits, some three hours in series, could no longer end before
the session did. By then these checks had their verdicts, each with the
seconds from the start that the run printed::

    PASS  size         2 of 2 items passed, 257 s
    PASS  structure    7 of 7 items passed, 329 s
    PASS  design       14 of 14 items passed, 468 s
    PASS  bench        15 of 15 items passed, 3003 s
    PASS  equiv        6 of 6 items passed, 3034 s
    PASS  coverage     3 of 3 items passed, 3088 s
    PASS  rtl          6 of 6 items passed, 3104 s
    PASS  gatesim      24 of 24 items passed, 3275 s
    PASS  crossings    3 of 3 items passed, 3519 s
    PASS  frozen       6 of 6 items passed, 3545 s
    PASS  mutants      2 of 2 items passed, 3681 s
    PASS  grid         7 of 7 items passed, 4560 s
    PASS  placement    4 of 4 items passed, 5665 s
    PASS  macros       7 of 7 items passed, 12268 s
    PASS  lvs          7 of 7 items passed, 13538 s
    PASS  drc          3 of 3 items passed, 14206 s

Not judged: routing, power, ir, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, levels, goals and record.

.. list-table:: Serial sessions of the run on the ECO level, from the command and log files
   :header-rows: 1

   * - Session
     - Start and end
   * - Export, survey, extraction at SS
     - 16:20 to 17:23
   * - Grid, VSS
     - 17:23 to 17:35
   * - Timing, func FF / shift FF
     - 17:53 to 18:15 / 18:15 to 18:41
   * - Clock power
     - 18:41 to 18:55
   * - Timing, shift SS / func SS
     - 18:55 to 19:17 / 19:17 to 19:43
   * - Routing tile 17, twice
     - 19:43 to 19:46, 20:05 to 20:08
   * - Timing, func TT
     - 20:08 to 20:28
   * - Power
     - started 20:32, stopped

Each timing session took 22 to 26 minutes, against 11 to 15 on run 36. The
sign-off process itself held 24 to 30 GB while they ran (7.4 GB on run 36),
so a timing session of 7 to 18 GB pushed the machine into swap. What was
left (one timing session, power, drop on both rails and the two audits of
about 94 minutes each) comes to some four hours, so the whole run needs
about eight hours here, longer than a session.

The groups that it did not reach were run on their own (``signoff run
--only``, each with its own output folder), as the run record *Tag
completion ECO on bank v5 and top run 36* gives. A top database without
its 5.3 million filler cells, or with fewer and wider ones, is the change
that would let sign-off's sessions run side by side; the decap fill tried
on run 36 (0.78 GB) was not small enough.

Groups on their own
-------------------

The groups that no run had judged on the ECO level were started on 26
December, in two runs with their own output folders:
``--only constrained,exceptions -j 6`` at 00:16 and ``--only
clocks,routing,corners,parasitics,sdc,goals -j 4`` at 00:39. The bank's ECO
trials, the flat checks and a clean-clone run of CI's layout half ran beside
them. Each run exported the layout and extracted it again (some 15 minutes),
and then ran its six timing sessions one at a time, at 20 to 25 minutes each,
so that the first constraint audit started at 02:49 in the first run and at
03:32 in the second, whose ``sdc`` group audits the constraints too. The
second run printed::

    PASS  parasitics   3 of 3 items passed, 10401 s
    PASS  corners      11 of 11 items passed, 10403 s
          note: one set of RC rules serves the slow and the fast corner

Its routing check splits tile 17 into parts and reroutes each one after the
other (12 markers in the third part, 03:31), and the fourth part waits for
the audit's session. The first run's functional audit took 3 hours (02:49
to 05:49), against more than 94 minutes on run 36, and its shift audit had
just started when both runs were stopped at 05:54, with the second run's
functional audit 2 h 21 min in. So routing, clocks, sdc, goals, constrained
and exceptions have no verdict on the ECO level. They need a run of their
own of about seven hours: 15 minutes of export, 2.3 hours of timing sessions
and two audits of two to three hours each, in series.

Whole run of 26 December
------------------------

A second whole run of ``highworth_l1_eco`` (``make
signoff-run-highworth_l1_eco SIGNOFF_CORES=12``, with ``--record``) started
at 07:52, first in its session and with nothing else running. It passed the
same checks as the run before (lock, size, structure, design, equiv, bench,
coverage, rtl, crossings, frozen, mutants and gatesim, the last at 3409 s),
and it was stopped at 09:51, after two hours, since it could not end within
the session.

We sampled the memory of the largest processes once a minute. The gate-level
benches compiled two models of 12 to 17 GB each between 08:02 and 08:30, and
the machine went into swap at 08:07. The sign-off process held 13 GB at
08:30, 26 GB once the ``frozen`` check had read the final DEF with its
5,486,853 components (5.3 million of them fillers), and 25 to 42 GB from
then on while it read the layout for its own checks. Swap reached 23 GB.

.. list-table:: Sessions of the run of 26 December
   :header-rows: 1

   * - Session
     - Start and end
   * - Export
     - 07:52 to 07:56
   * - Survey of the placement
     - 08:20 to 08:31
   * - Grid, VDD
     - 09:05 to 09:18
   * - DRC windows, 111 of them
     - from 09:28, still running at 09:51

No extraction and no timing session had started by 09:51. On the run of 24
December the first timing session started after 1 h 33 min, and the run had
reached only its power analysis after 4 h 15 min, with both audits still to
come. The groups that no run had judged were started on their own instead,
at 09:52, in one run.

Groups of 26 December
---------------------

Three runs with their own output folders took the groups that had no verdict
on the ECO level. The first, ``--only
routing,clocks,sdc,goals,constrained,exceptions -j 12``, started at 09:52.
Alone on the machine its sign-off process held 8 to 10 GB, and it did not
swap until the second run joined it. Its sessions:

.. list-table:: Sessions of the groups run of 26 December
   :header-rows: 1

   * - Session
     - Start and end
   * - Export
     - 09:51 to 09:54
   * - Routing shapes
     - 09:55 to 09:59
   * - Extraction at SS
     - 09:59 to 10:07
   * - Timing, func SS / FF / TT
     - 10:17 to 10:37 / 10:37 to 11:00 / 11:00 to 11:22
   * - Timing, shift TT / SS / FF
     - 11:26 to 11:49 / 11:49 to 12:10 / 12:14 to about 12:35
   * - Constraint audit, shift mode
     - 12:37 to 13:37, stopped

So even without swap a timing session of the top takes 20 to 23 minutes,
and the six of them end some 2 h 45 min after the start. In its first hour
the shift mode's audit timed 1,549 of the top's 3,491 ports once, before the
path exceptions, with the second pass and the functional mode's audit still
to come. The run was stopped at 13:37, since it could not end within the
session. The four groups that rest on the audits (``sdc``, ``constrained``,
``exceptions`` and ``clocks``) need a run of their own that starts first in
a session: 2 h 45 min of timing sessions and two audits of 1.5 hours (run 36)
or more each.

The second run, ``--only routing,goals,bench,size -j 3``, started at 11:10
for the groups that need no audit (``goals`` takes the bench's figures and
the die area)::

    PASS  size         2 of 2 items passed, 239 s
    PASS  bench        15 of 15 items passed, 1182 s

Its ``routing`` check reads the routed nets back from a DEF of its own and
runs the router's rule check in strips across the die, each on a grid of
gcells of its own size. With 2.43 um gcells the fourteen strips found 6 to
138 markers each (corner spacing, end-of-line keep-out and spacing, metal
spacing and minimum width on M2 to M6). The same check in plain OpenROAD on
the sign-off export's database gives the same 113 markers in the sixth
strip, 66 of them 2.0 um above an edge of the check's gcells. The
place-and-route tool's own rule check on the flow's database gives none
there, as its router did. The check then went on with 3 um
gcells, whose strips found 0 to 84 markers, and passed::

    PASS  routing      6 of 6 items passed, 8227 s
          note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    ERROR goals        3 of 4 items passed, 0 s
          error die_area_um2: this run measured no figure die_area_um2; it has bench_acquire_cycles, ...

``goals`` judged the three bench figures (72 acquire cycles, 9 cycles of
load-hit latency, 128 bytes a cycle), but the die area comes from the
``placement`` check, which that run left out. A third run, ``--only
goals,placement,bench,size -j 8``, started at 13:37 once the audit run was
stopped::

    PASS  size         2 of 2 items passed, 276 s
    PASS  placement    4 of 4 items passed, 700 s
    PASS  bench        15 of 15 items passed, 1137 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... die_area_um2=4.4352e+05 core_area_um2=4.3763e+05 cell_area_um2=30310

So on the ECO level only ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` have no verdict, besides ``record``, which compares a whole
run's figures.

