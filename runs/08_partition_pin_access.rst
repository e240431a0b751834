Partition detailed routing and the register files' pins
=======================================================

The first detailed route of the partition (base, commit d0bd23d) stopped in its first
iteration with ``DRT-0255`` on nets to the two register files whose west edge lies at
x = 73.9 um, one in each row:

.. code-block:: text

   Failed to find a path between pin u_dsk_buffer.g_slice\[3\].u_rf_lo.u_mem/wdata_in[24] and source aps:
   ( 153 410 3 ) (Idx) / ( 71820 10236 ) (coords)
   [ERROR DRT-0255] Maze Route cannot find path of net u_dsk_buffer.g_slice\[3\].u_rf_lo.mem_wdata\[24\]
   in worker of routeBox ( 71820 7980 ) ( 75810 11970 ).

The files' pins are M4 shapes on their west edge, reached along M4 through a 4.9 um
channel. The grid's M5 straps, on a 2.16 um pitch, cross every channel, and each strap
has a stack of vias from the M2 rails at every row, with a pad on M3 and M4. West of those
two files a strap pair stood 1.6 um from the pins, and its column of pads cut the M4 tracks
into the pins.

The grid keeps its straps, but the via stacks and pads inside the eight pin channels are
removed after the grid is built (flow/port/pin_channels.tcl, 6,624 shapes). The rails in a
channel stay joined to the straps on either side of it.

Two more causes followed, each found by the next detailed route stopping in its first
iteration:

.. list-table::
   :header-rows: 1

   * - Run
     - Where routing stopped
     - Cause
     - Change
   * - base, d0bd23d
     - register files at x = 73.9 um (and 60.6 um)
     - the files' 24 nm pins missed every M3 track, so no wire end could land on them
     - memories placed with their pins' centre on an M3 track (flow/port/floorplan.tcl)
   * - base, 93c8914
     - the GCC memory, seven nets
     - its LEF starts the M4 supply stripes 48 nm from the pin edge, level with 35 of its 139
       signal pins (19 of 75 on the PSI memory); the register file starts them at 96 nm
     - run-time copies of the two LEFs with the stripes at 96 nm (flow/port/port.mk), named in
       both sign-off configurations

The M5 straps over the pin edges were cut as well (six of them), which on its own did not
let the GCC memory's pins route. The kit gives these memories no GDS, so the LEF is their
only physical view.

Global route of dada30b's placement ended with 20 tracks of overflow over 18 gcells, all at
the keep-out's north-west corner, after 30 iterations (``GRT-0116``). Three ways of passing
the overflow on to detailed routing were tried and given up: with ``-allow_congestion`` the
flow's incremental route after repair stopped on the same overflow; with repair left out
and the database written on failure, detailed routing found no routes in it; and with
``-allow_congestion`` on the main route and the incremental routes passed over, the next
parasitic estimate found no routes either (``EST-0005``). The flow is back to the derating
alone. The corner needs a placement change, such as a partial blockage over the tracker's
row clock gates there, which has not been tried.

The memories' shift onto M3 tracks first went east, and the floorplan check then found the
north row's last register files 35 nm past the planned stripe and the GCC memory short of
its 12 um setback. The shift now goes west; the placement that the detailed route above
started from still has the eastward shift.
