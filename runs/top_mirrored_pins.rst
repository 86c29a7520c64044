Mirrored partitions off track
=============================

The first top floorplan stopped when it placed ``u_channel2``, the first
mirrored copy:

.. code-block:: text

   [INFO MPL-0035] Macro u_channel1 placed. ... Orientation R0
   [ERROR MPL-0005] Couldn't align pin u_channel2/cxl_s2m0_data[450] from the
                    RightWayOnGridOnly layer M6 with the track-grid.

A partition pin sits on a partition track, at ``offset + k * pitch`` from
the partition's die edge. Mirroring about the x axis moves it to
``H - offset - k * pitch``, so a mirrored copy needs its y position to meet
``y + H = 2 * offset`` modulo the pitch on each layer. With the kit's
tracks that is 24 nm modulo 48 on M4 and 32 nm modulo 64 on M6. The two
differ by 8 nm modulo 16 nm, the common step of both pitches, so no y puts
both layers on track.

The fix moves the M6 tracks of both levels to an offset of 20 nm
(``flow/lib/tracks.tcl``). The conditions become 24 modulo 48 and 40 modulo
64, which agree modulo 16, and ``place_macro`` then finds a position within
one pitch for every copy.

.. list-table::
   :header-rows: 1

   * - M6 track offset
     - Copies on track
   * - 16 nm (kit)
     - ``u_channel0``, ``u_channel1``; stop at ``u_channel2``
   * - 20 nm
     - all four

The partition was placed again with the new tracks before its views were
written for the top.
