Ring, register and clock units
==============================

The ring side connects the register ring to the engine. ``cse_ring_node``
forwards every ring word through eight ``ring_clk`` stages and takes the
frames addressed to it. Its bridge, ``cse_ring_bridge``, carries each access
into the clk domain and brings the answer back before the header leaves.
``cse_regs`` holds the register map and passes table accesses on to
``cse_table``, which holds the four response SRAMs and serves the
extractor's 512-bit reads. ``cse_clock_ctrl`` makes the shift phases and
selects the root clock of each scan group.

Ring node
---------

A word sampled at edge *r* is in stage 1 after edge *r* and drives
``ring_out_*`` from stage 8 after edge *r* + 7, so the next node samples it
at edge *r* + 8. A valid word is a header when the word before it was not a
valid header, so a gap in ``ring_in_valid`` always starts a new frame.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - edge
     - action for a frame whose header is sampled at *r*
   * - *r* + 1
     - the header is taken when it is unserved with hop 0 and its data word
       is being sampled; otherwise an unserved header loses one hop
   * - *r* + 2
     - the bridge holds address, write bit and data word and flips its
       request toggle
   * - *r* + 6
     - the header is marked served; ``answer_taken`` registers whether the
       answer has come back accepted, and the read data is registered
   * - *r* + 7
     - the header is marked accepted from ``answer_taken``, and an accepted
       read replaces the data word

A header with hop 0 whose data word does not follow on the next edge is
forwarded unchanged.

Bridge
------

A request crosses as a toggle through ``cse_sync``. The address, write bit
and data word are held in ring registers from the toggle edge until the next
request, at least two ring cycles, and the clk side copies them two clk
cycles after it sees the toggle. The answer goes into one of two slots, picked
by the request's toggle value, and the answer toggle then takes that value
and crosses back through ``cse_sync``. The node reads the slot of its own
frame at edge *r* + 6, when the synchronized answer toggle shows every answer
launched before edge *r* + 4. The next frame's request leaves at *r* + 4 at
the earliest, so its answer can never be taken for this one, and it writes
the other slot. The slot's accepted bit crosses from clk into one ring
register only, ``answer_taken``, which gives both the header's accepted bit
and the data select, so the two always agree.

The clk side must therefore answer within two ring cycles (16 ns, about 21
clk cycles) of the request. The longest answer in the unit test, a
TABLE_DATA read, took 10 clk cycles from the request toggle to the answer
toggle.

Across resets the bridge behaves as follows.

* While the clk domain is in reset, the clk side copies the request toggle
  into both its seen toggle and its answer toggle. A request that arrives
  during the reset is answered refused in its own slot together with the
  toggle, so it is never carried out and its frame leaves served and not
  accepted. A request is carried out whole or not at all, because its fields
  were stable before the toggle could be seen.
* The reset leaves alone a slot whose answer has already been announced,
  because the ring side may be sampling it. A frame whose access was
  answered before the reset therefore leaves accepted with its data. An
  access that is carried out but not yet answered when the reset starts is
  answered refused although it took effect. This only happens for frames
  in flight when the reset starts, and the interface tells the ring master
  to send such frames again.
* A ring reset clears the node's stages and sets the request toggle and
  fields to 0. When the toggle was 1, the clk side sees one more request,
  a read of register 0x00, which has no effect and whose answer is not used.
  A request that left before the reset is still carried out.

Registers
---------

Accesses reach ``cse_regs`` on the ``bus_*`` signals. The request is decoded
and registered in the first cycle, where STATUS and ITER_MAX are also
sampled, and the answer is registered in the second. A write to a read-only
register (ID, STATUS, ITER_MAX, LANES) is not accepted. The range check
applies to the field after the unused bits are dropped, so writing 0x16 to
PN_DEGREE sets 6.

A sweep is taken to be under way while ``sweep_start`` has been sent and
``capture_active`` has not yet risen, and while any of ``capture_active``,
``store_full``, ``extract_active`` or ``paths_waiting`` is high. A start is
refused while ``sweep_start`` waits for the capture, while
``capture_active`` is high, or while ``store_full`` is high.

``cfg_period``, ``cfg_span`` and ``cfg_circular`` are registered from
``cfg_pn_degree`` one cycle after it changes.

The register banks change only in the cycles of a ring access, so each is
clocked through its own ``cse_clock_gate``, with ``scan_enable``
(``scan_en[0]``) on the test enable and the reset in every gate enable. The
configuration gate opens on every write request, and the refusal rules stay
in the register enables, because ``write_accepted`` is too deep a function
for a gate enable. ``cfg_period``, ``cfg_span`` and ``cfg_circular`` (22
flops) stay on the free clock, because they follow ``cfg_pn_degree`` one
cycle after the write.

.. list-table:: ``cse_regs``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_decode_gate``
     - decoded request (``decode_*`` except ``decode_valid``)
     - reset, ``bus_request``
     - 81
   * - ``u_config_gate``
     - configuration, ``sweep_continuous``
     - reset, ``decode_valid`` and ``decode_write``
     - 332
   * - ``u_access_gate``
     - ``table_access_write``, ``table_access_data``,
       ``table_access_wdata``
     - reset, ``decode_valid`` and ``decode_table``
     - 34
   * - ``u_reply_gate``
     - ``bus_accepted``, ``bus_read_data``
     - reset, ``decode_valid``, ``table_access_done``
     - 33

Table
-----

TABLE_ADDR lives in ``cse_table``. A TABLE_DATA write with word field 0 to 2
is held in a 96-bit register, and the write with word field 3 sends all 128
bits to bank *j* at the angle of TABLE_ADDR. A TABLE_DATA read reads the
bank and returns the selected 32 bits. The extractor's ``table_read`` always
takes the SRAM port, and a ring access waits for a cycle without it.
``address_written`` is cleared by the reset and set by an accepted
TABLE_ADDR write, and while it is clear a TABLE_DATA access is answered
refused and changes nothing.

``table_busy`` is high in the cycle of any table access from ``cse_regs`` and
until the SRAM access of a TABLE_DATA write or read has been made. The
extractor must decide its start on ``table_busy`` in the same cycle as it
raises ``extract_active``, so that every ring table access is either refused
or finished before the first table read of the extraction.

The table's registers are clocked through three gates. Their test enable
is ``scan_enable`` (``scan_en[0]``), which also forces the SRAMs' ``ce_in``
low. The access registers clock only in the cycle of a table
access that the extraction does not refuse, the read word only in the cycle
its SRAM data arrives, and the ring answer only in the cycle of an access or
of a ring read's return. The banks that the reset clears have the reset in
their gate enable.

.. list-table:: ``cse_table``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_access_gate``
     - ``table_address``, ``word_hold``, ``ring_op_*`` except
       ``ring_op_valid``
     - reset, ``table_access`` and not ``extract_active``, and for
       TABLE_DATA a TABLE_ADDR write since the reset
     - 250
   * - ``u_data_gate``
     - ``table_data``
     - ``extract_read_return``
     - 512
   * - ``u_answer_gate``
     - ``table_access_rdata``
     - reset, ``table_access``, ``ring_read_return``
     - 32

Clocks
------

The divider counts ``test_clk`` edges while ``test_mode`` is high. A low
``test_mode`` clears it asynchronously, on a set/reset flop, because
``test_clk`` may not have run since power-up. Each phase gate is enabled by ``test_mode`` together with its
counter state, so all four phases stay low in functional use.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - instance in ``cse_clock_ctrl``
     - use
   * - ``u_phase_gate[g].u_icg`` (pin GCLK)
     - source of ``shift_clk``\ *g*
   * - ``u_group_mux[g].u_mux`` (AO22 cell)
     - root mux of group *g*, kept with its select inverter
       ``u_group_mux[g].u_select_inv``
   * - ``u_ring_mux.u_mux``
     - ring-domain clock, ``ring_core_clk``

``cse_clock_mux`` is an AO22 cell with an inverter on the select. It is not
glitch-free, so its select may change only while both clock inputs are low,
which the group muxes and the test-mode muxes meet.

In simulation the SRAM is read from ``tb/models/fakeram_256x128.v``, because
the kit's model ORs the write data into the stored word.

Signals
-------

.. list-table::
   :header-rows: 1
   :widths: 26 8 16 16 34

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``ring_core_clk``
     - 1
     - ``cse_clock_ctrl``
     - ``cse_ring_node``, ring reset synchronizer
     - ``ring_clk``, or group 0's clock in test mode
   * - ``group_clk``
     - 4
     - ``cse_clock_ctrl``
     - every clk-domain unit (bit 0)
     - root clock of each scan group
   * - ``shift_clk``
     - 4
     - ``cse_clock_ctrl``
     - ``cse_clock_ctrl``
     - shift phases, used by the group muxes
   * - ``rst_n`` (synchronized)
     - 1
     - ``cse_reset_sync`` on ``group_clk[0]``
     - every clk-domain unit
     - clk-domain reset
   * - ``ring_rst_n`` (synchronized)
     - 1
     - ``cse_reset_sync`` on ``ring_core_clk``
     - ``cse_ring_node``
     - ring-domain reset
   * - ``bus_request``
     - 1
     - ``cse_ring_node``
     - ``cse_regs``
     - pulse: one ring access
   * - ``bus_write``
     - 1
     - ``cse_ring_node``
     - ``cse_regs``
     - the access is a write
   * - ``bus_address``
     - 8
     - ``cse_ring_node``
     - ``cse_regs``
     - register address
   * - ``bus_write_data``
     - 32
     - ``cse_ring_node``
     - ``cse_regs``
     - data word of the frame
   * - ``bus_reply``
     - 1
     - ``cse_regs``
     - ``cse_ring_node``
     - pulse: the access is finished
   * - ``bus_accepted``
     - 1
     - ``cse_regs``
     - ``cse_ring_node``
     - the access took effect
   * - ``bus_read_data``
     - 32
     - ``cse_regs``
     - ``cse_ring_node``
     - register value of a read
   * - ``table_access``
     - 1
     - ``cse_regs``
     - ``cse_table``
     - pulse: TABLE_ADDR or TABLE_DATA access
   * - ``table_access_write``
     - 1
     - ``cse_regs``
     - ``cse_table``
     - the access is a write
   * - ``table_access_data``
     - 1
     - ``cse_regs``
     - ``cse_table``
     - 1 for TABLE_DATA, 0 for TABLE_ADDR
   * - ``table_access_wdata``
     - 32
     - ``cse_regs``
     - ``cse_table``
     - written value
   * - ``table_access_done``
     - 1
     - ``cse_table``
     - ``cse_regs``
     - pulse: the table access is finished
   * - ``table_access_accepted``
     - 1
     - ``cse_table``
     - ``cse_regs``
     - the table access took effect
   * - ``table_access_rdata``
     - 32
     - ``cse_table``
     - ``cse_regs``
     - value read
   * - ``table_read``, ``table_angle``
     - 1, 8
     - ``cse_extractor``
     - ``cse_table``
     - read all 32 beams at one angle
   * - ``table_data``, ``table_data_valid``
     - 512, 1
     - ``cse_table``
     - ``cse_extractor``
     - beam *j* at bits 16 *j* + 15 to 16 *j*, two cycles after the request
   * - ``table_busy``
     - 1
     - ``cse_table``
     - ``cse_extractor``, ``cse_regs``
     - a ring table access is in progress
   * - ``extract_active``
     - 1
     - ``cse_extractor``
     - ``cse_table``, ``cse_regs``
     - refuses table accesses, STATUS bit 1
   * - ``store_full``
     - 1
     - ``cse_extractor``
     - ``cse_regs``, ``cse_sweep_ctrl``
     - refuses a start and configuration writes
   * - ``capture_active``, ``paths_waiting``, ``path_count``, ``sweep_count``, ``iter_max``
     - 1, 1, 5, 8, 16
     - capture and extractor
     - ``cse_regs``
     - status
   * - ``cfg_*``, ``sweep_start``, ``sweep_continuous``
     - see the specification
     - ``cse_regs``
     - engine
     - configuration
   * - ``scan_enable``
     - 1
     - ``scan_en[0]``
     - ``cse_table``, ``cse_regs``
     - test enable of the clock gates, forces the table SRAMs' ``ce_in``
       low

The parameter ``LANES`` of ``cse_regs`` is read back in register 0x0F.
