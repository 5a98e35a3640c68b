# TREE BUILDER
# Options of the router's own tree builder. With a skew limit of 0.2 ns it reports that it
# finds no skew worth spending on purpose. Its stock slew aim at the registers is 84 ps; an
# aim of 0.13 ns gave about 600 fewer clock buffers than the stock aim, and keeps every
# register, gate and SRAM clock pin under 0.11 ns at the typical corner, where sign-off
# allows 0.15 ns. An aim of 0.18 ns put gate clock pins over that limit. The flow's leaf
# trim then bounds the spread.
set tree_builder_options {-max_skew 0.2 -max_slew 0.13}
