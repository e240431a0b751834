Align case: a found FAS between two runs of missing FAS
=======================================================

The aligner clears its count of missing FAS when a FAS is found in frame (``rtl/fa_align.sv``,
line 186). With that assignment emptied, the count runs on across a found FAS, and a slice
loses frame at its fifth missing FAS in all rather than its fifth in a row. Each case had at
most one run of missing FAS per slice, so every bench run passed with that line emptied.

Commit c4a74d8 makes slice 1 of port 0 in the ``align`` case miss its FAS in frames 5 to 8 and
10 to 13. The reference model keeps that slice in frame, with no OOF event, and the case keeps
its 17,464 cycles. The cases were written by ``model/gen_cases.py``, and
``model/run_cases.sh`` reads them unchanged.

Runs
----

Each is ``signoff run CONFIG --only lock,design,bench -j 4`` (the copies without ``lock``). The
copies are the repository's files in a folder outside it, with line 186 emptied. Three of them
ran at a time.

.. list-table::
   :header-rows: 1

   * - Sources
     - Cases
     - ``ohp_top``
     - ``ohp_port``
   * - c4a74d8 (build/signoff/i40_top, i40_port)
     - c4a74d8
     - ``PASS bench 15 of 15 items passed``
     - ``PASS bench 12 of 12 items passed``
   * - c4a74d8, line 186 emptied
     - c4a74d8
     - ``FAIL bench 14 of 15 items passed``, ``align`` with 27 errors
     - ``FAIL bench 11 of 12 items passed``, ``align`` with 27 errors
   * - c4a74d8, line 186 emptied
     - bce09bc
     - ``PASS bench 15 of 15 items passed``
     - not run

The first errors of the failing ``align`` runs, the same at both levels:

.. code-block:: text

   ERROR at cycle 14716: read of target 0 address 003: 000000d2, expected 000000f0 under mask ffffffff
   ERROR at cycle 15033: read of target 0 address 809: 1, expected 0 to 0
   ERROR at cycle 16104: port 0 GCC record ae16bfa508358200 (frame 10) missing, got 256f8a0ce2178900

Address 003 of port 0 is its alarm register and 0x809 its OOF counter of slice 1. The GCC
records of frames 10 and on are missing because the slice left frame.

``.ci/run`` on a clean clone of c4a74d8 with HOME empty passed in about 32 minutes. Its top
mutants draw kept the survivors 7, 16 and 93, which the design review answers in its section
"Mutants that no output shows".

Not run
-------

* The sign-off command's ``mutants`` check at the partition. ``coverage`` ran only in that
  ``.ci/run``, where it passed at both levels.
