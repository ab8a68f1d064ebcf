PFX design review
=================

The block architecture was reviewed before any design work, by working concrete cases through it and recomputing its budgets. Each fault below came with a failing case. The specification has been changed for each, and each is covered by a testbench run or a layout check. R1 to R10 keep the numbering of "Design review of the block architecture". L1 to L4 were found later, when the specification was written, and had the same review. E1 to E5 are the faults that a review of the release 1.3 plan found in it, and K1 to K3 the clock faults that the trace of release 1.2 found (runs/clock_trace.rst). G1 to G5 are the faults that a review of the 1 GHz grade's limits and budgets found, S1 to S5 those that a review of the ECO1 plan found, and T1 to T7 those that a review of the plan for spare cells and ECO2 found.

The testbench's runs are ``workload``, ``mixed``, ``ignore_ready``, ``directed``, ``backpressure``, ``resets``, ``random_start`` and ``registers``. The layout checks are ``scripts/check_floorplan.py`` (lane), ``scripts/top_check_floorplan.py`` (top), and ``scripts/utilization.py``.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 35 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Eight slots needed eight first-word reads after the swap, so the first pop came ten cycles after the last. At 256 positions a document that gives 7,699 merged per 1,000 cycles, below the 7,800 goal.
     - high
     - The decoder copies each slot's first word into a head bank, and the heads load from it at the swap. At most two idle cycles per switch.
     - ``workload`` run (``merged_per_kcycle``), ``directed`` run (at most 2 idle cycles at every document switch) and the lane's assertion on the first pop after a switch
   * - R2
     - Each beat started a new word. One hit in each of 40 chunks filled 32 words with 32 positions and dropped 8, beats of 8 positions capped a slot at 86, and sparse lists merged at half rate.
     - high
     - A part-full word carries into the next beat of the same slot and is written when full, at a slot change or at ``hit_tlast``.
     - ``directed`` run (40 chunks of one hit, 8-position beats to 96 and past 96, part-full words across slot changes, sparse lists at the document switches)
   * - R3
     - A dropped last beat naming slot 9 left the document open, so the next document was merged into it and never answered.
     - high
     - ``hit_tlast`` closes the document on every beat. Only the beat's bits are dropped, and the error is counted in the last record.
     - ``directed`` run (invalid slot, out-of-order key and empty beat, each with ``hit_tlast``, then a clean document)
   * - R4
     - The lane outline was sized from the synthesized area, so scan flops and taps took it to about 56% at global placement, and to 59% in revision B.
     - high
     - The outline is sized from the netlist with scan flops and taps, and 53% is held at global placement.
     - ``scripts/utilization.py`` and ``scripts/check_floorplan.py`` on the placed lane, revision A (revision B is not built yet)
   * - R5
     - Lane 0's beats twice as dense as the others ran it out of credit, and its waiting beat held ``hit_tready`` low for everyone. The block fell to about 4.3 positions per cycle.
     - high
     - The registered output ``hit_lane_ready`` tells the source which lanes can take a beat. Ignoring it is allowed and may stall every lane.
     - ``mixed`` run (throughput), ``ignore_ready`` run (results only)
   * - R6
     - A registered ``hit_tready`` is set before the next beat's ``hit_tdest`` is known, so a credit check at the pins gave one beat in two cycles or none.
     - medium
     - A two-entry skid at the west pins takes any beat, and the credit check is made where a beat leaves the skid.
     - ``mixed`` run (the testbench fails whenever ``hit_tready`` falls under an obeying source), port timing of ``hit_tready`` at sign-off
   * - R7
     - The drop and order-error counts had no path from the lane to the registers, and revision B freezes the lane's pins.
     - medium
     - Each document's last record carries its saturating counts, and the top accumulates them per lane.
     - ``directed`` run (counters read through the register port after known drops and order errors)
   * - R8
     - With a two-flop synchronizer the port handshakes cleared with the logic behind them, so a beat was handed over in that cycle, and an acknowledge in flight could return reset data.
     - medium
     - Port handshakes clear one stage ahead of the logic. The stop latency of each port is specified, and an access acknowledged by the core completes with its data.
     - ``resets`` run (each reset in every cycle of a register access and in mid-stream on both streams)
   * - R9
     - Two slots sharing a position gave ``span - (terms - 1) = -1``, read as 65,535, the worst score for a perfect match.
     - medium
     - The excess span saturates at zero.
     - ``directed`` run (two and three slots sharing a position)
   * - R10
     - The west band that the spine covers in both revisions was 16.7 um, and the hit pins needed 97% of its M4 and M6 slots.
     - medium
     - The spine is 24 um high, giving a band of at least 20 um, and the hit pins alternate between M4 and M6.
     - ``scripts/top_check_floorplan.py`` (pin edges, and every west, east and south pin where revision B keeps it)
   * - L1
     - A repeated-word query ("bora bora", both slots at offsets 5 and 6, gap limit 1) lost its pair hit, because ties popped the lower slot first and slot 1 at 6 then met slot 0 at 6.
     - high
     - Fixed. Ties go to the higher slot, so slot ``k+1`` at ``p`` is tested against slot ``k``'s occurrences before ``p``.
     - ``directed`` run (the repeated-word case)
   * - L2
     - Port handshakes were cleared from the first synchronizer stage, which may be metastable, and its fanout reached ports 515 um apart.
     - medium
     - Fixed. Handshakes clear from the last synchronizer stage and the logic from further registers, and the streaming ports open only after the lanes have left reset.
     - ``resets`` run, ``random_start`` run
   * - L3
     - A COMMIT during a merge let the score unit use the term count of the new configuration for a document merged with the old one.
     - medium
     - Fixed. Every record carries ``terms``, sampled at the start of its document's merge.
     - ``backpressure`` run (COMMIT of random settings during traffic)
   * - L4
     - With a two-beat lane buffer and a source that reacts to ``hit_lane_ready`` through a register, the bit had to fall after every beat, so an obeying source could not keep the stream full and head-of-line blocking returned.
     - high
     - Fixed. The lane buffer holds four beats, and ``hit_lane_ready`` is high only while the lane's credits cover the beats the source may already have launched.
     - ``mixed`` run (the ``hit_tready`` check under an obeying source)
   * - M1
     - A mutant decoder that took one cycle more for every beat after the first of a slot passed every run, because no port rule bounded the decoder's rate.
     - medium
     - The decoder section states the cycles that each beat takes. The testbench predicts ``hit_lane_ready`` in every cycle from the credit loop at that rate, for each lane whose state it knows, with the lane's column left open.
     - every run (``hit_lane_ready`` against the credit timing), ``directed`` run (beats of 0 to 40 positions with carries, order errors and a slot that fills in mid-beat, one document at a time on each lane)
   * - M2
     - A mutant prefetcher that read the words of every empty list passed every run, because the extra reads only delayed other lists and stayed within the two idle cycles of a switch.
     - medium
     - A document of one short list is followed at once by a document of one other slot, so that a read of an empty list that is still running at the switch crosses into the next document. One empty list alone is read in the first cycles after a switch, before a document with positions can be loaded, and is not seen at the ports.
     - ``directed`` run (twelve such pairs on every lane)
   * - M3
     - A mutant heap that refilled a list's next position only in the cycles in which the winner pops its third position straight into the head passed every run, because two lists seldom lack their next position in one cycle.
     - medium
     - Pairs of documents in which every list of the first holds two words, so that lists run short together, and two to eight lists of the second take turns in runs of one to three positions.
     - ``merge`` run (forty pairs on every lane)
   * - M4
     - Three mutants that only added SRAM traffic passed every run: a write enable and an SRAM enable stuck at 1, and the reads of an empty list. An extra write landed on a word that had already been read, and an extra read returned a word that nothing used, so no port changed.
     - medium
     - The position buffer section states which words are written and read, and how often. The testbench's SRAM model carries a checker, which fails a read of a word that was not written since it was last read, a write over a word not yet read, and a list that was read only in part.
     - every run, in RTL and in sign-off's gate-level runs
   * - A1
     - The RTL's assertions were disabled by the internal ``core_reset_n``, which a random power-up state may hold high before any reset has acted, so the testbench kept every assertion off for its first ten cycles.
     - low
     - Fixed. Each module judges its assertions only once its own reset input has been low for the least length that the interface asks of ``rst_n`` and ``reg_rst_n``, and ``pfx_reset`` counts the raw ``rst_n`` itself. The testbench no longer switches assertions off.
     - every run, with assertions on from the first edge, ``random_start`` run (both simulators, from a random state)
   * - S1
     - The top's static drop of 0.30% rested on 16 um pads at a 30 um pitch over the whole block, which no document derived.
     - medium
     - The specification states the chip's micro-bump array (45 um pitch, 25 um pads, VDD and VSS in a checkerboard), and ``scripts/top_bumps.py`` writes sign-off's sources from it for each revision.
     - sign-off's ``ir`` check on both revisions (runs/top_supply.rst)
   * - D1
     - The lane's DRC read 36 of its 112 windows at the default draw, and the top's M4.S.2 markers lay at the lanes' SRAM pin edges: the lane's M5 strap stood over the west SRAM's pin column, and its via landings onto the SRAM's VSS bars came 37 nm from the router's pin-access wires, against 40 nm. The lane's sign-off drops markers on a black box's pins, so only the top showed them.
     - high
     - Fixed in the lane's grid. The straps are placed from the SRAMs' pin edges, clear of a pin-access zone of 0.075 um into each SRAM and its 1.08 um halo out of it (doc/plan.rst, Straps at the SRAMs' pin edges). The project's SRAM abstract check, which had stood in for the DRC rows, was retired once no marker remained.
     - sign-off's drc at both tops (default draws) and further draws of the tops (``make drc-draws``, runs/sram_pin_zone.rst); ``make check-floorplan`` (fails on ``tests/cases/grid_offset.def``); ``make top-check`` (fails on a lane strap without stacks)
   * - B1
     - Revision B must keep every west, east and south pin of the top where revision A has it, and each lane's pin order, while the lanes and the spine move; the first ECO layouts also rebuilt logic in repair and strung out the top's scan enable tree.
     - high
     - Revision B is an ECO on revision A's databases with the logic kept in every repair, the top's scan enable tree built again and the top's repair margins raised (runs/revb_eco.rst).
     - sign-off's frozen check (logic, pins, pin order), ``make check-pins`` (fails on ``tests/cases/pins/moved.def``), ``make checks-revb`` (flat timing, scan shift, SLVT, floorplans), the routed lane's equivalence job
   * - C1
     - A top segment placed ahead of a lane's ``scan_in`` would change a lane input, and the lanes' inputs are compare points of equivalence, while the ``scan_out`` ports are already set aside as inserted.
     - high
     - A segment only follows a lane's ``scan_out`` pin, between that pin and the chain's ``scan_out`` port.
     - the own scan check, rule that every lane ``scan_in`` is fed through buffers alone (``make check-scan-top``, fails on a top flop planted ahead of ``u_lane1.scan_in[1]`` in ``make check-scan-rules-fails``); sign-off's ``equiv`` at both tops
   * - C2
     - A stitch behind the clock tree that takes each flop's clock from the net on its own clock pin would find only leaf nets, class every flop as ``clk`` and lose chain 34.
     - high
     - The stitch traces each flop's clock through the tree's buffers and the clock gates to its clock port, keeps the 81 ``reg_clk`` flops in chain 34, and stops if a clock has no flops.
     - the own scan check, rule that each chain keeps to one clock traced to its port (fails on a ``reg_clk`` flop planted in chain 33 and on an open clock pin)
   * - C3
     - A segment that ends on a synchronizer's first stage would hand that stage's output, which can be metastable, straight to a chain's ``scan_out`` port.
     - medium
     - No chain and no segment ends on a flop matching ``SCAN_NO_END``; the stitch moves the last other flop to the end.
     - the own scan check, rule on chain and segment ends (fails on chain 34 ending on a synchronizer's first stage)
   * - C4
     - Fixes made only in revision A's stages would not reach revision B, whose ECO set its own hold margin of 20 ps and keeps revision A's tree.
     - high
     - Revision B takes revision A's repair margins and repair stages from ``flow/pfx_top.mk`` and its own ECO scripts obey them, and the chains and the tap delays come with revision A's database.
     - sign-off of ``pfx_top_revb`` with the repair goals, ``make checks-revb`` (scan rules, flat timing)
   * - T1
     - The top's clk flops were stitched into two chains of 3,609 and 3,610 flops after global placement, before the tree, so every pattern shifted 3,610 cycles and neighbours in a chain hung on different clock leaves.
     - medium
     - The chains are stitched behind the tree, by clock leaf and nearest first, and the top's flops are shared over the 34 clk chains, each lane chain continuing with 142 top flops (doc/plan.rst, Scan and clock gating).
     - the own scan check (35 chains, none over 1,400 flops) and the shift simulation of every chain in the release 1.2 run (runs/release_1_2.rst), CI's rules on the top's tree stage
   * - T2
     - The top's hold was repaired with 20 ps of margin at every stage, on clock estimates that placed whole columns up to 80 ps from where routing put them, and release 1.1 carried 5,420 hold cells.
     - medium
     - Hold is repaired only after detailed routing, with 10 ps at both revisions (doc/plan.rst, Repair margins); the platform's four-stage delay buffer may serve as a hold cell.
     - sign-off's slack and the own flat timing check at both revisions, and the top breakdown, in the release 1.2 run (runs/release_1_2.rst)
   * - T3
     - Two hold cells on the stem of ``feat_ready`` served 139 endpoints and set the top's worst setup path.
     - medium
     - Fixed with T2: with hold repaired on routed wires the stem carries no hold cell.
     - sign-off's slack (setup goal of 25 ps) and the top breakdown's ``feat_ready`` tree in the release 1.2 run
   * - T4
     - Once routed, the taps of the east columns came out about 80 ps later than those of the west, and column 0's port registers stood 57.2 ps from the mean against a limit of 58.8 ps.
     - medium
     - Delay buffers ahead of taps 0 and 1 (doc/plan.rst, Clock tree).
     - sign-off's clocks check (port skew) in the release 1.2 run, ``make top-clock-report``
   * - T5
     - The timing-driven placer added 8,486 buffers of its own, nearly half of which setup repair removed again.
     - low
     - The placer leaves the netlist alone, and design repair adds the buffers that the limits need.
     - the top breakdown of the release 1.2 run (runs/release_1_2.rst)
   * - E1
     - A hold fix that moves the port budgets' reference helps sign-off but not the flat check, whose reference is a lane register, and costs ``feat_ready`` its setup.
     - high
     - No change moves the reference. The hit inputs' hold was attacked in their capturing registers' clock path instead (runs/top_clock.rst, trial 6a), and that change was taken out again for the skew limit.
     - sign-off's slack at both tops and the own flat timing check at both revisions in the release 1.3 run (``feat_ready`` setup and hold, feature output hold)
   * - E2
     - A setup margin derived at revision A alone would leave revision B below +25 ps at sign-off.
     - high
     - The margin is derived at each revision from sign-off's and the flat check's offsets on the same paths. Revision B sets its own ``SETUP_MARGIN`` of 30 ps in eco/revb.mk (doc/plan.rst, Repair margins).
     - sign-off's setup goal of 25 ps at both tops and the flat check at both revisions, release 1.3 run
   * - E3
     - A tap fix that rebuilds revision B's leaves would put revision A's chain hops across leaves, each with hold cells.
     - high
     - Revision B keeps revision A's tree. Its tap balance only takes out, adds and sizes the delay buffers ahead of the taps and sizes the tap buffers.
     - the own scan rules at revision B, and the chain hops' hold cells in the breakdown of revision B, release 1.3 run
   * - E4
     - A skew target of 44.5 ps cannot be met with taps 20 ps apart and 30 ps of skew within a tap.
     - medium
     - The target is 50 ps, as the sum of the two.
     - sign-off's ``clock_skew_ns`` goal (at most 0.050 ns) at both tops and ``make check-taps``
   * - E5
     - CI's time was read while other runs shared the machine.
     - low
     - CI's time is read from the step times that scripts/ci.sh prints, on an otherwise idle machine. The simulations now run beside the layout steps.
     - the CI run recorded in runs/release_1_3.rst
   * - K1
     - The trunk's rule of twice the width was never laid (every segment routed at the default rule), the global router put the trunk on M4 with detours where detailed routing took M6, and the east half carried 2.4 times the west half's coupling.
     - medium
     - The trunk's rule doubles the spacing alone, and the trunk's nets keep to M6 and M7 in both routers.
     - the clock report's trunk table at the three stages (runs/clock_trace.rst, runs/top_clock.rst)
   * - K2
     - The clock gates stood at their enable logic, up to 77 um from their registers, and a score table gate's registers were the latest of revision B at sign-off (runs/clock_trace.rst).
     - medium
     - Each clock gate moves to the middle of its registers before the trees are built, and the trees' nets keep to M4 to M7.
     - sign-off's skew goal at both tops, release 1.3 run
   * - K3
     - The taps' delay buffers were counted by trial on estimates, and tap 1 ended 40 ps after the others.
     - medium
     - The routing stage's tap balance counts and sizes the delay buffers from the taps' arrivals on the detailed routes, at each revision (doc/plan.rst, Clock tree).
     - ``make check-taps`` (at most 20 ps, fails on ``tests/cases/taps``) and sign-off's clocks check (port skew), release 1.3 run
   * - G1
     - The grade's feature output budget was the 850 MHz one scaled with the period, with no stated cause. The feature route crosses the die and is mostly wire, which does not scale, so the scaled budget was kinder than that route allows.
     - high
     - The derivative chip puts a register stage with a skid buffer on the feature route, in a channel of its own, so that the block keeps its share of 545 ps. The specification and the integration notes say so (doc/plan.rst, The 1 GHz grade).
     - the feature output budget in ``constraints/pfx_top_1ghz.sdc``, held by sign-off's sdc check at ``pfx_top_1ghz``, and sign-off's slack there
   * - G2
     - The lane's path figure for 1 GHz left out the 35 ps of uncertainty and kept no margin for the 11 ps by which the flat check read lane paths below the lane's sign-off.
     - high
     - The lane must take 139 ps off its worst path of 1,128 ps with uncertainty, and its repairs keep 11 ps of setup slack (``SETUP_MARGIN`` in flow/grade_1ghz.mk).
     - sign-off's setup slack at ``pfx_lane_1ghz`` and the own flat timing check of the grade
   * - G3
     - The SLVT share was stated for the whole block, while the checks hold each level.
     - medium
     - At most 28% at each level, lane and top, and so of the whole block. The own SLVT check measures the lane, the top's own cells and the block.
     - ``make checks-grade`` (``check-slvt-lane``, ``check-slvt-top``, ``check-slvt``), which fail on the planted heavy lane and heavy top
   * - G4
     - A fixed outline was asked of a floorplan that derives its outline from the cells at 53% utilization.
     - medium
     - The grade gives the core as revision A's rows and sites, and utilization at global placement becomes a ceiling of 58%.
     - the lane's floorplan check of the grade (fails on the planted floorplan of 60.60%), sign-off's die area goals at both grade levels, the pin comparison against revision A
   * - G5
     - Settings shared with the 850 MHz levels would have changed their GDS.
     - high
     - The grade sets its own thresholds, constraints, design files and build folders. Shared scripts gained only settings that the 850 MHz levels leave empty.
     - the release run, which compares the four released GDS files' sha256 with release 1.3's
   * - S1
     - New flops clocked from a gated leaf would miss their events whenever the gate is closed.
     - high
     - The ECO takes each new flop's clock from the nearest ``clk`` leaf that no clock gate drives, traced back to the port (doc/plan.rst, ECO1).
     - ``scripts/eco_check.py`` in ``make checks-eco1`` at both ECO1 tops, which fails on a flop planted on a gated leaf, and the ``status`` run on the routed ECO1 netlists by sign-off's gatesim
   * - S2
     - An end event taken at a lane boundary would count a record that still waits in the collector as answered, so ``IDLE`` could rise while records are still inside.
     - high
     - Ends are taken only at the output handshake, from ``feat_valid``, ``feat_ready`` and the record's ``last`` flag.
     - ``status`` run: ``feat_ready`` held low for 1,000 cycles after every lane has passed its last record, with ``IDLE`` read low throughout
   * - S3
     - An in-flight bound that left out the stages behind the merge could wrap the counter and show ``IDLE`` with documents inside.
     - high
     - The bound counts every place from the skid to the output register, 96 documents, and the counter has 7 bits (doc/plan.rst, ECO1, In-flight bound).
     - ``status`` run with one-beat documents and ``feat_ready`` low until ``hit_tready`` stays low, whose assertion holds the documents in flight at the ports to 96, and the counter's own assertions in the patched RTL
   * - S4
     - A reset test asked for ``IDLE`` high after ``reg_rst_n`` alone, against the rule that ``reg_rst_n`` alone leaves the core as it is.
     - medium
     - ``IDLE`` and its counter are cleared only by the core reset. The test reads ``IDLE`` after ``reg_rst_n`` alone with documents in flight and expects it unchanged.
     - ``status`` run, reset part
   * - S5
     - A table-write sequence that stops the source at a random cycle could leave a document open, and its poll would never end.
     - medium
     - The firmware stops the source at a document boundary and closes every open document before it polls, with a poll limit of 1,000 reads (PFX interface note, ECO1 registers).
     - ``status`` run, table-write part: stop at a random cycle, close the open documents, poll, write, COMMIT, restart, with every scored record checked against the model
   * - T1
     - Spare groups of two-input gates alone cannot hold a 16-bit fix within reach of the score unit: comparing a 16-bit field takes five four-input gates, or a tree far longer than R.
     - high
     - Every group holds NAND4, NOR4, AOI22 and OAI22 besides 16 two-input gates, and the rule asks for five four-input gates within R of every spine site (doc/plan.rst, Spare cells). ECO2 compares the span with four NOR4 and one NAND4, and forces each field at its clamp's select with one gate.
     - ``make check-spares`` at both ECO1 tops, which fails on the planted group without its four-input gates, and the ECO2 mapping report with each spare's distance to its loads
   * - T2
     - Spare groups placed in the main flow would change all four released 850 MHz levels and their views.
     - high
     - Spares are placed only by the ECO1 stage, on the ECO1 tops. The released levels' scripts, settings and stage inputs are unchanged.
     - the release run, which compares the six released GDS files' sha256 with release 1.4's
   * - T3
     - A reach rule over the channels cannot hold: their sites lie up to about 87 um from the spine's free room, and the channels hold only tree and repeater cells.
     - medium
     - The rule covers the spine's sites. The channels' and edge strips' distances to the nearest spare are reported.
     - ``make check-spares``, channel and strip lines
   * - T4
     - A spare flop could join a ``reg_clk`` chain, which would mix clocks in the chain.
     - medium
     - Each spare flop is clocked from the nearest ungated ``clk`` leaf, traced back to the port, and stitched ahead of the nearest flop on such a leaf.
     - ``scripts/eco_check.py`` with the spare flops in ``make checks-eco1`` (fails on a flop planted on a gated leaf), and the scan check of both ECO1 tops, whose rules fail on a chain that mixes clocks
   * - T5
     - A floorplan that counts spares would grow the outline past the locked area.
     - medium
     - The spares take free room of the routed ECO1 top, whose outline, rows and pins are the released top's.
     - sign-off's frozen outline, pins and pin order at both ECO1 tops, and ``scripts/compare_pins.py`` in ``make checks-eco1``
   * - T6
     - A test of ``min_gap`` would score a real gap of 65535 as missing.
     - high
     - The gap is judged by ``pair_hits`` (PFX interface note, ECO2 registers and scores).
     - ECO2 testbench: a real gap of 65535 with ``GAP_LIMIT`` at 65535 keeps the table's score
   * - T7
     - ECO1 would go unchecked if its tops with spares were only start databases for ECO2.
     - medium
     - The ECO1 tops with spares are levels of their own, with full sign-off and own checks, and ``make signoff`` runs all ten levels.
     - sign-off of ``pfx_top_eco1`` and ``pfx_top_revb_eco1`` with ``make checks-eco1``

The ``random_start`` run applies both resets together from a random state. The ``registers`` run covers the register map and the reset values.
