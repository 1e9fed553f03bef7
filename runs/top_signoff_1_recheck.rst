Top sign-off, re-check of the corrected configuration
====================================================

``signoff run signoff/sme.toml --only structure,crossings,grid -j 1`` on the
same final database as top_signoff_1, after three changes to
``signoff/sme.toml``: ``htrans[0]`` listed as an unread input with its reason,
the crossing entries for the core reset state (source ``part_rst_n[0]``) and
the ready port registers (scheme other), and ``power.sources`` at the assumed
bump sites of the integration notes.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 60 s
   PASS  grid         7 of 7 items passed, 294 s
   PASS  crossings    10 of 10 items passed, 333 s
   SIGNOFF PARTIAL sme (not signed off): 3 passed

The other checks were not run again here.
