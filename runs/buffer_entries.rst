Buffer size from the first synthesis
====================================

The specification sizes the block at about 285,000 placed instances and lets
``BUFFER_ENTRIES`` take any value from 24 to 64, with the value set from the
first synthesis so that the placed count comes nearest to that figure.

The first synthesis (run ``first_synthesis``) counted about 830 cells per
buffer entry on top of a fixed part of about 60,000 cells per partition. Most
of the fixed part is storage that the specification sets: the response queue
(4,096 bits), the demand table (3,584), the fill queue (2,048), the gearbox
registers and the degree table.

.. list-table::
   :header-rows: 1

   * - ``BUFFER_ENTRIES``
     - Partition cells (synthesis)
     - Placed instances, four partitions and the top (estimate)
   * - 64
     - 112,777
     - about 580,000
   * - 32
     - 86,494
     - about 450,000
   * - 24
     - 79,763
     - about 420,000

Placed counts are scaled from the placed partition at 64 entries (133,752
cells and 3,326 taps) and the placed top (23,530 cells and 6,147 taps).

We set ``CHANNEL_BUFFER_ENTRIES`` in ``pf_pkg`` to 24, the nearest value in
the range. The block stays about 47% above the specification's size, so the
size figure is listed as a miss in ``signoff/pending``. A partition of 24
entries also stays well inside the 110,000 synthesized cells that one
sign-off level fits on this machine, which 64 entries would exceed.

The testbench runs at 24 and at 64 entries, and the workload's throughput
figure is the same at both (``bench_demands_per_kcycle`` 1000).
