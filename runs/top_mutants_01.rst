Top mutants 01: the set-aside analysis finishes on this machine
===============================================================

The top's mutant check (``signoff run signoff/corr_top.toml --only
lock,design,bench,coverage,mutants``) ran twice on the build machine of
this record, both at commit 5892ffb, the second with ``patience`` raised
to 6 in a scratch clone (not committed):

* CI's ``top-function`` step on a clean clone at 4 jobs, beside the
  10-thread flow run clean_04 (649 s for the mutants);
* the scratch run at 4 jobs, beside the same flow run (653 s).

Both drew the same 30 mutants over all modules and gave the same verdict::

    FAIL  mutants      2 of 3 items passed, 653 s
            fail pending/*: nothing fails under the pending row corr_top:mutants: remove the row
            note: all: set aside by rule, without proof, and redrawn: 0, 29. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 2 (all): rtl/top/waveform_hub.sv:399: u_hub.u_scheduler.grant inverted as the condition of 'hub_state <= HUB_STREAM;', in the logic of u_hub.hub_state
            note: survivor 11 (all): rtl/channel/channel_status.sv:28: u_channel1.u_registers.status_clear[1] inverted in '~status_clear[1]', in the logic of u_channel1.u_status.overrun_flag
            note: survivor 18 (all): rtl/top/hub_dump_scheduler.sv:72: 'state == REQUEST' stuck at 1 in 'state == REQUEST && !word_valid', in the logic of u_hub.u_scheduler.abandon
            note: survivor 32 (all): rtl/channel/corr_channel.sv:92: bit 0 of a constant inverted in 'ch_phase + 2'd1', in the logic of u_channel3.phase

That is 26 of 30 caught over all modules (bar 26) and 16 of 20 in control
(bar 14, survivors 94, 96, 104 and 106): the mutant bars are met, and the
check fails only on the pending row that held the earlier 25 of 30.

Why the count moved
-------------------

Mutant 29 (``u_adc_capture.sample_q`` never reset) was a survivor in every
earlier run of the check (25 of 30). The check sets a survivor aside when
its analysis shows that all it changes is a RAM's pins while idle, reads
that no output uses, or scan-mode behaviour; on a large design that
analysis may not finish, and the mutant then stays a survivor. Its prover
runs under a CPU limit of 29 s (``prlimit --cpu=29`` in
``mutants/proofs/spread29.log.cmd``). On this machine it proved the
property for 29 in 21.38 s (CI) and 21.54 s (scratch run)::

    Verification of invariant with 580 clauses was successful.  Time =     0.02 sec
    Property proved.  Time =    21.54 sec

so 29 was set aside and redrawn, and its replacement was caught. The
``patience`` setting did not change the limit: with 6 in place of 3 the
command lines still read ``--cpu=29`` for this analysis and ``--cpu=20``
for the equivalence proofs, so ``patience`` stays 3.

One earlier CI run (fd4aadd) set 29 aside the same way, on another machine;
every other run on the earlier machines kept it, which points to the
analysis ending near its limit there.

What changed
------------

The row ``corr_top:mutants`` is removed from ``signoff/pending``, as the
check requires when nothing fails under a row. The argument that each
survivor cannot be reached from the block ports stays in the specification
(Interface, "Conditions that the top never produces") and in
``runs/clean_02b.rst`` and ``runs/clean_03.rst``:

* 2 enters the stream state on the cycle after each return to idle rather
  than after the grant; the stream state acts only on an abandon or on the
  last sum of a granted stream, and the scheduler accepts words only after
  a grant, so no other register differs.
* 11 makes channel 1's overrun flag last one cycle, but no bank is lost
  behind the top: at the shortest interval on all four channels
  (``test=shortest``) every update comes within 1,764 of the 4,096 cycles
  between swaps.
* 18 raises abandon outside REQUEST only after a first word 13 ``clk_half``
  cycles after the grant, while a partition answers after 3.
* 32 makes ``u_channel3`` launch its outputs on the edge that captures
  them; the check's simulation gives the hub the same values in the same
  cycles. The partition testbench catches 11 and 32.

Weakness
--------

The top's mutant count now rests on an analysis that ends 7.5 s inside its
limit on this machine. On a machine where it does not end, 29 stays a
survivor, the count is 25 of 30 and the top's mutant check fails; no
pending row then covers it. No input at the block ports has been found
that catches any of the five, and neither the design nor the draw is
changed to move the count.
