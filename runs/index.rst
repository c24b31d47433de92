Runs
====

Each row is a run that decided something; its record is the file of the
same number. Slack is at the slow corner for setup and at the fast corner for
hold, in ps. Overflow is that of global routing's last iteration, DRC the
router's and the deck's markers beyond a stock block's.

===  =======  ==================  =========  ====  =====  ========  ===  ==========  ======
run  commit   stage reached       WNS        TNS   hold   overflow  DRC  cell area   cells
===  =======  ==================  =========  ====  =====  ========  ===  ==========  ======
01   ee18f1c  synthesis                                                  7,407 um2   52,227
02   ee18f1c  detailed placement  +30.3      0                           59.5% util  56,723
03a  ee18f1c  sign-off            +10.6      0                     2136                 52,106
03b  12577fc  sign-off            +25.4      0     +9.4             0    8,870 um2   58,826
04   f530d25  sign-off            +16.0      0     +9.4   54        0    8,876 um2   58,809
05   f530d25  sign-off, recorded  +16.0      0     +9.4   54        0    8,876 um2   58,809
===  =======  ==================  =========  ====  =====  ========  ===  ==========  ======

Run 03a is the first whole sign-off of run 03, at eight profiles; 03b the
third, at five. Cells are at synthesis for runs 01 and 03a, and placed cells
otherwise. An empty cell was not recorded for that run.

RTL freeze
----------

The RTL was frozen after run 03b at commit 9fe52a1, with 51,568 cells at
synthesis, ``PROFILES`` = 5, and the die of 111.024 by 166.320 um (core
106.704 by 162.0 um) that the floorplan sized from that synthesis. Later RTL
changes need a reason from a report, a review or a failing test.
