# The router's own netlist change: registers, macros and ports get the signals of the target netlist,
# and cells that still serve stay. New cells get a place nearby, which the stage then legalizes.
utl::report "nets with other pins: [update_netlist $eco_netlist]"
