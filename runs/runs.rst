Runs
====

One row a run that reached a stage. Slack is at SS with 5% derate and 27 ps setup uncertainty unless stated.

============== ======== =========== ======== ======== ========== ========= ============ ==========================
Run            Commit   Stage       WNS (ps) TNS (ps) Hold (ps)  Overflow  DRC markers  Cell area (um2)
============== ======== =========== ======== ======== ========== ========= ============ ==========================
synth_lanes    96c9462  synthesis   n/a      n/a      n/a        n/a       n/a          6,645 (32), 5,233 (16)
place_first    96c9462  placement   +39.3    0        +5.2 (SS)  n/a       n/a          6,763
============== ======== =========== ======== ======== ========== ========= ============ ==========================
