Trunk-layer report, run make_signoff_r8
========================================

Written by ``scripts/trunk_report.tcl`` (``make trunk-report-lxc_slice`` and ``make
trunk-report-lxc``) on the final databases of run ``make_signoff_r8``, and copied
here unchanged.

::

    Clock trunk of lxc_slice, from build/flow/lxc_slice/6_final.odb

    Trunk nets are the clock nets whose every load is a clock-tree buffer.
    Nets counted: 70, of which 70 are routed and 70 nets carry the trunk rule.

    layer     length_um share_pct
    M2             27.5      0.9
    M3             74.1      2.6
    M4             69.6      2.4
    M5           1493.8     51.5
    M6           1236.1     42.6
    total        2901.1    100.0

    On the trunk layers M5 and M6: 94.1%, against at least 95%.
    Result: FAILED
      94.1% of the trunk wire is on M5 and M6, below 95%

::

    Clock trunk of lxc, from build/flow/lxc/6_final.odb

    Trunk nets are the clock nets whose every load is a clock-tree buffer.
    Nets counted: 101, of which 101 are routed and 101 nets carry the trunk rule.

    layer     length_um share_pct
    M2             17.4      0.6
    M3             55.6      1.8
    M4             47.7      1.5
    M5             38.8      1.2
    M6           2217.1     71.1
    M7            739.8     23.7
    total        3116.5    100.0

    On the trunk layers M6 and M7: 94.9%, against at least 95%.
    Result: FAILED
      94.9% of the trunk wire is on M6 and M7, below 95%
