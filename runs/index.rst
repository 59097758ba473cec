Runs
====

One row for each layout run that decided something. Slacks are at the slow
corner in ns, with ideal clocks before the clock tree. Overflow is that of
global routing, DRC the router's violation count, and area the placed standard
cells plus macros over the core. Each run has a record beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2, utilization)
   * - R01
     - ``ctx_engine``
     - d83ed74
     - detailed placement
     - +0.121
     - 0
     - +0.021
     - 0 (trial)
     - not routed
     - 12,225 (50.6%)
   * - R02
     - ``amesbury_sem``
     - d83ed74
     - detailed placement
     - +0.052
     - 0
     - +0.060
     - not run
     - not routed
     - 120,514 (46.5%)

Records
-------

.. toctree::

   r01_partition_placement
   r02_top_placement
