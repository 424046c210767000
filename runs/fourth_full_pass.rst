Fourth full pass: every port buffered at both levels
====================================================

Run f5 is ``make THREADS=8 route`` at commit 649dfc5, on the outline of
runs f3 and f4. It fixes the one item on which the partition failed
sign-off in run f4, an input port without a buffer, and two faults that the
change then brought out at the top. Two runs on the way (f5a and f5b) were
stopped or set aside, and are recorded below with their causes. Both levels
were then signed off whole with ``signoff run CONFIG --record`` at commit
35aaa85, which has the layout scripts of 649dfc5 and names the ECO's new
tie cells.

Partition port buffers
----------------------

In run f4 the partition's input ``cand_input[158]`` reached ten gate pins
with no buffer. The record of run f4 put this down to the layout tool's
rule for port buffers at a block. Probes between the steps of the placement
script showed another cause. Timing-driven global placement had already
left that input driving two buffers of its own (``rebuffer680`` and
``rebuffer681``), ``buffer_ports`` passes over an input that drives only
buffers, and the setup repair at placement then took out one of the two.

The partition's placement now gives a buffer to each input that
``buffer_ports`` passed over (two in run f5) and holds every port buffer,
and the wire between it and its port, with ``dont_touch`` (1,841 ports).
The nets behind the buffers are still repaired. In run f5 each of the
partition's 1,842 signal ports meets a lone buffer, and sign-off's
electrical check passes it. The top keeps its buffers under the repairs'
own setting (every one of its 770 ports in runs f4 and f5), so its buffers
stay free to be sized.

The top after the partition changed (run f5a)
---------------------------------------------

The partition's routed database changed, and with it its timing views
(insertion delay 3 to 7 ps shorter at SS). The top, whose inputs were
otherwise those of run f4, came out of the tree stage at -90.4 ps instead
of +3.9 ps. The stage's setup repair had reached +13.1 ps, and its last
pass, which sizes all cells together for slack and area, sized 7,952 cells
down and ended at -90.4 ps. In run f4 the same pass had gone from +12.9 to
-22.3 ps, and the repair's last step recovered that near miss. Past 4% of
the period it does not try. The worst paths ran from
``u_req_rx.accept_valid`` to the write registers of counter groups 10, 13,
14 and 15, about 250 um away, through chains of BUFx2 RVT repeaters at
63 ps a stage::

   load_slew46858/Y (BUFx2_ASAP7_75t_R)   6.49 fF  54.5 ps slew  46.2 ps
   load_slew46859/Y (BUFx2_ASAP7_75t_R)   6.41 fF  54.3 ps slew  63.6 ps
   ...
   u_voq_counters.g_macro[15].write_address[2]$_SDFFE_PP0P_/D   slack -90.42

On global routes this read -203.2 ps, the repair there added 12,776
buffers and resized 73,269 cells, the overflow rose to 4,461, and detailed
routing stayed at 21 violations for about 40 iterations. The run was
stopped.

Three ways of keeping the tree stage's repair from that last pass were
tried on run f5a's placement, at 4 threads:

========================== ================= =========================
repair option              setup after tree  note
========================== ================= =========================
(run f5a, 8 threads)       -90.4 ps          7,952 cells sized down
``-few_cells``             -111.6 ps         the repair changed nothing
``-skip_vt_swap``          -30.4 ps
``-skip_size_down``        +20.2 ps          hold -11.9 ps at one
                                             macro's write address,
                                             repaired after routing
========================== ================= =========================

The top's tree stage now keeps cell sizes (commit 0dea802). At 8 threads
it gave the same +20.2 ps.

The scan enable's tree (run f5b)
--------------------------------

Run f5b (commit 0dea802) read -55.0 ps on global routes (run f4: -83.7),
with an overflow of 288, and detailed routing ended with no violations at
its seventh iteration. But 47 scan enable pins and three others broke the
slew limit after routing (458 ps against 320 ps), all below the branch
buffer ``scan_enable_branch_3``. The routing stage's repairs had taken that
buffer from BUFx12f to BUFx2 and five of the tree's leaf buffers to
HB1xp67 delay cells. Under case analysis the enable carries no transition,
so the repairs of setup and hold see no cost in shrinking it, and the
repair of limits on the routed wires was undone in each of its later
rounds because it lost setup slack. In run f4 the tree had kept its branch
buffers.

The top's routing stage now holds every cell of the scan enable's tree
with ``dont_touch`` (commit 649dfc5), and the partition's stage is
unchanged.

Run f5
------

================================== ================= =================
figure                             merge_engine      xbar_sched
================================== ================= =================
setup / hold WNS, router (SS / FF) +11.9 / +12.5 ps  +0.05 / +10.4 ps
setup / hold, route check          see below         +22.5 / +10.2 ps
setup / hold, sign-off --only      not run           +23.4 / +10.1 ps
global route overflow before its   0                 288
last passes
router violations                  0                 0
slew, capacitance and fanout       none over         none over
violations, router's report
ports without a lone buffer        0 of 1,842        0 of 770
area, routed                       13,977 um2, 62%   40,521 um2, 50%
                                                     (with the partition
                                                     and macros)
================================== ================= =================

The partition's routed database is byte for byte that of run f5a, and the
partition's GDS is unchanged by commits 0dea802 and 649dfc5. The top's
worst path on the router's extraction runs from ``u_slot_timer.strobe_seen``
to a counter macro's read address, through a hold delay cell that the
macro's 50 ps hold time needs. Sign-off's own extraction gives it +23.4 ps
(``signoff run signoff/xbar_sched.toml --only slack,electrical`` at commit
649dfc5).

Whole sign-off
--------------

The layouts of run f5 were built again from an empty build folder at
commit 35aaa85 (``make THREADS=8 route views-merge_engine eco-layout
eco-synth eco-design macro-power-view``), and gave the same stage folders,
the same router figures and the same partition GDS. Each level was then
signed off whole with ``signoff run CONFIG --record`` from a clean working
tree of commit 35aaa85.

The partition's run (``-j 6``) gives SIGNOFF PASS, 26 checks passed, in
47 minutes::

   PASS  slack        30 of 30 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS merge_engine: 26 passed; not applicable: frozen, macros,
   antenna, rebuilt, levels, goals, faults, record

=================================== ======================================
figure                              merge_engine, sign-off
=================================== ======================================
setup WNS, func, SS / TT / FF       +24.1 / +111.9 / +141.0 ps
hold WNS, func, SS / TT / FF        +28.6 / +17.1 / +11.9 ps
setup WNS, shift, SS                +7,460 ps (10 ns shift clock)
worst slew, capacitance (SS)        0.226 ns at ``rebuffer3824/A``,
                                    10.4 fF
port buffers                        0 ports meet logic with no buffer
power, bench workload, TT           6.92 mW
static IR drop, VDD / VSS           0.20% / 0.20%
mutants                             29 of 30 (96.7%), control 20 of 20;
                                    90.0% by the top's bench alone
coverage, lines / branches          100% / 100%
DRC                                 0 violations on 50 of 247 windows
=================================== ======================================

The top's first whole run (``-j 7``) was ended by the machine's
out-of-memory killer after 10 checks, when CI run C8 and a proof ran beside
both sign-off runs (``runs/ci_time.rst``). The second was started at once,
while the partition's run still went on, and gave SIGNOFF FAIL on the
levels check alone, "merge_engine: no run of its own has judged this GDS":
that check reads the partition's report when the top's run starts, and the
partition's run had not ended then. The third (``-j 8``), started after the
partition's PASS, gives SIGNOFF OPEN in 46 minutes, 28 checks passed, open
on the die area goal alone, which ``signoff/pending`` lists. Its figures
are those of the second run but for the power and IR drop, which now count
the partition's own run::

   PASS  slack        39 of 39 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        2 of 3 items passed
   SIGNOFF OPEN xbar_sched (not signed off): 28 passed; open: goals;
   not applicable: frozen, antenna, rebuilt, faults, record

The goals check reads ``die_area_um2: 83397 (at most 63600)``; the bench's
slot and request-to-grant cycles pass.

=================================== ======================================
figure                              xbar_sched, sign-off
=================================== ======================================
setup WNS, func, SS / TT / FF       +23.4 / +153.4 / +202.2 ps
hold WNS, func, SS / TT / FF        +22.9 / +15.9 / +10.1 ps
setup WNS, shift, SS                +607 ps (10 ns shift clock)
worst setup path, SS                ``u_merge/perm_issued[11]`` to
                                    ``u_fallback_matcher``'s
                                    ``grant_input[140]``
worst slew, capacitance (SS)        0.256 ns at ``rebuffer37184/A``,
                                    6.4 fF
port buffers                        0 ports meet logic with no buffer
power, bench workload, TT           51.1 mW with the partition's 6.92 mW
                                    (33.2 mW of it the blocks and the
                                    counter macros' estimate)
static IR drop, VDD / VSS           0.91% / 1.89% (at most 2%), both at
                                    counter macros on the west edge
mutants                             26 of 30 (86.7%), control 19 of 20
                                    (95%); the five survivors of run m1
coverage, lines / branches          99.5% / 98.0%
DRC                                 0 violations on 168 of 840 windows
clock latency, skew (SS)            305 ps, 32 ps; port registers 14.9 ps
=================================== ======================================

The project's scripts
---------------------

On the same layouts, in the working tree of commit 35aaa85 with the run
records' changes, ``make -k -j 2 THREADS=2 power-sources-check
check-floorplan check-targets x-check scan-shift equiv``, then ``make
THREADS=2 flat-timing``, then ``make THREADS=2 eco-equiv eco-scan-shift
eco-check-targets``. Each exited 0.

================================== =========================================
script                             run f5 (and run e2 for the ECO)
================================== =========================================
power sources                      the committed feed points are those of
                                   the top's floorplan
floorplan check, partition         56.3% at the floorplan, 60.1% placed;
                                   pins on their edges in bit order; four
                                   scan chains on ``clk`` (2,064, 2,064,
                                   2,064 and 2,061 flops)
floorplan check, top               35.1% over the L at the floorplan,
                                   43.3% placed; notch clear; 16 macros in
                                   the west strip; room round the partition
                                   45.0, 8.0, 8.1 and 79.9 um
targets, both levels               SLVT 35,756 of 229,665 cells (15.6%);
                                   L 50.9% routed
port registers from their mean     partition 5.3 / 5.9 ps (SS), 5.8 / 5.3
                                   ps (FF); top ``clk`` 7.0 / 15.1 ps (SS),
                                   4.5 / 7.9 ps (FF); ``ring_clk`` under
                                   1 ps
four-state reset check             PASS, both levels
scan shift, every chain            PASS, both levels (349 s and 594 s)
equivalence, routed netlists       PASS, partition 55 s, top 46 s
flat timing, func SS               setup +24 ps, hold +23 ps; across the
                                   boundary setup +76 in, +26 out
flat timing, func FF               setup +205 ps, hold +10 ps
flat timing, shift SS / FF         setup +607 / +735 ps, hold +23 / +10 ps
ECO: equivalence with patched RTL  PASS, 46 s
ECO: scan shift, every chain       PASS, 360 s
ECO: targets                       SLVT 15.6% of 229,687 cells; port
                                   registers as the base, ``ring_clk``
                                   1.0 / 0.5 ps (SS)
================================== =========================================

The ECO revision on run f5 (run e2)
-----------------------------------

Run e2 is ``make THREADS=8 eco-layout`` on run f5's routed top: the
threshold rule patch and the ``ID`` revision field (``eco/``). The ECO
script reports 25 cells added (3 of them for the revision field), none
resized, none moved and 3 removed, 0 router violations, and on its own
extraction setup -1.02 ps and hold +7.69 ps (``timing.txt`` of its stage
folder); sign-off's extraction gives +23.4 ps. The four threshold flops join
existing clock leaves and scan chains (the script's log names each leaf and
link). The ``[frozen]`` exceptions of ``signoff/xbar_sched_eco.toml`` name
those four flops and the three low ties that the ECO removes from the
partition's ``sum_threshold`` pins: ``_172274_`` from synthesis, and
``u_merge_36086`` and ``u_merge_36087``, which placement split off in run
f5.

The ECO's first whole run (``signoff run signoff/xbar_sched_eco.toml -j 10
--record``, commit 35aaa85) gave SIGNOFF FAIL on the goals check alone: its
die area goal, the base's frozen outline, was not in ``signoff/pending``,
whose row names the base's configuration. Commit 25126ce lists it for the
ECO revision too, and the run was made again at that commit, with the same
inputs.

=================================== ======================================
figure                              xbar_sched-eco, sign-off
=================================== ======================================
frozen                              25 added, 3 removed, 0 resized, 0
                                    moved, 74 nets rerouted; clock tree,
                                    ports, pins, outline and placement
                                    unchanged
setup WNS, func, SS / TT / FF       +23.4 / +153.4 / +202.2 ps
hold WNS, func, SS / TT / FF        +22.9 / +15.9 / +7.2 ps
worst hold path, FF                 ``u_req_rx.slot_threshold[0]`` to
                                    ``u_config_regs.input_enable[6]``'s
                                    scan input
worst slew (SS)                     0.256 ns at ``rebuffer37184/A``
gate-level bench                    24 of 24 items passed
mutants                             26 of 30 (86.7%), control 19 of 20
coverage, lines / branches          99.5% / 98.0%
power, bench workload, TT           51.1 mW with the partition
static IR drop, VDD / VSS           0.91% / 1.89%
DRC                                 0 violations on the sampled windows
=================================== ======================================

Further DRC draws
-----------------

Sign-off's DRC runs its deck on a sample of each die's windows, 50 of the
partition's 247 and 168 of the top's 840 in each run. Further draws were
made with ``signoff run CONFIG --only drc --seed N -j J --out
build/signoff/FOLDER`` on run f5's GDS, and the distinct windows were
counted with ``flow/drc_windows.py`` over the drc folders of these runs and
of the whole runs:

============ ================================ ============ ===================
level        draws                            violations   distinct windows
============ ================================ ============ ===================
merge_engine whole run, seeds 2 to 6 (-j 3)   0 in each    181 of 247
xbar_sched   whole run, seed 2 (-j 4)         0 in each    at least 247 of 840
============ ================================ ============ ===================

The top's draw with seed 3 was stopped to leave the machine quiet for CI.
The count names a window by the centre of its vias; windows that hold no
via, over the notch or a counter macro, may share a name, so the top's
figure is a lower bound. ``make drc-seeds-LEVEL`` (commit 769e54a) runs
the same commands for a list of seeds and then the count; it was written
after these runs.

Not run
-------

* ``make signoff`` as one command; its parts were run one by one as above.
* ``signoff run --release`` on any configuration: a run on the partition
  was started and stopped at once, for want of time before this record.
* Further DRC draws of the top beyond seed 2, and of the ECO revision.
* The negative equivalence check with the deep gate fault (``make
  equiv-negative-gate``) again on a quiet machine; its 900 s run lost a
  process to the out-of-memory killer.
