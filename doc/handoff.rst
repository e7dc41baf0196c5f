Hand-off
========

The prototype is handed over as its sources, its flow and the pages below. Each item names
the page that holds it and the run its figures come from. Figures that a run has not yet
produced on the final RTL are marked so, and the README lists them with the known issues.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Item
     - Page
     - Source of its figures
   * - Pin and bank plan
     - :doc:`pins`, with the pin table generated from ``syn/pin_plan.csv``
     - ``make pins-check`` on every CI run: 183 ports, each with its site, bank and I/O
       standard
   * - Clock and reset plan
     - the Clocks, Resets and Clock crossings sections of :doc:`specification`
     - the reset table of :doc:`verification`, every reset run alone at the top level on
       the final RTL. The crossing check on the routed delays of run 06
       (``runs/fullsize/06_router1.md``) and of the release run 08
       (``runs/fullsize/08_release.md``): 2,317 crossings, none failing, on seeds 3 and 4
       of run 06 and seed 3 of run 08, and the same on seed 3 of the release run 10 of
       version 1.1 (``runs/fullsize/10_release_1_1.md``)
   * - Floorplan as built
     - :doc:`floorplan`
     - run 10 of version 1.1, whose seeds 3, 4 and 2 routed with every clock met
       (``runs/fullsize/10_release_seed3_placement.png``), and runs 06 and 08 of version 1.0
       (``runs/fullsize/08_release_seed3_placement.png``)
   * - External timing budgets
     - the interface timing budgets in the Budgets section of :doc:`specification`
       (``doc/timing_budgets.rst``)
     - data-sheet figures marked (a), and routed pad delays from seed 3 of runs 06 and 08,
       where every interface passes. ``make io-timing`` gives them again from any routed run
   * - What is seen at the ports and registers
     - :doc:`interface`, with the register pages
     - the top-level cases of :doc:`verification`, with the outcome of every case where
       requests meet on one address or resource
   * - Design review
     - :doc:`design_review`
     - each row names its test or run and the result on the final RTL

The sources follow the ASIC team's layout. ``rtl/core`` holds the units and ``tm_chip``,
``rtl/lib`` the shared cells, and ``rtl/tech/asic`` and ``rtl/tech/fpga`` the two bodies of
every technology wrapper. Only the FPGA bodies and ``rtl/fpga`` are specific to this
prototype. An ASIC build replaces ``rtl/tech/asic`` with the library's macros and cells,
keeping each wrapper's ports, read latency and error injection.
