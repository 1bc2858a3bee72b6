mode   corner           setup_worst_ns  setup_tns_ns  setup_failing  hold_worst_ns  hold_tns_ns  hold_failing
func   slow_1p08V_125C           0.075         0.000              0          0.203        0.000             0
func   typ_1p20V_25C             1.704         0.000              0          0.107        0.000             0
func   fast_1p32V_m40C           2.536         0.000              0          0.033        0.000             0
shift  slow_1p08V_125C          20.514         0.000              0          0.159        0.000             0
shift  typ_1p20V_25C            22.086         0.000              0          0.090        0.000             0
shift  fast_1p32V_m40C          22.998         0.000              0          0.045        0.000             0
mbist  slow_1p08V_125C           0.075         0.000              0          0.203        0.000             0
mbist  typ_1p20V_25C             1.704         0.000              0          0.107        0.000             0
mbist  fast_1p32V_m40C           2.536         0.000              0          0.033        0.000             0
