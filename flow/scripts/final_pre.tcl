# Before the final report

# Give M8 and M9 a resistance
# The platform leaves both at zero, and the drop analysis of the final
# report stops on that (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
