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
     - beat register, part-full word, word stage, head bank
     - one word of up to three positions per cycle, lowest first
   * - position buffers
     - two ``pfx_sram_256x64``
     - one access per cycle each
   * - prefetcher
     - two words per slot
     - one SRAM read per cycle, data two cycles later
   * - position heap
     - head and next position per slot, registered comparison matrices
     - one pop per cycle
   * - window tracker
     - last occurrence per slot, seen mask
     - pipelined behind the heap
   * - feature formation
     - field accumulators, four-record queue, output register
     - one record per field

Input buffer
~~~~~~~~~~~~

The hit bus goes straight into the buffer entries, while ``in_valid`` also drives their clock-gate enables and the write pointer. The entries are written from ``in_data``, ``in_user`` and ``in_last`` when ``in_valid`` is high. The top sends only against a credit, so the buffer never overflows. A beat leaves when the decoder takes it, and ``in_credit`` pulses in the next cycle. The depth is derived under Credits and ``hit_lane_ready``.

Decoder
~~~~~~~

The decoder loads a beat into its beat register (clock-gated) and checks its key ``{slot, field, chunk}`` against the last good key of the document. An order error takes one cycle and only counts. A good beat gives one word per cycle, filled with the lowest set bits not yet taken, as positions ``{field, chunk*256 + bit}``. A word that carries positions from the previous beat takes only the one or two it lacks. The next beat of the same slot is loaded in the last cycle of the one before, and a slot change costs one idle cycle. A good beat with ``p`` positions kept, ``c`` of its slot's positions carried in, therefore holds the decoder for ``max(1, ceil((c + p) / 3))`` cycles, and one more when its slot fills before the beat's bits run out, and the next beat is taken in the last of these cycles if it is a good beat of the same slot, or one cycle later otherwise. The three bit indices are registered and packed into the word one cycle later, so the bit search has its cycle to itself.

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

A part-full word is carried into the next beat of the same slot. It is written when it fills, at a slot change or at the beat with ``hit_tlast``, so only a slot's last word can be part-full and a slot holds at most 96 positions in 32 words. The decoder counts words per slot, not positions. Once a slot's 32nd word is written, the rest of a beat leaves in one cycle and its bits are counted over two cycles. Eight partial counts of 32 bits are registered, and their total is added to the document's drop count in the next cycle. A beat with no room left also takes one cycle. The document is reported closed only after the word stage has written and the drop count has been added.

As the decoder writes a slot's first word it also copies it into the head bank, one 64-bit word per slot (clock-gated). The head bank, the word count per slot, the ``doc_id`` and the document's drop and order-error counts (saturating at 255) are loaded into the merge side at the swap in one cycle, after which the decoder clears its counts and starts the next document. A single head bank is therefore enough for both position buffers.

Position buffers
~~~~~~~~~~~~~~~~

The two SRAMs act as ping-pong buffers. The decoder writes one while the prefetcher reads the other. They swap when the decoder has closed a document and the merge side has finished its own. Both are single-port, and neither is read and written in one cycle. The enable, write, address and data of each SRAM are registered in front of it, so a read returns its word two cycles after the request. 256 words hold eight slots of 32 words, so ``TERM_SLOTS`` can be 6, 7 or 8 and the values 9 and 10 of the accepted range are excluded.

Each word of a document is written once, and a slot's words are written in order from word 0. Word 0 is never read from the SRAM, because the merge takes it from the head bank. Every later word of an enabled slot is read once, after it was written and before its buffer takes the next document, and the words of a disabled slot are never read. The SRAM model of the testbench checks this rule at every instance.

Prefetcher
~~~~~~~~~~

The prefetcher keeps two words for each slot. The first supplies the list's third position to the heap (the heap holds the head and the next), and the second is the word after it. At the swap the heap's head and next registers and the prefetcher's first word load from the head bank in one cycle. The next cycle orders the new heads, and the first pop follows in the cycle after that. The merge of a new document therefore starts at most two cycles after the last pop of the previous one (PFX design review, R1).

After that, one SRAM read per cycle is issued for a slot that has words left and fewer than two words buffered or in flight. The lists that hold the smallest and the second smallest head go first while they have three positions or fewer buffered, because they can lose a position in every cycle until their reads return. Among the rest, the list with the fewest positions on hand is read first. A read returns three positions two cycles after its request, so two words of buffering keep every list ahead of the heap, even for a list whose words hold one position each.

Position heap
~~~~~~~~~~~~~

The heap pops the smallest head every cycle, and among equal heads the higher slot comes first. This is the loop that must close in one cycle: pop the root, refill from the list it came from, and update coverage with the all-terms test. We keep two registered matrices, every head against every other head and every list's next position against every head. The pop is an AND across one row of the head matrix. The refill takes the popped slot's next position, whose comparisons against the other heads are already in the registers, so no 20-bit comparison sits inside the loop. Three sets of comparators work on registered values in every cycle, next against next, third against head and third against next, and the pop selects which of their results load the matrices. With the third comparators a list whose next register has run empty refills in the same cycle as a pop, and a winner with an empty next register pops its third position straight into the head.

An exhausted list or a disabled slot has no head and loses every comparison. The merge of a document ends when no slot has a head.

Window tracker
~~~~~~~~~~~~~~

The seen mask is updated in the loop by an OR of the popped slot, and the all-terms test is an AND across ``seen | ~enabled``. A popped position of a new field clears the seen mask in the same cycle. Everything else is pipelined behind the loop and never feeds it: the last occurrence per slot, the enabled slot popped longest ago (whose last occurrence is the smallest), and the pair test against slot ``s-1``. The gap limit test and the span subtraction are made in the feature stage.

Feature formation
~~~~~~~~~~~~~~~~~

For each field it accumulates the smallest span, the pair hits, the smallest gap, the merged count and the coverage, and emits one lane record at the end of the field. The rules and the record layout are in the PFX interface note, sections Merge and features and Lane record. The record carries ``terms``, the number of enabled slots in the configuration that the lane sampled at the start of the merge, so a later COMMIT cannot change the score of a document in flight. Records wait in a four-entry queue in front of the output register that drives ``rec_valid`` and ``rec_data``. Three records can still arrive from the pipeline behind a pop, so the heap pops only while the queue holds at most one record. An output held by ``feat_ready`` therefore stops the merge and loses nothing.

Top
---

Dispatcher
~~~~~~~~~~

A two-entry skid at the west pins takes any beat, so ``hit_tready`` is a register that is high while the skid has room. The beat at the head of the skid leaves for the spine when its lane has a credit. The bus runs east with one register stage per lane column, and each stage drives the hit bus of its north and south lanes, with ``in_valid`` only for the addressed lane. Credits return west through one register stage per column into a counter per lane at the skid.

Credits and ``hit_lane_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane in column ``j`` (0 at the west) returns a credit ``2j + 4 + w`` cycles after the dispatcher spent it, where ``w`` is the time the beat waits in the lane's input buffer for the decoder.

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
   * - ``t + 2j + 3 + w``
     - credit in the return stage of column 0, seen by the ready flags
   * - ``t + 2j + 4 + w``
     - credit counter incremented

A beat of up to 12 positions holds the decoder for at most five cycles, and a slot change adds one. At one beat in eight cycles for each lane, the decoder has finished the previous beat when the next one arrives, so ``w`` is 0 unless the decoder waits for the merge side to take a closed document.

The source reacts to ``hit_lane_ready`` through a register, as the PFX interface note describes under Hit input. A flag computed at edge ``f`` is sampled by the source at edge ``f+1`` and allows the beat taken at edge ``f+2``. The beats taken at ``f`` and ``f+1`` were sent on earlier flags, and neither is in the skid state that the flag sees. Every flag must therefore cover three beats, and the rule is

``hit_lane_ready[i] = credits[i] + returning[i] - skid[i] >= 3``

where ``credits[i]`` is the lane's credit counter, ``returning[i]`` the credit arriving from column 0 in this cycle and ``skid[i]`` the lane's beats in the skid, all registered state before edge ``f``. The logic is a lane decode of the two skid entries and a small compare next to the west pins.

With this rule every beat that an obeying source sends leaves the skid in the cycle after it is taken. If that holds for the earlier beats, the skid holds before edge ``f`` at most the beat taken at ``f-1``, which the rule subtracts and which leaves at edge ``f``. The beats taken at ``f`` and ``f+1`` spend at most two of the three credits at edges ``f+1`` and ``f+2``, so the beat taken at ``f+2`` finds a credit at edge ``f+3``. The skid never holds two beats, and ``hit_tready`` never falls.

Three credits are held for the source's reaction and the fourth covers one beat in the credit loop, so ``LANE_BEATS`` is 4 and the flag is high while at most one of the lane's beats is outstanding. A beat is outstanding from the edge at which it leaves the skid until its credit is seen at column 0, which is ``2j + 3 + w`` edges and 9 edges for the far column with ``w = 0``. At the interleaved rate of one beat in eight cycles, the flag that allows a lane's next beat is computed six edges after the previous beat was taken, when at most that beat is outstanding. A lane of column ``j`` can be fed one beat every ``j + 4`` cycles with the flag high, and the far column every eight with ``w = 2``. With the two beats of the PFX block architecture (section Lane) the flag would fall after every beat, and a source that obeys it could not keep the stream full (PFX design review, L4).

Register bridge and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port is synchronous to ``reg_clk``, and all registers live in the ``clk`` domain. Only two levels cross, each through ``pfx_sync``: the forwarded request into ``clk`` and the core's acknowledge into ``reg_clk``. The command is captured with the forwarded request and held while it is up. The read data is held in a ``clk`` register from the acknowledge until the next access completes, so both are qualified by the synchronized level.

.. list-table::
   :header-rows: 1

   * - step
     - side
     - condition
     - action
   * - 1
     - ``reg_clk``
     - ``reg_req`` high, ``reg_ack`` low, no request forwarded, synchronized acknowledge low
     - forward the request and capture the command
   * - 2
     - ``clk``
     - synchronized request high, not yet answered, ports open
     - register the command and do the access in the next cycle
   * - 3
     - ``clk``
     - one cycle after the access
     - load the read data, raise the acknowledge, mark the request answered
   * - 4
     - ``reg_clk``
     - synchronized acknowledge high while the request is forwarded
     - ``reg_ack`` high, ``reg_rdata`` from the held read data, withdraw the request
   * - 5
     - ``clk``
     - synchronized request low
     - lower the acknowledge, clear the answered mark
   * - 6
     - ``reg_clk``
     - ``reg_req`` low
     - ``reg_ack`` and ``reg_rdata`` low

The request is withdrawn as soon as the acknowledge is seen, so the acknowledge is high for only a few cycles of each clock. Step 1 waits for the synchronized acknowledge to be low, which keeps an acknowledge of the previous access from being taken for the next one.

Writes go to the shadow set, and COMMIT copies it into the active set and sets the epoch. The active set goes to every column's spine stage in parallel and reaches each lane through that register and the lane's input register, two cycles after COMMIT. The shadow set and the lane counters are plain flops with enables. The coefficient table is clock-gated, one gate for each breakpoint, slope and offset word, and reset opens the gates to load zero.

The collector registers the counts of a last record in the cycle in which it takes the record from the lane, and the lane counter adds them at the next edge. A write to the counter at that edge leaves the written value plus the addition, and the sum saturates at 0xFFFFFFFF.

Collector
~~~~~~~~~

One stage per column forms a chain toward the east edge. The stage of column ``j`` serves a cycle of ``2j + 2`` grants, ``2j`` for the records arriving from the west and one for each of its two lanes, so the weights are ``2j : 1 : 1``. When all lanes are backlogged each gets an eighth of the records in the long run, and of any ``n`` records in a row at least ``n/8 - 3``. When the source due for a grant has nothing waiting, the grant falls back to the next source in the order west, south, north, and the cycle still advances.

Grants are registered and serve as the readies of the west and of the lanes. A source is granted only when it will still hold a record in the next cycle, so no grant is wasted. A lane therefore gets at most every second grant of its stage, and the west, which signals whether it holds a second record, can be granted in every cycle. Each stage holds two records and grants only while one will be free. A lane's records stay in order along the chain.

Score unit
~~~~~~~~~~

The score unit forms the two distances of a record (PFX interface, section Scores) as the last collector stage hands the record over, and scores them in two identical pipelines.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - 1
     - distances from ``span``, ``min_gap`` and ``terms``, registered
   * - 2
     - 31 comparisons of ``d`` against ``b[1]`` to ``b[31]``, population count to the index ``k``
   * - 3
     - table read of ``b[k]``, ``c1[k]`` and ``c0[k]``, ``d - b[k]`` as a 17-bit signed number
   * - 4
     - two partial products of ``c1[k]`` with the low 9 and the high 8 bits of ``d - b[k]``
   * - output
     - sum of the partial products and ``c0[k]`` shifted up by 16, upper half clamped to 0 and 65535, into the output FIFO or register

A breakpoint written at the edge that registers ``k`` would give stage 3 a new ``b[k]`` for an index chosen by the old one. The configuration block therefore registers each breakpoint write with its entry and the entry's old value, and stage 3 takes that old value when the entry is ``k``. Every breakpoint that decides a record's score, the 31 compared and ``b[k]``, is then the value seen at one edge, and ``b[k]``, ``c1[k]`` and ``c0[k]`` are read together. A table write that lands while a record is scored gives it the old or the new entry (PFX interface note, Registers), since a write changes one word of one entry.

The score unit drops ``terms`` and adds ``lane`` and both scores to form the 128-bit record.

Output stage
~~~~~~~~~~~~

A five-record FIFO and the output register sit at the east edge, so ``feat_data`` leaves a flop with nothing but a buffer after it. A record taken from the last collector stage is in flight for five cycles (four score stages and the output register) before it can leave the port. The stage counts the places that records hold from their take until they leave, and one more place covers its registered ready, so it allows six. The FIFO holds what the output register cannot, five records, and the port runs at one record per cycle. The last collector stage hands over a record only while a place is free, so the score pipeline itself never stalls. ``feat_ready`` only selects between precomputed next states.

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
     - 4 beats of 289 bits, clock-gated flops
   * - head bank
     - lane
     - 1 per lane
     - 8 words of 64 bits, clock-gated flops
   * - record queue
     - lane
     - 1 per lane
     - 4 records of 97 bits and the output register, clock-gated flops
   * - coefficient table
     - top
     - 1
     - 32 entries of 64 bits, clock-gated flops
   * - output FIFO
     - top
     - 1
     - 5 records of 128 bits, clock-gated flops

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

The crossings are the two bridge levels (``pfx_sync``, two flops), the held command and read data, and the two reset inputs. Nothing else crosses. The held buses are qualified by the synchronized levels and are constrained by a maximum data-path delay of one ``clk`` period (1.176 ns) instead of a false path. The two levels into their synchronizers get the same bound.

* The command is captured at the same ``reg_clk`` edge that raises the forwarded request, and the core registers it only after two ``clk`` edges have passed the request through the synchronizer.
* The read data is loaded at the ``clk`` edge that raises the acknowledge and stays until the next access completes. ``reg_rdata`` takes it two ``reg_clk`` edges later, after the acknowledge has passed its synchronizer.

Resets
------

Both resets are synchronous inside the design, because the scan flop ``SDFHx1`` has no asynchronous reset. Each raw reset enters a ``pfx_sync`` in its own domain, and with ``test_mode`` high each reset pin asserts its reset around the synchronizer, while the release still passes the synchronizer's scanned stages. Port handshakes are cleared from the last synchronizer stage, and the core logic from further registers, so no port takes a transfer while the logic behind it is in reset (PFX design review, R8 and L2).

Core reset
~~~~~~~~~~

The core reset passes two synchronizer stages. One register behind them (``core_reset_n``) resets the top's logic, and one register per column, all four fed from ``core_reset_n`` in parallel, drives the lanes of that column (``lane_reset_n``). Every lane registers its ``rst_n`` pin once more, so every lane leaves reset in the same cycle. The ports stop from the last synchronizer stage and open three cycles after the top's logic leaves reset, once every lane has left it too.

Let edge 0 be the first ``clk`` edge at which the first synchronizer stage samples ``rst_n`` low, and let ``S`` be the number of edges at which it samples it low.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 0
     - first synchronizer stage low
   * - 1
     - last synchronizer stage low, ports and the bridge's core side stopped
   * - 2
     - ``hit_tready``, ``hit_lane_ready``, ``feat_valid`` and the bridge's acknowledge low, top reset register asserted
   * - 3
     - top logic cleared: skid, spine stages, credit counters, collector, score unit, output FIFO, registers, configuration and table, column reset registers asserted
   * - 4
     - lane's own reset register asserted
   * - 5
     - lane logic cleared, ``in_credit`` and ``rec_valid`` low
   * - ``S + 2``
     - last edge at which the top logic is held in reset
   * - ``S + 4``
     - last edge at which the lane logic is held in reset, ports released
   * - ``S + 5``
     - ``hit_tready``, ``hit_lane_ready`` and ``feat_valid`` may rise again

The lanes stop emitting credits and records only at edge 5, and the top's credit and collector stages capture those outputs up to that edge. They must still be in reset then, so ``S + 2 >= 5`` and ``S >= 3``. Between edges ``S + 3`` and ``S + 4`` the top runs while the lanes are still in reset, and the closed ports keep it from sending them anything. An asynchronous assertion may lose one edge to metastability, so ``rst_n`` must be low for at least 4 ``clk`` periods. The interface note asks for 8 ``clk`` cycles (9.4 ns, 2 ``reg_clk`` cycles), which leaves four cycles for repeater stages in the reset distribution if placement asks for them. The interface note's figure stands.

While ``rst_n`` alone is low, the ``reg_clk`` side keeps its state and the core side starts no access, so a request waits until the ports open. The acknowledge falls at edge 2, but the answered mark and the held read data are not reset. A request that the core had answered and that is still forwarded (the register side had not yet seen the acknowledge) is acknowledged again with the held data after the reset, without running the access again. An access that finishes while the ports are stopped is not marked answered and not acknowledged, so it runs again after the reset. A write is idempotent, and a read then returns the value after the reset.

Register port reset
~~~~~~~~~~~~~~~~~~~

Let edge 0 be the first ``reg_clk`` edge at which the first stage samples ``reg_rst_n`` low, and ``S`` the number of such edges. The last synchronizer stage clears ``reg_ack``, ``reg_rdata`` and the forwarded request at edge 2, and they stay low through edge ``S + 1``. The captured command is not reset, because it is loaded again with the next request.

A stale acknowledge can rise only at a ``clk`` edge at which the core still sees the withdrawn request. The last such edge comes at most 3.5 ns after edge 2, which is the request's path bound, the wait for the next ``clk`` edge and the second synchronizer stage, each at most 1.176 ns. The acknowledge's own path bound brings this to 4.7 ns, so from edge 3 on no acknowledge of the abandoned access can rise at the ``reg_clk`` synchronizer. A new request is forwarded at edge ``S + 2`` at the earliest, decided on the acknowledge sampled at edge ``S`` and only when that is low, so no stale acknowledge can be taken for a new access when ``S >= 3``. With one edge lost to metastability, ``reg_rst_n`` must be low for at least 4 ``reg_clk`` cycles (20 ns, 18 ``clk`` cycles), as the interface note states.

While ``reg_rst_n`` alone is low, the lanes keep working and an access in flight is abandoned. A write that reached the core stays done, and its acknowledge is never taken.

Both resets
~~~~~~~~~~~

The PFX interface note asks for both resets from an unknown state, with ``rst_n`` released no earlier than ``reg_rst_n``. Otherwise the core could leave reset while the ``reg_clk`` side still forwards a request from its random state, and carry out a random write.

Scan and clock gating
---------------------

Full scan replaces every flop by ``SDFHx1`` after the floorplan. The lane's four chains are stitched by location after its first global placement. The top's flops are stitched behind its clock tree, when each flop's clock leaf is known, into the 35 chains of the PFX interface (section Parameters):

* The block has 45,747 ``clk`` flops, 1,204 in each of the 32 lane chains and 7,219 in the top, so 34 ``clk`` chains of about 1,346 flops each. Each lane chain ``i`` continues at the top from its lane's ``scan_out`` pin through a segment of the 142 top flops nearest that pin, and a buffer takes the segment's last flop to ``scan_out[i]``. Chains 32 and 33 take the other 2,675 top flops, split at the middle of their x order, from ``scan_in[32]`` and ``scan_in[33]``. Chain 34 holds the 81 ``reg_clk`` flops. No chain passes from one clock to another, so none needs a lockup latch, and the longest holds 1,346 flops.
* A segment only ever follows a lane's ``scan_out``. The lane's ``scan_in`` pins stay tied to their ports, since the lanes' inputs are compare points of equivalence.
* Within a chain the flops of one clock leaf follow each other, and the leaves are taken nearest first, so that most hops join flops of the same leaf and need no hold cell.
* No chain or segment ends on a synchronizer's first stage.
* The own scan check (``make check-scan-top``) holds these rules on the top's netlist, and a flop whose clock cannot be traced fails it:

  - every flop's clock leads back through buffers, inverters and clock gates to ``clk`` or ``reg_clk``, and each chain keeps to one clock
  - no chain and no segment of top flops ends on a flop matching ``SCAN_NO_END``
  - each lane's ``scan_in`` pin is fed from its ``scan_in`` port through buffers alone
  - there are 35 chains, none longer than 1,400 flops with the lane's flops counted

* ``test_mode`` lets the reset pins assert the resets around their synchronizers. The bypass is an AND-OR term rather than a mux, so that with ``test_mode`` at 0 the raw reset is blocked gate by gate and reaches only the synchronizers' first stages.
* The shift mode holds ``scan_en`` and ``test_mode`` at 1 by case analysis and clocks both clock ports at 10 ns. The functional mode holds ``test_mode`` at 0.

Clock gating uses ``pfx_clock_gate`` with ``scan_en`` as its test enable. Each lane has 26 gates: the four input buffer entries, the decoder's beat register, the eight head bank words, the eight prefetch word buffers, the four record queue entries and the output register. The top has 111: the two skid entries, the 96 words of the coefficient table, the two entries of each collector stage and the five output FIFO entries.

Floorplan
---------

The block is about 3:1 wide. Four lanes stand in a south row in R0 and four in a north row flipped (MX), so that every lane's pin edge faces the horizontal spine between the rows. The spine holds the top logic in data-flow order from west to east: the skid and credit counters, the dispatcher and collector stages at each column, the register bridge and configuration near the middle, and the score unit and output stage at the east end. The top routes over the lanes on M6 and M7 and places buffers only in the spine, the channels and the edge margins.

Inside a lane the two SRAMs sit in the outer corners, flush with the side and outer edges. The fakeram's signal pins are all on its left edge in M4, so the left SRAM is mirrored (MY) and both pin edges face the centre. The decoder sits near the pins, the prefetcher and heap between the SRAM pin edges, and the window tracker and feature formation toward the pin edge. Each SRAM has a placement halo of 1.08 um at its sides and 0.54 um at its top and bottom.

Lane outline
~~~~~~~~~~~~

Utilization is the placed standard-cell area (taps included, fill and decap left out) plus the macro area, over the lane's core area. It is measured at global placement, when scan flops and taps are in, and the routed figure is recorded beside it (PFX design review, R4). The floorplan script derives the outline from the netlist with scan flops swapped in and taps added, at 53%, with at least 24 um of rows above the 42 um SRAMs in revision B. The first estimate used the same method on an assumed netlist of about 2,700 flops, and synthesis gives 4,816, so the measured lane is wider.

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - measured
   * - standard cells with scan flops
     - about 3,000 um2 with taps
     - 3,511.84 um2 (4,816 flops)
   * - taps
     -
     - 34.47 um2
   * - two SRAMs of 16.72 by 42 um
     - 1,405 um2
     - 1,404.48 um2
   * - core
     - 8,310 um2 at 53%
     - 130.086 x 71.820 um, 52.99%
   * - lane, revision A
     - 117 x 71 um, 29 um of rows above the SRAMs
     - 131.166 x 72.900 um, 30.36 um of rows above the SRAMs
   * - lane, revision B
     - 117 x 67.6 um, 25.6 um of rows above the SRAMs, 55.7%
     - 131.166 x 69.390 um, 26.85 um of rows above the SRAMs, 55.7% derived, 55.69% built

The measured column is the lane floorplan report of the flow at commit 16f7507 (lane RTL of commit 2722af2). The routed utilization of that run is 57.31%. The SRAM area and pin positions come from the kit's abstract of ``fakeram_256x64``. ``TERM_SLOTS`` stays 8, the largest value that fits the SRAMs.

Block outline
~~~~~~~~~~~~~

The top's floorplan derives the block outline from the lane's LEF. With the lane ``W`` by ``H``, the column pitch ``P = W + 8.1`` um snapped to the site, edge margins of 5.4 um (x) and 2.7 um (y) and a spine of 24.3 um:

``width = 2 x 5.4 + 3 P + W``, ``height = 2 x 2.7 + 2 H + 24.3``

Each row of lanes is then moved by less than one M6 pitch so that an M6 track runs over its pins, which makes the spine 24.312 um.

.. list-table::
   :header-rows: 1

   * - dimension
     - first estimate
     - measured, revision A
     - revision B
   * - width
     - 515 um
     - 559.764 um
     - 559.764 um
   * - height
     - 172 um
     - 175.500 um
     - 168.480 um
   * - spine
     - y from 74 to 98 um
     - y from 75.636 to 99.948 um
     - y from 72.116 to 96.428 um

The measured figures are the top's outline report of the flow at commit 16f7507. They rest on the lane's abstract, so they hold only while the lane keeps its outline. Revision B takes 3.51 um from the pin edge of every lane, which moves the spine south by that much and the die's north edge by twice that. The band that the spine covers in both revisions runs from y = 75.636 to 96.438 um, 20.802 um high. The block is 3.19 times as wide as it is high, and the channels are 8.1 um wide.

Revision B is built as an ECO on revision A's layout, with the same netlist. Each lane keeps its SRAMs in the south corners and loses 13 rows above them, and its pins move down with the north edge in the same order. At the top the south row stays within 10 nm of its place, the spine moves 3.52 um south and the north row 7.02 um, each row again set so that an M6 track runs 36 nm inside its pin edge. The built spine therefore ends at y = 96.428 um, 10 nm below the common band derived above, and every west and east pin lies below that. The built lane's utilization is 55.69%, measured on the cells of revision A's global placement in the lower core.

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
   * - west, 20.8 um band
     - 302 (hit input and ``hit_lane_ready``)
     - M4 (48 nm), M6 (64 nm)
     - 216 + 162 = 378
     - 80%
   * - east, 20.8 um band
     - 130 (feature output)
     - M4, M6
     - 378
     - 34%
   * - south, middle channel, 8.1 um
     - 91 (register port, clocks, resets, test controls, top chains)
     - M5 (48 nm), M7 (64 nm)
     - 84 + 63 = 147
     - 62%
   * - south, edge margins and outer channels
     - 16 per column (the column's lane chains)
     - M5, M7
     - at least 56 + 42 = 98
     - at most 16%
   * - lane north edge, 131.2 um
     - 432
     - M5
     - 1,366
     - 32%

The west figure is the case of PFX design review R10, recomputed for the measured band. The hit pins alternate between M4 and M6. The south pins sit only below the channels and the edge margins, so that their wires reach the spine without crossing a lane. The lane's pins are the ports of the PFX interface note, section Ports of ``pfx_lane``. M4 is the horizontal pin layer and serves only side edges, so the lane's north edge takes M5 alone.

Power
-----

The lanes carry M1 and M2 rails and vertical straps up to M5. M5 straps run across each SRAM and reach its horizontal M4 supply pins. The lane's supply pins are its M5 straps. The top's own rows get the same lower grid. M8 and M9 form the block's mesh and join the lanes' M5 pins through via stacks at every crossing of an M8 strap with a lane strap.

Static drop is held to 3% per rail in total. The drops of the levels add, so the lane takes 1% from its pins and the top 2% from the chip's bumps. Each SRAM is taken at 3 mW, and the logic at the activity of the workload run. At 126.5 mW the block draws about 181 mA on each rail, 1.29 W/mm2 over its outline.

Straps at the SRAMs' pin edges
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAM abstract has all its signal pins on one side edge, 24 nm deep on M4, and horizontal M4 supply bars across its whole width that stop 24 nm short of that edge. The kit ships no layout of the SRAM, so of the metal at that edge only the lane's own is drawn: the router's pin-access wires, which start at each pin's inner end and run out of the SRAM along the pin's track, and the M4 landings of the M4 to M5 vias that join the straps to the bars. A landing is the V4 cut (24 nm) with 11 nm of M4 past it at either end, and the grid builder may put a cut at its strap's edge, so a landing can reach 11 nm past its strap. Rule M4.S.2 asks for 40 nm between facing M4 edges. In release 1.0 a strap stood over the west SRAM's pin column, so landings at x = 16.613 to 16.659 um faced access wires from x = 16.696 um, 37 nm away; the top's DRC marked these pairs, and the lane's did not, because it drops markers on a black box's pins.

Each SRAM has a pin-access zone, which no M5 strap, and so no M4 to M5 via, may touch:

.. list-table::
   :header-rows: 1

   * - side of the pin edge
     - width
     - derivation
   * - into the SRAM (``SRAM_PIN_ZONE``)
     - 0.075 um
     - the pin's depth, where the access wire starts (0.024), M4.S.2 between the wire's end and a landing (0.040), and a landing's reach past its strap (0.011)
   * - out of the SRAM (``MACRO_HALO_X``)
     - 1.080 um
     - the SRAM's halo, which has no rows: the access wires leave the pins there and climb to M5, so a strap there would take the M5 tracks that they need, beside the pins

The zone runs over the SRAM's height and its halo. ``flow/pfx_lane/pdn.tcl`` reads each SRAM's place and the side of its signal pins from the database, bars every start of a strap pair (VSS, 0.072 um, VDD; 0.312 um wide at a 2.16 um pitch) that would overlap a zone, and starts the pairs in the middle of the widest gap that is left. It stops with an error when no gap is left, and after building the grid it checks that every strap stands where planned and clear of every zone. With both SRAMs in the south corners, the pairs start at 0.627 um modulo 2.16 um, 0.107 um clear of the zones; the nearest strap edge is 0.661 um from each pin edge, and every supply bar is joined by at least 8 vias of its net (7 in release 1.0). Revision B's ECO lays the grid with the same script, and its SRAMs keep their x places, so the straps keep theirs.

The top joins the lane's M5 supply pins through its macro grid, at whatever x the lane's abstract gives them. ``make top-check`` counts the stacks on every lane strap and fails if one has none (976 straps in revision A, 8 lanes of 122). ``make check-floorplan`` holds the zones and the bars' vias on the placed lane, and fails on ``tests/cases/grid_offset.def``, the grid of release 1.0 cut from its placed lane by ``scripts/grid_case.py``.

Supply
~~~~~~

We assume that the die sits on a silicon interposer and carries micro-bumps over its whole face. The block takes the chip's array as it comes, with every site over the block a supply bump:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - array
     - 45 um pitch in x and y, the coarse end of interposer micro-bump pitches
   * - pads
     - round, 25 um across
   * - pattern
     - VDD and VSS in a checkerboard
   * - alignment for sign-off
     - a VDD bump at (22.5, 22.5) um from the block's south-west corner
   * - bumps over the block
     - 26 VDD and 26 VSS in both revisions, about 7 mA each

Each pad is joined through V9 to every M9 strap of its own net that lies wholly under it, along the strap's chord under the pad. A pad that reaches over the block's edge is joined to the straps it covers. The array is anchored at the south-west corner, so revision B, whose north edge moves 7.02 um south, keeps the same bumps and loses only part of the northern row's reach. The pads, the V9 arrays and all above them are taken as ideal, and their drop belongs to the chip.

A flip-chip array of C4 bumps or copper pillars (130 to 150 um) would put two to five pads of each rail over the block. ASAP7 has no thick metal above M9 to spread their current, so the drop would depend on where the chip's bumps fall (1.8% at 130 um and 3.8% at 150 um in trials). Micro-bumps feed the mesh every 45 um wherever the block is placed, and six other alignments of the array read 0.34 to 0.46%.

``scripts/top_bumps.py`` lays the array over the routed DEF and writes the source points of the sign-off drop check, 16 across each pad on every strap under it, to ``signoff/pfx_top.power.toml``. Its settings are ``TOP_BUMP_PITCH``, ``TOP_BUMP_SIZE`` and ``TOP_BUMP_POINTS`` in ``flow/pfx_top.mk``. Revision B runs it on its own DEF into a file of its own.

With the array above, the top drops 0.40% on VDD and 0.39% on VSS against its 2% (``signoff run signoff/pfx_top.toml --only ir`` at commit ee60004). runs/top_supply.rst holds that run and the trials.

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

Measured timing
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup at SS
     - hold at FF
     - source
   * - lane, routed and extracted
     - +30.0 ps
     - +10.1 ps
     - lane flow at commit 16f7507
   * - top on the lane's views, routed and extracted
     - +47.5 ps
     - +5.6 ps
     - commit d72ceb3
   * - block, flat
     - not recorded
     - -0.6 ps on the ``feat_ready`` path
     - commit 74fa61a

All three are estimates. The SRAM has a typical view only, which the constraints derate by 10% at every corner, and the top is timed on the lane's timing abstract.

Clock tree
~~~~~~~~~~

The top's ``clk`` enters in the middle of the south edge and runs up the middle channel to a root buffer at the die's centre, then along the spine to a branch buffer in each half and a tap in each column. Each tap drives the two lanes of its column and the top's registers nearest it. The tree below each tap is built by the tree builder, which counts the lanes' insertion delay from their timing views, so that the top's registers are clocked with the lanes' own.

The trunk's nets carry a rule of twice the spacing and keep to M6 and M7, so that both routers lay them alike and the crowded east end of the spine couples little onto them. The trees' own nets keep to the clock layers M4 to M7. Their resistance is then that of the builder's M5 estimate or lower, where leaf nets on M2 and M3 had run at 30 ohm/um. Each clock gate is moved to the middle of its registers before the trees are built, so that the single-drive ICGx1 drives a short net into its tree (runs/clock_trace.rst).

The taps' trees still differ in depth with their sinks, and the global routes misjudge the east taps by 20 to 40 ps. So the taps are balanced on the detailed routes, in the routing stage's tap balance (flow/top/tap_balance.tcl). Each tap's mean late arrival over its own registers is timed at SS on extracted wires. Each early tap then gets one BUFx12 ahead of it for every 30 ps it lies behind the latest, which is what one buffer added in the trials (runs/top_clock.rst). The last delay buffer and each tap's own buffer are finally sized to bring every tap nearest the latest. Revision B keeps revision A's leaves. Its own step (eco/tap_balance.tcl) takes revision A's delay buffers out and balances on revision B's routes. The lanes' clock pins hang on the taps and stay within 15 ps of the top's registers (``make top-clock-report``).

Sign-off's skew over the top's registers is limited to 50 ps: 20 ps between the taps' means, checked by ``make check-taps`` on both routed tops, and the tree builder's 30 ps within a tap (``CTS_MAX_SKEW``).

Repair margins
~~~~~~~~~~~~~~

The top's hold is repaired only after detailed routing, on extracted wires, because before routing the trees' estimate misplaces whole columns by up to 80 ps. The hold cells that earlier stages put in on that estimate, about 1,100 on the hit inputs alone, were not needed once routed (runs/top_repairs.rst).

The repair aims at 10 ps of hold slack at both revisions. The margin covers what the flow and sign-off read differently on the same paths, which is the input ports' reference register. Each tool picks the register nearest the mean arrival when it reads the constraints. The routed repair picks it on the tree stage's database, before any wires, and sign-off on its own extraction. In the release 1.2 run the worst hold path, from ``hit_tvalid`` to ``u_dispatch.entry_valid[0]``, read +16.2 ps in the repair's session, +8.8 ps in the flow's timing of the fast corner alone and +5.1 ps at sign-off. The flat check, which takes the mean over the lanes' registers too, read +3.6 ps (runs/clock_trace.rst). Paths between the top's own registers agree within 1 ps. The flow's timing reports pick the reference again on the extracted wires. The routed repair does not, because that cost 55 to 170 hold cells in the trials (runs/top_clock.rst).

The 1 GHz grade's top is the exception. Its routed repair picks the reference again once the taps are balanced on the routed wires (``flow/top/routed_reference.tcl``). On the layout of the stage-3 score unit the register picked on the bare tree sat 20 ps off the grade's routed mean at SS, and the flow's final timing read -10.3 ps of hold from ``feat_ready`` to the feature output registers. Picked on the routed wires, the repair left +10.2 ps (runs/score_table.rst).

The hit inputs still take most of the hold cells. Their budgets count from a register on another tap, and no timer gives pessimism removal on a port path with a reference register. The 5% derates therefore act on both whole clock paths and cost 31 to 32 ps at FF and about twice that at SS, which binds. Clocking the inputs' registers one tree level early took 200 of their hold cells away. But they then stood 36 ps ahead of the mean, and the top's skew rose to 62 ps against 50 ps, so the tree stays balanced. The top may use the platform's four-stage delay buffer ``HB4xp67`` (about 35 ps at FF) as a hold cell, and no other fractional-drive cell.

The setup margin is derived at each revision from two offsets on the same paths, over the top's 200 worst setup endpoints at SS, with port paths and register paths taken apart. These are sign-off's slack against the flow's, and the flat check's against the flow's:

.. list-table::
   :header-rows: 1

   * - revision and paths
     - sign-off less flow (least, median)
     - flat check less flow (least, median)
     - margin for 25 ps at sign-off
   * - A, register paths
     - +0.3, +9.8 ps
     - 0.0, +1.0 ps
     - 25 ps
   * - A, port paths
     - +0.5, +5.6 ps
     - +7.9, +8.3 ps
     - 24.5 ps
   * - B, register paths
     - -4.5, +11.7 ps
     - -0.1, +1.0 ps
     - 29.5 ps
   * - B, port paths
     - -2.0, +4.8 ps
     - +9.4, +9.8 ps
     - 27 ps

The offsets come from release 1.2's layouts. The flat check reads register paths as the flow does, except where a gate has several inputs on one net, which the flow times as switching together and the flat check does not (up to 12 ps in the flow's disfavour). For port paths the flat check picks a lane register as the reference, 8 to 9 ps later than the flow's. Sign-off extracts about 4% less capacitance on data nets. At revision B it reads the register bridge's clock 10 ps later than the flow, which costs a bridge-to-configuration path 4.5 ps. The routed repair of revision A therefore aims at 25 ps, and revision B's at 30 ps (``SETUP_MARGIN`` in flow/pfx_top.mk and eco/revb.mk). Ahead of routing, setup is repaired to 20 ps (``PLACED_SETUP_MARGIN``). The routed top met 25 ps from that in every trial, and 25 ps there added 380 cells (runs/top_clock.rst).

At the top the routed repair mends timing alone (``ROUTED_DESIGN_REPAIR``), so a cone that it rebuilds far from its inputs can leave a long wire behind a weak cell. The top's final stage therefore moves each load within 10% of the 320 ps slew limit on extracted wires, with the loads of its net that lie as far from the driver, to a ``BUFx6f`` at the driver, and places and routes these buffers with every other cell fixed (``flow/top/slew_buffers.tcl``). The metal-only ECO2 adds no cell and skips the step.

Area and cells
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - synthesis
     - routed, revision A
   * - lane
     - about 26,000 cells
     - 21,085 cells, 4,816 flops
     - 24,924
   * - top's own logic
     - 22,791 cells at synthesis, at most 33,000 routed
     - 22,675 cells, 7,322 registers
     - 32,087
   * - block
     - about 224,000 cells and 16 SRAMs
     - 191,319
     - 231,479

Cells are counted without taps, fill and the SRAMs, as sign-off counts them (synthesis) and as the own SLVT check counts them (routed), on the layouts of commit fbb6712's sources (runs/score_table.rst). The lane is below its estimate at every stage.

The top's first estimate, 16,000 cells with about 8,000 flops, was made before the RTL. Its synthesis has fewer flops but about twice the combinational logic, and we now plan the top by its synthesis: 22,791 cells, within the ceiling of 32,000 synthesized cells. The largest register groups are the score table (2,048 flops in 96 words, read back through a 96-word mux), the output FIFO (640), the skid (584), the score unit (766), the four dispatch columns (288 each), the four collector stages (200 each) and the error and drop counters (512).

Layout adds buffers along the 560 um spine, the scan enable and reset trees, the clock tree and hold cells. The routed top must stay within 33,000 cells, a goal of both sign-off configurations. The current layouts have 32,087 at revision A and 32,592 at revision B; release 1.3 had 32,613 and 32,538 (runs/release_1_3.rst), and release 1.2 33,131 and 33,397. runs/top_breakdown.rst and the release records sort the cells by origin.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - SLVT share
     - at most 28% of cells, measured by the project's own script, 0% in both routed levels
   * - layers
     - lane M1 to M5, top M1 to M7 for signals, M8 and M9 for power

Throughput
~~~~~~~~~~

Within a document each lane merges one position per cycle, and it loses at most two cycles at a document switch. A document of ``N`` positions therefore takes at most ``N + 2`` cycles, and eight lanes merge at most ``8000 N / (N + 2)`` positions per 1,000 cycles. The input carries one beat per cycle for the whole block, and the output one record per cycle. Neither holds the merge up while beats average at least 8 positions and fields at least 8 positions.

At the smallest document of the workload, ``N = 256``, the ceiling is 7,938. The goal of 7,800 leaves 138 (1.7%) for cycles that a lane loses while the source serves other lanes, which is an average of 6.5 lost cycles per document with the two of the switch included. Ten idle cycles at the switch would give 7,699 (PFX design review, R1).

The workload run keeps every lane busy. Its configuration enables all eight slots and pairs with a gap limit of 16, and ``feat_ready`` stays high. Each document has 288 positions, 12 for every slot in each of three fields, sent as one beat per slot and field at random offsets. Its source obeys ``hit_lane_ready``. It prints ``FIGURE merged_per_kcycle N``, the positions merged by all lanes per 1,000 ``clk`` cycles over the window in which every lane has a document queued. At 288 positions the ceiling is 7,945.

The 1 GHz grade
---------------

A derivative chip runs the block at 1 GHz. The grade is a third build of the same RTL (frozen at commit 507e202) in revision A's outline, with the levels ``pfx_lane_1ghz`` and ``pfx_top_1ghz``. Its clocks, modes, ports, pins and partitions are revision A's. Only the period, the port budgets, the thresholds and the outline's derivation change, and these are set in the grade's own files (``flow/grade_1ghz.mk``, ``constraints/pfx_*_1ghz.sdc``, ``signoff/pfx_*_1ghz.toml``), so the 850 MHz levels build to the same GDS. ``make grade`` builds it into ``build/pfx_lane_1ghz`` and ``build/pfx_top_1ghz``.

Clocks and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - 850 MHz
     - 1 GHz grade
   * - ``clk`` at SS, 0.63 V, 100 C
     - 1.176 ns
     - 1.000 ns, with the same 35 ps setup and 8 ps hold uncertainty and 5% OCV
   * - ``reg_clk``, scan shift
     - 5 ns, 10 ns
     - 5 ns, 10 ns
   * - hit input, in and out
     - 530 ps
     - 451 ps
   * - feature output, in and out
     - 640 ps
     - 545 ps
   * - register port
     - 2.5 ns
     - 2.5 ns
   * - crossing, reset and test bounds
     - 1,176 ps
     - 1,000 ps
   * - lane port, the spine's part
     - 700 ps
     - 595 ps
   * - lane port, the lane's part, uncertainty included
     - 476 ps
     - 405 ps

Each port budget keeps the share of the period that it has at 850 MHz: 530 and 640 of 1,176 ps give 450.7 and 544.2 ps, rounded up to whole picoseconds, so the block's part is never larger than its share. The dispatcher is adjacent to the west edge and runs on the same clock, so the hit input scales with the period. The feature route crosses the die, and its delay is mostly wire, which does not scale. The derivative chip therefore puts a register stage with a skid buffer on that route, in a channel of its own, placed so that the block keeps its share (PFX integration notes, The 1 GHz grade).

The lane ports split each spine path as at 850 MHz, 59.5% to the spine and 40.5% to the lane: 595 ps and 405 ps. No report has called for another split. The lane's part holds its own input and output registers at the pin edge, as before (Budgets, Timing).

Lane timing
~~~~~~~~~~~

The 850 MHz lane signs off at +48.4 ps, so its worst path takes 1,128 ps with the 35 ps of uncertainty. At 1 GHz it must take at most 1,000 ps, 128 ps less. In release 1.3 the flat check read lane paths up to 11 ps below the lane's own sign-off, so the lane's repairs keep 11 ps of setup slack (``SETUP_MARGIN``), and the lane's worst path must come down by at least 139 ps. Placed timing at SS is judged before the lane is routed. It must be within about 5% of the period.

Thresholds
~~~~~~~~~~

Synthesis maps the grade to RVT and LVT cells, so that LVT goes wherever the period needs it. The repairs in layout may also take SLVT, on the paths that still miss. Every level, lane and top, holds at most 28% SLVT cells, and so does the block. The own SLVT check measures each level (``make checks-grade``), and the layout's utilization report fails above 28% too. Synthesis with SLVT as well gave the lane 12.8% SLVT cells against none, for 13 ps more slack at placement (runs/grade_1ghz.rst).

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline is revision A's and is fixed. The lane's core is 266 rows of 2,409 sites (130.086 x 71.820 um) in a die of 131.166 x 72.900 um, given to the floorplan as ``CORE_ROWS`` and ``CORE_SITES`` in place of the 53% from which revision A derives it. SRAM places, pins, halos and the grid follow from the outline and are revision A's. Utilization at global placement then follows from the grade's cells and may be at most 58%. The lane's floorplan check holds that ceiling (``MAX_UTILIZATION``) and fails on the planted floorplan of 60.60%. The routed figure is reported against revision A's 52.99% at global placement and 57.24% routed. The top's outline follows from the lane's LEF as before, 559.764 x 175.500 um.

Top
~~~

The grade's top is revision A's, on the grade's lane views: the same floorplan, tree, tap balance, scan order and repair margins (Clock tree, Repair margins). Its pins are not placed anew. Each signal pin takes its layer, shape and place from revision A's pin definition (``PIN_PLACES``), so revision A's top is built first. The register read, from the bridge's address through the 96-word read multiplexer to ``u_config.read_data``, binds the top at 1 GHz, and its repair on the global routes adds about 3,100 buffers (runs/grade_1ghz.rst).

Supply and power
~~~~~~~~~~~~~~~~

For the static drop each SRAM is taken at 3.6 mW, its 3 mW at 850 MHz scaled to 1 GHz. The lane keeps its 1% and the top its 2% of the 3% per rail, on the same grids and bumps. Power on the workload may rise with the clock plus 10%: the lane at most 18.7 mW (14.42 mW x 1,000/850 x 1.1) and the top at most 162 mW (125.46 mW likewise). These are goals of the grade's sign-off configurations.

Throughput and scan
~~~~~~~~~~~~~~~~~~~

The RTL is unchanged, so each lane still merges one position per cycle, and the workload's 7,800 positions per 1,000 cycles become 7.8 positions per ns. The chains are revision A's, at most 1,400 flops each, shifted at their traced length by the own scan check.

RTL freeze
----------

The RTL is frozen at commit 507e202, after line and branch coverage passed 90% at both levels. Every later RTL change names the report, review finding or failing test that calls for it. The outline at freeze, for the limits:

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - utilization at global placement
   * - ``pfx_lane``
     - 131.166 x 72.900 um (9,562 um2)
     - 130.086 x 71.820 um
     - 52.99%
   * - ``pfx_top``
     - 559.764 x 175.500 um (98,239 um2)
     - 558.684 x 174.420 um
     - lanes as macros, 84.0%

ECO1
----

ECO1 adds a view of the documents in flight, so that the chip's firmware can tell when the score table may be written (PFX interface note, Registers). It is a functional ECO on the released routed top of each revision. The RTL stays frozen at commit 507e202, and the change is a set of patches in ``eco/eco1`` that make applies to a copy of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco1``. The copy is synthesized only to derive the netlist change and to serve sign-off as the resynthesized netlist. The ECO levels are ``pfx_top_eco1`` and ``pfx_top_revb_eco1``. The lanes and the 1 GHz grade keep release 1.4's function.

Function
~~~~~~~~

``STATUS`` (0x008) bit 0 is ``IDLE``, and ``ID`` reads 0x50465802. ``IDLE`` is high when every document whose first beat was taken at the hit input has had its last record taken at the feature output. Each end of the block counts its own event. The skid counts a start when a beat is taken for a lane that has no document open, and the beat's ``hit_tlast`` closes that lane's document again. The output stage counts an end when a record with ``last`` set leaves the port (``feat_valid`` and ``feat_ready`` high). Every ``hit_tlast`` closes exactly one document and every document gets exactly one last record, empty documents and order errors included, so the two counts meet.

.. list-table::
   :header-rows: 1

   * - register
     - place
     - function
   * - ``u_dispatch.entry_seen[1:0]``
     - skid
     - each skid entry's valid flag one cycle late, so that an entry that turns valid marks a beat taken in the cycle before
   * - ``u_dispatch.lane_open[7:0]``
     - skid
     - a document is open on the lane, set by a taken beat without ``hit_tlast`` and cleared by one with it
   * - ``u_dispatch.doc_start``
     - skid
     - a taken beat found its lane closed
   * - ``u_out_stage.doc_end``
     - output stage
     - a last record left the port
   * - ``u_status.start_stage[1:0]``
     - spine, west half
     - two stages that carry ``doc_start`` to the counter
   * - ``u_status.end_stage[1:0]``
     - spine, east half
     - two stages that carry ``doc_end`` to the counter
   * - ``u_status.in_flight[6:0]``
     - at the register bridge
     - documents started and not ended, as the stages deliver them
   * - ``u_status.idle``
     - at the register bridge
     - ``in_flight`` is zero after this cycle's update
   * - ``u_reg_bridge.access_identifier``, ``u_reg_bridge.access_status``
     - at the register bridge
     - a read of ``ID`` or of ``STATUS``, decoded from ``access_address`` in the cycle that the read multiplexer takes

The skid's start flags read only registers, the entry valid flags and the entry's stored lane and last flag, so no hit pin gains a path. ``ID`` and ``STATUS`` join the read data at the output register of the read multiplexer, ``u_config.read_data``. The bridge's held data takes bit 1 as ``read_data[1] | access_identifier`` and bit 0 as ``read_data[0] & !access_identifier | access_status & idle``, so the multiplexer's path from ``access_address`` to ``read_data`` keeps its length and its logic. The multiplexer still holds the released identifier, and the decode of ``ID`` changes its two low bits.

A core reset clears the counter, the stages and the skid's flags, and ``idle`` resets high, so ``IDLE`` reads high from the first cycle after the reset. ``reg_rst_n`` alone reaches only the bridge's ``reg_clk`` side, and leaves them as they are.

Lag
~~~

Let the first beat of a document be taken in cycle ``c``. Its skid entry is valid in ``c + 1``, ``doc_start`` is high in ``c + 2``, the two start stages in ``c + 3`` and ``c + 4``, and ``in_flight`` and ``idle`` take the start at the end of ``c + 4``. ``IDLE`` therefore reads low from cycle ``c + 5`` at the latest, a lag of 5 ``clk`` cycles (5.9 ns). A read whose held data is taken in ``c + 5`` or later sees it. An end is counted at the end of cycle ``d + 3`` for a record that leaves in cycle ``d``, so ``IDLE`` rises in ``d + 4`` at the earliest.

A document's end can reach the counter before its own start only if its last record leaves less than 2 cycles after its first beat was taken. The shortest such latency is 20 cycles (below), so the counter never goes below zero. An end of one document in the same cycle as the start of another can make ``IDLE`` read high for a few cycles while the new document is in flight, within the lag.

In-flight bound
~~~~~~~~~~~~~~~

The IDLE bit is high while no document is in flight. A document is in flight from the edge that takes its first beat at the hit input to the edge that takes its last record at the feature output. The status counter is sized from the most documents that the block can hold at once, with ``feat_ready`` held low and a source that sends as fast as the port allows and may ignore ``hit_lane_ready``.

We count each document at one place only. Once the lane has formed its last record, that is the place of the record. Before that, it is the place furthest downstream that holds the document's beats or its decoder or merge state. A document of several beats that still has beats upstream is therefore counted once, and the places below add up to an upper bound.

.. list-table::
   :header-rows: 1

   * - place
     - documents at most
     - reason
   * - skid
     - 2
     - Two entries. ``hit_tready`` is low while both are full.
   * - spine stages and input buffer, per lane
     - 4
     - A beat leaves the skid only against one of the lane's ``LANE_BEATS`` credits, and the credit returns after the decoder has taken the beat.
   * - decoder, per lane
     - 1
     - It takes no beat of the next document until the swap.
   * - position buffers and prefetcher, per lane
     - 0
     - One buffer holds the decoder's document and the other the heap's. The prefetcher is loaded with the heap.
   * - heap, per lane
     - 1
     - It holds one document from the swap until it finishes.
   * - heap pop stage, window tracker and record queue, per lane
     - 3
     - The heap pops or finishes only while the queue holds at most one record, and three more records can follow from the pipeline. Two finishes are at least two cycles apart, so at most two of those three are last records.
   * - lane output register, per lane
     - 1
     - One record.
   * - collector stages
     - 8
     - Four stages of two records.
   * - score pipeline, output FIFO and output register
     - 6
     - The output stage allows six places from the take at the last collector stage until the record leaves.

A lane holds at most 10 documents, and the block at most 2 + 8 x 10 + 8 + 6 = 96. The counter therefore needs ceil(log2(97)) = 7 bits.

The bound is reached. A one-beat document whose slot is ``TERM_SLOTS`` or more is an order error. The decoder closes it in the cycle that it takes the beat, and the heap has no list to merge. A lane can then finish such documents every two cycles, and three last records reach the queue before the heap stops. Every other document takes at least three cycles from one swap to the next. The queue then keeps two last records, which gives 88.

The shortest latency is 20 cycles, from the edge that takes the first beat to the edge that takes the last record. The fastest document is the one-beat order error. On an idle block each collector stage and the output stage wait one cycle for their registered grant, and a lane in column ``j`` takes ``24 - j`` cycles (21 at the east column). When records of other lanes run just ahead, these grants are already high, and a document from any column takes 20 cycles.

.. list-table::
   :header-rows: 1

   * - edge, idle block
     - edge, records ahead
     - event
   * - 0
     - 0
     - first beat taken into the skid
   * - ``1 + j``
     - ``1 + j``
     - beat in the spine stage of column ``j``
   * - ``2 + j``
     - ``2 + j``
     - beat in the input buffer
   * - ``3 + j``
     - ``3 + j``
     - beat taken by the decoder, document closed
   * - ``4 + j``
     - ``4 + j``
     - heap loaded at the swap
   * - ``6 + j``
     - ``6 + j``
     - heap finished, end in the pop stage
   * - ``8 + j``
     - ``8 + j``
     - last record in the queue
   * - ``9 + j``
     - ``9 + j``
     - record in the lane's output register
   * - ``11 + j``
     - ``11 + j``
     - record in the collector stage of column ``j``
   * - ``17 - j``
     - 14
     - record in the last collector stage
   * - ``23 - j``
     - 19
     - record in the output register, ``feat_valid`` high
   * - ``24 - j``
     - 20
     - record taken at the feature output

The status counter takes a start 4 cycles after the take and an end 3 cycles after the handshake. It needs a latency of at least 2 cycles, and 20 leaves a margin of 18.

The ``status`` run of the ECO1 testbench fills the block with one-beat documents while ``feat_ready`` is low, and its assertion holds the documents in flight at the ports to this bound (runs/eco1.rst).

Placement
~~~~~~~~~

The new logic stands where its inputs are. The skid's flags and ``doc_start`` stand at the skid at the west end of the spine, ``doc_end`` at the output stage, the decodes at the bridge's address register, and the counter and ``idle`` at the bridge's held data, which reads ``IDLE``. The start stages stand at a third and two thirds of the way from the skid to the counter, about 85 um apart, and the end stages likewise between the output stage and the counter. Each group of registers has its own copy of the gates it needs, so every new net between groups is driven by a register, and no new gate sits between two stages. A register output that several gates of another group read is buffered once in that group, so the register drives a single load across the spine. The core reset reaches each group from the nearest net of the released reset tree, read behind the inverter that ``u_reset.core_reset_n`` drives.

The decodes read ``access_address`` behind its first inverter, on the strongest copy of that net, and their flops take another clock leaf than the address register's. The address register's own output and clock net then gain no load. The read multiplexer's path lost 0.6 ps at revision A and 5.5 ps at revision B in the release run (runs/release_1_5.rst).

New flops are scan flops. Each is clocked from the nearest leaf of ``clk`` that no clock gate drives and takes its scan enable from the nearest flop, and it is stitched into the chain ahead of the nearest flop on an ungated ``clk`` leaf. Every chain stays within 1,400 flops.

Layout
~~~~~~

The ECO stage (``eco/eco1/eco.tcl``) starts from the revision's released routed database. ``scripts/eco_patch.py`` compares the resynthesized netlist with the released one. The registers that it adds, and ``u_reg_bridge.held_data[1:0]``, whose next state changes, take their fan-in cones from the resynthesized netlist up to registers, blocks and ports of the release, which are found in the routed netlist by name. Every released cell except fill is fixed and untouched during the ECO. The new cells take the room of fill cells near their places, the changed nets are routed incrementally, and setup and hold are repaired on extracted wires by sizing new cells and adding buffers, also on released nets, while released cells keep their size and place. Fill, GDS, parasitics and views then follow as for the released top. The released cell left without a load by the change of ``held_data[1:0]`` stays in place, as no released cell may be removed.

Spare cells
-----------

The ECO1 tops are the base for later changes, so they carry spare cells, and a late fix can then be made in the metal layers alone. The spares are placed by the ECO1 stage, after ECO1's own cells, in the spine's free room. The released tops, the lanes and the 1 GHz grade carry none, and their floorplans do not count them.

Rule
~~~~

Within a distance R of any standard-cell site of the spine, the spare cells hold enough to force or compare one 16-bit field, which takes at least 16 two-input AND or OR type gates (NAND2, NOR2, AND2, OR2) and five four-input gates (NAND4, NOR4, AOI22, OAI22), together with two flops and four buffers. The distance runs from the site's centre to the cell's centre.

R follows from the wire that a fix through a spare adds to its path. On M2 to M4 a wire has about 34 ohm/um and 0.18 fF/um at the flow's wire values (the mean of the three layers). Driven by a spare AND2x2 (RVT, SS, about 3.1 kOhm from the slope of its delay tables), a wire of length L adds ``3.1 kOhm x 0.18 fF/um x L + 0.5 x 34 ohm/um x 0.18 fF/um x L^2``, which is 15.5 ps at 25 um. We allow a spare's wire about two thirds of the top's setup margin of 25 ps, since the gate delay is the price of the fix itself. This gives R = 25 um.

Groups
~~~~~~

Each group holds the rule's whole set, so one group within R of a site is enough.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - count
   * - inverter
     - INVx1, INVx2
     - 2 each
   * - buffer
     - BUFx2, BUFx4
     - 2 each
   * - NAND2, NOR2, AND2, OR2
     - NAND2x1, NOR2x1, AND2x2, OR2x2
     - 4 each
   * - NAND3, NOR3
     - NAND3x1, NOR3x1
     - 1 each
   * - NAND4, NOR4
     - NAND4xp75, NOR4xp75
     - 2 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 1 each
   * - XOR2, XNOR2
     - XOR2x2, XNOR2x2 (LVT)
     - 1 each
   * - scan flop
     - SDFHx1
     - 2
   * - tie
     - TIELOx1
     - 2

The cells are RVT, as most of the top's logic is. The XOR and XNOR gates are LVT, because the FF view of the RVT ones lacks their A to Y arcs. The library has NAND4 and NOR4 only in fractional drives, which synthesis keeps out of the top, so the group takes the strongest of them. A group has 36 spare cells and two ties. Every input is tied low to the nearer tie of its group, and every output is open. Instances are named ``spare_gNN_FUNCTION_K``.

Groups stand along the middle of the spine, at a pitch by which a site at the spine's edge, halfway between two groups, reaches the far side of either within R. With the spine 24.3 um high and a group's cells within 6 um of its centre and three rows of it, the pitch must be at most ``2 x (sqrt(25^2 - (12.2 + 0.8)^2) - 6) = 30.7 um``. The spine's rows run 558.7 um, so 19 groups are placed at a pitch of 29.4 um. The 722 spare cells are about 2.2% of the top's own cells (``scripts/spare_check.py`` counts them). The channels between lane columns and the strips at the die's edges hold only clock tree and repeater cells, and no rule applies there. Their sites lie up to about 87 um from the nearest spare.

Each group's cells take the free room nearest its centre, between cells that stay in place, and the fill of the final stage goes round them. Each spare flop is clocked from the nearest leaf of ``clk`` that no clock gate drives, takes its scan enable from the nearest flop on such a leaf, and is stitched into that flop's chain ahead of it, so no spare flop enters a ``reg_clk`` chain. Its D is tied low. Every chain stays within 1,400 flops.

``make check-spares`` measures the rule on each ECO1 top's final layout: the worst reach over every spine site, the count and share, the channels' distances, and that every spare input is tied in its group and every output open. It fails on a group without its four-input gates and on a group without one of its ties (``tests/cases/spares``).

ECO2
----

ECO2 scores a field with no covering span, or with no pair hit, as 0 instead of reading the table at distance 65535, so that firmware needs no table segment for those fields (PFX interface note, Records). ``ID`` reads 0x50465803. It is a metal-only change on the routed ECO1 top of each revision, made with that top's spare cells. The patches in ``eco/eco2`` apply after ECO1's to a copy of the released sources in ``build/eco2``, which is synthesized only to serve sign-off as the resynthesized netlist. The levels are ``pfx_top_eco2`` and ``pfx_top_revb_eco2``.

Function
~~~~~~~~

``span_score`` is 0 when the record's ``span`` is all ones, which it is both when an enabled slot had no position and for a covering span of exactly 65535. ``gap_score`` is 0 when ``pair_hits`` is 0. ``min_gap`` does not decide, because a real gap of 65535 can occur with ``GAP_LIMIT`` at 65535. Every other field of the record, ``STATUS`` and the lag of ``IDLE`` are ECO1's. In the score unit the two conditions are read from the stage-4 record register, beside the clamp of each multiply-add pipeline, and force the clamp's result to 0. The bridge takes bit 0 of the held data as ``read_data[0] | access_status & idle``, so the released identifier's bit 0 stays set for ``ID``.

Logic patch
~~~~~~~~~~~

The change is written against the ECO1 netlist (``eco/eco2/logic.txt``) and reuses its nets. The stage-4 span and pair-hit registers hold each bit inverted on QN. Each pipeline's clamp gives every score bit from one zero net, either as the OR of a pass term and the zero net ahead of an inverter or through the zero net's inverse into an OR-AND gate. A single OR gate behind the zero net's driver, high for a missing span or gap, forces all 16 bits to 0.

.. list-table::
   :header-rows: 1

   * - signal
     - spare gates
     - inputs
   * - span all ones
     - four NOR4, one NAND4, one INV
     - QN of ``u_score.features[344]`` to ``[359]``
   * - pair hits zero
     - two NAND4, one NAND2, one NOR3
     - QN of ``u_score.features[318]`` to ``[327]``
   * - span clamp's zero net
     - one OR2 behind ``_31455_/Y``
     - the zero net and the span's condition
   * - gap clamp's zero net
     - one OR2 behind ``_31189_/Y``
     - the zero net and the gap's condition
   * - identifier bit 0
     - none
     - pin B3 of ``eco1_25865`` (the held data's next state) moves from the ``access_identifier`` term to the ``read_data[0]`` net on pin B2

``scripts/spare_map.py`` gives each gate the nearest free spare of its function, the inserted gates first, nearest their drivers and loads, and then each gate nearest its inputs and the gate it feeds. The 12 gates come from the two groups nearest the score unit's east end. At revision A the OR gates stand 8.5 and 12.7 um from their inputs and 8.6 and 12.0 um from their loads, within the rule's R.

Layout
~~~~~~

The ECO stage (``eco/eco2/eco.tcl``) starts from the ECO1 top's final database, fill included. It moves the pins to their new nets, takes up the wires of every existing net that loses or gains a pin (34 nets, ties included) and routes those and the 12 new nets on M2 to M7, with every cell fixed and untouched. No cell is placed, sized or added, and no repair runs. The connections reach the cells' M1 pins through new V1 cuts, and M1's wires, the M8 and M9 grid and the fill stay as they are. The final stage then finds no room to fill.

Timing
~~~~~~

The OR gate and its wires cost the score path about 60 ps at SS: the worst path through a zero net went from +165.4 to +106.5 ps at revision A and from +163.0 to +102.8 ps at B in the flow's timing (runs/score_table.rst). The compare gates read registers of the stage before and are far off the critical path. Timing is met with no spare buffer. A fix that needed one would take it from the same groups and route it like any other gate.
