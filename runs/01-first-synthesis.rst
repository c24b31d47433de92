Run 01: first synthesis and the profile count
=============================================

The full RTL of commit ee18f1c was synthesized at the slow corner with the
clock at 1,176 ps, with the RVT, LVT and SLVT libraries and every register
kept, once for each profile count. Cells include the eight register files.

========  ======  ==========  ===========  ==========
PROFILES  cells   registers   cell area    note
========  ======  ==========  ===========  ==========
8         52,227  11,136      7,407 um2    planned
7         51,945
6         51,528
5         50,741                           chosen
4         47,834
========  ======  ==========  ===========  ==========

The profile table and the four pipelines' profile fetch multiplexers are what
the count moves. Five profiles come nearest the planned 50,000 cells, 1.5%
over, so ``PROFILES`` defaults to 5. The index stays three bits wide, and
indexes 5 to 7 select the all-zero profile as the specification states. The
size check of the sign-off allows 1.5 times the planned cells.

At eight profiles the cell area was 7,407 um2 (RVT 6,303, LVT 815, SLVT 289)
and the macros 1,835 um2 by their Liberty area. At 53% utilization this gave
a core of 108.0 by 164.2 um (die 112.3 by 168.5 um, 1.5 to 1). The floorplan
sizes the core from the synthesized area at 53%, so the die follows the
chosen count; run 02 gives it.

Not run: synthesis with other Vt choices; the counts are of one effort
setting (high).
