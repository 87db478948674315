Runs
====

Every run below rebuilds from the commit named, with ``make`` at 8 threads unless its
record says otherwise (the fourth pass, commit f3f3adc, ran at 10). Placement slack is at the slow corner (SS) with ideal clocks, 5%
derates and 33 ps of setup uncertainty. Later stages give setup at SS and hold at FF with
propagated clocks, from the flow's estimates or, where named, from ``signoff``.

.. list-table::
   :header-rows: 1

   * - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - die area (um2)
     - record
   * - 6c301d6
     - placement
     - -5.3
     - -5.3
     - not run
     - not run
     - not run
     - 78,349
     - 20,978
     - place_6c301d6.rst
   * - 689f364
     - placement
     - -1.9
     - -29.9
     - not run
     - not run
     - not run
     - 73,268
     - 19,844
     - place_689f364.rst
   * - a21052c
     - route (three passes)
     - -62.5 (signoff, func SS)
     - -2,782
     - +4.9 ps at FF (signoff)
     - 0 (global route)
     - 12,131 router markers
     - 79,131
     - 20,594
     - route_a21052c.rst
   * - 327bc28
     - route (six passes)
     - -51.2 (signoff, func SS)
     - -963
     - +1.7 ps at FF (signoff)
     - 0 (global route)
     - 0
     - 78,328
     - 20,594
     - route_327bc28.rst
   * - 618c5ec
     - ECO (SLVT twins)
     - +11.9 (signoff, func SS)
     - 0
     - +1.7 ps at FF (signoff)
     - 0 (global route)
     - 0
     - 78,328
     - 20,594
     - route_327bc28.rst
   * - 6ac5759
     - sign-off, from a clean checkout (``make signoff``)
     - +11.5 (signoff, func SS)
     - 0
     - +3.0 ps at FF (signoff)
     - 0 (global route)
     - 0
     - 78,333
     - 20,594
     - pass3_6ac5759.rst
   * - f3f3adc
     - sign-off, one ``make signoff`` from a clean checkout beside the main one (lock compared)
     - +12.8 (signoff, func SS)
     - 0
     - +7.9 ps at FF (signoff)
     - 0 (global route)
     - 0
     - 77,039
     - 20,594
     - pass4_f3f3adc.rst
   * - deb2219
     - release 1.1: ECO on the final database of f3f3adc, 9 cells, 22 nets rerouted, signed off under its own configuration
     - +12.8 (signoff, func SS)
     - 0
     - +7.9 ps at FF (signoff)
     - 0 (22 nets routed alone)
     - 0
     - 77,048
     - 20,594
     - eco_status.rst
   * - 0c5c15a
     - release 1.2: ``make final`` of the patched sources from a clean clone, and its first ``make signoff``, which failed only on slew at FF (31 pins)
     - +11.1 (signoff, func SS)
     - 0
     - +3.1 ps at FF (signoff)
     - 0 (global route)
     - 0
     - 76,836
     - 20,594
     - queued_abort.rst
   * - 759ade9
     - release 1.2: slew stage of commit b887c21 on that database (2 cells, 6 nets routed alone), then one ``make signoff`` in the same clone (lock compared)
     - +12.4 (signoff, func SS)
     - 0
     - +2.5 ps at FF (signoff)
     - 0 (global route)
     - 0
     - 76,838
     - 20,594
     - queued_abort.rst

The die area of the first two rows is the free area of the L that utilization counts
against; from commit a21052c on it is the area of the L outline (20,594.4 um2, with
19,844.4 um2 free).
Synthesis recipes and the pin-context count are recorded in synthesis.rst.
