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
