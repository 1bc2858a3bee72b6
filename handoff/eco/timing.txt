mode   corner           setup_worst_ns  setup_tns_ns  setup_failing  hold_worst_ns  hold_tns_ns  hold_failing
func   slow_1p08V_125C           0.082         0.000              0          0.200        0.000             0
func   typ_1p20V_25C             1.881         0.000              0          0.108        0.000             0
func   fast_1p32V_m40C           2.536         0.000              0          0.041        0.000             0
shift  slow_1p08V_125C          19.374         0.000              0          0.173        0.000             0
shift  typ_1p20V_25C            20.475         0.000              0          0.098        0.000             0
shift  fast_1p32V_m40C          21.130         0.000              0          0.049        0.000             0
mbist  slow_1p08V_125C           0.082         0.000              0          0.200        0.000             0
mbist  typ_1p20V_25C             1.881         0.000              0          0.108        0.000             0
mbist  fast_1p32V_m40C           2.536         0.000              0          0.041        0.000             0
