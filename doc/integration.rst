PFX integration notes
=====================

PFX is a hard block, about 3:1 wide, with the hit input on the west edge, the feature output on the east edge and the register port, clocks, resets and scan on the south edge. Nothing connects on the north edge, which revision B moves south. The outlines of both revisions are in the PFX design specification, section Floorplan, and port names, widths and timing rules in the PFX interface note.

Hand-off files
--------------

Both revisions are delivered with the same ports, netlist and pin order. Revision A is the full outline, 559.764 by 175.500 um. Revision B is 7.02 um lower, 559.764 by 168.480 um, with every west, east and south pin at exactly its revision A place, so a chip can take either outline without changing its wiring to the block. ``make`` builds both, and each level's files stand in its build folder.

.. list-table::
   :header-rows: 1

   * - file
     - revision A
     - revision B
   * - layout (GDS, lanes and cells merged, SRAM cells empty)
     - ``build/pfx_top/pfx_top.gds``
     - ``build/pfx_top_revb/pfx_top.gds``
   * - abstract (LEF)
     - ``build/pfx_top/pfx_top.lef``
     - ``build/pfx_top_revb/pfx_top.lef``
   * - timing views (Liberty, SS, TT and FF)
     - ``build/pfx_top/pfx_top_{slow,typical,fast}.lib``
     - ``build/pfx_top_revb/pfx_top_{slow,typical,fast}.lib``
   * - pin definition (DEF, outline and pins)
     - ``build/pfx_top/pfx_top.pins.def``
     - ``build/pfx_top_revb/pfx_top.pins.def``
   * - netlist (Verilog, lanes as instances)
     - ``build/pfx_top/pfx_top.v``
     - ``build/pfx_top_revb/pfx_top.v``
   * - parasitics (SPEF)
     - ``build/pfx_top/pfx_top.spef``
     - ``build/pfx_top_revb/pfx_top.spef``
   * - constraints (SDC, mode func)
     - ``build/pfx_top/pfx_top_func.sdc``
     - ``build/pfx_top_revb/pfx_top_func.sdc``
   * - constraints (SDC, mode shift)
     - ``build/pfx_top/pfx_top_shift.sdc``
     - ``build/pfx_top_revb/pfx_top_shift.sdc``

Each SDC holds one mode and reads on its own: plain SDC commands with numbers, no file sourced and no environment variable read. Mode func times the functional clocks with ``test_mode`` held at 0. Mode shift times the scan chains at 100 MHz with ``scan_en`` and ``test_mode`` held at 1. The port delays are the budgets of the PFX interface note against the clock's edge at the block's pin, with the mean clock arrival of the block's registers in the routed layout added to an input's budget and taken from an output's. Setup is ruled by the SS corner and hold by the FF corner, so ``-max`` delays hold the SS arrival and ``-min`` delays the FF arrival. Each file lists the arrivals of all three corners in its header; a timing run at TT, or setup at FF, sees the SS values. ``scripts/handoff_sdc.tcl`` writes both files from the level's constraints in the views stage, and ``make check-handoff-sdc`` reads every level's in a timing session with nothing else.

A flat netlist or flat timing also needs the lane's files of the same revision, ``build/pfx_lane/`` or ``build/pfx_lane_revb/``, which hold the same set for ``pfx_lane``. The block's GDS already contains the lanes' layout. The SRAM cell ``fakeram_256x64`` is empty in both, since the kit has only its abstract, and the chip merges the memory's own layout into it. The PFX revision note lists what changed between the revisions and the figures of each.

ECO1
----

ECO1 adds the ``STATUS`` register with its ``IDLE`` bit and changes ``ID`` to 0x50465802 (PFX interface note, ECO1 registers). It is delivered as two tops of its own, one for each revision, with the same outline, ports, pins and pin order as the released top of that revision. Their files have the same names as the released top's and stand in ``build/pfx_top_eco1/`` and ``build/pfx_top_revb_eco1/``. They use the lanes of their revision unchanged, ``build/pfx_lane/`` or ``build/pfx_lane_revb/``.

.. list-table::
   :header-rows: 1

   * - deliverable
     - ECO1
   * - ``pfx_top_eco1``, ``pfx_top_revb_eco1``
     - carried
   * - ``pfx_top``, ``pfx_top_revb`` (release 1.4)
     - not carried: ``ID`` reads 0x50465801 and 0x008 reads 0
   * - ``pfx_top_1ghz`` (the 1 GHz grade)
     - not carried: release 1.4's function
   * - ``pfx_lane``, ``pfx_lane_revb``, ``pfx_lane_1ghz``
     - unchanged; ECO1 touches no lane

A chip that takes an ECO1 top programs the score table by the firmware sequence of the interface note, and can read ``ID`` to tell which top it has.

ECO1 tops carry 19 groups of spare cells in the spine (PFX design specification, Spare cells), so that a later fix can be made in the metal layers alone. The spares' inputs are tied low and their outputs are open, and their two flops a group sit in ``clk`` scan chains, which are therefore longer than the released top's by those flops. The released tops, the 1 GHz grade and the lanes carry no spares.

ECO2
----

ECO2 scores a field with no covering span or with no pair hit as 0 and changes ``ID`` to 0x50465803 (PFX interface note, ECO2 registers and scores). It is a metal-only change on each ECO1 top, made with that top's spare cells, and is delivered as ``build/pfx_top_eco2/`` and ``build/pfx_top_revb_eco2/`` with the same file names, outline, ports, pins and pin order as the ECO1 top of its revision. Every cell, fill included, stands as in the ECO1 top, so a chip built on an ECO1 top takes ECO2 with new masks for the routing layers M2 to M7, their vias and the V1 cuts down to the cells' M1 pins. M1's wires, the front-end layers and the M8 and M9 grid are the ECO1 top's.

.. list-table::
   :header-rows: 1

   * - deliverable
     - spare cells
     - ECO2
   * - ``pfx_top_eco2``, ``pfx_top_revb_eco2``
     - carried, 12 of them used by ECO2
     - carried
   * - ``pfx_top_eco1``, ``pfx_top_revb_eco1``
     - carried, all free
     - not carried: ``ID`` reads 0x50465802
   * - ``pfx_top``, ``pfx_top_revb``, ``pfx_top_1ghz``
     - none
     - not carried
   * - ``pfx_lane``, ``pfx_lane_revb``, ``pfx_lane_1ghz``
     - none
     - unchanged; ECO2 touches no lane

With ECO2 the table's last segment need not serve fields without a covering span or a pair hit, and firmware may give that segment to the approximation.

The 1 GHz grade
---------------

The grade has revision A's outline, pins, ports and pin order, so a chip wires it exactly as revision A. Its files have the same names as revision A's and stand in ``build/pfx_top_1ghz/``, with the lane's in ``build/pfx_lane_1ghz/``. Its constraints give ``clk`` a period of 1.000 ns and keep ``reg_clk`` at 5 ns.

.. list-table::
   :header-rows: 1

   * - interface
     - block's budget at 1 GHz
     - what the chip provides
   * - hit input, west
     - 451 ps in and out
     - the dispatcher adjacent to the west edge, on the same clock
   * - feature output, east
     - 545 ps in and out
     - a register stage with a skid buffer on the feature route, in a channel of its own near the east edge
   * - register port, south
     - 2.5 ns in and out of ``reg_clk``
     - as at 850 MHz
   * - resets and test inputs
     - a bound of 1,000 ps on their wires and logic
     - as at 850 MHz

At 850 MHz the feature route takes 640 ps of the period across the die, and that delay is mostly wire, which does not shrink with the period. The chip's register stage splits the route so that the block keeps its share of 545 ps. The stage is a register slice. It registers ``feat_valid`` and ``feat_data``, drives ``feat_ready`` from a register, and keeps in its skid buffer the record that it takes in the cycle its own ready falls, so the block sees the handshake of the PFX interface note at one record per cycle.

The grade takes about 215 mA on each rail at its workload power of 150.1 mW (release 1.4, commit 3856384), about 8 mA a bump, from the same bump array as revision A. Sign-off reads 0.47% of drop at its top against the 2%.

Clocks
------

``clk`` and ``reg_clk`` have no phase relation, and both enter on the south edge. In scan shift both are driven at 100 MHz. The block's Liberty model gives the clock insertion delay at each port register, so the chip's tree can balance the west and east interfaces against it. Inside the block ``clk`` reaches the top's registers about 540 ps after its pin at SS, over a trunk along the spine and four taps whose means lie within 20 ps of each other, and sign-off holds every register within 50 ps of the others (30.2 and 44.1 ps at revisions A and B in release 1.3).

Resets
------

Both resets are asynchronous at the pins and active low, and their minimum lengths are in the PFX interface note, section Resets. At power-up:

1. Assert ``rst_n`` and ``reg_rst_n`` together, with both clocks running.
2. Release ``reg_rst_n`` after its minimum length.
3. Release ``rst_n`` no earlier than ``reg_rst_n``.

Later either reset may be applied alone for at least its minimum length. ``rst_n`` alone clears every ``clk`` register, the configuration and the score table included, and the lanes with it. ``hit_tready`` and ``hit_lane_ready`` fall within three ``clk`` edges and rise again once the lanes are out of reset. ``reg_rst_n`` alone abandons a register access in flight and leaves the lanes working.

Register programming
--------------------

Accesses use the four-phase handshake of the PFX interface note, one at a time. After a core reset:

1. Read ``ID`` and ``PARAMS`` to check the block and its ``TERM_SLOTS``.
2. Load the score table (below).
3. Write ``SLOT_ENABLE``, ``PAIR_ENABLE`` and ``GAP_LIMIT``.
4. Write ``COMMIT`` with a new epoch, and read ``EPOCH`` back until it shows that value.

An access in flight while ``rst_n`` alone is low completes once the core leaves reset. A read then returns the value from before the reset if the core had already answered it, and the value after the reset otherwise.

A new configuration can be committed at any time. Each document uses the active set that its lane sampled when the merge started, so a document in flight keeps its old configuration and its old term count. The lane counters can be read at any time and cleared by writing zero. Every write is idempotent and no read has a side effect, so an access abandoned by ``reg_rst_n`` may simply be repeated.

Score table
-----------

The table resets to zero, which scores every distance 0, so it must be loaded before documents are sent. ``tests/cases/score_table.txt`` holds the 32 entries of the standard table, one per line as ``SEG_BREAK SEG_SLOPE SEG_OFFSET`` in hex, for the addresses ``0x400 + 16k``, ``0x404 + 16k`` and ``0x408 + 16k``. It scores ``65536/(1 + d/8)``, as the PFX design specification derives under Score function and its precision. A table entry written while a record is being scored may give that record the old or the new entry, so the table is written only while no document is in flight.

Hit source
----------

The source should send a beat for lane ``i`` only while it last sampled ``hit_lane_ready[i]`` high. It samples the bits at a rising edge of ``clk`` and may act on them in the next cycle, and the block allows for the beats it launches before it sees a bit fall. Such a source has every beat taken in the cycle it is presented. A source that ignores the bits still gets correct results, but a lane that runs out of credit then holds ``hit_tready`` low for every lane.

Within a document the beats must come in ascending ``{slot, field, chunk}`` order, and ``hit_tlast`` must mark its last beat. Documents of different lanes may interleave beat by beat.

Feature records
---------------

Every document is answered. The records of one lane leave in the order in which the lane produced them, one per field in ascending field order, the last with the ``last`` flag. The order between lanes is free, so the ranking core matches records by ``lane`` and ``doc_id``. While all lanes have records waiting, of any ``n`` records in a row, each lane gets at least ``n/8 - 3``. Holding ``feat_ready`` low stops the lanes' merges once their queues fill, and loses nothing.

Scan
----

The scan chains are numbered as in the PFX interface note, section Parameters, with their ports on the south edge. In shift, ``scan_en`` and ``test_mode`` are held at 1 and both clocks are driven at 100 MHz. ``scan_en`` also enables every clock gate, and ``test_mode`` lets each reset pin assert its reset directly, around the synchronizer. In functional mode both are tied low. A pattern shifts 1,346 cycles, the length of the longest chain.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - order from ``scan_in`` to ``scan_out``
     - flops
   * - 0 to 31
     - ``clk``
     - chain ``4k + j`` runs through lane ``k``'s chain ``j`` (1,204 flops), then through 142 top flops near that lane's ``scan_out[j]`` pin
     - 1,346
   * - 32, 33
     - ``clk``
     - top flops of the west and the east half of the spine
     - 1,337 and 1,338
   * - 34
     - ``reg_clk``
     - the register bridge's ``reg_clk`` flops
     - 81

Every stage is a scan flop that stores ``D`` and drives ``QN``, so each stage inverts. The test program takes each chain's polarity from the block's netlist.

Power
-----

The block's supply pins are the straps of its M9 mesh, 1.6 um wide and vertical, VDD and VSS alternating every 4 um. The chip feeds them from its micro-bumps, and must provide:

- a bump array of at most 45 um pitch over the whole block, every site a supply bump, VDD and VSS in a checkerboard
- pads of at least 25 um across, each joined through V9 to every M9 strap of its own net that lies wholly under it, also where the pad reaches over the block's edge
- about 180 mA on each rail at the workload's 125.9 mW (revision B, release 1.2), about 7 mA a bump

Sign-off places a VDD bump at (22.5, 22.5) um from the block's south-west corner, and reads 0.40% of drop at the top against its 2% (sign-off's drop check at commit ee60004). Other alignments read up to 0.46% in trials, so the block needs no particular alignment. runs/top_supply.rst holds the run and the trials. A coarser array or fewer supply bumps must be checked again with ``scripts/top_bumps.py`` and the sign-off drop check. The lanes' grids join the mesh inside the block, so nothing connects to them from outside. The static drop inside the block is held to 3% per rail, of which the top's mesh takes 2% and the lanes 1%, with each SRAM at 3 mW. The drop in the bumps, the interposer and the package is the chip's.
