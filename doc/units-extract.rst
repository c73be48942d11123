Store and extractor units
=========================

The sweep store ``cse_store`` holds 16 ``cse_store_bank`` instances, one
``cse_sram`` each, and eight ``cse_store_channel`` instances. A bank
registers its memory inputs and holds one 128-bit word register. A channel
serves the two banks that face each other across one pin channel (banks
*s* and *s* + 8), which hold the two beam parities of one word slot. The
extractor never uses both banks of a channel in one cycle, so they share
the magnitude and local maximum logic and the cancel adders. The extractor
``cse_extractor`` owns the store from ``capture_done`` to the last cancel
write and drives three request ports into it: the search port, the bin port
and the cancel port. Dump writes from the capture side use the fourth.

Store
-----

The store registers every request and every dump word once before they
spread over the field. A bank then serves one request a cycle, in this order of priority: the
write-back of a cancel, a cancel read, a search read, a bin read, a dump
write. The extractor never issues two requests that meet in one bank, so
the order only matters for a design fault. The capture never dumps a word
at or above S, and the store does not check it again. Each channel keeps
its own copy of the request flags of its two banks, so the select of the
shared logic comes from a flop beside it.

A search read addresses the eight banks of one beam parity at one address,
so it covers bins 32 *g* to 32 *g* + 31 (group *g*) of one beam. The bank
takes the read word into its word register in the cycle after the access,
so every use of a read starts from a flop. Each channel computes the
magnitudes of the four bins, drops bins at or above S and bins outside the
refinement window, and keeps the largest, the lower bin on a tie. The store
derives the mask of the 32 bins once from the group of the read. Eight
candidates of 20 bits each leave the channels ({valid, magnitude,
position}, channel *s* at bits 20 *s* + 19 to 20 *s*).

A cancel request names one beam and up to two words, an even one and an odd
one, because consecutive words lie in banks of opposite index parity. The
deltas follow three cycles after the request, 18 bits for I and then 18 bits
for Q in each of the four slots of a word, and each channel registers them.
The channel adds them in the cycle after the read word arrives and keeps
the overflow of each 16-bit field, and the bank saturates the fields on
their way into the memory as it writes sat16(old + delta), three cycles
after its read. Three cycles is odd, so the
write-back never meets the read of the next beam of the same parity when
one beam is issued each cycle. A dump word is taken into the word register
of every bank, and only the addressed bank writes it.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - request
     - latency
     - result
   * - search read
     - 8
     - ``search_result_*`` and ``search_candidates``
   * - bin read
     - 5
     - ``bin_result_*``
   * - cancel read
     - 5
     - ``cancel_last_written`` in the cycle the last word is written

The store's held banks are clocked through gates of their own, on the load
enables that the store already has and on two added ones: the magnitude
and pair stages load only in the two cycles after a search line, and the
deltas only two cycles after a cancel read of their channel, for which each
channel keeps a two-flop cancel line. None of these banks is cleared by the
reset.

.. list-table:: Store clock gates
   :header-rows: 1
   :widths: 26 34 30 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_word_gate``, one a bank
     - ``word``
     - ``word_cancel || search_2 || bin_2 || cancel_2 || dump_valid``
     - 128
   * - ``u_absolute_gate``, one a channel
     - ``absolute_i``, ``absolute_q``
     - ``search_line[2]``
     - 128
   * - ``u_magnitude_gate``, one a channel
     - magnitude and pair stages
     - ``search_4 || search_5``
     - 180
   * - ``u_delta_gate``, one a channel
     - ``delta``
     - ``cancel_line[1]``
     - 144
   * - ``u_request_dump_gate``
     - ``request_dump_beam``, ``request_dump_word``, ``request_dump_data``
     - ``dump_valid``
     - 140

Store to extractor signals
--------------------------

Every signal keeps its name on both sides. Latencies are counted from the
request cycle.

.. list-table::
   :header-rows: 1
   :widths: 26 8 13 13 40

   * - signal
     - width
     - from
     - to
     - meaning
   * - ``search_read``
     - 1
     - extractor
     - store
     - read one group of one beam
   * - ``search_beam``
     - 5
     - extractor
     - store
     - beam of the read
   * - ``search_group``
     - 4
     - extractor
     - store
     - group, bins 32 *g* to 32 *g* + 31
   * - ``search_last``
     - 1
     - extractor
     - store
     - last read of the search
   * - ``search_window``
     - 1
     - extractor
     - store
     - restrict the bins to the window below
   * - ``search_low``, ``search_high``
     - 9
     - extractor
     - store
     - first and last bin of the window, which wraps when low is above high
   * - ``search_result_valid``
     - 1
     - store
     - extractor
     - candidates of one read are present
   * - ``search_result_beam``
     - 5
     - store
     - extractor
     - beam of that read
   * - ``search_result_group``
     - 4
     - store
     - extractor
     - group of that read
   * - ``search_result_last``
     - 1
     - store
     - extractor
     - the last read of the search
   * - ``search_candidates``
     - 160
     - store
     - extractor
     - the largest bin of each channel
   * - ``bin_read``
     - 1
     - extractor
     - store
     - read one bin
   * - ``bin_beam``
     - 5
     - extractor
     - store
     - beam of the bin
   * - ``bin_index``
     - 9
     - extractor
     - store
     - bin number
   * - ``bin_tag``
     - 3
     - extractor
     - store
     - returned with the value
   * - ``bin_result_valid``
     - 1
     - store
     - extractor
     - a bin value is present
   * - ``bin_result_tag``
     - 3
     - store
     - extractor
     - tag of its read
   * - ``bin_result_data``
     - 32
     - store
     - extractor
     - I in bits 31 to 16, Q in bits 15 to 0
   * - ``cancel_read``
     - 1
     - extractor
     - store
     - start the read-modify-write of one beam
   * - ``cancel_beam``
     - 5
     - extractor
     - store
     - beam
   * - ``cancel_even_valid``, ``cancel_odd_valid``
     - 1
     - extractor
     - store
     - the even or odd word takes part
   * - ``cancel_even_word``, ``cancel_odd_word``
     - 7
     - extractor
     - store
     - word numbers, *k* / 4
   * - ``cancel_last``
     - 1
     - extractor
     - store
     - last request of the cancel or re-add
   * - ``cancel_even_delta``, ``cancel_odd_delta``
     - 144
     - extractor
     - store
     - deltas of the four slots, three cycles after the request
   * - ``cancel_last_written``
     - 1
     - store
     - extractor
     - the last word has been written

Extractor
---------

``cse_extractor`` runs the first pass, then the refinement sweeps, then
hands the paths to ``cse_path_out``. Each estimate starts ``cse_interp`` and
``cse_angle`` together, so the offset division runs under the angle search.
``cse_amplitude`` then passes the 18 products of its sums and the two
halves of its divisor through one multiplier, and forms the two quotients
one after the other with one divider. ``cse_cancel`` sends one beam a cycle
to the store, or two cycles for a beam whose changed bins wrap across the
end of a circular span.

The extraction starts when ``store_full`` is set, no path word is waiting
and ``table_busy`` is low. ``extract_active`` is high from then until four
cycles after the cycle in which the last cancel word is written (or after
the last search, where no path was found), and ``store_full`` falls in the
same cycle as ``extract_active``. At that point ``path_count``, ``iter_max`` and
``sweep_count`` take the figures of the extraction that has just ended, and
the path words start. ``paths_waiting`` is high while a path word is
offered.

The multipliers of the angle score, the amplitude and the cancel deltas are
``cse_multiplier`` instances with two register stages. The dividers are
``cse_divider`` instances that give one quotient bit a cycle. The amplitude
divider runs 15 steps, because a numerator of at least twice the
denominator saturates without a division.

Iteration length
----------------

An iteration is counted from the cycle of its first search read to the
cycle in which its last cancel word is written, both included. A refinement
iteration starts with its window search, so its re-add is not counted. An
extraction that ends on the threshold has no cancel, and that last search
is not an iteration. The unit testbench measured these lengths.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - iteration
     - search
     - estimate
     - cancel
     - total
   * - first pass, S = 512
     - 527
     - 140
     - 37
     - 704
   * - first pass, S = 510, wrapping cancel
     - 527
     - 140
     - 69
     - 736
   * - refinement, two groups a beam
     - 20
     - 140
     - 69
     - 229

The search column runs from the first search read to the first bin read,
and the estimate column from there to the first cancel request.

Path table and offsets
----------------------

The path table keeps the offset of each path limited to -256 to 256, so a
re-add uses exactly the weights of its cancel, because an offset beyond 256
gives every bin of the cancel a weight of zero. The offset lies from -32 to
32 in the first pass, because the peak is then the largest bin of the sweep. A
refinement peak on the edge of its window can have a larger neighbour, and
the offset can then leave that range. The path word carries the low seven
bits of the estimated offset, taken before the path table's limit, which
serves only the re-add (an estimate of -430 gives the field 82).

Clock gates
-----------

Most extractor registers hold their value between loads, and all of them
hold it between extractions, so the banks of 24 flops or more are clocked
through gates of their own (``cse_clock_gate``). The test enable of each
gate is the unit's ``scan_enable`` input, which is ``scan_en[0]`` at the top,
so the flops shift while the scan enable is high and load through the gate
enable in capture. Where the gate enable is the
bank's load condition, the registers have no recirculating mux. Where the
load condition is deep (a wide compare or a zero test), the gate opens on a
shallower condition that contains it and the registers keep the full
condition, because a gate sees its clock earlier than its flops do. A bank
that the reset clears has the reset in its gate enable.

Pipelines that run without a load condition during an extraction (the
search tree, the angle score, the amplitude products, the cancel job line
and deltas, and the table window) are gated by ``extract_active``, which is
high from the first search to the end of the last cancel. The search's
running maximum stays on the free clock, because its 18-bit compare is on
the extractor's tightest path. So do the state machines and the registers of
fewer than 16 flops.

The gates are named ``u_BANK_gate`` and drive ``BANK_clk``, which clocks
flops only. The flop counts are those of the synthesized netlist.

.. list-table:: ``cse_extractor``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_active_gate``
     - ``centre``, ``table_window``, ``iteration_cycles``
     - ``extract_active``
     - 72
   * - ``u_status_gate``
     - ``path_count``, ``sweep_count``, ``iter_max``
     - reset, state FINISH
     - 29

.. list-table:: ``cse_path_table``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``g_entry[i].u_entry_gate``
     - entry *i* (``g_entry[i].stored``), 24 gates
     - ``write`` and ``write_index`` = *i*
     - 24 x 73

.. list-table:: ``cse_search``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_setup_gate``
     - limits of the search (``full``, ``search_window``, ``search_low``,
       ``search_high``, ``last_beam``, ``first_group``, ``final_group``,
       ``two_groups``)
     - ``start``
     - 34
   * - ``u_tree_gate``
     - ``level_0`` to ``level_3``, ``tag_last``, ``tag_beam``,
       ``tag_group``
     - ``extract_active``
     - 385

.. list-table:: ``cse_interp``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_peak_gate``
     - peak beam and bin, neighbour bins and their flags
     - ``start``
     - 34
   * - ``u_values_gate``
     - ``arrived``, ``value``
     - state READ_MINUS, or a bin result with tag 0 to 2
     - 99
   * - ``u_absolute_gate``
     - ``magnitude_i``, ``magnitude_q``
     - ``absolute_step``
     - 96
   * - ``u_magnitude_gate``
     - ``magnitude``, ``saturated``
     - ``magnitude_step``
     - 54
   * - ``u_difference_gate``
     - ``denominator``, ``difference``
     - ``denominator_step``
     - 39
   * - ``u_offset_gate``
     - ``offset``, ``offset_clipped``
     - reset, state DECIDE, ``divide_done``
     - 24
   * - ``u_divider.u_division_gate``
     - ``remainder``, ``shift``
     - ``start`` or ``running``
     - 41

.. list-table:: ``cse_angle``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_peak_gate``
     - ``beam``, ``bin``, ``exists``, ``last_angle``
     - ``start``
     - 26
   * - ``u_values_gate``
     - ``arrived``, ``peak_values``
     - first cycle of READ, or a bin result with tag 4 to 6
     - 99
   * - ``u_absolute_gate``
     - ``magnitude_i``, ``magnitude_q``
     - ``absolute_step``
     - 96
   * - ``u_weight_gate``
     - ``weight``
     - ``magnitude_step``
     - 51
   * - ``u_datapath_gate``
     - angle pipeline, table magnitudes, three multipliers, score sums
     - ``extract_active``
     - 442
   * - ``u_response_gate``
     - ``table_values``
     - state REREAD and ``select_valid``
     - 48
   * - ``u_best_gate``
     - ``best_score``, ``angle``
     - ``product_valid[3]``
     - 36

.. list-table:: ``cse_amplitude``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_datapath_gate``
     - operands, ``route_line``, multiplier, ``offset_magnitude``,
       ``triangle``
     - ``extract_active``
     - 248
   * - ``u_sums_gate``
     - ``numerator_i``, ``numerator_q``, ``denominator``,
       ``divisor_signed``
     - ``start``, or ``route_line[2]`` not 0
     - 113
   * - ``u_decide_gate``
     - ``divisor``, ``numerator_magnitude``, ``negative``
     - state DECIDE
     - 66
   * - ``u_result_gate``
     - ``amplitude_i``, ``amplitude_q``, ``amplitude_clipped``
     - reset, state DECIDE, ``saturate``, ``divide_done``
     - 33
   * - ``u_divider.u_division_gate``
     - ``remainder``, ``shift``
     - ``start`` or ``running``
     - 54

.. list-table:: ``cse_cancel``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_path_gate``
     - ``adding``, ``centre_bin``, ``offset``, ``amplitude_i``,
       ``amplitude_q``
     - ``start``
     - 65
   * - ``u_offsets_gate``
     - ``position_shift``, ``unwrapped``
     - state OFFSETS
     - 56
   * - ``u_weights_gate``
     - ``bin``, ``bin_exists``, ``active``, ``rising``, ``multiple``,
       ``offset_short``
     - state WEIGHTS
     - 70
   * - ``u_words_gate``
     - word numbers and their flags
     - state WORDS
     - 24
   * - ``u_slots_gate``
     - ``even_a_map``, ``even_b_map``, ``odd_map``
     - state SLOTS
     - 48
   * - ``u_datapath_gate``
     - job line, six multipliers, ``projection``, ``held``, ``term``,
       ``invert``, ``delta``
     - ``extract_active``
     - 1,169

.. list-table:: ``cse_path_out``
   :header-rows: 1
   :widths: 24 40 26 10

   * - gate
     - bank
     - enable
     - flops
   * - ``u_data_gate``
     - ``path_data``
     - reset, ``start``, ``path_valid``
     - 64

The 54 gates clock 5,467 of the extractor's 5,699 flops. The offset and
amplitude results open on their whole decision cycle, because the choice
rests on the denominator compare or the divisor's zero test. The path word
opens while a word is offered and keeps ``path_ready`` in its register
enable, because the port's input budget leaves no time before the gate's
early clock. The angle's best score opens on every score and keeps its
28-bit compare in the register enable.

The units' own testbenches hold ``scan_enable`` low. The amplitude and
cancel testbenches raise ``extracting`` a few cycles before each start and
drop it after ``done``, as ``extract_active`` does around the units.

Unit tests
----------

Each testbench computes its expected values from the arithmetic of the
specification and prints its progress.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - testbench
     - checks
   * - ``cse_extractor_tb``
     - store and extractor together against ``cse_extractor_model.py``,
       which writes the cases (``+folder=``, ``+cases=``): every path word,
       every bin of the residual store, ``path_count``, ``sweep_count`` and
       ``iter_max`` against the iteration lengths measured at the store ports
   * - ``cse_cancel_tb``
     - the delta of every bin of every beam, and every word written once,
       for offsets far outside -32 to 32, both signs and all spans
   * - ``cse_amplitude_tb``
     - both amplitude parts and the clipped flag, with a zero, negative or
       very large divisor and saturated quotients
   * - ``cse_interp_tb``
     - offset and clipped flag at the ends of the span, with saturated
       neighbours and flat peaks
   * - ``cse_store_bank_tb``
     - the word register of one bank in every cycle through dumps, search and
       bin reads and cancels, and that it holds otherwise
   * - ``cse_path_table_tb``
     - every bit of every entry written as 0 and 1 and read back, a write
       that changes only its own entry, entries that hold while ``write`` is
       low, and back-to-back writes

Run the model script first, for example
``python3 tests/unit/cse_extractor_model.py build/cases --cases 40 --seed 1``,
and give the folder to the testbench. The extractor testbench needs the SRAM
wrapper with ``tb/models/fakeram_256x128.v`` and a simulation model of the
clock gate cell.
