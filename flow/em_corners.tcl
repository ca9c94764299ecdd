# Corners of the electromigration check: cell and SRAM views and the supply in volts
# The typical corner is the one the sign-off's power is computed at.
set em_corners {
    typ  {cells sg13g2_stdcell_typ_1p20V_25C.lib srams typ_1p20V_25C volts 1.20}
    slow {cells sg13g2_stdcell_slow_1p08V_125C.lib srams slow_1p08V_125C volts 1.08}
    fast {cells sg13g2_stdcell_fast_1p32V_m40C.lib srams fast_1p32V_m55C volts 1.32}
}
