Third full pass: the kept outline, with every port buffered
===========================================================

Run f4 is ``make THREADS=8 route`` at commit 1c9f1c1: the outline of run f3
again, after three attempts at the die area goal did not route
(``outline_attempts.rst``). Its only layout change from run f3 is that
every repair keeps a buffer on each port. Both levels were then signed off
whole with ``signoff run CONFIG --record`` at commit e151112, whose layout
scripts are those of commit 1c9f1c1: the partition at ``-j 6``, and the top
at ``-j 4`` from 21 minutes later, side by side, so that the partition's run
had ended before the top's power, IR and levels checks read it. The project's own scripts
ran on the same layouts.

Port buffers
------------

In run f3 the input port ``ring_in_data[19]`` drove two AO32 gates of the
ring node with no buffer, because placement's repair took out a buffer
that drove only them. The layout hooks now keep every port's buffer
through every repair (commit e2e9bf4). In run f4 each of the top's 770
signal ports meets a buffer, and only ``test_mode``, held at a constant in
each mode, also reaches two gates beside its buffer. Sign-off's electrical
check passes the top.

The partition is not fixed by it. Its input port ``cand_input[158]`` meets
logic with no buffer::

   FAIL  electrical   12 of 13 items passed, 1250 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: cand_input[158]

The layout tool keeps a block's port buffers only in part: at this supply
(0.7 V) a lone repeater behind a block's input may still be taken out by a
repair. The fix, not yet built, is to hold the partition's port buffers in
place (``set_dont_touch``) once placement has put them in, before its
repairs. The item is listed in ``signoff/pending``; the run at commit
e151112 did not have that row, so it ends in ``SIGNOFF FAIL``.

Router and own figures
----------------------

================================== ================= =================
figure                             merge_engine      xbar_sched
================================== ================= =================
setup / hold WNS, router (SS / FF) +20.0 / +12.4 ps  +28.1 / +10.2 ps
setup / hold, route check          +26.2 / +12.1 ps  +39.1 / +10.2 ps
global route overflow before its   0                 216
last passes
router violations                  0                 0
area, routed                       14,029 um2, 62%   40,528 um2, 50%
                                                     (with the partition
                                                     and macros)
utilization, floorplan / placed    56.3% / 60.0%     35.1% / 43.1% (L
                                                     less the partition)
SLVT share                         12.6% (level)     21.9% (both levels)
port registers from their mean     5.2 / 5.6 ps (SS) 6.7 / 7.6 ps (SS,
(below / above)                    3.5 / 6.9 ps (FF) clk), 7.1 / 9.0 ps
                                                     (FF, clk)
================================== ================= =================

The route check (``make check-route``) finds legal placement, every supply
pin on its net, every net routed, no unconstrained endpoint and the slacks
above, at both levels. The floorplan check passes both levels at the
floorplan and placement, with the twelve scan chains each in one clock
domain. Flat timing across both levels (``make flat-timing``):

============= ========= ========= ====================================
mode, corner  setup     hold      across the boundary (setup, hold)
============= ========= ========= ====================================
func, SS      +24 ps    +24 ps    +93 / +72 ps, +120 / +137 ps
func, FF      +212 ps   +8 ps     +305 / +310 ps, +37 / +80 ps
shift, SS     +604 ps   +24 ps    +7,636 / +7,657 ps, +120 / +137 ps
shift, FF     +734 ps   +8 ps     +7,794 / +7,799 ps, +37 / +80 ps
============= ========= ========= ====================================

The scan shift simulation passes through every chain of both routed
netlists (the partition's four, and the top's twelve with the partition's
chains inside, 0 mismatches). The four-state reset check passes, and the
equivalence checker proves each routed netlist equal to its RTL (61 s and
50 s). These ran with ``make -k THREADS=2 check-targets flat-timing
scan-shift x-check equiv`` at commit 1f4e624 (the same layout scripts and
RTL as e151112), beside the sign-off runs.

Sign-off
--------

Partition (``SIGNOFF FAIL``, 25 checks passed, electrical failed, 68
minutes)::

   PASS  slack        30 of 30 items passed, 1252 s
   PASS  corners      11 of 11 items passed, 1253 s
   PASS  bench        14 of 14 items passed, 1689 s
   PASS  power        3 of 3 items passed, 1788 s
   PASS  coverage     3 of 3 items passed, 2069 s
   PASS  routing      6 of 6 items passed, 2222 s
   PASS  ir           2 of 2 items passed, 2310 s
   PASS  gatesim      22 of 22 items passed, 2639 s
   PASS  drc          3 of 3 items passed, 2707 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2986 s
   SIGNOFF FAIL merge_engine (not signed off): 25 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

============================== =================================================
figure                         value
============================== =================================================
setup slack, SS / TT / FF      +24.1 / +116.4 / +145.5 ps (functional mode,
                               with outputs)
hold slack, SS / TT / FF       +26.9 / +17.4 / +11.9 ps
port registers' spread         5.3 ps at SS against 42.6 ps
slew at SS                     0.265 ns worst, against 0.32 ns
power (bench workload, TT)     7.13 mW
static IR drop                 VDD 0.20%, VSS 0.25% against 1.0%
gate-level runs                22 of 22, synthesized and routed netlists
coverage of the RTL            100% of lines and branches
mutants caught                 29 of 30 (96.7%), control 20 of 20; 90.0% by
                               the top's bench alone
============================== =================================================

The one surviving mutant is a clock gate's scan enable stuck at 1, which
changes no output (``tests_mutants.rst``). The partition test, run as an
extra bench, now catches the borrow into bit 15 of CA and the inverted read
address bit of ``candidate_weight``.

The top's whole sign-off ran beside it and had passed 21 checks (among
them slack, electrical, power, LVS and the bench) when this record was
written; its verdict is not recorded here yet.

Not run
-------

* The ECO revision's whole sign-off, ``make signoff`` from a clean
  checkout, and ``signoff run --release`` of each configuration.
* Sign-off's DRC with other ``--seed`` values. Each DRC run drew the
  windows given above, not the whole die.
