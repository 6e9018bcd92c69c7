# ASAP7 Liberty for the corners in $corners (SS, TT, FF), every Vt in use, in the platform's releases

set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $platform_dir/liberty_suppressions.tcl

define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_211120.lib.gz INVBUF_220122.lib.gz OA_211120.lib.gz SIMPLE_211120.lib.gz SEQ_220123.lib} {
      lassign [split $group _] kind release
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_$release
    }
  }
}

# Parasitic estimates
# Clock nets are estimated on M5, where the tree is routed, instead of the platform's blanket figure.
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
