Runs
====

One row for each run that decided something. WNS and TNS are setup figures
at SS on the core clock with 5% derates and 25 ps of uncertainty. Up to run
C1 they are at placement, with ideal clocks and wires estimated from
placement; from run f1 on they are after routing, with propagated clocks, on
the router's extraction, and hold is at FF. From run f1 on, overflow is what the
global route after repair reported before its last rerouting passes (which
print no final figure), and DRC is the router's violation count. The records hold the paths and causes, and sign-off's own
figures of each run are in ``signoff.csv``.

==== ============ ============== ======= ========= ======== ====== ========= ========================= ============================
run  level        stage reached  WNS     TNS       hold     over-  DRC       area (die, um)            record
                                 (ps)    (ns)               flow
==== ============ ============== ======= ========= ======== ====== ========= ========================= ============================
p3   merge_engine global route   0.0     0.0       not run  0      not run   123.7 x 184.7             ``placement_first_pass.rst``
t4   xbar_sched   global route   -270.3  -49.5     not run  356560 not run   279.3 x 223.6             ``placement_first_pass.rst``
m7   merge_engine global route   0.0     0.0       not run  0      not run   124.4 x 185.5             ``floorplan_second_pass.rst``
r12  xbar_sched   global route   +26.9   0.0       not run  0      not run   274.2 x 277.8             ``floorplan_second_pass.rst``
h1   merge_engine global route   0.0     0.0       not run  0      not run   124.4 x 185.5             ``floorplan_second_pass.rst``
h1   xbar_sched   global route   -1.3    -0.001    not run  0      not run   274.2 x 277.8             ``floorplan_second_pass.rst``
C1   merge_engine global route   0.0     0.0       not run  1      not run   124.4 x 185.5             ``../README.rst``
C1   xbar_sched   global route   +26.1   0.0       not run  15     not run   274.2 x 277.8             ``../README.rst``
f1   merge_engine GDS            +9.4    0.0       +12.5    0      0         124.4 x 185.5             ``first_full_pass.rst``
f1   xbar_sched   GDS            -0.2    -0.0004   +10.1    2407   1         299.2 x 277.8             ``first_full_pass.rst``
f2   merge_engine GDS            +6.6    0.0       +12.1    0      0         124.6 x 186.0             ``second_full_pass.rst``
f2   xbar_sched   GDS            +22.6   0.0       +10.1    757    0         299.6 x 278.4             ``second_full_pass.rst``
f3   xbar_sched   GDS            +27.0   0.0       +10.2    131    0         299.6 x 278.4             ``second_full_pass.rst``
a1   merge_engine GDS            +18.3   0.0       +10.3    0      0         117.0 x 169.3             ``outline_attempts.rst``
a1   xbar_sched   global route   -46.1   -0.572    +10.1    14716  not run   252.0 x 251.9             ``outline_attempts.rst``
b1   merge_engine GDS            +10.4   0.0       +12.4    0      0         138.2 x 154.4             ``outline_attempts.rst``
b1   xbar_sched   global route   -632.8  -131.4    not run  18455  not run   252.0 x 251.9             ``outline_attempts.rst``
c1   xbar_sched   placement      failed  failed    not run  none   not run   252.0 x 251.9             ``outline_attempts.rst``
c2   merge_engine GDS            +11.7   0.0       +12.2    0      0         138.2 x 142.6             ``outline_attempts.rst``
c2   xbar_sched   detailed route +9.3    0.0       +10.1    15639  124613    252.0 x 251.9             ``outline_attempts.rst``
f4   merge_engine GDS            +20.0   0.0       +12.4    0      0         124.6 x 186.0             ``outline_attempts.rst``
f4   xbar_sched   GDS            +28.1   0.0       +10.2    216    0         299.6 x 278.4             ``outline_attempts.rst``
C6   merge_engine GDS            +20.0   0.0       +12.4    0      0         124.6 x 186.0             ``ci_time.rst``
C6   xbar_sched   GDS            +28.1   0.0       +10.2    216    0         299.6 x 278.4             ``ci_time.rst``
e1   xbar_sched   ECO, GDS       +28.1   0.0       +6.8     none   0         299.6 x 278.4             ``eco_revision.rst``
f5a  merge_engine GDS            +11.9   0.0       +12.5    0      0         124.6 x 186.0             ``fourth_full_pass.rst``
f5a  xbar_sched   detailed route -75.4   not read  not read 4461   21        299.6 x 278.4             ``fourth_full_pass.rst``
f5b  xbar_sched   GDS            +9.5    0.0       +10.1    288    0         299.6 x 278.4             ``fourth_full_pass.rst``
f5   merge_engine GDS            +11.9   0.0       +12.5    0      0         124.6 x 186.0             ``fourth_full_pass.rst``
f5   xbar_sched   GDS            +0.05   0.0       +10.4    288    0         299.6 x 278.4             ``fourth_full_pass.rst``
e2   xbar_sched   ECO, GDS       -1.0    not read  +7.7     none   0         299.6 x 278.4             ``fourth_full_pass.rst``
m1   both levels  bench, mutants not run not run   not run  none   not run   none                      ``tests_mutants.rst``
C7   both levels  GDS            +28.1   0.0       +10.2    216    0         299.6 x 278.4             ``ci_time.rst``
C8   both levels  GDS            +0.05   0.0       +10.4    288    0         299.6 x 278.4             ``ci_time.rst``
C9   both levels  GDS            +0.05   0.0       +10.4    288    0         299.6 x 278.4             ``ci_time.rst``
r1   merge_engine GDS            +11.9   0.0       +12.5    0      0         124.6 x 186.0             ``release_1_0.rst``
r1   xbar_sched   GDS            +0.05   0.0       +10.4    288    0         299.6 x 278.4             ``release_1_0.rst``
r1   xbar_sched   ECO, GDS       -1.0    not read  +7.7     none   0         299.6 x 278.4             ``release_1_0.rst``
f6a  xbar_sched   GDS            +32.5   0.0       +10.2    129    0         299.6 x 278.4             ``mends_1_1.rst``
f6   xbar_sched   GDS            +22.8   0.0       +10.1    220    0         299.6 x 278.4             ``mends_1_1.rst``
e3a  xbar_sched   ECO, GDS       +22.8   0.0       -7.9     none   0         299.6 x 278.4             ``mends_1_1.rst``
e3   xbar_sched   ECO, GDS       +22.8   0.0       +10.1    none   0         299.6 x 278.4             ``mends_1_1.rst``
r2   merge_engine GDS            +11.9   0.0       +12.5    0      0         124.6 x 186.0             ``mends_1_1.rst``
r2   xbar_sched   GDS            +22.8   0.0       +10.1    220    0         299.6 x 278.4             ``mends_1_1.rst``
r2   xbar_sched   ECO, GDS       +22.8   0.0       +10.1    none   0         299.6 x 278.4             ``mends_1_1.rst``
C12  both levels  GDS            +22.8   0.0       +10.1    220    0         299.6 x 278.4             ``ci_time.rst``
==== ============ ============== ======= ========= ======== ====== ========= ========================= ============================

Run f6a is the top laid out from the first form of the fixes, whose core
still answered a request left over from a core reset; f6 is the layout of
commit 6df00d5. Run e3a is the ECO on f6 before its script chose scan links
on the new flop's own clock leaf.

Run m1 is sign-off's bench and mutant checks of both levels with the
better tests for surviving mutants, on the RTL alone.

Run h1 is a clean rebuild of both levels from commit 348f77a with the
second floorplan; r12 was the same floorplan on a working copy of the top
RTL just before that commit.

Run C1 is the CI run of commit a6f3ec8 at 4 threads. Its top WNS is on
the core clock; the ring clock had a 123.7 ps miss into the ring node's
``held_valid``, a crossing register that the constraints did not bound
yet. On global routes without repair C1 read -21.4 ps in the partition
and -140.4 ps in the top.

Runs f2 and f3 are ``make THREADS=8 route`` at commits 4c040c5 and 9a93ba1.
Runs a1, b1 and c2 are the outline attempts at commits 676058b, 7973028 and
50360de (c2's top was stopped in detailed routing, and its WNS and hold are
those of the repair on global routes). Run f4 is ``make THREADS=8 route`` at
commit 1c9f1c1, the outline of run f3 with every port's buffer kept.
Run f3 changed only the top, and its partition is that of run f2.

Run C6 times CI's streams one by one in a clean clone of commit e2e9bf4,
with the flow at 4 threads. Its layouts give the figures of run f4.

Run e1 is the ECO revision (``eco/``) on run f4's routed top. Its WNS and
hold are from OpenROAD's extraction in the ECO script, and its incremental
global route reports no overflow figure.

Run f5a is ``make THREADS=8 route`` at commit 672638e; its top was stopped
in detailed routing, and its WNS is the worst path after the repair on
global routes. Run f5b is the top at commit 0dea802, set aside for slew
violations on the scan enable's tree. Run f5 is ``make THREADS=8 route`` at
commit 649dfc5; its partition is byte for byte that of run f5a. Run e2 is
the ECO revision on run f5's routed top, with WNS and hold from the ECO
script's own extraction.

Run r1 is ``make signoff`` at commit 42eab02 in a fresh clone with an empty
build folder, the run of release 1.0. Its stage folders, routed databases
and GDS are byte for byte those of runs f5 and e2, so its router figures
are theirs; its sign-off figures are in ``release_1_0.rst``.
