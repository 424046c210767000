Second floorplan of both levels
===============================

The first placement left the top 306 ps short after repair and 383,140 tracks
over in global routing. The partition took 44% of the L and 82% of its
height, so the top's logic fell into three regions (west strip, north strip,
south leg) joined by channels 6 to 14 um wide, and no top net could cross the
partition east to west. This pass moves the partition to the north end of the
west leg, lowers its signals to M5 so that the top crosses it on M6 and M7,
and sizes the elbow under it for the arrival matcher. Both levels were placed
at SS with ideal clocks, 5% derates and 25 ps of setup uncertainty, as in the
first pass.

Layout
------

.. image:: xbar_sched_placed.png

Cells are coloured by the unit of the register that they feed: arrival
matcher red, counters green, fallback yellow, request receivers blue, grant
and crossbar registers orange, configuration purple. The partition is the
pale block and the notch is shaded. ``make pictures`` draws this and the
partition's picture (``merge_engine_placed.png``) with
``flow/layout_picture.py``.

The partition ``u_merge`` stands at the north end of the west leg with a
30 um strip west of it and 8 um channels east and north. It reaches down
into the elbow, and an 80 um band under it joins the west strip to the south
leg. The sixteen counter macros stand in four groups of four along the west
edge, two groups in the band and two beside the partition, rising by port
pair, mirrored so that their pins face east, one core margin in from the
core's edge. The request and grant pins face the macros in port order, from
the south edge to the top of the macro column. The partition's per-input
pins (counts, INC, DEC, non-empty flags) lie on the lower three quarters of
its west edge, A' and the slot enables on the west part of its south edge,
and S, S^-1 and the issue flags round its south-east corner.

================================== ===================================================
quantity                           value
================================== ===================================================
top die                            274.212 x 277.830 um, core margin 2.16 um
notch                              from (164.538, 111.240) to the north-east corner
partition outline                  124.362 x 185.490 um (core 122.202 x 183.330 um),
                                   aspect 1.5, placed at (32.208, 82.080)
partition utilization              56.3% at the floorplan, 59.5% placed
top utilization over the L         40.5% at the floorplan, 52.3% placed
                                   (the L less the partition's footprint)
partition signal layers            M1 to M5; M6 straps and M7 straps (supply pins)
                                   are its only shapes above M5
================================== ===================================================

The die is 45.7 um taller than 56% utilization gives, and its area 20%
larger. At 56% the die is 274 x 232 um and the band under the partition is
34 um tall. The south leg beyond the notch is then 42% of the top's room
whatever the aspect, and the arrival matcher, the top's largest unit (6,400
um2 of placed cells, 40% of the top), has no compact place: it spread 150 to
180 um along the band and into the south leg, its internal paths and the
counter weights ran long, and the band carried every east-west wire. Runs
with bands of 60 and 70 um missed by 68 to 70 ps and overflowed. At 80 um it
stands as a block of about 130 x 80 um beside the macros and under the
partition's A' pins. At a given band the partition's aspect changes the
die's area very little, so it stays at 1.5, which matches its west edge to
the macro column; 2.0 cost the partition 47 ps.

Runs
----

Top runs t5 and r1 to r10 used the first-pass top netlist (92,665 cells),
and r11 to r13 a working copy of the revised top RTL before its commit.
Partition views before r7 came from the partition without its input
registers, whose timing view asked INC to arrive 580 ps before the clock.
WNS and TNS are after setup repair at placement, on the core clock.

===  ===============================================  ========  =========  ========  =============
run  change                                           WNS (ps)  TNS (ns)   overflow  die (um)
===  ===============================================  ========  =========  ========  =============
t5   first pass, for comparison                       -306.3    -59.9      383,140   281.4 x 225.2
r1   partition at the north end, signals to M5,       -209.2    -48.0      56,937    273.1 x 231.9
     56% die, 35 um band
r2   60 um band, issue flags round the partition's    -146.9    -31.8      233       273.1 x 257.0
     south-east corner
r3   80 um band                                       -70.7     -11.2      5         273.1 x 277.0
r4   arrival matcher fenced into the south leg        -1049     (stopped)            273.1 x 257.0
r5   70 um band, request port registers fenced        -257.6    -104.9     4,222     273.1 x 267.0
     into the west strip
r6   70 um band, no fence                             -250.6    -52.0      7         273.1 x 267.0
r7   80 um band, partition with input registers       -24.3     -0.6       0         274.2 x 277.8
r8   as r7, 60 um band                                -68.2     -9.5       37        274.2 x 257.9
r9   as r7, 70 um band                                -70.4     -8.7       30        274.2 x 267.8
r10  as r7, placer seed 2                             0.0       0.0        0         274.2 x 277.8
r11  as r7, revised top RTL                           +17.9     0.0        12        274.2 x 277.8
r12  as r11, macros one margin in from the core edge  +26.9     0.0        0         274.2 x 277.8
r13  as r11, partition aspect 2.0                     +30.8     0.0        10        246.9 x 306.2
===  ===============================================  ========  =========  ========  =============

In r5 the placer kept every other cell out of the fenced box, so the counter
logic left the macros. The request port registers need no fence with the
revised receivers, which no longer pull them to the drop and parity
counters. The fence of r4 put the arrival matcher 150 to 250 um from the
weights that feed it. Neither fence is kept, and no other guidance was
needed: with an 80 um band the placer itself puts the arrival matcher beside
the macros, the fallback and the non-empty map in the south leg, and the
counter logic along the macros.

In r11 the 12 overflowing gcell edges lay along the east edge of the macro
column, where wires from the west pins that climb over the macros met the
macros' pins. With the column one margin in from the core's edge (r12) they
are gone.

Partition runs, with the same settings (WNS after repair at placement, and
on global routes without repair):

===  =============================================  ========  ===========  ========
run  change                                         WNS (ps)  WNS on       overflow
                                                              routes (ps)
===  =============================================  ========  ===========  ========
p3   first pass, M1 to M6                           0.0       -33.9        0
m1   M1 to M5, pins for the new position            -43.8     -87.7        0
m4   A' on the east edge, issue flags on the south  -43.0                  0
m7   RTL with registered inputs                     0.0       -21.4        0
m13  as m7, aspect 2.0                              -47.4     -84.3        0
===  =============================================  ========  ===========  ========

The misses of m1 to m4 were inside the cycle labeler (``u_labeler.hop1`` to
``hop4`` and ``beyond4``, 12 gates and 630 ps of logic), which repair
stopped short of. The partition with its inputs registered at its edge met.

Build
-----

The scripts as kept were then run by ``make groute check-floorplan`` with 8
threads, from scratch, on an export of the committed RTL (the partition with
its inputs registered at its edge, 86,509 cells and 8,250 registers; the
revised top, 89,136 cells and 8,689 registers). The whole build of both
levels through global routing took 193 s, and the check 27 s.

============  ===========  ===========  ===========  ===========  ===========  ========
level         WNS before   WNS after    TNS after    WNS on       TNS on       overflow
              repair (ps)  repair (ps)  repair (ns)  routes (ps)  routes (ns)  (tracks)
============  ===========  ===========  ===========  ===========  ===========  ========
merge_engine  -83.2        0.0          0.0          -21.4        -0.46        0
xbar_sched    -646.7       -1.3         -0.001       -115.8       -8.19        0
============  ===========  ===========  ===========  ===========  ===========  ========

The core clock is at SS, and routes are global routes with no repair after
them. ``make check-floorplan`` passed at both levels and both stages. On an
earlier build of the working tree, whose top RTL differed only a little,
both early sign-off runs (``make early``, 10 minutes) gave SIGNOFF PARTIAL
with every item passed.

A last build of the working tree, which holds the committed RTL and a ring
node change not yet committed (89,220 cells), met the core clock at
placement by 26 ps, with no overflow. The ring node change captures
``u_ring_node.held_valid`` from ``u_config_regs.transfer_status``, and the
crossing's ``set_max_delay`` names only ``*.held_data*`` and
``*.held_status*``, so that path is timed as a plain crossing and misses by
124 ps. On that build the floorplan check first failed scan chain 6 at its
998th flop, whose link to the next flop is a busy weight net behind 17
repair buffers; the check now follows links through up to 64 cells.

The floorplan check was seen to fail on a bad input. With the partition
moved 22 um down in a copy of the placed top's DEF, it exits with 1 and
reports:

.. code-block:: text

   check: FAIL  room round the partition: west strip 30.0, east 8.0, north 30.0, elbow band 58.0 um (30, 8, 8, 80 at least)
   check: xbar_sched: 1 failed

Worst paths
-----------

At placement the partition meets the core clock and the top misses it by
1.3 ps at one register. The other misses show on global routes, before any
repair there, where the top's estimate is about 115 ps worse than at
placement.

=================================================  ===================================================  =====  ========================================================
end                                                start                                                slack  cause
                                                                                                        (ps)
=================================================  ===================================================  =====  ========================================================
``u_merge/dec_port``                               ``u_grant_tx.dec_port``                              -116   wire: the DEC bundle registers stand by the grant logic
                                                                                                               in the south leg, 220 um from the partition's west pins
``u_voq_counters.group_count[1]``                  ``u_voq_counters.g_macro[6].live9``                  -108   wire: one count gathered from the slot tokens of every
                                                                                                               bank (``voq_counters``)
``u_voq_counters.g_macro[6].even_result_nonzero``  ``u_voq_counters.g_macro[6].live9``                  -103   wire: the bank's result flags stand by the non-empty map
                                                                                                               in the south leg, 145 um from the bank
``xbar_input`` (port)                              ``u_grant_tx.xbar_input``                            -94    wire: crossbar registers 214 um from their south pins
``u_req_rx.accept_valid``                          ``u_req_rx.slot_en_out``                             -89    wire: the slot's output enables, one copy for all 32
                                                                                                               ports (``req_rx``)
``u_merge/inc_dest``                               ``u_req_rx.accept_dest``                             -77    wire: the accept registers also feed the arrival matcher
                                                                                                               and the counters
``u_arrival_matcher.win``                          ``u_voq_counters.g_macro[9].even_weight``            -77    wire: upper macro groups to the part of the arrival
                                                                                                               matcher east of the band
``u_req_rx.request_parity_error``                  ``u_req_rx.port_dest``                               -69    logic and wire: one flag ORed from all 32 ports
``u_fallback_matcher.grant_last`` (placed)         ``u_fallback_matcher.g_iteration[1]...grant_input``  -1     logic: the last accept of the fallback iteration,
                                                                                                               554 ps (``rga_iteration``)
``u_labeler.lowest8`` (partition)                  ``u_labeler.beyond4``                                -21    logic: pointer-jumping rounds of ``cycle_labeler``,
                                                                                                               450 to 645 ps
=================================================  ===================================================  =====  ========================================================

Not done
--------

No clock tree, hold repair, repair after global routing or detailed routing
was run at either level. There is no timing at the fast corner, in shift
mode or flat across the levels, and the partition's views come from its
placement with ideal clocks. The 80 um band was chosen from one or two
placements at each height (35, 60, 70 and 80 um), and placements at one
height differed by up to 25 ps between seeds. The layout pictures were drawn
from the placed DEF by the project's own script, since OpenROAD's image
writer cannot hide layers without its window.
