Synthesized cells by unit and level
===================================

The first full synthesis of both levels was run at the slow corner with the
scripts in ``tools/`` (registers kept by name, LVT, RVT and SLVT allowed), on
the RTL as it stood in the working tree before the first layout. The top was
built with ``merge_engine`` as a black box and with the RTL's value of
``FALLBACK_ITERATIONS`` (3). The netlists are flat, so each gate is counted
with the unit of the nearest register that it feeds (``flow/count_cells.py``).

============  ========================  ======
level         unit                      cells
============  ========================  ======
merge_engine  u_labeler                  34075
merge_engine  g_leader (masked sums)     28970
merge_engine  own registers and glue     26367
merge_engine  clock gates                   19
merge_engine  total                      89431
xbar_sched    u_fallback_matcher         52721
xbar_sched    u_arrival_matcher          29153
xbar_sched    u_voq_counters             24780
xbar_sched    u_grant_tx                 12066
xbar_sched    u_req_rx                    1832
xbar_sched    own registers and glue      1261
xbar_sched    u_config_regs                608
xbar_sched    u_ring_node                  514
xbar_sched    u_slot_config                382
xbar_sched    u_slot_timer                 111
xbar_sched    reset synchronizers            7
xbar_sched    total                     123435
============  ========================  ======

Sizing parameter
----------------

The top was synthesized again with ``FALLBACK_ITERATIONS`` set to 2 and to 1.
The partition does not depend on it.

==========  ==================  ===========  ==================
iterations  u_fallback_matcher  xbar_sched   under 105,000
==========  ==================  ===========  ==================
3           52721               123435       no
2           45145               116685       no
1           22207                92336       yes
==========  ==================  ===========  ==================

The partition stays under 105,000 cells, but the top does so only with one
iteration, so the plan's rule gives ``FALLBACK_ITERATIONS`` = 1. The RTL still
has 3 as its default, so the layout runs so far were made with
``make FALLBACK_ITERATIONS=1``, which passes the value to synthesis. At 3
iterations synthesis also reported the clock missed by 277 ps on the path
from the counter weights (``u_voq_counters.g_macro[8].odd_weight``) to
``u_arrival_matcher.win``.

Later revisions of the RTL gave 87,963 to 89,431 cells for the partition and
87,223 to 87,807 for the top with one iteration.
