Crossbar scheduler interface
============================

The scheduler ``xbar_sched`` takes one request from each of 32 input ports per
slot of 8 core cycles and returns one matching of inputs to outputs per slot,
on the grant ports (input order) and on the crossbar-configuration ports
(output order). Configuration and counter readback go over the chip's
register ring. This page gives what you see at every port and register,
with the timing relative to the slot strobe. The algorithm and the
pipeline behind it are in the plan (the specification).

Cycle numbers count from the cycle c0 in which ``slot_start`` and the
requests of a slot are sampled. Slot t+1 starts 8 cycles after slot t, so
c8 of slot t is c0 of slot t+1.

Ports
-----

Channel i of a 5-bit bus is ``[5*i +: 5]``. Every input is sampled on the
rising edge of its clock and every output comes from a register.

================== ====== ===== ======== ===================================================
port               dir    width clock    meaning
================== ====== ===== ======== ===================================================
clk                in     1              core clock, 1.175 GHz (0.851 ns)
rst_n              in     1     async    core reset, active low
ring_clk           in     1              ring clock, 100 MHz, asynchronous to ``clk``
ring_rst_n         in     1     async    ring reset, active low
req_valid          in     32    clk      input i has a cell for ``req_dest[i]`` this slot
req_dest           in     160   clk      requested output of input i
req_parity         in     32    clk      odd parity over valid, dest and parity of input i
slot_start         in     1     clk      high in c0 of every slot
gnt_valid          out    32    clk      input i is granted, held c21 to c28
gnt_port           out    160   clk      output that input i sends to
gnt_parity         out    32    clk      odd parity over valid, port and parity of input i
gnt_ready          out    1     clk      the scheduler accepts slots
xbar_valid         out    32    clk      output o receives a cell, held c21 to c28
xbar_input         out    160   clk      input that output o takes
xbar_parity        out    32    clk      odd parity over valid, input and parity of output o
ring_in_valid      in     1     ring_clk a ring word is present
ring_in_data       in     32    ring_clk ring word
ring_out_valid     out    1     ring_clk a ring word is present
ring_out_data      out    32    ring_clk ring word
scan_en            in     1              scan shift enable (shift mode)
test_mode          in     1              scan test: resets come from their ports
scan_in            in     12             scan chain inputs
scan_out           out    12             scan chain outputs
================== ====== ===== ======== ===================================================

Scan chain 0 is clocked by ``ring_clk``, chains 1 to 7 by ``clk`` in the
top level, and chains 8 to 11 by ``clk`` inside the ``merge_engine``
partition. In the RTL the scan outputs are tied low, and the chains are
stitched in the layout. Hold ``scan_en`` and ``test_mode`` low in
functional mode.

Requests
--------

Requests are sampled only in c0 of a started slot. A request is accepted
when ``req_valid[i]`` is high, its parity is good, input i and output
``req_dest[i]`` are both enabled in the slot's captured enables, and the
slot was started. An accepted request adds one cell to the count
Q(i, dest). A valid request that fails the parity or enable test is dropped
and counted in ``DROP_COUNT``, and a parity failure also sets
``STATUS.request_parity``. A request is not checked and not counted when
``req_valid[i]`` is low, nor in a cycle that is not c0 of a started slot.

Slot strobe and gnt_ready
-------------------------

After a core reset, ``gnt_ready`` is low while the synchronized reset is
asserted and while the 32-cycle zeroing of the counters runs. It then rises
and stays high until the next core reset. ``gnt_ready`` falls, and the
grant and crossbar ports go idle, at the second ``clk`` edge after
``rst_n`` falls. The first ``slot_start`` sampled while ``gnt_ready`` is
high starts slot 0 in that cycle, with no error. From then on a slot
starts every 8 cycles, whether or not ``slot_start`` is high in its c0 (a
missing strobe is not an error).

A strobe in a cycle that is not c0 (out of phase) does the following:

* sets ``STATUS.strobe_error`` (sticky);
* abandons every slot whose c21 falls after the cycle that follows the
  strobe. An abandoned slot presents no grants and makes no decrement.
  If its c14 is the cycle after the strobe or later, it also leaves the
  permutation unchanged. Its first-iteration accepts move the fallback's
  pointers only if the strobe comes after its c16;
* starts no slot in that cycle. Its requests are not accepted and not
  counted. Slots start again 8 cycles later and every 8 cycles after that.

Requests accepted in an abandoned slot stay counted. Their cells are
granted by later slots, because counts, weights and the non-empty map are
decremented only for grants that reach the ports, and every slot runs at
least one fallback iteration.

Grants
------

The grants of slot t appear in c21 and hold for 8 cycles, to c28 (c20 of
slot t+1). Outside a slot's grant window, and in the grant window of an
abandoned or unstarted slot, every ``gnt_valid`` and ``xbar_valid`` is low,
with port and input fields zero and parity set.

``gnt_valid[i]`` and ``gnt_port[i]`` = o exactly when ``xbar_valid[o]``
and ``xbar_input[o]`` = i. An input or output appears at most once in a
matching. A grant is issued only on a VOQ whose count is at least 1 at the
time of its decrement, so over any interval the grants for a pair never
exceed the accepted requests for it. A disabled input or output is never
granted.

Because the issue of slot t-1 already counts the requests of slot t, a
request can be granted by the slot before its own, 13 cycles after it is
sampled.

The request-to-grant latency is 21 cycles: from the c0 in which a slot's
requests are sampled to the first cycle (c21) of that slot's grants. A
cell's queueing delay is not part of this figure. One matching is issued
every 8 cycles.

Register ring
-------------

The ring node of this block passes every ring word on with one
``ring_clk`` cycle of delay, and answers the frames addressed to it.
A frame is two words on consecutive valid cycles: a header, then a data
word. At most 15 idle ring cycles may separate the two. Valid words always
come in pairs, and the node counts them as headers and data words. The
node's reset passes a two-stage synchronizer, so the node leaves reset at
the second ``ring_clk`` edge after ``ring_rst_n`` rises, and the first
frame may start at the third edge, the first ring cycle after its reset
ends.

Header word:

======== ========== ==========================================================
bits     field      meaning
======== ========== ==========================================================
31:30    op         0 none, 1 write, 2 read, 3 read response
29:24    node       node address; this block answers to 6'h15
23:20    status     set by the node that answers (see below); 0 on the way in
19:16    reserved   passed on unchanged
15:0     address    register address
======== ========== ==========================================================

Status codes:

===== ========= ===========================================================
code  name      meaning
===== ========= ===========================================================
0     none      not answered
1     done      write taken, or read data in the data word
2     busy      a transfer is in progress; send the frame again
3     pending   a read was started; send the same read again for its data
4     error     the core is in reset or zeroing, or the address is unknown
===== ========= ===========================================================

A frame for another node, one whose status is not zero, or one with op 0
or 3 passes unchanged. The data word passes unchanged except in a read
answered ``done``. A write to an idle node with the core ready is answered
``done`` and starts a transfer into the core. A read of an address with no
data held starts a transfer and is answered ``pending``. When the data has
come back, the next read of the same address is answered ``done`` with
op 3 and the data in the data word, and the held data is then dropped. A
read sent again before its data has come back is answered ``busy``. A read
of another address while data is held drops it and starts the new read,
and a write to the held address drops it too. Any frame that needs a
transfer while one is in progress is answered ``busy``. A write to an
unknown or read-only address is answered ``done``, runs a transfer like
any write, and changes nothing. A read of an unknown address is answered
``pending``, and the read sent again ``error``.

The node crosses into the core domain with a four-phase handshake. The
address and write data stay stable from the request until the
acknowledge. The core's read data and status hold from the acknowledge
until the core's next answer, and a core reset does not clear them, so the
node takes either the whole answer from before a core reset or none of it.

While its reset is asserted, the node still passes every word and counts
headers and data words, but it answers nothing, starts no transfer and
drops any read data it holds. A frame for this node whose header arrives
then passes unchanged, with status 0. A frame that a ring reset cuts stays framed, because its data
word is counted as one whether it arrives during the reset or after it,
and the data word of a read answered ``done`` before the reset still
carries the read data. In reset the node also takes a valid word that
follows 16 or more idle ring cycles as a header, which is how it finds the
framing at power-up.

A ring reset alone does not stop a transfer that has been requested, which
completes in the core. A write answered ``done`` is requested at the
``ring_clk`` edge that samples its data word, even when a ring reset takes
effect at that edge, so it lands. If the reset takes effect before the
data word arrives, the write does not land, because the node starts no
transfer after its reset for a header that it answered before. After its
reset the node starts no transfer until the synchronized acknowledge is
low.

A core reset ends any transfer, and while the core is in reset or zeroing
the node answers every write and read with ``error`` and holds nothing.
The node learns that the core is ready through a synchronizer, so a frame
up to three ring cycles after ``gnt_ready`` rises can still be answered
``error``. A write in the first three ring cycles of a core reset can be
answered ``done`` and not land, and a read in those cycles can be answered
``pending``, or ``done`` with data read before the reset.

Registers
---------

Every register is in the core domain. Fields not listed read 0, and
writes to them are ignored.

======= ============== ===== ============ ======================================================
address name           type  reset        fields
======= ============== ===== ============ ======================================================
0x0000  ID             RO    0x5C4D0001   block identifier
0x0001  CONTROL        RW    0x3          [2:0] fallback iterations to run; the slot runs
                                          max(1, min(value, FALLBACK_ITERATIONS)), so 0
                                          runs one as 1 does
0x0002  INPUT_ENABLE   RW    0xFFFFFFFF   bit i enables input i
0x0003  OUTPUT_ENABLE  RW    0xFFFFFFFF   bit o enables output o
0x0004  STATUS         RW1C  0            [0] strobe_error, [1] saturation, [2] counter_parity,
                                          [3] request_parity (all sticky); [8] ready (RO)
0x0005  DROP_COUNT     RW    0            [31:0] number of dropped requests, saturating; a write
                                          clears it
0x1000+ COUNTER        RO    0            address 0x1000 + 32*i + o: [19:0] Q(i, o),
                                          [31] parity error in this read
======= ============== ===== ============ ======================================================

The CONTROL, INPUT_ENABLE and OUTPUT_ENABLE values that a slot uses are
the ones held in its c0. They travel with the slot, so a write never
splits a slot.

A transfer reaches the core within 40 core cycles of the ring edge that
samples its data word: a write lands, and a counter read is served at the
next phase 3 (phase k is cycle ck of any slot, the phase counter runs also
while no slot is started, and an out-of-phase strobe's cycle is phase 0).
A counter read returns the count after every update committed before the
cycle in which it is served, so a read of a count that is being updated
returns either the old or the new value.

Where requests meet
-------------------

=========================================================== ==================================================
case                                                        outcome
=========================================================== ==================================================
two accepted requests for one output in one slot            both counted; the heavier, then the one nearer the
                                                            tie pointer, is the arrival edge
increment and decrement of one VOQ in one slot              both applied, in the order of the update table in
                                                            the plan; the count never goes below zero
readback of a count being updated                           old or new value (order free)
ring write landing mid-slot                                 takes effect from the next slot's c0
strobe out of phase                                         see Slot strobe; sticky ``strobe_error``
strobe during reset or zeroing                              ignored
count at 0                                                  the edge is empty: never issued, never decremented
count at 2^20-1                                             an increment leaves it unchanged and sets
                                                            ``STATUS.saturation``
bad request parity                                          dropped, counted, ``STATUS.request_parity``
bad counter parity on a read                                value used as read, ``STATUS.counter_parity``
disabled input or output                                    requests dropped and counted; its VOQs weigh 0 and
                                                            count as empty; never granted; counts kept
ring write and counter readback in one slot                 both served; the readback waits for phase 3
=========================================================== ==================================================
