proc flavour_name {tag} {
  return [dict get {L LVT R RVT SL SLVT} $tag]
}

proc kit_libs {corner flavours} {
  set dir $::platform/lib/NLDM
  set files {}
  foreach tag $flavours {
    set vt [flavour_name $tag]
    lappend files $dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

proc seq_lib {corner tag} {
  return $::platform/lib/NLDM/asap7sc7p5t_SEQ_[flavour_name $tag]_${corner}_nldm_220123.lib
}

proc macro_lib {} {
  return $::platform/lib/NLDM/$::macro.lib
}

proc kit_lefs {flavours} {
  set files [list $::platform/lef/asap7_tech_1x_201209.lef]
  foreach tag $flavours {
    lappend files $::platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  lappend files $::platform/lef/$::macro.lef
  return $files
}
