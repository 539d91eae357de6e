r16: sign-off pass repeated for the top's levels check
=======================================================

The top's whole run looks for the partition's own passing run under
``build/signoff/rsi_partition``, which a new build folder no longer held. The
layout and RTL of r15 were judged again, unchanged, by ``signoff run
signoff/rsi_partition.toml -j 8`` (signoff 1.6d, 21 minutes), without
``--record``: its check ``record`` compared every figure with r15's row and
found them equal.

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 138 s
   PASS  equiv        6 of 6 items passed, 584 s
   PASS  slack        72 of 72 items passed, 704 s
   PASS  drc          3 of 3 items passed, 983 s
           note: the deck ran on 36 of the die's 176 windows; --seed draws others
           note: 13702 markers lie in 11 rules that stock blocks break too, and are not judged
   PASS  exceptions   3 of 3 items passed, 1160 s
           note: not proved here, and so in need of the project's proof or assertion: the multicycle
           paths, or false paths inside one clock, at constraints/rsi_partition/common.sdc:101,
           constraints/rsi_partition/common.sdc:93, constraints/rsi_partition/common.sdc:95,
           constraints/rsi_partition/common.sdc:99
   PASS  clocks       32 of 32 items passed, 1160 s
   PASS  gatesim      22 of 22 items passed, 1188 s
   PASS  ir           2 of 2 items passed, 1272 s
   PASS  mutants      2 of 2 items passed, 1275 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rsi_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The four exceptions that the note lists are the scan ports' multicycle paths;
their proof is the check ``scan-paths`` of ``make checks`` (*Timing*, Proof of
the scan ports' multicycle paths), which passes in ``func``, ``capture`` and
``bist`` on this netlist.
