Merge threshold ECO
===================

The next stepping changes one rule of the merge. In the base revision a
cycle of the merge takes its arrival edges (A') when they weigh at least as
much as the edges of the previous matching (S), so a cycle of equal weights
switches to A'. In the ECO revision a cycle takes A' only when

   W_A - W_S >= t, with t = max(1, m),

where m is 0, 1, 2 or 4 cells, chosen by a new 2-bit field of ``CONTROL``.
A cycle of equal weights therefore keeps S under every setting, and no
setting reproduces the base revision. The sum trees of the partition
already compute F = W_S - W_A - 1 and the base takes A' when F < 0. The ECO
adds t into columns 0 to 2 of the same trees, so the decision becomes the
sign of F + t, and no adder is added or widened.

The frozen design in ``rtl/``, ``model/``, ``tb/`` and ``doc/`` stays as it
is. The ECO revision is the patch ``rule_threshold.patch``, applied to a
copy of the repository.

Register field
--------------

The field sits in bits 5:4 of ``CONTROL`` (address 0x0001), beside the
fallback iteration count in bits 2:0. Bit 3 stays unused, so ``CONTROL``
still resets to 0x3.

===== ========= ========= =========================================
code  m (cells) t (cells) A' edges win a cycle when W_A - W_S is
===== ========= ========= =========================================
0     0         1         1 or more (reset value)
1     1         1         1 or more
2     2         2         2 or more
3     4         4         4 or more
===== ========= ========= =========================================

Codes 0 and 1 behave alike because counts are whole numbers. The code that
a slot uses is captured in its c0 with the other ``CONTROL`` fields, so a
ring write never changes the threshold of a slot in flight.

Logic and pins
--------------

================================ ========================= ======================================
item                             where                     what
================================ ========================= ======================================
``control_threshold`` (2 flops)  ``config_regs``           the ring field, reset to 0
``slot_threshold`` (2 flops)     ``req_rx``                the slot's code, loaded in c0
decode (3 gates)                 ``xbar_sched``            t one-hot: bits for 1, 2 and 4 cells
``eco_threshold`` (3 pins)       ``merge_engine`` input    t, valid in c7
``threshold`` (3 flops)          ``merge_engine``          t, loaded at the end of c7 with A'
sum trees, columns 0 to 2        ``masked_sum`` (32)       the spare threshold row, now driven
================================ ========================= ======================================

The partition registers the three pins at its edge because t enters the
first adders of every sum in c12. Straight from the pins, after the top's
0.20 ns, synthesis put that path 226 ps past the cycle, and from the
partition's register it met the cycle with 48 ps to spare. The new
partition flops join the clock gate that already loads the A' copy. The
top's new flops join the gates of ``CONTROL`` and of the slot's copy of
the configuration.

The patch also changes the plan and the interface page, the reference
model, whose merge now uses the threshold rule unless it is told to use
the base rule, the model's self-check, the top-level testbench and
``design.json``. The testbench
carries the code in every slot's configuration to the model, reads the new
field back, and has a new run, ``threshold``. That run writes each code
twice under uniform traffic, with each write's header at another slot
phase, and fails unless every code met at least 10 cycles each with
W_A - W_S = 0, t - 1, t and t + 1 (counting only cycles with some unequal
weights). It also holds every decision of the model to W_A - W_S >= t. The
``ring_phase`` run now changes the code with every ``CONTROL`` write.

Applying the patch
------------------

Run the script from anywhere, with the folder for the copy relative to the
repository root:

.. code-block:: sh

   rm -rf build/eco/src
   eco/apply.sh build/eco/src

The script copies the tracked and new files of the working tree (never
``build/``) into the folder, checks every hunk of the patch, and applies it.
It fails when the folder is not empty, and when any hunk does not apply it
fails before it changes a file of the copy. A make rule for the ECO revision runs the same two
lines before it builds in the copy, and depends on the patch and the script.

In the copy you run the usual targets and tests. The partition's own test
must get ``eco`` as its second word so that it drives the new pins. With
``base`` it leaves them undriven, and the partition's threshold assertion
fails. The bench's default list of runs does not name ``threshold``, so
take the list from ``design.json``.

.. code-block:: sh

   cd build/eco/src
   tests/run_model_check.sh verilator
   tests/run_merge_engine_test.sh verilator eco
   runs=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
   make -f tools/bench.mk bench-verilator BENCH_DIR=build/bench BENCH_RUNS="$runs"
   make THREADS=4 synth-merge_engine synth-xbar_sched

Cell estimate
-------------

The specification's limit is 150 cells added or resized at layout, for both
levels together. The figures below come from synthesis of the RTL of commit
344c8db and of the same RTL with the patch, by
``make THREADS=4 synth-merge_engine synth-xbar_sched``, and of the changed
modules alone with the same synthesis script.

===================================== =========== ========== =====================
synthesis                             base        ECO        difference
===================================== =========== ========== =====================
``merge_engine``, whole level         86,509      87,358     +849
``xbar_sched``, whole level           90,617      90,192     -425
registers, ``merge_engine``           8,250       8,253      +3
registers, ``xbar_sched``             8,688       8,692      +4
32 sum trees, each alone              30,115      30,237     +122
``config_regs`` and ``req_rx`` alone  2,927       2,946      +19
===================================== =========== ========== =====================

The whole levels move by hundreds of cells in units that the patch does not
touch (the partition's cycle labeler gains 587 cells and the top's counter
unit loses 578), so their difference says nothing about the ECO.
The modules synthesized alone give the estimate:

============================================ ==========
part                                         cells
============================================ ==========
sum trees, 32 at about 3 to 4 cells each     96 to 122
partition flops and their fan-out buffers    about 10
top flops, decode, readback and reset gates  about 22
total                                        130 to 155
============================================ ==========

The estimate is close to the limit, so the ECO script must hold the trees
to about 3 cells each. The count that decides is the one read from the
frozen check of each level's ECO variant.
