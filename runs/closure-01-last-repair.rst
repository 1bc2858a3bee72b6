=====================================================================
Runs closure-01 to closure-03: the last setup and slew repair
=====================================================================

The closure stage (``flow/closure.sh``, ``flow/closure.tcl``) was built on
the touched-up database of run touch-02, the layout of run signoff-05, in a
folder of its own. Each round extracts its input with the sign-off command
(``signoff run --only parasitics``) and repairs on those files.

Run closure-01 used the resizer, sizing first and then buffering, on the
extracted wires. It reported -0.039 ns after two resized cells, but it had
judged the nets that it touched without wires (EST-0027), the same fault
that had made the touch-up stage's buf_1 trees. Estimating by placement
under the extracted nets stopped repair_design with EST-0104 (inconsistent
parasitics state). The run was stopped during routing.

Run closure-02 replaced the resizer by swaps and buffers chosen from the
timer's own reports: the driver of every pin over 2.25 ns gets a stronger
buffer, or a buf_4 beside it, and the cells over 0.25 ns of delay on the
paths within 0.05 ns of failing are upsized. Its load bar was read in fF
while the session reports pF, so only the delay bar chose cells, and
upsizing wire1187 to buf_16 slowed its nand3_1 driver to 0.80 ns. After two
rounds the solver MAC path stood at -0.088 ns. The ECO stage's shift session
of round 2 changed nothing, yet two solver nets (error_mantissa[19] and
[24]) had no parasitics afterwards, as in round 4 of run eco-08.

Run closure-03 has the load bar in pF, buffers heavy nets whose driver has
no larger size (or is a buffer of size 8 or more), and takes a result only
once its extraction passes. A shift session that changes nothing is not
used.

.. code-block:: text

   before   setup WNS  -0.117 TNS   -0.156 (slow)   hold WNS   0.039 (fast)   slew pins over 2.25 ns: 19
   repaired setup WNS   0.056 TNS    0.000 (slow)   hold WNS   0.039 (fast)   slew pins over 2.25 ns: 0
   closure: 223 nets to route again
   round1, shift, shift               hold WNS   0.020 (fast); 75 nets to route again
   before   setup WNS   0.041 TNS    0.000 (slow)   hold WNS   0.040 (fast)   slew pins over 2.25 ns: 0
   closure: round 2 found nothing to repair

Round 1 swapped 12 cells (fanout buffers on the tap_q[12] tree from buf_1 to
buf_4, a nand2, a nor4 and three more buffers) and added 11 buf_4. The second
"before" line is read on the sign-off command's extraction of the routed
result, so the last setup and slew misses of run signoff-05 are closed
there. Its "repaired" line was optimistic by 15 ps, since new nets carry no
wire until they are extracted.

Run rel-01 was the release build from a clean checkout of commit d54e136.
It matched run signoff-05's placement, tree and global-route reports, and
then stopped in the ECO stage after its first extraction: with pipefail,
counting the lines of an ECO report that did not exist yet failed the script.
Earlier builds had passed there only because they resumed over a report from
a stopped run. The ECO stage now starts its report empty.

The sign-off command's slack, electrical, clocks and antenna checks on the
finished database of run closure-03 (``-D flow=`` its folder) read setup
+0.041 ns at the slow corner in func and mbist and hold +0.020 ns (shift,
fast), with no slew, capacitance or fanout miss left. Both checks failed only
on their pending rows, which asked to be removed.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 34 s
   FAIL  electrical   28 of 29 items passed, 126 s
         fail pending/*: nothing fails under the pending row amf_chip:electrical: remove the row
   FAIL  slack        57 of 58 items passed, 126 s
         fail pending/*: nothing fails under the pending row amf_chip:slack: remove the row
   PASS  clocks       33 of 33 items passed, 236 s
   figures: period_ns=8.68 setup_slack_ns=0.040538 hold_slack_ns=0.020218
