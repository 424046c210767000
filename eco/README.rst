Merge threshold ECO
===================

The next stepping changes one rule of the merge. In the base revision a
cycle of the merge takes its arrival edges (A') when they weigh at least as
much as the edges of the previous matching (S), so a cycle of equal weights
switches to A'. In the ECO revision a cycle takes A' only when

   W_A - W_S >= t, with t = max(1, m),

where m is 0, 1, 2 or 4 cells, chosen by a new 2-bit field of ``CONTROL``.
A cycle of equal weights therefore keeps S under every setting, and no
setting reproduces the base revision.

The ECO revision also reads 1 in a revision field of ``ID``, where the
base reads 0, so that software can tell the two apart.

The frozen design in ``rtl/``, ``model/``, ``tb/`` and ``doc/`` stays as it
is. The ECO revision is two patches, ``rule_threshold.patch`` and then
``revision_field.patch``, applied to a copy of the repository, and the
layout script ``eco_layout.tcl``, applied to the top's database.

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

Revision field
--------------

Bits 15:8 of ``ID`` (address 0x0000) hold the revision. The frozen base
already reads 0 there, since its ``ID`` is 0x5C4D0001, so the base needs no
change to read revision 0. The ECO revision reads 1, which makes its ``ID``
0x5C4D0101. The other bits of ``ID`` keep their values.

===== ================ ============
bits  field            value
===== ================ ============
31:16 block code       0x5C4D
15:8  revision         0 base, 1 ECO
7:0   block code, low  0x01
===== ================ ============

A value of 1 sets bit 8 alone, so the layout changes only the input of
``transfer_read_data[8]``. An ID read loads the read data as a ``CONTROL``
read does, with address bit 0 low, and the terms of the address decode
that the ``CONTROL`` readback adds are shared. The field therefore costs
three cells and no register (table of the layout script below). A wider
field or a value with more bits set would add one AO21 for each further
bit.

Why the partition is not changed
--------------------------------

The sum trees of the partition compute F = W_S - W_A - 1, and the base
takes A' when F < 0. Each tree also has a threshold row in columns 0 to 2,
which the partition loads at the end of c7 from its input pins
``sum_threshold[2:0]``. The base top holds these pins at 0 with low ties,
so the base rule is unchanged. The ECO drives them with t one-hot, which
makes the decision the sign of F + t. The partition's RTL, database, LEF
and timing views are therefore the same in both revisions, and its share
of the ECO's cell and move counts is 0.

Changes at the top
------------------

================================= ================ ==================================
item                              where            what
================================= ================ ==================================
``control_threshold`` (2 flops)   ``config_regs``  the field, on ``CONTROL``'s gated
                                                   clock, reset to 0
readback of bits 5:4              ``config_regs``  the field in ``CONTROL`` reads
``slot_threshold`` (2 flops)      ``req_rx``       the slot's code, loaded in c0 with
                                                   the other fields
decode                            ``xbar_sched``   t one-hot, bits for 1, 2 and 4
                                                   cells, onto ``u_merge/sum_threshold``
``ID`` revision, bit 8            ``config_regs``  ``REVISION`` = 1 in ``ID_VALUE``
================================= ================ ==================================

The threshold patch also changes the plan and the interface page, the reference
model (whose merge uses the threshold rule unless it is told to use the
base rule), the model's self-check, the top-level testbench and
``design.json``. The revision patch changes ``config_regs``, the register
table of the interface page and the testbench's ``ID_VALUE``. The testbench carries the code in every slot's
configuration to the model, reads the field back, and has a new run,
``threshold``. That run writes each code twice under uniform traffic, with
each write's header at another slot phase, and fails unless every code met
at least 10 cycles each with W_A - W_S = 0, t - 1, t and t + 1 (counting
only cycles with some unequal weights). It also holds every decision of the
model to W_A - W_S >= t. The ``ring_phase`` run now changes the code with
every ``CONTROL`` write. The ``ports`` run reads ``ID`` at reset and after
a write against 0x5C4D0101, and checks bits 15:8 on their own first, so a
wrong revision fails as ``ID revision field``.

Applying the patches
--------------------

``make eco-src`` writes the ECO revision into ``build/eco/src``. It runs
``eco/apply.sh``, which copies the tracked and new files of the working
tree (never ``build/``), checks every hunk of both patches and applies
them in order. The revision patch changes lines that the threshold patch
wrote, so the series is checked on a scratch copy of the files it touches.
The script fails when the folder is not empty, and when any hunk does not
apply it fails before it changes a file of the copy.

In the copy you run the usual tests. The partition test must get ``eco``
as its second word, so that it drives the ``sum_threshold`` pins with t.
The bench's default list of runs does not name ``threshold``, so take the
list from ``design.json``.

.. code-block:: sh

   cd build/eco/src
   tests/run_model_check.sh verilator
   tests/run_merge_engine_test.sh verilator eco
   runs=$(python3 -c 'import json; print(" ".join(p.split("=")[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
   make -f tools/bench.mk bench-verilator BENCH_DIR=build/bench BENCH_JOBS=2 BENCH_RUNS="$runs"

With four build jobs, the bench's compile can run out of memory on a busy
machine, so use two.

The layout script
-----------------

``eco_layout.tcl`` edits the top's database in place of a new synthesis,
so that the cells of the base stay where they are. It reads the database
named by ``IN`` and ``DATABASE`` and writes ``final.odb``, ``final.def``
and ``final.v`` into ``OUT``. It finds every object by name or by
connection, and stops with ``eco: FAIL`` when one is missing or ambiguous:

* the ``CONTROL`` flops and the slot's copy of the input enables, with
  their clock leaves, which must all hang below one clock gate (synthesis
  removes the slot's copy of the iteration count, which is unread with one
  iteration built);
* the write data ``access_data[5:4]``, the registers behind the read
  select (address, state, write flag, ready and the reset copy), and the
  read data flops ``transfer_read_data[5:4]``;
* the partition ``u_merge`` and the low tie on each ``sum_threshold`` pin.

It then adds the cells below, removes the ties, and links each new flop
into a ``clk`` scan chain between the two neighbours whose link it
lengthens least, taking first a link whose two flops hang on the new
flop's clock leaf. A neighbour on another leaf can be clocked later than
the new flop by more than the shift path's delay. A new cell is placed at the mean of its loads, except
that an inverter or buffer which repeats a new flop's output stands beside
the flop. A new flop is kept inside the box of its clock leaf's sinks. Where the gated
clock has several leaves, each new flop joins the nearest leaf whose
registers have at least 10 ps of setup and hold slack to spare, because
the added sink makes that leaf a little later. Each new input is moved to
the nearest buffered copy of its signal. Legalization moves only the new
cells, since every other cell is LOCKED during it and gets its own status
back after it.

On a routed database the script also clears the fill within 10 um of the
new cells, routes the changed nets again in an incremental round, fills the
rows again and reports timing on extracted wires. It logs every cell that
it adds, resizes, moves or removes, and how far legalization took each new
cell from the place it aimed at.

=================================== ==== ====================================================
cells                               n    function
=================================== ==== ====================================================
SDFHx1                              4    ``control_threshold[1:0]``, ``slot_threshold[1:0]``
NOR2x1                              2    field load, cleared by reset
INVx1                               2    field value for the slot copy and the readback
BUFx4                               2    drive from the slot copy to the partition's pins
INVx1, NOR2x1, NOR2x1               3    decode of t (bit 0 is the buffered copy itself)
AND5x1 (4), AND4x1, NOR3x1, INVx1   7    select of a ``CONTROL`` read as it loads
AO21x1                              2    bits 5:4 merged into the read data
NOR2x1, AND5x1                      2    select of an ``ID`` read, sharing the address terms
AO21x1                              1    the revision bit merged into ``transfer_read_data[8]``
=================================== ==== ====================================================

That is 25 cells added, and 3 ties removed.

Running the ECO
---------------

``eco/eco.mk`` holds the targets. The Makefile must include it after the
top's stages, whose folders it starts from.

===================== =========================================================================
target                result
===================== =========================================================================
``eco-src``           the patched copy in ``build/eco/src``
``eco-design``        ``build/eco/design.json``, the copy's design description for sign-off
``eco-synth``         the patched RTL synthesized, ``build/eco/xbar_sched/synth.v``
``eco-placed``        the ECO on the placed top, ``build/eco/xbar_sched/placed/``
``eco-layout``        the ECO on the routed top, ``build/eco/xbar_sched/final.{odb,def,v,gds}``
``eco-equiv``         the routed ECO netlist proved equal to the patched RTL
``eco-scan-shift``    the scan shift through every chain of the routed ECO netlist
``eco-check-targets`` utilization, SLVT share and port register clock spread of the routed ECO
===================== =========================================================================

Each result lies in a folder named by a hash of its inputs, as the base's
stages do. ``eco-equiv`` runs the project's equivalence flow inside the
copy, so its reports are in ``build/eco/src/build/equiv/xbar_sched`` and
``eco-src`` clears them. The scan shift runs the base's own script on the
ECO netlist with the base partition inside (``build/eco/checks/scan_shift``),
and the target check reads the routed ECO's DEF at SS and FF into
``build/eco/checks``.

The sign-off configuration is ``signoff/xbar_sched_eco.toml``. It includes
the locked limits unchanged, takes the design from ``build/eco/design.json``
and the synthesized netlist from ``eco-synth``, and adds goals for the
ECO's cell budget and a ``[frozen]`` table. Sign-off reads every path of a
design description from the project's root, as the partition's
``designs/merge_engine.json`` shows, so a ``design.json`` inside the copy
would name the base's sources. ``eco-design`` therefore writes one whose
paths lead into the copy. The frozen check keeps the ports, pins,
pin order, outline, clock tree and placement of the base. Its exceptions
name exactly the changes that the check finds: the four new flops, which
join the clock tree, and the three removed ties, one from synthesis and
two that placement split off after the partition. The layout script's log
gives these names (``eco: added`` and ``eco: removed``), and the check
fails an exception that matches no change. The other added cells and the
new and removed nets change nothing that the table keeps, so they are
counted in the check's figures and are not listed. A new synthesis or
placement of the base gives the ties other names, and the check then
names them.

To count the ECO on a placed top before the routed one exists:

.. code-block:: sh

   make eco-placed
   signoff run signoff/xbar_sched_eco.toml --only frozen \
       -D eco=build/eco/xbar_sched/placed -D start=build/xbar_sched/placed

Results
-------

The specification allows 150 cells added or resized and 2% of cells moved,
divided between the levels. The partition is not touched, so the top's
counts are the ECO's. The figures below are from run e3, the ECO on the
routed top of run f6 (``runs/mends_1_1.rst``; runs e1 and e2, on the
layouts of release 1.0, are in ``runs/eco_revision.rst`` and
``runs/fourth_full_pass.rst``):

======================= ======== ==========================================
figure                  run e3   limit
======================= ======== ==========================================
cells_added             25       added and resized together at most 150
cells_resized           0
cells_removed           3
cells_moved             0        2% of the synthesized cells
nets_rerouted           83
======================= ======== ==========================================

The counts are those of sign-off's frozen check. The router left no
violation, and the GDS was written. On OpenROAD's
extraction in the ECO script the worst setup slack of the top is +22.8 ps,
as on run f6, and the worst hold slack +10.05 ps. The port registers stay
within 10.4 ps of their mean clock arrival at SS and 9.6 ps at FF (``make
eco-check-targets``), as in run f6. The scan shift passes through every
chain of the routed ECO netlist (``make eco-scan-shift``).

The whole sign-off of the ECO revision in run r2 (``make signoff`` at
commit b2dfdf4) gives SIGNOFF FAIL: 28 checks pass, the mutant check
fails with the base's survivors (23 of 30 caught, against 26), and the
goals check is open on the die area alone, the base's frozen outline. Both
are listed in ``signoff/pending``. Its extraction gives +31.3 ps of setup
and +9.8 ps of hold at worst, the frozen check passes with the clock tree,
ports, pins, outline and placement unchanged, and the ECO's two goals
pass.

In the patched copy the 12 bench runs of its ``design.json`` pass in
Verilator, ``threshold`` among them, and the ``ports`` run fails on RTL
built at revision 0.

The script refuses a database that it must not change. On the routed top
of run f1, which has no ``sum_threshold`` pins, it stops with ``eco: FAIL
u_merge has no pin sum_threshold[0]``, and on its own output, whose pins
are no longer tied, with ``eco: FAIL u_merge/sum_threshold[0] is not held
by one low tie``.
