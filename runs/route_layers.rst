Routing layers
==============

On the netlist of the current RTL (80,846 cells), the route stage as first written, with signals
allowed on M1 to M7, ended with one marker that the router could not close:

::

    violation type: Metal Spacing
        srcs: net:_060364_
        bbox = (165.8880, 9.8190) - (165.8890, 9.8260) on Layer M1
    [WARNING DRT-9910] 1 violations are left after 23 rounds; this layout does not close.

The marker lies between a router stub on M1 and the M1 pin of ``remap19312`` (``AOI221x1``) on the
same net, next to its driver ``_119015_``. Sign-off's routing check fails on it. Three repairs were
tried on the routed database, each from the cause:

.. list-table::
   :header-rows: 1

   * - Repair
     - Result
   * - The router's marker mender on the routed design
     - The same marker stays
   * - ``remap19312`` moved two sites east, its nets' wires removed and routed again incrementally
     - 10 markers, 7 of them opens on the rerouted nets
   * - ``remap19312`` moved two sites east on the global routes, then a full detailed route and the
       mender
     - The marker is gone; two new M1 corner-spacing markers elsewhere

Every marker was on M1, made by router wires beside the cells' own M1 pins. The platform keeps M1 for
the pins and routes signals from M2, so the route stage now does the same (signals on M2 to M7, which
stays inside the specification's M1 to M7). The next run had no marker at all, and the repair stage
(``flow/route_repair.tcl``) now checks the routed design and mends any marker that is left.

.. list-table::
   :header-rows: 1

   * - Figure (``make gds``, 8 threads)
     - Signals on M1 to M7
     - Signals on M2 to M7
   * - Router markers
     - 1
     - 0
   * - Setup WNS at SS, extracted
     - +42.7 ps
     - +39.1 ps
   * - Hold WNS at FF, extracted
     - +8.4 ps
     - +9.1 ps
   * - Setup and hold TNS
     - 0
     - 0
