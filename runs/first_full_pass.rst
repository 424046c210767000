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

Sign-off
--------

See the sign-off sections below, added as each run ended.

What failed or went unchecked
-----------------------------

* The top's one router violation and its hold figure on the route check's
  extraction are listed in ``signoff/pending``.
* The scan enable's tree misses the slew limit at SS in both levels (up to
  0.43 ns in the partition, 0.58 ns in the top, against 0.32 ns).
* The flat timing misses above.
* Repair added 41,877 buffers at the top, 43% more cell area than synthesis
  gave, most of it in the rounds on global routes and extracted wires.
