Release 1.1: three design faults mended, runs f6, e3 and r2
===========================================================

Three faults of the RTL were found after release 1.0, two at the block's
ports and one by reading the register ring's crossing, and the testbench's
ring-reset run was found to forgive them. This record gives each cause and
fix, the tests that fail before the fix and pass after it, the new layout
of both revisions (runs f6 and e3) and their whole sign-off (run r2).

Faults and fixes
----------------

With ``CONTROL[2:0]`` = 0 no fallback iteration ran. A VOQ is then reached
only as an arrival, completion or S edge. Completion pairs free inputs and
outputs of equal rank, so with no arrivals A' is the identity and equals S
once the S edges are empty, and a cell on (a, b) with b != a was never an
edge again. A cell left by an abandoned slot, a cell kept off S by
threshold code 2 or 3 of the ECO revision, and most of a backlog stayed
counted and were never granted. The first iSLIP iteration now always runs
(``rtl/fallback_matcher.sv``), so a slot runs max(1, min(n,
FALLBACK_ITERATIONS)) iterations. Counts 1 to 3 are unchanged.

A ring reset of the block cleared the ring node's word count and held
``ring_out_valid`` low. After a reset in the middle of a frame, the node
took the frame's data word for a header and stayed out of step, answering
foreign frames as its own (a foreign write's data word 0x55000002 came out
as 0x55100002, a write to ``INPUT_ENABLE``), and a data word that arrived
in reset was dropped after its header had gone on, which put the node
downstream out of step. The node now passes every word in reset and counts
headers and data words through it, answers nothing and starts no transfer
in reset, and keeps the word of a held read so that a read answered
``done`` before a reset still gets its data. In reset it takes a word that
follows 16 idle ring cycles as a header (a 16-bit history of
``ring_in_valid`` that is never reset), which sets the count at power-up.
This asks two rules of the chip's ring, now in the integration guide: a
data word within 15 idle cycles of its header, and a power-up ring reset of
at least 20 ring cycles with the ring idle.

A core reset cleared ``transfer_read_data`` and ``transfer_status`` while
the ring node could be loading them under its synchronized acknowledge, so
a read could be answered ``done`` with a mix of old and cleared bits. Both
registers now leave the core reset and change only with an answer. The
first version of that fix failed the new core-reset check: after a reset
of two core cycles, the core saw the node's request still high and
answered it a second time, with error and data 0, 4.6 ns before the node
loaded the answer of the first acknowledge. The access machine now resets
into its acknowledge state, so it waits for the request to fall before it
answers again, and the request synchronizer is not reset, so that it shows
the real request at once.

Tests
-----

The ring driver keeps sending the ring's words through a ring reset of the
block and never drops queued words, so the rest of a frame that the reset
cuts still arrives. Every ring cycle is checked, in reset too, from the
first frame after the release, and a downstream check pairs the words on
``ring_out`` as the next node does. The results on the RTL before the
fixes (commit caa0fbf) and after (commit 6df00d5), in Verilator with the
testbench of commit c6eae35, where the cases with ``CONTROL[2:0]`` = 0
were a run of their own (``stranded``), and the core-reset check was in
the testbench:

================================ ============================================= ==========
check                            before                                        after
================================ ============================================= ==========
``ring_reset``, cut frames       ``ring_out_valid 0 one cycle after            PASS
                                 ring_in_valid 1``; ``downstream: pair 1 is
                                 0x55100001 0x95300001, frame sent
                                 0x55000001 0x00000007``
``ring_reset``, cut upstream     ``header 0x95000000 ... not answered`` (six   PASS
                                 ID reads); ``data word 0x55000002 ... came
                                 out as 0x55100002``
``ring_reset``, cut downstream   ``downstream: pair 1 is 0x6a000040            PASS
                                 0x6a000013, frame sent 0x6a000040
                                 0x0000a5a5``
``core_reset``, held answer      ``core answer 0x5c4d0001 status 1 changed to  PASS
                                 0x00000000 status 0 under the node's
                                 acknowledge`` (15 times)
abandoned slot, ``CONTROL`` 0x00 ``1 cells still queued after 1000 slots``;    PASS
                                 register 0x1315 reads 1
one cell at codes 2 and 3        passes in the base (the cell wins as an       PASS
                                 arrival); in the ECO revision ``1 cells
                                 still queued after 1000 slots``
backlog at code 1                ``464 cells still queued after 2000 slots``   PASS
                                 (771 in the ECO revision)
``drain``, ``CONTROL`` 0         ``fallback case: 1 cells still queued after   PASS
                                 20 slots``
model check, count 0             ``(0,5) granted 0 times with zero             PASS
                                 iterations``
================================ ============================================= ==========

A zero-delay simulation cannot show the node loading a mix of bits, so the
core-reset check holds the core's answer unchanged while the node's
synchronized acknowledge is high. In that form (16 core resets 0 to 37.5
ns after read acknowledges, 9 of them while it was high) the testbench
read the design's internal signals, which sign-off's design check does
not allow, and with the ``stranded`` run the ECO revision's bench had 13
runs, one more than that check allows. The check is now an assertion of
the ring node (commit 9fbcb82), which synthesis removes, and the
``core_reset`` run resets the core 0 to 50 ns after the ring edge of a
read's data word, 21 times, seen from the ports alone. The ``stranded``
cases now end the ``drain`` run. The assertion stops the run on the
reset-cleared answer of commit caa0fbf (``ring_node.sv:275: Assertion
failed`` at 7,498 ns) and on the second answer of the first fix
(at the same edge, 7,498 ns), and holds on the fix.

On commit 9fbcb82 the 11 runs of the bench pass in Verilator (0.4 to
5.6 s each), and the 12 of the ECO revision with its patches applied (0.4
to 4.9 s each). Before the assertion moved, ``ring_reset``, the ``CONTROL[2:0]``
= 0 cases, ``drain``, ``ring_phase`` and ``core_reset`` also passed in the
project's simulator, and the model and four-state checks passed.

Layout: runs f6 and e3
----------------------

A first layout of the top (run f6a), from the first form of the core
reset fix, routed with +32.5 ps of setup, +10.2 ps of hold and an overflow
of 129, and was set aside when that form failed the core-reset check.

The partition's RTL did not change, so its stages kept their folders and
its routed database is run f5's. The top was synthesized, placed and routed
again at commit 6df00d5 with 8 threads, and the ECO script applied to it.

==================================== ================= =================
figure (router's extraction)         f5 / e2           f6 / e3
==================================== ================= =================
top setup WNS at SS                  +0.05 ps          +22.8 ps
top hold WNS at FF                   +10.4 ps          +10.1 ps
global route overflow before its     288               220
last passes
router violations                    0                 0
top cell area, routed                40,521 um2        40,449 um2
ECO cells added, resized, moved      25, 0, 0          25, 0, 0
ECO hold WNS at FF                   +7.7 ps           +10.1 ps
==================================== ================= =================

On the new top the ECO script first linked the slot copy of the threshold
code into a scan chain ahead of ``drop_count[5]``, a flop on another clock
leaf, and that shift path missed hold by 7.9 ps at FF. The script now takes
a link whose two flops hang on the new flop's own leaf first (commit
6df00d5), and all four new flops found one. The slot copy of the iteration
count, beside which the script used to find the slot configuration's clock
leaf, is unread with one iteration built and synthesis now removes it, so
the script takes that leaf from ``slot_en_in``.

Sign-off: run r2
----------------

Run r2 is ``make signoff`` at commit b2dfdf4, run once as one command in
the working checkout, whose build folder already held the stages of the
same inputs (runs f5, f6 and e3), so it rebuilt nothing but the ECO's
patched copy and its synthesis. It then ran the whole sign-off of
``merge_engine``, ``xbar_sched`` and ``xbar_sched-eco`` one after another
with ``--record`` at ``-j 8``, beside the project's scripts at 4 threads.
It started at 04:23:24 and ended at 07:14:51 (2 h 51 min 27 s). CI run C12 ran beside the ECO
revision's sign-off at a lower priority. The command exits 2, because it
fails unless every configuration gives SIGNOFF PASS.

An earlier start of the same command (at commit aec1793) was stopped after
the partition's design check failed: the bench then read the design's
internal signals and the ECO revision's bench had 13 runs (see "Tests").

``merge_engine``: SIGNOFF PASS, 26 checks passed, in 57 minutes::

   PASS  slack        30 of 30 items passed
   PASS  bench        14 of 14 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed

``xbar_sched``: SIGNOFF FAIL, 27 checks passed, failed on mutants, open on
goals (the die area), in 62 minutes::

   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
         note: survivor 4 (all): rtl/ring_node.sv:255: 'ring_rst_n && core_ready_sync &&
               (state == REQUEST) && acknowledge_sync' stuck at 1, in the logic of u_ring_node.held_address
         note: survivor 14 (all): rtl/reset_sync.sv:22: u_ring_reset.rst_n_async stuck at 1 in
               'test_mode ? rst_n_async : release_stage[1]', in the logic of u_ring_reset.rst_n_sync
         note: survivor 22 (all): rtl/merge_engine.sv:274: bit 3 of a constant inverted in
               'candidate_weight[i]', in the logic of u_merge.g_step[22].candidate_carry
   PASS  drc          3 of 3 items passed
   OPEN  goals        2 of 3 items passed
   PASS  slack        39 of 39 items passed
   PASS  crossings    8 of 8 items passed

``xbar_sched-eco``: SIGNOFF FAIL, 28 checks passed, failed on mutants with
the base's seven survivors (23 of 30), open on goals (the die area), in 53
minutes. Its frozen check counts 25 cells added, 3 removed, 0 resized and
0 moved, and 83 nets rerouted, with +31.3 ps of setup and +9.8 ps of hold::

   FAIL  mutants      1 of 2 items passed
         fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   PASS  drc          3 of 3 items passed
   OPEN  goals        4 of 5 items passed

=============================== ================= =================
figure (sign-off)               run r1            run r2
=============================== ================= =================
top setup WNS, SS / TT / FF     +23.4 / +153 /    +31.3 / +163 /
                                +202 ps           +205 ps
top hold WNS, SS / TT / FF      +22.9 / +15.9 /   +10.7 / +10.8 /
                                +10.1 ps          +9.8 ps
top slew at SS                  0.256 ns          0.248 ns
top IR drop, VDD / VSS          0.91% / 1.89%     0.91% / 1.89%
top power (bench, TT)           51.1 mW           51.5 mW
partition power (bench, TT)     6.92 mW           6.88 mW
top mutants, all / control      86.7% / 95%       76.7% / 95%
top lines / branches covered    99.5% / 98.0%     98.6% / 97.3%
SLVT share, both levels         15.6%             22.5%
flat func SS setup / hold       +24 / +23 ps      +24 / +11 ps
macro read at 1.3 / 1.5 times   +1.6 / -42.0 ps   -9.4 / -53.0 ps
=============================== ================= =================

The partition's figures are those of run r1, since its layout is, except
its power, which follows the bench's workload. The project's scripts all
passed: power sources, floorplan and scan check, targets, scan shift of
every chain of both revisions, four-state reset, flat timing in both modes
at SS and FF, and the counter macro's read time, which reports and does
not judge. The top's mutant check fails on seven survivors. Mutants 1, 2,
13 and 23 survived at release 1.0 too (``tests_mutants.rst``). Mutant 4 is
new with the ring node's fix: the held address loads on every read
transfer, which changes nothing that a port can show, because the held
flag is cleared, or the address loaded again unchanged, whenever the two
would differ. Mutant 14 was caught at release 1.0 by the test-mode case of
``ring_reset`` that sent a lone header, which the restored run no longer
sends since a lone header breaks the ring's pairing rule; commit 48188a1
adds a read for this node sent whole inside a ring reset in test mode,
which an RTL copy with the fault fails. Mutant 22 reads input 30's
candidate count in the carry into bit 3 of input 22's. It was caught at
release 1.0, whose bench ran slots without a fallback; a directed case
that stepped input 22's count from 7 to 8 in flight and then swapped
inputs 22 and 23 after 0 to 3 idle slots passed on an RTL copy with the
fault and without its assertions (with the assertions, the weight floor
assertion stopped it), so the case was not kept and the mutant was not
traced further. At most 25 of the 30 can be caught, against 26, so the
check is listed in ``signoff/pending``.

What was not run or not met
---------------------------

* The release bars, further DRC draws of the new top and ECO revision, and
  the hand-off views were not run at release 1.1.
* The ECO revision's whole sign-off ran with the testbench of commit
  b2dfdf4, without the test-mode case of commit 48188a1. CI run C12 ran the
  function checks of both levels at commit a0d1d5b, which holds it, and
  ``signoff run signoff/xbar_sched_eco.toml --only
  lock,design,bench,coverage,mutants`` at commit 05405bf ran the ECO
  revision's: bench (12 runs) and coverage passed, and the mutant check
  caught 24 of 30, open on its pending row, in 9 minutes.
* The top's mutant check fails (above), and its die area goal is open.
* The node's re-framing after 16 idle ring cycles in reset runs only at
  power-up in the bench.
* The core-reset assertion holds the answer still in zero-delay
  simulation; it does not time the crossing at the 851 ps bound.
