BIST on the synthesized netlists
================================

``make check-bist-synth`` ran the cluster testbench's ``bist`` run on the
synthesized netlists of both levels (``build/rsi_cluster/synth.v`` and
``build/rsi_partition/synth.v``, copied at the time of the run), in four
states from unknown registers, with the kit's cell models and the bench's
SRAM model. The run checks that all 64 macros pass and that a stuck bit that
it injects into one macro is reported in ``MBIST_STATUS``.

It failed after 19 minutes, with 282,056 bench failures and no segment at all::

   BENCH FAIL at 984.5 ns: engine 0: no segment for the read of cycle 978
   0 segments checked over 37401 cycles
   BENCH FAIL: 282056 checks failed

The BIST itself was never reached in a known state. The bench's bring-up holds
``ring_rst_n`` low for 20 ns, two ``ring_clk`` cycles, and releases ``rst_n``
3.1 ns later. The ring reset reaches the ring logic only after the third
``ring_clk`` edge (two synchronizer stages and one pipeline stage), so in four
states the ring registers and the core-domain copies stay unknown, and so do
the readies::

   MON 20.5 rst 0 ring 1 trst 0 ready 00000000 seg 00000000 row 00000000 ringin x
   MON 29.5 rst 1 ring 1 trst 0 ready xxxxxxxx seg 00000000 row 00000000 ringin 0
   MON 30.5 rst 1 ring 1 trst 0 ready xxxxxxxx seg 00000000 row xxxxxxxx ringin 0

The RTL hides it: there an unknown reset takes the ``else`` branch. The same
synthesized netlists pass the four-state reset check, whose resets last eight
ring cycles, and return every read six cycles after its transfer there. The
bench must hold its resets longer, for a width that the specification does not
state yet (see *Four-state reset*). The check was not run again, and BIST on a
netlist is still unshown.

The same run on the RTL gives ``BENCH PASS``, but the simulator exits 1 on the
partition's assertion at 0.8 ns (see *Four-state reset*), so the check fails
there too.
