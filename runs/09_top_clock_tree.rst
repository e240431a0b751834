Top clock tree trials
=====================

The top's clock tree (flow/top/clock_tree.tcl and post_cts.tcl) was tried on the trial
views of the partition, made from variant r1 after its clock tree. Each trial reran the
top's tree step only, about 13 minutes with 3 threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - What stopped it
     - Change
   * - t2
     - ``invalid command name "::clock_arrival::at_vertex"``: the phases' clocks were restored
       without the flow SDC, which is what sources the clock arrival procedures
     - source them before the balancing
   * - t3
     - ``u_tst_ctrl/u_clk_mux/u_mux has no input on clock_trunk_sys``: the multiplexer input
       was looked up by net name
     - trace each input back through buffers to its trunk's source
   * - t4, t5
     - ``no instance for balance point u_tst_ctrl/g_seg[1].u_clk_mux/u_mux``: the escaped
       brackets were lost when the name was read as a list
     - keep each pin name in a list of its own
   * - t6
     - ``g_seg[0]`` multiplexer had no input from phase 0: the tree builder had put 199
       delay buffers between the phase 0 tap and its trunk, to match the end of the delay-line
       cascade
     - build the tree with ``-no_insertion_delay`` and without non-default rules
   * - t7
     - balancing ended, with the branches' mean arrivals within 30 ps of each other; timing
       repair then started at -7,462 ps over 18,617 endpoints and was stopped after
       10 minutes
     - repair hold only after the tree, and no repair after global route

Each round of balancing measures the arrivals of up to 64 clock pins a branch, which takes
about 3 minutes: the whole design's slack is computed for it. Reading arrivals only, up to
each pin, left the clock pins without arrivals and was given up.

The trial's estimate of the spread that flat timing would see was 500 ps for ``clk_sys`` at
SS, from the partition's shortest and longest clock-tree paths in its trial Liberty, which
still had the memories on a tree of their own. The top's setup misses in t7 included the
demapper outputs at -255 ps, which rest on the same trial views.

A last trial (t9, commit c1ecc5e) repeated t7 with the hold-only repair. Before the balancing
the worst hold miss was -159 ps at FF inside segment S3: the counters' gated branches arrive
late, since without insertion delay the tree builder no longer balances a clock gate's
branch against the plain registers. After the balancing the repair found 18,392 endpoints
with hold misses down to -6,822 ps at a scan input in the same segment, and inserted no
buffer in 3,120 iterations, so it was stopped. The cause of the -6.8 ns figure has not been
found. The top has no routed database.
