Own checks on the top's final database
======================================

Run with ``make -f scripts/checks/checks.mk TARGET CHECK_THREADS=1`` on the
final database of top_final_1, the B0 work list with the slow-corner
parasitics that the whole sign-off run top_signoff_1 extracted
(``build/signoff/sme/parasitics/SS.spef``, read for both corners: sign-off
has one set of RC rules for the slow and the fast corner).

.. code-block:: text

   slvt share 8.3%, limit 25%                       CHECK slvt_share PASS
   4 partitions, widest channel 11.37 um, limit 12 um  CHECK top_channels PASS
   hold buffer area 129.5 um2 in 1712 cells
   hold buffer share 2.77%, limit 10%               CHECK hold_buffer_share PASS
   hold endpoints under 5 ps at ff 798, worst -10.8 ps
   data nets over 100 ps at ss 369, worst 2766.3 ps on test_mode
   instances 31735
   b0 work list 1167, limit 952 (3% of the instances)   CHECK b0_worklist FAIL

The B0 work list is over its 3% because ``test_mode`` and its branches are
unbuffered (the flow skips nets under case analysis) and because the A0 hold
repair margin of 5 ps leaves 798 endpoints under the B0 uncertainty of 10 ps.
Both set the A0 margins of the next pass: an explicit buffer tree on
``test_mode`` and a larger hold margin.

The check's first run read no parasitics: ``checks.mk`` still looked for
``slow.spef``, while sign-off 1.6d names its files ``SS.spef`` and
``FF.spef``; the check then said so and estimated from the placement (2,163
entries). The file names were corrected.

Not run on the top: insertion delay, flat timing and the scan shift
simulation, which need the partition's final database and netlist.
