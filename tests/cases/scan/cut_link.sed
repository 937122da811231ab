# The first scan input in the netlist is left open, which cuts one link of one chain
0,/\.SI(/s/\.SI([^)]*)/.SI()/
