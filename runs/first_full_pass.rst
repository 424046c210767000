First full pass: clock tree, routing, GDS and sign-off
======================================================

Run f1 takes both levels from synthesis to GDS with the layout scripts of
commit 2ada021 (unchanged through the later commits of this pass), at 8
threads: ``make THREADS=8 route``. The partition is built first, its LEF and
its SS, TT and FF views are written from its routed and extracted layout, one
corner a session, and the top is then laid out with those views. Both levels
are repaired for setup at SS and for hold at FF after the clock tree, again
on global routes, and on extracted wires after detailed routing.

Layout
------

.. image:: xbar_sched_routed.png

Cells are coloured by unit as in the earlier records (arrival matcher red,
counters green, fallback yellow, grant and crossbar registers orange); grey
is filler. The partition (``merge_engine_routed.png`` shows its cells) is the
pale block.

================================== ===================================================
quantity                           value
================================== ===================================================
top die                            299.214 x 277.830 um, core margin 2.16 um
notch                              from (179.550, 111.240) to the north-east corner
west strip                         45.0 um (30.0 um in run h1)
partition outline                  124.362 x 185.490 um, placed at (47.142, 82.080)
elbow band under the partition     79.9 um
top utilization over the L         34.9% at the floorplan (the L less the partition)
both levels over the L             52.4% routed (cells and taps 30,503 um2, macros
                                   1,634 um2)
partition utilization              60% placed, 62% routed (fill excluded)
================================== ===================================================

Routing the top
---------------

With the west strip at 30 um, as in run h1, the top did not route. After
the clock tree and hold repair (1,691 hold buffers, most of them on the
counter macros' write pins, which need 50 ps of hold), global routing found
19% of the die over what detailed routing can fill, up to 158% of the tracks
at (34.2, 91.2) um, the partition's south-west corner, where the wires into
its west pins meet the counter logic between the macros. Detailed routing of
that layout still had 222 violations after 17 minutes and was stopped.

Three changes were tried, each judged at global route:

================================================ ============ ===============
change                                           tracks over  worst spot
                                                 115%
================================================ ============ ===============
none (west strip 30 um)                          12,512       156%
logic kept 3 um off the partition's west and     9,239        156%
south edges, macros moved onto register leaves
no buffer on each top port                       8,340        160%
west strip 45 um, with the 3 um keep-out         3,393        139%
================================================ ============ ===============

Moving the macros' clock pins onto register leaves made hold worse (the
leaves near the macros were long: up to 458 ps at a macro against 175 at its
write registers) and was dropped. The 45 um strip was kept. It costs 25 um of
die width, which lowers the top's utilization over the L from 40.5% to
34.9% (listed in ``signoff/pending``).

On that floorplan the global route after repair at global route left 2,407
tracks of overflow before its last rerouting passes, which print no final
figure, and the top's detailed route closed to one violation. The
repair on extracted wires then ran 44 rounds, each rerouting, while it fought
the slews of the scan enable's tree. The whole top took 48 minutes from the
clock tree to the GDS, of which the first detailed route took 20.

Results
-------

Figures from the router's own extraction (``timing.txt`` of each route
stage), from the project's route check (``flow/check_route.tcl``, OpenROAD's
extraction), and from flat timing (``make flat-timing``):

==================================== ================ ===================
figure                               merge_engine     xbar_sched
==================================== ================ ===================
setup WNS at SS, router              +9.4 ps          -0.2 ps (TNS -0.4 ps)
hold WNS at FF, router               +12.5 ps         +10.1 ps
setup / hold, route check            +20.4 / +12.1 ps +33.5 / -3.9 ps
router violations                    0                1 (an M2 short)
setup WNS at SS, global route        -25.3 ps         -162.5 ps
hold buffers after the tree          1,416            1,508
timing repair buffers at the end     9,285            41,877
cells and taps (um2)                 13,830           16,700 (of 41,376 with
                                                      the partition and macros)
clock insertion at port registers,   229 ps (-6, +6)  299 ps (-18, +15) on clk
SS (spread)
SLVT share, both levels                               19.2%
==================================== ================ ===================

Flat timing of both routed levels (``build/flat_timing/summary.txt``):

============ ========== ======== ==================== ====================
mode, corner setup      hold     top to partition     partition to top
                                 (setup / hold)       (setup / hold)
============ ========== ======== ==================== ====================
func SS      -139 ps    +18 ps   -33 / +31 ps         -139 / +279 ps
func FF      +205 ps    +2 ps    +324 / +2 ps         +244 / +139 ps
shift SS     +582 ps    +18 ps   +7,678 / +31 ps      +7,542 / +279 ps
shift FF     +725 ps    +2 ps    +7,813 / +2 ps       +7,733 / +139 ps
============ ========== ======== ==================== ====================

Every flat miss crosses the boundary. The worst runs from the partition's
``dec_nonzero`` to the non-empty map: about 640 ps of it lies outside the
partition, through ten buffers, against the 0.45 ns budget, and the
launching register is clocked about 105 ps after the capture register,
behind the partition's tree and its clock gate. The request bundle into the
partition misses by 33 ps. Each level's sign-off times the other by its
views and budgets, so it does not see these paths.

Other checks on the same layouts, rebuilt identically in CI run C4 (the
stage folders' hashes and the DEFs match): the equivalence checker proves
both routed netlists equal to the RTL (37 s and 34 s); every scan chain
shifts cleanly through the routed netlists, the top's 12 chains (141 flops
on the ring clock, 7 x 1,220 and the partition's 2,061 to 2,063) with the
partition inside; the route check passes both levels but for the two rows
in ``signoff/pending``; and the targets check finds the port registers'
clock arrivals within 7 ps of their mean in the partition and 18 ps in the
top, at SS and FF.

The route check was seen to fail on bad inputs: on the partition with a
router report holding one short and a constraint file that names a missing
port, it failed the router count (exit 1) and its make recipe's search found
the warning ``port 'no_such_port' not found``. It also failed the top in run
f1 on the short and the hold figure before ``signoff/pending`` listed them.

Sign-off
--------

Both levels were run with every check but DRC, ``signoff run CONFIG --only
... --record`` at 4 and 2 jobs beside CI run C4. DRC was left out because the
partition's 50 windows took about 17 minutes each with the other runs on the
machine; a first whole run of the partition was ended by the machine running
out of memory. The top also left out the function checks, which CI run C4
ran on the same commit, and its gate-level and coverage runs. The figures are
in ``signoff.csv``, which the sign-off command wrote (``--record``).

Partition (``SIGNOFF FAIL``: 21 passed, gate-level simulation failed, the
electrical check open, bench, mutants and DRC not run in this run)::

   PASS  slack        30 of 30 items passed, 3548 s
   PASS  ir           2 of 2 items passed, 4555 s
   PASS  routing      6 of 6 items passed, 4602 s
   PASS  coverage     3 of 3 items passed, 4606 s
   FAIL  gatesim      0 of 22 items passed, 4627 s
           fail synth/test=workload: fails from seed2, seed3, ones: %Error:
           arrival_matcher.sv:180: Assertion failed in
           xbar_sched_tb.dut.u_arrival_matcher.g_check[0]
   OPEN  electrical   11 of 13 items passed, 3544 s
           fail slew/func/SS: 19 pins over; worst
           u_labeler.g_gate[3].u_gate.u_cell/SE 0.4261 ns (at most 0.32)
   PASS  clocks       10 of 10 items passed, 5631 s

============================== =================================================
figure                         value
============================== =================================================
setup slack, SS / TT / FF      +19.6 / +105.5 / +135.6 ps (functional mode)
hold slack, SS / TT / FF       +29.6 / +18.0 / +11.8 ps
clock latency and skew         235 ps, 14 ps; port registers within 7 ps
power (bench workload, TT)     6.83 mW, of which 1.79 mW clock
static IR drop                 0.25% (1.7 mV) against 1.0%
coverage of the RTL            100% of lines and branches
placed cells                   101,982 (13,750 um2), 61.7% of the core
============================== =================================================

The gate-level runs stop at 0 ns: the testbench holds the top's RTL round
the partition's netlist, and the arrival matcher's permutation assertion is
disabled by its registered reset copy, which starts at a random value (and at
one from all ones). It fires before the bench's reset has reached it, so no
run gets to the partition's netlist.

Top (``SIGNOFF FAIL``: 20 passed; IR, electrical, levels and goals failed;
bench, coverage, mutants, gate-level simulation and DRC not run in this
run)::

   PASS  slack        39 of 39 items passed, 2492 s
   PASS  routing      6 of 6 items passed, 2922 s
   PASS  clocks       16 of 16 items passed, 3774 s
   FAIL  ir           1 of 2 items passed, 2611 s
           fail drop/VSS: 4.056 % (at most 2), 28.4 mV at
           u_voq_counters.g_macro[0].u_ram.u_macro (7.36, 14.016)
   FAIL  electrical   7 of 13 items passed, 2485 s
           fail slew/func/SS: 104 pins over; worst
           u_slot_timer.slot_live[20]$_DFF_P_/SE 0.6801 ns (at most 0.32)
   FAIL  levels       0 of 1 items passed, 0 s
           fail merge_engine: no run of its own has judged this GDS
   ERROR goals        0 of 2 items passed, 0 s
           error bench_slot_cycles: this run measured no figure bench_slot_cycles

============================== =================================================
figure                         value
============================== =================================================
setup slack, SS / TT / FF      +17.9 / +157.7 / +202.9 ps (functional mode)
hold slack, SS / TT / FF       +12.8 / +6.2 / +0.013 ps
clock latency and skew         307 ps, 47 ps; port registers within 20 ps
power (bench workload, TT)     45.7 mW, of which 26.3 mW the counter macros and
                               0.0 mW the partition
static IR drop                 VDD within 2.0%, VSS 4.06% (28.4 mV)
placed cells                   134,285 (16,515 um2), 51.3% of the core with the
                               blocks
============================== =================================================

The router's one M2 short is not seen by sign-off's routing check, which runs
the router's checker afresh and passes; the project's route check still
counts it from the router's report. The goals check needs the bench's
figures, which this run left out (CI run C4 measured 8 cycles a matching and
21 cycles from request to grant). The levels check fails because the
partition's own run did not pass, and for the same reason the top's power
and IR runs took the partition as drawing nothing: the partition's 6.8 mW
is missing from the top's analysis, so the top's real drop is higher than
4.06%, and the check of the specification's "Power and IR drop" rule (R22 in
the design review) fails in this run.

What failed or went unchecked
-----------------------------

* The top's one router violation and its hold figure on the route check's
  extraction are listed in ``signoff/pending``.
* The scan enable's tree misses the slew limit at SS in both levels (up to
  0.43 ns in the partition, 0.58 ns in the top, against 0.32 ns).
* The flat timing misses above.
* Repair added 41,877 buffers at the top, 43% more cell area than synthesis
  gave, most of it in the rounds on global routes and extracted wires.
* The top's VSS drop, the partition's missing current in the top's power
  and IR runs, and the gate-level runs' stop on the arrival matcher's
  assertion.
* DRC at both levels, and the top's gate-level and coverage runs, were not
  run.
