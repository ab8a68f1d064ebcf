ECO1, first layouts
===================

ECO1 was laid on the working build's released tops (release 1.4's netlists and layouts, rebuilt from commit 13c078f) with ``make DESIGN=pfx_top ECO=eco1 [REVISION=b] level``, on commits a192dea to 4f7af46 and their working trees, on 2026-12-24 from 22:22 to 23:42 UTC. Trials 2, 3, 4 and 6 ran in folders of their own (``RESULTS_DIR=build/try<N>_eco1``) at revision A, and sign-off ran with ``--only`` on them. The ECO stage takes about 90 s, and the level with fill, GDS, views and the equivalence job about 3 minutes. Slack is the flow's unless the row says sign-off. The read path is ``make top-read-path`` on the final parasitics at SS, from ``u_reg_bridge.access_address`` to ``u_config.read_data``, which reads +154.9 ps on revision A's released top.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - new cells
     - sign-off, failing checks
     - read path
   * - 1, commit a192dea
     - cones copied from the resynthesized netlist, groups by place, new flops on the nearest ungated leaf and in the nearest chain
     - 179
     - parasitics (64 loaded nets partial), electrical (9 pins over the 320 ps slew limit, worst 749 ps), power and ir (the parasitics name new registers that the netlist does not have), frozen (an unused exception for fill cells)
     - +146.7 ps
   * - 2
     - decodes read ``access_address`` behind its first inverter, and the wires of the 62 released nets with other pins taken up before routing
     - 187
     - parasitics and electrical as trial 1
     - +148.1 ps
   * - 3
     - register names with escaped brackets, as the release keeps them; the decodes read the strongest copy behind the inverter, and their flops take another clock leaf than the address register's
     - 187
     - electrical (27 pins over at SS, worst 737 ps at a new reset inverter's input); parasitics, frozen, slack and power pass
     - +153.8 ps
   * - 4
     - each group reads the core reset behind its first inverter from the nearest tree net, through x1 copies
     - 194
     - electrical (18 pins over at SS, worst 385 ps, at the counter's gates that ``end_stage[1]`` drives across 70 um); parasitics, frozen and slack pass, setup +44.9 ps, hold +13.3 ps
     - +154.6 ps
   * - 5, commit e7456fd, both revisions
     - a register output that several gates of another group read is buffered once in that group
     - 197
     - electrical (6 pins over at SS, worst 362 ps at A and 372 ps at B, at the far ends of the stage nets); every other check of the design passes (below)
     - +154.6 ps
   * - 6, commit 4f7af46
     - a new register that drives a net to another group is the strong scan flop, SDFHx4
     - 197
     - none of parasitics, electrical, slack and frozen (the groups run)
     - +154.6 ps

Causes
------

Trial 1's failures had two causes. The ECO stage created the new registers under their names from synthesis, with plain brackets, where the released database keeps every register's brackets escaped. Sign-off's extraction then wrote nodes of the new registers that its timer could not find, so every net that touches a new register read as partial, and power and drop stopped. Taking up the touched nets' wires (trial 2) changed nothing, and escaping the names (trial 3) mended parasitics, power and drop. We keep the rerouting of touched released nets, since the router otherwise keeps their old wires.

The slew misses came from fan-out that synthesis sized for the whole change. Its reset inverters (INVx6) were copied into every group and hung on the few long nets of the reset register's own polarity, and the counter's eight flops read ``end_stage[1]`` and ``start_stage[1]`` straight from the stage registers, 70 to 85 um away. The groups now read the reset from the nearest net of the released tree behind its inverter, through x1 copies (trial 4), and a stage register that several gates of another group read drives one buffer there (trial 5).

Read path
---------

Trial 1 took 8.2 ps from the read path: the new decodes loaded ``access_address[8]``'s own output (5.0 to 6.1 fF, +4.7 ps at the flop) and its clock leaf (+1.9 ps). Reading behind the first inverter (trial 2) still loaded that inverter's net (4.9 to 6.7 fF, +3.0 ps). From trial 3 on, each decode reads the strongest copy behind the inverter, and the decode flops take another leaf, which leaves 0.3 to 1.1 ps.

Full sign-off of trial 5
------------------------

Trial 5 was signed off in full at both revisions in the working build (``signoff run signoff/pfx_top[_revb]_eco1.toml -j 5``, 23:15 to 00:10 UTC, side by side). Apart from the slew misses that trial 6 mends, its failures belong to the working build: its lanes had no sign-off report of the same GDS (levels, and power and ir at revision B, which read the lane's power from that report) and ``runs/signoff.csv`` had no row of the new levels (record). At revision A, power without the lanes' reports was the top's own, 10.19 mW.

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - checks passed
     - 28
     - 26
   * - setup, hold at sign-off
     - +44.5 ps, +13.3 ps
     - +50.7 ps, +13.6 ps
   * - clock skew, port skew
     - 30.2 ps, 13.5 ps
     - 44.1 ps, 7.1 ps
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 366, 0, 0, 0; 950
     - 237, 0, 0, 0; 627
   * - bench and gatesim, with the status run
     - 16 of 16, 24 of 24
     - 16 of 16, 24 of 24
   * - mutants
     - 49 caught, 2 equivalent, 1 survivor (number 96, the released top's, held equivalent)
     - the same draw and verdicts
   * - DRC at the default draw
     - pass (3,300 s)
     - pass (3,119 s)

The draw of the ECO1 level holds three mutants of the change (``access_identifier`` stuck at 1, an address bit of its decode stuck at 1, and ``idle`` stuck at 1), and the testbench catches each. The rest of the draw and its single survivor are the released top's, since the draw follows each expression's own text.
