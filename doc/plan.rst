Crossbar scheduler specification
================================

The scheduler serves a 32-port cell switch. Every slot of 8 core cycles it
takes one request from each input, keeps a 20-bit virtual output queue
(VOQ) count Q(i, o) for each of the 1,024 input-output pairs, and issues
one matching. The matching algorithm is SERENA (D. Shah, "Randomization and
Heavy Traffic Theory: New Approaches to the Design and Analysis of Switch
Algorithms", Stanford, 2004, Chapter 3). This page defines the algorithm
exactly as built, and the reference model follows this page.

The block is built in ASAP7 at 1.175 GHz (0.851 ns) in two levels: the top
``xbar_sched`` and the hardened partition ``merge_engine``, which holds the
slot loop. The ports and registers are in the interface page.

Algorithm as implemented
------------------------

S(t) is the permutation held after slot t (input i to output S(i)), A'(t)
the arrival permutation of slot t, and en_in, en_out the enables captured
in c0 of slot t. A VOQ (i, o) is *masked* in slot t when input i or output
o is disabled in that slot. A masked VOQ weighs 0 and counts as empty in
every step below. Its stored count is not changed.

1. Arrival matching. An accepted request of input i for output d adds one
   to Q(i, d), unless the count is 2^20-1. Its weight w(i) is the count
   read for it (see Counter updates) plus that increment, so 2^20-1 at
   saturation. Output d goes to
   the requesting input with the largest w. Between equal weights, it goes
   to the input first at or after the tie pointer P, that is the smallest
   (i - P) mod 32. P is the number of slots started since reset before
   slot t, mod 32, so slot 0 uses P = 0.
   The winners form a partial matching A(t).
2. Completion. The inputs without an arrival edge, in increasing index,
   are paired with the outputs without one, in increasing index. The
   result A'(t) is a full permutation.
3. Merge. p(i) = A'^-1(S(t-1)(i)). The cycles of p partition the inputs,
   and each cycle is named by its lowest input, the leader l. For input i,
   ws(i) is the weight of edge (i, S(t-1)(i)) and wa(i) that of
   (i, A'(i)), both from the merge view of the update table, and 0 where
   the edge is masked. For every cycle,
   F(l) = sum over its inputs of (ws(i) - wa(i)) - 1. The cycle takes its
   A' edges if F(l) < 0, that is when W_A >= W_S, and otherwise keeps its
   S edges. The result is S(t). An input with A'(i) = S(t-1)(i) forms a
   cycle of its own with F = -1, and keeps its edge.
4. Issue of S edges. The edge (i, S(t)(i)) is issued when it is not masked
   and its count W(i), after the decision (the weight view of the update
   table), is at least 1. Inputs and outputs of the other edges are free.
5. Fallback. Among free enabled inputs and free enabled outputs, the
   request matrix is R(i, o) = M(i, o), the non-empty map of slot t.
   The slot runs max(1, min(n, FALLBACK_ITERATIONS)) iterations of iSLIP,
   where n is the slot's ``CONTROL[2:0]``, so 0 runs one iteration as 1
   does. At least one always runs, because a cell that is no arrival,
   completion or S edge is reached only by the fallback. In each
   iteration, every unmatched output with requests from unmatched inputs
   grants the one with the smallest (i - g(o)) mod 32, and every unmatched
   input with grants accepts the one with the smallest (o - a(i)) mod 32.
   In the first iteration only, an accept of (i, o) sets g(o) to i + 1
   and a(i) to o + 1, mod 32. The pointers reset to 0.
6. Grants. The issued matching of slot t is the issued S edges plus the
   fallback matches. Each issued edge takes one from its count. The
   permutation register holds S(t), not the issued matching.

The ECO revision changes step 3 only: a cycle takes its A' edges when
F(l) + t < 0, with t = max(1, m) and m in {0, 1, 2, 4} from a 2-bit
``CONTROL`` field (codes 0 to 3), captured in c0 like the other fields.
Equal weights then keep S, and m = 0 and m = 1 behave alike.

Counter updates
---------------

Each count is updated by read-modify-write in its macro. An update is
*committed* in the cycle of its read. Every read, whatever its kind, sees
exactly the updates committed in earlier cycles, because the macro's read
data is corrected by the writes that have not landed yet (forwarding of the
whole 46-bit word, from the two writes in flight). A write-back is always
the forwarded stored word plus its own change, never a view.

Updates and reads of slot t, for input i (an odd input is one cycle after
an even one in every row):

==================== ================ ============== ======================================
event                cycle (even/odd) written        what it is
==================== ================ ============== ======================================
INC(t)               c1 / c2          c3 / c4        accepted request of slot t, +1
request read         c1 / c2                         the read of INC(t); w(i) = read + 1
completion read      c7 / c8                         Q(i, A'(i)) for the merge
DEC(t-2) commits     c5 / c6          c7 / c8        grants of slot t-2 (c21/c22 of t-2)
INC(t+1) commits     c9 / c10         c11 / c12      requests of slot t+1
DEC(t-1) commits     c13 / c14        c15 / c16      grants of slot t-1
decision             c14                             S(t), W(i) loaded
DEC(t) commits       c21 / c22        c23 / c24      grants of slot t, -1
readback             phase 3                         ring counter read
==================== ================ ============== ======================================

What each view of slot t contains, as sets of committed updates:

===================================== ============================ ===============================
view                                  increments                   decrements
===================================== ============================ ===============================
request weight w(i) (before its own)  INC(<= t-1)                  DEC(<= t-3)
merge weights ws(i), wa(i)            INC(<= t)                    DEC(<= t-2)
issue weight W(i) after decision      INC(<= t+1)                  DEC(<= t-1)
non-empty map M(t)                    INC(<= t+1)                  DEC(<= t-1), DEC(t-1)
                                                                   fallback grants as empty
===================================== ============================ ===============================

The merge view is what the completion reads of slot t see, so ws and wa
come from the same moment. W(i) is exact at the decision. Between the
decision of slot t and DEC(t), only increments commit, so an issued S
edge always has a count of at least 1 when it is decremented.

The weight register
~~~~~~~~~~~~~~~~~~~

The partition keeps, for each input, W(i) = Q(i, S(i)) and the candidate
CA(i) = Q(i, A'(i)) of the slot in its pipeline. Neither is read from the
macro in the loop. The top sends the partition every slot's accepted
requests (the INC bundle) and every slot's grants as presented (the DEC
bundle), and the partition applies them:

* CA(i) is loaded from the completion read at the end of c10;
* ws and wa are taken from W and CA before the end of c11;
* the INC bundle of slot t+1 is registered at the partition's boundary at
  the end of c11 of slot t (c3 of slot t+1) and applied to W and CA at the
  end of c12 (c4 of slot t+1), saturating at 2^20-1;
* the DEC bundle of slot t-1 is applied at the end of c14 of slot t (c22
  of slot t-1), together with the decision, which loads
  W(i) from CA(i) where the cycle takes A' and keeps it otherwise.

The bundles are applied whether or not a slot is in the partition's
pipeline, so W stays exact through abandoned slots and realignment.
CA is meaningful only from c11 to c14 of a slot in the pipeline, and
never goes below zero. A ``merge_abandon`` in the cycle of ``merge_start``
cancels that slot.

The non-empty map
~~~~~~~~~~~~~~~~~

The map M holds one bit per VOQ at the top. It is updated once a slot, at
the end of c14 of slot t, and read by the fallback of slot t in c15. For
each input i, in this order (the last that applies wins):

1. the bit of the edge granted to i in slot t-2 takes the result of its
   decrement (new count not zero), from the macro's read-modify-write;
2. the bit of the edge granted to i in slot t-1 takes the partition's
   ``dec_nonzero(i)``: set when that edge is i's S edge and W(i) >= 2
   before the decrement. A fallback grant of slot t-1, whose new count is
   not known in time, is cleared;
3. the bit of the accepted request of i in slot t+1 is set.

Each rule uses the bundle of its own slot, applied at its own fixed delay,
so the map stays conservative also across abandoned slots. A bit is never
set unless the count is at least 1 when the fallback's decrement commits.

Slot pipeline
-------------

========= ================================================================
cycle     work
========= ================================================================
c0        port registers; enables and CONTROL captured
c1-c3     parity and enables; request reads (even c1, odd c2); increments;
          INC bundle to the partition (c3)
c4-c6     pairwise weight compare, A(t), completion; A'(t) and A'^-1(t)
          registered at the end of c6
c7        p = A'^-1 o S(t-1); completion reads (even c7, odd c8)
c8-c11    cycle labels by pointer jumping (five rounds); differences
          e(i) = ws(i) - wa(i)
c12-c13   masked cycle sums
c14       decision; S(t), S^-1(t), W and the issue flags loaded; map update
c15-c20   fallback, two cycles an iteration (grant, accept)
c20       grant and crossbar registers loaded
c21       grants at the ports; DEC reads (even c21, odd c22)
========= ================================================================

The slot loop runs from S(t-1) in c7 to S(t) at the end of c14, exactly 8
cycles. It uses no macro read: the inverse of the previous permutation is
replaced by A'^-1, which is ready before the loop needs it, and the S-edge
weights come from W. Labels use pointer jumping on p. Each possible leader
l has one masked sum over the inputs i >= l, since a leader is the lowest
input of its cycle. Each e(i) is 21-bit signed, and each sum is a
carry-save tree of up to 32 terms sign-extended to 26 bits, with the
constant -1, a carry-propagate adder, and a threshold row in columns 0 to
2 (``threshold``, loaded at the end of c7 from the partition's
``sum_threshold`` pins, which the top holds at zero). The ECO drives those
pins with t, so that it adds no adder and no partition pin. Only the sign
of F(l) is used.

The fallback runs FALLBACK_ITERATIONS iterations from c15; the grant
registers load at the end of c20 whatever the count. FALLBACK_ITERATIONS
is a parameter of the top, from 1 to 3. Four iterations would end at c22
and break the 22-cycle latency limit. Each level must stay under 105,000
synthesized cells, since one sign-off level fits about 110,000 on the
build machine. The first synthesis gave the top 123,435 cells at three
iterations, 116,685 at two and 92,336 at one, and the partition 89,431
(the record of that synthesis is in the runs), so FALLBACK_ITERATIONS is 1.

Levels and the partition boundary
---------------------------------

=================== =============================================================
level               contents
=================== =============================================================
``merge_engine``    p, labels, differences, masked sums, decision, S, S^-1, W, CA
``xbar_sched``      every other unit, the 16 macros, and the partition as ``u_merge``
=================== =============================================================

Every signal across the boundary comes from a register on one side, and
the partition registers its inputs at its edge before any deep logic: the
INC bundle, the A' copy it uses from c8, and its reset. Only ``cand_input``
(the loop's entry in c7, one 32:1 multiplexer), the candidate counts, the
DEC bundle (one 5-bit compare) and ``merge_abandon``, which must stop a
decision in its own cycle, reach logic directly.
The partition's ports, with the cycle in which each is valid (slot t), are:

================== ===== ====== ========== ===================================================
port               dir   width  valid      meaning
================== ===== ====== ========== ===================================================
clk                in    1                 core clock
rst_n              in    1                 synchronized core reset, used synchronously
merge_start        in    1      c7         slot t enters the partition
merge_abandon      in    1      any        the slot in the partition makes no decision
cand_port          in    160    c7-c14     A'(t)
cand_input         in    160    c7-c14     A'^-1(t)
cand_count         in    640    c10-c17    Q(i, A'(i)) from the completion reads
slot_en_in         in    32     c7-c14     slot t's input enables
slot_en_out        in    32     c7-c14     slot t's output enables
sum_threshold      in    3      c7         threshold row of every sum; 0 in this revision
inc_apply          in    1      c3         INC bundle of slot t present
inc_valid          in    32     c3         accepted requests of slot t
inc_dest           in    160    c3         their outputs
dec_apply          in    1      c21        DEC bundle of slot t present
dec_valid          in    32     c21        grants of slot t as presented
dec_port           in    160    c21        their outputs
perm_port          out   160    c15-c22    S(t)
perm_input         out   160    c15-c22    S^-1(t)
perm_issued        out   32     c15-c22    input i's S edge is issued
perm_out_issued    out   32     c15-c22    output o's S edge is issued
dec_nonzero        out   32     c22        for the DEC bundle of slot t (map rule 2)
scan_en            in    1                 scan shift enable
scan_in            in    4                 scan chains 8 to 11
scan_out           out   4                 scan chains 8 to 11
================== ===== ====== ========== ===================================================

A slot's bundles are applied by their own strobes (``inc_apply``,
``dec_apply``), whether or not ``merge_start`` was given for that slot.

Budgets
~~~~~~~

Each crossing path is split between the levels. An input of the partition
leaves a top register and gets 0.20 ns of the cycle outside; an output of
the partition leaves a partition register and gets 0.45 ns outside, except
``perm_issued`` and ``perm_out_issued``, which feed the first fallback
grant in c15 and get 0.60 ns outside. The budgets bind the partition's
own sign-off. The partition's views carry its real arcs, so the top times
each crossing path whole, and flat timing of both routed levels checks the
sum.

Clocks, resets and modes
------------------------

================ ========== =============== ============================================
clock            port       period          use
================ ========== =============== ============================================
``clk``          clk        0.851 ns        scheduling logic, the macros, the partition
``ring_clk``     ring_clk   10 ns           ring node; asynchronous to ``clk``
================ ========== =============== ============================================

In shift mode both clocks run at 10 ns. Each domain has its own active-low
reset (``rst_n``, ``ring_rst_n``), asserted asynchronously and released
through a ``reset_sync``; when ``test_mode`` is high the reset comes from
its port. Every other flop uses a synchronous reset or none, because no
ASAP7 scan flop has an asynchronous reset.

A core reset alone clears the scheduler, sets S and S^-1 to the identity,
clears W, the map and the pointers, zeroes every counter word (32 cycles),
and leaves the slot timer unaligned, so the first strobe after
``gnt_ready`` rises starts slot 0 without an error. A ring reset alone
leaves scheduling and the configuration running.

The ring node crosses into the core domain with a four-phase handshake of
synchronized request and acknowledge. The node's address and write data
have no reset and stay stable from its request until the acknowledge. The
core's read data and status have no reset either, and hold from the
acknowledge until the core's next answer. The node loads them only while
its synchronized acknowledge is high, so it takes either the whole answer
from before a core reset or none of it. After a core reset the core
answers no request until it has seen the request low, because a request
from before the reset may already have its answer. The node drops such a
request once it sees the core not ready.

Clock gates (``clock_gate``, ICGx1 with SE on ``scan_en``) gate the
registers that load once a slot (A', the candidate counts, the grant
registers) and the configuration registers.

Clock tree
~~~~~~~~~~

Each level builds its own tree for ``clk`` after placement, and the top a
second one for ``ring_clk``. The trees use SLVT buffers (BUFx12f at the
root, BUFx4 to BUFx12f below), are estimated with M5's wire values and
route on M4 and above. Skew is held to 20 ps and the slew at register clock
pins to 55 ps, inside the sign-off's 30 ps window for port registers and its
60 ps clock slew limit. The counter macros are sinks of the top's tree like
its registers.

The partition's tree is inside its views, so the top's tree reaches the
partition's ``clk`` pin earlier than its own registers by the partition's
insertion delay, which keeps the two levels' registers in step. The views
must be timed on the partition's extracted wires: timed without them, the
insertion delay read 80 ps short at SS and the outputs' clock-to-output arcs
up to 210 ps short, and the top's tree then clocked the partition's
registers about 90 ps after its own. The port
budgets of both levels count from each level's mean register arrival, so
they hold for the tree as built.

The counter macros need 50 ps of hold at their inputs at every corner, more
than a register's clock-to-output covers. Hold repair pads those inputs
with delay cells (HB1 to HB4), which are free for hold repair only.

Scan
~~~~

Every flop but the synchronizers' first stages is on a chain, and no chain
mixes clocks. Chain 0 is the ring domain, chains 1 to 7 the top's core
domain and chains 8 to 11 the partition's.

Memories
--------

Macro k (k = 0 to 15) is a ``fakeregfile_32x46`` behind ``counter_ram``.
Word o holds Q(2k, o) and its parity in bits 20:0, and Q(2k+1, o) and its
parity in bits 41:21; bits 45:42 are written 0. The parity bit makes the
21 bits even. Both macro clocks are ``clk``. A read takes its address in
cycle c and gives the word in c+1. A write takes address, data and mask in
cycle c and lands at the end of c. The project's model of the macro
returns X for a read of a word written in the same cycle, so the forwarding
replaces such a read entirely.

The read port follows a fixed schedule by slot phase (phase k is cycle ck
of a slot, and the phase counter runs also when no slot is started):

===== ==================================== ==============================
phase read                                 write (2 cycles after its read)
===== ==================================== ==============================
0     completion read, odd input (c8)      DEC, odd input (c24)
1     request read, even input (c1)
2     request read, odd input (c2)
3     ring counter readback                INC, even input (c3)
4     free                                 INC, odd input (c4)
5     DEC read, even input (c21)
6     DEC read, odd input (c22)
7     completion read, even input (c7)     DEC, even input (c23)
===== ==================================== ==============================

An abandoned slot makes no completion or DEC reads. A slot's INC reads
always happen, and no slot starts at an out-of-phase strobe, so no two
reads ever meet in one cycle. The zeroing writes every word of every macro
once, in 32 cycles, with no reads.

Floorplan
---------

The outline is an L: a rectangle W x H with the management processor's
notch, 0.4 W by 0.6 H, at the north-east corner. The notch has a hard
placement blockage and routing blockages on M1 to M9, and no grid. The L
is sized for 56% utilization of cells, taps and macros at the first
floorplan, and fixed at RTL freeze.

The partition holds about half of the logic, so where it stands decides
whether the top's logic is one region or several. It stands at one end of
the L, in the west leg above the south leg and reaching down into the elbow,
with channels on every side, and the top's logic fills the rest of the L as
one connected region: the south leg, the elbow under the partition and a
strip along the west edge. The 16 macros stand in four groups of four along
the west edge and under the partition's south-west corner, ordered by port
pair from south to north like the west-edge pins, mirrored (MY) so that
their pins face east, with logic rows between the groups. The arrival
matcher lies beside the counters, the fallback matcher and the grant and
crossbar registers in the elbow and the south leg, and the ring node at the
north end of the west strip. These positions are a starting point and are
changed from the density and congestion maps; the run records give the
positions used.

The partition's candidate counts (``cand_count``) enter on its west edge,
facing the counters. A' and the slot's enables enter on the west part of its
south edge, from the arrival matcher. Each input's INC and DEC bundles, its
map flag (``dec_nonzero``), S, S^-1 and the issue flags use the rest of the
south edge (inputs 0 to 15) and the foot of the east edge (16 to 31), because
their other ends (the accept, grant and map registers and the fallback)
stand in the top's south leg and elbow. On the west edge they cost about
270 um of wire round the partition and missed flat timing by 139 ps.

The west strip is 45 um wide. At 30 um the wires between the counters and
the partition's west pins overflowed routing along the partition's west
edge. Cells other than buffers are kept 3 um away from the partition's west
and south edges, where its pins are.

Requests and grants are on the west edge in port order, port 0 at the south
end and each port's request pins beside its grant pins; the strobe and the
crossbar configuration on the south edge in output order; the ring, the
ring clock and reset, and the test ports on the north edge of the west leg.

Signals route on M2 to M7 at the top and on M2 to M5 in the partition,
which is one layer below its limit, so that the top can cross the
partition on M6 (horizontal) and M7 (vertical). M1 carries only the cells'
pins and the rails, because router wires on M1 over a cell's V0 break the
rule V0.M1.AUX.3. The grid has M1 and M2 rails, M5 and M6 straps, and at
the top M7 straps and an M8/M9 mesh; the partition's
grid ends in M7 straps, its power pins, which the top's M8 reaches by vias.
The grid is fed at the chip's bumps on M9 (see "Power and IR drop"). Static
IR drop is at most 3% per rail, shared as 2.0% at the top and 1.0% in the
partition.

Power and IR drop
-----------------

Each counter macro counts 1.5 mW in power and IR analysis. The macro's
Liberty view also charges about 1.3 pJ a clock transition, about 6.3 mW a
macro at this clock, so power and IR read a run-time copy of that view
without its internal power, made by a committed script, and sign-off adds
the 1.5 mW.

The grid is fed at the chip's bumps, which stand over the block on M9.
Until the chip's bump map is known, the analysis assumes the array below.
A bump whose pad would reach past the die or over the notch is left out.

===================== ============================================================
quantity              assumed value
===================== ============================================================
bump pitch            50 um in x and in y, on each rail
bump pad              16 um by 16 um
VDD bumps             centres at (25 + 50 i, 25 + 50 j) um from the die's
                      south-west corner
VSS bumps             25 um east and 25 um north of the VDD bumps
===================== ============================================================

Each bump feeds the M9 straps of its own rail whose centre lines pass under
its pad, over the length that the pad covers and never along the whole
strap. Sign-off takes each such segment at its vias to M8, where the
solver's nodes lie. ``flow/bump_sources.py`` writes these feed points from
the top's DEF into ``signoff/xbar_sched.power.toml``, which the top's
configuration includes. You must write that file again whenever the outline
or the M8 and M9 straps change.

The top's M8 and M9 straps repeat every 5.4 um on each rail, 1.6 um wide
on M8 and 1.7 um on M9, from 2.2 um inside the core's south-west corner.
At this pitch and offset every bump pad covers two or three straps of its
own rail in each direction. With straps every 10.8 um most VSS pads covered
one strap each way, and the VSS drop at the counter macros in the
south-west corner, about 40 um from the nearest VSS bump, was 4.1% against
the top's 2.0%.

The M8 pitch equals the M6 pitch, so every M8 pair lies between two M6
pairs, where the stacks from the M5 straps up to M8 clear the M6 straps.
Each stack has one column of eight cuts at 78 nm pitch, which keeps the V6
cuts 45 nm apart and the stack's landing on M6 to 0.60 um, under M6's
widest allowed shape of 0.64 um. M7 straps, 0.544 um wide every 10.8 um,
join M6 to M8 between the stacks. On a copy of the first pass's layout
this grid read 1.90% on VSS and 0.91% on VDD, with the partition's current
counted.

The partition is analysed on its own, with its share of 1.0%, and is fed
over its M7 supply pins. The top's M8 straps reach each of these pins every
5.4 um, so feeding the whole pin instead of those vias changes the
partition's drop by a few hundredths of a percent.

The top's IR analysis must see the partition's current too: it takes the
partition's power from the partition's own sign-off run and spreads it over
the partition's M7 supply pins. You can check this in the top's power
report, whose total must include the partition's power. Without it about
45% of the current under the mesh would be missing, and a top drop of 2.0%
would really be about 3.6%.

Sizes and margins
-----------------

============================== ============================================================
quantity                       value and where it comes from
============================== ============================================================
slot                           8 x 0.851 ns = 6.808 ns, 146.9 M matchings/s
cell rate                      32 ports x 256 bytes x 146.9 M = 9.6 Tb/s
count                          20 bits, saturating at 2^20-1 (about 268 MB a VOQ)
difference e(i)                21 bits signed, magnitude at most 2^20-1
masked sum                     26 bits signed: 32 x (2^20-1) + 1 + 4 < 2^25
stage budget                   0.851 ns less 25 ps uncertainty, about 70 ps clock-to-output
                               and 40 ps setup of a scan flop, and 5% derate: about
                               0.66 ns of logic and wire before derating
macro read                     218 ps typical, 240 ps with the 10% derate of a typical-only view
request to grant               21 cycles (c0 to c21); the limit is 22
slot loop                      8 cycles, c7 to the end of c14
macros                         16 x 6.08 um x 16.8 um = 1,634 um2
============================== ============================================================

Outline
-------

The RTL is frozen, and with it the outline. Coordinates are in um from the
die's south-west corner.

============================== ============================================================
item                           value
============================== ============================================================
top die                        299.592 x 278.370 (0 to 299.592, 0 to 278.370), 83,397 um2
top core                       2.160 to 297.432 by 2.160 to 276.210 (5,468 sites by
                               1,015 rows)
notch                          from (179.766, 111.240) to the die's north-east corner, with
                               no cells, wires or grid
partition outline              124.578 x 186.030, core 1.080 inside it (2,267 sites by 681
                               rows), 56% of its core at the floorplan
partition position             south-west corner at (47.184, 82.080), orientation N
west strip, elbow band         45.0 um west of the partition, 79.9 um under it
============================== ============================================================

Both levels' cells, taps and macros (26,130 um2 from the synthesis of the
frozen RTL) fill 41% of the L at the floorplan. The specification starts
the outline at 56%, which is a bounding box of at most 63,600 um2 for this
L. The die is larger because the top's logic routes only when it lies in
one region round a partition that holds half of the cells, and no layout at
the smaller box did so. Three outlines at 251.964 x 251.910 um (63,472 um2)
were laid out after the freeze, each to global routing or beyond:

* The partition at 66% of its core in the west leg, with the strip west of
  it narrowed to the macro columns. The counter macros then stood up to
  170 um from their logic in the elbow band, the top missed by 46 ps after
  repair, and the channel at the partition's south-east corner, where the
  INC and DEC bundles of inputs 16 to 31 enter, overflowed by 14,716
  tracks.
* The partition across the north end of the west leg, with every signal
  pin on its south edge and the macros in the band's south-west corner.
  The band then ran at 62% after placement, logic spilled into the
  channels round the partition, and their wires overflowed over it by
  18,455 tracks.
* As the second, with the partition at 66% so that the band is 97 um tall,
  the channel east of the partition kept free of logic, and placement's
  buffering left until cells had nearly settled. Global routing overflowed
  by 7 tracks, but after repair by 15,639, and detailed routing still had
  124,613 violations at its third iteration.

The outline above, declared at fe09e70, therefore stays. Its figures and
the three attempts are in the run records, and the die area stays open
against the specification's 56%.
