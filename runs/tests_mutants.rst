Better tests for the surviving mutants
======================================

Sign-off's mutant check plants one fault at a time in the RTL and runs the
benches against it. At commit e2e9bf4 three mutants survived the partition's
draw and five the top's. This record gives the test that answers each one,
or the reason why none can, and the own checks that were run on planted
faults in the same pass. The RTL is unchanged.

The partition's draw is tested where the partition stands, by the top's
bench, so the counts that reach it are the ones that a short run can build
at the top: at most one cell per VOQ and slot. The partition test
(``tests/merge_engine_tb.sv``), which drives the partition's ports directly,
now also runs in the partition's sign-off as an extra bench
(``[[extra_bench]]`` in ``signoff/merge_engine.toml``, run
``test=partition_ports``). It gained segments that step W and CA across
every bit from 1 to 19, up and down, on every input, and increments of W
and CA at 2^20-1 and 2^20-2 on inputs whose neighbours in one address bit
take the other step. Note that sign-off does not count an extra bench at a
release.

Mutants
-------

The numbers are those of ``mutants/mutants.csv`` in each run's folder.

====== ======================================== ================================ ===========
draw   mutant                                   test added                       result
====== ======================================== ================================ ===========
me 4   scan enable of ``u_difference_gate``     none: changes no output          survives
       stuck at 1
me 8   bit 15 of the borrow mask of             partition test: borrow of CA     caught
       ``candidate_updated`` stuck at 0         across every bit, every input
me 27  bit 3 of the constant address of         partition test: INC on CA at     caught
       ``candidate_weight`` inverted in         2^20-1 and 2^20-2
       ``g_step[0].candidate_up``
top 1  ``u_merge.g_step[3].weight_borrow[18]``  none at the top: needs 2^18      survives
       stuck at 0                               cells on one VOQ
top 2  read enable of counter macro 6 stuck     none: changes no output          survives
       at 1
top 13 ``u_merge.u_labeler.hop8_next[159]``     none: changes no output          survives
       inverted (input 0, bit 4)
top 23 bit 2 of ``candidate_weight[28]`` read   none at the top: needs 2^19-1    survives
       as 0 in ``candidate_carry[19]``          cells on one VOQ
top 90 read enable of counter macro 11 stuck    none: changes no output          survives
       at 1 (control)
====== ======================================== ================================ ===========

Mutant me 4 changes nothing that any port can show. The difference
registers are read in c12 alone, by the masked sums' cut registers at the
end of that cycle. With the gate always open they load again at the end of
c12 and every later cycle, but nothing reads them until the next slot's c11
load, and a slot abandoned before c12 reads nothing. The check's proof did
not finish within its minute on the partition, so the mutant stays a
survivor.

Mutant top 1 needs W of input 3 at 2^18 or more, with its low 18 bits at
zero, and then a decrement. A VOQ gains at most one cell a slot, so the
top's bench needs at least 262,144 slots (2.1 million cycles, 1.8 ms at 0.851 ns) to build that
count, against a 100 us watchdog per run and 40 s for all runs together.
The partition test steps W and CA across bit 18 and every other bit, and
catches this fault class in the partition's draw, but the top's draw runs
only the top's bench.

Mutants top 2 and top 90 hold a counter macro's read enable high. The macro
then reads a word in every cycle, but every register that takes its read
data loads only in the cycle after a read that the logic enables (the
request count, both weights, the completion counts, the decrement results
and the readback), and a decrement result is used only under the grant that
enabled its read. The change is in power and on idle macro pins alone.
Sign-off sets such a mutant aside by rule when its analysis finishes, which
it did not at the top.

Mutant top 13 inverts bit 4 of the hop8 entry of input 0 (the check
flattens the array with entry 0 in its top bits, ``[159:155]``). Input 0 is
the lowest label, so every window that reads through that pointer, or from
input 0, already holds 0: ``lowest16[0]`` is 0 whatever its second window,
and an input whose hop8 pointer is 0 takes 0 from ``lowest8[0]``. No label
changes, so no decision or port does.

Mutant top 23 reads CA bit 2 of input 28 as 0 in one of the terms
``candidate_carry[b] = &candidate_weight[28][b-1:0]``. Each term reads the
register through its own read, and the check's text does not say which b it
is. The fault shows only when CA(28) = 2^b - 1 is incremented between its
load and a decision that takes it. A directed case stepped CA(28) from 7 to
8 in flight (b = 3) and then let W(28) decide the cycle (3, 28) at F = 2. It
passed with no mutant and did not catch mutant 23, so b is 4 or more, which
needs at least 15 cells on one VOQ before the step. The case, and one for
the labeler, were taken out again (commits 51f4419 and 696cbf8), because
they caught nothing that the check draws. The partition test steps CA
across every bit and catches this class in the partition's own draw.

The check's mutated netlist (``mutants/mutated.v`` of run f4's top sign-off,
from the same RTL and identical to that of run ``top_final``) gives b.
Mutant 23 is bit 23 of the select vector ``_062323_`` that
``signoff_select`` drives, and that bit is read at line 138960 alone. The
bit it clears feeds only the AND at line 105602::

   assign _062181_ = _032087_[2] & ~(_062323_[23]);
   assign _032089_ = & { _032087_[18:3], _062181_, _032087_[1:0] };

``_032087_`` is a read of ``u_merge.candidate_weight [5'h1c]`` (input 28,
line 66897). Line 105633 puts ``_032089_`` in bit 19 of the carry vector and
gates it with input 28's ``candidate_up``, and line 105636 XORs the result
into CA(28). The mutant therefore holds ``candidate_carry[19]`` of input 28
at 0, so b = 19 and the bit read as 0 is bit 2 of CA(28).

The mutant changes an increment only when CA(28) holds 2^19-1 (524,287),
which then steps to 0 instead of 2^19. CA is loaded from a count and
otherwise steps by one per INC bundle, a count gains at most one cell per
started slot, and both are zero after a core reset. The counters are
read-only on the ring, and the RTL has no scan chains. No run can therefore
show the mutant before 524,287 slots have started after a reset, which is
4,194,296 cycles or 3.57 ms at 0.851 ns. The bench's watchdog allows 100 us
a run (300 us for ``test=weights``), and sign-off allows 40 s for all runs
together.

Reaching that count is not enough either. e(28) is taken in c11, before the
in-flight increment lands in c12, so only a decision that takes A' copies
the wrong CA(28) into W(28), and the next decision whose A'(28) equals S(28)
copies the right count back. The bench's ``weights`` run with a long ramp of
524,280 slots steps CA(28) from 524,287 in a slot that takes A', and passes
on mutant 23 because the next slot holds the same edge. The ramp was chosen
from short runs of an instrumented copy of the bench near 2^13, shifted by
2^19 - 2^13, a multiple of 32 that keeps the tie pointer's phase. Ramps of
524,276 and 524,283 slots, whose live slots did not step CA(28) from
524,287, passed on the mutant as well.

A run outside the bench shows that the fault is caught at that length. It
trains inputs 28 and 30 on output 29 for 524,286 slots, then input 30 on
output 29 for two slots and on output 30 for four. In the first live slot
input 28 alone requests output 29, so CA(28) is loaded at 524,287, and the
second live slot (28 and 30 to output 29) steps it to 2^19 before the first
slot's decision takes A'. In the second slot input 30 wins output 29, and
the cycle (28, 30, 29) sums to F = +3 with the right W(28), which keeps S.
With W(28) = 0 it sums to about -524,285 and takes A', which moves output
29 to input 30. The run was added to a copy of the bench that is not
committed.

===================================== ======= ========= ========= =============
run                                   mutant  simulated wall time result
===================================== ======= ========= ========= =============
``test=weights``, long ramp 524,280   none    4.03 ms   288 s     BENCH PASS
``test=weights``, long ramp 524,280   23      4.03 ms   326 s     BENCH PASS
carry run, train 524,286              none    4.02 ms   293 s     BENCH PASS
carry run, train 524,286              23      4.02 ms   312 s     BENCH FAIL
===================================== ======= ========= ========= =============

The failing run reports ``slot 524305 (c0 at cycle 4718801) issued 30>29,
model 28>29 30>30``. No case was added to the bench, because the only run
that catches the mutant simulates 40 times the watchdog and took about 300 s
alone. Mutant top 23 stays a survivor of the same kind as top 1, a long
counter that no short run reaches.

Both benches were built in ``build/h_mut23`` as the check builds its own
(``bench0/build.log.cmd`` in its mutants folder), from this tree's RTL,
model and bench with the check's ``models.sv``, ``rtl19.sv``, ``nets.v``
and ``mutated.v`` read in place. The runs were, with N = 150 (no mutant) and
23:

* ``build/h_mut23/mutant/obj/bench +verilator+seed+1
  +verilator+rand+reset+1 +test=weights +long_ramp=524280 +watchdog_us=6000
  +period_ns=0.851 +signoff_mutant=N``
* ``build/h_mut23/demo/obj/bench +verilator+seed+1 +verilator+rand+reset+1
  +test=carry_demo +carry_train=524286 +watchdog_us=6000 +period_ns=0.851
  +signoff_mutant=N``

Results
-------

=========================== ======================= =========================
level, draw                 before (commit e2e9bf4) after
=========================== ======================= =========================
partition, all              27 of 30 (90%)          see below
partition, control          20 of 20 (100%)         see below
top, all                    26 of 30 (86.7%)        26 of 30 (86.7%), 51f4419
top, control                19 of 20 (95%)          19 of 20 (95%), 51f4419
=========================== ======================= =========================

The check's own lines for the top after the change (run ``top_final``)::

   PASS  bench        15 of 15 items passed, 450 s
   PASS  mutants      2 of 2 items passed, 1620 s
         note: survivor 1 (all): rtl/merge_engine.sv:273: u_merge.g_step[3].weight_borrow[18] stuck at 0
         note: survivor 13 (all): rtl/cycle_labeler.sv:68: u_merge.u_labeler.hop8_next[159] inverted
         note: survivor 23 (all): rtl/merge_engine.sv:274: bit 2 of 'candidate_weight[i]' stuck at 0,
               in the logic of u_merge.g_step[28].candidate_carry

For the partition, the partition test was built against the check's own
``mutated.v`` of the run before the change and run with
``+signoff_mutant=N``, which selects mutant N: it fails on mutants 8 and 27
(``FAILED borrow of CA across bit 15 on odd inputs``, ``FAILED INC on CA at
and below 2^20-1``) and on none of the three with no mutant. In sign-off's
own harness (run ``me_final``) the new run ``test=partition_ports`` passed
with no mutant in 0.5 s. That run's bench check was stopped by the machine
running out of memory while it compiled (``c++: fatal error: Killed
signal``), and its mutant check, on one core, was stopped while it still
compiled, so the partition's figures after the change are not yet from the
check.

The extra bench adds one build of the partition test (about 15 s to convert
and some minutes to compile on one core) and 0.5 s for each of the 55
mutants, under 30 s of runs in all. The top's runs are unchanged.

Commands
--------

Every run was made from the working tree of the commit named, with its own
folder under ``build/h_tests/``:

* ``signoff run signoff/merge_engine.toml --only mutants -j 3 --out
  build/h_tests/me_mutants_base`` and ``signoff run signoff/xbar_sched.toml
  --only mutants -j 2 --out build/h_tests/top_mutants_base``, at commit
  e2e9bf4 (2,436 s and 3,369 s)
* ``signoff run signoff/xbar_sched.toml --only design,bench,mutants -j 2
  --out build/h_tests/top_final``, at commit 51f4419
* ``signoff run signoff/merge_engine.toml --only design,bench,mutants -j 1
  --out build/h_tests/me_final``, at commit 707aa96
* ``make negative-checks CHECKS_DIR=build/h_tests/checks``, at commit
  696cbf8 with the targets of this record

Own checks on planted faults
----------------------------

``make negative-checks`` runs each of these on a copy with one fault and
passes only when the check fails on it with its own verdict. A build
failure, a missing input or an undecided proof fails it.

=================== ============================================= ===========================
check               planted fault                                 result
=================== ============================================= ===========================
model check         ties between requests go to the last input    failed on "tie pointer and
                    from the pointer (``tests/cases/``)           heavier request", 88 s
partition test      ``dec_nonzero`` from W >= 4 instead of W >= 2 failed on the dec_nonzero
                    (``tests/cases/``)                            of four segments, 227 s
equivalence         the first AND2x2 of the partition's routed    proof failed, not
                    netlist made an OR2x2 (instance ``_098683_``) equivalent (exit 1), 181 s
=================== ============================================= ===========================

The times are those of the run through ``make negative-checks``, beside the
mutant checks. The three together took 8 minutes 17 seconds, most of it in
the two simulator builds. The target is not yet part of ``make ci``, whose
recipe lies outside this change.

The negative equivalence check on run f5
----------------------------------------

The partition's routed netlist changed in run f5, and CI on commit 35aaa85
failed in ``make negative-checks``: the first AND2x2 of that netlist
(instance ``_098709_``, one register from the output port
``perm_out_issued[9]``) made an OR2x2 gave no answer (exit 2) within the
proof's 300 s at 2 threads, with the diagnosis "runs made paired registers
differ, but no port showed it". A second run at 4 threads and 900 s also
ended with no answer, after 883 s; one process of that run was ended by the
machine's out-of-memory killer while two sign-off runs went on beside it, so
that figure is not a clean one. The equivalence check itself fails on that
netlist, since only exit 0 passes, but the negative check asks for a found
difference (exit 1), and rightly does not count an undecided proof.

Commit 059c602 plants the fault of ``make equiv-negative`` (in CI) at an
output port instead: the buffer of the first output port in sorted order
that a buffer drives is made the inverter of the same size
(``tools/equiv_fault.py``; on run f5, ``output14515``, BUFx3 to INVx3, at
``dec_nonzero[0]``). That port then holds the complement of its value in
every state, so the fault is a real difference whatever the netlist's order.
On run f5's netlist the proof found it: not equivalent (exit 1) in 153 s at
2 threads, and the negative check passed in 154 s. The earlier fault stays
as ``make equiv-negative-gate``, outside CI, and is a listed miss: the
proof does not trace that gate's difference to a port within its budget.
The check script that picks the port was seen to fail on a netlist with no
buffered output port.
