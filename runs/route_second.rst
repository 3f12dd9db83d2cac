Second route and the first full sign-off run
============================================

Flow at commit ``dfe204b`` (macro clock taps, scan chains ordered by leaf, hold cells freed), 8
threads, in its own folder, on the 261.36 by 130.68 um outline. Then ``signoff run
signoff/tisza_mae.toml -D flow=build/flow_s2 -j 6``, every check in both modes, 1,237 s.

Flow figures (SS setup, FF hold, 5% derate, the flow's own extraction after routing):

================================ =========== =========== ============ ==============
Stage                            Setup WNS   Hold WNS    Cells        Utilization
================================ =========== =========== ============ ==============
clock tree (after repair)        +1.3 ps     +11.4 ps    61,649       52.2%
global route, overflow 0         +1.1 ps     +12.0 ps    61,816       52.2%
detailed route, 0 violations     +18.6 ps    +7.2 ps     61,816       52.2%
================================ =========== =========== ============ ==============

Detailed routing took 2,496 s and 23.3 GB. The post-route ECO stage found timing met and passed
the database on. Cell and macro area without fill: 16,970 um2 (7,832 um2 of cells and taps,
9,138 um2 of macros), 52.2% of the 32,480 um2 core.

Sign-off verdict: SIGNOFF FAIL, 26 checks passed; failed ir, slack and record; not applicable
frozen, antenna (no rules in the kit), rebuilt, levels, faults.

- slack: hold in shift mode missed at all three corners, worst -54.1 ps at SS, from
  ``scan_in[12]`` to ``inst_ingest.coef_hold[181]/SI``, 8 of 16,317 endpoints (9 at FF). The
  functional constraints leave scan_in to a chain's first SI without a hold check, so the flow
  never repaired it. Fixed in the next flow by a shift-mode hold repair after the tree
  (``flow/cts_shift.tcl``; on this outline's database it found -42.9 ps and added 10 cells).
- ir: static drop 44.4 mV on VSS (6.3%, limit 3%) and 29.0 mV on VDD (4.1%), at the east register
  files; see runs/ir_drop.rst.
- record: no runs/signoff.csv yet.

Worst slack by mode and corner (sign-off's own extraction):

===== ====== ============ ============
Mode  Corner Setup (ps)   Hold (ps)
===== ====== ============ ============
func  SS     +16.4        +16.7
func  TT     +136.9       +11.0
func  FF     +202.5       +7.2
shift SS     +455.4       -54.1
shift TT     +571.3       -46.4
shift FF     +635.4       -41.0
===== ====== ============ ============

The worst functional setup path runs from the ``label_ready`` input (445 ps budget) to
``label_drain.beats_held[2]``. DRC: 0 violations of the deck's judged rules on 76 of 378
windows; 26,261 markers in 14 rules that stock blocks also break, not judged. LVS: 7 of 7
(metal and vias traced to cell pins; the kit has no device-level deck). Power 100.4 mW on the
workload. Equivalence, rtl proof, gate simulation, crossings, coverage (99.8% lines and
branches) and mutants (28 of 30, 17 of 20) pass.

The project's own checks on this database: byte slices 0 of 1,808 outside their band; scan shift
through all 16 chains passes on the final netlist; SLVT 0%; port registers against the mean
clock arrival failed at first on placement estimates with the platform's clock wire resistance
(42.7 ps) and pass on the extracted parasitics (336.0 to 379.0 ps against a mean of 353.2 ps),
which the check now reads on a routed database.

Outline: at 54% the routed area gives a core of 31,400 um2, so the floorplan now sizes the core
with the measured 18% growth over synthesis: die 258.12 by 129.06 um (33,313 um2), core 253.80
by 124.74 um.
