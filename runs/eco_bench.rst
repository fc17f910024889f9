Testbench of the map error flag
===============================

Release 1.3 reports the map error flag in bit 30 of trailer word T2. The flag
is set when a MAP packet is counted as a packet error (its header carries
``host_last``, it ends before its count, or it has more words than its
count), and cleared when T2 of a frame is loaded towards the readout FIFO and
by a core reset. Other packet errors, CLEAR, the memory test, a readout reset
and a READOUT that ends without a frame leave it alone. Bits 29:16 of T2 stay
0, and the error count still counts every packet error. The frozen sources do
not change. The reference model and the testbench take the flag through
``eco/model.patch`` and ``eco/tb.patch``, which ``make eco-source`` applies
after ``eco/rtl.patch`` to the copy in ``build/eco/source``. The copy now
holds the model's case files too, because ``host_stream.txt`` is generated
from the model and its first frame's T2 becomes ``40000006``.

The testbench's own model of the host stream sets the flag on the three MAP
errors, hands it to the frame when a READOUT is taken and clears it there.
No host word moves while a READOUT runs, so a READOUT has loaded its T2 by the
time the next host word moves. A readout reset that cuts a frame before that
gives the flag back. A cut within 32 words of T2 (the 16 FIFO entries and the
registers on either side, with margin) may fall either side of the load, and
bit 30 of the next T2 may then be 0 or the flag. Every T2 is compared as a
whole word, so each frame checks bit 30, bits 29:16 and the error count.

Sign-off's design check allows twelve runs, and the bench had twelve. The
testbench therefore takes a comma-separated list in ``+test``, and runs each
test in turn from both resets with its own seed. The change's design file
runs ``+test=host_errors,map_error`` in place of ``+test=host_errors``, so
``host_errors`` is unchanged and its run is about 56,500 cycles longer. The fault
bench of ``cep_top-eco`` now compiles the patched testbench.

Cases of map_error
------------------

The test reads six frames. A frame costs about 51 us of simulated time at
80 MHz, so cases that must leave the flag alone share a frame with the case
that set it or cleared it. A frame that fails therefore names a group of
causes, listed in the last column.

.. list-table::
   :header-rows: 1
   :widths: 6 46 12 36

   * - frame
     - sequence before the READOUT
     - T2 expected
     - fails when
   * - 1
     - MAP header with ``host_last``, then a core reset after 10 of 40
       entries of a MAP packet while all four quadrants send
     - ``00000000``
     - a core reset leaves the flag set
   * - 2
     - MAP packet with a count of 512 that ends after 100 entries, START 0,
       CLEAR, WINDOW, START 1
     - ``40000000``
     - a short packet sets no flag, or CLEAR, WINDOW or START clears it
   * - 3
     - MAP packet with one word more than its count, then two READOUT
       packets back to back
     - ``40000001``
     - a long packet sets no flag
   * - 4
     - (the second READOUT)
     - ``00000001``
     - loading T2 leaves the flag set
   * - cut
     - MAP packet ending short, READOUT, core reset while a data word near
       the 30th waits on ``ro_ready``
     - aborted, ``80000000``
     - the aborted T2 is not ``80000000`` exactly
   * - 5
     - MAP header with ``host_last`` waiting on the port over that reset,
       taken at the first edge with ``host_ready``; opcodes 0 and 9, START
       without ``host_last``; READOUT cut by a readout reset at word 40;
       READOUT in readout reset; memory test
     - ``40000004``
     - a header with ``host_last`` in the first cycle after a core reset
       sets no flag, or one of the later steps clears it
   * - cut
     - MAP header with ``host_last``, READOUT with a START behind it, readout
       reset once the START has moved, ``ro_ready`` low from 8 words before
       the end
     - none
     - (no T2 is seen)
   * - 6
     - CLEAR, opcodes 0 and 12, WINDOW without ``host_last``, memory test
     - ``00000003``
     - the cut frame's report is not lost, or CLEAR, another packet error or
       the memory test sets the flag

The START behind the READOUT of the last cut moves only once that READOUT has
ended (Glockner-CEP interface, Host packets and READOUT and CLEAR), so its T2
is in the FIFO when the readout reset comes. Error counts in the expected T2
words include the MAP errors, and frames 5 and 6 mix them with other packet
errors.

Runs
----

Commit ``9d770bc`` (the testbench patch), on the copy that ``make
eco-source`` wrote. Wall times are those of the whole command, on a machine
shared with other work.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

   * - command
     - wall time
     - result
   * - ``make model-test-eco``
     - 1.5 s
     - 57 passed (46 of release 1.2, 11 new)
   * - ``signoff run signoff/cep_top-eco.toml --only
       lock,design,bench,coverage -j 4 --out build/signoff/bench_eco``
     - 5 min 0 s
     - lock, design, bench and coverage PASS
   * - ``signoff run signoff/cep_top-eco.toml --only mutants -j 5 --out
       build/signoff/mutants_eco``
     - 8 min 33 s
     - mutants PASS, 28 of 30 and 20 of 20
   * - ``make bench-eco-unpatched``
     - 12 s
     - PASS: 3 T2 words without bit 30, no other error
   * - ``make bench-eco-unpatched ECO_BENCH_RTL=build/eco/source``
     - 12 s
     - FAIL, as it must: the bench passes on the changed RTL

The bench check passed all twelve runs::

   PASS  bench        16 of 16 items passed, 298 s
   run/test=host_errors,map_error pass BENCH PASS

The twelve runs took 30.1 s together (Verilator's wall times), 5.8 s of them
in ``host_errors,map_error``. A first version of the test read eight frames.
In the same command its sum reached 40.8 s, over the 40 s rule (36.2 s with
the bench check alone), so it was cut to the six frames above.

Before and after the patches, on the same bench check:

======================================  ===========================================================  ==========
bench                                   RTL                                                          result
======================================  ===========================================================  ==========
release 1.2's testbench                 changed (``eco/rtl.patch``)                                  FAIL
change's testbench                      changed                                                      PASS
change's testbench, ``map_error``       frozen (``make bench-eco-unpatched``)                        FAIL
======================================  ===========================================================  ==========

Release 1.2's testbench on the changed RTL failed ``host_errors`` at its first
frame, whose packet errors include three MAP errors::

   ERROR 94047000 ns cycle 10810: T2: expected 0000000b, seen 4000000b

The change's test on the frozen RTL failed in every frame that expects the
flag, and nowhere else::

   ERROR 137397000 ns cycle 15793: T2: expected 40000000, seen 00000000
   ERROR 188872000 ns cycle 21709: T2: expected 40000001, seen 00000001
   ERROR 338972000 ns cycle 38962: T2: expected 40000004, seen 00000004

Coverage and mutants
--------------------

Coverage of the changed RTL by both benches reached 99.4% of lines (1,038 of
1,044) and 99.0% of branches (396 of 400), and 99.2% and 98.8% by the main
testbench alone. The lines not reached are the saturation of counted and
dropped and two branches of the readout's state machine, none of them in the
change.

The default draw gave 28 of 30 over all modules (93.3%, every one caught by
the main testbench) and 20 of 20 in control logic. Two mutants were proved
equivalent and two set aside by sign-off's rule. The survivors are 12
(``u_reset_ctrl.u_store_reset.stage2`` loses its reset) and 27
(``u_host.map_ready_q[0]`` stuck at 1), the two of release 1.1 and 1.2 that
no port can show (Mutants, Survivors of the release draw). No mutant of the
draw lies in the flag's logic. The run ``host_errors,map_error`` is the one
that caught mutant 2, in the host decoder's decode of one-word opcodes.

The flag's logic was therefore probed by hand, in copies of the changed RTL
outside the repository, with ``+test=map_error`` in the simulator:

==========================================================  ==========  ======================================
change                                                      first       line
                                                            failing
                                                            frame
==========================================================  ==========  ======================================
set on a MAP error in the entries state only                5           ``expected 40000004, seen 00000004``
set on a MAP opcode at the port only                        2           ``expected 40000000, seen 00000000``
set on every packet error                                   6           ``expected 00000003, seen 40000003``
flag without its reset                                      1           ``expected 00000000, seen 40000000``
never cleared                                               4           ``expected 00000001, seen 40000001``
cleared by every stage word                                 2           ``expected 40000000, seen 00000000``
also cleared by CLEAR                                       2           ``expected 40000000, seen 00000000``
flag in bit 29                                              2           ``expected 40000000, seen 20000000``
clear before set in the flag register                       none        passes
==========================================================  ==========  ======================================

The last one cannot be seen. The flag is cleared only in the cycle in which a
READOUT loads T2, and no host word moves while a READOUT runs, so no packet
error falls in that cycle. That was read from the interface and the RTL, not
proved.

Not run or weak
---------------

* Gate-level simulation of the change's netlist and every sign-off check
  past mutants were not run in these bench runs. They ran later in run E4
  (record Functional ECO: map error flag), where gatesim passed 24 of 24
  and the whole sign-off of ``cep_top-eco`` passed.
* The mutants ran on the default draw only.
* The case of a readout reset within 32 words of T2 with the flag set, where
  either value is allowed, is not run. The bench meets that window only in
  ``readout_reset``, with the flag at 0.
* Frames 5 and 6 each stand for several cases, so a failure there does not
  say which step lost or set the flag.
* ``model-test-eco`` was not part of ``make test`` when these runs were
  made; it is now, and the continuous integration at commit 894bcae ran it.
