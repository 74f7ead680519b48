# laypnr's finish_route mends the markers that detailed_route left and reroutes rings of wire
utl::report "markers left after the mender: [finish_route -verbose]"
