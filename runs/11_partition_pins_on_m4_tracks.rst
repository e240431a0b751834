Partition memory pins on M4 tracks
==================================

With the changes of runs/10, base (commit d79fba1, 7 threads) routed globally with no
overflow, and the flow's repair after global route ended with setup met and 263 more hold
buffers. Detailed routing then stopped 75 seconds in, at 20%, on nets of the GCC memory:

.. code-block:: text

   Failed to find a path between pin  and source aps:
   ( 375 218 3 ) (Idx) / ( 154308 2328 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net sp64_rdata\[6\] in worker of routeBox ( 151620 0 ) ( 155610 3990 ).
   [ERROR DRT-0255] Maze Route cannot find path of net u_gcc_extract.u_gcc_ram.mem_wdata\[28\] in worker of routeBox ( 151620 23940 ) ( 155610 27930 ).

The memory's pins are 24 nm squares on M4 at its west edge, inside an obstruction that
covers the whole macro on M1 to M4. The macros were placed on the M4 pitch counted from the
core's edge, which put every pin centre 12 nm off the M4 tracks (tracks at 12 + 48k nm,
``rd_out[6]`` centred at 2,328 nm). A wire on the nearest track then runs 12 nm into the
obstruction beside the pin, so the only access is off the track grid. The PSI memory and
the register files had the same offset. The same memory had stopped detailed routing at
93c8914 (runs/08), when the cause was taken to be its supply stripes alone.

Every macro is now moved north by less than one M4 pitch, or south where it meets the
core's top, until its pins' centres lie on M4 tracks (flow/port/floorplan.tcl). The GCC
memory's origin moved from y = 0.540 to 0.576 um, and ``rd_out[6]`` is centred on the
track at 2,364 nm. The floorplan check accepts a macro within one M4 pitch of the south
edge, as it already did at the north edge.
