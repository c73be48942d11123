Karaganda-CSE interface
=======================

This document gives everything that can be seen at the ports of ``cse_top``
and in its registers. A testbench and a reference model can be written from
it alone. The algorithm that turns samples into path words is defined in
:doc:`specification`, section "Arithmetic".

Ports
-----

All times are counted in rising edges of the named clock. "Sampled at edge
e" means the value that a register clocked by that edge takes in.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 1.35 GHz (period 0.7407 ns)
   * - ``rst_n``
     - in
     - 1
     - async
     - reset of the clk domain, active low, synchronized inside
   * - ``smp_valid``
     - in
     - 1
     - clk
     - a sample pair is on ``smp_data``
   * - ``smp_data``
     - in
     - 48
     - clk
     - {I1, Q1, I0, Q0}, 12-bit two's complement each, sample 0 earlier
   * - ``bus_in``
     - in
     - 520
     - clk
     - through-bus from the capture block
   * - ``bus_out``
     - out
     - 520
     - clk
     - ``bus_in`` delayed by exactly three clk cycles
   * - ``path_valid``
     - out
     - 1
     - clk
     - a path word is on ``path_data``
   * - ``path_ready``
     - in
     - 1
     - clk
     - the receiver takes the word when both are high
   * - ``path_data``
     - out
     - 64
     - clk
     - path word, see "Path words"
   * - ``beam_valid``
     - out
     - 1
     - clk
     - a beam request is on ``beam_index``
   * - ``beam_ready``
     - in
     - 1
     - clk
     - the array controller takes the request when both are high
   * - ``beam_index``
     - out
     - 5
     - clk
     - beam to point the array at
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 125 MHz, asynchronous to clk
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - reset of the ring_clk domain, active low, synchronized inside
   * - ``ring_in_valid``
     - in
     - 1
     - ring_clk
     - a ring word is on ``ring_in_data``
   * - ``ring_in_data``
     - in
     - 32
     - ring_clk
     - ring word from the previous node
   * - ``ring_out_valid``
     - out
     - 1
     - ring_clk
     - a ring word is on ``ring_out_data``
   * - ``ring_out_data``
     - out
     - 32
     - ring_clk
     - ring word to the next node
   * - ``test_clk``
     - in
     - 1
     -
     - test clock, 400 MHz, source of the four shift phases
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in functional use, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 4
     - shift_clk\ *g*
     - scan enable of group *g*
   * - ``scan_in``
     - in
     - 48
     - shift_clk\ *g*
     - chain inputs, chains 12 *g* to 12 *g* + 11 in group *g*
   * - ``scan_out``
     - out
     - 48
     - shift_clk\ *g*
     - chain outputs, same grouping

Every valid/ready pair follows the usual rule: the sender holds the word and
its valid until the transfer, and the receiver may raise ready at any time.
No output is unknown after a reset, and every valid output is low while the
logic that drives it is in reset. Inputs are ignored while the logic behind
them is in reset.

In functional use, ``test_mode`` and ``scan_en`` are 0, ``scan_in`` is
don't-care and ``scan_out`` has no meaning. The RTL ties ``scan_out`` low
and the chains are stitched in the layout.

Sweeps
------

A sweep captures 32 beams and then extracts paths from them. It starts when
you write CONTROL with bit 0 set, or, with CONTROL bit 1 set, as soon as the
sweep store is free again. With bit 1 set, a sweep starts whenever the store
is free and no capture runs, at once if that holds when bit 1 is written.

Capture
~~~~~~~

The capture asks for beams 0 to 31 in turn on the beam port. The sweep begins
at the first edge that samples ``beam_valid`` high with ``beam_index`` 0.
Pair 0 of the sweep is the first pair whose ``smp_valid`` is sampled high at
that edge or later, and every later pair that is sampled with ``smp_valid``
high gets the next number. Samples sampled while no capture is running are
discarded.

For each beam *b*, ``beam_valid`` is held high with ``beam_index`` = *b*
until the handshake edge *e*\ :sub:`h`, at which ``beam_valid`` and
``beam_ready`` are both sampled high. The array is then settling for SETTLE
clk cycles. The first window of the beam starts with pair *n*\ :sub:`0`, the
first pair that satisfies all of:

* it is sampled at an edge later than *e*\ :sub:`h` + SETTLE,
* *n*\ :sub:`0` mod *N* = 0, where *N* = 2\ :sup:`PN_DEGREE` - 1,
* *n*\ :sub:`0` >= 512.

The beam has W = ceil(S / LANES) windows, where S = min(512, 2 *N*) is the
span in bins. Windows follow each other without a gap, and each takes
P = AVERAGE x *N* pairs. Window *w* of the beam starts at pair
*n*\ :sub:`0` + *w* P. The request for beam *b* + 1 is raised after the last
pair of the last window of beam *b*. The capture ends when the last window of
beam 31 has been written to the store.

Extraction
~~~~~~~~~~

The extraction starts when the capture has ended, the previous sweep's path
words have all been taken, and no table access is pending. It finds up to
MAX_PATHS paths, runs REFINE refinement sweeps over them, and then sends them
in order of their index. The store is free for the next capture as soon as
the last cancel of the extraction has been written, so the next capture can
overlap the path stream.

Path words
~~~~~~~~~~

One word is sent for each path found, index 0 first. An extraction that finds
no path sends no word.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 63:59
     - index
     - path number, 0 to 23
   * - 58
     - last
     - set on the last word of the extraction
   * - 57
     - clipped
     - the delay offset or the amplitude could not be estimated
   * - 56
     - refined
     - the path was re-estimated by at least one refinement sweep
   * - 55:48
     - angle
     - angle index, 0 to 255
   * - 47:39
     - bin
     - delay bin of the peak, 0 to 511, half a chip a bin
   * - 38:32
     - offset
     - delay offset from the bin, two's complement, 1/64 bin a step, -32 to
       32; after a refinement, the low seven bits of the estimated offset,
       which can lie outside that range (the path table's limit of -256 to
       256 serves only its re-add)
   * - 31:16
     - amplitude I
     - two's complement
   * - 15:0
     - amplitude Q
     - two's complement

The delay is (bin + offset / 64) half chips from the reference.

Register ring
-------------

The ring is a 32-bit word link with a valid and no back-pressure. A frame is
two words on consecutive ring_clk edges, the header first and then the data
word. Frames can follow each other without a gap.

Header word:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 31:26
     - hop
     - nodes still to pass before the target
   * - 25
     - write
     - 1 for a write, 0 for a read
   * - 24
     - served
     - set by the node that took the frame
   * - 23
     - accepted
     - set with served when the access took effect
   * - 22:8
     -
     - carried unchanged
   * - 7:0
     - address
     - register address

Forwarding
~~~~~~~~~~

Every word leaves the node exactly 8 ring_clk edges after it arrived. A word
sampled on ``ring_in_*`` at edge *r* is seen on ``ring_out_*`` at edge
*r* + 8. Words are changed on the way as follows.

* A frame with served set passes unchanged.
* A frame with served clear and hop not zero passes with hop decreased by one.
* A frame with served clear and hop zero is taken. It leaves with served set
  and accepted set if the access took effect. For an accepted read, the data
  word is replaced by the register's value. Otherwise the data word passes
  unchanged.

Because a served frame is never taken again, the second engine on the ring
cannot act on a frame that the first has answered.

An access is not accepted when the address is not in the register map, when a
write is outside a field's range (given below), while the clk domain is in
reset, or when a rule below refuses it.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 8 14 6 12 60

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ID
     - R
     - 0x43534531
     - constant
   * - 0x01
     - CONTROL
     - RW
     - 0
     - [0] start (reads 0), [1] continuous
   * - 0x02
     - STATUS
     - R
     - 0
     - [0] capture running, [1] extraction running, [2] path words waiting,
       [3] table access pending (in the cycle of a TABLE_ADDR or TABLE_DATA
       access, and until a whole table word or a TABLE_DATA read has reached
       the table memory, but not for a partly collected word),
       [8:4] paths of the last extraction,
       [23:16] sweeps completed, modulo 256
   * - 0x03
     - PN_DEGREE
     - RW
     - 6
     - [3:0] LFSR degree *m*, 6 to 11
   * - 0x04
     - PN_TAPS
     - RW
     - 0x003
     - [10:0] feedback taps
   * - 0x05
     - PN_SEED
     - RW
     - 0x001
     - [10:0] LFSR state at chip 0
   * - 0x06
     - AVERAGE
     - RW
     - 1
     - [4:0] PN periods a window, 1 to 16
   * - 0x07
     - SCALE
     - RW
     - 0
     - [3:0] right shift of the accumulators before saturation
   * - 0x08
     - SETTLE
     - RW
     - 16
     - [15:0] clk cycles between a beam handshake and the window search
   * - 0x09
     - THRESHOLD
     - RW
     - 0x00400
     - [16:0] smallest peak magnitude that is taken as a path
   * - 0x0A
     - MAX_PATHS
     - RW
     - 24
     - [4:0] 1 to 24
   * - 0x0B
     - REFINE
     - RW
     - 1
     - [1:0] refinement sweeps, 0 to 3
   * - 0x0C
     - TABLE_ADDR
     - RW
     - 0
     - [1:0] word, [9:2] angle, [11:10] table bank (beams 8 *j* to 8 *j* + 7)
   * - 0x0D
     - TABLE_DATA
     - RW
     - 
     - 32 bits of the table word at TABLE_ADDR
   * - 0x0E
     - ITER_MAX
     - R
     - 0
     - [15:0] clk cycles of the longest iteration of the last extraction
   * - 0x0F
     - LANES
     - R
     - LANES
     - [7:0] number of lag lanes
   * - 0x20 + *b*
     - CENTRE[*b*]
     - RW
     - 8 *b* + 4
     - [7:0] centre of the angle search window for a peak in beam *b*

Unused bits read as 0 and are ignored on a write.

ITER_MAX is written when an extraction ends, before its first path word is
sent. During an extraction it still reads the figure of the extraction
before, and after a ``rst_n`` reset it reads 0 until an extraction has ended.
An extraction that finds no path has no iteration and sets ITER_MAX to 0.
An iteration is counted from the cycle its search starts to the cycle its
last cancel word is written, so the re-add ahead of a refinement search is
not part of it. A refinement iteration searches only near its path and is
always shorter than a first-pass iteration, so on the same samples REFINE
does not change ITER_MAX.

Rules
~~~~~

* A write to any register from 0x03 to 0x0B or to CENTRE is not accepted
  while a sweep is under way, from its start until its last path word has
  been taken. A sweep therefore always runs with one configuration.
* A write to CONTROL with bit 0 set is not accepted while a capture runs or
  while the store holds a sweep that has not been extracted. A write to
  CONTROL with bit 0 clear is always accepted.
* TABLE_ADDR and TABLE_DATA accesses are not accepted while an extraction
  runs, so that the table read by an extraction never changes under it, and
  a refinement re-adds exactly what was cancelled. An extraction does not
  start while a table access is pending.
* After a ``rst_n`` reset, TABLE_DATA reads and writes are not accepted until
  a TABLE_ADDR write has been accepted. A master that has not yet seen the
  reset therefore cannot load or read words from an address that it never
  wrote.

Table load
~~~~~~~~~~

The table holds the response of each beam at 256 angles, 8-bit I and Q. One
table word is 128 bits and holds beams 8 *j* to 8 *j* + 7 of table bank *j*
at one angle. Beam *j* mod 8 = *i* occupies bits 16 *i* + 15 to 16 *i*, with
I in the upper byte and Q in the lower.

Write TABLE_ADDR once, then write TABLE_DATA repeatedly. Each TABLE_DATA
access uses the word field of TABLE_ADDR (bits 32 *word* + 31 to 32 *word*
of the table word) and then adds 1 to TABLE_ADDR, modulo 4096. A write
collects the data until the word field was 3, and then writes all 128 bits
into the table. A read returns the 32 bits from the table. So a whole table
is 4,096 TABLE_DATA writes in order from address 0. A word begun at a word
field other than 0, or with a TABLE_DATA read between its writes, takes in
each field not written since the value last written to that field, or 0
after a ``rst_n`` reset. A read leaves the collected fields alone.

Resets
------

Both resets are active low, synchronized inside, and act synchronously. Each
must be held low for at least 8 ring_clk cycles (64 ns), which covers the
synchronizers and the far side of the bridge in both domains.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_n`` alone
     - The engine, the configuration and status registers, TABLE_ADDR and the
       partly collected table word are reset. The table contents are kept.
       TABLE_DATA accesses are not accepted until TABLE_ADDR is written.
       The ring keeps forwarding, and frames addressed to this node leave
       served and not accepted. ``beam_valid`` and ``path_valid`` are low.
   * - ``ring_rst_n`` alone
     - The node's forwarding pipeline is cleared and ``ring_out_valid`` is
       low. The engine keeps running with its configuration.
   * - both
     - both of the above

``ring_rst_n`` acts at the third ring_clk edge that samples it low, because
it passes a two-flop synchronizer. Until then the node forwards and takes
words as usual, so a frame can leave as a header without its data word,
which the master must count as lost. A write whose data word had arrived may
still take effect. Likewise, a write that meets a ``rst_n`` reset can take
effect and still return not accepted, because the answer is lost with the
reset. The ring master must therefore send again every frame that it has not
seen return served and accepted. Every write except TABLE_DATA can be
repeated without harm.

After a reset of either domain during a table load, write TABLE_ADDR again
with word field 0 and send again all four TABLE_DATA frames of every table
word whose last frame has not returned accepted. A ``rst_n`` reset loses the
partly collected word and keeps every table word written before, and
because TABLE_DATA is refused until TABLE_ADDR is written, this holds
however late the master learns of the reset from a refused frame.

Test mode
~~~~~~~~~

While ``test_mode`` is high, both resets bypass their synchronizers so that
scan capture controls them. With ``scan_en`` low the clk domain runs on
``clk``, and ``rst_n`` sampled low at a single clk edge resets everything that
``rst_n`` alone resets in the table above. In test mode the ring_clk domain
runs on its scan group's clock, which is ``clk`` while ``scan_en`` is low, so
the ring can be used only once ``test_mode`` is low again. Change
``test_mode`` only while ``clk``, ``ring_clk`` and ``test_clk`` are low,
because the clock muxes are not glitch-free.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - table access during an extraction
     - not accepted
   * - TABLE_DATA access after a ``rst_n`` reset, before a TABLE_ADDR write
     - not accepted
   * - extraction ready while a table access is pending
     - the extraction waits
   * - configuration write during a sweep
     - not accepted
   * - start while the store is full or a capture runs
     - not accepted
   * - ``path_ready`` held low
     - words wait in the path table; the next capture may run; the next
       extraction waits
   * - samples outside a capture
     - discarded
   * - ring read of STATUS or ITER_MAX during a sweep
     - accepted; the value is the one sampled in the clk domain when the
       request arrived there
