First synthesis
===============

The first synthesis of the partition, at ``BUFFER_ENTRIES`` = 64 and with
the partition's functional constraints, gives almost twice the plan's
estimate, and synthesis puts the clock 214 ps out of reach before layout.
The top, with ``pf_channel`` as a black box and without the partition's
views, is on the plan. With the placed partition's views the top comes to
13,010 cells.

The synthesis log lines are kept in ``tools/logs/first_synthesis.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Plan
     - Synthesized cells
     - Registers
     - Standard-cell area
   * - ``pf_channel`` (64 entries)
     - 60,000
     - 112,777
     - 24,940
     - 16,088 um2
   * - ``pf_channel`` (32 entries)
     -
     - 86,494
     - 21,404
     - 12,708 um2
   * - ``pf_channel`` (24 entries)
     -
     - 79,763
     - 20,660
     - 11,912 um2
   * - ``menkalinan_pf``
     - 12,000
     - 12,210
     - 2,734
     - 1,711 um2

The partition's registers are mostly storage that the specification fixes:
the response queue data (4,096 bits), the demand table (3,584), the buffer
tags (2,944 at 64 entries), the buffer slot data (2,048), the tracker
(2,305 at 32 entries), the host and gearbox data registers (2,560) and the
degree table (768). The netlist holds 25,982 inverters, and 21,440 of the
24,940 flop outputs feed one: the kit's flops have only a QN output, and
registers keep their polarity, so most flops need an inverter behind them.
The count falls by about 830 cells per buffer entry.

Placement adds a fifth (scan swap in place, port buffers, repair buffers
and taps): the placed partition holds 137,236 instances. Four partitions
and the top therefore come to about 580,000 placed instances at 64 entries
and about 420,000 at 24, against the target of 285,000. That target would
need about 52,000 synthesized cells per partition, which no entry count in
the accepted range gives. The partition is also just over the 110,000
synthesized cells that one sign-off level fits at 64 entries, and under it
at 32 or fewer.

The 24 and 32 entry figures come from trial syntheses of the same RTL with
the parameter overridden; they were not placed.
