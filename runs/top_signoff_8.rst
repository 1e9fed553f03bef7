Top sign-off of release_1 with --record (top_signoff_8)
=======================================================

``signoff run signoff/sme.toml -j 8 --record --out build/signoff/sme`` on the
top database of release_1 (files of commit da6cd3c):

.. code-block:: text

   SIGNOFF PASS sme: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record check was not applicable because the run wrote the rows that it
would compare. The figures it wrote are in runs/signoff.csv (rows ``sme``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, every mode and corner
     - +2.621 ps
   * - hold slack, every mode and corner
     - +3.888 ps
   * - power on the workload
     - 122.293 mW (typical-only memory models)
   * - die area
     - 135,750 um2 (goal 136,000)
   * - timed endpoints / excepted endpoints
     - 27,712 / 328
   * - routed wire length
     - 314,198 um

The report folder was lost with the machine, so no further lines are quoted.
