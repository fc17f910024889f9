Glockner-CEP interface
======================

This manual gives everything that can be seen at the ports of the two levels,
``cep_top`` and its partition ``cep_quad``. A testbench or a reference model
can be written from it alone. ``N`` stands for the parameter ``N_BANKS`` of
``cep_top``, and ``T`` for its parameter ``TOP_CHAINS``, the number of scan
chains that the top adds to the sixteen of its partitions.

Every stream is valid/ready. A word moves on a rising edge of its clock at
which both valid and ready are 1. A valid word stays on the port, unchanged,
until it moves. No port takes a word while the logic behind it is in reset.
A sender may withdraw or change a word while the receiving domain is in reset.

Ports of cep_top
----------------

=====================  =====  =========  ===========  ==========================================
port                   dir    width      clock        use
=====================  =====  =========  ===========  ==========================================
``clk``                in     1                       core clock, 115 MHz (125 MHz in ``g125``)
``rst_n``              in     1          async        core reset, active low
``ev<q>_valid``        in     1          ``clk``      event of quadrant q (q = 0 to 3)
``ev<q>_ready``        out    1          ``clk``
``ev<q>_patch``        in     250        ``clk``      5x5 samples, see `Events`_
``ev<q>_col``          in     11         ``clk``      centre pixel column within the quadrant
``ev<q>_row``          in     11         ``clk``      centre pixel row within the quadrant
``host_valid``         in     1          ``clk``      host stream, see `Host packets`_
``host_ready``         out    1          ``clk``
``host_data``          in     32         ``clk``
``host_last``          in     1          ``clk``      last word of a packet
``ro_clk``             in     1                       readout clock, 80 MHz, asynchronous to ``clk``
``ro_rst_n``           in     1          async        readout reset, active low
``ro_valid``           out    1          ``ro_clk``   readout stream, see `Readout frame`_
``ro_ready``           in     1          ``ro_clk``
``ro_data``            out    32         ``ro_clk``
``ro_last``            out    1          ``ro_clk``   last word of a frame
``test_mode``          in     1                       scan test: bypasses the reset synchronizers
``scan_en``            in     1                       scan shift enable
``scan_in``            in     16 + T                  chain inputs
``scan_out``           out    16 + T                  chain outputs
``mbist_mode``         in     1          ``clk``      memory test mode
``mbist_start``        in     1          ``clk``      starts the memory test
``mbist_done``         out    1          ``clk``      all memory tests finished
``mbist_fail``         out    4 + N      ``clk``      one fail bit per SRAM
=====================  =====  =========  ===========  ==========================================

Chains 4q to 4q + 3 of ``scan_in`` and ``scan_out`` belong to partition q. Of
the top's own chains, 16 to 14 + T are clocked by ``clk`` and chain 15 + T by
``ro_clk``. Until the chains are stitched in the layout, ``scan_out`` is 0.

Ports of cep_quad
-----------------

The partition has the same ``clk``, ``rst_n``, ``test_mode`` and ``scan_en``,
four chains (``scan_in[3:0]``, ``scan_out[3:0]``), the event stream without
the quadrant number (``ev_valid``, ``ev_ready``, ``ev_patch``, ``ev_col``,
``ev_row``), and these ports towards the top.

=================  =====  =====  ==================================================
port               dir    width  use
=================  =====  =====  ==================================================
``cfg_mode3x3``    in     1      1 selects 3x3 mode
``map_valid``      in     1      map write
``map_ready``      out    1
``map_addr``       in     9      map entry address
``map_data``       in     32     map entry
``pos_valid``      out    1      position stream
``pos_ready``      in     1
``pos_x``          out    21     column position, 1/256 pixel, two's complement
``pos_y``          out    21     row position, 1/256 pixel, two's complement
``mbist_mode``     in     1
``mbist_start``    in     1
``mbist_done``     out    1
``mbist_fail``     out    1
=================  =====  =====  ==================================================

Events
------

An event is a 5x5 patch of 10-bit unsigned samples centred on the pixel
(``ev_col``, ``ev_row``). Sample S(r, c) of patch row r and patch column c
(both 0 to 4) lies in ``ev_patch[10(5r+c)+9 : 10(5r+c)]`` and belongs to pixel
(``ev_col`` + c - 2, ``ev_row`` + r - 2). In 3x3 mode every sample with r or c
equal to 0 or 4 is taken as 0.

Each partition takes one event a cycle and gives one position for each event,
in the order of the events. The number of cycles between them is not part of
this interface.

The partition forms the row sums R(r), the column sums C(c) and

* Q = sum of all S(r, c)
* Nx = sum over c of c C(c), Ny = sum over r of r R(r)
* dx = 2 Nx - 3 Q, dy = 2 Ny - 3 Q.

The ratio bins are

* bin_x = 16 and bin_y = 8 if Q = 0
* bin_x = 0 if dx < 0, 31 if dx >= 2 Q, else floor(16 dx / Q)
* bin_y = 0 if dy < 0, 15 if dy >= 2 Q, else floor(8 dy / Q).

This is floor(32 (Nx/Q - 1.5)) and floor(16 (Ny/Q - 1.5)), clamped, which bins
the centroid's offset within the central pixel. The same formula serves 3x3
mode: with the outer ring at zero, weights 1 to 3 on the inner columns equal
weights 0 to 2 plus Q, so 1.5 Q there is the 0.5 Q of 3x3 weights.

The map entry at address 16 bin_x + bin_y (``{bin_x, bin_y}``) holds the
offsets off_x in bits 15:0 and off_y in bits 31:16, each a 16-bit two's
complement number in 1/256 pixel. The position is

* ``pos_x`` = 256 ``ev_col`` + off_x
* ``pos_y`` = 256 ``ev_row`` + off_y

in 21-bit two's complement, which holds the whole range of -32,768 to
556,799 without overflow.

Map writes
----------

A word on ``map_valid``, ``map_addr`` and ``map_data`` writes that map entry.
The map SRAM has one port. A write wins over an event's read in the same
cycle, and the event waits one cycle, so events slow down but a write never
waits for events. Every event accepted on ``ev_*`` after the cycle in which a
map write moved reads the new entry; an event accepted earlier may read the old
or the new one. ``map_ready`` is 0 during reset and in memory test mode. The
SRAM is not cleared by reset, so the map must be loaded after power-up.

Host packets
------------

A packet is one or more 32-bit words on the host stream, the last one marked by
``host_last``. The first word is the header, whose bits 31:28 hold the opcode.
Header bits that the table does not name are ignored.

======  ========  =========================================================  =============
opcode  packet    header fields                                              words
======  ========  =========================================================  =============
1       MAP       quadrant [27:26], start address [24:16], count - 1 [8:0]   1 + count
2       WINDOW    origin row ``oy`` [27:14], origin column ``ox`` [13:0]     1
3       MODE      3x3 mode [0]                                               1
4       START     run [0]                                                    1
5       READOUT                                                              1
6       CLEAR                                                                1
======  ========  =========================================================  =============

MAP is followed by count entries (1 to 512), written to the map of the named
quadrant at the start address and the following ones, modulo 512. WINDOW takes
its origin in quarter-pixel bins. Packets run in order, each once the one
before it has ended.

Errors. A packet is discarded and counted as one packet error when

* its opcode is 0 or 7 to 15 (its words up to ``host_last`` are dropped)
* a one-word packet has no ``host_last`` on its header (it does not run, and
  its words up to ``host_last`` are dropped)
* a MAP packet ends before its count of entries (the entries that arrived are
  written and stay)
* a MAP packet has more words than its count (the entries up to the count are
  written, the rest up to ``host_last`` are dropped).

MAP entries take effect as they arrive, so after an error in a MAP packet the
map holds a mix of new and old entries, and the host must load it again. From
release 1.3 on, such an error also sets the map error flag, which the next
frame reports in its trailer (see `Readout frame`_). Every packet error, MAP
errors included, still counts once in errors.

An event accepted after the cycle in which a MAP entry's host word moves reads
the new entry. One accepted earlier may read the old or the new one.

``host_ready`` is 0 during reset, in memory test mode and while a MAP entry
waits for its partition. It is also 0 from the cycle after a READOUT or CLEAR
header moves until the command ends.

Configuration
-------------

==============  ==========  ========================================
register        reset       set by
==============  ==========  ========================================
run             0           START
3x3 mode        0           MODE
ox, oy          0, 0        WINDOW
counted         0           +1 per accumulated event, 32 bits
dropped         0           +1 per dropped position, 32 bits
errors          0           +1 per packet error, 16 bits
map error       0           MAP packet error, 1 bit (release 1.3 and ``g125``)
==============  ==========  ========================================

The counters saturate and are cleared by CLEAR and by a core reset. The map
error flag is set and cleared as given with the frame's trailer (see
`Readout frame`_).

MODE applies to every event accepted after the cycle in which its header
moves, and WINDOW and START to the positions of those events. An event
accepted earlier may take the old or the new setting.

Accumulation
------------

Position (``pos_x``, ``pos_y``) of quadrant q has the global position
gx = ``pos_x`` + 524,288 (q mod 2) and gy = ``pos_y`` + 524,288 (q div 2), in
1/256 pixel. Quadrant 0 is at the origin, 1 to its right, 2 below it and 3
diagonal. Its quarter-pixel bin is (floor(gx / 64) - ox, floor(gy / 64) - oy)
= (x, y). The window holds 0 <= x < 16 N and 0 <= y < 64.

A position is dropped, and counted in dropped, when run is 0 or the bin lies
outside the window. Otherwise the count of bin (x, y) goes up by one, unless it
is 65,535, and counted goes up by one. Every position is thus either counted or
dropped, once.

Bin (x, y) lives in bank (p + y) mod N, word 8 y + (p div N), at bits 15:0 if
x is even and 31:16 if it is odd, where p = x div 2. Consecutive bin pairs of a
row, and consecutive rows of a column, fall on different banks.

Outcomes where requests meet:

* Positions of several quadrants on one bank in one cycle all count. They are
  served in round-robin order, which is not part of this interface.
* Hits on one bin at any distance in cycles, including back to back, all count:
  a bin hit k times goes up by k, up to 65,535.
* A full queue in a bank holds its source, and the source holds its partition's
  position stream, so no position is lost.
* A dropped position counts once in dropped, also while full queues hold its
  source.

Counts are not cleared by reset. CLEAR sets every count to zero.

READOUT and CLEAR
-----------------

READOUT and CLEAR pause accumulation. The sources stop taking positions (the
partitions hold them, so ``ev_ready`` can fall), and the command waits until
every position taken has reached its bank. Run keeps its value, and
accumulation goes on when the command ends.

READOUT then reads the window into the readout stream and ends when the last
word of its frame, the trailer, has entered the readout FIFO. A READOUT that
arrives while the readout domain is in reset gives a whole frame if that reset
and the handshake after it end within 31 cycles, and otherwise ends without a
frame, at most 35 cycles after its header.

CLEAR writes zero to every word of every bank (512 cycles) and clears the
counters. With no position in flight, a CLEAR holds ``host_ready`` at 0 for at
most 523 cycles after its header. Positions held during a CLEAR count in the
new histogram if run is 1, at the origin that holds then, so a host that
changes the window sends START 0, CLEAR, WINDOW and START 1.

Readout frame
-------------

A frame has 512 N data words in raster order, then three trailer words. Data
word i (i = 0 to 512 N - 1) holds bins (2p, y) in bits 15:0 and (2p + 1, y)
in bits 31:16, with y = i div 8N and p = i mod 8N.

=======  ===============================================================  ===========
word     contents                                                         ``ro_last``
=======  ===============================================================  ===========
T0       counted                                                          0
T1       dropped                                                          0
T2       abort flag [31], map error [30], errors [15:0], other bits 0     1
=======  ===============================================================  ===========

Counted, dropped and errors are the values when the last data word was read.
Frames follow each other in the order of their READOUT packets.

Map error flag. T2 bit 30 tells the host that a MAP packet failed since the
previous frame's trailer, so that it knows a map must be loaded again, which
the error count alone cannot show. The bit exists in release 1.3, the
metal-only change of the compact outline, and in the speed grade ``g125`` of
release 1.4. Releases 1.1 and 1.2 give 0 there.
Bits 29:16 of T2 are 0 in every release. The flag changes as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - event
     - map error flag
   * - A MAP packet is counted as a packet error: its header carries
       ``host_last``, it ends before its count, or it has more words than its
       count.
     - set to 1
   * - T2 of a frame is loaded towards the readout FIFO, after the frame's
       last data word was read.
     - T2 bit 30 takes the flag's value, and the flag is cleared
   * - core reset
     - cleared
   * - any other packet error (opcode 0 or 7 to 15, a one-word packet
       without ``host_last``)
     - unchanged
   * - CLEAR, memory test, readout reset, a READOUT that ends without a frame
     - unchanged

Because the host stream takes nothing while a READOUT runs, a frame's bit 30
is 1 exactly when a MAP packet failed after the previous frame's READOUT and
the last core reset, and before its own READOUT. A READOUT that ends without a
frame leaves the flag for the next frame. For the same reason a set and a
clear never fall in one cycle. If they did, the set would win.

CLEAR leaves the flag alone because it does not touch the map. The usual
start of a run (START 0, CLEAR, WINDOW, START 1) therefore does not hide a
MAP error from the next frame.

Resets
------

``rst_n`` and ``ro_rst_n`` are asserted asynchronously and released by
synchronizers. In ``test_mode`` the synchronizers are bypassed, so each reset
acts from its port at once; the function is otherwise unchanged.

Core reset. The partitions, the host decoder, the configuration, the
counters and the accumulation pipeline go to their reset state; ``ev<q>_ready``
and ``host_ready`` are 0. The SRAM contents stay. The map error flag is
cleared, so a core reset in the middle of a MAP packet leaves a mix of new and
old entries that no trailer reports. A host that resets the core must load the
maps again.

A frame is open on the readout side from its first word on ``ro_*`` until the
word with ``ro_last`` moves. If a frame is open, the readout side keeps the
word on its outputs until it moves, then ends the frame with three aborted
trailer words: T0 and T1 are 0, T2 has the abort flag and 0 in every other
bit (map error and errors included), and the last carries ``ro_last``. This
holds also when the word on the outputs was the frame's own T0 or T1, so such a
frame is three words longer. If the word on the outputs was the frame's own T2,
the frame ends normally. Up to three further words of the frame can follow it
before the readout side sees the reset, so the frame can also end whole, and
the rest are discarded. If no word of the frame had been offered, nothing is
sent, or up to three of its first words and then the aborted trailer.
``ro_valid`` then stays 0 until both domains are out of reset.

Readout reset. ``ro_valid`` falls at once and the frame is cut without a
trailer. The core side abandons a READOUT in progress, discards what it had not
sent, and accumulation goes on. ``ro_valid`` stays 0 until both domains are out
of reset; the next READOUT gives a whole frame. A readout reset that meets a
READOUT before the frame's first word is on the outputs gives no frame or a
whole frame, never part of one.

A readout reset does not change the map error flag, but a frame that it cuts
after the frame's T2 was loaded towards the readout FIFO loses that report,
because the load cleared the flag. If the frame is cut before that load, the
flag is kept for the next frame. The two cases cannot be told apart at the
ports. After a cut frame, the next frame's bit 30 is therefore 1 if a MAP
packet failed after the cut frame's READOUT. If MAP packets failed only
between the previous frame's READOUT and the cut frame's, it may be 0 or 1.

The ready outputs of a domain rise within four clock edges after its reset
port is released, unless memory test mode holds them, and a transfer is
accepted in the first cycle in which they are 1.

Either clock may stop outside reset and start again later. Nothing is lost,
and what needs the stopped domain waits for it.

Memory test
-----------

With ``mbist_mode`` at 1, a rising ``mbist_start`` runs March C- on every SRAM
at once: ascending write 0, ascending read 0 write 1, ascending read 1 write 0,
descending read 0 write 1, descending read 1 write 0, ascending read 0, with
words of all zeros and all ones. ``mbist_start`` may rise in the same cycle as
``mbist_mode`` or in any later one. Only its rising edge counts, and its level
starts nothing, also when it is held at 1 through a core reset. After
``rst_n`` rises, the first rising edge of ``clk`` that samples a rising
``mbist_start`` at 1 must be the second edge or a later one. A rising
``mbist_start`` during a test starts it again.

Counting the edge that samples the rising ``mbist_start`` as the first,
``mbist_done`` is 1 after the 5,128th rising edge of ``clk``. It holds, with
the fail bits, until ``mbist_mode`` falls or the next start, and falls five
cycles after either. ``mbist_fail`` bit q is the map SRAM of partition q and
bit 4 + b bank b. A core reset ends a test in progress and clears
``mbist_done`` and ``mbist_fail``. The test destroys the map and the counts. It
does not set the map error flag, because it destroys every map by design and is
started from the ports, so the maps must be loaded after it in any case.

In memory test mode the event and host streams take nothing, through a core
reset too. A frame in progress pauses: a word already on the readout outputs
stays until it moves, and no further word is offered until ``mbist_mode``
falls. When the test has ended with no fail bit, each data word of the paused
frame holds its count from before the test or 0. An aborted trailer that a
core reset owes is sent in memory test mode too. On entry, the event and host streams can still take a word at the first
three ``clk`` edges that sample ``mbist_mode`` at 1, and the readout side can
send up to three words behind the one on its outputs at its first ``ro_clk``
edges after ``mbist_mode`` rises. After ``mbist_mode`` falls the ready outputs
are 1 again within eight cycles.

Speed grade: 125 MHz
--------------------

The speed grade ``g125`` of release 1.4 runs ``clk`` at 125 MHz (8.00 ns)
instead of 115 MHz. Its ports, formats and function are those of release 1.3,
the map error flag included. ``ro_clk`` stays at 80 MHz and the scan shift
clock at 25 MHz. Every delay and count in this manual is given in cycles of
its clock and holds as it stands, so only rates and durations in time change.

===============================  ==================  ==================
figure                           115 MHz             125 MHz (``g125``)
===============================  ==================  ==================
peak, 4.0 events a cycle         460 M events/s      500 M events/s
uniform, 3.5 events a cycle      402.5 M events/s    437.5 M events/s
readout stream                   80 MHz              80 MHz
CLEAR, 512 cycles                4.45 us             4.10 us
memory test (`Memory test`_)     44.6 us             41.0 us
===============================  ==================  ==================

Because the readout clock does not change, a frame takes as long to read out
as before. A READOUT therefore holds ``host_ready`` at 0, and can hold
``ev<q>_ready`` at 0, for about the same time as at 115 MHz, which is more
cycles of ``clk``.
