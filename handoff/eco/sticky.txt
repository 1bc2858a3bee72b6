Slack of the sticky overflow flop (ns): into D and from CLK, setup and hold
mode   corner           flop                        D setup       D hold      Q setup       Q hold
func   slow_1p08V_125C  spare_3_7_flop_0              6.151        1.043        7.060        0.518
func   typ_1p20V_25C    spare_3_7_flop_0              7.067        0.601        7.613        0.264
func   fast_1p32V_m40C  spare_3_7_flop_0              7.571        0.357        7.906        0.131
shift  slow_1p08V_125C  spare_3_7_flop_0             47.471      untimed       48.380      untimed
shift  typ_1p20V_25C    spare_3_7_flop_0             48.387      untimed       48.933      untimed
shift  fast_1p32V_m40C  spare_3_7_flop_0             48.891      untimed       49.226      untimed
mbist  slow_1p08V_125C  spare_3_7_flop_0              6.151        1.043        7.060        0.518
mbist  typ_1p20V_25C    spare_3_7_flop_0              7.067        0.601        7.613        0.264
mbist  fast_1p32V_m40C  spare_3_7_flop_0              7.571        0.357        7.906        0.131
