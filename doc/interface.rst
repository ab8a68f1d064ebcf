PFX interface
=============

PFX takes hit vectors on an AXI4-Stream input, extracts term-proximity features in eight lanes and sends one 128-bit record per field on a valid/ready output. A 32-bit request/acknowledge port on its own clock sets the query-slot configuration and the score table and reads the per-lane error counters. This note gives what is seen at the ports and registers, fully enough to verify from. Numbers that the testbench checks are given once, here.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 8
     - lanes, selected by ``hit_tdest``
   * - ``TERM_SLOTS``
     - 8 (6 to 8 allowed)
     - term slots per lane, set in ``pfx_pkg``
   * - ``SLOT_POSITIONS``
     - 96
     - positions kept per slot and document
   * - ``LANE_BEATS``
     - 4
     - beats that one lane's input buffer holds
   * - ``SCAN_CHAINS``
     - 35
     - 4 per lane (chains ``4*L`` to ``4*L+3``), each continued by top ``clk`` flops; 32 and 33 for the rest of the top's ``clk`` logic, 34 for its ``reg_clk`` logic

Ports of ``pfx_top``
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``hit_tvalid``
     - in
     - 1
     - ``clk``
     - beat valid
   * - ``hit_tready``
     - out
     - 1
     - ``clk``
     - beat taken at a rising edge where valid and ready are both high; a register
   * - ``hit_tdata``
     - in
     - 256
     - ``clk``
     - hit bitmap; bit ``i`` is token offset ``chunk*256 + i``
   * - ``hit_tuser``
     - in
     - 32
     - ``clk``
     - ``{doc_id[15:0], chunk[7:0], field[3:0], slot[3:0]}``
   * - ``hit_tdest``
     - in
     - 3
     - ``clk``
     - lane
   * - ``hit_tlast``
     - in
     - 1
     - ``clk``
     - last beat of the document of lane ``hit_tdest``
   * - ``hit_lane_ready``
     - out
     - 8
     - ``clk``
     - bit ``i`` high while lane ``i`` can take beats without stalling the stream; a register
   * - ``feat_valid``
     - out
     - 1
     - ``clk``
     - record valid; a register, held high until the record is taken, except in a core reset
   * - ``feat_ready``
     - in
     - 1
     - ``clk``
     - record taken at a rising edge where valid and ready are both high
   * - ``feat_data``
     - out
     - 128
     - ``clk``
     - feature record; a register, held while ``feat_valid`` is high and ``feat_ready`` low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request level
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - write when high, held with the request
   * - ``reg_addr``
     - in
     - 12
     - ``reg_clk``
     - byte address, held with the request; bits 1:0 are ignored
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data, held with the request
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge level; a register
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid and held while ``reg_ack`` is high, zero after a write; a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - lets the reset pins assert their resets around the synchronizers; 0 in functional mode
   * - ``scan_in``
     - in
     - 35
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 35
     -
     - scan chain outputs; tied low in the RTL, driven once chains are stitched

Hit input
---------

A beat is ``hit_tdata`` with ``hit_tuser``, ``hit_tdest`` and ``hit_tlast``. Beats for different lanes may interleave freely. The beats of one lane up to and including the one with ``hit_tlast`` form one document of that lane.

The ``doc_id`` of a document is the one of its first beat. Within a document the beats must come in strictly ascending order of the key ``{slot, field, chunk}``, so grouped by slot in ascending slot order and, within a slot, in ascending (field, chunk) order. A beat is an order error when its slot is ``TERM_SLOTS`` or more, or when its key is not greater than the key of the last beat of the document that was not an order error. The bits of an order error are dropped and the document's order-error count rises by one. ``hit_tlast`` closes the document on every beat, order error or not. A beat with no bit set is legal and carries no position.

A position is 20 bits, ``{field[3:0], offset[15:0]}``, and ascending positions compare as unsigned 20-bit numbers. Each slot keeps its first 96 positions of a document in ascending order. Every further position of that slot is dropped and the document's drop count rises by one for each.

``hit_tready`` is high whenever the two-entry skid at the west edge has room, so a source that sends beats only to lanes whose ``hit_lane_ready`` bit it saw high has every beat taken one per cycle. Such a source samples ``hit_lane_ready`` at a rising edge of ``clk`` and may present a beat for lane ``i`` in the next cycle if bit ``i`` was high. It keeps sending on bits that it sampled before it sees a bit fall, and the block still never lets such a beat wait in the skid. A source that ignores ``hit_lane_ready`` gets correct results, but one busy lane can then hold ``hit_tready`` low for every lane.

Feature output
--------------

Each lane answers every document with one record for each field that had merged positions, in ascending field order, the last with the ``last`` flag. A document with no merged position is answered by one record with ``field`` 0, ``last`` 1, ``span`` and ``min_gap`` all ones and ``pair_hits``, ``merged`` and ``coverage`` zero. Like every last record it carries the document's ``drops`` and ``order_errors``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:125
     - ``lane``
     - lane that produced the record
   * - 124:109
     - ``doc_id``
     - from the document's first beat
   * - 108:105
     - ``field``
     - field of the merged positions
   * - 104
     - ``last``
     - last record of the document
   * - 103:88
     - ``span``
     - minimum covering span, all ones when an enabled slot had no position in the field
   * - 87:72
     - ``min_gap``
     - smallest gap of a pair hit in the field, all ones when there was none
   * - 71:62
     - ``pair_hits``
     - ordered adjacent-pair hits in the field
   * - 61:52
     - ``merged``
     - positions merged in the field
   * - 51:48
     - ``coverage``
     - enabled slots that had a position in the field
   * - 47:40
     - ``drops``
     - positions beyond a slot's 96 dropped in the document, saturating at 255; an order error's bits are not counted; zero unless ``last``
   * - 39:32
     - ``order_errors``
     - order-error beats in the document, saturating at 255; zero unless ``last``
   * - 31:16
     - ``span_score``
     - score of the excess span
   * - 15:0
     - ``gap_score``
     - score of the smallest gap

The records of one lane leave in the order in which the lane produced them. The order between lanes is free. When every lane has records waiting, of any ``n`` records in a row, each lane gets at least ``n/8 - 3``.

Merge and features
------------------

A document uses the configuration (slot enable, pair enable, gap limit) that its lane sampled when it started to merge that document, and ``terms`` is the number of enabled slots in it. Only enabled slots are merged. Their positions are merged into one ascending stream. Where several slots hold the same position, the higher slot comes first, so that slot ``k+1`` at ``p`` is tested against slot ``k``'s occurrences before ``p``.

The stream is taken field by field. For each position ``p`` of slot ``s`` in field ``f``, in stream order:

1. If ``pair_enable[s-1]`` is set (``s`` at least 1) and slot ``s-1`` has a last occurrence ``q`` in field ``f``, and ``p - q`` is at most ``gap_limit``, the field has a pair hit with gap ``p - q``.
2. Slot ``s``'s last occurrence becomes ``p`` and ``s`` counts as seen in the field.
3. If every enabled slot is seen in the field, ``p`` minus the smallest last occurrence of the enabled slots is a covering span.

``span`` is the smallest covering span of the field, ``min_gap`` the smallest gap of its pair hits, ``pair_hits`` their number, ``coverage`` the number of seen slots and ``merged`` the number of positions. All last occurrences and the seen set start empty in each field.

Scores
------

The score table has 32 entries, each a breakpoint ``b`` (16 bits), a slope ``c1`` (32 bits, signed, 16 fraction bits) and an offset ``c0`` (16 bits, unsigned). For a distance ``d`` (16 bits), the entry ``k`` is the number of breakpoints ``b[1]`` to ``b[31]`` that are at most ``d``, and

``score(d) = min(65535, max(0, c0[k] + floor(c1[k] * (d - b[k]) / 65536)))``

with ``d - b[k]`` taken as a signed number. The distances are:

* span: all ones when ``span`` is all ones, else ``max(0, span - (terms - 1))``, with ``terms - 1`` taken as 0 when ``terms`` is 0;
* gap: all ones when ``min_gap`` is all ones, else ``min_gap - 1``.

``terms`` travels with the record from the lane, so a COMMIT during a merge does not change the score of that document.

Registers
---------

Addresses are byte addresses of 32-bit registers. An address that is not listed reads zero and ignores writes. Every write is idempotent, and no read has a side effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x50465801
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - 0x00000808
     - ``{16'b0, TERM_SLOTS[7:0], LANES[7:0]}``
   * - 0x010
     - ``SLOT_ENABLE``
     - RW
     - all ``TERM_SLOTS`` bits set
     - shadow slot enable, bits ``TERM_SLOTS-1:0``; higher bits read 0
   * - 0x014
     - ``PAIR_ENABLE``
     - RW
     - 0x7F
     - shadow pair enable, bit ``k`` for slots ``k`` and ``k+1``, bits 6:0
   * - 0x018
     - ``GAP_LIMIT``
     - RW
     - 16
     - shadow gap limit, bits 15:0
   * - 0x01C
     - ``COMMIT``
     - WO
     -
     - a write copies the shadow set to the active set and sets the epoch to ``wdata[7:0]``; reads 0
   * - 0x020
     - ``EPOCH``
     - RO
     - 0
     - epoch of the active set, bits 7:0
   * - 0x024
     - ``ACTIVE_SLOT_ENABLE``
     - RO
     - as ``SLOT_ENABLE``
     - active slot enable
   * - 0x028
     - ``ACTIVE_PAIR_ENABLE``
     - RO
     - 0x7F
     - active pair enable
   * - 0x02C
     - ``ACTIVE_GAP_LIMIT``
     - RO
     - 16
     - active gap limit
   * - 0x100 + 8L
     - ``LANE_DROPS[L]``
     - RW
     - 0
     - sum of the ``drops`` of lane ``L``'s last records (each at most 255), saturating at 0xFFFFFFFF
   * - 0x104 + 8L
     - ``LANE_ORDER_ERRORS[L]``
     - RW
     - 0
     - sum of the ``order_errors`` of lane ``L``'s last records (each at most 255), saturating at 0xFFFFFFFF
   * - 0x400 + 16k
     - ``SEG_BREAK[k]``
     - RW
     - 0
     - breakpoint ``b[k]``, bits 15:0
   * - 0x404 + 16k
     - ``SEG_SLOPE[k]``
     - RW
     - 0
     - slope ``c1[k]``, signed
   * - 0x408 + 16k
     - ``SEG_OFFSET[k]``
     - RW
     - 0
     - offset ``c0[k]``, bits 15:0, unsigned

The lane counters add a document's ``drops`` and ``order_errors`` when its last record is taken from the lane. A write to a counter in the same cycle as such an addition leaves the written value plus the addition. A new active set reaches a lane within 8 cycles of COMMIT and is taken by the next document that starts to merge there. A record that is scored in the cycle in which a table entry is written uses the old or the new entry, so the table is written while no document is in flight.

ECO1 registers
~~~~~~~~~~~~~~

The ECO1 levels, ``pfx_top_eco1`` and ``pfx_top_revb_eco1``, differ from the table above in two registers. The released tops and the 1 GHz grade keep the table as it stands.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - meaning
   * - 0x000
     - ``ID``
     - RO
     - 0x50465802
     - block identifier of ECO1
   * - 0x008
     - ``STATUS``
     - RO
     - 0x00000001
     - bit 0 ``IDLE``: no document is in flight; bits 31:1 read 0

A document is in flight from the cycle its first beat is taken at the hit input until the cycle its last record is taken at the feature output. ``IDLE`` is a register and lags by 5 ``clk`` cycles: it reads low from the fifth cycle after the cycle in which a first beat is taken, at the latest, and it never reads high while a document is in flight, except within those 5 cycles after a first beat. It rises at least 4 cycles after the last record is taken, and exactly 4 cycles after it when no other document is in flight. A core reset (``rst_n``, alone or with ``reg_rst_n``) clears every document with the lanes, so ``IDLE`` reads high from the first cycle after it. ``reg_rst_n`` alone leaves ``IDLE`` as it is. The block holds at most 96 documents at once (PFX design specification, ECO1).

The table is written while no document is in flight. Firmware does it in this order:

1. Stop the source at a document boundary: every lane that has a document open gets its beats up to ``hit_tlast``, and no further beat is sent.
2. Wait 5 ``clk`` cycles, the lag of ``IDLE``. Any register access takes longer, so the first poll already waits long enough.
3. Read ``STATUS`` until ``IDLE`` is 1, at most 1,000 times. If the limit runs out, ``feat_ready`` is held low or the source did not stop, and the table must not be written.
4. Write the table and COMMIT.
5. Restart the source.

The poll limit follows from the longest drain. With the source stopped and ``feat_ready`` high, each lane holds at most two documents with positions still to merge, one in each position buffer, of at most 768 positions each, so it ends within about 1,600 cycles, and the port then sends at most 1,536 records (96 documents of at most 16 fields) at one per cycle. That is about 3,200 ``clk`` cycles, or 3.8 us. A register read takes at least four ``reg_clk`` cycles (20 ns), so 1,000 reads last at least 20 us.

ECO2 registers and scores
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO2 levels, ``pfx_top_eco2`` and ``pfx_top_revb_eco2``, keep ECO1's registers, its ``STATUS`` and its firmware sequence, and differ from ECO1 as follows.

.. list-table::
   :header-rows: 1

   * - item
     - ECO1
     - ECO2
   * - ``ID`` (0x000)
     - 0x50465802
     - 0x50465803
   * - ``span_score``
     - score of the excess span
     - 0 when ``span`` is all ones, else as ECO1
   * - ``gap_score``
     - score of the smallest gap
     - 0 when ``pair_hits`` is 0, else as ECO1

``span`` is all ones both when an enabled slot had no position in the field and for a covering span of exactly 65535 (positions 0 and 65535 of one field), so both score 0. The empty document's record scores 0 in both fields. The gap is judged by ``pair_hits``, not by ``min_gap``, because a real smallest gap of 65535 can occur with ``GAP_LIMIT`` at 65535, and it keeps the table's score. Every other distance is scored as before, so the table's last segment no longer has to give these fields their score.

Register port handshake
-----------------------

An access is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them. The block raises ``reg_ack`` when the access is done, with ``reg_rdata`` for a read. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request starts only after ``reg_ack`` is low. Accesses are done one at a time and in order, so two accesses never meet on one register.

Resets
------

Both resets are asynchronous at the pins and act synchronously inside, each through a synchronizer in its own domain. With ``test_mode`` high a reset pin asserts its reset directly, around the synchronizer, and the release still passes the synchronizer.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - ``rst_n``
     - 8 cycles of ``clk``
     - all ``clk`` logic: lanes, dispatcher, collector, score unit, configuration, counters and score table
   * - ``reg_rst_n``
     - 4 cycles of ``reg_clk``
     - the ``reg_clk`` side of the register bridge

Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is low. After edge 2, ``hit_tready``, ``hit_lane_ready`` and ``feat_valid`` are low, and they stay low until every lane has left reset. A beat taken at edges 0 to 2 is discarded without a record. A record taken at edges 0 to 2 is a complete and correct record of a document that was sent before the reset.

Let edge 0 be the first rising edge of ``reg_clk`` at which ``reg_rst_n`` is low. After edge 2, ``reg_ack`` and ``reg_rdata`` are low and the request to the core is withdrawn.

While ``rst_n`` alone is low, a register request waits and completes after the core leaves reset. An access that the core had acknowledged before the reset completes with its data. While ``reg_rst_n`` alone is low, ``reg_ack`` and ``reg_rdata`` are low, the lanes keep working and an access in flight is abandoned. A write that had reached the core stays done.

From an unknown state both resets are asserted, and ``rst_n`` is released no earlier than ``reg_rst_n``. A reset of one domain alone assumes that the other domain holds a state reached in operation. In operation both resets may also be applied together and released in either order.

Ports of ``pfx_lane``
---------------------

The lane is a hardened partition with all its pins on the north edge. Every input reaches a register inside the lane through at most its enable and pointer logic (``in_valid`` and ``rec_ready``), and every output leaves a register, so each boundary path is one register-to-register path through the spine.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - lane reset, active low, synchronous to ``clk`` (already synchronized by the top)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable and clock gate test enable
   * - ``scan_in``
     - in
     - 4
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     - scan chain outputs, tied low in the RTL
   * - ``in_valid``
     - in
     - 1
     - beat valid; the top sends only with a credit
   * - ``in_data``
     - in
     - 256
     - hit bitmap
   * - ``in_user``
     - in
     - 32
     - ``{doc_id, chunk, field, slot}`` as ``hit_tuser``
   * - ``in_last``
     - in
     - 1
     - last beat of the document
   * - ``in_credit``
     - out
     - 1
     - one-cycle pulse for each beat that leaves the input buffer; ``LANE_BEATS`` credits after reset
   * - ``cfg_slot_enable``
     - in
     - 8
     - active slot enable
   * - ``cfg_pair_enable``
     - in
     - 7
     - active pair enable
   * - ``cfg_gap_limit``
     - in
     - 16
     - active gap limit
   * - ``rec_valid``
     - out
     - 1
     - lane record valid
   * - ``rec_ready``
     - in
     - 1
     - lane record taken when valid and ready are high at a rising edge
   * - ``rec_data``
     - out
     - 97
     - lane record

Lane record
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 96:81
     - ``doc_id``
   * - 80:77
     - ``field``
   * - 76
     - ``last``
   * - 75:60
     - ``span``
   * - 59:44
     - ``min_gap``
   * - 43:34
     - ``pair_hits``
   * - 33:24
     - ``merged``
   * - 23:20
     - ``coverage``
   * - 19:12
     - ``drops``
   * - 11:4
     - ``order_errors``
   * - 3:0
     - ``terms``, enabled slots of the configuration that the document used

The top adds ``lane`` and the two scores and drops ``terms`` to form the 128-bit feature record.
