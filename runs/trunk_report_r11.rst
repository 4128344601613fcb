Trunk-layer report, run make_signoff_r11
========================================

Written by ``scripts/trunk_report.tcl`` (``make trunk-report-lxc_slice`` and ``make
trunk-report-lxc``, run by ``make own-checks``) on the final databases of run
``make_signoff_r11``, the clean ``make signoff`` of release 1.0, and copied here
unchanged. The text equals that of run ``top_signoff_r9``.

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
    Nets counted: 93, of which 93 are routed and 93 nets carry the trunk rule.

    layer     length_um share_pct
    M2             11.7      0.4
    M3             37.2      1.2
    M4             42.6      1.4
    M5             34.6      1.2
    M6           2130.5     71.6
    M7            720.1     24.2
    total        2976.6    100.0

    On the trunk layers M6 and M7: 95.8%, against at least 95%.
    Result: passed
