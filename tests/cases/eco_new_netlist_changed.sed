# the first two-input AND gate of the new netlist becomes an OR gate, which the patch no longer matches
0,/ AND2x2_ASAP7_75t_R /s// OR2x2_ASAP7_75t_R /
