# Cell libraries of one corner (SS, TT or FF) in every threshold, and the SRAM's only view
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}
foreach vt {LVT SLVT RVT} {
  dict for {group date} $dates {
    set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_$::env(CORNER)_nldm_${date}.$suffix
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
