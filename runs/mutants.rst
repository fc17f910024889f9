Mutants
=======

Sign-off's mutants check draws single-bit changes of the RTL, 30 over all
modules and 20 more in control logic, and runs every run of the testbench on
each of them. A mutant counts as caught when a run fails or hangs. The bars
are 26 of 30 and 14 of 20. Both levels run the same testbench
(``tb/cep_tb.sv`` with the twelve runs of ``bench.plusargs``), the partition
as ``dut.u_quad0``. A partition mutant is therefore present in all four
partitions of the bench, while a top mutant sits in one instance.

Release 1.0 (commit 7b6c73d, default draw) met both bars at both levels but
left eleven survivors. The testbench never looked at the outputs in the
instant a reset is asserted, never saw the order in which March C- visits the
words, and never met an SRAM fault. Mutants of the memory test controllers
and of registers that lose their reset therefore went unseen.

Tests added
-----------

=======================================  ====================  ===========================================
check                                    run                   expected
=======================================  ====================  ===========================================
outputs 0.05 ns after ``rst_n`` falls,   every run             ``ev<q>_ready``, ``host_ready``,
before any ``clk`` edge                                        ``mbist_done`` and ``mbist_fail`` at 0
output register 0.05 ns after            every run             ``ro_valid``, ``ro_data`` and ``ro_last``
``ro_rst_n`` falls                                             at 0
length of a memory test                  ``mbist``             ``mbist_done`` 5,120 to 5,128 cycles after
                                                               the start
core reset after a finished test         ``mbist``             ``mbist_done`` and ``mbist_fail`` at 0 at
                                                               once
tests cut by a core reset after 1,880    ``mbist``             the words that March C- has written by then,
and 4,400 cycles                                               read back from every bank and every map
SRAM read fault                          ``mbist_fault``,      ``mbist_fail`` exactly the faulted SRAMs'
                                         fault bench only      bits, in two tests, and 0 at once after a
                                                               core reset
=======================================  ====================  ===========================================

The values at reset assertion follow Glockner-CEP interface, Resets and
Memory test, and Glockner-CEP integration notes, Resets, where both resets act
at once, without a clock edge. The specification resets the readout output
register with the readout domain but gives no value for ``ro_data`` and
``ro_last``. The testbench takes 0 for both.

A memory test takes 5,128 cycles, of which 5,120 are the ten March C-
operations on each of the 512 words (Glockner-CEP integration notes, Memory
BIST). A core reset ends a test and leaves the SRAM contents as they are, so
a test cut after a known number of cycles leaves a known pattern of all-zero
and all-one words, from the element order of Glockner-CEP interface, Memory
test. The testbench does not assume how many of the eight register stages
come before the first access. It predicts a word only where all nine
possible access counts give it the same value, which holds for 508 of the
512 words in each cut. After the reset it reads the bank words in a frame
(0 or 65,535 in each bin) and then, after a CLEAR, sends one event through
every predicted map entry of every partition. An entry of all ones moves the
position by -1/256 pixel in both axes, into the neighbouring bin. At 1,880
cycles the march is in element 2 (ascending, read 1 and write 0), at 4,400 in
element 4 (descending, the same operations), so the two cuts leave opposite
patterns and show both directions.

Only a faulty SRAM sets a fail bit, and the main testbench may not reach
inside the design. A force of ``dut.u_quad0.u_map_sram.u_macro.A_DOUT[3]``,
placed in a copy of ``tb/cep_tb.sv``, failed sign-off's design check::

   fail bench/inside: 1 places where the bench reaches inside the design: tb/cep_tb.sv:913 dut.u_quad0

The fault is therefore forced by ``tb/sram_fault.sv``, which binds a module
into each SRAM model and holds read data bit 5 of a map SRAM, or bit 21 of a
bank's port A, at ``+fault_value``. ``+fault_sram`` names one SRAM by its bit
of ``mbist_fail``, and without it every SRAM is faulted. The test
``mbist_fault`` of the main testbench drives the ports and expects those fail
bits. Run without the bind file it fails, as it must::

   ERROR 44879000 ns cycle 5158: mbist_fail is 000000000000, 111111111111 expected

The two files form a second bench of the same top, which sign-off counts for
coverage and mutants but not at a release. Both sign-off configurations list
it as an ``[[extra_bench]]``, whose four runs fault every SRAM stuck at 0,
every SRAM stuck at 1, map 0 alone stuck at 1 and bank 6 alone stuck at 0.
Its figures below were first taken in a copy of the project with the same
tables, before they were added to the configurations, and then again in this
tree with the same result.

Survivors of the release draw
-----------------------------

Default draw, commit 7b6c73d. The last column names the run that now catches
the mutant, or why no short test reaches it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 22 30 30

   * - level
     - number
     - place
     - change
     - answer
   * - ``cep_quad``
     - 6
     - ``cep_mbist.sv:158``
     - ``u_mbist.mismatch`` stuck at 0
     - Fault bench, ``mbist_fault`` (map 0 stuck at 1): ``mbist_fail is
       000000000000, 000000000001 expected``. The main testbench cannot
       reach it, because a fault-free SRAM never mismatches.
   * - ``cep_quad``
     - 92 (control)
     - ``cep_mbist.sv:118``
     - ``finishing <= 1'b0`` becomes ``1'b1``
     - None. ``finishing`` is read only by the condition that sets
       ``done`` (line 172) and by its own update (line 117). In the good design it falls on the edge at which
       ``done`` rises. In the mutant it stays 1 while ``done`` is 1, and both
       are cleared together by ``!mode``, by ``start_rise`` and by reset
       (lines 91 to 104 and 165). ``done`` is the same in every cycle, so no
       output can differ.
   * - ``cep_quad``
     - 94 (control)
     - ``cep_mbist.sv:61``
     - ``bist_addr == 9'd0`` inverted in ``element_end``
     - ``mbist``, cut tests. Elements 3 and 4 end after word 511, so the
       words hold 0 where 1 is expected: ``word 193 bin (3, 3): expected 1,
       seen 0``.
   * - ``cep_quad``
     - 96 (control)
     - ``cep_mbist.sv:62``
     - ``element == 3'd5`` inverted in ``run_end``
     - ``mbist``, cut tests. The test ends after element 0 and leaves all
       zeros: ``word 193 bin (3, 3): expected 4, seen 0``.
   * - ``cep_quad``
     - 107 (control)
     - ``cep_mbist.sv:115``
     - ``next_second`` stuck at 1 in ``bist_read``
     - Fault bench, ``mbist_fault``. The controller never reads, so it
       changes nothing but the fail bit of a faulty SRAM: ``mbist_fail is
       000000000000, 000000000001 expected``.
   * - ``cep_quad``
     - 108 (control)
     - ``cep_mbist.sv:71``
     - ``bist_addr[2]`` inverted in ``bist_addr - 9'd1``
     - ``mbist``, cut at 4,400 cycles. The descending elements skip words
       1, 3, 4 and 6, which element 3 leaves at 0: ``word 195 bin (7, 3):
       expected 3, seen 2``.
   * - ``cep_top``
     - 12
     - ``cep_reset_sync.sv:11``
     - ``u_reset_ctrl.u_store_reset.stage2`` loses its reset
     - None. ``store_rst_n`` clears only the 16 FIFO words
       (``cep_async_fifo.sv:74``). In the mutant it falls at the first
       ``clk`` edge after ``ro_rst_n`` instead of at once, and from that edge
       both designs hold the same state (a word written at that edge is
       cleared right after it). Before it no word can reach ``ro_data``,
       because the readout side is in reset and pops only once the core side
       has answered the reset request, which takes ``clk`` edges. In
       ``test_mode`` the bypass skips ``stage2``.
   * - ``cep_top``
     - 18
     - ``cep_ro_port.sv:95``
     - ``u_ro_port.ro_last`` loses its reset
     - ``readout_reset``, readout reset after a whole frame: ``ro_data
       00000000, ro_last 1 just after ro_rst_n fell``.
   * - ``cep_top``
     - 25
     - ``cep_mbist_ctrl.sv:21``
     - ``u_mbist_ctrl.mbist_done`` loses its reset
     - ``mbist``, core reset after a finished test: ``mbist_done 1,
       mbist_fail 000000000000 just after rst_n fell``.
   * - ``cep_top``
     - 27
     - ``cep_host.sv:128``
     - ``u_host.map_ready_q[0]`` stuck at 1
     - None. The host's copy of partition 0's ``map_ready`` is used only in
       ``partition_free`` (line 123), beside ``!memory_test`` and
       ``!memory_test_delayed``. The partition's ``map_ready`` is 0 only in
       reset, which both levels leave on the same edge through equal
       synchronizers, before the host can hold an entry, and in memory test
       mode, where it lags the top's ``memory_test`` by two registers. A
       ``map_valid`` sent from a cycle with ``memory_test_delayed`` at 0 meets
       ``map_ready`` at 1, so the copy never stops a write that the partition
       would refuse. It only delays an entry held over memory test mode by two
       cycles, and the interface leaves that timing free.
   * - ``cep_top``
     - 101 (control)
     - ``cep_mbist.sv:110``
     - ``bist_active`` inverted as the condition of the ``data`` update in
       bank 6
     - ``mbist``, cut tests. Bank 6 writes and expects only zeros: ``word
       1377 bin (66, 21): expected 65535, seen 0``.

Counts
------

Caught mutants of the default draw. Release 1.0 is sign-off run Q11 (partition)
and R12 (top). The other columns come from ``signoff run signoff/NAME.toml
--only mutants`` on the testbench of this record, without and with the fault
bench.

========  =======  ========  ===========  ==============  ======================
level     draw     bar       release 1.0  main testbench  with the fault bench
========  =======  ========  ===========  ==============  ======================
cep_quad  all      26 of 30  29           29              30
cep_quad  control  14 of 20  15           18              19
cep_top   all      26 of 30  26           28              28
cep_top   control  14 of 20  19           20              20
========  =======  ========  ===========  ==============  ======================

Release 1.1's ``make signoff`` (runs Q12 and R14, commit a69cad5, both
benches) gave the same counts: 30 of 30 and 19 of 20 in the partition, whose
own bench alone caught 29 and 18, and 28 of 30 and 20 of 20 at the top. Its
survivors are 92 in the partition and 12 and 27 at the top.

What survives the main testbench is 6 and 107, which need the fault bench,
and 92, 12 and 27, which no port can show. With the fault bench only 92, 12
and 27 are left.

The twelve runs of the main testbench took 30.2 s together at the top and
30.4 s at the partition in sign-off's bench check (Verilator's wall times,
against the 40 s rule), the run ``mbist`` 3.5 s of them, up from 1.2 s. The
fault bench's four runs took 2.9 s together. ``--only design,bench,coverage``
passed at both levels. Line and branch coverage stayed at 99.5% and 99.3% in
the partition and 99.2% and 98.7% at the top. With the fault bench they reach
100% and 100% in the partition and 99.4% and 99.0% at the top, where the
fail branch of ``cep_mbist.sv`` (line 169) is then covered too.

Wall times of the runs, on a machine shared with other work. Runs with the
fault bench ran in the copy of the project, except the two marked for this
tree. The others ran in this tree.

==========================================  =============================================  ===========
run                                         options                                        wall time
==========================================  =============================================  ===========
default draw, ``cep_quad``                  ``--only mutants -j 3``                        10 min 36 s
default draw, ``cep_top``                   ``--only mutants -j 3``                        8 min 53 s
default draw and fault bench, ``cep_quad``  ``--only design,bench,coverage,mutants -j 2``  18 min 26 s
default draw and fault bench, ``cep_top``   ``--only design,bench,coverage,mutants -j 2``  17 min 49 s
the same in this tree, ``cep_quad``         ``--only design,mutants -j 2``                 16 min 33 s
the same in this tree, ``cep_top``          ``--only design,mutants -j 2``                 15 min 43 s
``--seed 2``, ``cep_quad``                  ``--only mutants -j 2``                        10 min 48 s
``--seed 2``, ``cep_top``                   ``--only mutants -j 2``                        15 min 8 s
``--seed 2`` and fault bench, ``cep_quad``  ``--only mutants -j 2``                        12 min 9 s
``--seed 2`` and fault bench, ``cep_top``   ``--only mutants -j 1``                        29 min 50 s
testbench and coverage, ``cep_quad``        ``--only design,bench,coverage -j 2``          2 min 29 s
testbench and coverage, ``cep_top``         ``--only design,bench,coverage -j 2``          2 min 36 s
gate-level simulation, ``cep_quad``         ``--only gatesim -j 2``                        5 min 22 s
gate-level simulation, ``cep_top``          ``--only gatesim -j 2``                        7 min 42 s
==========================================  =============================================  ===========

Another draw
------------

After the tests above were final, the check ran once more with ``--seed 2``
on both levels. The tests were not changed after it. With the main testbench
alone both levels fall below the bar of the whole draw, and with the fault
bench the partition still does:

========  =======  ========  ==============  ======================
level     draw     bar       main testbench  with the fault bench
========  =======  ========  ==============  ======================
cep_quad  all      26 of 30  25 (fails)      25 (fails)
cep_quad  control  14 of 20  19              19
cep_top   all      26 of 30  25 (fails)      26
cep_top   control  14 of 20  18              18
========  =======  ========  ==============  ======================

The partition's survivors are 15 (``bist_read`` always set while active,
``cep_mbist.sv:115``), 20 (bit 21 of a position skid entry stuck at 1,
``cep_position.sv:99``), 22 and 27 (``pos_x`` and ``pos_y`` lose their reset,
``cep_position.sv:118``), 24 (a divisor bit inverted in the y clamp,
``cep_divider.sv:126``) and 106 (``sram_write`` loses its reset,
``cep_map_read.sv:74``). The top's are 2 (``element == 3'd4`` ends the test of
partition 1 without element 5), 18 (the clock inverted at a clock gate of
partition 0's position skid buffer), 19 (``ro_rst_n`` inverted at the
``test_mode`` bypass of the store reset), 21 (the clock gate of the counted
counter always enabled), 32 and 93 (the updates of ``bist_read`` and
``bist_write`` of bank 5 while active) and 101 (``d_update`` of bank 3 loses
its reset). The fault bench catches 32 and nothing else of this draw. The
survivors are listed as found, not analysed.

A fault outside the draw: the source's place stage
--------------------------------------------------

One line of ``rtl/cep_source.sv``, changed in a copy,

.. code-block:: systemverilog

   assign place_free = ~place_valid | ~place_keep | credit_ok;   // the RTL
   assign place_free = ~place_valid & ~place_keep | credit_ok;   // the fault

passed every test of the continuous integration at commit ``b547294``. The
faulty source keeps a position in its last stage while it has no credit for
the bank of the position's bin, also when the position is dropped (``drop``
is 1) or the stage is empty and its last position went to that bank. It has
two effects at the ports of ``cep_top``:

* A dropped position that waits counts in dropped once in every cycle it
  waits, so the trailer's T1 is too large and T0 + T1 exceeds the positions
  taken.
* After a gap in the stream, a position waits for a credit of the bank that
  the source's previous position took, so ``ev<q>_ready`` can fall where the
  RTL keeps it at 1. The interface leaves the number of cycles between an
  event and its position open, and no test looks at this effect.

No test before made a source's credits for a bank run out just before a
dropped position whose bin lies on that bank. The test ``drop_full_queue``
(in ``eco/tb_full_queue.patch``) does: all four quadrants send positions on
bank 6, which takes one a cycle, so each source's queue there fills, and
after each of them the quadrant sends a position 64 rows above (quadrants 0
and 1) or below (2 and 3) it, outside the window, whose bin lies on the same
bank. The frame after them is checked as in every run. The fault is kept as
``tests/mutants/place_free.patch``, and ``make bench-full-queue`` and ``make
bench-full-queue-mutant`` run the test on the RTL and on a copy with the
fault, in the simulator. These are their results in the continuous
integration (``.ci/run`` in a clean clone of commit ``12bc60e`` with an empty
HOME, which passed in 1,077 s):

=================================  ====================================================
RTL                                result
=================================  ====================================================
``rtl/`` (bench-full-queue)        4,000 counted and 4,000 dropped positions sent in
                                   3,965 cycles; frame: counted 4,000 + dropped 4,000;
                                   ``BENCH PASS``
fault (bench-full-queue-mutant)    3,966 cycles; ``T1 dropped: expected 4000 to 4000,
                                   seen 11930`` and ``T0 + T1 is 15930, but 8000 to
                                   8000 positions were taken``; ``BENCH FAIL``
=================================  ====================================================

Each target was seen to fail once when given the other's RTL. The sign-off
bench runs the test with ``one_bank`` in one run, since twelve runs are the
most it takes. In the run of record R31 (commit ``12bc60e``, record Runs) that run
passed with the other eleven, and the top's release draw caught 28 of 30,
with survivors 14 and 28.

Checks seen to fail
-------------------

Each new check failed on a bad input. The mutants above supplied most of
them, and three changes to a copy of the RTL (never to ``rtl/``) the rest.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - failure
   * - mutant 25 of the top (``mbist_done`` without reset)
     - ``mbist_done 1, mbist_fail 000000000000 just after rst_n fell``
   * - ``ev_ready`` of ``cep_event_input.sv`` reset on the clock edge
       (copy), run ``core_reset``
     - ``ev0_ready still 1 after rst_n fell``, and the same for the other
       three partitions
   * - mutant 18 of the top (``ro_last`` without reset)
     - ``ro_data 00000000, ro_last 1 just after ro_rst_n fell``
   * - one more register behind ``mbist_done`` in ``cep_mbist_ctrl.sv``
       (copy), run ``mbist``
     - ``mbist_done rose 5129 cycles after the start, 5128 expected``
   * - mutants 94, 96 and 108 of the partition, 101 of the top
     - wrong bins in the frames of the cut tests, as in the table above
   * - ``mbist_fail`` bits 0 and 1 swapped in ``cep_mbist_ctrl.sv`` (copy),
       fault bench with map 0 stuck at 1
     - ``mbist_fail is 000000000010``
   * - test ``mbist_fault`` without ``tb/sram_fault.sv``
     - ``mbist_fail is 000000000000, 111111111111 expected``
   * - a force inside the design in a copy of ``tb/cep_tb.sv``
     - sign-off's design check, ``bench/inside``

Not covered
-----------

* A release does not count the fault bench. At a release, 6 and 107 of the
  default draw survive again, and the partition's bars are met with 29 of 30
  and 18 of 20.
* ``host_ready`` and ``ro_data`` in the checks at reset assertion were not
  seen to fail on their own. The value 0 of ``ro_data`` and ``ro_last`` in
  readout reset is the testbench's reading of the specification, which names
  no value.
* The cut tests rest on the 5,128 cycles of a test and on one access a cycle.
  A controller that visits the words in another order but leaves the same
  pattern at 1,880 and 4,400 cycles passes them, as does one whose reads
  alone are wrong.
* Sign-off did not prove 92, 12 and 27 equivalent. Its proof starts from
  zeros with the instances cut out and gives up after about a minute. The
  reasons in the table are read from the RTL and were not proved by a tool.
* ``signoff run signoff/NAME.toml --only gatesim`` passed at both levels
  with the changed testbench, on release 1.0's synthesized and final netlists
  (24 of 24 items each). The fault bench is not simulated on netlists, which
  sign-off does not ask of a second bench.
