Design review
=============

The findings below were raised against the architecture plan, the first
three groups before the RTL was written, each with the case that fails. The first group came from the
review of the plan, the second from the review of the two-level split, the
third from a later reading of the plan and the requirements, and the last
from the review of the outline kept after the die area goal. The last
column names the test or run that covers the finding. Where that test has
not run yet, the column says so.

Bench runs are named by their plusargs (``test=drain`` and so on); the
partition test is ``tests/merge_engine_tb.sv`` and the model's own check
is ``tests/model_check.sv``.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One cell for (3, 5) on an idle switch is granted in slot 10. With
       decrements two slots late, slot 11 still reads a count of 1 and
       grants (3, 5) again, so the count wraps to 2^20-1.
     - high
     - Emptiness sees every decrement of the previous slot; an unresolved
       fallback grant counts as empty; no decrement at zero (assertion).
     - ``test=drain`` (single cells and bursts of 1 to 3 with readback,
       also with ``CONTROL[2:0]`` = 0), passing in run r2; the bench's
       grant ledger holds in every run
   * - R2
     - Completion, A'^-1, p and five label rounds in c5 to c7 need about
       3 ns against 2 ns, so the loop would take 10 cycles.
     - high
     - The loop starts at p in c7 from the registered A'^-1; labels take
       c8 to c11. Latency is 21 cycles at three fallback iterations.
     - Synthesis of ``arrival_matcher`` and ``merge_engine`` alone with
       stage timing (every stage met after placement and repair);
       ``FIGURE request_grant_cycles`` is 21
   * - R3
     - With the loop at c7, each macro needs two loop reads and two
       completion reads in c7 to c10 while c9 and c10 carry the next
       slot's request reads. Readback has no phase.
     - high
     - The loop reads no macro: W(i) holds each S edge's count. Phase 3
       is reserved for readback.
     - ``test=workload`` and ``test=hotspot`` (trace against the model,
       readback against the model), both passing. The bench cannot see W
       itself, so W is checked through the issued matchings and counts
   * - R4
     - Sums of 20-bit complemented counts leave F = W_S - W_A - 1 + n 2^20
       positive for small n: a two-input swap with both A' counts at 5
       keeps S.
     - high
     - 21-bit signed differences, sign-extended to 26 bits, in each
       masked sum.
     - ``tests/merge_engine_tb.sv`` (cycles of 1, 2, 32; differences -1,
       0, 1, 3, 4; counts 0 and 2^20-1), 49 of 49 cases passing
   * - R5
     - The planned structures give about 141,000 cells in one level,
       over what one sign-off level fits.
     - high
     - Differences halve the trees; the loop's cycle resolution becomes
       the partition ``merge_engine``; each level under 105,000 cells.
     - Synthesis by unit and level (``runs/synthesis_cells.rst``); the
       top fits at one fallback iteration
   * - R6
     - With four iterations the grant registers read S(t+1) and can grant
       an output twice.
     - medium
     - The grants load at the end of c20, and S(t+1) loads at the end of
       c22; at most three iterations are built.
     - ``test=perm_change`` (passes); the bench's one-use-per-port
       assertion
   * - R7
     - S reset to zeros is no permutation, so two requests to output 0 in
       the first slot grant it twice.
     - medium
     - S and S^-1 reset to the identity.
     - ``test=reset_first`` (passes); the permutation assertion in the
       partition
   * - R8
     - A ring write at phase 0 splits the slots in flight.
     - medium
     - Enables and CONTROL are captured in c0 and travel with the slot.
     - ``test=ring_phase`` (passes)
   * - R9
     - A ring reset cannot abort a write that has crossed, and a late
       acknowledge can complete the first read after the reset. Outside
       the review, at the block's ports: a node that counts ring words
       from its reset and drops the words that arrive in reset takes the
       data word of a frame cut by a ring reset of the block as a header,
       answers a later frame for another node as a write of its own, and
       lets a frame leave the block without its data word.
     - high
     - A requested transfer completes, and after its reset the node waits
       for a low synchronized acknowledge. The node passes and counts
       every ring word through its reset, answers nothing and starts no
       transfer in reset, and in reset takes a valid word after 16 idle
       ring cycles as a header. The two rules that this sets for the
       chip's ring are in the *Crossbar scheduler integration* page,
       section "What the chip must provide".
     - ``test=ring_reset``: the ring is driven through each ring reset of
       the block, the rest of a frame that the reset cuts still arrives,
       every answer is checked from the first frame after the release,
       and frames leave the block whole; passes in run r2
   * - R10
     - The first strobe after a core reset is out of phase seven times in
       eight, and readbacks during zeroing return old counts. Outside
       the review, in the ring crossing: a core reset that clears the
       core's read data and status while the node loads them under its
       acknowledge can give a read answered ``done`` with a mix of old and
       cleared bits, and a request still high after the reset is answered
       a second time while the node may be loading the first answer.
     - medium
     - The first strobe after ``gnt_ready`` starts slot 0 with no error,
       and the node answers ``error`` until the core is ready. The core's
       read data and status have no reset and hold from the acknowledge
       until the core's next answer, and after a core reset the core
       answers no request until it has seen the request low.
     - ``test=core_reset``, with core resets 0 to 50 ns after the ring
       edge of a read's data word, under the ring node's assertion that
       the core's read data and status hold while its synchronized
       acknowledge is high, passing in run r2. A zero-delay simulation
       cannot show a mix of bits
   * - R11
     - The macros' Liberty charges about 6.3 mW each on top of the
       specification's 1.5 mW, and two dense columns overload the bumps.
     - medium
     - Power and IR use a copy of the macro view without internal power;
       four macro groups; feeds at the bump segments.
     - Run f1: each macro counts 1.5 mW (26.3 mW for the 16 with their
       leakage); the VSS drop is 4.06% at macro 0, against 2.0%
   * - R12
     - A map bit that follows the counter write lets a slot grant a VOQ
       whose request lands during its fallback; a write-back of a view
       loses a decrement.
     - high
     - Update table with a view per read; whole-word forwarding so that a
       write-back is the stored value plus its change; the map updates
       once a slot by fixed rules.
     - ``test=drain`` (the three directed cases, passing in run r2);
       counts return to zero in every traffic run
   * - R13
     - Latency measured per cell is queueing delay.
     - medium
     - The figure is the pipeline latency from c0 to the first grant cycle.
     - ``FIGURE request_grant_cycles`` in ``test=workload``: 21

Review of the two-level split
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - A fallback grant of slot t never reaches the partition, so slot t+1
       loads the stale count of that VOQ as its new S edge and grants it
       again.
     - high
     - The DEC bundle (the grants as presented) enters the partition and
       is applied to W and CA at c14 of the next slot.
     - ``test=drain`` (a fallback-granted VOQ as the next A' edge),
       passing in run r2
   * - R15
     - The partition does not fit the west leg beside two macro columns,
       and east-west top nets cannot cross it.
     - medium
     - The partition stands apart from the top's logic with channels; its
       final place is in R23.
     - Second floorplan: the partition at the north end of the west leg,
       its signals on M1 to M5, and a top global route with no overflow
       (``runs/floorplan_second_pass.rst``)
   * - R16
     - The ECO's m decoded straight into the trees gives a slot the new
       threshold mid-slot.
     - medium
     - m is captured in c0 with the other fields.
     - ECO revision's bench (``eco/``): ``test=threshold`` writes each
       code at all eight slot phases under traffic, ``test=ring_phase``
       changes it with every write (both pass on the patched copy)
   * - R17
     - The locked cell limits allow a level above what sign-off fits.
     - medium
     - None in the limits; each level is held under 105,000 cells by the
       synthesis record.
     - Synthesis by unit and level (``runs/synthesis_cells.rst``)
   * - R18
     - A resynthesis difference says nothing about the ECO's cell count.
     - low
     - The ECO is a script on the base databases; counts come from the
       frozen check of each level.
     - Not run yet: ECO script

Later reading of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - Q(3, 5) = 10,000 with S(3) = 5, then input 3 is disabled. Its edge
       stays non-empty and heavy, so output 5 gets no merged or fallback
       grant until other queues reach about 10,000 cells.
     - high
     - A VOQ of a disabled input or output (in the slot's enables) weighs 0
       and counts as empty in arrival matching, merge, issue and fallback;
       its count is kept.
     - ``test=ports`` (passes)
   * - R20
     - Strobes at cycles 0, 8 and 18 abandon a slot whose S-edge decrement
       was already applied, so a waiting cell is never granted. Outside
       the review, at the block's ports: with ``CONTROL[2:0]`` = 0 and no
       fallback iteration, a cell on (a, b) with b != a that is no arrival,
       completion or S edge is never granted once requests stop, whether
       an abandoned slot left it, threshold code 2 or 3 kept one cell off
       S, or it is part of a backlog.
     - high
     - Accepted requests of abandoned slots stay counted, and counts, W
       and the map are decremented only for grants that reach the ports
       (the DEC bundle). Every slot runs at least one fallback iteration,
       whatever ``CONTROL[2:0]`` holds.
     - ``test=strobe`` (every accepted request is granted, counts return
       to zero). ``test=drain``, whose cases run again with
       ``CONTROL[2:0]`` = 0 and which then drains, with ``CONTROL[2:0]``
       = 0, a cell of an abandoned slot, one cell at threshold codes 2 and
       3, and a backlog at code 1, each until every count is 0; both pass
       in run r2
   * - R21
     - The read schedule has one free phase where two S-edge decrements
       need their stored counts.
     - high
     - The two DEC reads serve each input's issued edge, S or fallback; the
       partition exports ``dec_nonzero`` for the map.
     - Every traffic run (decrements of both kinds, counts return to zero)
   * - R22
     - The top's IR run sees the partition as a timing view with no cell
       current, so about 45% of the current is missing from the mesh.
     - medium
     - The top's IR run takes the partition's power from its own sign-off
       run, spread over its M7 supply pins, and the total current is
       checked to include it.
     - Run f1 (``runs/first_full_pass.rst``): fails. The partition's own
       run did not pass, so the top's power counted the partition at 0 mW
   * - R23
     - Found by the first placement, not by a review: the partition, 44% of
       the L and 82% of its height, cut the top's logic into three regions
       joined by 6 to 14 um channels, so the top missed by 306 ps and its
       global route overflowed by 383,140 tracks.
     - high
     - The partition moves to the north end of the west leg with an 80 um
       band under it, and its signals end at M5 so that the top crosses it
       on M6 and M7. The change was reviewed with the outline (R24 to
       R31).
     - ``runs/floorplan_second_pass.rst`` (top placed at -1.3 ps, no
       overflow)

Review of the outline
---------------------

After three outlines at the die area goal failed to route, the plan's
Floorplan, Sizes and margins, and Outline sections, as they now stand, were
reviewed by a reviewer who had no part in them and had only those sections
and the requirements. The reviewer recomputed the areas, channels, pin room
and wire lengths. Cases that found nothing wrong: the site and row counts
and the partition's alignment to the top's rows, the strip, band and
channel widths, the notch's height and blockages, the stage budget, the
slot loop and request-to-grant cycle counts, the crossbar output and grant
pin budgets against their wire lengths, the pins per edge on the west die
edge and the partition's west and south edges, and the IR share.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - The kept die is 83,397 um2 against 63,600 um2 at 56%, and the three
       attempts all used one box. No box between the two, no flat layout
       and no completed route of the third attempt was tried.
     - high
     - None yet: the die area stays open in ``signoff/pending`` with its
       best figure. The kept outline's figures are in the run records.
     - Attempts A, B and C (``runs/outline_attempts.rst``), run f4. Not
       run: intermediate boxes, a flat layout
   * - R25
     - The foot of the partition's east edge, 29 um below the notch,
       cannot hold the INC and DEC bundles of inputs 16 to 31 on M4, and
       above it the edge faces the 8 um channel, where attempt A
       overflowed by 14,716 tracks.
     - high
     - None in this outline. The bundles' 496 pins span the east edge's
       lower 84 um, 55 um of which face the channel.
     - Run f4: the corner routes with no router violations (216 tracks of
       overflow before the router's last passes)
   * - R26
     - The slot loop's S and S^-1 leave the partition's south edge and
       east foot, up to 366 um from the north-west counter macros that
       they address.
     - medium
     - None in the plan. Flat timing covers the loop across both levels.
     - Flat timing of run f4 at SS and FF (``make flat-timing``)
   * - R27
     - The partition stops at M5, two layers under the top's M7, while it
       holds the wire-bound cycle resolution.
     - medium
     - The partition's own limit ends its signals at M6, with M7 for its
       supply pins, so M5 is one layer below that limit; M6 and M7 are
       left to the top's wires over it. Not changed.
     - Partition routes at 62% with no violations (run f4). Not run: the
       partition on M2 to M6
   * - R28
     - The partition's origin (47.184, 82.080) is off the M3, M6 and M7
       track grids, so its pins may sit off the top's tracks.
     - medium
     - Not changed; the router reaches every pin.
     - Run f4: no router violations; sign-off's DRC and LVS of the top
   * - R29
     - The counter macro's read time of 240 ps is its typical view with a
       10% derate; at the slow corner it may be 1.3 to 1.5 times typical.
     - medium
     - None: the kit's macro has a typical view only, and sign-off's
       derate is the specification's. Listed as a weakness in the README.
     - Run r2 (``make macro-read-time``): flat at SS, -9.4 ps at 1.3
       times typical and -53.0 ps at 1.5, on both revisions; listed in the
       README
   * - R30
     - The 3 um keep-out along the partition's pins covers its west and
       south edges, not the foot of its east edge, which has pins too.
     - low
     - Not changed.
     - Run f4: no router violations
   * - R31
     - The notch is 119.826 um wide against 0.4 W = 119.837 um, 11 nm
       short, and the plan gives utilization over the die's L (41%) where
       the floorplan check uses the core (42.5%).
     - low
     - The notch's edge is on the site grid next to 0.4 W, and is kept.
       Both utilization figures are named with their base.
     - ``make check-floorplan`` (run f4)
