Run records
===========

Each run that decided something has a record here. Figures in the README and
the specification name the record that gives them.

.. list-table::
   :header-rows: 1

   * - Record
     - Commit
     - What ran
     - Outcome
   * - `First placement <2026-12-23-first-placement.rst>`_
     - 7ff2fa2
     - slice synthesis to detailed placement, top synthesis and timing
     - slice placed with +158.6 ps at SS, top synthesized with +129.9 ps
   * - `First layout <2026-12-23-first-layout.rst>`_
     - 87c1f31
     - slice to GDS and a whole sign-off run, top to its clock tree
     - slice fails on 1.7 ps setup, 8.8 ps hold and 18 slew pins; top 115.7 ps short after its tree
