Spare cells and ECO2, first layouts
===================================

The spare groups and ECO2 were laid on the working build of release 1.5 (the six released levels and the ECO1 tops of commit 58401d1, rebuilt only where a stage's inputs changed), with ``make DESIGN=pfx_top ECO=eco1 [REVISION=b] level`` and ``make DESIGN=pfx_top ECO=eco2 [REVISION=b] level``, on commits cf0ca8d to 5a54d87, on 2026-12-25 from 04:50 to 07:20 UTC. The ECO1 stage with its spare stage takes about 3 minutes a revision, and ECO2's stage about 1 minute. Sign-off ran in folders of its own, at 4 or 5 cores, two tops side by side.

Spare placement
---------------

The first placer took its room from the fill cells of the ECO1 stage's output, and found none. The ECO stage's incremental placement removes every filler, and the final stage lays them again, so the placer now takes a row's room as the row less its cells and the lanes' keep-outs.

.. list-table::
   :header-rows: 1

   * - trial
     - planned spread of a group
     - groups, pitch
     - spare cells
     - farthest cell from its centre, A / B
     - worst reach, A / B (``make check-spares``)
   * - 1
     - 5 um
     - 18, 31.0 um
     - 684
     - 5.2 / 8.6 um
     - 21.7 / 25.3 um, B fails
   * - 2, commit cf0ca8d
     - 6 um
     - 19, 29.4 um
     - 722
     - 4.5 / 8.3 um
     - 20.9 / 24.5 um

At revision B the spine is crowded near groups 12 and 13, and their flops took room at the spine's south edge, 8 um from the group's centre. A site at the north edge between those groups then reached the second flop at 25.29 um:

::

    FAIL ROW_350 site 7468 (403.839, 95.175 um) in the spine reaches 25.287 um, over 25 um, with flops 1 of 2 within 25 um

A planned spread of 6 um gives one more group, and both revisions then meet the rule, at B by 0.5 um. The binding kind is the flops at B and the two-input gates at A.

ECO1 with spares, sign-off
--------------------------

Before the full runs, ``signoff run signoff/pfx_top_eco1.toml --only equiv,rtl,structure`` on revision A's top with spares passed with no new setting: structure 7 of 7 (the spares' open outputs and tied inputs need no ``[[allow]]``), equiv 6 of 6, rtl 7 of 7 with 144 of 24,806 compare points on random runs, as before.

The full runs on commit cf0ca8d's layouts passed 30 checks at each revision and failed only ``record``, which compares the figures with release 1.5's rows of runs/signoff.csv:

::

    FAIL  record       17 of 18 items passed, 0 s
            fail excepted_endpoints: 17473, recorded as 17397 (within 0.02)

The 76 further excepted endpoints are two for each of the 38 spare flops, which sit on the scan enable's exception like every flop; which two pins of each the count takes was not traced. The release run records the new figures.

.. list-table::
   :header-rows: 1

   * - figure
     - ``pfx_top_eco1``, release 1.5
     - with spares
     - ``pfx_top_revb_eco1``, release 1.5
     - with spares
   * - setup, hold
     - +44.7, +13.3 ps
     - +45.2, +13.3 ps
     - +48.4, +13.6 ps
     - +47.6, +12.4 ps
   * - clock skew
     - 30.2 ps
     - 30.1 ps
     - 44.1 ps
     - 44.1 ps
   * - cells added
     - 362 (197 the change, 165 hold)
     - 1,114 (722 spares, 197, 195 hold)
     - 239 (197, 42)
     - 961 (722, 197, 42)
   * - nets rerouted
     - 894
     - 1,654
     - 615
     - 1,043
   * - power, static drop
     - 125.52 mW, 0.38%
     - 125.58 mW, 0.38%
     - 125.76 mW, 0.38%
     - 125.81 mW, 0.38%
   * - flat timing (own check)
     - +37.5, +10.7 ps
     - +37.5, +10.7 ps
     - +35.2, +12.0 ps
     - +35.2, +12.0 ps
   * - read path
     - +154.3 ps
     - +152.7 ps
     - +129.4 ps
     - +129.2 ps

The ECO1 stage itself is release 1.5's and gives the same 165 and 42 hold buffers. At revision A the spare stage's routing of the 75 nets that gained a pin, most of them clock leaves, took hold to +2.6 ps at the flow's extraction, and its repair added 30 hold buffers back to the 10 ps margin. Revision B needed none. The nets rerouted grow by the spares' own tie and scan nets, the clock leaves, scan enables and scan inputs that gained a pin, the hold buffers' nets and the router's neighbours. ECO2's way of routing, which leaves every cell in place, was not tried on ECO1, whose hold repair must add cells.

ECO2
----

``scripts/spare_map.py`` took the 12 gates from groups 17 and 18 at both revisions. Each select's AND2 stands about 17 um from its driver and 12 to 16 um from its loads. The first sign-off of the frozen layers, with M1 in the list, failed on the V1 cuts of the new connections:

::

    FAIL  frozen       8 of 9 items passed, 75 s
            fail layer/M1: 42 changes: _05458_ (VIA12 new at 543.942 87.561), _05459_ (VIA12 new at 543.618 87.561), ...

Every input and output pin of an ASAP7 cell is on M1, so a metal-only change reaches it through a new V1 cut with its M1 landing. The check counts the cut as an M1 change. The NETS section holds no M1 wire, and ``make check-eco2-wires`` shows no M1 wire added or removed, so the configurations keep V7, M8, V8 and M9 and say why M1 is not among them.

With ``layers = ["V7", "M8", "V8", "M9"]`` the full runs on commit 5a54d87's ECO2 layouts passed 30 checks at each revision and failed only ``record``, since runs/signoff.csv has no row for the ECO2 levels:

::

    PASS  frozen       8 of 8 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 1441 s
    PASS  mutants      2 of 2 items passed, 2992 s
            note: survivor 96 (control): .../eco2/rtl/pfx_decoder.sv:294: u_lane3.u_decoder.beat_last stuck at 0 ...
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for pfx_top_revb_eco2: run once with --record, and commit it

.. list-table::
   :header-rows: 1

   * - figure
     - ``pfx_top_eco2``
     - ``pfx_top_revb_eco2``
   * - setup, hold (ECO1 top)
     - +44.5, +13.3 ps (+45.2, +13.3)
     - +48.1, +12.4 ps (+47.6, +12.4)
   * - score path through a select, before and after
     - +157.1, +101.3 ps
     - +107.6, +52.4 ps
   * - read path, before and after
     - +152.7, +152.7 ps
     - +129.2, +129.2 ps
   * - clock skew
     - 29.9 ps
     - 44.2 ps
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets touched, rerouted
     - 46, 49
     - 46, 48
   * - power, static drop
     - 125.58 mW, 0.38%
     - 125.81 mW, 0.38%

The mutant that survives is the released top's number 96, which we hold equivalent (runs/sram_word_check.rst), and the ECO1 runs keep it too. The own checks (``make checks-eco1 checks-eco2``) pass at both revisions: scan shift through 35 chains and 45,892 flops, flat timing as the ECO1 tops, taps 14.1 and 18.2 ps apart, 587 pins as in the released tops, and the wire check with its five planted cases.

A clean checkout of commit 0958da2 passed CI's 30 steps, the ECO2 sources, the stale ECO2 patch and the ECO2 testbench among them, in 1,055 s, with CI at 4 and 3 cores while two sign-off runs took 9 of the 15, and a clean checkout of commit fea0789 passed the same 30 steps in 662 s on an otherwise idle machine.

Clean build
-----------

A clean checkout with an empty build folder and an empty HOME ran ``make all THREADS=8``, ``make power-sources`` and ``make signoff-checks`` without the sign-off command, from 07:15 to 08:54 UTC. The first build, of commit f0dc25e, stopped at ECO2's equivalence job:

::

    ERROR: [SV-001] cannot read build/eco2/rtl/pfx_pkg.sv

ECO2's layout reads the ECO1 netlist and not the resynthesized one, so nothing had made the patched copy. Commit 4cb0f91 makes the ECO2 level synthesize the copy, which sign-off compares anyway, and gives the proof the copy as an input. From there the same folder built the rest, regenerated the supply sources unchanged and passed every own check (exit 0). Its GDS files equal the working build's at all four ECO tops, so the sign-off figures above hold for a clean build, and the six released levels' GDS equal release 1.4's (846f6481..., 758c2e62..., 3b17ddbf..., 3aedb90d..., f92c538b..., 58c3fbf1...). The spare check read the same worst reach, 20.943 um and 24.464 um.

Not run
-------

The lanes, the released tops and the grade were not signed off again in this work, since none of their inputs changed. Release 1.6's run signed off all ten levels from a clean checkout (runs/release_1_6.rst).
