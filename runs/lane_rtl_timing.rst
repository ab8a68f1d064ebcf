Lane RTL at 850 MHz: merge loop first, then the whole lane
==========================================================

We synthesized the merge loop (``pfx_heap``) on its own before writing the rest of the lane, and then the whole lane. Both runs used the SS libraries (RVT, LVT and SLVT, the SRAM model last), 35 ps of setup uncertainty and a 5% late derate. The period was set to 1,076 ps, 100 ps below the 1,176 ps clock, so that the margin that placement and scan flops take is already held at synthesis. Lane inputs were given 500 ps of input delay (350 ps for ``rst_n``) and outputs 500 ps, as a stand-in for the spine until the top's budget is fixed. The heap alone had 200 ps on its inputs from the prefetcher, 100 ps on ``pending`` and ``room``, and 400 ps on its outputs.

Merge loop
----------

The first heap muxed the comparator inputs with ``init``, so that the cycle after a switch could order the new heads against each other. That register then drove 320 mux selects, and its fan-out sat in front of every 20-bit comparison:

::

    init (QN) -> INVx13, fan-out 170 -> AO32 ... ripple compare ... -> next_first[59]/D   slack -7.6 ps at 1,076 ps

We removed the muxes. A load now copies each head into its next register as well, and the first cycle is handled like a refill of every list, so the existing pair comparators (next against next) order the heads and the cross comparators (third against head) order the second positions.

The lane bench then showed stalls at the start of short documents. A list whose next register had run empty was refilled in a cycle of its own, and that cycle held back the pop of every other list. We added 56 comparators of each list's third position against the other lists' next positions. With them a refill shares the cycle with a pop, and a winner with an empty next register pops its third position straight into the head. The comparators read registers only, so the loop itself (matrix row, pop, refill select) still holds no 20-bit comparison.

.. list-table::
   :header-rows: 1

   * - heap
     - cells
     - registers
     - worst slack at 1,076 ps
   * - comparator inputs muxed by ``init``
     - 4,018
     - 479
     - -7.6 ps
   * - head copied into next at load
     - 3,694
     - 484
     - +46.5 ps
   * - third comparators and read hints added
     - 5,258
     - 484
     - +35.8 ps

On the final netlist timed at 1,176 ps, the worst slack is +136 ps.

Whole lane
----------

The decoder's bit search was the next limit. Each fix below kept the function and moved logic out of a critical cycle.

- The base of the bit search was the last taken index plus one, so an incrementer closed the loop (base, threshold, first-three tree, base). The base now holds the last taken index and the threshold compares with "greater than".
- The found bits were packed into the SRAM word and the head bank in the same cycle. A word stage now registers the three bit indices and packs them one cycle later. The decoder reports a closed document only after that stage has written.
- The dropped count was a 256-bit population count and a saturating add in one cycle. Eight 32-bit partial counts are now registered, and their total is added in the next cycle.
- The slot position counter and its adder were replaced by the word index, because 96 positions are exactly 32 full words.
- In the window tracker, the slot arrives one-hot from the heap, and the gap limit test and the span subtraction moved into the feature stage.

.. list-table::
   :header-rows: 1

   * - lane
     - worst endpoint
     - slack at 1,076 ps
   * - first full lane
     - ``u_decoder.base[6]`` from ``u_decoder.base[5]``
     - -12.3 ps
   * - after the changes above
     - ``u_heap.next_first[4]`` from ``u_prefetch.first_index[0]``
     - +4 ps by the layout estimate

The lane also takes ``rst_n`` into a register of its own, so its reset net (689 flops with a synchronous reset in the netlist before this change) no longer hangs off the port.

The final lane has 21,166 cells, 4,814 of them registers, with 2 SRAMs and 26 clock gates, and 4,511 um2 of area, of which 1,376 um2 is SRAM. SLVT cells are 9.7% and LVT cells 12.6%. The estimate with wires, clock tree and port buffers meets 1,076 ps with 4 ps to spare, which is +104 ps at 1,176 ps. Timed at 1,176 ps with fan-out wires and no buffering, the same netlist has a worst slack of +84 ps (``u_decoder.busy`` from ``u_inbuf.read_pointer[1]``).

With the lane's own constraints (700 ps of spine on each port side) and registers kept, synthesis at 1,176 ps meets the estimate with 7 ps to spare, because it stops improving once the clock is met. The latest path there runs from the decoder's base through the bit search to the enable of the beat register's clock gate.

Not checked
-----------

- Placement and scan insertion were not run. The 500 ps port delays of the 1,076 ps runs stand in for the spine, and only the last run used the lane's own constraints.
- The SLVT share was read from the synthesis cell list only.
