# The second round runs the first round's passes on the first round's
# routed and extracted result, where the nets that the first round added
# have their routed wires.
source [file join [file dirname [info script]] top_eco.tcl]
