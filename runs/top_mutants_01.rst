Top mutants 01: the check's verdict changes from run to run
===========================================================

The top's mutant check (``signoff run signoff/corr_top.toml --only
lock,design,bench,coverage,mutants -j 4``) ran four times on one build
machine, each beside the 10-thread flow run clean_04, and once more later
(run 5):

=== ======== ================================================ ========= ===========
No. Commit   Where                                            Mutant 29 All modules
=== ======== ================================================ ========= ===========
1   5892ffb  CI's ``top-function`` step, clean clone          set aside 26 of 30
2   5892ffb  scratch clone, ``patience`` 6 (not committed)    set aside 26 of 30
3   4a3b090  CI's ``top-function`` step, clean clone          survivor  25 of 30
4   4a3b090  the same clone, the check alone                  survivor  25 of 30
5   b074cd4  the main checkout with the row, the check alone  survivor  25 of 30
=== ======== ================================================ ========= ===========

Run 5 was made in a later session with the sign-off command at version
1.6d, to try the ``tool:`` row again. It drew the same 30 mutants, set
mutant 0 aside and redrew it, caught 25 of 30 (survivors 2, 11, 18, 29
and 32) and 16 of 20 in control, and its analysis of mutant 29
(``proofs/spread29.log``) was at 22.64 s of CPU when the 29 s limit
ended it. With the row in place the check read::

    OPEN  mutants      1 of 2 items passed, 667 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside); ... [open: tool: ...]

The RTL, the bench and the draw are the same in all four (the two commits
differ only in documents and in ``signoff/pending``). Each run drew the
same 30 mutants, set mutant 0 aside, caught 16 of 20 in control (bar 14,
survivors 94, 96, 104 and 106), and left 2, 11, 18 and 32 over all
modules. Runs 1 and 2 printed::

    FAIL  mutants      2 of 3 items passed, 653 s
            fail pending/*: nothing fails under the pending row corr_top:mutants: remove the row
            note: all: set aside by rule, without proof, and redrawn: 0, 29. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

and runs 3 and 4, with the row removed::

    FAIL  mutants      1 of 2 items passed, 665 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)

Why the count moved
-------------------

Mutant 29 (``u_adc_capture.sample_q`` never reset) was a survivor in most
earlier runs of the check (25 of 30). The check sets a survivor aside when
its analysis shows that all it changes is a RAM's pins while idle, reads
that no output uses, or scan-mode behaviour; on a large design that
analysis may not finish, and the mutant then stays a survivor. Its prover
runs under a CPU limit of 29 s (``prlimit --cpu=29`` in
``mutants/proofs/spread29.log.cmd``). It proved the property for 29 in
21.38 s (run 1) and 21.54 s (run 2)::

    Verification of invariant with 580 clauses was successful.  Time =     0.02 sec
    Property proved.  Time =    21.54 sec

and was cut by the limit at 18.69 s (run 3) and 20.94 s (run 4) of its own
count, the rest of the 29 s going to reading and reducing the model. The
``patience`` setting, which the check's help says multiplies every tool's
time-out, did not change the limit: with 6 in place of 3 the command lines
still read ``--cpu=29`` for this analysis and ``--cpu=20`` for the
equivalence proofs. No other setting reaches it, so ``patience`` stays 3.
One earlier CI run (fd4aadd) also set 29 aside, on another machine.

What changed
------------

A pending row holds either outcome only half the time: with it, the runs
that set 29 aside fail on the row (nothing fails under it); without it,
the runs that keep 29 fail on the bar. The check's verdict on an unchanged
design thus rests on where a fixed CPU limit cuts one analysis, which no
setting of the project moves. The row ``corr_top:mutants`` therefore
stands as a ``tool:`` row, with the four runs as its evidence, and CI's
``top-function`` step runs the top's bench and coverage but not its
mutants (``scripts/ci.sh``); the channel's mutants stay in CI. ``make
signoff`` still runs the top's mutants in the full sign-off. No own check
stands in for the set-aside analysis.

The argument that each survivor cannot be reached from the block ports
stays in the specification (Interface, "Conditions that the top never
produces"):

* 2 enters the stream state on the cycle after each return to idle rather
  than after the grant; the stream state acts only on an abandon or on the
  last sum of a granted stream, and the scheduler accepts words only after
  a grant, so no other register differs.
* 11 makes channel 1's overrun flag last one cycle, but no bank is lost
  behind the top: at the shortest interval on all four channels
  (``test=shortest``) every update comes within 1,764 of the 4,096 cycles
  between swaps.
* 18 raises abandon outside REQUEST only with the request timer at 14,
  which outside an abandon needs a first word 13 ``clk_half`` cycles after
  the grant, while a partition answers after 3; after an abandon the hub
  is already idle and the next grant clears the timer.
* 29 differs only in the first sample slot after ``rst_n``, which reaches
  the stopped partitions with ``smp_valid`` low.
* 32 makes ``u_channel3`` launch its outputs on the edge that captures
  them; the check's simulation gives the hub the same values in the same
  cycles. The partition testbench catches 11 and 32.

Weakness
--------

With the row in place, a full sign-off of the top says SIGNOFF OPEN when
the analysis is cut and SIGNOFF FAIL on the row when it ends; it cannot say
SIGNOFF PASS while the check behaves so. CI no longer checks the top's
mutants, so a change that lowers their count shows only in ``make
signoff``. No input at the block ports has been found that catches any of
the five, and neither the design nor the draw is changed to move the count.
