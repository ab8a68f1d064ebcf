Score table writes and hand-off constraints
===========================================

The score unit took the segment index ``k`` from the breakpoints at the edge of its stage 2 and read ``b[k]`` one edge later, so a ``SEG_BREAK`` write that landed between the two edges gave a record a score of neither table. In the case that showed it, with ``b[1]`` written from 900 to 1700 at the 26th edge after a record's first beat, both scores came out 29484 where 28861 (old table) or 29940 (new table) was due. Commit 6de4a2e reads ``b[k]`` at the edge of the comparisons (doc/plan.rst, Score unit). The hand-off SDC of each level was a copy of the flow's constraints, which source the sign-off installation's budget helper and take their mode from the environment; since commit 059feec the views stage writes one plain SDC per mode.

The layouts below were made in the working build from the sources of commit 7932811 with the ECO2 logic patch of this record's last section, one level after another beside the release 1.6 run (runs/release_1_6.rst). They are not signed off.

Test
----

The block testbench is locked, so the ``table_write`` run and the ``+then`` plusarg, which lets one run take a second test, are a patch (``tests/table_write/tb.patch``). The ECO1 and ECO2 sources apply it first, and ``make check-table-write`` applies it to a copy for the released RTL. The run loads the table of the case above, sends one two-beat document per cycle offset and writes one word at a fixed edge. It sweeps ``SEG_BREAK[1]`` from 900 to 1700 and back over offsets 14 to 37, and ``SEG_SLOPE[1]`` and ``SEG_OFFSET[1]`` over 19 to 34, then three random tables, distances and writes. Each record that was in flight while a write was in progress may take the old or the new table's score, and every other record is compared as before. Each sweep fails unless it saw both old and new scores.

.. list-table::
   :header-rows: 1

   * - run
     - score unit
     - result
   * - ``table_write`` seeds 11 and 12, Verilator and the simulator, 1.176 ns; Verilator, 1.000 ns
     - commit 6de4a2e
     - pass; seed 11: 59 records of the old table and 69 of the new, none of neither
   * - the same runs, Verilator, 1.176 ns
     - before (``tests/table_write/pfx_score_split.sv``)
     - fail: ``span_score 29484 gap_score 29484`` at offset 26, old table 28861, new table 29940
   * - ECO2 sources, ``+test=registers +seed=8 +then=table_write +then_seed=11``
     - before, with ECO2's patch
     - fail, 3 records of neither table
   * - all twelve runs of ``designs/pfx_top_eco1.json`` and ``designs/pfx_top_eco2.json``, Verilator and the simulator
     - commit 6de4a2e
     - pass; 20.3 s and 28.0 s of Verilator time for the twelve runs

The eleven runs of the released levels are the locked testbench's and are unchanged.

Timing of the new stage 2
-------------------------

Setup slack at SS in the flow's timing, on the final database and parasitics (``make top-read-path`` with other report lines).

.. list-table::
   :header-rows: 1

   * - path
     - ``pfx_top``, release layout
     - ``pfx_top``, new layout
     - ``pfx_top_1ghz``, new layout
   * - ``distance_index`` to ``breakpoint_read`` (stage 2, now with ``b[k]``)
     - 
     - +28.7 ps
     - +41.3 ps
   * - to ``index`` (stage 2)
     - +44.8 ps
     - +172.4 ps
     - +220.1 ps
   * - to ``delta`` (stage 3)
     - +108.6 ps
     - +190.3 ps
     - +113.1 ps
   * - whole top, final stage
     - 
     - +28.7 ps, hold +12.5 ps
     - +26.2 ps, hold +11.5 ps

The release layout is the release 1.6 run's ``pfx_top`` of commit cb03403. At 850 MHz the new stage-2 path is the top's worst in the flow, and the grade meets it with its SLVT cells. Revision B's new top ended at +33.5 ps and hold +10.4 ps. The equivalence job proves the synthesized netlists of ``pfx_top`` and ``pfx_top_1ghz`` and the routed netlists of ``pfx_top_eco1`` and ``pfx_top_eco2``.

ECO1 and ECO2 on the new tops
-----------------------------

ECO1's stage derives its edits from the two synthesized netlists, so it ran unchanged on the new ``pfx_top`` and ended at +26.1 ps and hold +12.5 ps. ECO2's logic patch names cells of the ECO1 netlist, and the new synthesis named and built the clamps differently. Three patches were tried at revision A:

.. list-table::
   :header-rows: 1

   * - patch
     - result
   * - an AND2 on each of the two nets that feed every score bit's gate, four AND2 in all
     - score path through them +74.3 to +5.3 ps; dropped for the next
   * - one AND2 on the sum's net that both of those nets AND in, as release 1.6's patch gates the select
     - the equivalence job: NOT-EQUIVALENT at ``feat_data[0]``. A gate-level run of the ECO2 testbench's ``directed`` test scored the missing span and gap 65535 where 0 was due: the clamp's last gates give each bit inverted, so both nets low saturate the score
   * - one OR2 on the zero net of each pipeline, which holds every bit's gate high, and one INV for the span's condition
     - EQUIVALENT; ``directed`` passes at gate level; score path +121.9 to +70.7 ps; whole top +26.1 ps, hold +12.5 ps

The patch that stands (``eco/eco2/logic.txt``) takes 12 spares of groups 17 and 18, as before: four NOR4, three NAND4, one NAND2, one NOR3, one INV and two OR2. The cells it names are the same at revision B, where it applied unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - ECO1 top, final stage
     - +26.1 ps, hold +12.5 ps
     - +32.6 ps, hold +10.4 ps
   * - spare rule, worst reach (``make check-spares``)
     - 20.979 um, two-input gates
     - 24.183 um, flops
   * - ECO2 top, final stage
     - +26.1 ps, hold +12.5 ps
     - +32.6 ps, hold +10.4 ps
   * - score path through the zero nets, before and after
     - +121.9, +70.7 ps
     - +180.7, +125.4 ps
   * - read path, before and after
     - +31.3, +31.3 ps
     - +115.6, +115.6 ps
   * - cells changed, nets touched (new), rerouted
     - 0, 46 (12), 51
     - 0, 46 (12), 52
   * - layers changed
     - V1 to M7
     - V1 to M7
   * - equivalence job, routed netlist
     - EQUIVALENT
     - EQUIVALENT

``make check-eco2-wires`` passes at both revisions, each extra rerouted net beside a touched one, and its five planted cases fail as they must, the moved pin now on ``_36950_``. The read path of the new revision A top is +31.3 ps against release 1.6's +152.7 ps at the ECO2 top; the new top's layout is a fresh run, and that path was not traced.

Hand-off constraints
--------------------

``make check-handoff-sdc`` read the func and shift SDC of all ten levels on their own: 20 of 20 pass. On the flow's constraint file, in place of both, it fails: ``line 44 sources a file``, and the read stops at ``source refused: /opt/signoff/sdc.tcl``. The top's mean clock arrival of ``clk`` is 543.9 ps at SS, 399.3 ps at TT and 314.3 ps at FF, so its hit input delays are 1,073.9 ps (``-max``) and 314.3 ps (``-min``).

Sign-off of the new top
-----------------------

``signoff run signoff/pfx_top.toml -j 7`` on the working build's new ``pfx_top`` (19:25 to 20:08 UTC, beside release 1.6's last top) ended in SIGNOFF FAIL with 27 checks passed:

::

    FAIL  levels       0 of 1 items passed
            fail pfx_lane: no run of its own has judged this GDS; see 'signoff help levels'
    FAIL  goals        6 of 7 items passed
            fail placed_cells: 34244 (at most 33000)
    FAIL  record       14 of 18 items passed
            fail excepted_endpoints: 17407, recorded as 17343 (within 0.02)
            fail power_mw: 10.497, recorded as 125.46 (within 2.51)
            fail synth_cells: 23885, recorded as 22791 (within 456)
            fail wire_length_um: 6.516e+05, recorded as 6.0741e+05 (within 1.21e+04)

Setup +45.0 ps, hold +12.2 ps, clock skew 33.1 ps; slack, sdc, clocks, equiv, rtl, bench, gatesim, DRC and LVS pass. The lane's GDS is release 1.6's, but no lane sign-off ran in this build folder, so ``levels`` fails and the power figure leaves the lanes out (10.5 mW against 125.46 mW); ``record`` compares with release 1.6's rows. The real miss is the cell goal: the new top has 34,244 own cells against 33,000 (release 1.6: 32,613). Synthesis gives 1,094 cells more than before (23,885 against 22,791): the 16-bit multiplexer of ``b[k]`` now follows the population count in stage 2 instead of a register, which makes it a timing-driven structure on the top's worst path, and the repairs add the rest. A fix that keeps the 33,000 cells would leave stage 2 as it was and, in stage 3, read ``b[k]`` at its old value when the entry was written at the edge before, from a register of the written entry and its old breakpoint (22 flops and a 2:1 multiplexer per pipeline). ``signoff run signoff/pfx_top_eco2.toml -j 8`` on the working build's new ``pfx_top_eco2`` (19:59 to 20:44 UTC) ended in SIGNOFF FAIL with 29 checks passed. It failed only ``levels`` and ``record``, for the same two reasons: no lane sign-off ran in this build folder, and ``record`` compares with release 1.6's rows, here with the power of the top alone (10.6 mW). ``frozen`` passed against the new ECO1 top: 0 cells added, removed, resized or moved, 51 nets rerouted. Setup was +37.7 ps, hold +12.3 ps and clock skew 32.6 ps. ``equiv``, ``rtl``, ``bench``, ``gatesim`` (24 of 24 on the routed netlist), DRC and LVS passed, and the mutants kept survivor 96 alone. The ECO tops have no own-cell goal, and this one has 35,440 cells with its spares.

A first trial of that fix, in a scratch copy of commit a97c39d's sources and not in the repository, synthesized the top to 22,683 cells, against 22,799 for release 1.6's unit and 23,893 for the unit above. ``make check-table-write`` passed with it, seeds 11 and 12 in both simulators at 1.176 ns and in Verilator at 1.000 ns. The check's failing case could not build, because the earlier unit has no ports for the written entry, so the check failed there, as a check that cannot run must. No layout was made of it. The trial's change:

::

    diff --git a/rtl/pfx_config.sv b/rtl/pfx_config.sv
    index a61fc88..d0ae5f5 100644
    --- a/rtl/pfx_config.sv
    +++ b/rtl/pfx_config.sv
    @@ -25,6 +25,9 @@ module pfx_config
     
       // SCORE TABLE
       output logic [31:0][15:0]     breakpoint,
    +  output logic                  written,          // a breakpoint written at the last edge
    +  output logic [4:0]            written_entry,
    +  output logic [15:0]           written_old,
       output logic [31:0][31:0]     slope,
       output logic [31:0][15:0]     offset
     );
    @@ -175,6 +178,13 @@ module pfx_config
         assign offset[entry]     = offset_word;
       end
     
    +  // LAST BREAKPOINT WRITE
    +  always_ff @(posedge clk) begin
    +    written       <= reset_n && write && table_hit && table_part == 2'd0;
    +    written_entry <= table_entry;
    +    written_old   <= breakpoint[table_entry];
    +  end
    +
       // READ
       logic [31:0] read_value;
     
    diff --git a/rtl/pfx_score.sv b/rtl/pfx_score.sv
    index 7f59c7d..3981edb 100644
    --- a/rtl/pfx_score.sv
    +++ b/rtl/pfx_score.sv
    @@ -11,6 +11,9 @@ module pfx_score
     
       // SCORE TABLE
       input  logic [31:0][15:0]     breakpoint,
    +  input  logic                  written,
    +  input  logic [4:0]            written_entry,
    +  input  logic [15:0]           written_old,
       input  logic [31:0][31:0]     slope,
       input  logic [31:0][15:0]     offset,
     
    @@ -86,7 +89,6 @@ module pfx_score
         logic [15:0]        distance_index;   // stage 1
         logic [4:0]         index;            // stage 2
         logic [15:0]        distance_table;
    -    logic [15:0]        breakpoint_read;
         logic signed [16:0] delta;            // stage 3
         logic signed [31:0] slope_read;
         logic [15:0]        offset_read;
    @@ -112,16 +114,14 @@ module pfx_score
             count = count + 5'(at_or_above[bit_index]);
         end
     
    -    // b[k] is read in the cycle of the comparisons that choose k, so a
    -    // breakpoint write between stages 2 and 3 can't mix two tables.
         always_ff @(posedge clk) begin
    -      index           <= count;
    -      distance_table  <= distance_index;
    -      breakpoint_read <= breakpoint[count];
    +      index          <= count;
    +      distance_table <= distance_index;
         end
     
         always_ff @(posedge clk) begin
    -      delta       <= signed'({1'b0, distance_table}) - signed'({1'b0, breakpoint_read});
    +      delta       <= signed'({1'b0, distance_table}) -
    +                     signed'({1'b0, written && written_entry == index ? written_old : breakpoint[index]});
           slope_read  <= signed'(slope[index]);
           offset_read <= offset[index];
         end
    diff --git a/rtl/pfx_top.sv b/rtl/pfx_top.sv
    index 3ee2fd1..1d712d2 100644
    --- a/rtl/pfx_top.sv
    +++ b/rtl/pfx_top.sv
    @@ -69,6 +69,9 @@ module pfx_top
       logic [6:0]            active_pair_enable;
       logic [15:0]           active_gap_limit;
       logic [31:0][15:0]     breakpoint;
    +  logic                  written;
    +  logic [4:0]            written_entry;
    +  logic [15:0]           written_old;
       logic [31:0][31:0]     slope;
       logic [31:0][15:0]     offset;
     
    @@ -107,6 +110,9 @@ module pfx_top
         .active_pair_enable (active_pair_enable),
         .active_gap_limit   (active_gap_limit),
         .breakpoint         (breakpoint),
    +    .written            (written),
    +    .written_entry      (written_entry),
    +    .written_old        (written_old),
         .slope              (slope),
         .offset             (offset)
       );
    @@ -507,6 +513,9 @@ module pfx_top
         .record_valid (collect_ready[COLUMNS-1] && collect_valid[COLUMNS-1]),
         .record_data  (collect_data[COLUMNS-1]),
         .breakpoint   (breakpoint),
    +    .written      (written),
    +    .written_entry(written_entry),
    +    .written_old  (written_old),
         .slope        (slope),
         .offset       (offset),
         .result_valid (result_valid),

Not done
--------

- No level with the new score unit or the new hand-off SDC has been signed off. Release 1.6 is the signed-off state.
- The lanes' layouts are release 1.6's: the lane RTL did not change, and only their views stage ran again for the new SDC.
- ``make signoff-checks`` was not run on these layouts; ``check-spares``, ``check-eco2-wires`` and ``check-handoff-sdc`` were.
- ``signoff run signoff/pfx_top.toml --only lock,design,bench,coverage,mutants -j 2`` on the sources of commit 7932811, beside the release run, passed its five checks. The mutants check passed with three survivors: 96 (``u_lane3.u_decoder.beat_last`` stuck at 0, held equivalent since release 1.3), 11 (``u_collect_column1.third[0]`` stuck at 1 in the collector's choice) and 98 (``u_lane5.u_decoder.busy`` stuck at 1 as the condition of ``base <= last_taken``). Its search for an output that tells 11 and 98 apart did not finish in 45 minutes on the loaded machine. The full sign-off of the new ``pfx_top`` at 7 cores and CI's function run of commit 3da90c9 found both equivalent (``mutants.csv``: ``equivalent``) and left survivor 96 alone.
