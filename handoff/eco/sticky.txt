Slack of the sticky overflow flop (ns): into D and from CLK, setup and hold
mode   corner           flop                        D setup       D hold      Q setup       Q hold
func   slow_1p08V_125C  spare_3_7_flop_0              6.214        1.020        7.105        0.469
func   typ_1p20V_25C    spare_3_7_flop_0              7.098        0.589        7.638        0.235
func   fast_1p32V_m40C  spare_3_7_flop_0              7.586        0.350        7.918        0.117
shift  slow_1p08V_125C  spare_3_7_flop_0             47.534      untimed       48.425      untimed
shift  typ_1p20V_25C    spare_3_7_flop_0             48.418      untimed       48.958      untimed
shift  fast_1p32V_m40C  spare_3_7_flop_0             48.906      untimed       49.238      untimed
mbist  slow_1p08V_125C  spare_3_7_flop_0              6.214        1.020        7.105        0.469
mbist  typ_1p20V_25C    spare_3_7_flop_0              7.098        0.589        7.638        0.235
mbist  fast_1p32V_m40C  spare_3_7_flop_0              7.586        0.350        7.918        0.117
