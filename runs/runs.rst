Runs
====

One row a run that reached a stage. Setup slack is at SS and hold slack at the corner stated, with 5% derate and 27 ps
setup uncertainty.

============== ======== ============= ======== ======== =========== ========= ============ ======================
Run            Commit   Stage         WNS (ps) TNS (ps) Hold (ps)   Overflow  DRC markers  Cell area (um2)
============== ======== ============= ======== ======== =========== ========= ============ ======================
synth_lanes    96c9462  synthesis     n/a      n/a      n/a         n/a       n/a          6,645 (32), 5,233 (16)
place_first    96c9462  placement     +39.3    0        +5.2 (SS)   n/a       n/a          6,763
place_scan     1ddb2a1  placement     +77.4    0        +11.5 (SS)  n/a       n/a          7,332
grt_first      3fb24df  global route  +2.8     0        +12.0 (FF)  0         not routed   8,161
route_first    53c2db5  detailed route +14.9   0        -6.5 (FF)   0         0            8,161
============== ======== ============= ======== ======== =========== ========= ============ ======================

``bench_mutants`` records the bench and mutants runs on the RTL.
