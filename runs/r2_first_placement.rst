=================================
R2 First placement of both levels
=================================

Both levels were synthesized and placed at 115 MHz with ``NCO_WIDTH`` at 28,
scan flops swapped in after the floorplan and stitched after global
placement, clock gates in, ideal clocks, 5% OCV and 0.26 ns uncertainty, at
the slow corner (commits up to 5a0b519).

.. image:: img/ceu_part_placed.png
   :width: 400

The partition outline was sized from its netlist to 1029.60 by 1009.26 um at
50.2% utilization, with the SRAM strips pushed east and the 200 um routing
column on the west. The top was 4248.00 by 1239.84 um with 29.76 um
channels.

============ =========== ========= ============ ============
Level        WNS func    TNS       WNS shift    Placed cells
============ =========== ========= ============ ============
ceu_part     +1.094      0         +32.4        13,221
ceu_top      +0.747      0         +5.60        9,299
============ =========== ========= ============ ============

The worst partition paths ran from the elastic store's clock-to-output into
its read register (6.4 ns of the period). The worst top path was the core
reset synchronizer to the far partition's reset pin (0.75 ns), followed by
scan paths to and from the partitions. Both levels met the target of a
placed WNS no worse than -0.43 ns, so no RTL path was changed for timing.
