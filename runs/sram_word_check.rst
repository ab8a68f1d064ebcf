SRAM word check
===============

Release 1.1 left three mutants of the top's draw alive that change only the traffic at a position buffer SRAM: ``u_lane6.u_posbuf.write_enable[0]`` stuck at 1 (number 8), the unread count of an empty list in ``u_lane0.u_prefetch`` (9), and ``ce_in`` of ``u_lane5.u_posbuf.u_buffer0.u_ram`` stuck at 1 (14). The extra writes landed on words that had already been read, and the extra reads returned words that nothing used, so no port changed. We added a check of every SRAM access to the testbench instead of touching the design or the draw.

What the clean design does
--------------------------

Before choosing the rule we counted, in each of the 16 SRAM instances, every write and read on every bench run of the clean RTL (Verilator, with ``+sram_traffic``, which prints one line per instance once the traffic has drained). The totals over all instances:

.. list-table::
   :header-rows: 1

   * - run
     - writes
     - reads
     - words of disabled slots
     - first words, and words cut off by a core reset
   * - ``workload``
     - 36,864
     - 33,792
     - 0
     - 3,072
   * - ``mixed``
     - 6,837
     - 6,355
     - 0
     - 482
   * - ``ignore_ready``, seed 3
     - 2,693
     - 2,056
     - 301
     - 336
   * - ``ignore_ready``, seed 13
     - 3,374
     - 2,590
     - 405
     - 379
   * - ``directed``
     - 8,300
     - 7,079
     - 429
     - 792
   * - ``backpressure``, seed 5
     - 2,178
     - 1,139
     - 671
     - 368
   * - ``backpressure``, seed 15
     - 2,232
     - 1,673
     - 196
     - 363
   * - ``resets``, seed 6
     - 3,314
     - 2,092
     - 3
     - 1,219
   * - ``random_start``, seed 7
     - 1,475
     - 948
     - 0
     - 527
   * - ``registers``, seed 8
     - 1,356
     - 1,068
     - 77
     - 211
   * - ``merge``, seed 21
     - 27,634
     - 22,122
     - 112
     - 5,400

So the simple rule, that every word written is read exactly once before it is written again, does not hold for the clean design. The specification explains both exceptions. A slot's first word goes to the head bank as it is written, and the merge loads it from there at the swap, so the SRAM copy is never read (3,072 in ``workload``, one for each list of 12 words). A disabled slot gets ``load_words`` of 0 at the swap, so its list is written and never read. Only the runs that commit settings with slots off show such words. No word was read twice, and no word was read before it was written.

The rule
--------

The position buffer section of doc/plan.rst now states the rule, and the SRAM model (tb/models/fakeram_256x64.sv) checks it at every instance. It keeps one written-and-unread flag per address. A read of an address without the flag fails, and so does a write over a flagged word. A write of a slot's word 0 starts the slot's next list and drops the old list's unread words. That is allowed only if none of that list was read, since an enabled list is read to its end. Once the traffic has drained, a list that was read only in part fails too. The flags clear while ``rst_n`` is low, and nothing is judged before the first reset or after scan shift.

The first version was a checker bound to ``fakeram_256x64`` from the testbench. Sign-off's design check refuses it:

::

    FAIL  design       13 of 14 items passed, 16 s
            fail bench/inside: 1 places where the bench reaches inside the design: tb/pfx_sram_check.sv:91 bind fakeram_256x64

Sign-off also elaborates the RTL with the SRAM model alone, so the checker cannot sit in a file of its own or refer to ``pfx_tb``. It is now a module in the model's file, next to a package through which the testbench passes reset, scan enable and the end of traffic, and collects the failures for its usual ``fail()``. The testbench writes the package at the falling edge, because Verilator never delivered an ``always_comb``'s writes to a package variable. Every user of the model (the bench, sign-off's gate-level runs, the project's own four-state and scan harnesses) gets the check with no file list changed, and a harness that leaves ``core_reset`` set is never judged. The project's scan shift check reads the module headers of each model, so the model comes first in its file and the checker imports the package inside its body. ``make check-scan-lane`` passes, and the four-state checks pass and fail as before.

Results
-------

Both levels with ``signoff run signoff/NAME.toml --only design,bench,coverage,mutants,gatesim -j 6``, on layouts of revision A built in the same tree (``make reva THREADS=6``), passed all five checks on commit 405a002. An earlier pair of runs on commit 4fd0c23, before the model's file was reordered, gave the same counts. The top (build/so_top):

::

    PASS  design       14 of 14 items passed, 16 s
    PASS  bench        15 of 15 items passed, 42 s
    PASS  coverage     3 of 3 items passed, 50 s
    PASS  gatesim      22 of 22 items passed, 189 s
    PASS  mutants      2 of 2 items passed, 881 s

The lane (build/so_lane):

::

    PASS  design       14 of 14 items passed, 10 s
    PASS  coverage     3 of 3 items passed, 36 s
    PASS  bench        14 of 14 items passed, 37 s
    PASS  gatesim      22 of 22 items passed, 241 s
    PASS  mutants      2 of 2 items passed, 241 s

The release column is read from the mutant tables of the release run of commit 8832462 (runs/release_1_1.rst).

.. list-table::
   :header-rows: 1

   * - draw
     - release 1.1
     - with the SRAM word check
   * - top, all modules
     - 27 of 30 caught (8, 9 and 14 survive)
     - 30 of 30 caught (8 and 14 by ``mixed``, 9 by ``backpressure``, seed 15)
   * - top, control logic
     - 19 of 20 caught (96 survives)
     - 20 of 20 caught (96 set aside by rule, another drawn); 19 of 20 in CI on the same commit, where 96 survives
   * - lane, all modules
     - 30 of 30 caught
     - 30 of 30 caught
   * - lane, control logic
     - 20 of 20 caught
     - 20 of 20 caught

The mutated RTL was also run by hand with the mutant applied to every lane (slot 7 alone for number 9). Every run fails on mutants 8 and 14 in the mutated instance, for example ``u_lane6.u_posbuf.u_buffer0.u_ram.u_check: write to address 65, whose word is still unread``. Number 9 fails in lane 0 on ``directed``, ``backpressure`` (seed 5) and ``registers``, with ``read of address 225, which holds no unread word``. Mutant 8 fails ``mixed`` in the simulator too. On the lane's routed netlist, started from all ones, the check counted 1,147 writes and 1,085 reads in ``u_lane0`` on ``mixed`` and passed. With ``we_in`` of that netlist's first SRAM tied to 1 (mutant 8's effect) the same run failed at 4,785 ns with ``write to address 161, whose word is still unread``.

Mutant 96 (``beat_last`` stuck at 0 as the condition of ``fill <= '0``) is still caught by no run. From that beat to the switch the decoder takes no beat and writes no word, and the switch clears the count, so we hold it equivalent. In this run sign-off set it aside by its RAM rule without a proof, but in the release run and in CI on commit 405a002 (the top's function step, 946 s in all for CI, 12 passed) it stayed a survivor, so the control draw is counted as 19 of 20 with 96 listed.

``make ci`` on a clean clone of commit 405a002 with an empty HOME passed (12 passed, 0 failed, 946 s); its top draw caught 30 of 30 in all modules and left 96 alive in control logic. Not run in this record: the other sign-off checks of either level, and revision B.

Full sign-off of commit de286b2
-------------------------------

``make signoff THREADS=8`` on a clean checkout of commit de286b2 with an empty build folder and an empty HOME ran from 00:21:03 to 01:33:12 UTC on 2026-12-24 (4,329 s), with exit status 0:

::

    SIGNOFF PASS pfx_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_lane_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pfx_top_revb: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS pfx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The GDS of the lane and both tops have the sha256 of release 1.1 (846f6481..., 7747c009..., fef8cc24...), every recorded figure of runs/signoff.csv came out the same, and every own check passed with release 1.1's figures (flat timing +30.6/+10.7 ps and +12.3/+10.1 ps). The top's mutant draw caught 30 of 30 in all modules at both revisions and 19 of 20 in control logic, with 96 surviving.
