First detailed route
====================

Flow run from the clock tree of commit ``3fb24df`` (RTL as of ``edfb7d9``, unchanged since) through detailed routing,
fill, GDS and views, 8 threads, with the routing scripts of ``53c2db5``. Timing is with parasitics extracted by the
kit's RC rules, SS for setup and FF for hold, 5% derate. The sign-off command has not been run on this database.

========================== ==========================
Figure                     Value
========================== ==========================
router violations          0
setup WNS / TNS (SS)       +14.9 ps / 0
hold WNS / TNS (FF)        -6.5 ps / -47.9 ps, 21 endpoints
hold WNS (SS)              +11.9 ps
cells                      67,412
utilization without fill   53.3%
detailed route time        2,400 s, 23.4 GB
========================== ==========================

The 21 hold misses are window-macro ``addr_in`` and ``wd_in`` pins at FF, which lose the 12 ps margin that hold
repair left at global route once wires are extracted. A post-route hold ECO on those pins, or a larger hold margin on
macro inputs alone, is the next step, ahead of the full sign-off run.

.. image:: route_first.png
