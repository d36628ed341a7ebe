Landing checks: where the time goes
===================================

The landing checks (``.ci/run``, which calls ``make ci``) aim at 20 minutes
on the CI machine, which has 15 cores. Until now they ran their eight steps
one after another. We timed every step and every check inside the sign-off
runs, and now run the steps that do not depend on each other side by side.
No check, mutant or stage is dropped, and no stage runs twice.

Where the time goes
-------------------

The run before the change is ``.ci/run`` from a fresh clone of ``737035b``
with an empty ``HOME`` and ``CI_THREADS=2``, started at 19:06 UTC on the
shared machine. Every step passed, 2,564 s in all. The times inside the
sign-off runs are the ``seconds`` of each check in its ``report.json``, and
the phases of the mutants are read from the times of their files.

=================== ======= ==================================================================
step                seconds inside
=================== ======= ==================================================================
top-function        1,283   mutants 1,281, with bench 233 and coverage 241 alongside
lane-function       472     mutants 471, with bench 188 and coverage 187 alongside
lane-gpl            505     synthesis 60, floorplan 8, power grid 44, global placement 391
lane-early          158     placement 12, then sdc, constrained and exceptions together 156
top-synth           39
top-early           103     sdc, constrained and exceptions together 101
check-targets       3
check-targets-      1
selftest
=================== ======= ==================================================================

The top's mutants take most of it. The check first builds its proof model
(about 200 s), then the mutated bench (about 110 s), and runs the bench
twice without a mutant (30 s). The remaining 930 s go to the 54 mutants,
each with a proof of at most 20 s of CPU and then the bench runs until one
fails. Mainly this last part is spread over the cores. The lane's mutants
spend about 120 s on the proof model, 80 s on the build and 270 s on 51
mutants. The early checks export the database and then time both modes at
three corners, one session each, and their three checks share those
sessions.

Two parts of the landing checks hardly gain from more threads. The lane's
synthesis and power grid take about as long at two threads as the lane's
build logs give for four (54 s and 45 s). About 200 s of the lane's 471 s of
mutants are fixed build time, while the top's checks scale with their mutant
runs (``runs/third_pass.rst`` gives 823 s for the top and 559 s for the lane
at four threads).

Running the steps side by side
------------------------------

``make ci`` now runs its steps through a second make with four jobs. Each
step is still timed and logged on its own in ``build/ci``, a failed step
fails CI, and a step whose input comes from a failed step is logged as
failed without running. ``CI_THREADS`` is the total, and from 8 threads up it
is shared out among four tracks:

=============== ====================================================== ==================
track           steps                                                  threads at 15
=============== ====================================================== ==================
top function    top-function                                           8
lane function   lane-function                                          2
flow            top-synth, lane-gpl, check-targets, lane-early         4
early           check-targets-selftest, top-early                      1
=============== ====================================================== ==================

The flow track gets a quarter of the threads, rounded, the lane's function
checks two and the early track one, and the top's function checks the rest.
The top's synthesis runs ahead of the lane's flow, because both makes renew
the stamp of the kit copies and two makes doing so at once can fail.
``check-targets`` runs ahead of ``lane-early`` to keep the flow track within
its share. Below 8 threads the steps run one at a time with every thread, as
before.

The same make file in the one-at-a-time mode (a fresh clone of ``80743a5``
with the new ``mk/ci.mk``, empty ``HOME``, ``CI_THREADS=2``, from 20:38 UTC)
passed all eight steps in 2,932 s: top-function 1,218 s, lane-function
723 s, top-synth 44 s, lane-gpl 689 s, check-targets 4 s, lane-early 169 s,
check-targets-selftest 0 s and top-early 85 s. The machine then carried a
load of 10 to 14 from other runs, and the lane's stages came out slower
than in the first run (synthesis 98 s against 60 s, power grid 84 s against
44 s).

Full trial at 15 threads
------------------------

``.ci/run`` with its default of 15 threads, from a fresh clone of
``fcce71f`` with the new ``mk/ci.mk``, ``.ci/run`` and scan files, an empty
``HOME``, from 22:00 UTC, passed all eight steps in 817 s. The summary lines
were::

    ci: 15 threads, top 8, lane 2, flow 4, early 1, 4 at once
    ci: 817 s in all, 2169 s of steps
    8 passed, 0 failed, 0 not recorded

=================== ================ ================= ============================================
step                before, seconds  after, seconds    after, inside
=================== ================ ================= ============================================
top-function        1,283            465 (from 0)      mutants 464, bench 82, coverage 90
lane-function       472              776 (from 0)      mutants 774, bench 281, coverage 293
top-synth           39               40 (from 0)
lane-gpl            505              677 (from 40)     synthesis 89, floorplan 12, power grid 72,
                                                       global placement 503
check-targets       3                3 (from 717)
lane-early          158              97 (from 720)     sdc, constrained and exceptions 95
check-targets-      1                1 (from 0)
selftest
top-early           103              110 (from 40)     sdc, constrained and exceptions 107
in all              2,564            817
=================== ================ ================= ============================================

"Before" is the run of ``737035b`` at two threads above, one step at a time.
The start of each step in the trial is given in seconds from the start of
CI. The last step to end was ``lane-early``, on the flow track (40 + 677 + 3
+ 97 s), with ``lane-function`` close behind. The top's function checks
were done after 465 s, so their eight threads stood idle for the last six
minutes.

The trial ran on the shared machine, not on the CI machine. Other runs kept
the load between 8 and 16 throughout, which is the likely reason that the
lane's flow and function checks took longer than at two threads on a
quieter machine (global placement 503 s against 391 s). Sampled every 10 s, the processes of
the trial used at most 9.4 cores (4.2 on average), and the available memory
never fell below 18.3 GiB. The figure on the CI machine itself was not
measured.

Still open
----------

- The shares were trialed once. Moving a thread from the top's function
  checks to the lane's, or starting ``lane-early`` with the top's threads
  once those checks end, would likely shorten the critical path, but neither
  was tried.
- The fixed parts of the lane's function checks and of its flow (proof
  model, bench builds, synthesis, power grid) do not speed up with more
  threads, so these two tracks, and not the thread count, now set the time.
