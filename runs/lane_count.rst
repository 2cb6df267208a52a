Lane count at the first synthesis
=================================

``LANES`` is the sizing parameter of the design, 2 or 3. Both values were
synthesized with the same flow settings (``make synth``, the second with
``VERILOG_TOP_PARAMS="LANES 3"``) on the first full RTL, and the cell counts
read from the Yosys statistics of ``1_2_yosys.v``. Buffers and tie cells are
left out, because the floorplan stage removes the synthesis buffers.

.. list-table::
   :header-rows: 1

   * - LANES
     - All cells
     - Buffers and ties
     - Logic cells
     - Flip-flops
   * - 2
     - 110,097
     - 56,968
     - 53,129
     - 9,699
   * - 3
     - 147,311
     - 76,141
     - 71,170
     - 12,461

Two lanes come nearest the planned 32,000 cells, so ``LANES`` stays at 2. A
third lane would not shorten the 16QAM drain either, because the soft-bit port
is then the limit (plan, Throughput).

Both counts are well above the plan. A lane alone is about 18,000 cells after
this synthesis, against 7,000 planned, and the scheduler's two 17-entry
descriptor queues hold about 2,000 flip-flops that the plan did not count. The
design therefore stays over its planned size; the run table and the README
carry this as an open point.
