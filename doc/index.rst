condamine-tm packet buffer
==========================

These pages describe the packet buffer prototype of the edge-router traffic manager on an
LFE5U-85F: what it does and why it is sized as it is, what is seen at its pins and
registers, how its units talk to each other, where its pins go, and how it is verified.

.. toctree::
   :maxdepth: 2

   specification
   interface
   unit_interfaces
   pins
   floorplan
   verification
   design_review
   handoff
