CI time
=======

CI (``.ci/run``, which runs ``make ci``) checks both levels' function with
the sign-off command, and takes the flow through detailed routing with its
checks beside them. CI run C5 passed in 64 minutes 39 seconds, against the
30 minutes aimed at, and its two function streams set that time (59 minutes
for the partition and 65 for the top).

Cause
-----

Each sign-off run of ``--only lock,design,bench,coverage,mutants`` builds
the bench three times: once for the bench runs, once with line coverage and
once with the mutants compiled in. The command builds one bench at a time
within a run, whatever its ``-j``: in a run at ``-j 3`` the coverage runs and
the mutant build waited until the bench build was done. Every build spends
most of its time on one core, in one file of generated C++ for the bench's
``model_branch`` class. Its ``same_state`` function compares
``counts[32][32]`` of two reference models as one expression of 1,024
element comparisons, about 5,500 lines of C++ in one function. The compiler
at ``-O1`` took more than 18 minutes and about 6 GB on that file alone, and a
whole build took 32 to 39 minutes on the shared machine.

In a trial copy outside the repository, the same comparison written as a
``foreach`` over the 32 rows compiled in 37 seconds, and the whole bench
built in 264 seconds at 2 jobs. The bench was not changed here.

Sign-off has no option that limits which bench runs a mutant gets or that
splits the mutants across runs, and no key of the configurations schedules
mutants. ``--only`` and ``-j`` are the documented controls.

Change
------

Commit 6c1bacb first split each level's function checks into three
sign-off runs so that all six builds ran side by side. A bench build peaks
at 6.1 to 6.9 GB, so six at once need about 40 GB while the flow routes,
and a mutant build beside other runs on this machine was killed for want of
memory (``c++: fatal error: Killed signal terminated program cc1plus``).
Commit ae545b9 therefore keeps four builds at once: each level has a run of
``--only lock,design,bench,coverage`` (two builds, one after the other) and
a run of ``--only mutants``. The same commit runs the flow's checks and the
own tests in three lanes after routing, because the routed layout check and
the target check each run on one thread for about 20 minutes.

=============================== ========= =============================================
stream                          jobs      what it runs
=============================== ========= =============================================
top, bench and coverage         2         ``--only lock,design,bench,coverage``
partition, bench and coverage   2         ``--only lock,design,bench,coverage``
top, mutants                    2         ``--only mutants``
partition, mutants              1         ``--only mutants``
flow and own checks             8         ``make THREADS=8 route``, then ``make -j 3``
                                          of the checks and own tests
=============================== ========= =============================================

``make ci`` starts the five streams with ``make -j 5``, the longest first.
The sign-off runs take 7 jobs and the flow 8 threads.

Measurements
------------

A whole CI run with the change was not made, because the machine's load
stayed between 9 and 27 from other runs throughout. The streams were timed
one by one in a clean clone of commit e2e9bf4, with the sign-off commands
that the new targets run, beside that load. The flow ran at 4 threads.

============================== ================= ==============================
stream or step                 C5, before        pieces at e2e9bf4, after
============================== ================= ==============================
top, function (one run, -j 3)  65 min            split below
partition, function            59 min            split below
top, mutants (-j 2)            in the run above  55.4 min (build 39, 52
                                                 mutant runs 16)
top, coverage (-j 1)           in the run above  41.1 min
partition, mutants (-j 1)      in the run above  killed in its build
                                                 (memory) after 21 min
synthesis, both levels         not recorded      0.9 min
route, both levels to GDS      not recorded      23.6 min at 4 threads
floorplan check                not recorded      0.6 min
routed layout check            not recorded      21.7 min (one thread)
equivalence, both levels       not recorded      2.6 min
scan shift                     not recorded      11.3 min
target check, partition        not recorded      9.3 min (two sessions)
total                          64 min 39 s       not measured
============================== ================= ==============================

The top's mutant run caught 26 of 30 mutants and 19 of 20 in control logic,
with the same five survivors as run f3, and the top's coverage run passed.
Every flow check above passed.

What failed or went unchecked
-----------------------------

* No whole CI run was made with the change, so CI's time after it is not
  measured. On this loaded machine a bench build took 32 to 39 minutes, so
  the bench and coverage runs, with two builds each, would take about 80
  minutes. C5's 65 minutes for three builds and the mutants suggest about
  16 minutes a build on a quiet machine, and so 35 to 40 minutes for CI.
* The partition's mutant run did not finish in either attempt: the first
  ended without a report, and the second lost its compile for memory.
* The three lanes were tried once beside the same load and had not finished
  when this record was written. Early sign-off alone took over 10 minutes
  there, against about a minute a level on a quiet machine.
* CI will come near 30 minutes only once the bench's state comparison
  compiles quickly. Then six builds can run at once again, and the routed
  layout and target checks, which check the levels one after the other on
  one thread, become the longest steps of the flow stream.

Run C7
------

Commit 0b80c5c compares the bench's counts a row at a time, and a bench
build then takes minutes (the top's design and bench checks ran in 6
minutes in all). Commit 1d8b740 runs the route check of each level in a
lane of its own, in four lanes after routing. CI run C7 is ``.ci/run`` on a
clean clone of commit 1d8b740 with an empty home folder. It passed in 46
minutes 38 seconds, with 278 minutes of processor time, beside the whole
sign-off runs of both levels at 4 and 5 jobs,
so the machine's load stayed between 12 and 15 and memory ran short.
The streams' own times were not taken, so it is not known which of them
set the total. The negative checks joined CI after this run (commit
90dd6d3), which adds about 8 minutes of work to the flow stream's last
lane. CI on a quiet machine has not been timed.

Run C8
------

CI run C8 is ``.ci/run`` on a clean clone of commit 35aaa85 with an empty
home folder, started beside the rebuild of run f5's layouts and then beside
both levels' whole sign-off runs. It failed after 34 minutes 57 seconds, on
two items:

* ``make negative-checks``: the proof on the partition's netlist with its
  first AND2x2 made an OR2x2 gave no answer (exit 2) within its 300 s,
  where the negative check needs a found difference
  (``runs/tests_mutants.rst``, section "The negative equivalence check on
  run f5"). Commit 059c602 moves that check's fault to an output port.
* The scan shift of the top and the top's target check: the simulator build
  (``Verilator threw signal 9``) and the target check's timing run (exit
  137) were ended by the machine's out-of-memory killer, when the two
  sign-off runs, CI and a second proof together used all 47 GB. The same
  shortage ended the top's first sign-off run of run f5, which was started
  again. The partition's target check and scan shift passed.

Every other stream and check of C8 passed. Its time was not taken on a
quiet machine either.

Run C9
------

CI run C9 is ``.ci/run`` on a clean clone of commit 0e72ccc, which plants
the negative equivalence check's fault at an output port, with an empty
home folder, on the machine with nothing else running. It passed in 29
minutes 54 seconds (1,794 s). The mutant runs ended last among the
function streams, 20 and 22 minutes in; the negative equivalence check
found its planted fault in 114 s. Every check of every stream passed.

Run C10
-------

CI run C10 is ``.ci/run`` on a clean clone of commit d56f3b5 (release 1.0
and its records) with an empty home folder, started right after run r1's
release bars and DRC draws had ended and with nothing else running. It
passed in 37 min 37 s, the negative checks included. Its time was not
studied further, and it is over the 30-minute aim.

Run C11 and run C12
-------------------

CI run C11, on a clean clone of commit b2dfdf4 beside run r2, failed on
the top's mutant check alone (23 of 30 caught), which no pending row
listed yet.

CI run C12 is ``.ci/run`` on a clean clone of commit a0d1d5b with an empty
home folder, started at 06:27:08 beside the top's and the ECO revision's
sign-off of run r2 and at a lower priority. It passed in 42 min 14 s. The
top's mutant check gave 24 of 30 (80%), open on its row in
``signoff/pending``. The machine's out-of-memory killer ended one of its
synthesis processes while run r2 peaked, so the mutant check did not try
its survivors for equivalence (``yosys exited with -9``); each of the 30
mutants' runs ended with a verdict. Its time is over the 30-minute aim
and was not studied further.

