First detailed route of the partition
=====================================

Base at commit cf4cfa2 (7 threads) was the first run to finish detailed routing: 0
violations after 23 minutes, with 523 hold buffers added by the repair after global route
(3,452 after the tree). The flow's final report then stopped:

.. code-block:: text

   [WARNING PSM-0038] Unconnected shape on net VDD at (53.298um, 0.801um) - (57.078um, 0.819um), layer: M1.
   [WARNING PSM-0039] Unconnected instance FILLER_80_1015/VDD at location (55.404um, 22.410um).
   [ERROR PSM-0069] Check connectivity failed on VDD.

The floating rails were the short rows inside the pin channels between neighbouring
memories (x = 53.3, 66.6 and 79.8 um in both register-file rows, and 150.9 um between the
PSI and GCC memories). The macros cut those rows off from the rest of the grid, and
flow/port/pin_channels.tcl had removed every via stack inside the channels (runs/08), so
nothing joined their rails to the straps. Now only the stacks within 2 um of a memory's pin
edge are removed. The rest of each channel, 2.9 um, keeps at least one strap pair's stacks.
On the new floorplan the grid check reports no floating rail in the channels; it still
lists the memories' tie cells, which sit at the macros' origins until placement.

The routed database was timed in OpenROAD with the flow's SDC and its own extraction
(``6_final.spef``):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - SS
     - -44.8 ps (``dmp_data[253]``)
     - -471 ps
     - +8.6 ps
   * - FF
     - +139.4 ps
     - 0
     - -3.2 ps (``u_rsz_track.g_row[57].row[20]``, scan input)

The worst setup paths are the tagger's outputs, whose port buffer is an HB3xp67 delay cell
(120 ps), the resize tracker's row clock-gate enables, driven through a fanout-48 reset
buffer and an AO21x1 into 20 fF (192 ps), and the host read data. The flow's repair after
global route had ended at -49 ps on the read data with ``RSZ-0062``.

A scripted timing ECO on the routed database (extraction, repair_timing, incremental global
and detailed route) was tried on this run's 5_route.odb and 6_final.odb and stopped in the
first repair move both times, on a net whose global routes could not be rebuilt:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35827_/Y' and net '_14632_'
   at grid (159885, 68115): found route to 1 pins, expected 3

With the nets estimated from placement and the rest read from the extraction, the repair
stopped with ``EST-0104`` (inconsistent parasitics state). The ECO is not part of the flow.
