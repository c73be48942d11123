Karaganda-CSE integration
=========================

The baseband ASIC carries two Karaganda-CSE engines, one for each receive
array. Both are instances of the one hardened block ``cse_top`` (die 334.80 x
224.64 um), with one GDS, one abstract and one set of timing models. The block
has no parameter, strap or port that tells one copy from the other, so the
two differ only in where you put them on the register ring. This guide tells
you what the top level must provide for the engines to work and to be
tested, and what the block was closed against. A second hardened block,
``cse64_top``, is the same engine at 64 lanes; the last section gives where
it differs.

Every figure below that comes from a layout is from the layout of sign-off
run 8 (``runs/signoff_8.rst``) and was measured by ``make handoff`` on that
layout, unless its table names another run. Power and IR figures rest on
the memories' typical-only model and are estimates.

Hand-off views
--------------

``make handoff`` writes the views into ``build/cse/handoff`` from the final
database and the sign-off run's parasitics and reports, and then reads them
back with ``scripts/check_handoff.py``. It does not rebuild the layout, so
run ``make gds`` and ``make signoff`` first.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - file
     - content
   * - ``cse_top.gds``
     - the merged layout; the SRAMs keep their abstract, as the kit has no
       drawn memory
   * - ``cse_top.lef``
     - abstract at the die outline, signal pins as placed, ``VDD`` and
       ``VSS`` on M9 under the bumps, every layer from M1 to M9 obstructed
   * - ``cse_top.v``, ``cse_top_physical.v``
     - netlist without fill, decap and tap cells, and with them and their
       supply connections
   * - ``cse_top_func_SS.lib`` (and ``TT``, ``FF``)
     - timing model of the functional mode and of capture
   * - ``cse_top_shift_SS.lib`` (and ``TT``, ``FF``)
     - timing model of scan shift
   * - ``cse_top_SS.spef`` (and ``TT``, ``FF``)
     - the sign-off extraction; ASAP7 has one set of rules, so the three
       files are equal
   * - ``cse_top_func.sdc``, ``cse_top_shift.sdc``
     - the constraints of each mode, standing alone
   * - ``scan_chains.txt``
     - every chain with its group, length and end flops
   * - ``cse.limits.toml``
     - the limits the block is signed off against
   * - ``reports/timing/MODE/CORNER/``
     - sign-off's worst setup and hold paths, the clock arrival at the
       registers, and in shift the worst hold path into each group and the
       spread of each group's shift clock
   * - ``reports/ir/``
     - the IR report of each rail in each power mode and their summary

Each model is the cell ``cse_top`` in a library named after its mode and
corner (``cse_top_func_SS``), so load one model a session. The models were
written with the block's own derates (5% on cells and nets, 10% on the
SRAMs), so leave the two instances out of the derates that you set at the
top. The model writer leaves the derates out of the clock-to-output arcs,
so each of those arcs is scaled by the ratio of the output's derated to its
plain arrival (1.05 late, 0.95 early). Each corner's model was written in a session that held that corner
alone.

Two engines on one ASIC
-----------------------

Name the two instances ``u_cse0`` and ``u_cse1``, for receive arrays 0 and
1, and put ``u_cse0`` first after the ring master. This guide calls them
engine 0 and engine 1 in ring order. Place each copy so that its supply pins lie under the chip's
bumps of the same net (see "Power").

Register ring
~~~~~~~~~~~~~

Each engine is one node of the chip's daisy-chained register ring. Connect
``ring_out_valid`` and ``ring_out_data`` of each node to ``ring_in_valid``
and ``ring_in_data`` of the next, and clock every node from the one
``ring_clk``. An engine forwards every word exactly 8 ``ring_clk`` edges after
it arrived, so each engine adds 64 ns to the ring's round trip at 125 MHz.

A node takes an unserved frame whose hop count (header bits 31:26) is 0, and
forwards every other unserved frame with the hop count decreased by one. An
engine's ring address is therefore its position: the hop count of a frame
for it is the number of ring nodes between the ring master and that engine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ring order
     - hop count of a frame for the engine
   * - engine 0 straight after the master
     - 0
   * - engine 1 straight after engine 0
     - 1
   * - any engine with *n* nodes between it and the master
     - *n*

Both engines answer the same register map (see :doc:`interface`). The node
that takes a frame marks it served, and a served frame passes every later
node unchanged, so engine 1 never acts on a frame that engine 0 has
answered. Read ID (0x00, 0x43534531) and LANES (0x0F) through each hop count
after a reset to confirm the order.

Resets and the ring master
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each engine has its own ``rst_n`` and ``ring_rst_n``, both active low and
synchronized inside. Keep ``clk`` and ``ring_clk`` running while a reset is
low, because both act synchronously.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - reset
     - minimum low
     - what a reset of this domain alone does
   * - ``rst_n``
     - 8 ``ring_clk`` cycles (64 ns)
     - resets the engine, the configuration and status registers,
       TABLE_ADDR and a partly collected table word, and keeps the table;
       TABLE_DATA frames are not accepted until TABLE_ADDR is written;
       ``beam_valid`` and ``path_valid`` are low; the ring keeps forwarding,
       and frames for this engine leave served and not accepted
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles (64 ns)
     - clears the node's forwarding pipeline and holds ``ring_out_valid``
       low; the engine keeps running with its configuration

The ring master must do the following around a reset.

* Send again every frame that it has not seen return served and accepted.
  Every write except TABLE_DATA can be repeated without harm.
* After a reset of either domain during a table load, write TABLE_ADDR again
  with word field 0 and send again all four TABLE_DATA frames of every table
  word whose last frame has not returned accepted. Because TABLE_DATA is
  refused after a ``rst_n`` reset until TABLE_ADDR is written, this holds
  however many ring edges the master takes to see the first refused frame.
* Count as lost a frame that leaves as a header without its data word.
  ``ring_rst_n`` acts at the third ``ring_clk`` edge that samples it low,
  and until then the node forwards and takes words as usual.
* After a ``ring_rst_n`` reset, start no frame that reaches the engine
  sooner than 4 ``ring_clk`` edges after the release. The engine takes the
  first valid word after the release as a header, so a frame split by the
  release cannot be framed again.

A ring reset of engine 0 also drops every word on its way to engine 1 and
back to the master, because engine 0 forwards nothing while it is reset.
Drive both engines' ``ring_rst_n`` from one source, or have the master send
again what the reset took.

Pins and keep-out
-----------------

Every signal pin sits on the die edge, 0.48 um long, on the layer given
below. The bus, sample and path pins alternate between M4 and M6 bit by bit,
and the north and south pins between M5 and M7.

.. list-table::
   :header-rows: 1
   :widths: 12 40 16 32

   * - edge
     - ports
     - layers
     - place (um from the die origin)
   * - west
     - ``bus_in[519:0]``
     - M4, M6
     - y = 5.34 to 93.33 (bits 0 to 259) and 131.34 to 219.28 (bits 260
       to 519), 0.29 to 0.39 um apart
   * - west
     - ``smp_valid``, ``smp_data[47:0]``
     - M4, M6
     - y = 100.81 to 123.85
   * - east
     - ``bus_out[519:0]``
     - M4, M6
     - each ``bus_out[i]`` at the height and on the layer of ``bus_in[i]``
   * - east
     - ``path_valid``, ``path_ready``, ``path_data[63:0]``
     - M4, M6
     - y = 96.73 to 127.95
   * - north
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[31:0]``
     - M5, M7
     - x = 6.40 to 22.72
   * - north
     - ``ring_out_valid``, ``ring_out_data[31:0]``
     - M5, M7
     - x = 23.18 to 38.54
   * - north
     - ``scan_in[47:0]``, ``scan_out[47:0]``, ``scan_en[3:0]``
     - M5, M7
     - x = 39.0 to 327.8, above each chain's ends (see "Test")
   * - north
     - ``test_clk``, ``test_mode``
     - M7, M5
     - x = 167.18, 167.63
   * - south
     - ``beam_valid``, ``beam_ready``, ``beam_index[4:0]``
     - M5, M7
     - x = 12.73 to 15.61
   * - south
     - ``clk``, ``rst_n``
     - M7, M5
     - x = 167.38, 169.40

Because ``bus_out[i]`` stands level with ``bus_in[i]`` on the same layer,
the through-bus runs straight across the block, and a bus from the west
reaches ``bus_in`` and leaves ``bus_out`` eastwards without a jog. The 520
bits need 260 tracks of each of M4 and M6 on each side.

The abstract obstructs every layer from M1 to M9 over the whole die, so no
top wire may cross the block; M8 and M9 over it are the block's mesh, which
the top's bumps land on directly. Keep top-level cells out of a 5 um band
around the die, so that the pin wires of the west and east edges, which
stand as close as 0.29 um, can leave on their own layers before they turn.
The block's own rows end 2.16 um inside the die edge.

Clocks
------

Each clock enters at one pin. ``clk`` and the four shift phases reach the
registers through the same four group trees, each behind its group's root
mux, and ``ring_clk`` has a tree of its own.

.. list-table::
   :header-rows: 1
   :widths: 16 30 16 38

   * - clock
     - pin
     - period
     - use
   * - ``clk``
     - south edge, x = 167.4 um, M7
     - 0.7407 ns
     - every functional register, and capture in test
   * - ``ring_clk``
     - north edge, x = 6.4 um, M5
     - 8.0 ns
     - the ring node, asynchronous to ``clk``
   * - ``test_clk``
     - north edge, x = 167.2 um, M7
     - 2.5 ns
     - the shift phases, in test only

The tables below give the arrival at the register clock pins, counted from
the clock's edge at the input of the ``BUFx4_ASAP7_75t_R`` that drives the pin
in the block's constraints. Each register's arrival is taken midway between
its early and late arrival, as the port budgets count it, and the spread is
the latest less the earliest. ``scripts/clock_arrival.tcl`` measured them,
one corner a session, in ``make handoff``. The mean is within 1 ps of
sign-off's own ``clock_arrival`` figure for every clock. The SRAM clock pins,
which hang behind their own gates, are given apart.

.. list-table:: Functional mode (ps)
   :header-rows: 1
   :widths: 22 10 12 12 12 12 12 12

   * - sinks
     - count
     - SS min
     - SS max
     - SS mean
     - FF min
     - FF max
     - FF mean
   * - ``clk`` registers
     - 19,855
     - 483.0
     - 527.5
     - 506.9
     - 290.1
     - 326.8
     - 303.9
   * - ``clk`` SRAMs
     - 20
     - 498.1
     - 519.8
     - 509.5
     - 292.1
     - 308.5
     - 302.0
   * - ``ring_clk`` registers
     - 356
     - 158.2
     - 171.0
     - 165.9
     - 91.9
     - 104.5
     - 99.5
   * - ``test_clk`` divider
     - 2
     - 370.0
     - 370.0
     - 370.0
     - 212.9
     - 212.9
     - 212.9

The spread of ``clk`` is 44.5 ps at SS and 36.7 ps at FF. Release 1.1 had a
mean of 478.9 ps at SS and 292.9 ps at FF with spreads of 48.5 and 31.9 ps,
and release 1.0, before the clock gates, 424.1 and 263.1 ps with spreads of
42.6 and 26.5 ps (``runs/release_2.rst``). The models carry the same trees
from the pin itself, without the outside buffer, as their clock tree paths:
458.4 to 522.5 ps for a rising ``clk`` at SS with a sharp edge at the pin.

Your top must clock the registers that talk to an engine so that their
clock edge lines up with the engine's mean arrival, because every port
budget counts from that mean (see "Port budgets"). A top register clocked
earlier or later than the mean moves the whole difference into its setup or
hold margin at that port.

Shift phases
~~~~~~~~~~~~

In test mode a two-bit counter on ``test_clk`` steps through four states, and
each of four clock gates passes one ``test_clk`` pulse in its own state. Group
*g* therefore shifts on ``shift_clk``\ *g*, one pulse every 10 ns, 2.5 ns after
group *g* - 1. The counter is held at 0 while ``test_mode`` is low, so after
``test_mode`` rises group 0 shifts on the first ``test_clk`` pulse, group 1 on
the second, and so on. Every phase is low while ``test_clk`` is stopped low.

.. list-table:: Shift clocks, registers of each group (ps)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - clock
     - SS min
     - SS max
     - SS mean
     - FF min
     - FF max
     - FF mean
     - spread SS / FF
   * - ``shift_clk0``
     - 343.8
     - 387.8
     - 365.7
     - 209.0
     - 244.9
     - 225.2
     - 47.4 / 39.9
   * - ``shift_clk1``
     - 351.9
     - 370.7
     - 359.4
     - 209.6
     - 224.7
     - 217.0
     - 22.0 / 17.5
   * - ``shift_clk2``
     - 341.5
     - 376.0
     - 356.5
     - 200.4
     - 224.2
     - 211.0
     - 35.5 / 26.0
   * - ``shift_clk3``
     - 366.4
     - 396.6
     - 380.2
     - 221.5
     - 239.1
     - 228.5
     - 32.9 / 20.4

Each arrival counts from the ``test_clk`` edge that makes the phase. The last
column is the spread check's own figure (``scripts/check_spread.tcl``), which
takes each flop's late arrival and must stay within 60 ps in every group.

Test
----

The block has full scan on ``SDFH`` flops, which have only an inverted
output, so each chain inverts once for every flop. The flops form four groups,
one for each shift phase, and each group is a vertical stripe of the core.
The SRAMs belong to the group of their stripe. The ring-node flops belong
to group 0, although they stand between x = 50 and 91 um, almost all in the
stripe of group 1. The two divider flops are not scanned, because they make
the shift clocks. No chain crosses a group, so there is no lockup latch.

.. list-table:: Scan groups
   :header-rows: 1
   :widths: 9 22 13 13 12 31

   * - group
     - stripe (x, um)
     - chains
     - enable
     - flops
     - ports on the north edge (x, um)
   * - 0
     - core edge to 50.56
     - 0 to 11
     - ``scan_en[0]``
     - 4,963
     - enable 49.6; scan ports 39.0 to 50.6
   * - 1
     - 50.56 to 159.68
     - 12 to 23
     - ``scan_en[1]``
     - 4,964
     - enable 105.1; scan ports 52.4 to 158.9
   * - 2
     - 159.68 to 271.55
     - 24 to 35
     - ``scan_en[2]``
     - 4,964
     - enable 215.6; scan ports 161.7 to 270.8
   * - 3
     - 271.55 to core edge
     - 36 to 47
     - ``scan_en[3]``
     - 4,964
     - enable 300.2; scan ports 272.0 to 327.8

Chain *c* runs from ``scan_in[c]`` to ``scan_out[c]``. Each group's stripe
is cut into 12 columns, one a chain: a chain runs down the west half of its
column and back up the east half, and its two scan ports stand on the north
edge above its first and last flop, so the ports of a group are spread over
its stripe. The ring pins take the edge west of x = 39 um, so the ports of
chains 0 to 9 stand 27 to 33 um east of their ends. No chain starts or ends
on a register of a clock-domain crossing. 31 chains hold 414 flops and the
other 17 hold 413. ``scan_chains.txt`` gives each chain's length and its
first and last flop with their places.
Because the length is odd or even chain by chain, a bit shifted in comes out
inverted exactly when its chain's length is odd.

``test_mode`` is 0 in functional use and 1 for the whole of a test, and it
may change only while every clock is stopped. While it is 1 the reset
synchronizers are bypassed, so the ``rst_n`` and ``ring_rst_n`` pins act on the
flops directly, and the ring-node flops take their group's clock instead of
``ring_clk``. ``scan_en[g]`` selects shift for group *g*: its root clock mux
then passes ``shift_clk``\ *g* in place of ``clk``, its flops load from their
scan input, and its SRAMs see no access. The clock muxes are not glitch-free,
so a scan enable may change only while ``clk`` and ``test_clk`` are both
stopped low.

A test runs as follows.

1. With every clock stopped low and both resets high, set ``test_mode`` to 1.
2. Raise ``scan_en[3:0]``.
3. Give ``test_clk`` four pulses for every flop of the longest chain (1,656)
   at up to 400 MHz, loading each group's chains
   on its own phase. Keep the count a multiple of four so that group 0 shifts
   first again in the next load.
4. Stop ``test_clk`` low and lower ``scan_en[3:0]``.
5. Give one ``clk`` pulse. Every group captures on the main clock, through
   its root mux, as in functional use.
6. Stop ``clk`` low, raise ``scan_en[3:0]`` and shift the result out while
   the next pattern shifts in.

Of the 19,857 flops, 14,077 are clocked through test-enabled clock gates,
one for each register bank. Each gate's test enable is its group's
``scan_en``, so every flop shifts in step 3. In the capture pulse of step 5
a bank captures only when its gate's functional enable is high, and holds
the value shifted into it otherwise, so the test generator must model the
gates with their enable logic. ``scan_chains.txt`` lists the chains, and the
netlist names each gate ``u_BANK_gate``.

Capture is timed by the functional constraints, which leave ``test_mode``
free so that ``clk`` also reaches the ring-node flops. Shift is timed by the
shift constraints, in which every path between groups keeps its real phase
relation. The worst shift hold slack into each group, with the committed
shift constraints, is as follows. ``group_hold.rpt`` in
``reports/timing/shift/CORNER/`` gives each path.

.. list-table:: Shift hold by group (ps)
   :header-rows: 1

   * - corner
     - group 0
     - group 1
     - group 2
     - group 3
   * - SS
     - +32.1
     - +31.0
     - +38.8
     - +36.6
   * - TT
     - +23.9
     - +21.5
     - +24.7
     - +23.9
   * - FF
     - +14.8
     - +17.2
     - +16.3
     - +12.6

Every path from one group into the next has at least +7,503 ps of hold
slack at FF, and every path into the group before it at least +2,519 ps,
because the phases are 2.5 ns apart (``reports/timing/shift/FF/spread.rpt``
gives each boundary).

The shift model relates every scan port to a rising edge of ``test_clk``,
the one that makes its group's phase. A top that times the model with the
2.5 ns ``test_clk`` therefore checks each scan port against every
``test_clk`` edge. Give the scan ports of group *g* a multicycle of 4 (hold
3) from the tester's launch, or time them with the generated clocks of
``cse_top_shift.sdc`` on the flat netlist. The functional model has no arc
for the scan enables, which it holds at 0. In the shift model each
``scan_en[g]`` has setup and hold arcs against ``test_clk``, because it
reaches the test enables of its group's clock gates, which the shift
constraints leave free so that every gated flop is timed; it is held at 1
only at the group mux and the flops' scan enable pins.
``test_mode`` has arcs only in the functional model, where it is bounded as a
static input.

Port budgets
------------

The block was closed against the budgets below. Each is counted from the
mean clock arrival at the block's registers, which the hand-off SDC names as
a reference pin. Each reference pin lies within 0.31 ps of the mean at SS,
TT and FF, except that of ``ring_clk``, which lies 1.8 to 2.4 ps after it
because none of that clock's registers stays nearer at all three corners.
An input budget is the time that the outside may take after that edge
before the data reaches the pin, and an
output budget is the time that the outside needs from the pin to the next
such edge. Every minimum delay is 0, so an input may change no earlier than
that edge, and an output must need no hold time outside. The block assumed a
``BUFx4_ASAP7_75t_R`` driving every input and 5 fF on every output.

.. list-table:: Functional mode and capture
   :header-rows: 1
   :widths: 26 16 12 14 14

   * - ports
     - edge
     - clock
     - input (ps)
     - output (ps)
   * - ``smp_valid``, ``smp_data``
     - west
     - ``clk``
     - 300
     -
   * - ``bus_in``, ``bus_out``
     - west, east
     - ``clk``
     - 335
     - 335
   * - ``path_valid``, ``path_ready``, ``path_data``
     - east
     - ``clk``
     - 400
     - 400
   * - ``beam_valid``, ``beam_ready``, ``beam_index``
     - south
     - ``clk``
     - 370
     - 370
   * - ``ring_in_*``, ``ring_out_*``
     - north
     - ``ring_clk``
     - 3,200
     - 3,200
   * - ``scan_in``, ``scan_out``
     - north
     - ``clk``
     - 370
     - 370

.. list-table:: Shift mode
   :header-rows: 1
   :widths: 30 30 20 20

   * - ports
     - clock
     - input (ps)
     - output (ps)
   * - ``scan_en[g]``, ``scan_in``, ``scan_out`` of group *g*
     - ``shift_clk``\ *g*
     - 4,000
     - 4,000
   * - every functional port
     - ``test_clk``
     - 1,000
     - 1,000

The resets and ``test_mode`` have no budget. Each reset enters only its
two-flop synchronizer, and its wire to the first stage is bounded by one
period of its clock (740.7 ps for ``rst_n``, 8 ns for ``ring_rst_n``) with no
hold check. ``test_mode`` is bounded by 2.5 ns where it reaches the divider
and the phase gates. Paths between ``clk`` and ``ring_clk`` are bounded by
8 ns without a hold check, and the bridge's crossings, through two-flop
synchronizers, by one ``clk`` period. ``cse_top_func.sdc`` and
``cse_top_shift.sdc`` carry every exception with the reason for it.

The SDCs are the committed ones made to stand alone. The board settings are
written in, and the sign-off helper that finds the mean arrival is replaced
by a table of reference pins, one a clock. ``make handoff`` reads each back
at SS and checks that it gives the same constraints as the committed SDC,
reference pins apart.

Outside the block you must meet the following.

* Meet each budget with the top's own logic and wires, with the clock at the
  top register lined up with the engine's mean arrival.
* Drive each input no slower than the ``BUFx4_ASAP7_75t_R`` and load each
  output with no more than the model's ``max_capacitance``.
* Time the path from one engine's ``ring_out`` to the other's ``ring_in``
  with the models. Both budgets are 3.2 ns, so each engine may take up to
  4.8 ns on its side of the pin, more than one ring cycle in all. The ring
  outputs are registered and leave about 0.35 to 0.49 ns after ``ring_clk``
  at the pin, at SS. Their model arcs agree with the block's own derated
  timing within 1% of the budget, as for every output.
* The functional model also has arcs of the ring ports against ``clk``,
  which are capture paths through the ring-node clock muxes. The model
  leaves out the block's bound on them, so give them the same 8 ns bound
  with no hold check at the top.
* Change ``test_mode`` and the scan enables only while the clocks are
  stopped, as "Test" says.

Power
-----

The block has no supply pin on its edge. The top's bumps feed the M9 mesh
directly, on a 50 um grid whose centres lie at (25 + 50 *i*, 25 + 50 *j*) um
from the core origin (2.16, 2.16) um, ``VDD`` where *i* + *j* is even and
``VSS`` where it is odd. Every bump whose centre lies over the core serves
the block, on every edge alike, even where its 20 um pad reaches past the
die. Each pad lands on one or two M9 straps of its net, and the LEF gives
those strap pieces as the supply pins: 28 shapes of ``VDD`` and 26 of
``VSS``. The IR analysis takes these points as the only sources, so the top
must place a bump on every one of them.

The 28 bumps over the block, in seven columns and four rows, are 14 of each
net. Each feeds three points on every strap under its pad, 84 points of
``VDD`` and 78 of ``VSS``, which the IR analysis takes as ideal sources.

.. list-table:: Worst static IR drop and peak current at TT (0.70 V), estimates
   :header-rows: 1

   * - power mode
     - power (mW)
     - current (mA)
     - ``VDD`` (mV, %)
     - ``VSS`` (mV, %)
   * - functional peak
     - 99.5
     - 142
     - 9.9, 1.42
     - 14.0, 2.00
   * - shift peak
     - 81.9
     - 117
     - 4.3, 0.62
     - 4.8, 0.68

The figures come from sign-off run 8 (``runs/signoff_8.rst``), each over its
mode's peak window: the functional peak is full-rate correlation with the
through-bus toggling 50%, between the bench's ``capture_start_ns`` and
``capture_end_ns``, and the shift peak is every scan flop shifting on its
staggered phase, between ``shift_start_ns`` and ``shift_end_ns``. The
memory power is the specified 3 mW for each of the 20 memories (the four
table memories are specified at 1 mW, so the figures overstate the table by
8 mW), and the current is the power over 0.70 V. In functional use the worst
drop lies in the middle channel just above the south memory row, under clock
tree buffers near (57.7, 86.7) um on ``VDD`` and (166.3, 86.9) um on
``VSS``. In shift it lies under the test clock's tree at the north edge,
near (202.9, 221.7) um.

The block's share of the ASIC's IR budget is 3% of the supply on each rail
at 1.25 times each mode's peak, from the bump to the cell, which is 2.4% at
the peak itself: plan 178 mA (functional) and 146 mA (shift) a block at 1.25
times the peak. The drop in the package, the bumps and the top's own mesh
comes on top of it and is the top's. Where both engines shift from one
``test_clk``, their groups switch on the same four phases, and their shift
currents add edge by edge.

The 64-lane derivative ``cse64_top``
------------------------------------

``cse64_top`` is the same engine at LANES 64 with 72 scan chains, for a
part that needs the sweep captured 3.3 times faster (15,412.7 ns against
51,501 ns). It wraps ``cse_top``'s RTL as ``u_core``, so every instance
path inside it starts with ``u_core.``, and it keeps the ports, register
map, ring protocol, resets, clocks, port budgets and power modes of
``cse_top`` described above. This section gives where it differs. Its
figures come from the layout of sign-off run 4 of the derivative
(``runs/cse64_signoff_4.rst``) and were measured by
``make handoff BLOCK=cse64`` on that layout.

Views
~~~~~

``make handoff BLOCK=cse64`` writes the same set of views as for
``cse_top`` into ``build/cse64/handoff``, each named after ``cse64_top``:
``cse64_top.gds``, ``cse64_top.lef``, ``cse64_top.v`` and
``cse64_top_physical.v``, ``cse64_top_func_SS.lib`` to
``cse64_top_shift_FF.lib``, ``cse64_top_SS.spef`` to ``_FF``,
``cse64_top_func.sdc`` and ``cse64_top_shift.sdc``, ``scan_chains.txt``,
``cse64.limits.toml`` and the reports. ``make library`` merges both blocks'
GDS into one library whose only tops are ``cse_top`` and ``cse64_top``;
the cells they share are identical in both.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 351.216 x 235.440 um (82,690 um2), 16.4 um wider and 10.8 um
taller than ``cse_top``, with the same keep-out: every layer from M1 to M9
obstructed, rows 2.16 um inside the edge. It has 1,382 signal pins, 48 more
than ``cse_top``: 24 more ``scan_in`` and ``scan_out`` pairs. The pins
follow the rules of "Pins and keep-out", on the derivative's own edge
lengths; the LEF gives each position. The clock and control pins:

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - pin
     - place
     - layer
   * - ``clk``
     - south edge, x = 175.6 um
     - M7
   * - ``test_clk``
     - north edge, x = 175.4 um
     - M7
   * - ``ring_clk``
     - north edge, x = 6.4 um
     - M5
   * - ``scan_en[0]`` to ``scan_en[3]``
     - north edge, x = 52.5, 88.7, 204.8 and 315.3 um, each above its group's
       stripe except ``scan_en[0]``, which stands 1.9 um east of the end of
       group 0's stripe at x = 50.60 um
     - M5, M5, M5, M7

Clocks
~~~~~~

The four group muxes stand just inside the ``clk`` pin, so ``clk`` enters
the group trees at once, and each group's tree is balanced branch by branch.
Midway arrivals at the register clock pins, from the clock's edge at the
input of the driving buffer that the constraints assume:

.. list-table:: Clock arrival (ps)
   :header-rows: 1
   :widths: 26 10 12 12 12 12 12 12

   * - sinks
     - count
     - SS min
     - SS max
     - SS mean
     - FF min
     - FF max
     - FF mean
   * - ``clk`` registers
     - 27,198
     - 435.0
     - 503.1
     - 468.9
     - 254.4
     - 304.6
     - 279.5
   * - ``clk`` SRAMs
     - 20
     - 403.4
     - 440.1
     - 424.3
     - 254.2
     - 275.6
     - 264.9
   * - ``ring_clk`` registers
     - 356
     - 214.6
     - 218.1
     - 216.7
     - 128.3
     - 131.7
     - 130.5
   * - ``test_clk`` phase counter
     - 2
     - 587.7
     - 588.1
     - 587.9
     - 352.3
     - 352.5
     - 352.4

In the shift mode the functional ports count from ``test_clk``'s mean
arrival at the phase counter. That counter's clock is delayed to the mean
of the group registers at the clock-tree stage, so that a functional input
needs no hold delay in shift. On the final layout it arrives 29 ps after
that mean at SS and 15 ps after it at FF. Shift-phase arrivals at SS are
562.9, 556.9, 586.2 and 529.8 ps (means of groups 0 to 3), at FF 341.8,
336.6, 352.5 and 317.9 ps.

Scan
~~~~

72 chains, 18 a group, of 377 or 378 flops; chain *c* belongs to group
*c* / 18 and owns ``scan_in[c]`` and ``scan_out[c]``. The groups hold 6,799
to 6,800 flops each; the SRAMs and the ring node's flops belong to the group
of their stripe. A test runs as for ``cse_top``, with 378 shift cycles a
load. Shift hold of the final layout, worst path into each group, and the
spread of each group's shift clock (``reports/timing/shift``):

.. list-table:: Shift hold and spread by group (ps)
   :header-rows: 1

   * - figure
     - group 0
     - group 1
     - group 2
     - group 3
   * - hold at SS
     - +25.8
     - +28.2
     - +32.9
     - +27.1
   * - hold at FF
     - +8.3
     - +9.1
     - +8.6
     - +9.0
   * - spread at SS
     - 37.7
     - 37.2
     - 49.2
     - 49.6
   * - spread at FF
     - 32.4
     - 35.7
     - 32.3
     - 33.7

The worst hold at FF is in group 0, on the scan path from ``dump_out[49]``
to ``acc_high_q[5]`` inside lane 25 (``u_core.u_lanes.g_lane[25].u_lane``).
Sign-off's own timer gives the same path +8.3 ps, as the flow's timer does
in the table. The worst path from a scan input is ``scan_in[16]`` into
group 0, at +21.5 ps in sign-off's timer.

Power
~~~~~

The bumps keep the 50 um grid and the rule of "Power", over the
derivative's core: 35 bumps in seven columns and five rows, of which
``VDD`` feeds 100 points on 36 strap shapes and ``VSS`` 90 points on 34,
and the LEF gives the shapes as the supply pins.

.. list-table:: Worst static IR drop at TT (0.70 V), estimates
   :header-rows: 1

   * - power mode
     - power (mW)
     - ``VDD`` (mV, %)
     - ``VSS`` (mV, %)
   * - functional peak
     - 126.4
     - 12.2, 1.74
     - 13.4, 1.92
   * - shift peak
     - 87.2
     - 3.1, 0.44
     - 3.9, 0.56

Power outside the memories at the functional peak is 63.7 mW, of which the
lanes take 16.7 mW, the clock tree 10.8 mW and other buffers (hold, repair
and the clock delay buffers) 10.3 mW. The memories are counted at 3 mW each
as for ``cse_top``. The block's IR share at 1.25 times each peak is 3% as
for ``cse_top``: plan 226 mA (functional) and 156 mA (shift) a
block at 1.25 times the peak.
