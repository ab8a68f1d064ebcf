Clock and repair trace of release 1.2
=====================================

We traced the release 1.2 layout (commit d33554d, runs/release_1_2.rst) before changing the flow. All figures come from copies of that run's build folder. Clock arrivals come from the project's clock report (``make DESIGN=pfx_top [REVISION=b] top-clock-report CLOCK_STAGE=4_cts|5_1_grt|6_final``). That report lists the late arrival at every register clock pin, one corner a session, and now also the trunk cells and the layers of their global route guides. Routed layers were read from 6_final.def, and coupling from 6_final.spef. Sign-off figures come from the release's own reports (signoff/pfx_top*/timing/func/*/sta.tsv, hold.rpt). Times are late arrivals at SS unless a corner is named.

Sign-off's clock skew
---------------------

Sign-off's skew is the spread of the late arrivals over the top's own registers. Both pairs are below.

.. list-table::
   :header-rows: 1

   * - revision
     - earliest register (sign-off)
     - latest register (sign-off)
     - skew
   * - A
     - u_config.order_errors[219], 532.3 ps: tap 2, eight tree levels, no clock gate
     - u_dispatch_column1.credit_stage[5], 593.0 ps: tap 1 behind its two delay buffers (40.5 and 31.4 ps), eight levels, no gate
     - 60.7 ps
   * - B
     - u_score.pipeline[0].product_high[29], 525.7 ps: tap 3, seven levels, no gate
     - u_config.score_table[7].offset_word[0], 590.8 ps: tap 3, six levels, then the clock gate score_table[7].part_gate[2] (ICGx1), which drives 77 um of wire to the gate's only tree buffer (82 ps), and that buffer
     - 65.1 ps

The flow reads both paths 28 to 36 ps later than sign-off at every cell (for example 563.2 and 621.1 ps at revision A), but the stages are the same. At revision A the latest register is late because of the delay buffers that ``TOP_TAP_DELAYS = 1 2 0 0`` put ahead of tap 1. At revision B it is late because of a clock gate that placement left far from its registers. The same happens at revision A, where score_table[6].part_gate[2] drives 58 um of wire and takes 71 ps.

Taps at three stages
--------------------

Mean late arrival at each tap's own registers, with the delay buffers of release 1.2 in place (one ahead of tap 0, two ahead of tap 1):

.. list-table::
   :header-rows: 1

   * - stage
     - tap 0
     - tap 1
     - tap 2
     - tap 3
     - top skew
   * - A, tree (placement estimate)
     - 585.1
     - 630.4
     - 556.1
     - 561.1
     - 88.9
   * - A, global routes
     - 600.4
     - 652.9
     - 615.9
     - 622.2
     - 66.0
   * - A, detailed routes
     - 570.6
     - 619.0
     - 579.4
     - 581.1
     - 58.7
   * - B, tree
     - 582.9
     - 626.1
     - 553.6
     - 558.0
     - 87.7
   * - B, global routes
     - 600.9
     - 657.4
     - 613.8
     - 626.2
     - 92.8
   * - B, detailed routes
     - 562.5
     - 607.4
     - 575.0
     - 573.4
     - 72.4

The lanes' clock pins at revision A, two lanes a tap, at the same three stages: 335.6, 366.8, 304.9 and 307.5 ps on the tree's estimate, 346.2, 376.2, 343.1 and 347.4 ps on the global routes, and 325.8, 357.7, 322.1 and 322.2 ps on the detailed routes. Each lane's registers follow its pin by the 249 to 250 ps that its timing view gives, so the lanes moved with their taps.

Trunk cells at revision A (arrival at the output, ps):

.. list-table::
   :header-rows: 1

   * - stage
     - trunk west
     - trunk east
     - tap 0
     - tap 1
     - tap 2
     - tap 3
   * - tree
     - 187.0
     - 186.8
     - 265.1
     - 295.3
     - 234.1
     - 234.0
   * - global routes
     - 201.3
     - 223.6
     - 276.9
     - 305.5
     - 272.1
     - 274.3
   * - detailed routes
     - 182.7
     - 198.9
     - 256.5
     - 287.2
     - 252.0
     - 249.3

We found these causes:

- The delay buffers set the taps' order by themselves. Without them the routed taps come out at about 529, 547, 579 and 581 ps, so the east taps are 35 to 50 ps late.
- The rule that doubles width and spacing on the trunk was not laid. Every segment of the four trunk nets was routed at the default rule (each is marked ``TAPER`` in 6_final.def). On the east half, crowded by the spine's wiring, the net carries 14.9 fF of coupling against 6.2 fF on the west half (30.2 fF against 18.8 fF in all). The east branch's output comes 16 ps after the west's, 8 ps of it from the root's net and 8 ps in the branch buffer.
- The global router laid the trunk differently from the detailed router. Its guides put the west branch on M4 (142 um) and the east branch on M4 and M6, with detours. The detailed router laid both halves on M6, at 139 um each. So global routing read the east branch 22 ps later than the west, where detailed routing read 16 ps.
- The trees were built on M5's resistance (19.3 ohm/um, ``set_wire_rc -clock -layer M5``). Their leaf nets were routed 18% on M2, 39% on M3 and 28% on M4, at 30.4 ohm/um on average. The upper levels ran at 14.6 ohm/um, mostly on M6 and M7. Trees with long leaf wires therefore came out later than the builder's estimate.
- Clock gates were placed at their enable logic, not at their registers. With the only clock gate cell allowed (ICGx1), a gate that drives tens of microns of wire adds 40 to 55 ps to its registers. These are the score table's gates, which hold 2,672 registers behind tap 3.
- The subtrees below the taps agree within 18 ps on routed wires, from 314 to 332 ps between each tap's output and the mean of its registers. Tap 3's gated registers, spread from 565 to 618 ps, are the exception.

Hold on the hit inputs
----------------------

The worst hit path at revision A is ``hit_tvalid`` to ``u_dispatch.entry_valid[0]`` at FF. Each reading counts the input budget from a reference register, which ``at_mean_arrival clk`` picks from the registers nearest the mean arrival. The readings were repeated in timing sessions on the copy (sign-off's own SPEF in a timing session, the flow's single-corner timing, the flat check, and the routing stage's repair session) and agree with the reports to 0.1 ps.

.. list-table::
   :header-rows: 1

   * - item (FF, ps)
     - sign-off
     - flow timing
     - flat check
     - repair session
   * - reference register
     - score_table[8].offset_word[8] (tap 3, gated)
     - collect_column2.fifo[0].stored[10] (tap 2, gated)
     - a register inside u_lane1 (tap 0)
     - score_table[31].offset_word[0] (tap 3, gated)
   * - reference, early arrival
     - 296.7
     - 291.0
     - 285.8
     - 298.4
   * - capture, late arrival
     - 332.0
     - 323.4
     - 323.4
     - 323.4
   * - data path
     - 52.4
     - 53.3
     - 53.3
     - 53.3
   * - derates on clocks and data
     - 34.2
     - 33.5
     - 33.3
     - 33.9
   * - slack
     - +5.1
     - +8.8
     - +3.6
     - +16.2

- No timer gives pessimism removal on a port path whose budget has a reference pin. The 5% derates therefore act on both whole clock paths, which share only the trunk up to the root, and cost 31 to 32 ps at FF and about twice that at SS. Before hold repair, the 588 hit endpoints read a median of -34 ps at SS and -22 ps at FF in the repair's session. So SS binds.
- The readings differ in their reference. The flat check takes the mean over all 45,763 registers, lanes included, and picks a lane register 5.2 ps earlier than the flow's. The flow's sessions pick their reference when the constraints are read, before any parasitics: at a mean of 196 ps against 313 ps once routed, and on the tree stage's database in the routing stage. Sign-off picks on its own extraction, which also puts the capturing clock 8.5 ps later.
- The worst path of the repair session (+13.5 ps, doc/plan.rst in release 1.2) is a scan hop, ``u_score.pipeline[1].distance_index[1]`` to ``u_score.features[75]/SI``, not the hit path.
- The hit inputs carry 1,023 hold cells on 293 ports, 3.5 per port on average (BUFx2 475, HB4xp67 312, BUFx4 236). 1,005 of them sit ahead of the fan-out to the two skid registers, so no chain is repeated per endpoint. The repair overshoots, though. After it the hit endpoints read a median of +137 ps at SS and +64 ps at FF, where +10 ps was asked. On ``hit_tdata[25]`` the chain adds 82 ps at FF where 39 ps was missing. Why the repair keeps adding cells was not traced.
- The capturing registers lie at the west edge (x 2 to 29 um), all on tap 0. 584 of them are behind the two skid clock gates and four are on a free leaf. Their arrivals are within 1.7 ps of the tap 0 mean.

Slew buffers along the spine
----------------------------

The class "nets along the spine" of the breakdown holds 2,116 cells at revision A. 1,657 of them are design repair (1,656 named after load slew) and 459 are setup repair. No limit is set in the constraints, so the libraries' 320 ps binds. A sample of 20 buffered trees, 145 to 310 um from driver to the farthest load, was routed 20% on M2, 7% on M3, 23% on M4, 5% on M5, 31% on M6 and 13% on M7. That is 23.0 ohm/um and 0.175 fF/um on average, against the estimate's 32.3 ohm/um and 0.173 fF/um.

- Over the whole routed top, nets longer than 100 um (331 nets) ran 88% on M6 and M7, at 13.9 ohm/um. Nets of 20 to 100 um ran at 22.1 ohm/um, and shorter nets at 33.4 ohm/um.
- Fifteen of the twenty sampled nets are driven by INVx1 gates of synthesis. Unbuffered, they read 432 to 788 ps of slew at the placement estimate, and still 382 to 770 ps with M6's resistance. Their wire capacitance (35 to 55 fF) on a weak driver breaks the limit on any layer. Only the five nets from lane outputs met the limit on M6 values, at 248 to 276 ps against 305 to 348 ps with the estimate.
- Design repair left its segments at 55 to 90 ps of slew, with a buffer every 40 to 70 um, far below the limit. Repeating its step from the placement database with M6's values gave 4,462 buffers in place of 5,318.

Not traced: why the hold repair keeps adding cells after the margin is met, why sign-off's extraction puts tap 0's clock path 8.5 ps later than the flow's on nets of equal resistance and capacitance, and which limit made each design repair buffer (the log counts violations by kind only).
