Memory BIST on the final netlists
=================================

The block holds twelve SRAMs: the map SRAM of each of the four partitions and
the eight accumulator banks of the top. March C- runs on all of them at once
from one rising ``mbist_start``, and ``mbist_fail`` carries a bit for each
(bit q the map SRAM of partition q, bit 4 + b bank b). The specification asks
that memory BIST passes on every SRAM in simulation of the final netlist.

Method
------

``make mbist-gate`` simulates the top's routed netlist with four instances of
the partition's routed netlist, the kit's cell models and the kit's SRAM
models. The results below come from the stage ``simulation`` of the final
``make signoff`` (commit 7b6c73d), which ran the target on the netlists of
the layouts that sign-off runs Q11 (partition) and R12 (top) then judged.
Their DEFs match the hashes in those runs' reports. The layout stage of the
top ends with the late repair (``make eco-top``), which on R12 added 58 hold
buffers and resized 24 cells, so the top's netlist is the one after that
repair. On the partition the late repair found nothing to repair. A netlist
written elsewhere is run by setting ``MBIST_QUAD_NETLIST`` and
``MBIST_TOP_NETLIST``. The target copies both netlists into ``build/mbist``
on every call and prints their SHA-256 sums.

=========  ================================================================
netlist    SHA-256 (first 16 digits)
=========  ================================================================
cep_quad   ``01ee0c0713d4aa30`` (``6_final.v`` of the partition, Q11)
cep_top    ``9a82144ed44f4a62`` (``6_final.v`` of the top, R12)
=========  ================================================================

The partition's netlist is Q9's, byte for byte. The top's differs from R10's
(``2715c99ade599633``), on which this record was first run.

The testbench (``tests/mbist``) releases both resets, raises ``mbist_mode``,
raises ``mbist_start`` and holds it, and waits for ``mbist_done``. The
simulation is four-state with zero delays: every register and every SRAM word
starts unknown. A probe on each SRAM macro counts the BIST reads and writes at
the macro's own pins, word by word, at the falling clock edge. The checks are:

=======================  ====================================================
check                    fails when
=======================  ====================================================
done in time             ``mbist_done`` rises before 5,120 cycles, after 5,128
                         or never
fail bits                any bit of ``mbist_fail`` or ``mbist_done`` is
                         unknown after reset, or a bit rises on an SRAM with
                         no injected fault
result                   ``mbist_fail`` differs from the expected bits at
                         ``mbist_done`` or in the 20 cycles after (the start
                         falls after 10)
fault seen               the bit of the faulted SRAM never rose
sweep                    a word of any SRAM was not read 5 times and written
                         5 times at its pins, or a BIST pin was unknown
mode exit                ``mbist_done`` or ``mbist_fail`` is not 0 eight
                         cycles after ``mbist_mode`` falls
=======================  ====================================================

March C- makes ten accesses to each of the 512 words, one a cycle, so it
takes 5,120 cycles. Three edges pass before the first access (the top's
request register, the controller's start register and its start edge) and
five after the last read (read register, compare, done, and the top's two
result registers), which gives the limit of 5,128. ``mbist-rtl`` runs the same
testbench on the RTL.

``mbist-gate-fault`` then runs the testbench once for each SRAM with one bit
of that macro's read data (``A_DOUT``) forced to a fixed value in the
testbench. The netlist is not changed. The bits and values are listed in
``MBIST_FAULTS`` and spread over the word, with stuck-at-1 and stuck-at-0 in
turn. Each run passes only if exactly the faulted SRAM's bit of ``mbist_fail``
is set at ``mbist_done`` and the other eleven stay 0.

Results
-------

Clean run on the netlists of Q11 and R12, all twelve SRAMs::

   FIGURE mbist_cycles 5128
   mbist_fail 000000000000 at mbist_done, 000000000000 expected
   map 0: 2560 reads, 2560 writes, 0 words not read and written 5 times each, 0 unknown samples
   bank 7: 2560 reads, 2560 writes, 0 words not read and written 5 times each, 0 unknown samples
   bench passed: mbist_done after 5128 cycles, mbist_fail 000000000000 as expected

The other ten SRAMs give the same line. Sign-off recorded the same 5,128
cycles (``bench_mbist_cycles``) for both levels in Q11 and R12 from the main
testbench on the RTL, and its gate-level simulation passed the test ``mbist``
on the final netlist of each level. ``mbist-rtl`` was not part of the final
run. On R10's build it gave 5,128 cycles too.

=========  ====================  ================  ===========================  ======
run        fault                 done (cycles)     ``mbist_fail`` (cycles)      result
=========  ====================  ================  ===========================  ======
clean      none                  5,128             none                         pass
fault_0    map 0, bit 0 at 1     5,128             bit 0 at 519                 pass
fault_1    map 1, bit 9 at 0     5,128             bit 1 at 1,543               pass
fault_2    map 2, bit 17 at 1    5,128             bit 2 at 519                 pass
fault_3    map 3, bit 31 at 0    5,128             bit 3 at 1,543               pass
fault_4    bank 0, bit 4 at 1    5,128             bit 4 at 519                 pass
fault_5    bank 1, bit 13 at 0   5,128             bit 5 at 1,543               pass
fault_6    bank 2, bit 22 at 1   5,128             bit 6 at 519                 pass
fault_7    bank 3, bit 30 at 0   5,128             bit 7 at 1,543               pass
fault_8    bank 4, bit 7 at 1    5,128             bit 8 at 519                 pass
fault_9    bank 5, bit 16 at 0   5,128             bit 9 at 1,543               pass
fault_10   bank 6, bit 25 at 1   5,128             bit 10 at 519                pass
fault_11   bank 7, bit 2 at 0    5,128             bit 11 at 1,543              pass
=========  ====================  ================  ===========================  ======

A stuck-at-1 is caught at the first read of 0 (the first word of the second
March element) and a stuck-at-0 at the first read of 1 (the first word of the
third). The table is the same as on R10's netlist. Each of the thirteen
simulations took 4 to 6 s of wall time at two simulator threads, 64 s in
all.

Checks seen to fail
-------------------

Each of these was run once, on the netlists of Q9 and R10, in its own
folder under ``build/mbist``. Each ended with a non-zero exit of make, except
the clean run on the cut netlist.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - outcome
   * - fault on bank 5's port B read data (``MBIST_FAULTS=9:16:0``,
       ``MBIST_ARGS=+fault_port=b``)
     - ``the fault in SRAM 9 was not seen, mbist_fail[9] stayed 0``. Port B of
       a bank only writes, so BIST never reads that bit.
   * - expected bit moved to the next SRAM (a copy of the testbench, fault on
       map 2)
     - ``mbist_fail[2] rose with no fault injected there`` and ``the fault in
       SRAM 3 was not seen``
   * - cycle limit of 5,127 (``MBIST_ARGS=+cycle_limit=5127``)
     - ``mbist_done rose after 5128 cycles, limit 5127``
   * - 4 accesses a word expected (a copy of the testbench)
     - all twelve probes report 512 uneven words, and the cycle limit (4,104)
       fails too
   * - partition 2's ``mbist_fail`` cut in a copy of the top's netlist (the
       input of its buffer tied low)
     - the clean run passes, and the fault run on map 2 fails with ``the fault
       in SRAM 2 was not seen``
   * - no simulator (its make variable pointed at a missing file)
     - ``failed to run command``, exit 1
   * - empty ``MBIST_FAULTS``
     - ``no fault listed``, exit 1
   * - fault value 5
     - the testbench stops with ``fault value 5 is not a bit``

The cut fail path shows why the fault runs are needed: without a fault, a
broken path from a partition's compare to the port looks the same as a good
SRAM.

Not covered
-----------

* Timing. Cells and SRAM models switch in zero time with their specify blocks
  off, so the run shows the function of the netlist at the 8.70 ns period and
  nothing of its timing. BIST at speed rests on static timing in the mbist
  mode (sign-off and flat timing across the hierarchy).
* The SRAM itself. The kit's behavioural models hold the array, and the
  faults are forced at the read data port, one stuck bit per run. Address
  decoder, coupling, transition and write-path faults, which March C- is
  meant to find, were not injected, and neither were two faults at once.
* Sequences. One start from reset is run. A second start and the streams in
  memory test mode are in the ``mbist`` test of the main testbench, which
  sign-off ran on the final netlists of Q11 and R12 (gate-level simulation,
  passing from seeds 1 to 3 and from all ones). A reset or a fall of
  ``mbist_mode`` in the middle of a test is run by neither.
* Start state. Only the all-unknown start is run, with no random two-state
  start.
* Each controller's own done. ``mbist_done`` is the AND of all twelve, so an
  SRAM that finished early is not seen at the port. The probes show instead
  that every word of every SRAM was read and written five times.
* Bank count. The testbench names eight banks. At another ``N_BANKS`` it has
  to be extended.
* Physical-only cells. The written netlists hold no filler, tap, decap or
  antenna cells, so those are not simulated.
