.. ===========================================================================
.. r04_first_route.rst
.. Router violations at the bank seams and the edge pins
.. ===========================================================================

=========================================
R04: first detailed route, 38 violations
=========================================

The first run of ``flow/route.tcl`` took R03's last tree through global
routing, repair on global routes and detailed routing. Global routing ended
without overflow. The detailed router stopped after 13 rounds and 210 s
with 38 violations on M4 and M5, which it could not open:

::

    [WARNING DRT-9910] 38 violations are left after 13 rounds; this layout does not close.
    Short          net:u_eig\[1\]._0140_ inst:u_eig\[1\].u_bank   (35.86, 50.35) M4
    Metal Spacing  net:u_cov\[4\]._0076_ inst:u_cov\[5\].u_bank   (120.81, 71.28) M4
    Short          net:s_axi_rdata[30] net:VSS                     (160.62, 142.48) M5
    Short          net:scan_out[1] net:VSS                         (171.46, 0.00) M5

Two causes were found. The banks of a stack were placed edge to edge, and
each bank has its first read data pin 0.048 um above its lower edge and its
clock pin 0.336 um below its upper edge, both on M4, so the router had to
reach two pins and the lower bank's M4 supply stripes within half a micron
of the seam. The north and south pins lie on M5, where the core's M5 straps
ran out to the die edge and crossed them.

The banks of a stack now stand 1 um apart (``stack_gap``), which is less
than two halos, so no row is made in the gap. The M5 and M6 straps end at
the core, and only M7 to M9 reach the die edge. The M9 straps, which carry
the bump feed points, did not move, so the power sources of the sign-off
configuration stayed as they were.

The table compares the two runs on the same netlist.

===================================== ============ ======== ========= ==============
Run                                   Violations   Router   WNS (ps)  Global overflow
===================================== ============ ======== ========= ==============
banks edge to edge, M5 to die edge    38           210 s    -61.2     0
1 um seam, M5 and M6 inside the core  0            12.5 s   -32.3     0
===================================== ============ ======== ========= ==============

WNS is setup at SS on global routes for the first run and on extracted
wires for the second, because the first was not extracted. Both runs still
missed setup in the quantizer, as R03 says. check_antennas reported
nothing, since the kit's LEF holds no antenna rules.
