Menkalinan-PF
=============

Menkalinan-PF is the CXL.mem far-memory prefetcher of a server root port. One
block serves four CXL x8 ports through four identical channel partitions, in
ASAP7 at 1.2 GHz.

The interfaces and registers are the contract for verification and for chip
integration. The specification gives the design behind them, and the design
review lists the faults found in the plan and the runs that cover them.

.. toctree::
   :maxdepth: 2

   interface
   specification
   design_review
   integration
   constraints
   floorplan
   protocol_models
   verification
