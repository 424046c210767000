Crossbar scheduler integration
==============================

``xbar_sched`` is an L-shaped hard block for the switch chip. It takes one
request from each of 32 input ports every slot of 8 core cycles and returns
one matching on its grant and crossbar configuration ports. You configure
it and read its counters over the chip's register ring. The block holds one
hardened partition, ``merge_engine`` (instance ``u_merge``), whose layout
is part of the block's GDS.

Two revisions are delivered. The base revision is the frozen design. The
ECO revision changes one rule of the merge, adds a 2-bit field to
``CONTROL`` and reads 1 in the revision field of ``ID``, with the same
outline, pins, clock tree and partition (see "Registers" below). Both have the same views and the same integration
rules, so this page holds for both unless it names a revision.

This page tells you how to place, connect, clock, reset and power the
block. What each port and register does is in the *Crossbar scheduler
interface*, and the algorithm and pipeline behind it in the *Crossbar
scheduler specification*.

Hand-off views
--------------

``make handoff`` builds the views of both revisions from their routed
databases into ``build/handoff/base`` and ``build/handoff/eco``. Nothing
in these folders is kept in the repository. ``make handoff-base`` builds
the base revision alone. The views of release 1.0 were built this way,
and each revision's set took about 1.7 GB. Those of release 1.1 were not
built.

=================================== ==========================================================
file                                contents
=================================== ==========================================================
``xbar_sched.gds``                  the block's layout, with the partition's GDS merged in
``xbar_sched.lef``                  the abstract: pins, and obstructions over the L on every
                                    layer up to M8 (see "Outline")
``xbar_sched_ss.lib``,              timing models of the block at SS, TT and FF, functional
``_tt.lib``, ``_ff.lib``            mode, each written in a session with that corner alone
``xbar_sched.v``                    the routed netlist, with ``u_merge`` as an instance of
                                    ``merge_engine``
``xbar_sched_ss.spef``,             parasitics of the top level's routed wires
``_tt.spef``, ``_ff.spef``
``xbar_sched_func.sdc``,            the block's constraints of each mode, as the block was
``xbar_sched_shift.sdc``            closed and signed off with them
``merge_engine.lef``, ``.gds``,     the partition's own abstract, layout, netlist, timing
``.v``, ``_ss.lib`` and so on,      models and parasitics, for flat timing and for LVS by
``_ss.spef`` and so on              level
``manifest.txt``                    the routed folders and commit that the views came from,
                                    and a checksum of each file
``logs/``                           the log of each view-writing session
=================================== ==========================================================

The kit gives one set of extraction rules, so the three SPEF files of a
level hold the same wires. They can differ in the last digit of a value,
because the extraction runs in several threads.

The timing models count the clock tree inside the block, so the model's
clock pin arcs include the insertion delay. They are written without a
driving cell on the ports, because your cells drive them. The models leave
out the block's exceptions that name a ``-through`` or ``-to`` point, among
them the cut from the reset ports to the registers' data pins, so a model
checks ``rst_n`` and ``ring_rst_n`` against ``clk`` more tightly than the
block's own constraints do.

Use the SDC files when you time the routed netlist flat, with each level's
SPEF (the partition's under ``u_merge``). They source the sign-off
command's SDC helper (``/opt/signoff/sdc.tcl``), whose ``at_mean_arrival``
refers every port budget to the mean clock arrival of the block's registers
on the built tree (see "Port budgets"), so your timer needs that file too.
Timed so, flat, from the hand-off netlists and SPEF of run f4 in functional
mode at SS, the block met setup by 20 ps and hold by 26 ps, and the paths
across the partition's boundary by 67 ps (setup) and 124 ps (hold).

Outline and pins
----------------

The outline is a rectangle less the management processor's notch at its
north-east corner. The notch is 0.4 of the width by 0.6 of the height, and
the block keeps it free of cells, wires and supply straps on every layer.
The abstract closes each layer up to M8 over the L only, so your router and
placer can use the notch. The kit has no overlap layer, so the LEF's size
is the bounding box, and your placement must let the management processor
sit inside that box.

The figures below come from the floorplan script and its settings, which
hold the outline of run f3, and were read back from the abstract of run f4.
They are those of the specification's section "Outline". Coordinates are in
um from the die's south-west corner.

============================== ================================================================
item                           value
============================== ================================================================
bounding box                   299.592 x 278.370 (5,468 sites by 1,015 rows in a core 2.16
                               inside)
notch                          from (179.766, 111.240) to the north-east corner
partition ``u_merge``          124.578 x 186.030, south-west corner at (47.184, 82.080), R0
signal layers                  M1 to M7; M8 and M9 hold the supply grid only
============================== ================================================================

Every signal pin lies on the die's edge. The pins of one edge are spread
evenly over its stretch in the order given, starting at the end named
first.

=========== ========= ====================== ===============================================
edge        layer     stretch                order
=========== ========= ====================== ===============================================
west        M4        y from 2.16 to 172.88, for port p from 0 to 31: ``req_valid[p]``,
                      south to north         ``req_dest[5p+4:5p]`` (bit 0 first),
                                             ``req_parity[p]``, ``gnt_valid[p]``,
                                             ``gnt_port[5p+4:5p]``, ``gnt_parity[p]``;
                                             ``gnt_ready`` after port 15
south       M5        x from 2.0 to 297.592, for output o from 0 to 31: ``xbar_valid[o]``,
                      west to east           ``xbar_input[5o+4:5o]`` (bit 0 first),
                                             ``xbar_parity[o]``; ``slot_start``, ``clk``
                                             and ``rst_n`` after output 15
north       M5        x from 2.0 to 177.766, ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
                      west to east           ``ring_in_data[0]`` to ``[31]``,
                                             ``ring_out_valid``, ``ring_out_data[0]`` to
                                             ``[31]``, ``scan_en``, ``test_mode``,
                                             ``scan_in[0]`` to ``[11]``, ``scan_out[0]`` to
                                             ``[11]``
=========== ========= ====================== ===============================================

The west edge holds 449 pins, the south edge 227 and the north edge 94.
Each port pair's pins face the counter macro that holds its counts, and the
west stretch ends at the top of the macro column. No pins lie on the east
edge or along the notch.

Clocks and resets
-----------------

========== ============ ============= ===================================================
port       frequency    in shift mode use
========== ============ ============= ===================================================
clk        1.175 GHz    100 MHz       the scheduler, the counter macros and the partition
ring_clk   100 MHz      100 MHz       the ring node; asynchronous to ``clk``
========== ============ ============= ===================================================

The two clocks need no phase relation. The block builds its own trees,
and each budget below counts from the mean arrival at the block's own
registers. In run r2 that mean was 303.6 ps after the ``clk`` port at SS.
The timing models carry the insertion delay of the layout they came from,
so you balance your tree to the model's clock arcs and not to this figure.

Each clock domain has its own active-low reset, which asserts at once and
is released through a two-stage synchronizer in the block. Every other
register that has a reset takes it synchronously, so the clock must run
while its reset is low.

To bring the block up, you:

#. hold ``rst_n`` and ``ring_rst_n`` low, with ``test_mode`` and
   ``scan_en`` low and both clocks running;
#. keep ``rst_n`` low for at least 4 ``clk`` cycles, and ``ring_rst_n``
   for at least 20 ``ring_clk`` cycles with ``ring_in_valid`` low;
#. release both, in either order;
#. wait for ``gnt_ready``, which rises after the synchronizer and the
   32-cycle zeroing of the counters, and stays high until the next core
   reset;
#. strobe ``slot_start`` in the cycle in which slot 0 is to start, then
   every 8 cycles.

The first ``slot_start`` sampled while ``gnt_ready`` is high starts slot 0.
Strobes before that are ignored. A strobe out of phase later sets a sticky
error and abandons slots in flight, as the interface page's section "Slot
strobe and gnt_ready" describes. The ring node leaves reset at the second
``ring_clk`` edge after ``ring_rst_n`` rises, and you can send the first
frame at the third edge. While the core is in reset or zeroing, the node
answers the frames addressed to it with ``error``, except in the first
three ring cycles of a core reset and up to three ring cycles after
``gnt_ready`` rises, as the interface page's section "Register ring" gives.

A ring reset alone leaves scheduling and the configuration running. The
ring node passes every ring word through its reset and keeps counting
headers and data words, so frames that pass the block stay whole and
framed. In reset it answers nothing and starts no transfer. A core reset
alone clears the scheduler, its counts and its registers, and ends any
ring transfer into the core. You can reset either domain alone at any
time. The interface page's section "Register ring" says what becomes of a
frame that meets a reset.

Port budgets
------------

The block was closed with the budgets below, each counted from the mean
clock arrival at its registers. An input delay is the part of the cycle
that your logic and wires take before the port, and an output delay the
part that they need after it. The hold budgets are 0 on every port, so an
input may change as early as the block's mean clock edge, and your
registers after an output must meet hold on the block's own
clock-to-output delay. Each input was timed with
a ``BUFx2_ASAP7_75t_R`` driving it, and each output with 4 fF of load.

====================================== ======= ========= ===========================================
ports                                  clock   max (ps)  note
====================================== ======= ========= ===========================================
``req_valid``, ``req_dest``,           clk     340       input
``req_parity``
``slot_start``                         clk     425       input
``gnt_valid``, ``gnt_port``,           clk     340       output
``gnt_parity``, ``gnt_ready``
``xbar_valid``, ``xbar_input``,        clk     470       output, to the far side of the die
``xbar_parity``
``ring_in_valid``, ``ring_in_data``    ring    4,500     input
                                       _clk
``ring_out_valid``, ``ring_out_data``  ring    4,500     output
                                       _clk
``scan_in[0]``, ``scan_out[0]``        ring    4,500     idle in functional mode
                                       _clk
``scan_in[11:1]``, ``scan_out[11:1]``  clk     340       idle in functional mode
``rst_n``, ``ring_rst_n``              none    851       a bound from the port, no hold or removal
                                                         check; 2,000 in shift mode
every port in shift mode               its     2,000     a fifth of the 10 ns shift cycle
                                       clock
====================================== ======= ========= ===========================================

The clock uncertainty is 25 ps for setup and 8 ps for hold, and the derate
is 5% on cells and wires (10% on the counter macros, which have a typical
view only). The setup corner is SS at 0.63 V and 100 C. Hold is checked at
FF too.

Supplies and bumps
------------------

The block has one supply pair, ``VDD`` and ``VSS``, and no power domains.
Its supply pins are the M9 straps of its grid. They run north to south,
1.7 um wide, every 5.4 um on each rail, from 2.2 um inside the core's
south-west corner, and none crosses the notch. The grid reaches down to the
rails through M8, M7, M6 and M5, and into the partition through its M7
supply pins.

The IR analysis of sign-off feeds the grid at bumps over the block, because
the chip's bump map was not known. The specification's section "Power and
IR drop" states this array, and ``flow/bump_sources.py`` turns it into the
feed points that sign-off reads. Your bumps must be at least as dense and
as close to the block as these, or the static IR drop must be analysed
again with your map.

===================== ============================================================
quantity              assumed value
===================== ============================================================
bump pitch            50 um in x and in y, on each rail
bump pad              16 um by 16 um, each feeding the M9 straps of its rail under it
VDD bumps             centres at (25 + 50 i, 25 + 50 j) um from the die's
                      south-west corner
VSS bumps             25 um east and 25 um north of the VDD bumps
left out              every pad that would reach past the die or over the notch
===================== ============================================================

The specification allows 3% of static IR drop on each rail, measured from
the bumps. The drops of the levels add, so the 3% is shared out:

================ ========== ==============================================================
level            IR share   measured at sign-off, run r2
================ ========== ==============================================================
``xbar_sched``   2.0%       VDD 0.91%, VSS 1.89% (at counter macro 0), with the partition's
                            current included
``merge_engine`` 1.0%       VDD 0.20%, VSS 0.20%
================ ========== ==============================================================

The whole 3% is spent inside the block. Any drop in your package, bumps and
chip grid up to the block's M9 straps comes on top of it. Sign-off analysed
power on the testbench's sustained workload at TT, with each counter macro
counted at 1.5 mW, and gave 51.5 mW for the block with the partition in
run r2.

Register ring
-------------

The block is one node of the chip's daisy-chained register ring. It passes
every ring word on with one ``ring_clk`` cycle of delay, in reset too, and
answers the frames addressed to node ``6'h15``. A frame is a header word
and a data word on consecutive valid cycles. The header carries the
operation in bits 31:30, the node in bits 29:24, the status that the node
sets in bits 23:20 and the register address in bits 15:0. The interface
page's section "Register ring" gives the status codes and when a read must
be sent again.

Registers
~~~~~~~~~

Every register is in the core domain.

======= ============== ===== ============ ======================================================
address name           type  reset        fields
======= ============== ===== ============ ======================================================
0x0000  ID             RO    0x5C4D0001   [31:16] block code 0x5C4D, [15:8] revision,
                              (base),      [7:0] 0x01
                              0x5C4D0101
                              (ECO)
0x0001  CONTROL        RW    0x3          [2:0] fallback iterations to run; the block is built
                                          with one, which every value runs, 0 included;
                                          [5:4] threshold code, ECO revision only
0x0002  INPUT_ENABLE   RW    0xFFFFFFFF   bit i enables input i
0x0003  OUTPUT_ENABLE  RW    0xFFFFFFFF   bit o enables output o
0x0004  STATUS         RW1C  0            [0] strobe_error, [1] saturation, [2] counter_parity,
                                          [3] request_parity (all sticky); [8] ready (RO)
0x0005  DROP_COUNT     RW    0            [31:0] dropped requests, saturating; a write clears
                                          it
0x1000+ COUNTER        RO    0            address 0x1000 + 32i + o: [19:0] the count of input
                                          i for output o, [31] parity error in this read
======= ============== ===== ============ ======================================================

The values of ``CONTROL``, ``INPUT_ENABLE`` and ``OUTPUT_ENABLE`` that a
slot uses are those held in its first cycle, so a write takes effect from
the next slot and never splits one.

In the ECO revision, bits 5:4 of ``CONTROL`` choose how much heavier the
arrival edges of a cycle must be to replace the previous matching. Codes 0
to 3 stand for 0, 1, 2 and 4 cells, and the edges win when they are
heavier by max(1, m). The reset value of ``CONTROL`` stays 0x3, so the
field resets to code 0. In the base revision these bits read 0 and writes
to them are ignored. The *Merge threshold ECO* page, section "Register
field", gives the rule in full.

Software tells the revisions apart by the revision field of ``ID``, which
reads 0 in the base revision and 1 in the ECO revision. The *Merge
threshold ECO* page, section "Revision field", describes it.

Scan
----

The block has 12 scan chains, stitched in the layout. Chain 0 is clocked by
``ring_clk``, chains 1 to 7 by ``clk`` at the top level, and chains 8 to 11
by ``clk`` inside the partition. Shift with ``scan_en`` and ``test_mode``
high and both clocks at 100 MHz. With ``test_mode`` high the resets come
straight from their ports. In run f3 chain 0 held 141 flops, chains 1 to 7
about 1,220 each and chains 8 to 11 2,061 to 2,064 each. The ECO revision
adds four flops to chain 7.

Each scan flop passes its inverted output to the next, so a chain's output
is inverted or not according to its length and link inverters. The
hand-off has no scan description file. The project's scan shift check
traces every chain from the routed netlists and shifts through it.

What the chip must provide
--------------------------

* ``clk`` at 1.175 GHz and ``ring_clk`` at 100 MHz, both running through
  every reset, and both at 100 MHz for scan shift.
* ``rst_n`` and ``ring_rst_n`` as in "Clocks and resets", and ``slot_start``
  in phase every 8 cycles from slot 0 on.
* At power-up, ``ring_rst_n`` held low for at least 20 ``ring_clk`` cycles
  while ``ring_in_valid`` stays low, so that the ring node finds the first
  header. A later reset of the ring domain alone may be as short as 2 ring
  cycles and may come at any time, with frames passing.
* ``scan_en`` and ``test_mode`` held low in functional mode.
* Inputs and outputs within the budgets above, with each port's request
  and grant channels met on the west edge in the fabric interface's port
  order.
* ``VDD`` and ``VSS`` at bumps at least as dense as the assumed array, on
  the block's M9 straps, and the chip's own drop kept outside the block's
  3%.
* The management processor in the notch, no wires of yours over the L on
  M1 to M8, and on M9 only your connections to the supply straps.
* The register ring, with the block at node ``6'h15``, and each frame's
  data word within 15 idle ring cycles of its header.

What was not checked
--------------------

* The design is not signed off. In run r2 (release 1.1) the partition
  gives SIGNOFF PASS, and the top misses its die area goal (83,397 um2
  against 63,600 um2) and its mutant check (23 of 30 mutants caught,
  against 26), both listed as pending. The ECO revision misses the same two, also listed.
  The top's utilization over the L stays below the planned 56%.
* The static IR drop rests on the assumed bump array, not on the chip's
  bump map. Dynamic drop was not analysed, and neither was
  electromigration, for which the kit gives no current limits.
* DRC ran on sampled windows of each die, not on the whole die.
* The abstract carries no antenna values, so antenna rules on your wires
  into the block's pins are yours to check.
* The timing models cover the functional mode only. Shift mode is timed in
  the block's sign-off and in flat timing, not in a model.
* Sign-off does not compare a timing model with its layout. Flat timing of
  both routed levels is the project's own check (``make flat-timing``),
  and it passed in run r2.
* The hand-off views themselves were not read into a chip-level design.
  Flat timing of the hand-off netlists and SPEF ran in functional mode at
  SS only. An SDC written out by the timer from the routed top, with the
  partition as its timing model, failed that flat timing by 127 ps, so the
  hand-off carries the constraint files themselves.
* The counter macros are the kit's placeholder register files, with a
  typical timing view only and no layout of their own, so every figure
  that rests on them is an estimate. The closure assumed a read time of
  240 ps at SS (the typical 218 ps with the constraints' 10% derate). The
  table gives flat timing of both revisions at SS in functional mode with
  other read times (run r2, ``make macro-read-time``).

  ============ =========== =========================================
  read time    factor      worst setup from the macros, both revisions
  ============ =========== =========================================
  240 ps       1.1         met (sign-off: +31.3 ps over the whole top)
  283 ps       1.3         -9.4 ps, 1 endpoint
  327 ps       1.5         -53.0 ps, 31 endpoints
  ============ =========== =========================================

  The paths that fail run inside a counter unit, from the macro's read
  data to the write word of the read-modify-write, all in counter unit 11
  at 1.3 times. If your macro's slow-corner read is above about 275 ps,
  these paths do not close at 1.175 GHz as built.
