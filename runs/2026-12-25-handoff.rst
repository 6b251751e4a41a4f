Hand-off views of the earlier final layouts
===========================================

``make handoff`` and ``make handoff-check`` were run on the earlier final
layouts while both levels were being rebuilt: a slice of 99.36 x 160.92 um and
a top of 421.632 x 234.36 um built on its views. The top's final files were
copied into the build folder before the rebuild replaced them, and the build
paths of both levels were links to those files. The target took 3 minutes on
two threads, and no session used more than 1.2 GB.

Stand-alone constraints
-----------------------

The project's SDC times the core-side ports from the mean clock arrival at the
registers, measured by the sign-off helper, which integration does not have.
Each mode and corner was therefore read in a timing session on the routed
layout with its SPEF and written out, and every delay against a reference
register was turned into a delay against the clock port. The sessions report
the references that they resolved::

    d2d_slice func slow: resolved 2136 delays against 3 reference pins
    d2d_slice shift slow: resolved 4504 delays against 3 reference pins
    hackberry_d2d func slow: resolved 8266 delays against 1 reference pins
    reference u_flit_rx.g_column[2].u_column.g_entry[2].value[283]$_DFF_P_/CLK early 254.23 late 295.17 ps

Each file was read back with the netlist and SPEF alone, and its worst slacks
were compared with those of the project's SDC read on the routed database
with the helper. The table gives worst setup and hold in ps.

=============  =====  =======  =================  =================
level          mode   corner   project SDC        hand-off SDC
=============  =====  =======  =================  =================
d2d_slice      func   SS       -1.6 / 12.8        -11.2 / 12.8
d2d_slice      func   TT       34.2 / 10.6        27.6 / 10.6
d2d_slice      func   FF       54.0 / 9.7         49.0 / 9.7
d2d_slice      shift  SS       170.5 / 12.8       170.5 / 12.8
d2d_slice      shift  TT       382.5 / 10.6       382.5 / 10.6
d2d_slice      shift  FF       417.0 / 9.7        417.0 / 7.2
hackberry_d2d  func   SS       6.1 / 23.3         6.1 / 23.3
hackberry_d2d  func   TT       110.9 / 14.7       98.4 / 14.7
hackberry_d2d  func   FF       121.7 / 7.4        121.7 / 7.4
hackberry_d2d  shift  SS       181.2 / 23.3       181.2 / 23.3
hackberry_d2d  shift  TT       333.5 / 14.7       433.8 / 14.7
hackberry_d2d  shift  FF       404.9 / 7.4        564.1 / 7.4
=============  =====  =======  =================  =================

Inputs read back with the slack of the project's SDC to within 0.001 ps. Outputs lose
the credit for the clock path that the launching register shares with the
reference, which the timer gives a reference pin but not a number. At the
slice's core outputs that was 9.6 ps at SS (-1.6 to -11.2 ps) and 17.2 ps at
the scan outputs, all on the pessimistic side. The top's shift mode is worst
on ``core_rst_n`` into ``reg_ack`` under ``set_max_delay -ignore_clock_latency``,
where the timer leaves out the reference pin's arrival. The number keeps it,
so that path gains the reference's early arrival, 159.2 ps at FF, and the
worst setup moves to another path at TT.

Sign-off recorded +8.1 ps of setup for the slice's final layout, where this
session reads -1.6 ps at SS with the same constraints. The cause was not
looked for.

PHY view
--------

The PHY view has 4,744 pins, all on the south edge, and 24 timing rows. The
slices differ by less than 0.5 ps, so slice 0 stands for all four.

======  =====  ===============  ================  ==================  =================
corner  clock  strip (ps)       registers (ps)    slack setup / hold  data (ps)
======  =====  ===============  ================  ==================  =================
SS      rx     25.5 to 30.2     231.4 to 280.8    147.4 / 377.8       172.2 to 1047.4
SS      tx     24.6 to 28.8     204.4 to 245.2    262.2 / 254.2       292.2 to 357.8
TT      rx     17.6 to 20.6     172.2 to 209.5    132.2 / 419.3       130.7 to 1032.2
TT      tx     16.9 to 19.7     149.6 to 178.9    372.4 / 168.3       206.3 to 247.6
FF      rx     13.0 to 15.2     139.3 to 169.6    121.7 / 443.4       106.6 to 1021.7
FF      tx     12.4 to 14.4     118.8 to 141.8    434.6 / 118.4       156.4 to 185.4
======  =====  ===============  ================  ==================  =================

The register arrivals add the strip at the top to the slice's own insertion.
Timed flat at SS, with both netlists and both SPEFs in one session, the same
registers of slices 0 and 3 were clocked 1.7 to 4.0 ps earlier.

==============  ================  ================
registers       PHY view (ps)     flat (ps)
==============  ================  ================
RX, slice 0     231.4 to 280.8    228.8 to 276.8
TX, slice 0     204.4 to 245.2    202.7 to 242.5
RX, slice 3     231.5 to 280.9    228.9 to 277.0
TX, slice 3     204.4 to 245.2    202.7 to 242.5
==============  ================  ================

The receive window of the specification, 550 to 900 ps after the rising edge,
lies inside what the port captures at every corner, with at least 121.7 ps to
spare at its late end and 377.8 ps at its early end. Transmit data leaves by
357.8 ps at SS against the 620 ps allowed.

Read-back check
---------------

``make handoff-check`` passed all 21 items::

    hackberry_d2d: LEF 421.632 x 234.360 um, 8996 signal pins
    hackberry_d2d: hackberry_d2d_fast.lib reads, 8996 pins as in the LEF
    hackberry_d2d: fakeram7_64x256 placed 8 times, without shapes
    phy_pins: 4744 rows for 4744 PHY pins of the LEF
    handoff-check: all 21 passed

With ``hackberry_d2d_typical.lib`` moved out of the hand-off, it failed on two
items and exited with an error::

    FAIL sums_hackberry_d2d:
    hackberry_d2d_typical.lib: FAILED open or read
    FAIL abstract_hackberry_d2d:
    build/handoff/hackberry_d2d/hackberry_d2d_typical.lib is missing or empty
    handoff-check: 19 passed, failed: sums_hackberry_d2d abstract_hackberry_d2d

With a delay on a port that does not exist added to the slice's functional
SDC at SS, it failed on that file's sum and on its timing session, whose log
held a warning that the port was not found. The file was put back and its
sum checked.

Not checked
-----------

The views were not read by any tool of the die's own flow. The interface SDC
was read with the top's netlist, not with its timing view. No view of the layouts
of the current rebuild was made.
