# LAYOUT SPEED GRADE
# One layout serves both speed grades, so it is built at the faster one: synthesis and every layout stage set the
# core period and its setup uncertainty (3% of the period) of the 160 MHz grade before they read the constraints.
# The same constraint files give the 140 MHz grade, at 7.142 ns, where these variables are not set. A script that
# writes or times another grade sets them again after reading this file.
set ::CORE_PERIOD_NS 6.25
set ::CORE_SETUP_UNCERTAINTY_NS 0.1875
