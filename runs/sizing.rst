Sizing of the quadrant: NUM_COLLECTORS
======================================

The number of collector units per quadrant moves the block's size most, and the
requirements accept 2 or 3 after trial synthesis. We synthesized the quadrant with
the project's synthesis script at both settings, for both revisions, at commit
af047f0 (the figures include the 16 bank macros).

.. list-table::
   :header-rows: 1

   * - revision
     - collectors
     - quadrant cells
     - flops
     - block cells (4 quadrants, SFU partition, top)
   * - base
     - 3
     - 89,502
     - 22,109
     - about 384,600
   * - base
     - 2
     - 81,012
     - 18,945
     - about 350,600
   * - final
     - 3
     - 95,514
     - 24,257
     - about 408,600
   * - final
     - 2
     - 86,934
     - 21,090
     - about 374,300

The block figure adds the SFU partition (20,681 cells) and the top's own logic
(5,937 cells) from the first synthesis of every level. The plan estimates 75,000
cells a quadrant and 347,000 for the block.

We set ``NUM_COLLECTORS`` to 2. It gives the nearest quadrant (81,012 against
75,000, where 3 gives 89,502) and the nearest block (about 350,600 against
347,000). Both settings fit one sign-off run per level.

The requirements tie this choice to the throughput floor, which drops from 90% to
75% of the issue bound at 2 collectors. The locked workload goals still ask for 90,
so the workload figures are judged against 90 by sign-off and against 75 by the
requirements. A smoke run of the quadrant before the testbench existed gave about 79%
of the ALU issue bound at 2 collectors and about 86% at 3. The testbench's workload
run gives the figures that count.
