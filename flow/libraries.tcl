set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_128x64}
set flavors {LVT RVT SLVT}
set cell_groups {AO_211120 INVBUF_220122 OA_211120 SEQ_220123 SIMPLE_211120}

# CORNERS
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavor $flavors {
    foreach group $cell_groups {
      lassign [split $group _] name date
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${name}_${flavor}_${process}_nldm_${date}.lib*]
    }
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
