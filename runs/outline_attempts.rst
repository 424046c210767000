Outline attempts at the die area goal
=====================================

The top's limits hold the die area to at most 63,600 um2, which is the L's
bounding box at the specification's starting utilization of 56%. Run f3's
die is 299.592 x 278.370 um (83,397 um2), 31% over it, with both levels'
cells at 41% of the L. Three outlines at 251.964 x 251.910 um
(63,472 um2, notch from (151.200, 100.710)) were laid out with ``make
THREADS=8`` from the frozen RTL, each at its own commit, and judged at
placement and global routing. None routed, so the outline of run f3 stays
(run f4, below), and ``xbar_sched:goals:die_area_um2`` is listed in
``signoff/pending``.

Why the top draws so many buffers
---------------------------------

Run f3's top held 36,498 repair buffers. A reading of its routed database
grouped them by the root net that each buffer tree serves: 14,147 nets,
most with 1 to 10 buffers, so fanout is not the cause. By the span of the
root net, about 20,800 buffers are on nets longer than 80 um: logic to
logic 7,100, counter registers to macro pins 3,800, logic to the partition
1,500 and to the macros 1,300. Most of them came from the timing-driven
global placement, whose first repair, at a density overflow of 0.3, added
24% of the top's cell area (``GPL-0107`` in ``place.log``) while cells were
still far from their final places. The top's wide buses between the
arrival matcher, the counters and the partition are long at any of these
outlines, so the buffers follow the distances that the floorplan sets.

Attempt A (run a1, commit 676058b)
----------------------------------

The run-f3 arrangement shrunk: the partition at 116.964 x 169.290 um (66%
of its core) in the west leg, the west strip narrowed to 24 um for the
macro columns alone, the elbow band at 70 um.

The partition routed with +18.3 ps and +10.3 ps of hold at 76% utilization
and no router violations. The top placed at 61% with WNS 0 on estimated
wires, but held 34,836 buffers. After the clock tree it missed by 113.9 ps,
on paths from the arrival matcher and the slot timer to the upper counter
macros (280 to 370 um, up to 17 buffers), because the macro column rises
170 um beside the partition while the counters' logic moved into the band.
In the route stage the repair on global routes reached -46.1 ps and the
incremental route left an overflow of 14,716 at the partition's south-east
corner and the notch's corner, where the 8 um east channel takes the INC
and DEC bundles of inputs 16 to 31. The run was stopped before detailed
routing.

.. image:: outline_a_placed.png
   :width: 300

Attempt B (run b1, commit 7973028)
----------------------------------

The partition across the north end of the west leg (138.240 x 154.440 um,
61%), every signal pin on its south edge in the order counts, A', then the
INC and DEC bundles, alternating M3 and M5. The macros stand in two-by-two
groups in the band's south-west corner and the top's logic fills the band
(85 um tall).

The partition routed with +10.4 ps and +12.4 ps. The top's band ran at 62%
after placement, logic spilled into the north and east channels, and their
wires crossed the partition on M6 and M7 alone: global routing overflowed
by 18,455 tracks on 16,499 edges, with -632.8 ps on estimated global routes
(``cand_input`` of the arrival matcher, 674 um of wire for 192 um of
distance).

.. image:: outline_b_placed.png
   :width: 300

Attempt C (runs c1 and c2, commit 50360de)
------------------------------------------

As B, with three changes for the causes found in A and B: the partition at
66% (138.240 x 142.560 um), so that the band is 97 um tall; a soft
blockage that keeps logic out of the channel east of the partition; and
placement's buffering deferred until the cells have nearly settled
(``-keep_resize_below_overflow 0.1``). Run c1 used partial blockages on both
channels, which covered fixed end caps, and placement's legality check
stopped it (``DPL-0033``).

In run c2 the partition routed with +11.7 ps and +12.2 ps at 73%. The top
placed at 35,987 um2 (59%) with 26,234 buffers, 8,600 fewer than attempt A,
and global routing overflowed by only 7 tracks, at -228.6 ps before repair.
After the clock tree the top missed by 24.6 ps, and the repair on global
routes met timing (+9.3 ps, hold +10.1 ps), but its incremental route left
an overflow of 15,639, and detailed routing had 247,969 violations after
its first iteration and 124,613 going into its third (shorts and spacing on
M2 to M6 over the band). The run was stopped there.

.. image:: outline_c_placed.png
   :width: 300

Run f4: the outline of run f3 again
-----------------------------------

The outline of run f3 was built again at commit 1c9f1c1, with a buffer
kept on every port. Its figures are in the run table and the second full
pass's format in ``signoff.csv``.

============================ ========== ========== ========== ==========
figure                       a1         b1         c2         f4
============================ ========== ========== ========== ==========
die (um2)                    63,472     63,472     63,472     83,397
partition, core utilization  66%        61%        66%        56%
partition setup / hold (ps)  +18.3 /    +10.4 /    +11.7 /    +20.0 /
                             +10.3      +12.4      +12.2      +12.4
top area placed (um2)        37,109     37,943     35,987     see f4
top buffers placed           34,836     see text   26,234
top WNS after the tree (ps)  -113.9     not run    -24.6      +3.9
top overflow (tracks)        14,716     18,455     15,639     216
top router violations        not run    not run    124,613    0
                                                   (stopped)
============================ ========== ========== ========== ==========

What limits the die
-------------------

At 63,472 um2 the top's logic has about 26,000 um2 outside the partition,
so it stands at 50 to 62% before the clock tree, and the routes between
the arrival matcher, the counters and the partition's 2,000 pins do not
fit the band: either they cross a narrow channel (A) or the band itself
runs out of tracks (B and C). A fourth kind, a larger box between the two,
was not tried for lack of time. Neither was a partition with a routing
layer more (M6), which would take the layer that the top crosses it on.
