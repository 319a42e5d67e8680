===========================================================
Run bench-disarm: the patched bench of release 1.4
===========================================================

This run checked the bench of ``eco/release_1.4.patch`` on the patched RTL and on the trigger of release 1.3, in a
scratch clone of the working tree before commit 6dc4b72, with the four-state simulator and with the sign-off
command's bench, coverage and mutant checks on a scratch configuration of the patched sources.

.. list-table::
   :header-rows: 1

   * - RTL
     - 5.555 ns
     - 5.0 ns
   * - Patched (1.4), all 12 runs and ``+test=disarm``, four-state simulator
     - all BENCH PASS
     - all BENCH PASS
   * - Patched, sign-off bench (12 runs)
     - 12 of 12 pass
     - 12 of 12 pass
   * - Release 1.3 trigger
     - 11 runs pass; ``latency`` and ``disarm`` fail
     - the same

Run alone on the trigger of release 1.3, the parts ``holdoff``, ``decision``, ``single``, ``stopped`` and
``idle_write``, the ``rst_q_n`` case of ``resets`` and the holdoff case of ``latency`` fail. The other parts check
what release 1.4 keeps, so they pass there as they should. Faults planted by hand showed that each is not empty: a
holdoff that also ends on ``run`` at 0 fails ``run``, ``stop`` and ``idle_reset``; one that also ends on a gap fails
``run`` and the ``rst_smp_n`` case; no cancel on ``trig_en = 0`` fails ``cancel`` and ``crossing``; the new
condition stuck at 1 or inverted fails the whole run. The ``rst_seg_n`` case had no fault planted against it.

Mutants of the sign-off draw: 26 of 30 over all modules and 20 of 20 in control logic, the four survivors those
already listed in ``tb/README.rst``. A second draw (seed 2) caught 29 of 30 and 20 of 20, with one ``state_next``
mutant drawn and caught. No drawn mutant landed on the new condition, so the planted faults stand in for it.
Coverage: 99.39% of lines and 99.54% of branches. The 12 runs take 9.5 s together in the sign-off bench, and
``make bench`` 21 s instead of 15 s.

Two faults of the bench were found and fixed in the patch: the single-trigger flag was cleared at the write's
time rather than at the matching granule, and history crossing bits written around a ``rst_q_n`` in mid-traffic
were compared although the reset returns the levels to 0. Two more are kept clear of by the new tests and listed
in the patched ``tb/README.rst``: the register agent expects an ack after exactly one ``clk_q`` cycle, which one
phase of a request right after a ``rst_q_n`` release does not give, and a write of ``run`` within about 24 cycles
of a trigger leaves the following holdoff unchecked.
