# Scan flops for every flop: DFFHQN to SDFH and DFFLQN to SDFL of the same drive and Vt

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 10 "scan_en is not connected in [$block getName]"
}

# OpenROAD's scan_replace fails on ASAP7, so the flops are swapped in odb.
# Flops with an asynchronous set or reset have no scan twin in the kit. Here they are the reset
# synchronizers, which test_mode bypasses, so they are listed and left in place.
set swapped 0
set plain {}
set asynchronous {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> edge drive vt]} {
    if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] || [regexp {^(ICG|SDF)} $master]} continue
    if {[regexp {^(DFFASRHQN|ASYNC_DFFH)} $master]} {
      lappend asynchronous [$inst getName]
    } else {
      lappend plain "[$inst getName] ($master)"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }

  # SI follows D until the chains are stitched, so the flop keeps its function whatever SE does
  # and no constant net with thousands of loads is built.
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $plain]} {
  utl::error FLW 11 "[llength $plain] flops have no scan twin, for example [lrange $plain 0 4]"
}
if {[llength $asynchronous]} {
  utl::info FLW 13 "[llength $asynchronous] flops with an asynchronous set or reset stay as they are: [join $asynchronous {, }]"
}
utl::info FLW 12 "$swapped flops replaced by scan flops"
