Release 1.0: run r1
===================

Run r1 is ``make signoff``, run once as one command at commit 42eab02 in a
fresh clone of the repository, with ``build/`` a link to an empty cache
folder, on 15 cores and an empty build. It rebuilt both levels and the ECO
revision to GDS at 8 threads, then ran the whole sign-off of
``merge_engine``, ``xbar_sched`` and ``xbar_sched-eco`` one after another
with ``--record`` at ``-j 8``, beside the project's scripts at 4 threads.
Other work ran on the machine at the same time at a lower priority: the
extra DRC draws below, and two release-bar runs that the machine's
out-of-memory killer ended (see "Release bars").

It started at 12:54:38 and ended at 15:02:05 (2 h 7 min 27 s): the build
to both GDS and the ECO revision took 12 minutes, the partition's sign-off
32 minutes, the top's 39 and the ECO revision's 43. The project's scripts
ran beside the sign-off runs and ended at 14:29.

The command exits 2: ``make signoff`` fails unless every configuration gives
SIGNOFF PASS, and the top and the ECO revision give SIGNOFF OPEN. Nothing
else failed on the way.

Same layouts as runs f5 and e2
------------------------------

Every stage folder of run r1 has the name (a hash of its inputs) of run
f5's and run e2's, and the routed results are byte for byte those of runs
f5 and e2, compared by SHA-256 against the cache folder that holds them:

=============================== ============================== ================
file                            stage folder                   SHA-256 (first 16)
=============================== ============================== ================
``merge_engine/final.gds``      ``route-4190a3a03116``         fec62ff3de00d881
``merge_engine/final.odb``      ``route-4190a3a03116``         71aa17e970d1e79f
``merge_engine/final.def``      ``route-4190a3a03116``         98534e54432ba315
``merge_engine/final.v``        ``route-4190a3a03116``         5b54408efe178875
``xbar_sched/final.gds``        ``route-3d3b98f9935e``         c509a5549cbe75f7
``xbar_sched/final.odb``        ``route-3d3b98f9935e``         a907409e8f0e64ef
``xbar_sched/final.def``        ``route-3d3b98f9935e``         2e171a0739fc7a93
``xbar_sched/final.v``          ``route-3d3b98f9935e``         e9ae17d76b28b6cc
``eco/xbar_sched/final.gds``    ``layout-82b719c53fe5``        972e3ff91273cf09
``eco/xbar_sched/final.odb``    ``layout-82b719c53fe5``        aaf65f6b184811be
``eco/xbar_sched/final.def``    ``layout-82b719c53fe5``        12548391dc0c1681
``eco/xbar_sched/final.v``      ``layout-82b719c53fe5``        95d8bff61b3e2698
=============================== ============================== ================

The router's figures are therefore run f5's and run e2's
(``fourth_full_pass.rst``). The three ``--record`` runs wrote to
``runs/signoff.csv`` figures equal to the committed ones: the clone's copy
was unchanged after the run.

Sign-off verdicts
-----------------

``merge_engine``: SIGNOFF PASS, 26 checks passed::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS merge_engine: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

setup at SS/TT/FF +24.1/+111.9/+141.0 ps, hold +28.6/+17.1/+11.9 ps, IR
drop 0.20%, power 6.92 mW, mutants 96.7% (control 100%), lines and
branches 100%.

``xbar_sched``: SIGNOFF OPEN, 28 checks passed, open on the goals check
alone::

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        2 of 3 items passed
           fail die_area_um2: 83397 (at most 63600) [open: ...]
   SIGNOFF OPEN xbar_sched (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record

setup at SS/TT/FF +23.4/+153.4/+202.2 ps, hold +22.9/+15.9/+10.1 ps, IR
drop 1.89%, power 51.1 mW with the partition, mutants 86.7% (control 95%),
lines 99.5%, branches 98.0%, 89,951 cells at synthesis and 125,670 placed.

``xbar_sched-eco``: SIGNOFF OPEN, 29 checks passed, open on the goals check
alone (the same die area)::

   PASS  frozen       7 of 7 items passed
   PASS  slack        39 of 39 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        4 of 5 items passed
           fail die_area_um2: 83397 (at most 63600) [open: ...]
   figures: ... setup_slack_ns=0.023352 hold_slack_ns=0.007239 ... eco_cells_added_or_resized=25 eco_moved_share=0
   SIGNOFF OPEN xbar_sched-eco (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

setup at SS/TT/FF +23.4/+153.4/+202.2 ps, hold +22.9/+15.9/+7.2 ps, IR
drop 1.89%, mutants 86.7% (control 95%).

The project's scripts
---------------------

Each result line of run r1's log:

========================== ================================================================
script                     result
========================== ================================================================
power sources              the committed feed points equal those of the floorplan (``cmp``)
floorplan check            ``check: merge_engine: 0 failed`` and ``check: xbar_sched: 0
                           failed``, at the floorplan and after placement (utilization over
                           the L 56.3% and 60.1% in the partition, 35.1% in the top)
targets                    ``targets: pass  SLVT 35756 of 229665 standard cells, 15.6%``;
                           port registers within 30 ps of their mean at SS and FF (worst
                           15.1 ps, the top's ``clk``); each level ``0 failed``
scan shift                 ``scan shift: merge_engine: PASS`` (4 chains),
                           ``scan shift: xbar_sched: PASS`` (12 chains), every bit compared
                           with 0 mismatches
four-state reset           ``x check: PASS`` (1069 core and 90 ring cycles, 0 unknown)
flat timing                ``FLAT func SS setup 0.024 hold 0.023 ns``,
                           ``FLAT func FF setup 0.205 hold 0.010 ns``,
                           ``FLAT shift SS setup 0.607 hold 0.023 ns``,
                           ``FLAT shift FF setup 0.735 hold 0.010 ns``, no failing endpoint
ECO scan shift             ``scan shift: xbar_sched: PASS`` on the ECO netlist (12 chains)
ECO targets                ``targets: xbar_sched at SS: 0 failed``, ``at FF: 0 failed``
                           (SLVT 35756 of 229687, 15.6%)
counter macro read time    see below; an analysis that reports, and ran to its end
========================== ================================================================

Counter macro read time at the slow corner
------------------------------------------

``make macro-read-time`` (part of ``make signoff``) times both revisions
flat in functional mode at SS with the counter macro's delay arcs at 1.3
and 1.5 times its typical view, in place of the constraints' 1.1. The read
arc from ``rclk`` to ``rdata_out`` is 218 ps in the typical view, so the
closure assumed 240 ps:

======== ========== ====================== ====================================
revision factor     read time (ps)         worst setup from the macros
======== ========== ====================== ====================================
base     1.3        283                    +1.6 ps, 0 of 2,096 endpoints failing
base     1.5        327                    -42.0 ps, 280 of 2,096 failing
ECO      1.3        283                    +1.6 ps, 0 of 2,096 failing
ECO      1.5        327                    -42.0 ps, 281 of 2,096 failing
======== ========== ====================== ====================================

The worst paths at both factors run inside one counter unit, from a
macro's read data to the parity check and to the write word of the
read-modify-write in the same cycle:
``u_voq_counters.g_macro[4].u_ram.u_macro`` to ``g_macro[4].parity_bad``
(-42.0 ps at 1.5), ``g_macro[8]`` to ``g_macro[8].write_word[13]`` (-41.6
ps) and ``g_macro[15]`` to ``g_macro[15].write_word[39]`` (-39.7 ps). The
reports are ``func_SS_macro1.3.rpt`` and ``func_SS_macro1.5.rpt`` in each
revision's folder under ``build/flat_timing``. The script was seen to fail
on a factor outside 1 to 3 (``MACRO_FACTOR=0.5``: exit 1).

Release bars
------------

``signoff run CONFIG --release -j 8``, each with its own ``--out``, in the
same clone and on run r1's build, one configuration at a time after
``make signoff`` had ended. With ``--release`` a pending row no longer
turns a failure into OPEN, and the record check compares the run's figures
with ``runs/signoff.csv``:

=================== ======================================================= =========
configuration       verdict                                                 time
=================== ======================================================= =========
``merge_engine``    SIGNOFF PASS, 27 passed                                 31 min
``xbar_sched``      SIGNOFF FAIL, 29 passed, failed: goals                  44 min
``xbar_sched-eco``  SIGNOFF FAIL, 30 passed, failed: goals                  43 min
=================== ======================================================= =========

Each top configuration leaves open the die area goal alone
(``fail die_area_um2: 83397 (at most 63600)``), which ``signoff/pending``
lists. Every other check passes, the record check among them (16 figures
of the partition, 17 of the top and 19 of the ECO revision within 2% of
``runs/signoff.csv``).

Two earlier release-bar runs, of the partition and of the top, were
started beside ``make signoff`` as soon as it had each level's verdict,
so beside its top's and its ECO revision's sign-off runs. The
machine's out-of-memory killer ended each within four minutes (their
processes were marked to go first, so that ``make signoff`` was kept), and
they gave no verdict. The runs in the table were started afterwards.

DRC draws
---------

Sign-off's DRC draws 50 of the partition's 247 windows and 168 of the
top's 840 in a run, and ``--seed`` draws others. The draws ran on the
cache folder of runs f5 and e2, whose GDS are byte for byte run r1's
(above), with ``signoff run CONFIG --only drc --seed N``, and
``flow/drc_windows.py`` counted the distinct windows over them and over
each configuration's whole run. Every draw that ran to its end passed with
0 violations.

=============== ============================== ========== ====================
die             draws (seeds)                  windows    result
=============== ============================== ========== ====================
partition       whole run, 2 to 12             227 of 247 0 violations in each
                                               (92%)
top             whole run, 2 to 7              360 of 840 0 violations in each
                                               (43%)
ECO revision    whole run, 2, 3                281 of 840 0 violations in each
                                               (33%)
=============== ============================== ========== ====================

``make drc-seeds-merge_engine DRC_SEEDS="7 8 9 10 11 12"`` and ``make
drc-seeds-xbar_sched_eco DRC_SEEDS="2 3"`` each ran whole and passed. The
partition's seeds 2 to 6 were the draws of the previous runs
(``fourth_full_pass.rst``), counted with these.

``make drc-seeds-xbar_sched DRC_SEEDS="2 3 4 5 6 7"`` ran whole and
failed: the out-of-memory killer ended its draws of seeds 3, 6 and 7 while
the release-bar runs were at their peak (the draws were marked to go
first), and its count then failed on seed 6's folder, which a second run
of that seed, started by hand beside it, had emptied. Seeds 3, 6 and 7 were
each drawn again alone, with 2, 3 and 8 cores, and the count over all of them is the
one in the table.

The top's draws fall short of three quarters of its windows. Each new draw
repeated 87 to 98 of an earlier draw's 168 windows, where draws of 168 from
840 at random would share about 34, so the count grows slowly: 311 windows
after four draws, 327 after five and 360 after seven. The windows over the notch (about 200)
hold no layout and none was drawn. The windows not drawn were not checked.

Hand-off views
--------------

``make THREADS=4 handoff`` on run r1's build wrote both revisions' views
into ``build/handoff/base`` and ``build/handoff/eco`` (about 1.7 GB each).
The files are those that the integration guide lists, section "Hand-off
views", and the logs folder, which that table now names too. Each
manifest gives commit 42eab02 and the routed folders of run r1, and the
checksums of the GDS, netlists and partition views equal those of the
routed folders above (``xbar_sched.gds`` c509a5549cbe75f7,
``merge_engine.gds`` fec62ff3de00d881).
