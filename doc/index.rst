Bowfin-WCU
==========

Bowfin-WCU is the 2:4 weight compaction unit of the sparse-training
accelerator, closed on ASAP7 at 1.06 GHz for the long-life grade.

.. toctree::
   :maxdepth: 2

   specification
   interface
   slice
   protocol
   design_review
   integration
