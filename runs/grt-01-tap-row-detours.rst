=====================================================
Run grt-01: global route, and nets round the tap row
=====================================================

``make grt`` on the database of run cts-04 (commit 5040203).

Global routing converged with no overflow in 16 extra iterations and 1 min
22 s, but timing with its parasitics was far off what the tree stage had
read with placement estimates (+0.013 ns):

.. code-block:: text

   Metal2          349245         85778           24.56%             0 /  0 /  0
   Metal3          598638        142578           23.82%             0 /  0 /  0
   Metal4          858384         79197            9.23%             0 /  0 /  0
   Metal5         1023224        129713           12.68%             0 /  0 /  0
   Total          2829491        437266           15.45%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4151880 um

   global route           setup WNS  -3.911 TNS  -286.417 (slow)   hold WNS  -0.413 TNS  -10.186 (fast)
   global route repaired  setup WNS  -3.021 TNS  -211.764 (slow)   hold WNS  -0.004 TNS   -0.008 (fast)

The worst path, read again in a separate session with the same global
route (-4.92 ns there, from ``u_mac.op_b_i[6]`` to ``u_mac.partial_sum[126]``),
ran through three nets of 0.24 to 0.38 pF whose pins lie about 100 um apart:

.. code-block:: text

     8    0.38    2.40    1.85    6.94 ^ fanout2163/X (sg13g2_buf_1)
     3    0.27    2.75    3.43   10.37 v _145084_/Y (sg13g2_nand2_1)
     2    0.24    3.06    2.25   14.61 ^ _147624_/X (sg13g2_xor2_1)

Diagnosis. The driver of the last net sits at y = 1,531 um, above the tap row
(1,447.7 to 1,512.1 um), and its loads at y = 1,425 to 1,428 um, in the 80 um
channel between the set A banks and the taps. Wire-length-driven placement had
put part of the solver there, on the far side of the tap row, and the global
router took each such net round the row through the channels at its ends or
the 40 um gap between the two tap macros. Placement estimates do not see the
macros, so the tree stage's repair missed these paths.

Fix. The channel between the set A banks and the taps, which neither row has
pins on, gets a soft placement blockage, so that global placement keeps logic
out of it and repair buffers may still use it. The global-route stage also
repairs setup with the routed parasitics before hold. Detailed routing was
started once on this database and stopped at once, because
``-top_routing_layer`` is no longer accepted (DRT-0510); the layers are now
set with ``set_routing_layers``.
