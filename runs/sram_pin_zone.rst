Straps clear of the SRAMs' pin edges
====================================

Release 1.0 left both tops SIGNOFF OPEN on ``rule/M4.S.2``. The markers lay at the west SRAM of every lane (``u_posbuf.u_buffer0.u_ram``, mirrored, pin edge at x = 16.720 um of the lane): the lane's VSS strap at x = 16.600 to 16.720 um ran along the whole pin column, and its M4 to M5 via landings onto the SRAM's VSS bars, at x = 16.613 to 16.659 um, faced the router's pin-access wires from x = 16.696 um, 37 nm away against 40 nm. Both shapes are the lane's own metal. The lane's sign-off drops markers on a black box's pins, so only the top showed them. The strap pattern (offset 1.0 um, pitch 2.16 um) knew nothing of the SRAMs.

Change
------

Commit 564dd40 places the strap pairs from the SRAMs' pin edges, clear of a pin-access zone of 0.075 um into each SRAM and its 1.08 um halo out of it (doc/plan.rst, Straps at the SRAMs' pin edges). ``flow/pfx_lane/pdn.tcl`` computes the offset and checks the straps as built:

::

    pdn: strap pairs start at 0.627 um modulo 2.16 um, 0.107 um of slack either side, offset 0.147 um
    pdn: 122 M5 straps, none in the pin-access zones of 2 SRAMs

Both revisions were built again from the changed grid with ``make all THREADS=8`` at commit 564dd40 (revision B as the ECO on the new revision A).

Checks on those layouts
-----------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.0 grid
     - new grid
   * - strap edge nearest each SRAM pin edge (``make check-floorplan``)
     - 0.000 um (west), 0.334 um (east)
     - 0.661 um at both, both revisions
   * - vias on each SRAM supply bar, fewest
     - 7
     - 8
   * - M4 gaps under 40 nm at the SRAMs, as drawn in the lane's GDS
     - 9
     - 0, both revisions
   * - lane straps joined by the top's stacks (``make top-check``)
     - 960 of 960
     - 976 of 976 (revision A), 976 of 976 (revision B)
   * - V5 cuts of the top on the lanes' straps
     - 38,880
     - 39,528 (revision A), 38,796 (revision B)

The gaps under 40 nm were counted by the project's SRAM abstract check, run by hand on each lane GDS before that check was retired (``scripts/sram_abstract_spacing.py`` of commit 564dd40). ``make check-floorplan`` fails on ``tests/cases/grid_offset.def`` (the release 1.0 grid: 55 vias and the VSS strap in the west zone, the VDD and VSS straps in the east halo) and on the same case with one bar's vias taken out.

``runs/pictures/pfx_lane_pin_edge_1_0.png`` and ``pfx_lane_pin_edge_1_1.png`` show M4 and M5 at the west SRAM's pin edge (x = 14.5 to 19.5 um, y = 0 to 5 um of the routed lane), before and after: the strap pair over the pin column has moved 0.85 um into the SRAM, and the next pair stands beyond the halo.

Flow timing at the end of the layout (6_final, the layout tool's own report, setup at SS and hold at FF):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0 grid
     - new grid
   * - lane, revision A
     - +30.0 ps, +10.1 ps
     - +30.5 ps, +10.7 ps
   * - top, revision A
     - +19.5 ps, +9.7 ps
     - +17.9 ps, +12.0 ps
   * - lane, revision B
     - not rebuilt this time
     - +33.7 ps, +10.9 ps
   * - top, revision B
     - not rebuilt this time
     - +18.5 ps, +20.1 ps

The release 1.0 grid column of revision A comes from rebuilding commit 250c7ca in the same session. Sign-off's slack, drop and flat timing of both revisions are in runs/release_1_1.rst against release 1.0.

Further DRC draws of the tops
-----------------------------

On the layouts above (top GDS of revision A sha256 96fd7299..., revision B ed8cf0a9...; the lane's 846f6481...), one folder each:

.. list-table::
   :header-rows: 1

   * - top, seed
     - command
     - windows
     - deck time
     - M4.S.2 markers (release 1.0)
     - verdict
   * - revision A, 2
     - ``signoff run signoff/pfx_top.toml --only drc --seed 2 -j 5 --out build/signoff_runs/drc_top_s2``
     - 202 of 1008
     - 2955 s
     - 0 (16)
     - PASS, 3 of 3 items
   * - revision A, 3
     - ``signoff run signoff/pfx_top.toml --only drc --seed 3 -j 5 --out build/signoff_runs/drc_top_s3``
     - 202 of 1008
     - 2980 s
     - 0 (2)
     - PASS, 3 of 3 items
   * - revision B, 2
     - ``signoff run signoff/pfx_top_revb.toml --only drc --seed 2 -j 5 --out build/signoff_runs/drc_top_revb_s2``
     - 191 of 952
     - 2847 s
     - 0 (not drawn before)
     - PASS, 3 of 3 items

The three ran side by side. Each said "nothing fails under the pending row ... remove the row if its fault is mended". No M4.S.2 line stands in any of the three deck reports (``violations.txt``, which lists every marker before sign-off sets the stock classes aside); the other markers lie in the 13 rules that stock blocks break too. ``make drc-draws`` runs the same three draws.

Retired
-------

With no M4.S.2 marker left, the ``tool:`` rows ``pfx_top:drc:rule/M4.S.2`` and ``pfx_top_revb:drc:rule/M4.S.2`` were taken out of signoff/pending, which then held no row and was removed. ``make check-sram-abstract``, ``check-sram-abstract-revb`` and their planted cases went with them: they held the markers to the SRAM abstract's own gaps, and have no marker and no row left to stand in for. The default draws of both tops are in runs/release_1_1.rst.
