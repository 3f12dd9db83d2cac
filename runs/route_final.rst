Final route and full sign-off run
=================================

The flow of this commit (outline sized from the routed area, denser grid at the east macros,
scan-shift hold repair after the tree, slew and capacitance repair with 10% margin at global
route), 8 threads, in its own folder (``build/flow_s7``), then ``signoff run
signoff/tisza_mae.toml -D flow=build/flow_s7 -D views=build/views_s7 -j 12 --record``, every
check in both modes, about 10 minutes. The clock tree and everything before it are those of the
run before (``build/flow_s6``, commit ``5d447ac``), whose files are the same.

Outline: die 258.12 by 129.06 um (33,313 um2), core 253.80 by 124.74 um, 2:1, derived from the
routed area at 54% (specification, Floorplan). Measured on the routed database: cells and taps
7,725 um2 in 58,280 placed cells, macros 9,138 um2, utilization 53.6%.

Flow figures (SS setup, FF hold, the flow's own extraction):

================================ =========== =========== ============ ==============
Stage                            Setup WNS   Hold WNS    Cells        Utilization
================================ =========== =========== ============ ==============
clock tree, scan-shift repair    +9.0 ps     +11.3 ps    61,619       53.5%
global route, overflow 0         +5.1 ps     +12.0 ps    61,714       53.6%
detailed route, 0 violations     +8.5 ps     +4.7 ps     61,714       53.6%
================================ =========== =========== ============ ==============

Global-route repair with 10% slew margin found 6 nets and added 12 buffers; the post-route ECO
stage found timing met and no slew or capacitance violation, and passed the database on.
Detailed routing took 2,515 s and 23.1 GB.

Sign-off verdict of that run: 28 checks pass; slack fails (below); not applicable frozen, antenna
(no rules in the kit), levels, faults, and record, which this run wrote (runs/signoff.csv). The
same command again without --record, once the miss stood in signoff/pending
(``--out build/signoff/s7b``): SIGNOFF OPEN, 29 passed (record within 2% of runs/signoff.csv),
open: slack.

===== ====== ============ ============
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ============
func  SS     +8.5         +25.4
func  TT     +139.1       +14.5
func  FF     +178.8       +4.7
shift SS     +453.5       -11.7
shift TT     +570.0       -8.9
shift FF     +634.8       -10.4
===== ====== ============ ============

- Worst functional setup: ``logit_array.g_slice[29].coef_q[5]`` to ``g_lane[29].product_q[15]``
  at SS; worst functional hold: a scan hop into ``logit_array.g_slice[13].coef_q[6]/SI`` at FF.
- The one miss: hold in shift mode from ``scan_in[6]`` to ``logit_array.g_slice[24].stage_q[0]/SI``
  and one more chain head, 2 of 16,317 endpoints. The scan_in buffer drives the chain head over a
  15.6 fF wire with no hold cell; the shift-mode repair after the tree, on placement estimates,
  had left it with its 12 ps margin. It stands in signoff/pending.
- IR drop 9.7 mV (1.39%, limit 3%); power 100.5 mW on the workload, 76.8 mW of it the macros'
  assumed 3 mW each plus Liberty.
- DRC: 0 violations in the judged rules; 28,928 markers in rules that stock blocks also break,
  not judged (the command's note). LVS 7 of 7 (metal and vias traced; no device deck for the
  kit). Routing: 0 router violations, no open or short, wire length 404,913 um.
- Clocks: insertion delay 353 ps at SS, skew 46.6 ps, port registers within 22.2 ps of the mean.
- Equivalence, rtl proof, gate simulation, crossings, structure, coverage (99.8% of lines and
  branches), mutants (28 of 30, 17 of 20) and the rebuilt hand-off views pass.

The project's own checks on the final database, each run here: byte slices 0 of 1,808 outside
their band; scan shift through all 16 chains of the final netlist passes; SLVT 0% of 58,280
cells; port registers 335.4 to 374.1 ps against a mean of 353.2 ps on the extracted parasitics
(limit 30 ps); floorplan (pins, sides, macros, chains) passes; the four-state reset simulation of
the RTL passes.

Stopped on the way: the first post-route ECO on this outline (triggered by one slew violation on
the run before) made the router take every net again with the old wires in place; its second
pass stood at 1.55 million violations and it was stopped. The ECO stage no longer starts on
slew or capacitance alone, and global route repairs them with margin.

.. image:: route_final.png
