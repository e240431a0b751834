Partition clock trees after global route
========================================

With the overflow gone (runs/06), variant r5 was routed globally in the flow (commit 1d3e749,
7 threads). The flow's repair after global route started from a setup WNS of -122 ps over
427 endpoints, where the same database had read -1.0 ps with placement parasitics. A global
route of the same database, timed with its parasitics, showed the cause in the worst path:

.. code-block:: text

   Startpoint: fec_data[458] (input port clocked by clk_sys)
   Endpoint: g_align[3].u_fa_align.raw_word[74]$_DFF_P_
      118.8  302.9 ^ clkbuf_2_1_0_clk/Y (BUFx24_ASAP7_75t_R)
       71.4  519.9 ^ u_rsz_track.g_row[60].u_cg_icg.u_icg/GCLK (ICGx1_ASAP7_75t_R)
              620.8 ^ u_rsz_track.g_row[60].row[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
      568.0 1188.8 v input external delay
       35.6 1144.3 ^ delaybuf_39_clk_sys/Y (BUFx24_ASAP7_75t_R)
             1408.8 ^ g_align[3].u_fa_align.raw_word[74]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
             -143.3   slack (VIOLATED)

The input delay counts from the register nearest the mean clock arrival, here a row of the
resize tracker behind its clock gate. The tree builder had made two trees: one for the
memories and the eighty row clock gates, and one for the registers, which it delayed by two
buffers to match the first. The first tree's wires are long and few, and with routed
parasitics its arrival at SS rose from 459 to 621 ps while the registers' stayed at 408 ps.
Hold moved the other way, so the repair also met hold misses of up to -94 ps inside the
tracker. Both runs were stopped.

The memories' clock pins now leave the clock net before the tree is built, and each is hung
on the nearest leaf afterwards (flow/port/pre_cts.tcl and post_cts.tcl). The first try took
only the leaves of the clock gates' tree, whose nearest leaf lay far from some register
files: a 315 ps wire to ``rclk`` and a hold miss of -169.6 ps at ``ren_in`` that repair
could not mend. With the registers' leaves as well, the tree met hold after 3,389 buffers.

.. list-table::
   :header-rows: 1

   * - Run
     - Hold buffers
     - Setup after the tree
     - Setup after global route
   * - r5, memories on their own tree
     - 3,706 (+4.1%)
     - +0.29 ps
     - -122 ps, 427 endpoints
   * - base, memories on the gates' leaves
     - 6 and 154 resized (+6.4%), hold -169.6 ps
     - -23 ps
     - stopped
   * - base, memories on the nearest leaf
     - 3,389 (+3.8%)
     - +0.10 ps
     - -51.6 ps, 105 endpoints, worst at ``cfg_rdata``
