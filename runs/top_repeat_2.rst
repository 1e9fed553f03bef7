Why two top runs parted, and the fix (top_repeat_2)
===================================================

Cause
-----

The top's floorplan stage was run three times by the flow's own ORFS
command, each time from the same synthesized database (``1_synth.odb`` of
rebuild_2, commit 0d54d6c), at eight threads. The databases were hashed after
each step of the stage:

.. code-block:: text

   step                      run A       run B       run C       rebuild_2
   2_1_floorplan.odb         1a023599    d0547db7    1a023599    fd706e62
   2_2_floorplan_macro.odb   2647f9c6    3daa8c2a    2647f9c6    4c84c301
   2_3_floorplan_tapcell     0759ebf0    2ffe048d    0759ebf0    0b2dd556
   2_floorplan.odb           dbadeb72    a3cb38a4    dbadeb72    7c15c9bf

The runs part at the first step, ``2_1_floorplan``, before the tap cell step.
Listed in database order (every instance with its cell, place and status,
every net with its pin counts, every port, row and blockage), runs A and B
are equal. The bytes that differ are the links of the nets' pin lists and
the free lists of the instance and net tables. The tap cell step itself
repeats exactly: run six times on the same ``2_2_floorplan_macro.odb``, at
one to fifteen threads, from another folder and with another environment
size, it created its 12,362 cells in the same order each time.

The first step ends with the scan swap (``flow/scan/scan_swap.tcl``). After
moving the clock gates' test enables to ``scan_en`` it removes the tie cells
left without a load, 151 at the top and 11 in the partition, and took their
nets in the order of ``lsort -unique`` over the net objects. Tcl sorts the
objects by their printed names, which hold their addresses, and those differ
from run to run. The tie cells and nets were therefore destroyed in another
order, their places in the database's tables were freed in another order,
and the cells that later steps create, the 27 edge tap cells beside the
context memory first among them (top_repeat_1), reused those places in
another order. The detailed router follows the database's order, so the
routes parted from there. That the partition had repeated byte for byte was
chance: its 11 nets came out in the same address order in every run seen.

Fix
---

The scan swap now takes the tie nets in the order of their names (commit
15ec9fe). With the fix, runs A, B and C of the top's floorplan stage gave
byte-equal databases at every step (``2_floorplan.odb`` 3639cdc2), and two
runs of the partition's floorplan stage did too (``2_floorplan.odb``
ec7e80b5). The fix changes the partition's database from rebuild_2's
(141bf7a3), so both levels are built again and their sign-off figures are
recorded again.

rebuild_3, a make run from an empty build folder at 15ec9fe, wrote the same
partition ``2_floorplan.odb`` (ec7e80b5) from the same ``1_synth.odb``
(a898e0ce) as the two test runs, in another checkout folder. Two whole top
runs have not yet been compared stage by stage.
