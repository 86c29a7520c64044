Equivalence of the netlists with the RTL
========================================

We proved the synthesis netlist and the layout netlists of each level equal
to a reference written from the RTL. At the partition these are the netlist
written from its clock-tree database and the final netlist that the flow
writes after routing and fill. At the top it is the netlist written from the
placed database, because the top's clock stage is older than its current
synthesis. Taps, fillers and decaps are left out of the layout netlists. The SRAMs and, at the
top, the four partitions are compared at their pins.

Both designs start from a reset held for 16 core cycles (``rst_core_n`` and
``cxl_rst_n`` in the partition, ``rst_core_n`` and ``ahb_hresetn`` at the
top), with ``scan_en`` and ``scan_mode`` held at 0. Registers are matched by
behaviour, not by name. ``scan_out`` is removed from the reference and from a
copy of each netlist, because the layout stitches the chains into it. The
checks run with ``make equivalence-pf_channel`` and
``make equivalence-menkalinan_pf``, and ``STAGE`` selects the netlist.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Netlist
     - Result
     - Wall time
     - Peak memory
     - Outputs and box pins compared
   * - ``pf_channel``
     - synthesis (80,720 cells)
     - equivalent
     - 36 s
     - 2.2 GB
     - 807 and 826
   * - ``pf_channel``
     - clock stage
     - equivalent
     - 63 s
     - 2.1 GB
     - 807 and 826
   * - ``pf_channel``
     - final, routed and filled
     - equivalent
     - 39 s
     - 2.1 GB
     - 807 and 826
   * - ``menkalinan_pf``
     - synthesis (13,040 cells)
     - equivalent
     - 7 s
     - 0.6 GB
     - 2,863 and 5,623
   * - ``menkalinan_pf``
     - placement
     - equivalent
     - 8 s
     - 0.6 GB
     - 2,863 and 5,623

The checks ran at 4 threads. Writing the reference and the job adds about
3 s, and writing a layout netlist from its database about 1 s.

The RTL of the partition holds 20,740 register bits and its netlist 20,686.
Synthesis removed 54 bits that nothing reads (``u_shared_if.queue_older``
bit 0 of each entry and ``u_shared_if.response_data[63:14]``), so they have
no partner and are not compared.

Settings that the proofs needed
-------------------------------

- **Reset.** The first partition run named no reset and ended without an
  answer after 5.5 minutes. The netlist could start in states that the RTL
  never reaches, so no relation between the registers was found. Both
  designs now start from the reset above.
- **Clock glitches.** The RTL has several clocks (the shift muxes, the /4
  divider and the link-down gates). With glitch checks on clocks and resets
  enabled, the top ended at once without an answer. Glitches and clock
  crossings are left to timing sign-off and the crossing check.
- **Unknown values.** The partition RTL reads past the end of its 24-entry
  buffer and 12-entry tracker arrays (``pf_buffer.sv`` lines 77, 210, 211
  and 265). Simulation gives x there and synthesis may return any value, so
  at the partition an x of the RTL may stand for any value. The top reads
  no unknown value and keeps the strict rule, under which the netlist must
  agree for every value of an x.

The partition's synthesis netlist needed the last two settings together, as
these runs with the reset named show. The three runs without an answer
were stopped.

.. list-table::
   :header-rows: 1

   * - Glitch checks
     - Unknown values of the RTL
     - Result
   * - on
     - strict
     - no answer after 44 minutes
   * - on
     - any value
     - no answer after 9 minutes
   * - off
     - strict
     - no answer after 37 minutes
   * - off
     - any value
     - equivalent in 46 s

Synthesis now writes its inner stages for the equivalence checker. A
synthesis of each level with the stages, run into ``build/equiv/``, gave a
netlist byte-equal to the one in ``build/<level>/synth/``, so the stages do
not change the netlist.

A netlist with one gate changed
-------------------------------

Each job was run on a copy of a layout netlist with one gate changed.

.. list-table::
   :header-rows: 1

   * - Level
     - Change
     - Result
     - Wall time
   * - ``menkalinan_pf``
     - ``_15229_`` AND2 made OR2
     - not equivalent at ``u_accuracy.u_accuracy_ram.u_macro.addr_in[1]``,
       48 cycles after reset
     - 73 s
   * - ``pf_channel``
     - ``_125932_`` AND2 made OR2, before ``u_host_if.host_rsp_valid``
     - not equivalent at ``host_rsp_valid``, 42 cycles after reset
     - 611 s
   * - ``pf_channel``
     - ``_104784_`` NOR2 made NAND2
     - no answer within the 1,800 s budget
     - 1,800 s

Every one of these failed the make target. The last one shows that a real
fault can end without an answer, which fails like a difference. A failing
run also takes far longer than a passing one at the partition. The
checker's verdict lines are kept in ``tools/equivalence/verdicts.txt``.

Not checked
-----------

- Scan shift and the scan outputs, which the scan shift simulation covers.
- Glitches on clocks and resets, and clock crossings.
- The values that the partition returns for reads past the end of its
  arrays.
- The top's clock stage, which is older than the current synthesis, and
  the top's final netlist, which the flow does not write yet.
