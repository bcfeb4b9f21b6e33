Vanern-MIR documents
====================

Vanern-MIR is a lockstep-checked AXI4 memory interleave router with four initiator ports and eight
target ports.

.. toctree::
   :maxdepth: 1

   plan
   interface
   design_review
   integration
   constraints
