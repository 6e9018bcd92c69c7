# Databases and cell kinds for the layout checks

# A path from the environment, empty when it is not set
proc setting {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# Cell names of the block's levels, which make exports
foreach variable {TILE_NAME TOP_NAME} {
  if {[setting $variable] eq ""} {
    utl::error FLW 704 "$variable is not set; run the check through make"
  }
}
set tile_name $::env(TILE_NAME)
set top_name $::env(TOP_NAME)

# Each level goes into a database of its own, so one session can hold the tile and the top
proc read_level {level path} {
  if {$path eq "" || ![file isfile $path]} {
    utl::error FLW 700 "$level: no database at '$path'"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    utl::error FLW 701 "$level: $path does not read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    utl::error FLW 702 "$level: $path holds no design"
  }
  set block [$chip getBlock]
  if {[$block getName] ne $level} {
    utl::error FLW 703 "$path holds [$block getName], not $level"
  }
  return $block
}

# fill (filler and decap), tap (well tap and end cap), macro or cell
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_SPACER { return fill }
    CORE_WELLTAP - ENDCAP* { return tap }
    default { return cell }
  }
}

proc um {block dbu} {
  expr {double($dbu) / [$block getDbUnitsPerMicron]}
}
