# SUPPLY PINS
set grid_pin_layer TopMetal1
