# PORT SIDES
set west_pins {smp_*}
set east_pins {frm_* trk_*}
set north_pins {ahb_* hclk hresetn}
set south_pins {scan_* clk rst_n}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
