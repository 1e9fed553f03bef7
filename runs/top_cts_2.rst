Top clock tree, second series (top_cts_2 to top_cts_4)
=====================================================

All three runs started from the fifth top placement (RTL of commit 807d7e7,
partition views of the partition's clock-tree database), with
``make -o top-place top-cts FLOW_CORES=6`` in a clone, and are judged with
placement parasitics at the slow corner. They are experiments on the tree
scripts; the routed top is built from a new placement by make.

top_cts_2: mean-arrival reading stalled
---------------------------------------

After the tree, ``top_clock_finish.tcl`` reads the SDC again so that the port
budgets count from the built tree's mean arrival. The run spent over 25
minutes of one core there. A stack sample showed the time in OpenSTA turning
clock tags into text::

   sta::sortByPathName(...)
   sta::ExceptionFromTo::to_string(...)
   sta::MultiCyclePath::to_string(...)
   sta::Tag::to_string(...)

The flow mode's scan multicycles were written ``-from [get_clocks core_clk]
-to`` several thousand scan-input pins, so every clock tag carried the
exception and each tag was printed with the whole pin list. The chains stay
in one clock each, so the exceptions now name their endpoints only (commit
e902842); the run was stopped. The placement's own SDC copy was edited the
same way for the next two runs.

top_cts_3: register tree like the partition's
---------------------------------------------

The register tree was built with the partition's settings (``-sink_clustering_enable``,
``BUFx12_ASAP7_75t_SL`` as root and buffers), replacing the stock settings:

.. code-block:: text

   clock: partition clk pins           4 pins  min  228.6  mean  245.0  max  261.5 ps
   clock: balanced registers        5933 pins  min  475.4  mean  518.6  max  560.0 ps
   clock: memories                     7 pins  min  507.5  mean  517.7  max  535.9 ps
   [INFO RSZ-0032] Inserted 1661 hold buffers.
   worst slack max -0.45
   worst slack min 3.98

Against top_cts_1 the hold buffers fell from 3,519 to 1,661 and the register
spread from 143 to 85 ps. The hold buffers sit on these paths (start and end
classes counted from the database, one count per path that a buffer chain
delays):

.. code-block:: text

   355  register in u_tap_path -> register in u_tap_path
   178  register in u_tap_path -> logic
   101  register in u_core_regs -> register in u_core_regs
    96  logic -> placement buffer
    80  logic -> memory write data
    68  register in u_report -> logic
    39  partition tap_tdata -> logic
    32  hwdata port -> input buffer

Two faults remained: the partition pins spread over 33 ps, because the repair
of long wires put one more repeater on the west half of the trunk, and the
registers' mean came 60 ps after the partitions' leaves, because repeaters
were added after the delay chain had been set.

top_cts_4: placed trunk, port branch from the root
--------------------------------------------------

The trunk's buffers are now placed by the script at equal wire lengths, the
port registers hang on a branch of their own from the trunk's root with a
delay chain to a 300 ps mean, and both chains are set after the long-wire
repair (commit 5d5079b). The run also showed that the former port branch had
looked up its 24-register groups as one pattern, which doubled the backslashes
of the escaped register names (``STA-0363 pin ... not found``), so those groups
had never been built; the pins are now looked up one at a time.

.. code-block:: text

   clock: trunk 251.8 ps, partition insertion 210.4 ps, registers 457.9 ps after 5 delay buffers
   clock: partition clk pins           4 pins  min  246.5  mean  247.5  max  248.4 ps
   clock: balanced registers        5933 pins  min  438.2  mean  461.4  max  488.2 ps
   clock: memories                     7 pins  min  464.7  mean  476.5  max  495.3 ps
   clock: port branch registers       70 pins  min  174.6  mean  299.9  max  428.0 ps
   [INFO RSZ-0032] Inserted 1657 hold buffers.
   worst slack max -22.32
   worst slack min 4.88

Trunk stages at the slow corner (placement estimate on M5 for a wire of
single width; the trunk is routed at double width):

.. code-block:: text

   root buffer at the port            52.8 ps
   middle of the partition row       112.1 ps   (95 um)
   halfway to the pair               158.8 ps   (64 um)
   below the pair                    204.3 ps   (64 um)
   below the pin                     246.4 ps   (64 um)

The partition pins are within 2 ps of each other, but 1.5 to 3.4 ps over the
245 ps target on this estimate. Not judged here: routed parasitics, the fast
corner and hold at the partitions' pins with routed partition views.

top_cts_5 to top_cts_7: the routed top's placement
--------------------------------------------------

The top was placed again by make at commit 5d5079b (``top_place_6``: the RTL
and constraints of the repository, partition views written from the
partition's global-route database with its tree propagated and placement
parasitics). The placed figures equal the fifth run's: setup +2.6 ps, TNS 0,
hold -7.3 ps with ideal clocks.

top_cts_5 repeated top_cts_4 on it (1,653 hold buffers, setup -22.3 ps). The
worst path ran from the ``rpt_tready`` input into the report output
registers, which the early branch clocked at 257 ps:

.. code-block:: text

   459.0  clock network delay (propagated), launch side of the input
   445.0  input external delay
   1115.8 data arrival time at u_report.rpt_tdata[22]
   257.4  clock network delay (propagated), capture
   -24.7  slack (VIOLATED)

The port budgets count from the registers' mean arrival, so an early branch
does not help the outputs, and the sign-off clock check holds registers on
port paths within 5% of the period of that mean. top_cts_6 left the port
registers to the tree builder:

.. code-block:: text

   clock: partition clk pins           4 pins  min  245.1  mean  246.1  max  247.0 ps
   clock: balanced registers        5933 pins  min  395.7  mean  447.2  max  518.5 ps
   clock: port registers              70 pins  min  462.3  mean  481.6  max  598.0 ps
   [INFO RSZ-0032] Inserted 3116 hold buffers.
   worst slack max -0.89
   worst slack min 4.77

The registers at the east and north edges widened the builder's tree: the
register spread grew from 50 to 123 ps and the hold buffers from 1,653 to
3,116. top_cts_7 takes them off the builder's net again and brings each group
of port registers to the registers' mean with a delay chain of its own, fed
from one buffer at the trunk's root.

.. code-block:: text

   clock: trunk 251.8 ps, partition insertion 210.4 ps, registers 458.0 ps after 5 delay buffers
   clock: partition clk pins           4 pins  min  246.5  mean  247.5  max  248.4 ps
   clock: balanced registers        5933 pins  min  438.2  mean  461.4  max  488.2 ps
   clock: memories                     7 pins  min  464.7  mean  476.5  max  495.3 ps
   clock: port registers              70 pins  min  453.4  mean  461.0  max  466.8 ps
   [INFO RSZ-0032] Inserted 1510 hold buffers.
   worst slack max 0.37
   worst slack min 4.85

top_cts_7 is the tree that the routed top carries. The partition pins remain
1.5 to 3.4 ps over the 245 ps target on the placement estimate.
