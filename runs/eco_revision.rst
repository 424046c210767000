ECO revision on run f4: threshold rule and revision field
=========================================================

Run e1 applies the functional ECO (``eco/``) to the routed top of run f4,
the base revision of commit 1c9f1c1. The ECO is the threshold rule of the
merge, as in run f3, and a revision field in ``ID`` that is new in this
run. The partition is not touched, so its database, LEF and views are those
of run f4.

Revision field
--------------

Software had no way to tell the revisions apart, because both read
``ID`` = 0x5C4D0001. Bits 15:8 of ``ID`` read 0 in the frozen base, so they
were taken as the revision, and the second patch of the ECO
(``eco/revision_field.patch``) sets it to 1 (``ID`` = 0x5C4D0101). In the
layout only the input of ``transfer_read_data[8]`` changes. An ID read is
selected from the address terms that the ``CONTROL`` readback already
adds, with address bit 0 low, and OR-ed into that flop's data. That costs
three cells (NOR2x1, AND5x1, AO21x1) and no register.

The patched testbench's ``ports`` run checks bits 15:8 alone and then the
whole ``ID``. With the patched RTL rebuilt at revision 0, it failed as it
must::

   ERROR cycle 197 (168.300 ns): ID revision field: register 0x0000 is 0x00000000, expected 0x00000100
   ERROR cycle 291 (248.300 ns): ID: register 0x0000 is 0x5c4d0001, expected 0x5c4d0101
   BENCH FAIL

Cells
-----

The ECO layout log (``eco: added``, ``eco: removed``) and sign-off's
frozen check agree:

=================== ====== ==========================================================
figure              run e1 limit
=================== ====== ==========================================================
cells added         25     added and resized together at most 150
cells resized       0
cells removed       3      three low ties of ``u_merge/sum_threshold``
cells moved         0      2% of the synthesized cells
=================== ====== ==========================================================

Of the 25 cells, 22 are the threshold rule and 3 the revision field. The
new flops hang on the leaves ``_009843_`` (``CONTROL``, 29.0 ps to spare)
and ``clknet_leaf_2__009849_`` (the slot's copy, 11.1 ps to spare), and
join chain 7 (now 1,224 flops). Legalization moved no start cell, and took
the new cells at most 2.7 um from their aim. 2,558 fill cells near them
were taken out and the rows filled again, and 59 changed nets were routed
again with no router violation.

The frozen check's exceptions are now the exact names of the changes it
finds, in place of the wildcards: ``u_config_regs.control_threshold[0]$_DFF_P_``,
``u_config_regs.control_threshold[1]$_DFF_P_``,
``u_req_rx.slot_threshold[0]$_DFF_P_``, ``u_req_rx.slot_threshold[1]$_DFF_P_``
(clock tree), and ``_172274_``, ``u_merge_36123``, ``u_merge_36124``
(placement). Placement named the two split ties ``u_merge_43731`` and
``u_merge_43732`` in an outline attempt's placed top, so a new base layout needs these two
names again from the log.

Timing
------

Run f4's figures are the router's (``timing.txt`` of its route stage). Run
e1's are the ECO script's, on OpenROAD's extraction after the incremental
route, at SS for setup and FF for hold:

=============================================== =========== ===========
figure                                          run f4      run e1
=============================================== =========== ===========
setup WNS, whole top                            +28.07 ps   +28.08 ps
hold WNS, whole top                             +10.21 ps   +6.80 ps
setup, ``u_merge/sum_threshold[2:0]``                       +328.9 ps
setup, ``transfer_read_data[4, 5, 8]``                      +163.7 ps
hold, new data inputs (D)                                   +27.0 ps
=============================================== =========== ===========

Sign-off's slack check, with its own extraction and 5% OCV, passes every
mode and corner and gives +36.7 ps of setup and +5.1 ps of hold as the
worst of the ECO layout::

   PASS  electrical   13 of 13 items passed, 3132 s
   PASS  slack        39 of 39 items passed, 3134 s
   figures: synth_cells=89426 period_ns=0.851 setup_slack_ns=0.036711 hold_slack_ns=0.005143 eco_cells_added_or_resized=25 eco_moved_share=0

The run's verdict is FAIL only because the three locked goals that need the
bench and placement figures (``bench_slot_cycles``,
``bench_request_grant_cycles``, ``die_area_um2``) had no figure under
``--only``. The ECO's own two goals passed.

The worst hold path of run e1 is new. It is the scan link from
``u_req_rx.slot_threshold[0]$_DFF_P_`` to
``u_config_regs.input_enable[17]$_DFF_P_/SI`` (+6.80 ps), which runs
between two clock leaves. The script chooses a link by its added length
alone, and this one adds 2.7 um. The slack is positive but below the
flow's 10 ps hold margin. A choice of link that also weighs the two flops'
clock leaves would keep it, and is not made yet.

Checks
------

The bench ran in Verilator, the port register and SLVT figures come from
``flow/check_targets.tcl`` on the ECO's DEF (``make eco-check-targets``),
and the sign-off lines from ``build/h_eco/signoff_quick``. The same script
on run f4's DEF gives the same clk spread at SS (6.7 and 7.6 ps about
290.2 ps), since the ECO adds no port register and no clock buffer:

============================================================ ==================================================
check                                                        result
============================================================ ==================================================
equivalence of the routed ECO netlist with the patched RTL   proved (81 s)
equivalence of the ECO on an outline attempt's placed top    proved (92 s)
run f4's routed top netlist against the patched RTL          not equivalent, as it must be
bench on the patched RTL, the 12 runs of its ``design.json`` 12 of 12 pass, ``threshold`` among them
bench ``ports`` run of the patched bench on revision 0 RTL   fails on the field, as above
scan shift through the 12 chains of the routed ECO netlist   0 mismatches (chain 7: 1,224 flops)
sign-off ``frozen`` and ``size``                             pass (7 of 7 and 2 of 2 items)
sign-off ``slack`` (every mode and corner)                   pass, 39 of 39 items
sign-off ``electrical``                                      pass, 13 of 13 items
sign-off ``goals``, the ECO's two                            pass, 25 of 150 cells and 0 moved
port register clock spread at SS, clk                        6.7 ps below and 7.6 ps above the mean of 290.2 ps
port register clock spread at FF, clk                        7.1 ps below and 9.0 ps above the mean of 187.7 ps
port register clock spread, ``ring_clk``                     0.7 ps below and 0.6 ps above, SS and FF
SLVT share, both levels                                      21.9% of 230,669 cells (run f4: 230,647)
============================================================ ==================================================

Commands
--------

Run f4 was built in another working tree with its own build folder, with
the same inputs for every stage, so its stage folders have the names that
this tree's make gives them. The ECO stages read them there, with make's
``-o`` on the base's targets:

.. code-block:: sh

   F4=/path/to/f4/build
   BASE="TOP_FINAL=$F4/xbar_sched/route-39a2aa929655 ME_FINAL=$F4/merge_engine/route-8a00435fffca \
       ME_VIEWS=$F4/merge_engine/views-32c310d6c67e"
   SKIP="-o route-xbar_sched -o views-merge_engine -o $F4/xbar_sched/route-39a2aa929655/final.gds"
   make THREADS=4 $SKIP $BASE eco-layout
   make THREADS=2 EQUIV_THREADS=2 $SKIP $BASE eco-equiv
   make THREADS=4 $SKIP $BASE eco-check-targets
   make SCAN_SHIFT_JOBS=1 $SKIP $BASE eco-scan-shift
   make THREADS=2 eco-synth
   make eco-design
   signoff run signoff/xbar_sched_eco.toml --only frozen,size,goals,slack,electrical -j 2 \
       -D start=$F4/xbar_sched/route-39a2aa929655/final -D partition=$F4/merge_engine \
       --out build/h_eco/signoff_quick

Not run
-------

The ECO's whole sign-off, and with it the gate-level runs of the bench on
the synthesized and routed ECO netlists, waits for run f4's own sign-off.
The model check and the partition test were not run again, because the
revision patch changes neither the model nor the partition. The bench
ran on the tree of commit e2e9bf4 with both patches. Commits 0b80c5c and
51f4419 changed the bench later, and both patches still apply to that
tree, but its bench was not run again.
