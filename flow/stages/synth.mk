# Synthesis
# The stock adder map (FAx1, HAxp5) and Yosys's own ABC pass leave slow ripple
# logic at SS. Adders go through ABC's speed script instead.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
