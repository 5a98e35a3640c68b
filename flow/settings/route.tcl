# ANTENNAS
set antenna_diode sg13g2_antennanp
set antenna_rounds 3
