Supply model of the top
=======================

The top's drop check used to take its sources from 16 um pads on a 30 um checkerboard over the whole block, which no document derived and which is denser than a chip's bump array. The sources now come from the micro-bump array that doc/plan.rst states under Supply: 45 um pitch, round 25 um pads, VDD and VSS in a checkerboard with a VDD bump at (22.5, 22.5) um from the south-west corner. The layout is the routed top of the final sign-off (runs/final_signoff.rst), not rebuilt. The workload gives 126.5 mW at TT, sign-off's default power corner, 115.9 mW of it in the eight lanes.

Runs
----

Both runs read ``build/pfx_top/final.def`` and differ only in ``signoff/pfx_top.power.toml``:

::

    signoff run signoff/pfx_top.toml --only ir -j 4 --out build/signoff_runs/ir_top_0   # commit 66dc3fc, old sources
    python3 scripts/top_bumps.py build/pfx_top/final.def --pitch 45 --size 25 --points 16 \
      --toml signoff/pfx_top.power.toml
    signoff run signoff/pfx_top.toml --only ir -j 4 --out build/signoff_runs/ir_top_1   # commit ee60004

The second run:

::

    PASS  ir           2 of 2 items passed, 465 s
        note: static, with ideal supplies: VDD at the 900 points of power.sources; VSS at the 874 points of power.sources
    drop/VDD  0.39586 % (at most 2), 2.77 mV at clkbuf_leaf_1__08189_ (8.64, 80.19)
    drop/VSS  0.38857 % (at most 2), 2.72 mV at u_lane0 (70.66, 39.186)

.. list-table::
   :header-rows: 1

   * - figure
     - before (ir_top_0)
     - after (ir_top_1)
   * - model
     - 16 um square pads, 30 um checkerboard
     - 25 um round micro-bumps, 45 um checkerboard
   * - pads over the block
     - 57 VDD, 57 VSS
     - 26 VDD, 26 VSS
   * - source points on M9
     - 342 a rail, 3 a strap under a pad
     - 900 VDD and 874 VSS, 1.56 um apart along each strap
   * - VDD drop
     - 0.259% (1.81 mV)
     - 0.396% (2.77 mV)
   * - VSS drop
     - 0.302% (2.11 mV)
     - 0.389% (2.72 mV)
   * - limit
     - 2%
     - 2%

The worst VDD point lies at the west end of the spine, between the die's edge and the VSS bump at (22.5, 67.5), 35 um from the nearest VDD bump. The worst VSS point is a supply pin of ``u_lane0``. The 2% share holds with 1.6 points to spare, so no change to the grid is needed.

Trials
------

The trials below reran sign-off's own ir scripts from ir_top_0 (``ir/VDD.tcl`` and ``ir/VSS.tcl``, same power and resistances) in OpenROAD on a copy of its database, with only the source list replaced. They are estimates beside the sign-off runs, made to back the choices in doc/plan.rst. The same method on the old sources gave 0.26% and 0.30%, as sign-off did.

.. list-table::
   :header-rows: 1

   * - sources
     - pads VDD / VSS
     - VDD drop
     - VSS drop
   * - micro-bumps, VDD at (0, 0)
     - 33 / 32
     - 0.35%
     - 0.35%
   * - micro-bumps, VDD at (22.5, 0)
     - 33 / 32
     - 0.34%
     - 0.38%
   * - micro-bumps, VDD at (0, 22.5)
     - 26 / 26
     - 0.37%
     - 0.39%
   * - micro-bumps, VDD at (11.25, 33.75)
     - 26 / 26
     - 0.40%
     - 0.37%
   * - micro-bumps, VDD at (33, 33)
     - 24 / 24
     - 0.46%
     - 0.41%
   * - micro-bumps, VDD at (33, 10)
     - 24 / 24
     - 0.37%
     - 0.42%
   * - C4, 150 um pitch, 90 um pads
     - 2 / 2
     - 2.32%
     - 3.81%
   * - C4, 130 um pitch, 80 um pads
     - 5 / 5
     - 1.06%
     - 1.80%
   * - no bumps, every M9 strap fed at its north and south ends and every M8 strap at its west and east ends
     - 
     - 0.81%
     - 0.88%

The alignment of the micro-bump array moves the drop by about 0.1 point, so the block needs no particular alignment. A C4 array depends on where its few bumps fall and fails the share at 150 um. The mesh itself is strong enough to be fed from its edges alone.

Layout tool
-----------

``make DESIGN=pfx_top top-ir THREADS=4`` does not serve here: ``make -n`` shows that it would synthesize, floorplan and place the top again, and it analyses the placed database by default. Its script ``flow/top/ir.tcl`` was run by hand on the routed database instead, in a results folder of its own:

::

    IR_STAGE=6_final make DESIGN=pfx_top pnr-script SCRIPT=flow/top/ir.tcl THREADS=4 \
      RESULTS_DIR=build/supply_helper/flow_ir REPORTS_DIR=build/supply_helper/flow_ir/reports \
      LOG_DIR=build/supply_helper/flow_ir/logs

with ``6_final.odb`` and the ``bumps_*.vsrc`` files of ``top_bumps.py --vsrc`` in that folder. It reads 1.12% (VDD) and 1.18% (VSS) with the new sources and 1.04% and 1.02% with the old ones, at its own estimate of 29.2 mW. Its worst points lie in the spine at x = 503 um and move by under 1 mV with the sources, so that drop arises below the mesh, at the tool's own power and resistances, and is not comparable with sign-off.

Revision B and bad inputs
-------------------------

Revision B is not routed yet. On the placed and clock-tree DEF of its build (``build/pfx_top_revb/4_cts.def``, die 559.764 x 168.480 um, M9 straps up to y = 167.949 um) the script wrote its own file with 26 VDD and 26 VSS pads, 888 and 859 points. Its drop has not been run.

The script stops with exit code 1 and writes no file on each of these inputs:

::

    top_bumps: build/supply_helper/no_m9.def: no vertical M9 straps on VDD         # final.def with every M9 shape removed
    top_bumps: the VSS pad at (22.500, 67.500) lies over no VSS strap on M9        # --size 6, narrower than the strap pitch
    top_bumps: the pad must be smaller than the pitch, and points at least 1        # --size 50

Not checked
-----------

- The pads, the V9 arrays under them and the chip's supply above them are taken as ideal.
- Current per bump (about 7 mA) is not judged against a bump's limit, and the chip's real bump map is not known.
- The lane's own drop (0.08%, runs/final_signoff.rst) is unchanged, since the lanes' pins are not sources here.
