First placement of both levels
==============================

Both levels were taken at full size from synthesis through floorplan, grid,
scan swap, timing-driven global placement, scan stitching, buffering,
legalization and one round of setup repair, at the real clock (851 ps) and
at SS with 5% derates and the 25 ps setup uncertainty. Clocks are ideal,
wires are estimated from the placement, and there is no clock tree yet. The
top was built with ``FALLBACK_ITERATIONS`` = 1 (see the cell count record)
and placed with the partition's abstract and its SS timing view, both
written from the placed partition.

Runs
----

The RTL changed between runs, so the first and last rows of each level are
not the same design. Utilization counts standard cells, taps and macros. For
the top it is taken over the L less the partition's footprint, which holds
the partition's cells at the partition's own utilization.

===  ============  =========================================  ===========  ===========  ==========  ===========
run  level         change                                     WNS before   WNS after    TNS after   utilization
                                                              repair (ps)  repair (ps)  (ns)        placed
===  ============  =========================================  ===========  ===========  ==========  ===========
p1   merge_engine  first placement, no setup repair           -142.4       (none)       -49.6       58%
p2   merge_engine  setup repair added                         -142.4       0.0          0.0         60%
p3   merge_engine  later RTL                                  -112.6       0.0          0.0         60%
t1   xbar_sched    first placement                            -1588.1      -268.7       -88.3       79%
t2   xbar_sched    A' pins moved to the partition's east      -1427.2      -227.8       -52.0       78%
                   edge, facing the arrival matcher
t3   xbar_sched    reset bypass cut in the constraints,       -1590.6      -301.0       -69.9       78%
                   later RTL
t4   xbar_sched    L sized over its core, not its die         -1754.2      -270.3       -49.5       74%
t5   xbar_sched    later RTL (92,665 cells), flow as kept         -1810.1      -306.3       -59.9       73%
===  ============  =========================================  ===========  ===========  ==========  ===========

Run t4 was repeated from a clean rebuild of both levels, with timing views at
SS, TT and FF, and gave the same figures to the picosecond. Run t5 is the
build that ``build/`` now holds; its die is 281.4 by 225.2 um.

At t4 the top's die is 279.3 by 223.6 um with the notch from (167.6, 89.4),
and the partition is 123.7 by 184.7 um at (37.9, 14.0). The partition holds
87,963 synthesized cells and 7,672 flops on four chains of 1,918; the top
holds 87,807 cells and 7,635 flops, on chain 0 (142, ring clock) and chains 1
to 7 (1,066 to 1,070, core clock). Three synchronizer first stages and the
four reset_sync flops are off the chains. SLVT cells are 8.6% of the
partition and 23.1% of the top.

Partition
---------

Before repair the partition missed by 113 ps, mostly inside the cycle
labeler (``u_labeler.hop1`` to ``hop4`` and ``beyond4``, 12 to 14 gates and
about 600 ps of logic) and on its inputs: ``cand_port`` and ``inc_dest``
reach ``weight`` and ``candidate_weight`` through a 5-bit compare and a 20-bit
saturating increment in the cycle they arrive. One round of repair met
timing. The price shows at the top. The partition's SS timing view asks
``inc_dest``, ``inc_valid`` and ``rst_n`` to arrive 500 to 570 ps before the
clock, where the budget leaves the top 200 ps and the partition 626 ps, so
little is left over for the top's wire.

Top
---

Before repair the top missed by 1.4 to 1.8 ns, after repair by 230 to 300 ps.
Global placement's timing repair alone added 30% to the cell area, and
repair put in 39,501 buffers in all (133,633 instances with taps), so the
top ends at 74% over the L. The worst ends at t4:

==========================================  ==================================  =====  ======  =======  ========
end                                         start                               slack  logic   buffers  distance
                                                                                (ps)   (ps)    (ps)     (um)
==========================================  ==================================  =====  ======  =======  ========
u_arrival_matcher.win[16]                   u_voq_counters.g_macro[8]           -270   334     551      176
                                            .even_weight[4]
u_merge/inc_valid[25]                       u_req_rx.accept_valid[25]           -218   8       418      258
u_merge/inc_dest[99]                        u_req_rx.accept_dest[99]            -209   6       346      242
u_req_rx.drop_increment[4]                  u_req_rx.slot_en_out[2]             -178   485     331      60
u_voq_counters.g_macro[14]                  u_voq_counters.readback_input_held  -165   115     655      125
.read_address_held[4]
u_voq_counters.g_macro[14]                  u_voq_counters.g_macro[14]          -158   426     308      324
.even_rule_nonzero                          .read_address_held[2]
gnt_port[151] (port)                        u_grant_tx.gnt_port[151]            -137   13      446      410
u_fallback_matcher.g_iteration[1]           u_fallback_matcher.g_iteration[1]   -133   548     206      33
.output_open_after[25]                      .u_iteration.grant_input[48]
==========================================  ==================================  =====  ======  =======  ========

At t5 the same ends lead, and the slot strobe joins them: ``slot_start``
reaches ``u_slot_timer.tie_pointer`` and ``slot_live`` 136 to 171 um from its
pin (-188 ps), and ``u_req_rx.drop_increment`` has 797 ps of logic (-223 ps).

Most of the top's misses are wire: registers that feed several units stand
far from some of their readers, and the buffers on those nets take 300 to
650 ps. The partition takes 44% of the L, so the arrival matcher, which the
plan puts north of it, finds only a 20 um strip there and is placed in the
south leg, and the counter logic spreads out from the macro columns.

Global route
------------

A global route with congestion allowed (``make groute-LEVEL``) was run on the
last placement of each level, with no repair after it.

============  ===================  ==============  ==========  ==========  ===============
level         overflow (tracks)    die over 100%   WNS (ps)    TNS (ns)    wire (um)
============  ===================  ==============  ==========  ==========  ===============
merge_engine  0                    3.6%            -33.9       -1.1        997,990
xbar_sched    356,560 (t4)         64.6%           -813.4      -342.7      2,366,764
xbar_sched    383,140 (t5)         62.1%           -954.9      -310.7
============  ===================  ==============  ==========  ==========  ===============

The partition routes. The top does not: the overflow is in the horizontal
layers (M2 81,345, M4 86,617, M6 90,450 tracks) as much as in the vertical
ones, and it gathers in the 6 um channel between the partition and the notch,
over the partition's eastern half, and in the 14 um strip under the partition.
The tightest gcell is the notch's inner corner (2874%), where routes pushed
into the notch. The partition is 184.7 um tall in a 223.6 um die, and no top
net crosses it from east to west, because the top has only the vertical M7
above it. The L is therefore cut into a west strip (macros, receivers,
grants), a north strip (ring node, configuration) and the south leg (arrival
matcher, fallback), joined only by those channels.

A trial with the partition's signals ending at M5
-------------------------------------------------

To see how much of the top's overflow comes from the partition closing M6,
the last netlists were laid out once more with the partition's signals on M1
to M5 and its abstract open on M6 but for its M6 straps, so that the top can
cross it on M6 as well as M7. Nothing else changed, and these scripts were
not kept.

==================================  ===========  ===========
figure                              M1 to M6     M1 to M5
==================================  ===========  ===========
partition global route overflow     0            0
partition WNS on global routes      -33.9 ps     -24.2 ps
top WNS after repair, placed        -270.3 ps    -230.8 ps
top global route overflow           356,560      106,344
top die over 100%                   64.6%        47.7%
==================================  ===========  ===========

The partition routes as well on five layers. The top's overflow falls by 70%
but stays far too high, so the layer split helps and does not suffice.

The floorplan check
-------------------

``flow/check_floorplan.tcl`` (``make check-floorplan``) reads a DEF in
OpenROAD and judges utilization over the L, the SLVT share, the notch
(placement and routing blockages on M1 to M9, no cell, grid shape or pin in
it), the pin sides and bit order, the counter macros' orientation and order,
the partition's place and its M7 supply pins, the scan chains from input to
output, and the top layer of signal wires and pins. It passes on both
floorplans and on the placed partition. On the placed top it fails one item:

.. code-block:: text

   check: FAIL  utilization over the L 73.9% after placement (70% at most)

To see it fail on a bad input, one counter macro was turned back from
mirrored (``FN`` in DEF) to ``N`` in a copy of the placed top's DEF, and the
check then also failed, with exit code 1:

.. code-block:: text

   awk '/g_macro\\\[5\\\]\.u_ram\.u_macro fakeregfile_32x46/ {sub(/\) FN ;/, ") N ;")} {print}' \
       build/xbar_sched/placed.def > unmirrored.def
   check: FAIL  16 counter macros mirrored MY, pins east (1 otherwise)

Sign-off, early
---------------

``signoff run signoff/LEVEL.toml --early`` was run on the placed DEF of each
level. Lock, placement (taps), constrained and exceptions passed at both
levels. The sdc item failed at both, because the project's configurations
give no ``[[timing.port]]`` for the ports that the locked limits leave out:
every port of the partition, the top's scan ports, clock and reset drivers in
functional mode, and every port in shift mode. With such entries added to a
copy of each configuration (the partition's budgets of 0.20, 0.45 and 0.60 ns,
and a fifth of the shift period), both levels' early runs gave SIGNOFF
PARTIAL with every item passed.

Not done
--------

No clock tree, hold repair, repair after global route, or detailed routing.
No timing at the fast corner, no timing of shift mode beyond the early
sign-off check, and no flat timing across the levels. The partition's timing
views come from its placement, with ideal clocks.
