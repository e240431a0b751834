Top static drop on the 50 um bump array: where it lies and grid trials
======================================================================

The top ``base-eco2`` misses its 2.0% share of the static drop in ``func`` on the shared 50 um
bump array (Bronzite-OHP integration notes, IR drop). Sign-off's ir check of ``make signoff``
(runs/31, build/signoff/ohp_top-func/ir) reads:

.. code-block:: text

   VDD  Worstcase IR drop: 1.75e-02 V  Percentage drop : 2.50 %   (u_port1, 97.848 158.008)
   VSS  Worstcase IR drop: 1.53e-02 V  Percentage drop : 2.19 %   (u_port6, 97.848 665.984)

The trials solve the same problem as sign-off, in OpenROAD sessions on a copy of sign-off's
flattened layout of ``base-eco2``, with the power, layer resistances and source points that
sign-off used for each rail and mode. Solved this way, the routed grid gives 2.50% and 2.19%
again, and the bump plan gives exactly sign-off's 408 VDD and 544 VSS source points. Each grid
change is an edit of that copy, with the M9 supply pins redrawn on the edited straps, since
sign-off turns every pin shape into wire. The trial scripts read sign-off's own generated
scripts, so they were kept outside the tree and are not committed. Their logs and voltage files
are in /var/cache/bronzite/trial-ir/ir (base, scale, maps, trials and drc), outside the build
folder.

How sign-off sees a partition
-----------------------------

The solver takes each partition as one load (37.45 mW in ``func``, 24.15 mW in ``shift``). It
joins that load through 1 mOhm to one node on each of the partition's 21 M6 supply straps, at
the partition's centre line (x 97.848 um), and nowhere else. Each partition's 53.5 mA therefore
runs along its M6 straps (0.288 um wide, 1.32 Ohm/um) to the two M7 stubs of the rail on either
side of the centre line, and 357 of the 469 mA that the V6 cuts carry on VDD pass through the
stubs at x 93.1 and 104.3 um. The VSS stubs next to the centre line are at 90.6 and 101.8 um.

Where the drop lies
-------------------

The layer maps of the solved grid (1 um bins, ``gui::dump_heatmap IRDrop``) give the drop along the worst row of each rail, from the bump to the node that
sign-off reports:

.. list-table::
   :header-rows: 1

   * - Point on the path, ``func``
     - VDD, u_port1 row (mV)
     - VSS, u_port6 row (mV)
   * - M9 under the bump's pad
     - 0.2
     - 0.2
   * - M9 and M8 over the next stubs of the rail
     - 6.4 and 7.6
     - 6.8 and 6.9
   * - M7 stubs
     - 6.5 and 7.8
     - 7.3 and 7.7
   * - M6 straps where the stubs cross them
     - 6.9 and 8.1
     - 7.5 and 8.0
   * - M6 at the partition's centre line
     - 17.5
     - 15.3

So the M8 and M9 mesh gives 6.4 to 7.7 mV (37 to 44%), V7 and M7 about 0.1 mV, V6 0.3 to 0.5 mV,
and the partition's own M6 straps between the stubs and the centre line 9.4 to 10.6 mV on VDD
(55 to 60%). VSS has less on M6 because its nearer stub is 3.95 um from the centre line, where
VDD's is 4.75 um. The drop grows away from the bump columns (x 28, 78, 128 and 178 um) towards
the centre line, and M8 carries that current across the die.

Scaling one layer's resistance at a time (VDD, ``func``) ranks the layers:

.. list-table::
   :header-rows: 1

   * - Layers scaled
     - Factor
     - VDD drop
   * - none
     - 1
     - 2.50%
   * - M6
     - 0.01
     - 0.38%
   * - M8, M9 and V8
     - 0.01
     - 1.46%
   * - M8
     - 0.01
     - 1.53%
   * - M8
     - 0.5
     - 2.13%
   * - M9
     - 0.01
     - 1.94%
   * - M9
     - 0.5
     - 2.37%
   * - M7 and V7
     - 0.01
     - 1.99%
   * - V6
     - 0.01
     - 2.46%

Even a lossless M8 and M9 mesh leaves 1.46%, and M8 counts for about three times as much as M9.

Trials
------

``wide`` draws the M8 and M9 straps 2.0 um wide at the same 5 um pitch (0.5 um apart), with the
via arrays redrawn to fill the crossings (V8 17 x 17 cuts at 114 nm, V7 26 x 7 at 78 nm).
``landing`` cuts the other rail's M9 straps 1 um clear of each 16 um pad and fills the gap with
straps of the pad's rail and their V8 arrays, so that a pad lands on six or seven straps of its
rail instead of three or four. ``shifted`` moves the whole array 9.6 um east (first column at
x 37.65 um, the last pad's edge 46 nm inside the die), which keeps every bump centre 50 um or
more from every other. ``staggered`` puts 50 um triangles of bumps in rows 43.3 um apart.
``centre`` adds one M7 stub pair, VDD on the partitions' centre line and VSS 2.5 um east of it,
with the V6 and V7 arrays of its rail's nearest stub.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layers changed
     - ``func`` VDD / VSS
     - ``shift`` VDD / VSS
   * - routed grid
     - none
     - 2.50% / 2.19%
     - 1.61% / 1.41% (sign-off)
   * - ``landing``
     - M9, V8
     - 2.34% / 2.17%
     -
   * - ``wide-m8`` (M8 2.0 um only)
     - M8, V7, V8
     - 2.35% / 2.05%
     -
   * - ``wide``
     - M8, M9, V7, V8
     - 2.19% / 1.97%
     -
   * - ``wide-landing``
     - M8, M9, V7, V8
     - 2.13% / 1.96%
     -
   * - ``shifted``
     - bump plan
     - 2.27% / 2.05%
     -
   * - ``staggered``
     - bump plan
     - 2.61% / 2.27%
     -
   * - ``wide-shifted``
     - M8, M9, V7, V8, bump plan
     - 2.01% / 1.86%
     -
   * - ``wide-landing-shifted``
     - M8, M9, V7, V8, bump plan
     - 1.96% / 1.86%
     - 1.26% / 1.20%
   * - ``wide-landing-shifted2`` (first column at x 35.7 um)
     - M8, M9, V7, V8, bump plan
     - 1.98% / 1.89%
     -
   * - ``centre``
     - M7, V6, V7
     - 1.45% / 1.90%
     - 0.94% / 1.22%
   * - ``wide-centre``
     - M7, M8, M9, V6, V7, V8
     - 1.08% / 1.68%
     -

Only two trials meet the share on both rails. ``wide-landing-shifted`` changes nothing below M8
and could be an ECO stage on the routed database, but it needs the bump plan moved and leaves
0.3 mV of margin on VDD. ``centre`` meets with 4 mV on VDD and 0.7 mV on VSS, but its stubs take
about 3 um of M7 over every partition, where the top routes its signals, so it needs the grid
changed in ``flow/top/pdn.tcl`` and the top laid out again.

Rules
-----

The kit's KLayout deck ran on M7, V7, M8, V8 and M9 of the routed top and of
``wide-landing-shifted``, each written from the trial's DEF in eight bands across the die
(the upper layers written to GDS from the trial's DEF). Markers summed over the bands:

.. list-table::
   :header-rows: 1

   * - Rule
     - Routed grid
     - ``wide-landing-shifted``
     - Judged by sign-off
   * - M8.S.8
     - 324
     - 326
     - no
   * - M9.S.8
     - 608
     - 1,050
     - no
   * - V7.M8.AUX.2
     - 868,014
     - 1,074,906
     - no
   * - V7.W.1, V8.W.1, M7.W.5, M9.W.1, M9.L.1
     - 256
     - 13,824
     - yes

Every marker of the judged rules lies within 50 nm of a band's edge, where the clip cuts vias and
straps. The deck's run on the routed grid over the whole die found none of them. The same run
on the trial passed 11 GB and was stopped, which is why the bands were used. The V7.M8.AUX.2
markers grow with the number of V7 cuts.

M8 and M9 straps 2.0 um wide stay within the technology LEF's MAXWIDTH of 2.0 um on M8. The LEF's
spacing table asks 1.0 um between M8 or M9 shapes 1.0 um wide or more along 1.8 um, which the
routed grid's 0.9 um already breaks, and 0.5 um breaks by more. The deck's M8.S.8 and M9.S.8 say
the same. Sign-off's DRC does not judge those two rules, since stock blocks break them too, so this
risk is carried outside sign-off. No other rule was found broken.

The candidate's bump array is the present one moved 9.6 um east, first column at x 37.65 um
and first row at y 11.345 um.

What failed or was not run
--------------------------

A first attempt rebuilt the whole grid with pdngen on the copy, from ``flow/top/pdn.tcl``.
On the routed database pdngen left 881 shapes on M5, M6 and M8 unconnected (PSM-0038, then
PSM-0069), so the grid is now edited in place instead.

Sign-off itself was not run on any trial. The trials edited sign-off's flattened copy of the
layout, not ``6_final.odb``, so no ECO stage, GDS, LVS, antenna or timing run exists for them.
The deck covered the upper layers only, and the bands cut straps at their edges. ``shift`` was
solved only for ``wide-landing-shifted`` and ``centre``. M8 landing under the pads, M8 or M9
straps of unequal width for the two rails, and array offsets other than 37.65 and 35.7 um were
not tried.
