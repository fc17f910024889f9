Glockner-CEP specification
==========================

Glockner-CEP is the centroiding event processor of an electron camera's
readout ASIC, built in IHP SG13G2 for a 115 MHz core clock. The sensor is read
out in four quadrants of 2,048 x 2,048 pixels. Each quadrant feeds one copy of
the partition ``cep_quad``, which turns a thresholded 5x5 patch into a position
in 1/256 pixel. The top level ``cep_top`` bins the four position streams into a
region-of-interest histogram held in accumulator banks, takes its configuration
from the host stream and sends the histogram out on the readout stream.

The ports, the packet and frame formats, the bin mapping and the outcome of
every reset as seen from outside are given in Glockner-CEP interface, and are
not repeated here. The requirements are those of Glockner-CEP block
implementation specification. Figures marked "estimate" rest on an estimate
and are replaced by those of the first synthesis and placement, whose run
records name them.

Levels
------

============  ====================  =========  ===============  ===========================
level         instances             planned    placed (Q4, T6)  memories
============  ====================  =========  ===============  ===========================
``cep_quad``  ``u_quad0`` to        12,000     7,890 each       one map SRAM each
              ``u_quad3``
``cep_top``   1                     14,000     23,452 own       ``N_BANKS`` bank SRAMs (8)
============  ====================  =========  ===============  ===========================

``cep_quad`` is hardened once and placed four times. The whole block was
planned at about 62,000 cells and 12 SRAMs, and is placed at 55,012 standard
cells and 12 SRAMs at ``N_BANKS`` = 8.

At peak the block takes four events a cycle, one per quadrant, and the
accumulator must keep up with all four (4.0 events a cycle). Under uniform
illumination of the window it must sustain at least 3.5.

The partition
-------------

The partition takes one event a cycle and gives one position per event, in
order. Its pipeline runs from the south edge, where the patch enters, to the
north edge, where the position leaves.

.. list-table::
   :header-rows: 1
   :widths: 8 16 60

   * - stage
     - unit
     - work
   * - P0
     - input
     - Patch (250 bits) and pixel address (2 x 11 bits) registered at the pins.
       A skid buffer keeps ``ev_ready`` a register output.
   * - P1
     - sums
     - In 3x3 mode the outer ring is zeroed. Five row sums R(r) and five
       column sums C(c), 13 bits each.
   * - P2
     - moments
     - Charge Q (15 bits) and first moments Nx and Ny (17 bits), then
       dx = 2 Nx - 3 Q and dy = 2 Ny - 3 Q (18 bits, signed).
   * - P3 to P5
     - divider
     - Restoring division of 16 dx and 8 dy by Q, two quotient bits a stage,
       with the clamps and the Q = 0 case of Glockner-CEP interface, Events.
       Gives bin_x (5 bits) and bin_y (4 bits).
   * - P6
     - map address
     - {bin_x, bin_y} registered beside the map SRAM's address pins.
   * - P7
     - map read
     - SRAM access. The entry is registered straight out of the macro, with
       nothing else in that cycle.
   * - P8
     - position
     - ``pos_x`` and ``pos_y`` = 256 x pixel + signed offset, 21 bits two's
       complement. Output register and skid buffer.

The pixel address and the mode bit travel with the event. ``cfg_mode3x3`` is
registered at the partition's pin and takes effect at P1.

Positions are 21 bits wide because the range is -32,768 (column 0, offset
-32,768) to 556,799 (column 2,047, offset +32,767). A 20-bit value would
already overflow at column 2,047 with an offset of +1 pixel (524,288). The
source adds 524,288 for the right and lower quadrants, so the global position
reaches 1,081,087 and takes 22 bits.

The pipeline advances as a whole. It holds when the position in P8 is not
taken or when a map write takes the SRAM. The skid buffers at P0 and P8 keep
``ev_ready`` and ``pos_valid`` registered while the hold spreads.

Map writes
~~~~~~~~~~

The map SRAM has one port, shared by map writes and event reads. A map write
always wins. It is registered at the partition's pins and written in the next
cycle, during which the event in P6 does not issue its read and the pipeline
holds for that cycle. ``map_ready`` is therefore 1 except in reset and in
memory test mode, and a run of map writes slows events but is never held up
by them. A write is in the SRAM two cycles after it moves on the link, long
before any event accepted after it reaches P7.

The top
-------

The top's units are listed in the order in which a position passes through
them, then those that serve the host, the readout and test.

.. list-table::
   :header-rows: 1
   :widths: 16 70

   * - unit
     - work
   * - source (x4)
     - One per quadrant. Adds the quadrant's offset to form the global
       position (22 bits, two's complement), takes the quarter-pixel bin,
       subtracts the window origin, tests the window, and picks bank, word
       and half. Launches on its lane when it holds a credit for that bank.
       Positions outside the window or while run is 0 are dropped and counted.
   * - lane (x4)
     - One registered lane per source, running east and west along the bank
       band past every bank group.
   * - queue
     - One queue per source in every bank (virtual output queues), 6 entries
       each. A credit per entry goes back to the source when the entry
       leaves.
   * - bank (x ``N_BANKS``)
     - Round-robin pick among its four queues, read-modify-write of the
       two-port SRAM with forwarding, clear engine, readout reads.
   * - readout
     - Reads the window in raster order, at most one word a cycle, into the
       readout FIFO. Latches counted, dropped and errors after the last data
       word and writes the three trailer words.
   * - readout FIFO
     - 16 entries of 32 data bits and the last-word flag, written on ``clk``
       and read on ``ro_clk`` with Gray pointers. The
       ``ro_clk`` side drives ``ro_valid``, ``ro_data`` and ``ro_last`` from
       an output register.
   * - host
     - Packet decoder on the host stream, configuration registers, counters,
       command sequencing, and MAP entries forwarded to the addressed
       partition.
   * - BIST
     - March C- sequencer for the bank SRAMs, with a compare beside each bank.
       Each partition has its own controller for its map SRAM.
   * - resets
     - A reset synchronizer for each domain, the cross-domain reset requests
       of `Resets`_, and the test bypass.

Window and banks
~~~~~~~~~~~~~~~~

The window is 16 ``N_BANKS`` bins wide and 64 bins high, 128 x 64 at 8 banks.
Bin (x, y) lies in bank (p + y) mod ``N_BANKS`` with p = x div 2, as given in
Glockner-CEP interface, Accumulation. Each bank holds 512 words of two 16-bit
counts. Because consecutive bin pairs of a row and consecutive rows of a
column fall on different banks, a narrow spot, a column or a row spreads over
all banks.

Queues and credits
~~~~~~~~~~~~~~~~~~

A credit comes back to its source 5 cycles after the launch that used it when
the entry is picked at once: launch register, lane register, queue write, pick
and credit return. A source that sends to one bank every cycle therefore needs
5 credits for that bank. The sixth entry covers a cycle in which the entry
waits behind another source. With fewer entries a source that stays on one
bank loses launches (4 in 5 cycles with 4 entries). A full queue holds its
source, and the source holds its partition's position stream, so no position
is lost. A dropped position takes no credit and leaves the source's last
stage in one cycle, whatever its credits.

Bank read-modify-write
~~~~~~~~~~~~~~~~~~~~~~

The two-port bank SRAM gives its data 6.45 to 6.70 ns after its clock at the
slow corner, so the read data is registered at the macro's pins and the
increment follows a cycle later. An update reads on port A (stage R),
registers the word (D), increments one half with saturation at 65,535 (W) and
writes the whole word on port B from the W register. The three updates behind
it read before that write has landed, the third on the same edge as the
write, which the macro does not resolve. The values in W, W2 and W3 are
therefore forwarded, youngest first. The 9-bit word-address compares against
W, W2 and W3 are made a stage early and registered, so the one-cycle loop
holds only the forward mux and the increment.

The bit-mask pins are tied high in the wrapper because every write is a whole
word.

Commands
~~~~~~~~

Packets run in order, each once the one before it has ended. READOUT and
CLEAR pause accumulation. The sources stop taking positions and hold them in
their partitions, the command waits until every position already launched has
been written to its bank, and run keeps its value. Accumulation goes on when
the command ends. ``host_ready`` stays 0 while a READOUT runs, until its
trailer has entered the readout FIFO, and while a CLEAR runs, so a following
CLEAR or START cannot touch the window before it has been read.

The entries of a MAP packet are forwarded and written as they arrive. A MAP
packet that ends before its count, or goes on past it, counts one packet
error. The entries already written stay, so the host must load that map
again.

A READOUT taken while the readout domain is in reset gives a whole frame or
none, as Glockner-CEP interface, READOUT and CLEAR, gives (see `Readout reset
alone`_).

Counters
~~~~~~~~

=====================  ======  ==================================================
counter                width   behaviour
=====================  ======  ==================================================
counted                32      +1 per position that passes the window test with
                               run at 1, up to 4 a cycle; saturates
dropped                32      +1 per dropped position, up to 4 a cycle;
                               saturates
errors                 16      +1 per packet error; saturates
bin count              16      +1 per hit, holds at 65,535
credit                 3       per source and bank, 0 to 6
MAP entries left       10      1 to 512
clear address          9       512 words per bank
readout word           13      up to 512 x 12 + 3 words of a frame
aborted trailer word   2       ``ro_clk`` side, T0 to T2 of an aborted trailer
FIFO pointer           5       Gray, one per side
BIST address           9       with a 3-bit March element count
=====================  ======  ==================================================

Counted, dropped and errors are cleared by CLEAR and by a core reset.

Memories
--------

=======  ==================================  ================  =============  ============
use      macro                               size (um)         count          level
=======  ==================================  ================  =============  ============
map      RM_IHPSG13_1P_512x32_c2_bm_bist     416.64 x 191.34   4              ``cep_quad``
bank     RM_IHPSG13_2P_512x32_c2_bm_bist     685.49 x 219.77   ``N_BANKS``    ``cep_top``
=======  ==================================  ================  =============  ============

Each macro sits behind a wrapper (``cep_map_sram``, ``cep_bank_sram``) that
ties A_DLY and B_DLY to 1, ties the bit masks high and connects the BIST
ports. Clock gates (``cep_clock_gate``, sg13g2_slgcp_1 with its test enable on
``scan_en``) and synchronizers (``cep_sync``, ``cep_reset_sync``,
``cep_sram_reset``) have wrappers too. Both macros have their signal pins along one long edge, which is the
south edge in R0.

The kit's fast SRAM views are characterized at -55 C while the standard cells'
fast views are at -40 C. Hold at the fast corner is judged with these views as
they are, and figures that rest on them are marked as such.

Sizing parameter N_BANKS
------------------------

``N_BANKS`` (6 to 12) sets the number of banks, the window's width of
16 ``N_BANKS`` bins, the number of queues (4 ``N_BANKS``), the width of
``mbist_fail`` and most of the top's cells. It was set after the first
synthesis, to come near 62,000 placed cells with the die cost of a third bank
row in view, and is 8 (see `Derived sizes`_). Every figure here is given
for 8.

Bank rows A and B hold up to four banks each, so 6 to 8 banks keep the
outline of `Floorplan`_. Nine to twelve banks need a third bank row and its
own band, and the outline is then lost. The floorplan script takes
``N_BANKS``.

Clocks and resets
-----------------

==========  ==========  =========  ===================  =========================================
clock       port        period     uncertainty (ns)     domain
                                   setup, hold
==========  ==========  =========  ===================  =========================================
clk         ``clk``     8.70 ns    0.26, 0.05           everything but the readout side
ro_clk      ``ro_clk``  12.5 ns    0.38, 0.05           FIFO read side and the ``ro_*`` ports
shift       both        40 ns      0.26, 0.05           tester clock in scan shift
==========  ==========  =========  ===================  =========================================

``clk`` and ``ro_clk`` are asynchronous. Data crosses only through the readout
FIFO, whose pointers are Gray coded and pass through two-flop synchronizers
(``cep_sync``). The reset requests and their acknowledges of `Resets`_ cross
the same way, as levels held until the other side has answered.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - exception
     - reason
   * - ``clk`` and ``ro_clk`` asynchronous, every crossing bounded by
       set_max_delay 8.0 ns (data path only), in shift from the registers
       of its clock
     - The clocks have no phase relation. The bound keeps the bits of a Gray
       pointer, and the FIFO entry it points at, within one period of the
       faster clock, so the reading side never sees a pointer ahead of its
       data.
   * - ``rst_n`` and ``ro_rst_n`` to the reset pins of the synchronizers,
       set_max_delay 8.0 ns
     - Assertion is asynchronous by design and release is synchronized. The
       bound keeps the assertion within one core period.
   * - case analysis on ``test_mode``, ``scan_en`` and ``mbist_mode`` per mode
     - See `Modes`_. Each mode is timed with the values it runs with.

No multicycle path and no false path inside one clock is used.

Resets
~~~~~~

``rst_n`` (core) and ``ro_rst_n`` (readout) are active low, asserted
asynchronously and released through a two-flop synchronizer in their own
domain. Each level has its own synchronizer for ``clk``, so the partitions and
the top may leave reset up to a cycle apart. Every link between the levels is
valid/ready with ready at 0 in reset, so no word is lost or doubled by this.
A ready output is 1 at the latest after the third rising edge of its clock
that follows the release of its reset input (two synchronizer stages and the
output register), unless Glockner-CEP interface gives another reason for it to
be 0. In ``test_mode`` the synchronizers are bypassed.

The logic that drives SRAM pins takes a reset of its own in each level
(``cep_sram_reset``): the banks with their queues and BIST controllers at the
top, and the map read stage and BIST controller in each partition. Its first
flop is cleared asynchronously by ``rst_n``, so a reset of any width is caught,
and its second flop has no clear. This reset therefore asserts one or two
edges after ``rst_n`` falls and releases at the same edge as the core reset,
and no register at an SRAM pin changes between two edges of ``clk``. A
position whose write is under way when ``rst_n`` falls is either written
whole or dropped, and no other word changes. The memory test's mode and start
registers have no reset, so a core reset in memory test mode keeps the
streams held and a start held at 1 through it starts nothing.

Each reset is also carried into the other domain, as a request held until
that domain has answered. The readout FIFO is split along the domains. Its
write pointer and the writer's copy of the read pointer belong to the core
domain, and its read pointer and the reader's copy of the write pointer to the
readout domain. Its 16 words are reset only by the readout reset (synchronized
into ``clk``), because after a core reset the ``ro_clk`` side may still read
words written before it.

Core reset alone
~~~~~~~~~~~~~~~~

The core domain resets asynchronously, the FIFO write pointer included, and
the logic at the SRAM pins at the next edges (see `Resets`_). A
request flop in the ``clk`` domain is set asynchronously by the core reset and
stays set until the ``ro_clk`` side acknowledges it, or until the readout
side's own request shows that it is itself in reset. Because the request is
held, a core reset of one cycle (8.7 ns), shorter than an ``ro_clk`` period,
is never missed, and no ``ro_clk`` flop out of reset sees an asynchronous
change.

The request reaches the ``ro_clk`` side through a two-flop synchronizer. The
write pointer's jump to zero reaches the reader through its synchronizer and
two more registers, so the request always arrives first and the reader stops
before it could take the jump for new words. While it sees the request, the
``ro_clk`` side works as a synchronous clear:

1. It takes no more words from the FIFO and holds its read pointer and its
   copy of the write pointer at zero. The words left in the FIFO are
   discarded.
2. If a frame is open (from its first word on the outputs until its last word
   is on them), the word on the outputs stays until it moves. Then T0 and T1
   are sent as zero and T2 with the abort flag and ``ro_last``, from
   constants. This holds also when the frame's own T0 or T1 was the word on
   the outputs, so an aborted frame always ends with those three words.
3. It acknowledges the request a cycle after seeing it.

The request falls when the acknowledge comes back, and the acknowledge falls
in turn. The FIFO writer and the reader stay off, with their pointers at zero,
while any request or acknowledge is up in either direction, which lasts until
both domains are out of reset. ``ro_valid`` is therefore 0 after the aborted
trailer until then.

Readout reset alone
~~~~~~~~~~~~~~~~~~~

The readout domain resets asynchronously, the FIFO read pointer, the FIFO
words and the output register included, so ``ro_valid`` falls at once and the
frame is cut without a trailer. A request flop in the ``ro_clk`` domain is set
asynchronously by the readout reset and held until the ``clk`` side
acknowledges it, or until the core side's own request shows that it is in
reset.

The writer's copy of the read pointer passes its synchronizer and one more
register, behind the request's two flops, so the writer stops before it could
take the jump for free space. While it sees the request, the ``clk`` side
abandons a READOUT in progress (no more bank reads or FIFO writes, reads
already issued finish and are dropped, the pause ends and accumulation goes
on), holds its write pointer and its copy of the read pointer at zero, and
acknowledges. The next READOUT gives a whole frame.

A READOUT taken while the readout domain is in reset pauses accumulation as
usual. Whether it gives a frame is given in Glockner-CEP interface, READOUT and
CLEAR.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 10 18 30 42

   * - mode
     - clocks
     - case analysis
     - timed
   * - func
     - ``clk`` 8.70 ns, ``ro_clk`` 12.5 ns
     - ``test_mode`` 0, ``scan_en`` 0, ``mbist_mode`` 0
     - Every functional path, the port budgets, the crossings and the
       asynchronous reset inputs.
   * - shift
     - 40 ns on both clock ports
     - ``test_mode`` 1
     - The scan chains and every port at 25% of the period. ``scan_en`` is
       timed as an input against each clock at its own registers, because it
       switches between shift and capture.
   * - capture
     - ``clk`` 8.70 ns, ``ro_clk`` 12.5 ns
     - ``test_mode`` 1, ``scan_en`` 0
     - Functional paths at speed with the reset synchronizers bypassed. The
       functional port budgets are kept, although the tester holds inputs
       and masks outputs.
   * - mbist
     - ``clk`` 8.70 ns, ``ro_clk`` 12.5 ns
     - ``mbist_mode`` 1, ``test_mode`` 0, ``scan_en`` 0
     - The BIST controllers and the SRAMs' BIST ports at speed.

Capture is launch-on-capture. The launch and capture pulses come from the
chip's clock controller outside this block, so each clock port carries either
the tester's shift clock or the functional clock, and no clock is generated or
divided inside the block.

Memory test mode is given in Glockner-CEP interface, Memory test, and its
controllers in `Memory BIST`_.

Floorplan
---------

The die is set by the partition row, the two bank rows and the 1.6:1
outline. The partition's size is derived from its synthesized cells (see
`Derived sizes`_), and the top's bands are built on it. From south to north,
in core coordinates, at 8 banks (run T6 of the floorplan records):

=============  ===========  =====================================================
band           height (um)  contents
=============  ===========  =====================================================
south strip    30.24        top port buffers for the patch streams and scan ports
partitions     517.86       ``u_quad0`` to ``u_quad3``, west to east
pin channel    18.90        top wiring to the partitions' north-edge pins
bank row A     219.77       the first bank of each group (MX, pins up)
bank band      645.30       sources, lanes, queues, bank pipelines, clear and
                            readout reads, BIST compares, clock spine
bank row B     219.77       the second bank of each group (R0, pins down)
north band     151.20       host decoder and configuration, readout engine and
                            FIFO, ``ro_clk`` logic, BIST sequencer
=============  ===========  =====================================================

The core is 2,918.88 x 1,803.06 um inside a die of 2,978.40 x 1,863.54 um,
which holds the core ring. The partitions stand at a pitch of 739.68 um (the
699.84 um partition and a channel of 39.84 um, 83 sites, so that they stay on
the routing tracks). Bank group g holds banks 2g (row A) and 2g + 1 (row B)
and stands above partition g, each bank starting at the partition's west edge.
The gaps between banks (about 54 um) lie over the north-east corner of each
partition and the channel beside it. They carry the clock drops and some
vertical wiring. The gap in the middle of row B lies under the ``clk`` port at
the centre of the north edge. At 6 banks the rows hold three groups from the
west.

The top's end of every link to partition q is registered in the bank band
above that partition. The banks block Metal1 to Metal4 over their whole area,
so the partitions' north-edge pins (Metal4) are reached from the pin channel,
where the top's wires turn onto TopMetal1, which is vertical, to cross bank row
A. The lanes run east and west on Metal5 and Metal3.

Inside ``cep_quad`` the map SRAM is placed in the north-west corner of the
core in R0, its pin edge facing the logic, with a 10 um keep-out. The patch
enters on the south edge and the pipeline runs north, with the map address and
data registers and the hold delay cells in rows along the SRAM's pin edge. No
signal route crosses the SRAM.

================  ===================  =====  ==========================================
edge              ports                pins   placement
================  ===================  =====  ==========================================
south             ``ev_*``,            282    in the partition's own 700 um, opposite
                  ``scan_in``,                the top's ports for that quadrant
                  ``scan_out``
north             links, ``scan_en``,  96     east of the SRAM's keep-out, with ``clk``
                  ``test_mode``,              and ``rst_n`` at the north-east end,
                  ``clk``, ``rst_n``          under the gap in bank row A
================  ===================  =====  ==========================================

The north edge east of the SRAM holds about 460 Metal4 tracks for 96 pins. In
the pin channel the top spreads them onto TopMetal1 positions (3.28 um pitch)
over the whole 685 um width of the bank above, about 200 positions.

Derived sizes
~~~~~~~~~~~~~

Partition. The partition's width is the bank's above it (685.49 um) plus
the keep-outs, 1,458 sites or 699.84 um of die and 690.24 um of core. Its
height follows from the first synthesis: 6,751 cells whose area, with every
flop counted as the scan flop that replaces it, is 145,800 um². At 56%
placement density they need 260,400 um², and the map SRAM with its 10 um
keep-out takes (416.64 + 10) x (191.34 + 10) = 85,900 um², so the core needs
346,300 um², which is 133 rows of 3.78 um (502.74 um) at 690.24 um. With the
core margins the die is 699.84 x 517.86 um. Placement adds port, tie and
repair buffers, so the placed density is 58.8% (run Q4).

Placement density here is standard-cell area over the core area less the
macros and their keep-outs, measured by the project's own script. Sign-off's
utilisation_pct counts macros and reads higher.

The planned 12,000 cells a partition (about 700 x 740 um) were nearly
twice the synthesized count: the partition is 6,751 cells after synthesis and
7,890 after placement, and the band is 517.86 um tall instead of 740.

Bank pitch. A bank row of four spans 4 x 685.49 um with gaps of about 54 um,
2,906 um, and fits over the partition row of 4 x 699.84 + 3 x 39.84 =
2,918.88 um.

Die. The width is the partition row plus the core ring, 2,978.40 um. The
south strip, the partitions, the pin channel, both bank rows and the north
band take 1,157.74 um of core height. The outline is held at 1.6:1, so the
core is 1,803.06 um tall and the bank band takes the rest, 645.30 um, and the
die is 2,978.40 x 1,863.54 um (1.60:1).

Bank count. At 10 or 12 banks a third bank row and a second bank band are
needed. With the same bands the die becomes 2,978.40 x 2,347.38 um (1.27:1),
which breaks the outline. Placed at 8 banks the block holds 55,012 standard
cells and twelve SRAMs (runs Q4 and T6), 11% under the planned 62,000. The
first synthesis estimated 61,500 at 10 banks, so 10 would be nearer by count,
but the outline and the third row's die cost keep ``N_BANKS`` at 8.

Top density. The top's own cells (23,452 after placement, 529,600 um²) take
22.3% of the core less the macros and keep-outs (run T6). The bank band is
taller than its cells need because the die is set by the rows and the outline.

Compact outline
---------------

The compact outline (variant ``compact``, the default of make and of the
sign-off configurations) keeps the RTL, the SRAMs, the edges of the ports, the
clocks and every target, and stands the eight banks in three rows over a
narrower partition row. The partition is 646.08 x 559.44 um, so the partition
row with its three channels of 39.84 um is 2,703.84 um wide, and the top's die
is 2,763.36 x 1,772.82 um (4,898,940 um², 1.559:1) with 453 rows of 5,633
sites. The outline of release 1.1 stays buildable as variant ``base``. From
south to north, in core coordinates (run K16 of the compact top records):

=============  ===========  =====================================================
band           height (um)  contents
=============  ===========  =====================================================
south strip    30.24        port buffers for the patch streams and scan ports
partitions     559.44       ``u_quad0`` to ``u_quad3``, west to east
pin channel    69.84        the partitions' north pins, the clock drops, repeaters
                            of the links
bank row A     219.77       banks 0, 2 and 4 (MX, pins north)
strip S1       250.00       queues and pipelines of rows A and B, the ends of the
                            lanes, the spine and taps of groups 0 to 2
bank row B     219.77       banks 1, 3 and 5 (R0, pins south)
gap            20.00        the keep-outs of rows B and C
bank row C     219.77       banks 6 and 7 (MX, pins north) over columns 1 and 2
strip S2       123.51       queues and pipelines of row C, the tap of group 3,
                            the clock ports and the north-edge logic
=============  ===========  =====================================================

The partition keeps its area and its starting density of 56% and takes a
lower aspect ratio. Its cells with scan flops (145,834 um²) at 56% and the map
SRAM with its keep-out (85,900 um²) need 346,318 um² of core. At 1,326 sites
(636.48 um) that is 144 rows (544.32 um), and the die is 646.08 x 559.44 um,
361,443 um² against the partition's limit of 362,500 um². At 1,323 sites
(the plan's 645 um) it would need 145 rows and 363,068 um², over the limit.
The map SRAM stays in the north-west corner in R0 with its pin edge facing the
logic, the link pins lie on the north edge east of its keep-out, and the 280
patch pins and four scan pins spread over the 646 um south edge, about 2.3 um
a pin. Placed with its spare cells, the partition's density is 59.8%
(run Q13). The repaired RTL of release 1.6 synthesizes to 147,150 um² of
cells with scan flops, which at 56% would need 145 rows, so the outline keeps
its 144 rows, which the top places, and starts at 56.5%; placed, it is 60.2%
(run Q25).

Across the die the bank rows share three columns, each of one bank width,
at 467.85, 1,253.18 and 1,978.51 um. The gap after column 0 is 99.84 um, and
the gaps after columns 1 and 2 are 39.84 um, the last one up to the core's
east edge. West of the columns lies the side area, 467.85 um wide beside rows
A and B and 1,253.18 um beside row C, which holds the source stages, the host
decoder, the readout engine, its FIFO and the memory test sequencer. Bank
group g (g = 0 to 2) holds banks 2g and 2g + 1 in column g. Group 3 is
row C.

Derived sizes. The width is the partition row's. The area goal (at most
4,900,000 um²) allows a core of at most 1,712.71 um, so the core has 453 rows
(1,712.34 um), and the aspect ratio is then 1.559:1 (the goal is 1.55 to
1.65:1). The bands other than the strips take 1,338.83 um of it, and strips
S1 and S2 share the remaining 373.51 um. A column of S1 serves two banks and
holds about 90,000 um² of cells (86,400 to 98,100 um² in run K16), so at
strip S1's 250 um (240 um of rows between the keep-outs) its columns are
placed at 50% to 58%. A column of S2 serves one bank and the north-edge logic
(38,600 and 42,700 um²) at 46% and 53%. The pin channel was first 40 um. The
links of partitions 1 to 3 run along it to the source stages in the side
area, and at 40 um they overfilled the router's capacity there, so it was
widened until they fitted. The gap after column 0 carries the trunk and the
wires between strip S1 and the area beside row C, and was widened for them.
The side area is what the partition row leaves beside three bank columns,
and its cells take 7% to 26% of its rows.

The four queues of each bank, with the logic that only they feed, are held
in a box in the middle of the strip in front of the bank's pin edge, at 60%
of the box's area, so each bank picks among its queue heads and registers its
compares beside its own SRAM. Every queue register stands in its own column
(run K16). The gaps between the banks of a row hold no cells, and rows
narrower than 40 um, between the partitions and in the gaps of 39.84 um, are
removed, because no strap of both supply nets reaches them.

The clock trunk enters at the ``clk`` port on the north edge, over the gap
after column 0. Its root buffer feeds a centre buffer on the spine in strip
S1, down the area beside row C and that gap of row B, and a north buffer in
strip S2. The spine feeds a west buffer towards group 0 and an east buffer
over the gap after column 1, which feed the taps of groups 0 to 2 just north
of the queue boxes of S1. The north buffer feeds the tap of group 3 just north
of the queue boxes of S2. The drops come down the gaps of row A (the side
area for ``u_quad0``) and turn along the pin channel to a landing buffer two
rows above each partition's ``clk`` pin, which drives the pin. The router keeps
a clock net to the trunk's layers only if it reaches no register or macro
clock pin, so the landing buffer keeps the long drop on Metal4 and Metal5 and
leaves only a few rows of wire at the pin. That pin gets no antenna diode,
since the landing buffer's drain stands beside it. Groups, partitions and
SRAM leads are balanced as in the base outline.

The grid has the structure of the base outline with wider via arrays, so
that every via stays under 60% of the technology LEF's DCCURRENTDENSITY read
per square micron of cut as well as per cut:

=====================================  ==========  ==========
grid element                           base        compact
=====================================  ==========  ==========
Metal5 stripes over the top's rows     1.8 um      2.6 um
Metal5 stripes over the banks          1.8 um      2.8 um
TopMetal1 straps (rows and banks)      4.0 um      6.0 um
TopMetal2 straps of VSS and VDD        alternate   in pairs,
                                       every       5.0 um
                                       60 um       between
TopMetal2 ring, line and space         10 / 2 um   8.5 / 5.0 um
rail via stack, Via1 to Via4           1 x 10      1 x 14
rail via stack, TopVia1                1 x 4       1 x 6
Via4 at a bank's Metal4 pin            4 x 9       6 x 9
TopVia1, Metal5 stripe to TopMetal1    2 x 4       2 x 6
=====================================  ==========  ==========

In the partition the TopMetal1 straps are 6 um wide (4 um in the base
outline), which gives its rail stacks 1 x 14 cuts, and the Metal5 stripes over
the map SRAM are 8 um wide (1.8 um), which gives 17 x 6 cuts of Via4 at the
SRAM's Metal4 pins and 9 x 6 cuts of TopVia1 under each strap. The SRAM's vias
carry part of the partition's own current in the merged grid, because its
supply pins join the grid across the macro, so they take the widest arrays.
The wider straps and stripes cost about 3% of Metal5's and 7% of Metal2's and
Metal4's routing capacity in the partition (run Q13).

The TopMetal2 straps stand in pairs so that a strap of each net runs through
the pin channel, whose rows another VDD strap would not reach. The kit's
rule TM2.bR holds TopMetal2 lines 5.0 um apart where one of them is wider
than 5.0 um and they run side by side for more than 50 um, so the straps of
a pair (10 um each) stand 5.0 um apart, and the TopMetal2 ring has lines of
8.5 um 5.0 um apart, which keeps the 22 um band of the TopMetal1 ring. The
first VSS strap is centred 10.5 um above the core's south edge, so the pair
in the pin channel lies within the channel's rows and the highest VDD strap
stays 5.84 um from the ring. The Metal5 stripes of 2.6 um keep 0.27 um from
the Metal5 pads of the rail stacks on either side. The ring is fed through
its ten TopMetal2 taps, VDD at 295.74, 895.74 and 1,495.74 um on the west
edge and 535.74 and 1,135.74 um on the east, VSS at 640.74 and 1,240.74 um
west and 280.74, 880.74 and 1,480.74 um east, which
signoff/variant/cep_top.compact.toml gives to IR analysis.

The grid of release 1.9 moved every TopVia2 array, and placement and routing
of the top came out different. Since then the compact layout flow times
``rst_n`` and ``ro_rst_n`` 0.8 ns inside their bound
(``CEP_RESET_LAYOUT_MARGIN``), as the speed grade does, and its late repair
runs up to two more rounds of slew, capacitance and fanout repair on its
own routed parasitics (``ECO_LIMIT_ROUNDS``): in the first build with the
new grid the bound missed a reset path into ``u_quad3`` in shift by
0.266 ns, and a net that the late repair had added was routed round a bank
SRAM to a slew over the SRAM's limit (Glockner-CEP run records, TopMetal2
wide-line space).

Spare cells stand in both levels for a later metal-only change. They serve no
function of this release. A fix found after tape-out then needs new metal masks
only, with gates, a buffer and a clocked, reset and scanned flop near any
point of the logic. In the partition they fill one module in each 150 um tile
with enough standard-cell rows outside the south port strip, the SRAM's
keep-out and the delay-cell rows along its pin edge: 10 modules of 14 cells
(140 cells, 1.6% of the placed cells), whose flops join the four chains
(run Q13). At the top they fill one module in each tile of
150 um that holds standard-cell rows outside the port strip, the gaps and the
delay-cell rows along the banks' pin edges: 46 modules of 14 cells, whose
46 flops are stitched into the ``clk`` chains (12 chains of 484 flops and the
``ro_clk`` chain of 78).

Functional ECO: map error flag
------------------------------

Release 1.3 adds one function to the compact top, the map error flag, as a
metal-only change of release 1.2's routed top (run R19) built from its spare
cells. A packet error in a MAP packet leaves the map with a mix of new and old
entries, but the error count does not tell it from any other packet error. The
flag is set by such an error and read out in bit 30 of the next frame's T2,
which clears it. The host then knows when a map must be loaded again. Its full
definition, with the events that set and clear it, is given in Glockner-CEP
interface, section Readout frame. The partition does not change, and its
release 1.2 layout, views and sign-off stand for release 1.3. ``base`` has no
spare cells and gets no ECO.

The frozen RTL, testbench, reference model and scripts stay as they are, so
that make still builds release 1.2 byte for byte and signs it off as before.
The change to the RTL (host decoder, top wiring and readout stage), to the
model and to the testbench stands as patches in ``eco/``. ``make eco-source``
copies ``rtl/``, ``tb/`` and ``model/`` into the build folder and applies the
patches to the copy with no fuzz, and a patch that does not apply exactly
stops the build. ``make synth-eco`` synthesizes the patched top with the
top's own synthesis script. That netlist is the reference for equivalence, and
the fan-in cones of its new register and of T2 bit 30 give the logic to build.
No tool computes the patch, and the ECO builds it by hand from spare cells.

The ECO is a layout stage of its own, the flow variant ``compact_eco`` with its
own result folder. It starts from a copy of release 1.2's final top database
and never writes into the folder of ``compact``. It finds every net it needs by
query and stops with an error when one is missing. It disconnects the inputs
of the spare cells that it takes into use from their tie cells, connects them,
and cuts the one readout net that the mux takes over. It then routes only the
changed nets, with the wiring of every other net held, repairs antennas with
layer jumpers only, and writes the database, the DEF and the merged GDS. No
antenna diode is used, because it would add a cell and change the base
layers. The tie cells stay placed.

The logic is taken from the synthesized patched RTL and written from register
pins and ports only, never from generated net names. "D of" a register means
the net on that register's D pin in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - term
     - logic
   * - MAP opcode
     - NOT ``host_data[31]`` AND NOT ``host_data[30]`` AND NOT
       ``host_data[29]`` AND ``host_data[28]``
   * - set
     - D of ``u_host.packet_error`` AND (``u_host.state[0]`` OR MAP opcode)
   * - select
     - D of ``u_readout.fifo_wr_data[32]``
   * - clear
     - select AND D of ``u_readout.fifo_wr_en``
   * - flag D
     - set OR (flag AND NOT clear), in one a21o
   * - T2 bit 30
     - mux2 of the old D of ``u_readout.fifo_wr_data[30]`` (select 0) and the
       flag (select 1), driving that D pin

No register holds the opcode, so a failing MAP header is decoded from the
host port. The host decoder's state is encoded HEADER 0, ENTRIES 1, DISCARD 2
and COMMAND 3. A packet error is raised only in the header and entries
states, where ``state[0]`` is 1 exactly in the entries state, and
``state[0]`` stands for that state in the set term. The select is the last
flag of the stage word, which is 1 exactly for T2. The stage register is
behind a clock gate, and its D input also shows T2's form in cycles in which
nothing is loaded (while T2 waits to be loaded, and just after it).
The clear therefore also takes the stage's load enable, which is the D input
of ``fifo_wr_en``. The flag's clock is not gated, and the a21o holds its
value. Set wins over clear there, as in the patched RTL, although the two
never meet.

The gates are inverters, NOR2, NAND2, an a21o and a mux2 of the spare modules.
The flag register is a spare module's scan flop, which is already clocked from
the tree, reset by the core reset and on a scan chain. Only its D input is
rewired, and its clock, reset, scan enable and chain stay as in release 1.2.
It becomes a register behind the host input ports. It is therefore chosen by
its clock arrival in release 1.2, within the port registers' skew window, and
the new paths are timed on a copy of release 1.2's database in every mode at
both corners before the choice is fixed. A module's buffer may serve as a hold
delay.

Three spare modules are used, the nearest to the logic that each part
reads. The opcode decode lies beside the host decoder's state register, the
set term and the flag beside the packet error register, and the clear term
and the T2 bit beside the readout stage:

=====================  ================  =========================================================
module                 place (um)        cells used
=====================  ================  =========================================================
``spare_top_c02_r05``  (412.8, 854.3)    ``inv_1`` (NOT ``host_data[28]``), ``nor2_1`` (``host_data[31]``,
                                         ``host_data[30]``), ``nor2_2`` (``host_data[29]``, NOT
                                         ``host_data[28]``), ``a21o_1`` (MAP opcode OR ``state[0]``)
``spare_top_c02_r07``  (412.8, 1156.7)   ``nand2_1`` and ``inv_1`` (set), ``a21o_1`` (flag D),
                                         ``flop_1`` (the flag)
``spare_top_c06_r09``  (1012.8, 1455.3)  ``nand2_1`` (NOT clear), ``mux2_1`` (T2 bit 30)
=====================  ================  =========================================================

The opcode bits are taken behind the input buffers of their ports, which are
the only loads of the port nets. The ten cells are joined by 26 changed nets:
eleven new ones, the eight tie nets of the three modules, the flag's Q net
(the flop's scan chain net), the six register and port nets that the logic
reads and the old D net of ``u_readout.fifo_wr_data[30]``. The stage lists
them in ``map_error_nets.txt`` and the used spares in ``map_error_spares.txt``
of its result folder. The mux2 of ``spare_top_c05_r09``, nearer the load
register, was tried first. The router then moved two neighbouring nets, so
the module beside the stage registers was taken instead (runs: Functional
ECO).

Every other net is held: the stage marks it dont_touch, routes the changed
nets alone and stops with an error if any other net's wiring, or any cell,
differs from the start. The router's top layer stays TopMetal1, because a
lower one makes it route again every net with wire above it. The changed nets'
global routes are limited to Metal2 to Metal4, but Metal5 still changes where
the detailed routes use it and where old wires of the changed nets are
removed, so the wiring of Metal1 to Metal5 and Via1 to Via4 changes. Each
joined pin is reached by a Via1, whose landing is Metal1, so Metal1 can't be
held in the frozen table; the landings lie within the cells' own Metal1 pins,
and the Metal1 mask of the merged GDS does not change. TopMetal1, TopVia1,
TopMetal2 and TopVia2 are held, and the frozen table of ``cep_top-eco`` lists
them with the ports, pins, pin order, outline, placement, base layers and
clock tree.

The change has its own sign-off configuration, ``cep_top-eco``, which takes
the top's locked limits unchanged and reads the patched copy. Equivalence
compares the ECO netlist with the synthesized patched RTL, and the RTL check
compares it with the patched RTL. The spare flop in use now reaches functional
logic, so it is in the proofs, unlike the unused ones. The testbench, coverage
and mutants run on the patched RTL with the patched testbench at the locked
bars. Release 1.2's own sign-off of ``compact`` runs unchanged beside it.

The masks that change are those of the merged GDS compared layer by layer with
release 1.2's (``make layers-eco``, run E4). Eight layers differ, all of them
metal or via layers; Metal1, TopMetal1, TopVia1, TopMetal2, TopVia2 and every
base layer are equal. The rebuilt start equals release 1.2's committed layer
table on all 39 layers (``make layers-release``), so the comparison is made
against the released masks.

=========  ==================  ============================
layer      area changed (um2)  exclusive-or area (um2)
=========  ==================  ============================
Metal2     +0.078              47.087
Via1       +0.325              0.971
Via2       +0.975              3.430
Metal3     +40.693             178.850
Via3       +0.975              1.625
Metal4     +212.765            604.153
Via4       +1.480              2.780
Metal5     +340.508            383.884
=========  ==================  ============================

The figures of the change, from run E4 (``make signoff`` of release 1.3) and
the change's own timing in the same run:

=======================================  ==========================================
figure                                   release 1.3 (E4)
=======================================  ==========================================
spare cells used                         10 of 644 in the top, in 3 modules
cells added, removed, moved, resized     0, 0, 0, 0
nets rerouted                            26 (the change's list)
masks changed                            8: Metal2 to Metal5, Via1 to Via4
setup, slow corner (sign-off)            +1.505 ns (release 1.2: +1.506 ns)
hold, fast corner (sign-off)             +0.065 ns (release 1.2: +0.065 ns)
flag D, setup (slow) and hold (fast)     +1.620 ns, +0.284 ns
T2 bit 30, setup (slow)                  +4.800 ns (release 1.2: +5.014 ns)
port skew of ``clk``, slow corner        0.227 ns over 131 port registers
wire length                              2,706,168 um (+2,937 um)
power at 25 C                            106.250 mW (+0.001 mW)
=======================================  ==========================================

Speed grade: 125 MHz
--------------------

Release 1.4 adds the speed grade ``g125`` of the compact design. Its core
clock ``clk`` runs at 8.00 ns (125 MHz) in the func, capture and mbist modes,
while ``ro_clk`` stays at 12.5 ns and shift at 40 ns. The grade carries the
function of release 1.3. Its top is synthesized at 8.00 ns from the RTL with
the patches of ``eco/`` applied, in which the map error flag is ordinary
logic, so every spare module of the grade is free. The top is laid out again
in the flow variant ``g125`` on the compact floorplan and is a new mask set.
The partition is release 1.2's routed compact partition, judged again at
8.00 ns (see `Partition of the grade`_). The outline, the pins and their
edges, the modes and every other target of Glockner-CEP block implementation
specification are those of ``compact``, and ``compact`` and ``base`` are built
as before.

``make VARIANT=g125`` builds the grade. The constraints of both levels read
the core period from ``CEP_CLK_PERIOD`` and the bound of the reset inputs from
``CEP_RESET_NS``, and those of the top also read the bound of the crossings
between ``clk`` and ``ro_clk`` from ``CEP_CROSSING_NS``. Each can be given as a
Tcl or an environment variable, and without it the values are 8.70, 8.0 and
8.0 ns. Make exports 8.00, 7.0 and 7.9 for the grade and passes none of them
on for another variant, so the constraints of ``compact`` and ``base`` read as
before.

Clocks and rates
~~~~~~~~~~~~~~~~

==========  ====================  ===========  ===========  ===================
clock       modes                 ``compact``  ``g125``     uncertainty (ns)
                                                            setup, hold
==========  ====================  ===========  ===========  ===================
clk         func, capture, mbist  8.70 ns      8.00 ns      0.26, 0.05
ro_clk      func, capture, mbist  12.5 ns      12.5 ns      0.38, 0.05
shift       shift, both ports     40 ns        40 ns        0.26, 0.05
==========  ====================  ===========  ===========  ===================

The uncertainties do not change, because jitter and margin do not scale with
the period. The specification's limits give 8.70 ns as the longest core
period, which 8.00 ns meets, and the grade's sign-off adds goals of at most
8.00 ns (see `Sign-off of the grade`_).

The design counts in cycles, so every latency, credit, FIFO flag and
handshake of this specification holds in cycles at the grade's clock. At
125 MHz the peak of 4.0 events a cycle is 500 M events/s and the uniform rate
of 3.5 events a cycle is 437.5 M events/s. The readout stays at 80 MHz, so a
frame takes as long to read out as before. The core side fills the readout
FIFO faster and waits on its full flag more often, and a READOUT pauses
accumulation for as long as before, which is more core cycles. A memory test
(Glockner-CEP interface, Memory test) takes 41.0 us, and a CLEAR of 512
cycles 4.10 us.

The handshake after a readout reset, which a READOUT waits for (see
`Readout reset alone`_), is partly counted in ``ro_clk`` cycles. After
``ro_rst_n`` rises it ends within six ``ro_clk`` and three ``clk`` cycles, at
most 99 ns or 12.4 ``clk`` cycles at 8.00 ns (11.6 at 8.70 ns), which is still
shorter than that wait. This bound is read from the RTL, and the bench run
``readout_reset`` exercises it at the grade's clock ratio.

Port budgets at 8.00 ns
~~~~~~~~~~~~~~~~~~~~~~~

The specification gives the patch and host budgets in nanoseconds outside the
block. The logic outside does not get faster, so these stay, and the block's
own share of those paths shrinks by the whole 0.70 ns. The test ports keep
their share of the period. The budgets that the project derived from the
period, those of the partition's test ports and of the links between the
levels, are derived again at 8.00 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - ports
     - at 8.70 ns
     - at 8.00 ns
     - rule
   * - ``ev*`` of the top, outside the block
     - 3.9
     - 3.9
     - The specification's, in nanoseconds.
   * - ``ev*`` of the top, the block's own share
     - 4.80
     - 4.10
     - The period less 3.9 ns.
   * - ``host_*``, outside the block
     - 4.3
     - 4.3
     - The specification's, in nanoseconds.
   * - ``host_*``, the block's own share
     - 4.40
     - 3.70
     - The period less 4.3 ns.
   * - ``ro_*`` (on ``ro_clk``)
     - 5.0
     - 5.0
     - The specification's. ``ro_clk`` does not change.
   * - ``scan_*``, ``test_mode`` and ``mbist_*`` of the top outside shift
     - 4.35
     - 4.00
     - 50% of the period. The ``ro_clk`` chain keeps 6.25 ns, half of
       12.5 ns.
   * - ``ev*`` of the partition
     - 4.7
     - 4.7
     - 3.9 ns outside the block plus 0.8 ns for the top's buffer and wire.
   * - ``scan_in`` and ``scan_out`` of the partition
     - 5.15
     - 4.80
     - The top's half period plus 0.8 ns.
   * - ``scan_en`` and ``test_mode`` of the partition
     - 6.35
     - 6.00
     - The top's half period plus 2.0 ns for the route from the north edge.
   * - links between the levels (``map_*``, ``pos_*``, ``cfg_mode3x3``,
       ``mbist_*``)
     - 4.35
     - 4.00
     - Registered on both sides, so each side gets half the period.
   * - every port in shift
     - 10, at the partition 10.8 (12.0 for ``test_mode``, 20.0 for
       ``scan_en``), links 20
     - unchanged
     - A quarter of 40 ns with the same allowances, and half of it on the
       links. ``scan_en`` reaches the partitions through the top's scan
       enable tree, which also feeds every scan flop of the top, so it is
       given 10.0 ns of the top's wiring: a routed trial of the top measured
       7.10 ns from the port to a partition's pin at the slow corner.
   * - ``rst_n`` and ``ro_rst_n``
     - max delay 8.0
     - max delay 7.9
     - See `Crossing bounds of the grade`_.
   * - crossings between ``clk`` and ``ro_clk``
     - max delay 8.0
     - max delay 7.0
     - See `Crossing bounds of the grade`_.

With these budgets the partition's patch input path has 8.00 - 4.7 - 0.26 =
3.04 ns for its buffering up to the P0 register, less the register's setup.
The read cycle of `SRAM read`_ keeps 8.00 - 0.26 - 7.04 - 0.35 - 0.05 + 0.76 =
1.06 ns (estimate), and the SRAMs' input paths keep 8.00 - 0.26 - 0.8 - 0.97 -
0.3 = 5.67 ns for their wire and hold delay cells. Hold does not depend on the
period, so `SRAM hold`_ stands as it is.

Crossing bounds of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 50

   * - exception
     - reason
   * - ``clk`` to ``ro_clk`` and back, set_max_delay 7.0 ns (data path only),
       no hold check
     - The readout FIFO's write pointer steps every core cycle while a frame
       starts. The bound keeps the bits of a Gray pointer within one period
       of the faster clock only if it leaves room for the launch skew of the
       pointer registers, which -ignore_clock_latency does not count. The
       8.0 ns bound left 0.70 ns for that skew at 8.70 ns and would leave none
       at 8.00 ns. The grade's 7.0 ns leaves 1.0 ns.
   * - ``rst_n`` and ``ro_rst_n``, set_max_delay 7.9 ns, no hold check
     - The bound keeps the assertion within one core period, which 8.0 ns
       would equal.

Both bounds are tighter than the specification's 8.0 ns. Were the crossing
bound left at 8.0 ns with the period at 8.00 ns, one bit of the write pointer
could arrive 7.9 ns after a launch clocked 0.5 ns late while the next bit,
launched a cycle later, takes 0.35 ns. An ``ro_clk`` edge between the two
would then read a pointer ahead of its data, and the reader would take stale
words once the writer stops (Glockner-CEP design review, Speed grade:
125 MHz, DR23).

Partition of the grade
~~~~~~~~~~~~~~~~~~~~~~

The grade's partition is release 1.2's routed compact partition with its
masks, signed off again at 8.00 ns under its own configuration
``cep_quad-g125``. Across both levels it can only be timed on a top, and the
existing compact top misses the crosstalk bound at 8.00 ns in a path of its
own (see `Top layout of the grade`_). The partition is therefore judged in two
steps:

#. It is kept if its sign-off at 8.00 ns ends in SIGNOFF PASS and its
   crosstalk bound passes with the partition timed alone.
#. Once the grade's top is built on it, it stays kept if no path that starts
   or ends inside a partition fails flat timing across the hierarchy or its
   crosstalk bound. A failing path that lies wholly in the top is mended in
   the top.

A partition that fails either step is laid out again in ``g125`` from its
frozen RTL. A kept partition's timing models and constraints are written again
at 8.00 ns from the parasitics of its own sign-off at 8.00 ns, and the top's
layout and sign-off read those models. The outcome is
kept. Its sign-off at 8.00 ns ended in SIGNOFF PASS with setup +1.207 ns and
hold +0.084 ns (run Q20), and its crosstalk bound timed alone passes at
+0.974 ns in func, capture and mbist (trial G1 and run R22). With the grade's
top, flat timing and its bound pass in every mode (R22), so no path into or
out of a partition fails, and its layer table equals release 1.2's partition
on all 35 layers (R22's own checks).

Top layout of the grade
~~~~~~~~~~~~~~~~~~~~~~~

Trial G1 timed release 1.2's partition and release 1.3's top together at
8.00 ns without any layout change. Flat timing passes in every mode, but the
crosstalk bound fails in func, capture and mbist on bank 0's pick, from
``g_queue[1].count[0]`` to ``r_word[4]``. All ten worst paths under the bound
are picks of banks 0, 7 and 1, from a queue count to ``r_word`` or
``r_half``, and the nine behind the failing one keep +0.094 to +0.293 ns. In
release 1.2 only the queues were held in each bank's column, and the word
registers of banks 0, 1 and 6 stand west of their columns on long coupled
wires. The grade therefore closes in the layout, and the RTL is not changed.

The grade's top is synthesized from the patched RTL at 8.00 ns and laid out on
the compact floorplan with the outline, the macro places, the pins and the
grid unchanged. Spare modules are placed as in ``compact``, one in every
150 um tile of cell area. The layout differs from release 1.2's as follows
(flow variant ``g125``; the trials are recorded in Glockner-CEP run records,
Speed grade g125).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - cause
   * - Each bank's pick logic and read-stage registers (``last``,
       ``r_access``, ``r_update``, ``r_read``, ``r_word`` and ``r_half``) are
       held in the box of its queues in its own column (``BANK_READ_STAGE``),
       and the boxes are filled at 0.55 instead of 0.6.
     - The pick path of trial G1 above (Glockner-CEP design review, Speed
       grade: 125 MHz, DR22). At 0.5 the trunk's spine, which stands north
       of the boxes, no longer fits below bank row B.
   * - The host decoder's first stage, every cell from a host input to the
       first registers and ``host_ready``, is held in a box of 180 um width
       under the east end of the host pins' span.
     - The host input budget binds. Release 1.2's worst sign-off path runs
       from ``host_valid`` into the host decoder, about 1,000 um south of
       its pins (+0.805 ns at 8.00 ns in trial G1).
   * - The layout flow times ``rst_n`` and ``ro_rst_n`` 0.8 ns inside their
       bound (``CEP_RESET_LAYOUT_MARGIN``), so repair shortens the top's
       share of the reset paths into the partitions.
     - With ``test_mode`` set, rst_n runs through each partition's reset
       tree, whose coupling the partition's models do not show the top. The
       bound missed such a path by 0.208 ns in trial G3.
   * - Global routing keeps 45% of Metal2's tracks and 60% of Metal3's
       (adjustments 0.55 and 0.4 instead of 0.65 and 0.5).
     - Release 1.2's global route left gcell edges one track over the derated
       capacity (25 tracks on 24 edges in R17), at Metal2 edges beside the
       dense boxes and at Metal3 edges where the partitions' links meet the
       source stages in the pin channel.
   * - The late repair repairs hold wherever its own view reads less than
       +0.05 ns, to +0.06 ns.
     - Trial G4 met the top's hold goal by 0.5 ps.

Two changes of the plan were tried and not kept. Repeaters on every wire over
a planned length (400 um in trial G7, 1,000 um in G8) cost placement slack
at 400 um, where the repair's own best spacing is 1,472 um, and at 1,000 um a
balancing stage of the clock trunk was then routed off the trunk's layers.
The clock tree is balanced on placement estimates as in ``compact``; a second
balance on the routed tree was not built. The figures below give what each
remaining cause came to.

Sign-off of the grade
~~~~~~~~~~~~~~~~~~~~~

The grade is signed off under ``cep_quad-g125`` and ``cep_top-g125``. Each
includes its level's locked limits unchanged, whose ``clk`` period of 8.70 ns
is read as a longest period, which 8.00 ns meets, and sets the grade's period
and bounds in every mode. Each adds goals of at most 8.00 ns on the period of
the first clock and of ``clk``. ``cep_quad-g125`` takes ``compact``'s recorded
aspect ratio of the partition. ``cep_top-g125`` takes ``compact``'s goals on
die area and aspect ratio and a goal of at least +0.05 ns on hold at the fast
corner in each mode. For its hardened partition it names the grade's
partition report (``build/signoff/cep_quad_g125/report.json``), so its levels
check reads the grade's partition run and not ``compact``'s. The period goals
read only func, the main mode, so the period of every mode is read from its
effective constraints by the project's own period check.

The bench, coverage, mutants and gate-level simulation run on the patched RTL
and testbench, with the design descriptions ``cep_quad_g125`` and
``cep_top_g125``, whose ``clk`` is 8.00 ns. The bench, the power workload and
the partition's share of the top's IR run are thus at the grade's clock.

Figures of the grade
~~~~~~~~~~~~~~~~~~~~

The trial G1 column is release 1.2's partition and release 1.3's top timed at
8.00 ns without any layout change.

.. list-table::
   :header-rows: 1
   :widths: 24 20 28 28

   * - figure
     - goal
     - trial G1
     - ``g125``
   * - setup at the slow corner and hold at the fast corner, sign-off of both
       levels
     - met, hold of the top at least +0.05 ns in every mode
     - not run
     - partition setup +1.207 ns, hold +0.084 ns (Q20); top setup +0.598 ns,
       hold +0.062 ns at the fast corner in every mode (R22)
   * - flat timing across the hierarchy, setup at the slow corner (func,
       shift, capture, mbist) and hold at the fast corner
     - met
     - setup +0.928, +0.810, +0.810 and +0.928 ns, hold +0.065 ns
     - setup +0.692, +0.759, +0.692 and +0.692 ns, hold +0.062 ns (R22)
   * - crosstalk bound (coupling x2 late, x0 early), setup at the slow corner
       (func, shift, capture, mbist) and hold at the fast corner
     - passes
     - setup -0.011, +0.456, -0.011 and -0.015 ns, hold +0.039 ns
     - setup +0.070, +0.254, +0.070 and +0.067 ns, hold +0.046 ns (R22);
       the worst is bank 6's pick
   * - skew of ``clk`` in the top, slow corner
     - aim at most 0.61 ns, as ``base``
     - release 1.2's tree (0.93 ns in trial K16)
     - 0.791 ns (R22, the top's own clock report), aim missed: see below
   * - bank registers in their own column, global route overflow
     - every bank, no gcell edge over capacity
     - release 1.2's layout (word registers of banks 0, 1 and 6 outside,
       24 edges over in R17)
     - queues, read stage and box 100% in their own column for every bank;
       8 gcell edges over by 8 tracks (R22)
   * - peak and uniform rate in the bench at 8.00 ns
     - 4.0 and 3.5 events a cycle (500 and 437.5 M events/s)
     - not run
     - 4.0 and 4.0 events a cycle, 500 M events/s at both (R22)
   * - power at the peak workload with leakage at 125 C, merged-grid drop and
       worst via per square micron of cut at 1.25 x peak
     - drop at most 2%, every via under 60%
     - not run. Scaled from release 1.2's runs R19 and Q17 by the clock on
       the dynamic part: about 118 mW, 1.07% and 52% (estimates)
     - 118.73 mW at 125 C (116.50 mW at 25 C), merged-grid drop 1.069%,
       worst via 52.26% per square micron of cut and 23.44% per cut (R22)

Two causes remain. The routed skew of the top's ``clk`` registers is 0.791 ns
at the slow corner: on an insertion of 2.36 ns the 5% derates alone take
0.21 ns, the registers behind a clock gate whose loads spread along a bank's
width (the memory-test read words of banks 1 and 2) are up to 0.35 ns later
than their group, and the registers on group 0's free buffer, balanced to the
gated registers on placement estimates, came out 0.23 ns later than them once
routed. The global route ends
8 gcell edges over by 8 tracks, every one with free tracks, and detailed
routing ends with no violation.

Power-recovered variant
-----------------------

The variant ``lp`` (release 1.5) is the compact block with the function of
release 1.3, laid out again at both levels to draw less power at the peak
workload. Its clocks are the specification's, ``clk`` at 8.70 ns, ``ro_clk``
at 12.5 ns and shift at 40 ns, and its constraints read their defaults as in
``compact``. The partition is laid out again from its frozen RTL and is a new
mask set. The top is synthesized at 8.70 ns from the RTL with the patches of
``eco/`` applied, so the map error flag is ordinary logic and every spare
module is free, and is laid out again on the new partition's views. Both
levels use the flow variant ``lp``. ``make signoff VARIANT=lp`` builds both
levels from the RTL and signs them off under ``cep_quad-lp`` and
``cep_top-lp``, with the variant's own outputs in ``build/lp``. ``compact``,
``g125`` and ``base`` are built as before.

Target and floor
~~~~~~~~~~~~~~~~

The target is sign-off's power figure of the top (``power_mw`` of
``cep_top-lp``), at most 97.7 mW. That figure is the whole block at the peak
workload: the typical corner at 25 C, the activity of the ``peak_workload``
run over its busy stretch, and each partition counted once per copy by its
own sign-off figure. Release 1.3 reads 106.25 mW measured the same way (run
E4), so the target lies 8% under it. The partition's share, release 1.2's
14.294 mW less 8%, is a goal of at most 13.15 mW in ``cep_quad-lp``. The
activity comes from a simulation without cell delays, so neither figure holds
glitch power.

Power is recovered only above this floor:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - figure
     - floor
     - judged by
   * - setup at the slow corner, each level, every mode
     - at least +0.50 ns
     - goals of ``cep_quad-lp`` and ``cep_top-lp``
   * - flat setup across the hierarchy at the slow corner, every mode
     - at least +0.50 ns
     - flat timing (``make flat-timing``)
   * - crosstalk bound (coupling x2 late, x0 early), setup and hold, every
       mode
     - at or above 0
     - ``make flat-crosstalk``
   * - hold at the slow and fast corners, each level
     - met
     - sign-off
   * - hold of the top at the fast corner, every mode
     - at least +0.05 ns
     - goals of ``cep_top-lp``

Flat timing fails only on a negative slack, so its floor of +0.50 ns is read
from its table and not judged by the check.

The clocks and their periods, the modes, the constraints as sign-off reads
them, the pins and their places, the die and its bands and columns (see
`Compact outline`_), the partition's outline, the partition and SRAM places,
the supply grid and its ten taps, the spare modules at both levels, the top's
clock trunk and taps, the SRAM wrappers and the partition's RTL stay as in
``compact``.

Power map
~~~~~~~~~

Trial P1 sorted every instance of the sign-off runs of release 1.3's top and
release 1.2's partition into groups, which add up to sign-off's figure
(Glockner-CEP run records, Power recovery):

=====================  ==========  ======
group                  block (mW)  share
=====================  ==========  ======
clock network          17.64       16.6%
clock gates            1.09        1.0%
registers, clock pin   26.32       24.8%
registers, rest        16.56       15.6%
combinational logic    5.91        5.6%
repair buffers         2.39        2.2%
hold cells             0.37        0.4%
port buffers           0.55        0.5%
spare cells            0.44        0.4%
SRAMs                  34.98       32.9%
sum                    106.25      100%
=====================  ==========  ======

The target asks for a saving of 8.55 mW. Sizing and the clock tree reach the clock
network, the clock gates, the combinational logic and the repair and port
buffers, 27.57 mW in all, and each change in the partition counts four
times. Most of the repair buffers' power is the switching of nets that
remain when a buffer goes. The clock network is the largest of these groups.
At the top its leaves draw 4.11 mW (1,188 cells, mostly eight- and
sixteen-times inverters and eight-times buffers), the tree above them
3.84 mW, and the trunk, taps and SRAM clock buffers 1.04 mW. The partition's
2.158 mW is drawn by four-times leaves under eight- and sixteen-times levels.

The SRAMs and the registers' clock pins, 61.30 mW, stay, and so does the RTL.
Of the registers clocked in every cycle, 588 in each partition (3.06 mW) and
693 at the top (3.53 mW) change their output in under 1% of the cycles. The
RTL already gates its pipelines (``cep_clock_gate``), and these registers
hold constant data with their enables on, so a further gate would save
nothing. The map SRAM's address bits toggle in about a quarter of the cycles
at random, so no repeated read can be skipped, and an SRAM's clock draws no
power without MEN in its Liberty view, so the SRAM clocks are not gated.

SRAM power in sign-off's figure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off weighs each ``when`` condition of an SRAM view as if its pins were
independent. The bank wrapper drives ``A_MEN`` and ``A_REN`` from one net and
``B_MEN`` and ``B_WEN`` from another, so each bank is counted at 0.508 of the
access energy of its reads and writes. The eight banks count 18.38 mW of
36.19 mW, and 17.81 mW is left out. The map SRAM's enables are high in
nearly every cycle and lose nothing. With every SRAM at its table energy the
block draws 124.06 mW at 25 C.

The target stays on sign-off's figure, because release 1.3's 106.25 mW was
counted the same way and the banks' accesses do not change with the layout.
The grid and EM runs of ``lp`` (``make em-quad em-top merged-grid``) take
every SRAM at its table energy instead. They read copies of the power tables
at 125 C in which each SRAM's internal power is taken with its enables tied
(``make sram-table``), so drop and current density are judged on the current
that the block draws.

Layout of the variant
~~~~~~~~~~~~~~~~~~~~~

The layout differs from ``compact``'s as follows (the trials are recorded in
Glockner-CEP run records, Power recovery).

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - cause
   * - Clock trees at both levels. The leaves aim at a slew of 0.16 ns at
       the slow corner instead of the libraries' 83.6 ps, new tree cells may
       drive up to their own capacitance limit, the trees take inverters and
       buffers of one, two and four times only, and no level has a
       non-default rule. The top's trunk keeps its own buffers, and every
       clock net that the tree builder leaves over the fanout limit of 8 is
       split into groups of eight behind eight-times buffers before the
       balance.
     - The clock network is the largest group that the layout reaches. The
       estimate of the clock cells fell from 2.30 to 1.63 mW in the
       partition and from 9.07 to 6.79 mW at the top (trials P2 to P6). With
       cells of up to four times, the builder hung 10 to 27 branches on tap
       nets that a trunk buffer drives (trial P6).
   * - The partition's layout flow times ``rst_n`` 2.45 ns inside its bound
       (``CEP_RESET_LAYOUT_MARGIN``). Sign-off keeps the bound of 8.0 ns.
     - With ``test_mode`` set, the top's reset path runs on into each
       partition's reset tree. Release 1.2 read that path at +2.488 ns in the
       partition alone (Q17) and at +0.556 ns flat under the crosstalk bound
       (R19), so the top's share with its coupling takes 1.93 ns, and the
       setup floor asks for 0.5 ns more (Glockner-CEP design review,
       Power-recovered variant, DR29).
   * - The partition's late repair repairs hold at both corners with the
       crosstalk bound's early coupling, and setup at the slow corner with
       its late coupling. The top's repairs hold to +0.09 ns at the fast
       corner with the bound's early coupling, and keeps sign-off's coupling
       on the early side at the slow corner.
     - The partition's hold under the bound's early coupling read -0.017 ns
       at the slow corner (trial P2). At the top that coupling at the slow
       corner gave -0.48 ns on the source lanes' registers in the repair's
       own view, which did not converge (trial P5). The top's +0.09 ns is its
       goal plus the largest gap seen between the repair's view and
       sign-off's (DR28).
   * - A recovery stage after the late repair (``make recover-quad
       recover-top``) sizes cells down and takes repair buffers out on
       estimated wires with 0.55 ns of setup margin, repairs hold again where
       it falls under the late repair's target, and routes the changed nets
       again. It keeps the hold cells, the buffer trees of the reset and
       scan-enable pins and of ``rst_n``, ``ro_rst_n``, ``scan_en`` and
       ``test_mode``, every cell with an output under 1.0 ns of setup slack
       under the bound at the slow corner (2.0 ns at the top), and every
       buffer or inverter whose input and output nets span more than 100 um
       together. It then extracts the routed result. Where setup is under 0
       under the bound or under +0.50 ns on sign-off's coupling (or, where
       the late repair had left either figure lower, more than 0.02 ns under
       that), the whole recovery is taken back and the layout goes on as the
       late repair left it.
     - On extracted wires the recovery took back every move (trial P2). On
       estimated wires it took out repeaters of the queues' broadcast nets,
       and the top ended 2.91 ns under the bound once routed (trial P5),
       because a joined wire couples over its whole length, which estimated
       wires do not show. With 1.0 and 1.5 ns at the top, the rerouted nets'
       coupling took 0.035 and 0.031 ns from paths that the late repair had
       left under the bound (trials P5, P6). The reset and scan-enable trees
       do not switch in the busy window, so they hold no power to recover
       (DR27).
   * - The SRAM clock branches aim at a lead of 0.85 ns in the partition and
       0.95 ns at the top.
     - Every SRAM needs its clock at least 0.8 ns ahead of its registers at
       the slow corner (see `SRAM hold`_). The map SRAM's branch, aimed at
       0.8 ns, gave 0.792 ns (trial P4S). The top's balance stops within half
       a stage of its aim, and routing took up to 0.06 ns off. With the
       smaller tree cells the bank leads came to 0.697 to 0.882 ns (trial P5),
       and in release 1.3 banks 2, 3 and 4 were under 0.8 ns too (DR30).
   * - The top holds each bank's pick logic and read-stage registers in the
       box of its queues and the host decoder's first stage under the host
       pins, and global routing keeps Metal2's and Metal3's tracks, as in the
       speed grade (see `Top layout of the grade`_).
     - Release 1.3's word registers of banks 0, 1 and 6 stand west of their
       columns on long coupled wires (Glockner-CEP design review, Speed grade:
       125 MHz, DR22), and its global route ended 24 gcell edges over.

Tried and not kept (trials P3, P4 and P6): clock-aware register placement,
which saved clock wire but raised the clock cells' power, trees of buffers
only, sink clusters of at most 100 um, a skew limit of 0.3 ns, leaves aimed
at 0.20 ns, small cells at the leaves alone under larger ones above, and a
sixteen-times root buffer for every tree. Before the top was laid out, the
partition was timed flat under release 1.3's top and passed in every mode,
with +0.689 ns under the bound in func and +1.906 ns in shift (trial P4F).

Sign-off of the variant
~~~~~~~~~~~~~~~~~~~~~~~

``cep_quad-lp`` and ``cep_top-lp`` include their level's locked limits
unchanged. ``cep_quad-lp`` takes ``compact``'s settings of the partition and
adds the power goal of 13.15 mW and the setup floor in every mode.
``cep_top-lp`` takes ``compact``'s goals on die area and aspect ratio and adds
the power goal of 97.7 mW, the setup floor and the top's hold goal in every
mode. It times the partitions by models written at 8.70 ns from the
parasitics of ``cep_quad-lp``'s own run, and its levels check reads that run's
report. The bench, coverage, mutants and gate-level simulation run on the
patched top's RTL and testbench, with the design descriptions ``cep_quad_lp``
and ``cep_top_lp`` at 8.70 ns, and the partition's RTL is the frozen one.
``make test`` runs the lock of both configurations.

The variant's own checks are the speed grade's without the layer comparisons,
because both levels are new masks: the periods and bounds of every mode, the
crossings' launch skew, the floorplan and spare checks, each bank's own
column and the routed skew against the aim of 0.61 ns (``make grade-checks
VARIANT=lp``). They also compare the power map and the clock table of both
levels with those of release 1.2's partition and release 1.3's top. The clock
table (``make clock-table VARIANT=lp``) reads every SRAM's clock lead from the
sign-off netlists and parasitics of both levels at the slow corner with 5%
derates, and fails on a lead under 0.8 ns.

Figures of the variant
~~~~~~~~~~~~~~~~~~~~~~

The figures come from one ``make signoff VARIANT=lp`` in a clean checkout of
release 1.5 (runs Q22 and R24).

.. list-table::
   :header-rows: 1
   :widths: 34 26 22 18

   * - figure
     - goal
     - ``lp``
     - run
   * - power at the peak workload, 25 C, sign-off's figure of the top
     - at most 97.7 mW
     - 101.68 mW, missed
     - R24
   * - power of the partition, 25 C
     - at most 13.15 mW
     - 13.607 mW, missed
     - Q22
   * - clock network of the block, by the power map
     -
     - 12.77 mW (17.64 mW in release 1.3)
     - Q22, R24
   * - power of the block with every SRAM at its table energy, 25 C
     -
     - 119.49 mW
     - R24
   * - setup at the slow corner, every mode, partition and top
     - at least +0.50 ns
     - +1.551 ns, +0.769 ns
     - Q22, R24
   * - hold at the slow and fast corners, partition and top
     - met, top at least +0.05 ns at the fast corner
     - +0.085 ns, +0.114 ns
     - Q22, R24
   * - flat setup (func, shift, capture, mbist) and hold
     - at least +0.50 ns, met
     - +0.920, +2.102, +0.920, +0.920 ns; +0.085 ns
     - R24
   * - crosstalk bound, setup (func, shift, capture, mbist) and hold, and
       the partition timed alone
     - at or above 0
     - +0.526, +1.607, +0.526, +0.526 ns; +0.074 ns; alone +1.339 ns
     - R24
   * - SRAM clock lead at the slow corner, least of the map SRAMs and of the
       bank SRAMs
     - at least 0.8 ns
     - 0.750 ns (missed), 0.939 ns
     - Q22, R24
   * - skew of the top's ``clk`` registers at the slow corner
     - aim at most 0.61 ns
     - 1.193 ns, missed
     - R24
   * - cells placed, partition and top (fill excluded)
     -
     - 8,803, 33,562
     - Q22, R24
   * - peak and uniform rate in the bench
     - 4.0 and 3.5 events a cycle
     - 4.0 and 4.0
     - R24
   * - power with leakage at 125 C and SRAMs at table energy, merged-grid
       drop and worst via per square micron of cut at 1.25 x peak
     - drop at most 2%, every via under 60%
     - 121.70 mW, 0.957%, 61.24% (missed, one VSS Via4, OpenROAD's solution;
       35.63% in the router's)
     - R24

The power target is missed. The saving of 4.57 mW comes from the clock
networks (4.87 mW across the block), less 0.80 mW of hold cells that the
trees' larger skew and the hold repair under the bound's early coupling
added; the recovery step sized 116 cells at the top and 74 in the partition.
The map SRAM's clock lead, aimed at 0.85 ns, came to 0.750 ns once routed
and repaired, while sign-off's hold into that SRAM passes. With every SRAM at
its table energy, one VSS Via4 at (2676.6, 1504.3) um carries 61.24% of its
limit per square micron of cut in OpenROAD's solution of the merged grid,
which was sized for sign-off's count of the SRAMs.

Clock tree
----------

``clk`` enters at the centre of the north edge. A trunk at double width and
double spacing (Metal4 vertical, Metal5 horizontal) runs down the middle gap of
bank row B to a spine in the bank band. From the spine it taps each bank group
and drops through the gaps of bank row A to the ``clk`` pin at each
partition's north-east corner. The trunk reaches every partition and every
bank group at double width, and is built by the project's clock script before
the tree builder runs.

Below the taps the tree builder builds local trees, balanced against each
partition's insertion delay taken from its timing view, so the registers on
both sides of a link see the same clock. The SRAM clock pins hang higher in
the tree than their registers and see the clock about 0.8 ns early at the slow
corner, at both levels. This serves the SRAMs' input hold and their read path
at once (see `Timing budgets`_).

``ro_clk`` enters on the north edge beside the readout ports and has its own
small tree in the north band, with no trunk.

Power grid
----------

===========  =========  ==================================================================
level        layer      use
===========  =========  ==================================================================
partition    Metal1     rails along the cell rows
partition    Metal5     stripes over the map SRAM, crossing its Metal4 supply pins, and
                        over the logic at a pitch that leaves most Metal5 tracks to signals
partition    TopMetal1  straps, which are the partition's supply pins
top          TopMetal1  core ring east and west; straps over the top's own rows
top          TopMetal2  core ring north and south; straps across the die, joined to the
                        partitions' TopMetal1 pins where they cross them
top          Metal5     stripes over the banks' Metal4 supply pins and over the top's rows
top          Metal1     rails along the top's cell rows
===========  =========  ==================================================================

The ring is fed through five TopMetal2 taps per rail along the east and west
edges: VDD three west and two east, VSS two west and three east. These ten
taps are the only feed points given to IR analysis of the top. The SRAMs'
VDDARRAY! pins are joined to VDD. Via1 to Via4 are 20 ohm a cut, so every via
stack from Metal1 to the straps is an array.

Over the partition's logic, Metal5 carries the ratio-divide and map-read
routes around the SRAM as well as the grid, because the SRAM blocks Metal1 to
Metal4. The Metal5 stripes there take no more than 10% of the layer's tracks.

IR drop and electromigration
----------------------------

The static drop is limited to 2% per rail at 1.25 times the peak workload's
power. Drop scales with current, so the limit is 2% / 1.25 = 1.6% at the peak
workload's own power, the power that sign-off's IR run uses (activity from the
``peak_workload`` run). It is shared between the levels because their drops
add:

============  =====  ===============  ==================================================
level         share  at 1.20 V        measured from
============  =====  ===============  ==================================================
partition     0.6%   7.2 mV           its TopMetal1 pins to its cells
top           1.0%   12.0 mV          the ten TopMetal2 taps to the partitions' pins and
                                      the top's own cells
total         1.6%   19.2 mV
============  =====  ===============  ==================================================

The power for drop and current density is the peak workload's, with every
cell's and SRAM's leakage bounded at the rated junction of 125 C (runs:
Merged supply grid). Current density is checked by the project's own script on
every strap and via, at 1.25 times the currents of each level's own grid and
of the merged grid, each solved with one contact per cell supply pin, against
60% of the DCCURRENTDENSITY of the technology LEF:

=============  ===========  ===========
layer          LEF limit    60%
=============  ===========  ===========
Metal1         1            0.6
Metal2 to 5    2            1.2
Via1 to Via4   0.4          0.24
TopVia1        1.4          0.84
TopMetal1      15           9
TopVia2        10           6
TopMetal2      16           9.6
=============  ===========  ===========

Values are in the LEF's own units (mA per um of width for wires).

Merged grid
~~~~~~~~~~~

Each level's IR run feeds its nets at that level's supply pins. The partition
run holds the whole length of every TopMetal1 strap at the supply, and the top
run sees the partition's current arrive at those pins. In the block, current
enters a partition's TopMetal1 strap only where a TopMetal2 strap crosses it,
so the drop and the current along the TopMetal1 straps between crossings are
seen by neither run.

The rule for the block is therefore judged on the merged grid of both levels,
fed only at the ten TopMetal2 taps: the drop from the taps to any cell is at
most 1.6% at the peak workload's power, and every strap and via of both
levels, the partitions' TopMetal1 straps included, stays under 60% of the LEF
limit at 1.25 times the currents of that run. ``make merged-grid`` builds
this run from the two levels' sign-off outputs: each partition's cells and
supply wiring are moved into the top's layout, every cell draws the power of
its own level's sign-off power run, and the ten taps are the only sources.
The grid is solved by two solvers, whose meshes differ, and both results are
judged. The run and its figures are recorded in the project's run records
(Merged supply grid).

Timing budgets
--------------

Port budgets
~~~~~~~~~~~~

The top's budgets are the specification's (Glockner-CEP block implementation
specification, Interfaces and floorplan). The partition's are derived from
them.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - ports
     - top (ns)
     - partition (ns)
     - derivation
   * - ``ev*`` in and out
     - 3.9
     - 4.7
     - 3.9 ns outside the block, plus 0.8 ns for the top's buffer in the south
       strip and its wire (estimate).
   * - links between the levels (``map_*``, ``pos_*``, ``cfg_mode3x3``,
       ``mbist_*``)
     - 4.35
     - 4.35
     - Registered on both sides, so each side gets half the 8.70 ns period.
   * - ``host_*``
     - 4.3
     -
     - Top only.
   * - ``ro_*`` (on ``ro_clk``)
     - 5.0
     -
     - Top only.
   * - ``scan_*``, ``scan_en``, ``test_mode`` outside shift
     - 50% of the period
     - 50% of the period plus 0.8
     - The top's buffer and wire to the partition's pin, as for the patch
       streams (estimate).
   * - ``mbist_*`` outside shift
     - 50% of the period
     - 4.35
     - Tester pins at the top, links at the partition.
   * - every port in shift
     - 25% of 40
     - 10.8, and 20 on the links
     - Tester pins add the 0.8 ns of the top's buffer and wire, and the links
       take half the shift period.
   * - ``rst_n``
     - max delay 8.0
     - max delay 8.0
     - Asynchronous assertion, see `Timing exceptions`_.

Each port is driven by sg13g2_buf_2 and loaded with 15 fF. The partition's
input patch path thus has 8.70 - 4.7 - 0.26 = 3.74 ns for its buffering up to
the P0 register, less the register's setup.

SRAM read
~~~~~~~~~

The kit's slow Liberty views (1.08 V, 125 C) give an access time of 6.27 to
6.52 ns for the map SRAM and 6.45 to 6.70 ns for the bank SRAM over their slew
and load tables.

=============================================  ========
item                                           ns
=============================================  ========
period                                         8.70
setup uncertainty                              -0.26
access, worst, with 5% derate (6.70 x 1.05)    -7.04
data register setup, scan flop (estimate)      -0.35
wire to the register beside the pins (est.)    -0.05
slack with the clocks balanced                 1.00
early SRAM clock, 0.8 ns less 5% derate        +0.76
slack (estimate)                               1.76
=============================================  ========

Nothing but the register at the pins fits in the read cycle.

The early SRAM clock costs the SRAM's input paths the same 0.8 ns. With
setup up to 0.97 ns on the enable pins and a clock-to-output of about 0.3 ns,
8.70 - 0.26 - 0.8 - 0.97 - 0.3 = 6.37 ns are left for the input wire and the
hold delay cells, from registers that sit beside the pins.

SRAM hold
~~~~~~~~~

The slow Liberty views give hold times of up to 1.03 ns on the bank SRAM's
data pins (0.91 ns on the map SRAM's, 0.85 ns on the address pins), and the
fast views up to 0.40 ns.

==========================================  ===============  ===============
item                                        slow (ns)        fast (ns)
==========================================  ===============  ===============
required: hold plus 0.05 ns uncertainty     1.08             0.45
flop clock-to-output (estimate)             0.30             0.15
early SRAM clock (estimate at fast)         0.80             0.40
5% derate on the above (estimate)           -0.06            -0.03
available                                   1.04             0.52
margin before repair                        -0.04            +0.07
==========================================  ===============  ===============

The early clock covers most of the hold at the slow corner. The remainder is
repaired with delay cells, placed in the rows along the SRAMs' pin edges, and
their count is known after the first clock tree. The fast figures rest on the
SRAMs' -55 C views.

Other budgets
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 60

   * - path
     - budget
   * - collision loop
     - Forward mux and saturating 16-bit increment in one cycle, compares
       registered a stage early. The loop's registers are placed beside the
       bank's pins.
   * - crossbar lane
     - Registered at the source and at the queue, up to 2.9 mm on Metal5 with
       repeaters, about 1.5 ns at the slow corner (estimate).
   * - crossings
     - At most 8.0 ns from launch to the first synchronizer stage.
   * - first placement
     - Worst setup slack within 5% of the period (-0.44 ns) at the slow
       corner, with scan flops, clock gates, 5% OCV and uncertainty. A worse
       result goes back to the RTL's pipelining rather than to the placer's
       settings.

Timing is signed off at the slow corner (1.08 V, 125 C) with 5% OCV for setup
and hold, and at the fast corner for hold.

Test
----

Scan
~~~~

Every flip-flop is a scan flop with a reset, and every clock gate has its test
enable on ``scan_en``. ``cep_quad`` has four chains (about 425 flops each,
estimate). The top has as many ``clk`` chains as its flops need at about 500
a chain (about nine at 8 banks, estimate) and one chain that holds every
``ro_clk`` flop, so no chain changes clock. The ``clk`` chains are balanced
within 10% of each other, and none ends on the first stage of a synchronizer.
The ``ro_clk`` chain, far shorter, stands apart from that rule. The chain
counts are fixed after the first synthesis and set the interface's
``TOP_CHAINS``. Flops are swapped to scan flops after the floorplan, and the
chains are stitched by location after the first global placement.

Memory BIST
~~~~~~~~~~~

Memory BIST runs March C- on all SRAMs in parallel at 115 MHz, through the
SRAMs' own BIST ports, and reports a fail bit for each (Glockner-CEP
interface, Memory test, which gives its length). One pass is 10 operations on
each of 512 words, about 45 us. A bank's controller takes the SRAM's write
port at the start and its read port only from the first read, in March
element 1. While the test holds the write port, the bank sends no read on the
read port, because the macro does not resolve a read of a word written at the
same edge, and a readout read held back returns 0. Readout reads issued before
the mode rose reach the macro up to four edges later, so a test started with
the mode or one cycle after it returns 0 for up to two of them. Each
partition's controller tests its map SRAM and answers the top over the link. The top's sequencer in the north band drives
the bank SRAMs, and the compares sit beside the banks. BIST must pass on all
SRAMs in simulation of the final netlist.

Testbench runs
~~~~~~~~~~~~~~

The top-level testbench checks the ports against a reference model written
from Glockner-CEP interface. In every run it also checks the outputs 0.05 ns
after each reset is asserted, before any clock edge: the ready outputs,
``mbist_done`` and ``mbist_fail`` at 0 after ``rst_n`` falls, and ``ro_valid``,
``ro_data`` and ``ro_last`` at 0 after ``ro_rst_n`` falls. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 22 66

   * - run
     - what it shows
   * - ``peak_workload``
     - Window over the sensor centre, every quadrant an in-window event each
       cycle, quadrant q at cycle t on bank (q + t) mod ``N_BANKS``. Measures
       the peak rate against 4.0 events a cycle and gives the activity for
       power and IR.
   * - ``uniform``
     - Positions spread evenly over the window. Measures the sustained rate
       against 3.5 events a cycle.
   * - ``collisions``
     - Hits on one bin and one word at distances of 1 to 4 cycles and back to
       back, and saturation at 65,535. Every hit counts.
   * - ``one_bank``
     - One quadrant on one bank (one launch a cycle), then all four on one
       bank (no loss under a full queue), then a one-pixel column and a
       one-row spot spread over all banks.
   * - ``drop_full_queue``
     - Every quadrant on one bank, each position followed by one 64 rows
       above or below it, outside the window, so every source's queue in the
       bank fills and its credits run out between dropped positions. Each
       dropped position counts once in dropped. ``make
       bench-full-queue-mutant`` runs it on a source that keeps a dropped
       position while it has no credit, where it must fail.
   * - ``map_while_running``
     - MAP packets during full event traffic. Writes never wait, events after
       a write read the new entry, and the host stream is not held.
   * - ``readout_backpressure``
     - READOUT with ``ro_ready`` toggled and held low. The frame is whole and
       in order, and accumulation resumes when it ends.
   * - ``back_to_back``
     - READOUT, CLEAR and START sent back to back. The frame is whole before
       the CLEAR, the sources hold their positions during the pause, and run
       keeps its value.
   * - ``core_reset``
     - Core reset alone in mid-traffic and mid-frame, one cycle and long, with
       ``ro_ready`` low and high. The offered word stays, the aborted trailer
       follows, ``ro_valid`` stays 0 until both domains are out of reset, and
       a transfer in the first cycle after the reset is taken.
   * - ``readout_reset``
     - Readout reset alone in mid-frame and during a READOUT. The frame is
       cut, accumulation goes on, a READOUT during the reset ends without a
       frame, and the next READOUT gives a whole frame.
   * - ``mbist``
     - March C- on every SRAM: ``mbist_done`` no later than Glockner-CEP
       interface, Memory test, gives, with clear fail bits, results cleared at once by a core
       reset, and two tests cut by a core reset at cycles 1,880 and 4,400
       whose SRAM contents, read back through the banks and the maps, show
       the march's order and length.
   * - ``mbist_reset_held``, ``mbist_readout_pause``, ``mbist_reset_streams``
     - A start held at 1 through a core reset starts nothing, a paused frame
       keeps its counts or 0 over a test started with the mode or a cycle
       after it, and the streams stay held through a core reset in memory
       test mode.
   * - ``mbist_frame_start``
     - A test started with the mode or a cycle after it, at each of the first
       25 cycles of a READOUT. The frame keeps its counts or 0. Run with
       ``tb/sram_collision.sv`` bound into the bank SRAMs, no port-A read and
       memory-test write meet on one word at one edge.
   * - ``mbist_fault``
     - Second bench only (``tb/sram_fault.sv`` forces a read data bit of one
       SRAM model or of all twelve): the fail bits of exactly the faulted
       SRAMs, stuck at 0 and at 1.
   * - ``host_errors``
     - Bad opcodes, a missing ``host_last``, short and long MAP packets, each
       followed by valid commands. One error each, and the commands after
       them run.
   * - ``subpixel``
     - Centroid swept through the central pixel in both modes, Q = 0, and
       offsets at the ends of their range at columns and rows 0 and 2,047.
       Bins and 21-bit positions match the model.
