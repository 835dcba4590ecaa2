==========================================
Run 005: whole sign-off after a supply fix
==========================================

CI's landing gate found 40 supply pins on no net in the placed database of commit 0973e24: the
scan_out gates and the port buffers that the stitch and repair steps add had not been connected
to the supplies. The later stages connected them, so run 004's routed layout was whole and its
sign-off stands, but the placed database that CI judges was not. Commit 883cead connects the
supplies at the end of both steps.

``make signoff`` on commit 883cead rebuilt the block from a clean build folder and the sign-off
command passed again (``SIGNOFF PASS shiraz_awg: 28 passed``). Every figure of the report equals
run 004's (setup +41.5 ps, hold +41.3 ps at SS and +16.8 ps at FF, IR drop 2.25%, power
84.65 mW, 45,078 placed cells), so ``runs/signoff.csv`` did not change. The project's own checks
passed on this layout as well, including the reset after the scan shift. CI (``.ci/run`` with an
empty HOME, from a fresh clone of this commit) passed in about 15 minutes.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 0973e24
     - commit 883cead
   * - supply pins on no net, placed database
     - 40
     - 0
   * - sign-off verdict on the routed layout
     - PASS (run 004)
     - PASS
