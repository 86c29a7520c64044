Gate-level workload run of the routed partition
===============================================

The sign-off's power check runs the workload on the top with each
``pf_channel`` replaced by the routed partition netlist, with cells modelled
from Liberty. It failed at the first M2S request of every channel:

.. code-block:: text

   BENCH FAIL cycle 319: channel 0 demand request for line 0x0dd1377eac80 at 319, but no open demand to that line is waiting for one
   BENCH FAIL cycle 319: channel 1 demand request for line 0x19ad6147ec40 at 319, but no open demand to that line is waiting for one

The same run passes on the RTL, and on the router's own netlist with the
kit's cell models in the four-state simulator, with the same figures
(1,000 demands per 1,000 cycles, miss latency 5 to 6). The clock path, the
ICG and scan flop models and the start state were not the cause.

Cause
-----

The sign-off does not simulate the router's netlist. It writes its own from
``final.def`` with OpenROAD's ``write_verilog`` and flattens it. The DEF holds
eight dead nets left by the scan stitching. ``buffer_ports`` puts a buffer
between the tie cell and each ``scan_out`` pin, and ``connect_scan_out`` then
moves the pin to the chain's last flop. It removes the old net only when its
driver is a tie cell, so the port buffer stays, and its output net keeps the
name of the pin without holding it:

.. code-block:: text

   - _002772_ ( PIN scan_out[0] ) ( u_request_arb.request_addr\[13\]$_DFF_P_ QN ) ( _083770_ A ) + USE SIGNAL ;
   - scan_out[0] ( _140748_ Y ) + USE SIGNAL ;

The layout itself is right, because the dead net has no pin and no wire. The
router's Verilog writer renames that net (``net_scan_out_0_``), but
OpenROAD's writer does not, so its netlist has both lines below, and the
buffer drives the port:

.. code-block:: text

   BUFx2_ASAP7_75t_L _140748_ (.A(net17739), .Y(scan_out[0]));
   assign scan_out[0] = _002772_;

Flattening merges the two names into one net, so the tied-low buffer also
drives the chain-end flop's output. In the failing netlist the chain ends were
``u_request_arb.request_addr[13]``, ``[17]`` and ``[29]`` and five trainer
registers. M2S address bits 13, 17 and 29 were therefore wrong in Verilator
and unknown in the four-state simulator (``0x0dd1377eXc80``). The kit-model
run passed because an ``assign`` there drives one way only. The equivalence
checker passed because it reads the router's netlists and the scan outputs are
taken off both sides.

Yosys's ``check -assert`` on the netlist written from the DEF reports the
fault directly:

.. code-block:: text

   Warning: multiple conflicting drivers for pf_channel.\_002772_:
   ERROR: Found 8 problems in 'check -assert'.

The top's placed DEF has the same two dead nets on ``scan_out[0]`` and
``scan_out[1]``.

Fix
---

``connect_scan_out`` in ``flow/lib/scan.tcl`` should remove the whole dead
driver chain. That means the port buffer, then the tie cell once its last
load is gone, together with their nets. We tried this on the current
``final.odb``. It removed the eight ``BUFx2`` cells and one ``TIELOx1``, and
no net without a pin keeps a port's name afterwards.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After removing the dead drivers
   * - Sign-off flattened model, four-state simulator
     - FAIL at cycle 319, all channels
     - PASS, 1,000 demands per 1,000 cycles
   * - Netlist from the current DEF, aliases merged, kit models
     - FAIL at cycle 340 (``host_req_ready`` unknown)
     - PASS
   * - Yosys ``check -assert`` on the netlist from the DEF
     - 8 conflicting drivers
     - none
   * - Nets without a pin named after a port (DEF)
     - 8
     - 0

The first row edits only the eight driver lines in a copy of the sign-off's
flattened model. The second row uses a netlist written by OpenROAD from the
cleaned DEF, with aliases merged by Yosys's ``opt_clean`` as a flattener
merges them.

Not checked
-----------

- The sign-off's Verilator build was not repeated, because it takes
  40 minutes. The four-state runs of its own flattened model fail and pass
  exactly as stated above.
- The fix was not run through the flow. Removing unloaded cells changes no
  routed wire, but the partition should still be routed again from the
  placement stage with the changed procedure.
- Scan shift was not simulated on the cleaned netlist.
- Only the workload run was repeated. The other eleven bench runs were not.
