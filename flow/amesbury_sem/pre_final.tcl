# Top final report preparation

# Give M8 and M9 the extraction rules' resistance
# The platform's wire values stop at M7, and the drop analysis refuses the straps above without them.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
puts "pre_final: M8 and M9 resistance set"
