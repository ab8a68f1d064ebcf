Testbench first runs
====================

The testbench was written from the interface note and first run on the RTL of commit 1a13202 with ``signoff run signoff/pfx_top.toml --only design,bench``. Seven of its ten runs passed and three failed on the design.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - cause
   * - ``workload``
     - 7,158 to 7,221 merged per 1,000 cycles, goal 7,800
     - see below
   * - ``directed``
     - 3 to 6 idle cycles at a document switch, budget 2
     - a list whose next register ran empty was refilled in a cycle of its own, which held back every pop
   * - ``random_start``
     - assertion ``ports_after_logic`` fired at the first edge
     - the assertion judged the random power-up state before any reset

Fixes
-----

The lane's heap gained comparators of each list's third position against the other lists' next positions, so a refill shares the pop's cycle (see the lane RTL record). The directed run then measured at most 2 idle cycles on every switch. The reset assertion is now judged only while the raw reset is high.

The workload stayed at 7,225 to 7,361. Counting pops inside the measurement window showed each lane waiting 125 to 256 cycles for its first document to be sent and decoded, and 0.993 positions per lane and cycle after that. The bench opened its window at the first beat sent, while the specification measures over the window in which every lane has a document queued, so the start-up was counted against the design. The window was moved to the specification's definition.
