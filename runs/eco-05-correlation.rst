==============================================================================
Runs corr-01 and tdp-01: flow timing against sign-off, timing-driven placement
==============================================================================

Run corr-01 times the ECO stage's output of commit 268a889 (the layout that
run signoff-01 signed) in a flow session, once with the stage's own OpenRCX
extraction and once with the parasitics that the sign-off command writes for
the same database (``signoff run --only parasitics``, 136 s). Both sessions
read ``sdc/func.sdc`` with its 5% derates and both corners' libraries.

.. code-block:: text

   flow extraction          setup WNS -0.299 ns (slow)   run eco-04
   sign-off parasitics      setup WNS -0.78  ns (slow)   -0.775 ns in run signoff-01
   header of the sign-off files:  *C_UNIT 1.12 PF (slow)   1 PF (typical)   0.88 PF (fast)

The extraction rules and via resistances are the same. The sign-off command
scales every capacitance by 1.12 at the slow corner and 0.88 at the fast one,
so the flow saw 12% less load than sign-off on every net. On the worst path a
``nand3_1`` drives 0.15 pF over 560 um into the MAC's product register, and
that one stage is 1.6 ns at sign-off. The ECO rounds now read the sign-off
command's files of each round's database (``flow/eco.sh``), and the same
session then reads the same slack as sign-off.

Run tdp-01 retried timing-driven global placement on the placed database of
that commit, with the stock settings and with ``-keep_resize_below_overflow
1.0``. Both stopped at the first timing iteration, after the virtual repair
had inserted 4,978 buffers, in the rebuffering pass:

.. code-block:: text

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   stl_vector.h:1130: ... std::vector<sta::Delay>::operator[] ... Assertion '__n < this->size()' failed.
   Signal 6 received

Placement therefore stays wire-length driven. The long nets that it leaves
are buffered from placement on with ``repair_design -max_wire_length 400``,
which the resizer notes is below its own optimum of 1,471 um for a strong
driver, but which splits the long nets of weak drivers such as the one above.

================================= ============== ===============
Figure                            Before         After
================================= ============== ===============
Flow slack on the signed layout   -0.299 ns      -0.78 ns
Sign-off slack, same layout       -0.775 ns      -0.775 ns
Difference                        0.476 ns       0.005 ns
================================= ============== ===============
