source [file dirname [info script]]/../settings.tcl

set design $::env(DESIGN)
set build $::env(DESIGN_BUILD)
set views $build/views
file mkdir $views
read_db $build/final/$design.odb

# ABSTRACT
# The block uses every layer over its core, M8 and M9 for the supply mesh, so each layer is blocked whole and
# only the pins stay open to the top. The abstract is the die's bounding box, so the north-east notch is
# blocked as well.
write_abstract_lef -bloat_occupied_layers $views/$design.lef

# NETLISTS
# The netlist with supplies holds every cell of the GDS, for LVS at the top. The one without them leaves out
# the taps and fill, which have no timing view, and goes with the SPEF to flat timing and to simulation.
write_verilog -include_pwr_gnd $views/${design}_pg.v
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern [concat $tap_master $fill_masters DECAP*] {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
        break
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $views/$design.v
