Top clock tree and hold repair
==============================

The -6,822 ps hold miss of runs/09 was a constraint state, not a circuit. flow/top/clock_tree.tcl
deleted the shift phases' generated clocks before the tree and post_cts.tcl created them
again, and in that session OpenSTA no longer applied ``set_clock_groups -logically_exclusive``
to them. Data launched on ``clk_sys`` was then timed against phase 3, which lies behind three
delay-line steps. Repeating the delete and restore on the t9 database gave the same path:

.. code-block:: text

   Startpoint: u_cnt6/scan_index[0]$_SDFFE_PN0N_ (rising edge-triggered flip-flop clocked by clk_sys)
   Endpoint: u_cnt6/g_count[13].value[2]$_DFF_P_ (rising edge-triggered flip-flop clocked by scan_ph3)
   ... 7625.2 ^ u_cnt6/g_count[13].value[2]$_DFF_P_/CLK
   -6893.7   slack (VIOLATED)

Without the delete the same database reads -293 ps. Two more faults were found under it. The
floorplan's scan-flop swap removed the registers that the cross-phase exceptions named, and
OpenSTA kept each exception without its ``-to`` list, so from the floorplan on every shift
endpoint was exempt from hold. And with both corners in one session, a phase's latency
through the delay-line cascade is taken early from one corner and late from the other, which
read a lockup crossing at -2,383 ps at FF that neither corner has alone.

Changes (flow/top and the flow SDC): the generated clocks stay; the floorplan reads the flow
SDC again after the swap, and the exceptions take scan-flop D pins only; the flow leaves the
hold of the retiming flops fed from another phase to the mode SDCs, which are timed one corner
at a time; the tree is built with insertion delay and with ``-clk_nets`` (the channel roots and
every clock-gate output, 156 nets); the path exceptions of the phases are taken off while the
branches are balanced, which cut a reading of the SDC from over 15 minutes to 25 s; the hold
repair stops at 1,200 buffers (``TOP_HOLD_BUFFERS``) with a margin of 5 ps; detailed routing
stops at 20 iterations.

.. list-table::
   :header-rows: 1

   * - Run (trial partition views)
     - Result
   * - h1
     - hold repair from 8,906 endpoints, WNS -118 ps, TNS -145.8 ns (margin 15 ps); stopped at
       1,891 buffers with WNS held at -69.9 ps on the phase 0 retiming flop behind ``scan_in``
   * - base, clock tree with the buffer cap
     - setup WNS -641.3 ps, TNS -30.05 ns at SS, not repaired; hold WNS -59.3 ps, TNS
       -112.4 ns over 5,336 endpoints at FF after 1,201 buffers; 29 minutes

The remaining hold misses are about 20 ps an endpoint: 1,115 scan inputs, mostly in the
counter chains (down to -54 ps), about 350 partition ``fec_data`` inputs and 178 D pins. The
registers' arrivals of ``clk_sys`` and phase 0 spread over about 420 ps at SS in h1, so the
tree and its balancing are the cause, not the buffer budget. The ``scan_in`` miss is +20.6 ps
before balancing. The spread figures after the change come from the balancing samples (at most
64 registers a branch) and are estimates.

These runs used the trial views of the partition (variant r1 after its tree), since the routed
views were written only after them. The global route of the last run was started over the
trial views and is not part of this record.
