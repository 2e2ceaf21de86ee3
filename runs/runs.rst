Runs
====

One row per run that reached a stage. Slacks are at slow_1p08V_125C in func
with 5% OCV and 0.25 ns setup uncertainty unless a note says otherwise. Hold
is not judged before the clock tree.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (mm2)
     - record
   * - S1
     - synthesis, depths 8 to 16
     - +0.99 (ideal clocks, no wires)
     - 0
     - not judged
     - n/a
     - n/a
     - 0.43 (depth 8)
     - Trial synthesis and transmit FIFO depth
   * - P1
     - detailed placement
     - +0.845 (every path but tx_data); -8.316 on tx_data
     - 0; -166.3 on tx_data
     - not judged
     - n/a
     - n/a
     - 0.461, utilization 31.0%
     - First placement
