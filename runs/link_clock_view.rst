Link clock in the partition view
================================

The partition's timing view has no arc from ``clk_core`` to ``cxl_clk``,
so at the top ``clk_link<n>`` and the forwarded clocks get no latency, and
hold on the CXL ports is judged about 500 ps off. The top's report says so
at every read:

.. code-block:: text

   [WARNING STA-9716] build/pf_channel/views/pf_channel_slow.lib line 14409,
   pin cxl_clk of pf_channel has no timing group, so no path passes it.

The view is written from the clock-stage database with clocks propagated
and the constraints read after the tree, so it already is the view that
was proposed. The cause lies in how the timer builds the model. It makes a
clock-to-output arc only from a clock's source pins that are ports of the
block. The path that reaches ``cxl_clk`` belongs to ``clk_link``, whose
source is the link-down gate inside the block, and to ``clk_link_fwd``,
whose source is ``cxl_clk`` itself. Neither source is an input port, so
no arc is written, whatever the database or the clock settings.

A way that we expect to work, not yet tried:

- write a second view in a session whose constraints leave out the two
  link clocks, so that the divider output is a data path launched by
  ``clk_core`` and the model gets a ``clk_core`` to ``cxl_clk`` arc with
  the divider, gate, mux and link trunk in it,
- copy that one arc into the main view.

Until then the top's link-side hold figures must come from flat timing
across the hierarchy.
