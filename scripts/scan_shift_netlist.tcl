read_db $::env(DATABASE)

# Taps, fill and decap cells have no function and no simulation model.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* $name]
        || [string match FILLER* $name] || [string match TAPCELL* $name]} {
      lappend physical_cells $name
    }
  }
}
write_verilog -remove_cells $physical_cells $::env(NETLIST)
