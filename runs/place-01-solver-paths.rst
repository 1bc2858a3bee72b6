=====================================================
Run place-01: first placement at LANES = 2
=====================================================

The first placement of the full chip at LANES = 2 (RTL of commit b9e1bcc)
ended 1.585 ns short at the slow corner. An earlier attempt had missed by up
to 12 ns, because the synthesis script had dropped the Kogge-Stone adder map
and every adder came out as a ripple chain. With the map restored, the
remaining misses sat almost all in the solver.

Before repair the worst endpoint read -8.25 ns. The repair summary and the
end of the report were:

.. code-block:: text

   [INFO RSZ-0094] Found 418 endpoints with setup violations.
          0* | ... |   -8.248 |  -503.9 | -1535.9 |  418 | u_core.u_solver.solution_peak\[16\]$_DFFE_PN0P_/D
   setup WNS (slow)                   -1.585 ns
   setup TNS (slow)                  -96.678 ns

The failing endpoints after repair are grouped below by register.

========================================== ========= ==========
Endpoint group                             Endpoints Worst (ns)
========================================== ========= ==========
u_solver.solution_peak                     18        -1.59
u_solver.write_i, write_q                  36        -0.98
u_solver.k, diff, mu, eps                  70        -0.74
u_solver.u_mac                             30        -0.64
u_vec1.fail (MBIST compare)                1         -0.47
u_solver.loading_product                   4         -0.46
u_conv_array lanes                         15        -0.34
vid_data outputs (ideal clocks)            8         -0.21
========================================== ========= ==========

Cause. Each of the solver paths started at the order counter, which fanned
out into wide multiplexers ahead of the rounding shifter, the reflection and
solution registers and the peak search. Repair had strung 27 rebuffer cells
on the solution_peak path. The MBIST compare ran from the central controller
across the die into a 64-bit compare and the sticky flag in one cycle.

Fix. The round shift is now decoded from the accumulate stage's op tag and
registered beside the MAC, the peak search takes two cycles from the
registered update, the MAC's partial products end in a carry-save register,
and the loading multiplier shifts its own copy of the factor. Results and
cycle counts stay exactly as before (commit 88e1560). The MBIST expect and
compare now leave the controller a cycle early and are registered in each
wrapper (commit b947354). Run place-02 measures the result.
