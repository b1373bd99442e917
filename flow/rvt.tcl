# RVT registers
# The ECO stage may move a launching register to its RVT twin to mend a hold miss (flow/eco.tcl).
# Every session that reads the ECO's database or a later one therefore reads the RVT register views
# too. The stages before the ECO use no RVT cell, and their views are those of flow/common.tcl.

# The RVT sequential cells' Liberty, for each loaded corner; sourced after flow/common.tcl and
# before the database is read
proc read_rvt_libraries {} {
  global lib_dir corner_tag corners
  foreach corner $corners {
    set tag [dict get $corner_tag $corner]
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
  }
}

# The RVT cells' abstracts, added to a database read before the ECO
proc read_rvt_views {} {
  global platform
  read_lef -library $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
