Partition r22 and r23: IR at the pin channels' ends, port buffers, an early flop
================================================================================

r21 missed two sign-off items: IR drop in func (0.580% of VDD and 0.630% of VSS against
0.4%, at a clock leaf buffer 1.1 um from a lower register file's pin edge) and slew at one
pin (``output1728/Y``, 0.336 ns against 0.32 ns). The drop map of r21 showed every cell over
0.4% at the north ends of the register files' pin channels: at y 26 um, the top rows of the
lower files' channels, and at y 88 um, just below the 3 um cut at the upper files' ends.

.. code-block:: text

   0.580% clkbuf_leaf_601_clk_regs_split2 69.8 26.2     (VDD, r21)
   0.537% u_dsk_buffer.ds_data[388]$_DFF_P_ 69.5 26.2
   0.419% output1714 82.9 88.3
   0.630% clkbuf_leaf_601_clk_regs_split2 69.8 25.9     (VSS, r21)

The port buffer on ``gcc_data[16]`` was ``HB1xp67``. Port buffering put ``HB3xp67`` on every
output, and repair after it had shrunk 9 of them to ``HB1xp67`` by the end of the resize
step (counted in r21's databases: 9 at 3_4, 10 after global route).

Fixes in r22 (commit d618226):

* every clock buffer, the balancing chains included, is moved 2.5 um clear of a memory's pin
  edge, within the memory's height and 1 um beyond (90 buffers moved in r22);
* rows are cut 4 um deep at the lower files' channel ends and 5 um (was 3) at the upper
  ones, 2 um wide along the pin edge;
* the output port buffers are put back to ``HB3xp67`` and held before detailed placement.

r22 met slew everywhere, and the slew rows left ``signoff/pending``. Its IR check could not
run: ``global_connect`` skips held cells, so all 643 port buffers were left without supply
pins (grid check: 1,286 supply pins on no net; IR: "the current of output1794 ... cannot be
counted"). The buffers now take their supply pins before they are held (commit b68c21f).

r22's clock check failed on one register:

.. code-block:: text

   fail port_skew/func/SS/clk_sys: 0.074216 ns (at most 0.0484),
     g_align[3].u_fa_align.raw_word[71]$_DFF_P_/CLK at 0.3391, mean 0.4133; 1 of 1350 port registers over

The flop hangs on ``clknet_6_0_0_clk_regs`` beside 18 leaf buffers, one level above the other
registers. The balancing step (flow/port/clock_balance.tcl) delays nodes and leaves, and no
node below that net holds the flop, so it stayed at 372 ps against a window of 406 to 459 ps
at the tree stage. Such a register now takes a delay chain of its own (commit 16e067c).
r23 is built with both fixes; its tree stage was run again after the second.

Partition skew
--------------

The project's partition skew (budget 60 ps at SS) read 97.7 ps on r21. Arrivals at the tree
stage, from placement parasitics, against the routed sign-off arrivals of the same registers
(r21, SS, no derate), by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Tree stage, ps
     - Routed, ps
     - Mean growth, ps
   * - ``u_rsz_track``
     - 2,840
     - 419.6 to 465.1
     - 443.9 to 523.2
     - 35.6
   * - ``u_gcc_extract``
     - 299
     - 420.8 to 452.9
     - 435.4 to 490.6
     - 31.1
   * - ``u_pl_tag``
     - 1,637
     - 419.4 to 454.6
     - 429.6 to 486.6
     - 25.3
   * - ``u_dsk_buffer``
     - 724
     - 419.7 to 456.4
     - 425.6 to 482.2
     - 12.4
   * - ``g_align``
     - 2,368
     - 420.6 to 451.9
     - 428.4 to 462.3
     - 3.6

The tree stage balances all registers into 45.7 ps, and routing then adds 4 ps to the
aligners on the west and 36 ps to the resize tracker north-east of the keep-out, where the
tree's wires detour around the keep-out and through the tracker's crowded rows. The spread
inside the tracker grows from 45 to 79 ps. Balancing on placement estimates cannot reach the
budget here. A balance on global-route parasitics, or an ECO on the routed database, is the
next step; neither was tried in this pass.

r23 results
-----------

``signoff run --record`` on r23, configuration of commit 50db3c4 with the IR rows taken out
of ``signoff/pending`` (build/signoff/port_r23-func and port_r23-shift):

.. code-block:: text

   SIGNOFF PASS ohp_port-func: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ohp_port-shift: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r21
     - r22
     - r23
   * - IR drop in func, VDD
     - 0.580%
     - not counted (port buffers off the grid)
     - 0.367%
   * - slew over 0.32 ns
     - 1 pin, 0.336 ns
     - none
     - none
   * - port skew at SS (limit 48.4 ps)
     - met
     - 74.2 ps, one flop
     - met
   * - setup / hold
     - +27.0 / +5.9 ps
     - +23.7 / +3.4 ps
     - +20.9 / +1.9 ps
   * - partition skew alone (budget 60 ps)
     - 97.7 ps
     - not run
     - 103.8 ps

The first func run of r23 (build/signoff/port_r23-func-first) failed only on the two IR rows
that no longer had a miss under them; the run above followed their removal.
