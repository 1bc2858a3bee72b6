mode   corner           setup_worst_ns  setup_tns_ns  setup_failing  hold_worst_ns  hold_tns_ns  hold_failing
func   slow_1p08V_125C           0.041         0.000              0          0.143        0.000             0
func   typ_1p20V_25C             1.679         0.000              0          0.075        0.000             0
func   fast_1p32V_m40C           2.514         0.000              0          0.040        0.000             0
shift  slow_1p08V_125C          20.036         0.000              0          0.167        0.000             0
shift  typ_1p20V_25C            21.803         0.000              0          0.089        0.000             0
shift  fast_1p32V_m40C          22.836         0.000              0          0.020        0.000             0
mbist  slow_1p08V_125C           0.041         0.000              0          0.143        0.000             0
mbist  typ_1p20V_25C             1.679         0.000              0          0.075        0.000             0
mbist  fast_1p32V_m40C           2.514         0.000              0          0.040        0.000             0
