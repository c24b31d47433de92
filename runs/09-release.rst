Run 09: frozen outline, scan enable timed, derated views
========================================================

Run 09 is ``make signoff`` from a clean checkout of commit 8d621a2, with
build/ a link to an empty folder and an empty HOME. Since run 08 the commits:

- copy the locked limits, which now hold the die area between 18,900 and
  18,950 um2, and remove the pending row ``limits_cells``, so the pending
  list is empty;
- freeze the die and core in the floorplan at the size that it derived from
  the synthesis of commit 474ba5d, and have the floorplan check compare the
  outline with it and the netlist's starting utilization with 53%;
- leave ``scan_en`` free in mode ``shift``, with 5,000 ps outside the block
  (constraints/hrm_shift_scan.sdc), so that its switch between shift and
  capture is timed at the shift clock;
- write timing models of both modes at both corners, correct their
  clock-to-output arcs for the derates, and compare one output and one input
  arc of each model with the block's own timing.

The flow's inputs are unchanged in content apart from a comment, so the
synthesis gave the same netlist (same SHA-256) and the layout is that of runs
07 and 08, picture included. The run took 28 minutes, 21 of them in the
sign-off. Every check passed but ``record``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 329 s
    PASS  ir           2 of 2 items passed, 847 s
    PASS  mutants      2 of 2 items passed, 849 s
    PASS  sdc          21 of 21 items passed, 1280 s
    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail exceptions: 1, recorded as 2 (within 0.02)
            fail timed_endpoints: 58012, recorded as 46582 (within 932)
    SIGNOFF FAIL hrm (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Both figures moved with the change to mode ``shift``: its case analysis on
``scan_en`` was one of the two exceptions, and the scan-enable pins of 11,056
scan flip-flops and of the clock gates are now timed endpoints. ``signoff run
signoff/hrm.toml --only timing --record`` on the same build renewed those
figures in runs/signoff.csv, which the next commit holds. The die area goal
passed at 18,923.7 um2.

Scan enable
-----------

The worst ``scan_en`` path at SS runs to the test enable of a clock gate on
``axi_clk``, with 60 ps of inter-clock uncertainty::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_pipe1.u_lookup.g_port[10].u_index_gate.u_cell
              (rising clock gating-check end-point clocked by axi_clk)
                                  5.0000    5.2911 ^ input external delay
                        0.0468    0.0031    5.7375 ^ u_pipe1.u_lookup.g_port[10].u_index_gate.u_cell/SE (ICGx6p67DC_ASAP7_75t_SL)
                                 -0.0600   10.1654   inter-clock uncertainty
                                 -0.0755   10.0899   library setup time
                                            4.3524   slack (MET)

The path from the pin to that clock gate takes 446 ps at SS,
and the flow's hold buffers at its root are part of it. At FF the worst
``scan_en`` hold slack is +51.6 ps, at
``u_pipe0.u_headroom.g_port[11].size_q[2]$_SDFFE_PP0P_/SE``.

=============================  ===========  ===========
mode ``shift``, ps             run 08       run 09
=============================  ===========  ===========
setup slack at SS, worst       +7,866       +4,352
setup, worst other than        +7,866       +7,866
``scan_en``
``scan_en`` hold at FF         not timed    +51.6
hold slack at FF, worst        +8.4         +8.4
=============================  ===========  ===========

The worst setup path other than ``scan_en`` is still from ``axi_rst_n`` to
the AXI read data.

Views
-----

``make check-views`` read the four timing models and compared each with the
block's own timing of the same arcs::

    check_views: hrm_func_slow.lib adm0_admit rise from clk, late delay 399.75 ps, block 399.29 ps
    check_views: hrm_shift_fast.lib scan_en rise against clk, hold 37.14 ps, block 37.14 ps
    check_views: no timing model is optimistic against the block's own timing by more than 1.0 ps
    check_views: passed

.. image:: 09-signoff.png
   :width: 300
