# the first scan input in the netlist is tied low, which cuts its chain
0,/\.SI([^)]*)/s//.SI(1'b0)/
