slow_1p08V_125C  copied from the sign-off run amf_chip-eco (parasitics/slow_1p08V_125C.spef), made from this final.odb
typ_1p20V_25C  copied from the sign-off run amf_chip-eco (parasitics/typ_1p20V_25C.spef), made from this final.odb
fast_1p32V_m40C  copied from the sign-off run amf_chip-eco (parasitics/fast_1p32V_m40C.spef), made from this final.odb
