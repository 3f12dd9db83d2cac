set kit $::env(FLOW_HOME)/platforms/asap7
set flow_dir $::env(FLOW_DIR)

# threshold flavours, the first one maps the flops, ties and buffers
set vt_list $::env(VT)
set vt [string map {VT {}} [lindex $vt_list 0]]

# liberty at ss, unpacked, with the clock gates' held-open arcs mended
set kit_libs {}
foreach flavour $vt_list {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend kit_libs {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}
set cell_libs [exec python3 scripts/liberty_views.py $flow_dir/lib {*}$kit_libs]
set seq_lib [lsearch -inline $cell_libs *_SEQ_[lindex $vt_list 0]_SS_*]

# macros, with a typical view only
set macro_names {fakeram7_64x256 fakeregfile_64x64 fakeregfile_128x64}
set macro_libs [lmap name $macro_names {string cat $kit/lib/NLDM/$name.lib}]
set macro_lefs [lmap name $macro_names {string cat $kit/lef/$name.lef}]

set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap flavour $vt_list {
  string cat $kit/lef/asap7sc7p5t_28_[string map {VT {}} $flavour]_1x_220121a.lef
}]

# DFFHQx4 has no scan twin, and the clock gates come from the rtl only
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

set tie_high [list TIEHIx1_ASAP7_75t_$vt H]
set tie_low [list TIELOx1_ASAP7_75t_$vt L]
set buffer [list BUFx2_ASAP7_75t_$vt A Y]
set tap_cell TAPCELL_ASAP7_75t_$vt
