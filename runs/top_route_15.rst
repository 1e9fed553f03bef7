Top routed repair with the far register's clock buffer half-way (top_route_15)
==============================================================================

``make top-final FLOW_CORES=8`` at commit 6dd9126 in the build folder of the
earlier top runs, so that only the routed repair and the final database ran
again. The change: the routed-clock step puts the clock buffer of a register
more than 60 um from its leaf half-way between the two, where it had put it
beside the register. Beside the register, the buffer's own input sat at the
end of the whole wire from the leaf and read 107.4 ps at SS in the B0
sign-off (top_b0_signoff_2), against the B0 transition limit of 100 ps, on a
clock net that the B0 rules keep.

.. code-block:: text

   routed clock: part_rst_n\[0\]$_DFF_P_/CLK 94.3 um from its leaf, buffered half-way at (133.7, 136.5) um
   routed repair: 37 cells added, 3 resized, 78 nets rerouted
   routed repair: the wires of all 41676 signal and clock nets taken out, to be routed again from their guides
   markers by pass: 11800 1307 902 24 4 4 0
   routed repair: 0 markers after the route
   macro pin opens: 0 nets miss a pin, of 1546 macro pins checked
   routed repair: after: setup +8.59 ps, hold +4.32 ps (the flow's extraction, both corners)

On the final database with its extracted SPEF, read in OpenSTA with the SS
libraries and the partition's slow view, the buffer's input now reads
32.2 ps, its output 33.4 ps and the register's clock pin 40.5 ps (rising,
late). The port groups' delay buffers came out as in top_route_14.
