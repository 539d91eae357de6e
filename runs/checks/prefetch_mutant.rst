Proof of the prefetch unit's surviving mutant
=============================================

The partition's mutants run in the sign-off of r17 (``make signoff`` on c25)
leaves mutant 28 as a survivor::

   28,all,survived,,"rtl/rsi_prefetch.sv:214: '!rst_n || clear' stuck at 0 as the condition of 'if (!rst_n || clear) begin', in the logic of u_prefetch.common_last_delayed"

With the condition stuck at 0 for this register alone, ``common_last_delayed``
loads ``common_last`` in every cycle, also in a reset, a load or the end of
BIST. The verification plan explains why no port shows it and cited a
sequential proof of the prefetch unit, but no script of that proof was
committed, and none is found in the history. The proof is now a make target,
outside CI and outside ``make checks``::

   make -f signoff/checks.mk prove-prefetch-mutant
   make -f signoff/checks.mk prove-prefetch-mutant-bad

The target copies ``rsi_prefetch.sv``, applies
``signoff/checks/prefetch_mutant.patch`` to the copy and renames its module.
``signoff/checks/prefetch_miter.sv`` drives the unit and the copy from the
same inputs. Both start from any state, ``rst_n`` is held low for the first
two cycles, and from then on every input is free and all ten outputs of the
two must be equal in every cycle. The property is proved by PDR
(``prefetch_mutant.sby``, with Yosys's ``read_slang``). The RTL folder follows
``RTL_DIR``.

Results
-------

Both runs were made in the working checkout, on the RTL of release 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Mutant
     - Result
     - Time
   * - ``prove-prefetch-mutant``
     - ``prefetch_mutant.patch``, the survivor
     - proved, every output equal
     - 178 s
   * - ``prove-prefetch-mutant-bad``
     - ``tests/cases/prefetch_mutant/run4_kept.patch``, the clamp runs of
       four groups kept through a reset, a load or the end of BIST
     - fails, outputs differ in the first cycle compared
     - 9 s

.. code-block:: text

   SBY 18:39:15 [prefetch_mutant] engine_0: Property proved.  Time =   170.97 sec
   SBY 18:39:15 [prefetch_mutant] DONE (PASS, rc=0)
   CHECK prefetch_mutant_proof PASS SBY 18:39:15 [prefetch_mutant] DONE (PASS, rc=0)

   SBY 18:39:26 [prefetch_mutant] summary:   failed assertion prefetch_miter._witness_.check_2374 at prefetch_miter.sv:68.7-68.35 step 2
   CHECK bad_prefetch_mutant_proof PASS caught the clamp runs of four groups kept through a clear (run4_kept.patch): SBY 18:39:26 [prefetch_mutant] DONE (FAIL, rc=2)

The bad mutant keeps the run registers at whatever they held before the
reset, so the outputs differ as soon as they are compared. A verdict passes
only on sby's own ``DONE (PASS``, with exit 0; a counterexample, a time-out
after 30 minutes or an undecided proof fails.

The first try of the bad case found the counterexample, but sby could not
write it back to the design's names from the unit's arrays and ended in
``DONE (ERROR``. The script maps the arrays to flip-flops
(``memory_map``) before the proof, after which the survivor was proved again
and the bad case ends in ``DONE (FAIL``.

Limits
------

The proof covers the prefetch unit alone, with its inputs free in every
cycle, which includes sequences that the partition never produces. A mutant
that is equal under free inputs is also equal inside the partition. The proof
starts from any state, so it covers the sign-off command's start from zeros.
It says nothing about the partition's other two survivors.
