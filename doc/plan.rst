PFX design specification
========================

PFX extracts term-proximity features for a search ranking chip. Hit vectors arrive on a 256-bit stream, eight lanes turn them into token positions and merge the positions of all query terms at one position per lane and cycle, and the top scores each field's span and pair gap and sends one record per field east. The chip carries four copies of the block, so area sets its cost.

The block is a hierarchy of two levels. ``pfx_lane`` is a hardened partition placed eight times (``u_lane0`` to ``u_lane7``). ``pfx_top`` holds the dispatcher, the register bridge with the configuration, the collector, the score unit and the output stage. What is seen at the ports and registers is given in the PFX interface note, and this document refers to it for every port-level number.

Lane
----

A lane works on one document at a time. Its units form a chain in data-flow order.

.. list-table::
   :header-rows: 1

   * - unit
     - state
     - rate and latency
   * - input buffer
     - ``LANE_BEATS`` beats
     - one credit pulse per beat that leaves
   * - decoder
     - beat register, part-full word per slot, head bank
     - three positions per cycle, lowest first
   * - position buffers
     - two ``pfx_sram_256x64``
     - one access per cycle each
   * - prefetcher
     - head, next and one word per slot
     - one SRAM read per cycle, data two cycles later
   * - position heap
     - registered comparison matrix
     - one pop per cycle
   * - window tracker
     - last occurrence per slot, seen mask
     - pipelined behind the heap
   * - feature formation
     - field accumulators, two-record output queue
     - one record per field

Input buffer
~~~~~~~~~~~~

Every input pin of the lane goes straight into a register. The buffer entries are those registers, written from ``in_data``, ``in_user`` and ``in_last`` when ``in_valid`` is high. The top sends only against a credit, so the buffer never overflows. A beat leaves when the decoder takes it, and ``in_credit`` pulses in the next cycle. The depth is derived under Credits and ``hit_lane_ready``.

Decoder
~~~~~~~

The decoder loads a beat into its beat register (clock-gated) and checks its key ``{slot, field, chunk}`` against the last good key of the document. An order error takes one cycle and only counts. A good beat gives up to three set bits per cycle, lowest first, as positions ``{field, chunk*256 + bit}``.

Positions are packed three to a 64-bit word at address ``slot*32 + word``.

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 19:0
     - first position
   * - 39:20
     - second position
   * - 59:40
     - third position
   * - 61:60
     - count of valid positions, 1 to 3
   * - 63:62
     - zero

A part-full word is carried into the next beat of the same slot. It is written when it fills, at a slot change or at the beat with ``hit_tlast``, so only a slot's last word can be part-full and a slot holds exactly 96 positions. Once a slot is full, the rest of a beat is counted by population count and dropped in one cycle. A beat with no room left takes one cycle.

As the decoder writes a slot's first word it also copies it into the head bank of the buffer it is filling. Each of the two buffers has its own head bank of eight words, together with the per-slot position counts, the ``doc_id`` and the document's drop and order-error counts (saturating at 255). All of that travels to the merge side at the swap.

Position buffers
~~~~~~~~~~~~~~~~

The two SRAMs act as ping-pong buffers. The decoder writes one while the prefetcher reads the other. They swap when the decoder has closed a document and the merge side has finished its own. Both are single-port, and neither is read and written in one cycle. 256 words hold eight slots of 32 words, so ``TERM_SLOTS`` can be 6, 7 or 8 and the values 9 and 10 of the accepted range are excluded.

Prefetcher
~~~~~~~~~~

The prefetcher keeps, for each slot, the head position, the next position and one more word. At the swap the heads and next positions load from the head bank in one cycle, and the first pop follows in the next. The merge of a new document therefore starts at most two cycles after the last pop of the previous one (PFX design review, R1). After that, one SRAM read per cycle serves the enabled slot with the fewest positions on hand. A read returns three positions two cycles after its request. The heap takes at most one position from a list per cycle, so two words of buffering keep every head ready, even for a list whose words hold one position each.

Position heap
~~~~~~~~~~~~~

The heap pops the smallest head every cycle, and among equal heads the higher slot comes first. This is the loop that must close in one cycle: pop the root, refill from the list it came from, and update coverage with the all-terms test. We keep registered comparisons of every head against every other head, of every head against each list's next position, and of every next position against every other next position. The pop is an AND across one row of the head matrix. The refill takes the popped slot's next position, whose comparisons against the other heads are already in the registers, so no 20-bit comparison sits inside the loop. The comparisons for the position that becomes the new next are made in the same cycle from registered values and selected by the pop.

An exhausted list or a disabled slot has no head and loses every comparison. The merge of a document ends when no slot has a head.

Window tracker
~~~~~~~~~~~~~~

The seen mask is updated in the loop by an OR of the popped slot, and the all-terms test is an AND across ``seen | ~enabled``. A popped position of a new field clears the seen mask in the same cycle. Everything else is pipelined behind the loop and never feeds it: the last occurrence per slot, the minimum over the last occurrences, the covering span, and the pair test against slot ``s-1``.

Feature formation
~~~~~~~~~~~~~~~~~

For each field it accumulates the smallest span, the pair hits, the smallest gap, the merged count and the coverage, and emits one lane record at the end of the field. The rules and the record layout are in the PFX interface note, sections Merge and features and Lane record. The record carries ``terms``, the number of enabled slots in the configuration that the lane sampled at the start of the merge, so a later COMMIT cannot change the score of a document in flight. Records wait in a two-entry queue behind ``rec_valid`` and ``rec_ready``. When the queue is full the heap stalls, so an output held by ``feat_ready`` stops the merge.

Top
---

Dispatcher
~~~~~~~~~~

A two-entry skid at the west pins takes any beat, so ``hit_tready`` is a register that is high while the skid has room. The beat at the head of the skid leaves for the spine when its lane has a credit. The bus runs east with one register stage per lane column, and each stage drives the hit bus of its north and south lanes, with ``in_valid`` only for the addressed lane. Credits return west through one register stage per column into a counter per lane at the skid.

Credits and ``hit_lane_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane in column ``j`` (0 at the west) returns a credit ``2j + 4 + w`` cycles after the dispatcher spent it, where ``w`` is the time the beat waits for the decoder.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - ``t``
     - beat leaves the skid, credit counter decremented
   * - ``t + j``
     - beat in the spine stage of column ``j``
   * - ``t + j + 1``
     - beat in the lane's input buffer
   * - ``t + j + 2 + w``
     - decoder takes the beat, ``in_credit`` high in the next cycle
   * - ``t + j + 3 + w``
     - credit in the return stage of column ``j``
   * - ``t + 2j + 4 + w``
     - credit counter incremented

A beat of eight positions holds the decoder for three cycles, so ``w`` is at most 2 and the round trip is at most 12 cycles in column 3.

The source reacts to ``hit_lane_ready`` through a register, as the PFX interface note describes under Hit input. When the block computes the bit for cycle ``n+1``, two beats for that lane may still arrive that it has not seen: the one the source presents in cycle ``n+1`` on the strength of the bit in cycle ``n``, and the one it presents in cycle ``n+2`` on the strength of the new bit. The rule is therefore

``hit_lane_ready[i](n+1) = credits[i] - skid[i] - hit_lane_ready[i](n) >= 1``

where ``credits[i]`` and ``skid[i]`` are the lane's free credits and its beats in the skid after edge ``n+1``, the beat taken at that edge included. The logic is a tdest decode and a small compare next to the west pins. With this rule every beat that an obeying source sends finds a credit when it reaches the head of the skid, so it never waits there and ``hit_tready`` never falls.

At full rate the eight lanes are interleaved and each lane receives one beat in eight cycles. For the bit to stay high the lane needs two credits for the source's reaction and one for every beat inside the round trip. A round trip of at most 12 cycles holds at most two beats at one beat per eight cycles, so ``LANE_BEATS`` is 2 + 2 = 4. With the two beats of the PFX block architecture (section Lane) the bit would fall after every beat, and a source that obeys it could not keep the stream full (PFX design review, L4).

Register bridge and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is synchronous to ``reg_clk``, and all registers live in the ``clk`` domain. The ``reg_clk`` side registers ``reg_req`` and captures the command with it. Only two levels cross, each through ``pfx_sync``: the forwarded request into ``clk`` and the core acknowledge into ``reg_clk``. The command is held while the request is high, and the read data is held in a ``clk`` register while the acknowledge is high, so both are qualified by the synchronized level.

.. list-table::
   :header-rows: 1

   * - step
     - side
     - condition
     - action
   * - 1
     - ``reg_clk``
     - ``reg_req`` high and the acknowledge seen low
     - forward the request and capture the command
   * - 2
     - ``clk``
     - synchronized request high
     - do the access, load the read data, raise the acknowledge
   * - 3
     - ``reg_clk``
     - synchronized acknowledge high
     - ``reg_ack`` high, ``reg_rdata`` from the held read data
   * - 4
     - ``reg_clk``
     - ``reg_req`` low
     - withdraw the request
   * - 5
     - ``clk``
     - synchronized request low
     - lower the acknowledge
   * - 6
     - ``reg_clk``
     - synchronized acknowledge low
     - ``reg_ack`` and ``reg_rdata`` low

Writes go to the shadow set, and COMMIT copies it into the active set and sets the epoch. The active set reaches every lane through one register stage per column and the lane's input register. The shadow set, the lane counters and the coefficient table are clock-gated flops.

Collector
~~~~~~~~~

One stage per column forms a chain toward the east edge. The stage of column ``j`` chooses between the records arriving from the west and those of its two lanes with weights ``2j : 1 : 1``, so every lane gets an eighth of the records when all are backlogged. Each stage holds two records and returns a registered ready, and a lane's records stay in order along the chain.

Score unit
~~~~~~~~~~

The score unit forms the two distances of a record (PFX interface, section Scores) and scores them in two identical pipelines.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - distances from ``span``, ``min_gap`` and ``terms``
   * - 2
     - 31 comparisons of ``d`` against ``b[1]`` to ``b[31]``, population count to the index ``k``
   * - 3
     - table read, ``d - b[k]`` as a 17-bit signed number
   * - 4, 5
     - ``c1[k] * (d - b[k])``, 32 by 17 bits
   * - 6
     - arithmetic shift by 16, add ``c0[k]``, clamp to 0 and 65535

The score unit drops ``terms`` and adds ``lane`` and both scores to form the 128-bit record.

Output stage
~~~~~~~~~~~~

An eight-record FIFO and the output register sit at the east edge, so ``feat_data`` leaves a flop with nothing but a buffer after it. The last collector stage sends a record into the score unit only while the FIFO has a free entry for every record already in the score pipeline, so the pipeline itself never stalls.

Score function and its precision
--------------------------------

We score a distance ``d`` by

``f(d) = 1 / (1 + d/8)``, ``score(d) = 65536 f(d)``, clamped to 65535.

The score halves at ``d = 8`` and falls slowly after that, so a phrase match and a near match score close together and a span across the document scores near zero.

Theorem 1 of "On the number of segments needed in a piecewise linear approximation" (Frenzen, Sasao and Butler) gives the number of segments of an optimal non-uniform segmentation with error at most ``e`` as ``s(e) = c / sqrt(e)`` with ``c = 1/4`` times the integral of ``sqrt(|f''(x)|)`` over the domain. The same paper takes ``n`` bits of precision, with the top bit worth one half, as ``e = 2^-(n+1)``. For our function

``f''(d) = (1/32) (1 + d/8)^-3``

``c = 1/4 * integral from 0 to 65536 of (1/(4 sqrt 2)) (1 + d/8)^-3/2 dd = (1/sqrt 2) (1 - 1/sqrt 8193) = 0.6993``

.. list-table::
   :header-rows: 1

   * - precision ``n``
     - ``e``
     - ``s(e)``
     - greedy segments on integer ``d``
   * - 9 bits
     - ``2^-10``
     - 22.38
     - 19
   * - 10 bits
     - ``2^-11``
     - 31.65
     - 25
   * - 11 bits
     - ``2^-12``
     - 44.75
     - 33

Ten bits is the finest precision at which the bound gives 32 segments or fewer. The table is therefore built for an error of at most ``2^-11`` of full scale, which is 32 LSB of the 16-bit score. The segmentation over integer distances needs fewer segments than the bound because the steep start of ``f`` is sampled at whole numbers only, and at eleven bits it too exceeds 32.

``model/score.py`` builds the table greedily. From each breakpoint it takes the largest segment whose entry, evaluated exactly as the hardware does (``c1`` rounded to Q16.16, the product floored, ``c0`` rounded and the result clamped), stays within 32 LSB of ``65536 f(d)`` at every integer ``d`` in it. The result has 25 segments and a worst error of 31.975 LSB at ``d = 2841``. The seven unused entries repeat the last one, which leaves the index unchanged. ``python3 model/score.py --check`` fails if the table needs more than 32 segments, if its worst error over all 65536 distances exceeds the bound, or if Theorem 1 would allow a different precision. ``python3 model/score.py --write`` regenerates ``tests/cases/score_table.svh`` and ``tests/cases/score_table.txt`` in the register format of the PFX interface note.

Reference model
---------------

``model/pfx_model.py`` models the block at the level of records. It splits each lane's beats into documents, decodes them with the order and drop rules, merges each with the active configuration, forms the lane records, scores them with the table and accumulates the lane counters. It has no notion of cycles, so a test that changes the configuration must keep it stable while documents are in flight, or compare ``terms``. ``python3 model/pfx_model.py --selftest`` prints and checks the records of the directed cases of PFX design review R2, R3, R9 and L1.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - where
     - count
     - organisation
   * - ``fakeram_256x64`` behind ``pfx_sram_256x64``
     - lane
     - 2 per lane, 16 in all
     - 256 words of 64 bits, single port
   * - input buffer
     - lane
     - 1 per lane
     - 4 beats of 289 bits, flops
   * - head banks
     - lane
     - 2 per lane
     - 8 words of 64 bits with counts, flops
   * - coefficient table
     - top
     - 1
     - 32 entries of 64 bits, clock-gated flops
   * - output FIFO
     - top
     - 1
     - 8 records of 128 bits, flops

Clocks and crossings
--------------------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - drives
   * - ``clk``
     - ``func``
     - 1.176 ns (850 MHz)
     - the lanes and all top logic but the ``reg_clk`` side of the bridge
   * - ``reg_clk``
     - ``func``
     - 5 ns (200 MHz), asynchronous to ``clk``
     - the ``reg_clk`` side of the bridge
   * - ``clk``, ``reg_clk``
     - ``shift``
     - 10 ns (100 MHz) each
     - scan shift

The crossings are the two bridge levels (``pfx_sync``, two flops), the held command and read data, and the two reset inputs. Nothing else crosses. The held buses are qualified by the synchronized levels and are constrained by a maximum data-path delay instead of a false path.

* The command path into ``clk`` is held to one ``clk`` period. The command is captured at the same ``reg_clk`` edge that raises the forwarded request, and the core uses it only after two ``clk`` edges have passed the request through the synchronizer.
* The read data path into ``reg_clk`` is held to one ``reg_clk`` period. The data is loaded at or before the edge that raises the acknowledge and stays until the acknowledge falls, and ``reg_rdata`` takes it two ``reg_clk`` edges later.

Resets
------

Both resets are synchronous inside the design, because the scan flop ``SDFHx1`` has no asynchronous reset. Each raw reset enters a ``pfx_sync`` in its own domain, and ``test_mode`` bypasses both synchronizers. Port handshakes are cleared from the last synchronizer stage, and the logic from a further register, so no port takes a transfer while the logic behind it is in reset (PFX design review, R8 and L2).

Core reset
~~~~~~~~~~

Let edge 0 be the first ``clk`` edge at which the first synchronizer stage samples ``rst_n`` low, and let ``S`` be the number of edges at which it samples it low.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - first synchronizer stage low
   * - 1
     - last synchronizer stage low
   * - 2
     - ``hit_tready``, ``hit_lane_ready`` and ``feat_valid`` cleared, bridge takes no new request, top reset register asserted
   * - 3
     - top logic cleared: skid, spine stages, credit counters, collector, score unit, registers, configuration and table
   * - 3 to 6
     - four column reset stages, padded in the western columns so every lane sees the same depth
   * - 7
     - lane's own reset register
   * - 8
     - lane logic cleared
   * - ``S + 2``
     - last edge at which the top logic is held in reset
   * - ``S + 7``
     - last edge at which the lane logic is held in reset
   * - ``S + 8``
     - ``hit_tready``, ``hit_lane_ready`` and ``feat_valid`` may rise again

The lanes stop emitting credits and records only at edge 8, and the top's credit and collector stages capture those outputs at that edge. They must still be in reset then, so ``S + 2 >= 8`` and ``S >= 6``. An asynchronous assertion may lose one edge to metastability, so ``rst_n`` must be low for at least 7 ``clk`` periods. We specify 8 ``clk`` cycles (9.4 ns, 2 ``reg_clk`` cycles), which keeps one cycle for a repeater stage in the reset distribution if placement asks for one. The interface note's figure stands.

While ``rst_n`` alone is low, the ``reg_clk`` side keeps its state. A request waits until the core leaves reset. An acknowledge that the core had already raised stays high until the request falls, and the held read data is not reset, so that access completes with its data.

Register port reset
~~~~~~~~~~~~~~~~~~~

Let edge 0 be the first ``reg_clk`` edge at which the first stage samples ``reg_rst_n`` low, and ``S`` the number of such edges. At edge 2 the last synchronizer stage clears ``reg_ack``, ``reg_rdata`` and the forwarded request, which stay low through edge ``S + 1``. A further register resets the captured command from edge 3. The core sees the request fall and lowers its acknowledge within three ``clk`` periods of edge 2 (synchronizer, second stage, acknowledge register), about 3.6 ns, which lies before edge 3. The ``reg_clk`` synchronizer then shows the acknowledge low from cycle 4. A new request is forwarded at edge ``S + 2`` at the earliest, decided on the acknowledge seen in cycle ``S + 1``, so no stale acknowledge can be taken for a new access when ``S + 1 >= 4``. With one edge lost to metastability, ``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles (20 ns, 18 ``clk`` cycles), as the interface note states.

While ``reg_rst_n`` alone is low, the lanes keep working and an access in flight is abandoned. A write that reached the core stays done.

Both resets
~~~~~~~~~~~

The PFX interface note asks for both resets from an unknown state, with ``rst_n`` released no earlier than ``reg_rst_n``. Otherwise the core could leave reset while the ``reg_clk`` side still forwards a request from its random state, and carry out a random write.

Scan and clock gating
---------------------

Full scan replaces every flop by ``SDFHx1`` after the floorplan. Chains are stitched by location after the first global placement, four in each lane and three in the top (PFX interface, section Parameters).

* Top chains 32 and 33 hold the ``clk`` flops and chain 34 the ``reg_clk`` flops. A chain that still passes from one clock to another gets a lockup latch there.
* No chain ends on a synchronizer's first stage.
* ``test_mode`` bypasses the reset synchronizers.
* The shift mode holds ``scan_en`` and ``test_mode`` at 1 by case analysis and clocks both clock ports at 10 ns. The functional mode holds ``test_mode`` at 0.

Clock gating uses ``pfx_clock_gate`` with ``scan_en`` as its test enable, for the prefetch buffers, the decoder's beat register, the configuration shadow set, the coefficient table and the collector FIFOs.

Floorplan
---------

The block is about 3:1 wide. Four lanes stand in a south row in R0 and four in a north row flipped (MX), so that every lane's pin edge faces the horizontal spine between the rows. The spine holds the top logic in data-flow order from west to east: the skid and credit counters, the dispatcher and collector stages at each column, the register bridge and configuration near the middle, and the score unit and output stage at the east end. The top routes over the lanes on M6 and M7 and places buffers only in the spine, the channels and the edge margins.

Inside a lane the two SRAMs sit in the outer corners, flush with the side and outer edges. The fakeram's signal pins are all on its left edge in M4, so the left SRAM is mirrored (MY) and both pin edges face the centre. The decoder sits near the pins, the prefetcher and heap between the SRAM pin edges, and the window tracker and feature formation toward the pin edge. Each SRAM has a placement halo of 1 um on its two inner sides.

Lane outline
~~~~~~~~~~~~

Utilization is the placed standard-cell area (taps included, fill and decap left out) plus the macro area, over the lane's core area. It is measured at global placement, when scan flops and taps are in, and the routed figure is recorded beside it (PFX design review, R4). The outline is therefore derived from the netlist with scan flops swapped in and taps added, at 53%, with at least 24 um of rows above the 42 um SRAMs in revision B.

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
   * - standard cells with scan flops and taps
     - about 3,000 um2
   * - two SRAMs of 16.72 by 42 um
     - 1,405 um2
   * - core area at 53%
     - 8,310 um2
   * - lane, revision A
     - 117 by 71 um, 29 um of rows above the SRAMs
   * - lane, revision B
     - 117 by 67.6 um, 25.6 um of rows above the SRAMs, 55.7%

The estimate predates the four-beat input buffer, which adds about 580 flops (about 210 um2 as scan flops). The outline is re-derived at first synthesis from the real netlist, and the measured figures replace these.

Block outline
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - dimension
     - revision A
     - revision B
   * - width (margins, four lanes, three channels)
     - 8.5 + 4 x 117 + 3 x 10 + 8.5 = 515 um
     - 515 um
   * - height (south margin, lane, spine, lane, north margin)
     - 3 + 71 + 24 + 71 + 3 = 172 um
     - 3 + 67.6 + 24 + 67.6 + 3 = 165.2 um
   * - spine
     - y from 74 to 98 um
     - y from 70.6 to 94.6 um

Revision B gives up 6.8 um (4%) at the north edge. The south row keeps its outer edge, so both lanes of a column shorten at their pin edges and the spine moves south by 3.4 um. The band that the spine covers in both revisions runs from y = 74 to 94.6 um, 20.6 um high. Channels stay at 10 um in both revisions.

Pins
~~~~

Pins of the west, east and south edges are placed only where they stay in revision B. The west and east pins lie inside the common spine band, and nothing is placed on the north edge. A pin slot is every second track of its layer.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
     - slots
     - use
   * - west, 20.6 um band
     - 302 (hit input and ``hit_lane_ready``)
     - M4 (48 nm), M6 (64 nm)
     - 214 + 160 = 374
     - 81%
   * - east, 20.6 um band
     - 130 (feature output)
     - M4, M6
     - 374
     - 35%
   * - south, 515 um
     - 155 (register port, clocks, resets, scan)
     - M7 (64 nm)
     - 4,023
     - 4%
   * - lane north edge, 117 um
     - 432
     - M5 (48 nm)
     - 1,218
     - 35%

The west figure is the case of PFX design review R10, recomputed for the wider band. The hit pins alternate between M4 and M6. The south pins use M7 because the lanes block M1 to M5 under most of the south edge. The lane's pins are the ports of the PFX interface note, section Ports of ``pfx_lane``. M4 is the horizontal pin layer and serves only side edges, so the lane's north edge takes M5 alone.

Power
-----

The lanes carry M1 and M2 rails and vertical straps up to M5. M5 straps run across each SRAM and reach its horizontal M4 supply pins. The lane's supply pins are its M5 straps. The top's own rows get the same lower grid. M8 and M9 form the block's mesh and join the lanes' M5 pins through via stacks at every crossing of an M8 strap with a lane strap.

Static drop is held to 3% per rail in total. The drops of the levels add, so the lane takes 1% from its pins and the top 2% from its sources. The sources are bump pads on M9 in a regular array over the block, each pad a square with several source points. Each SRAM is taken at 3 mW, and the logic at the activity of the workload run.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - ``clk`` period
     - 1.176 ns, 35 ps setup and 8 ps hold uncertainty, 5% OCV
   * - loop logic
     - about 1.0 ns after clock-to-output and setup (about 60 and 25 ps, estimates), uncertainty and OCV
   * - hit input
     - 530 ps input delay leaves under 600 ps, so the skid's registers sit at the west pins
   * - feature output
     - 640 ps output delay leaves about 500 ps, so the output register sits at the east pins
   * - register port
     - 2.5 ns in and out of the 5 ns ``reg_clk`` period, registers at the south pins
   * - lane input
     - 0.70 ns input delay, leaving the lane 0.476 ns from pin to register, uncertainty included
   * - lane output
     - 0.70 ns output delay, leaving the lane 0.476 ns from register to pin, uncertainty included

A lane input comes from a spine register up to one column away, about 130 um of buffered M6 and M7 plus the drop to the pin. A lane output runs the same distance to the spine register of its column. The lane's side of each path is short, because its input buffer and output registers sit along its pin edge. We therefore give the top's part 0.70 ns of the period, in both directions, and the lane the rest. The lane's clock insertion delay is part of its timing model, and the top's clock tree balances the spine registers against it.

Area and cells
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - lane
     - about 26,000 cells, ``TERM_SLOTS`` = 8
   * - top's own logic
     - about 16,000 cells, about 8,000 of them flops (estimate)
   * - block
     - about 224,000 placed cells and 16 SRAMs
   * - SLVT share
     - at most 28% of cells, measured by the project's own script
   * - layers
     - lane M1 to M5, top M1 to M7 for signals, M8 and M9 for power

Throughput
~~~~~~~~~~

Within a document each lane merges one position per cycle, and it loses at most two cycles at a document switch. A document of ``N`` positions therefore takes at most ``N + 2`` cycles, and eight lanes merge at most ``8000 N / (N + 2)`` positions per 1,000 cycles. The input carries one beat per cycle for the whole block, and the output one record per cycle. Neither holds the merge up while beats average at least 8 positions and fields at least 8 positions.

At the smallest document of the workload, ``N = 256``, the ceiling is 7,938. The goal of 7,800 leaves 138 (1.7%) for cycles that a lane loses while the source serves other lanes, which is an average of 6.5 lost cycles per document with the two of the switch included. Ten idle cycles at the switch would give 7,699 (PFX design review, R1).

The workload run keeps every lane busy. Its configuration enables all eight slots and pairs with a gap limit of 16, and ``feat_ready`` stays high. Each document has 288 positions, 12 for every slot in each of three fields, sent as one beat per slot and field at random offsets. Its source obeys ``hit_lane_ready``. It prints ``FIGURE merged_per_kcycle N``, the positions merged by all lanes per 1,000 ``clk`` cycles over the window in which every lane has a document queued. At 288 positions the ceiling is 7,945.
