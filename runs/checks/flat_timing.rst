Flat timing
===========

``make check-flat-timing`` reads each level's final netlist and parasitics from
the sign-off runs (``build/signoff/NAME/layout/final.v`` and
``parasitics/CORNER.spef``), links ``rsi_cluster`` with the partition's netlist
in all eight instances, reads the top's SPEF and the partition's into each
instance, and times every mode at SS and FF with the top's constraints,
propagated clocks and 10% derate on the SRAM, which has a typical view only.
No level has been routed and signed off yet, so each of the ten checks fails
at its first missing file::

   CHECK flat_func_SS FAIL cannot run: missing /work/main/build/signoff/rsi_cluster/layout/final.v

The script was tried on the case in ``tests/cases/flat_timing``, two
partitions of two flops under a top, with parasitics at both levels. The
layout tool and the plain timer gave the same result, setup -0.138 ns against
a 40 ps clock and every driver annotated. The layout tool links the partitions
as modules only with ``link_design -hier``, which ``read_spef -path`` needs,
and it has no ``sta::set_path_divider``, so the script uses
``set_hierarchy_separator``.

A dry run on the placed netlists of both levels, with a one-net SPEF standing
in for the parasitics of each, linked the hierarchy and read ``func.sdc`` in
7 s with four threads. Its slack means nothing: the netlists have no clock
tree, and 191,373 drivers have no parasitics, which fails the check by
itself.

Untried: real parasitics of a partition read with ``-path``, where the
boundary nets are split between the two files, and the divider of a SPEF whose
flat names hold slashes.
