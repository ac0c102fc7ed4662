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
