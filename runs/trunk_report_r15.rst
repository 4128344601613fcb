Trunk-layer report, run make_signoff_r15
========================================

Written by ``scripts/trunk_report.tcl`` (``make trunk-report-lxc_slice`` and ``make
trunk-report-lxc``) on the final databases of run ``make_signoff_r15``, the clean
``make signoff`` of release 1.2, and copied here unchanged. The two targets were
run by hand from a second checkout of the same commit that reads the run's
databases, while the run's own sign-off of the top went on. The figures equal
those of run ``make_signoff_r14``.

::

    Clock trunk of lxc_slice, from build/flow/lxc_slice/6_final.odb

    Trunk nets are the clock nets whose every load is a clock-tree buffer.
    Nets counted: 70, of which 70 are routed and 70 nets carry the trunk rule.

    layer     length_um share_pct
    M2             20.4      0.7
    M3             49.8      1.7
    M4             64.8      2.2
    M5           1506.1     51.9
    M6           1260.2     43.4
    total        2901.4    100.0

    On the trunk layers M5 and M6: 95.3%, against at least 95%.
    Result: passed

    Clock trunk of lxc, from build/flow/lxc/6_final.odb

    Trunk nets are the clock nets whose every load is a clock-tree buffer.
    Nets counted: 93, of which 93 are routed and 93 nets carry the trunk rule.

    layer     length_um share_pct
    M2             11.2      0.4
    M3             33.6      1.1
    M4             54.7      1.8
    M5             44.4      1.4
    M6           2210.2     71.5
    M7            735.5     23.8
    total        3089.6    100.0

    On the trunk layers M6 and M7: 95.3%, against at least 95%.
    Result: passed
