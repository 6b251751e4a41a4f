Hand-off views of release 1.3, with the stand-alone constraints checked against sign-off
========================================================================================

``make handoff THREADS=8`` was run in the checkout of the release run
(runs/2026-12-27-release-1.3-signoff.rst, commit bee3655) from 03:21 to
03:25 UTC, while its sign-off runs went on, and ``make handoff-check
THREADS=8`` from 04:20 to 04:36, once both levels' timing reports had been
written. Both read the final layouts of that run (top netlist sha256
e7ba0623195c, slice 13d4b835c78a)::

    scan chains: d2d_slice: 12 chains, 12 traced, 18475 flip-flops, lengths 1418 to 1609
    d2d_slice func slow: kept 2136 delays against 3 reference pins
    hackberry_d2d func slow: reference u_flit_tx.g_column[1].u_column.g_entry[1].value[36]$_DFF_P_/CLK of core_clk for 8266 delays, clock arrival early 288.97 late 332.62 ps, mean of the registers 310.79 ps
    hackberry_d2d func typical: reference u_flit_tx.g_column[2].u_column.capture[434]$_DFF_P_/CLK of core_clk for 8266 delays, clock arrival early 217.47 late 251.66 ps, mean of the registers 234.56 ps
    hackberry_d2d func fast: reference u_flit_rx.g_column[3].u_column.g_entry[0].value[316]$_DFF_P_/CLK of core_clk for 8266 delays, clock arrival early 180.37 late 206.34 ps, mean of the registers 193.35 ps
    phy view: 4744 pins, 24 timing rows, receive window 550 to 900 ps, transmit 350 ps before and 30 ps after the edge
    handoff-check: all 24 passed

Each stand-alone constraint file was read in OpenSTA with its level's
hand-off netlist and SPEF (the top with the slice's hand-off Liberty), and
compared with the sign-off run of the same layout, mode and corner in every
path group, 222 in all. The largest difference was 1.5 ps (``hackberry_d2d``,
func, SS, setup of ``core_clk``: 32.0 against 30.5 ps). Shift mode across the
slices' edges was timed flat with the slices' shift constraints, and every
clock came within 2 ps of the flat run of ``make signoff``. The worst slack of
each file:

=================  ======  ======  ==========  ==========
level              mode    corner  setup (ps)  hold (ps)
=================  ======  ======  ==========  ==========
``d2d_slice``      func    SS      +21.5       +20.2
``d2d_slice``      func    TT      +60.9       +16.7
``d2d_slice``      func    FF      +74.2       +10.7
``d2d_slice``      shift   SS      +322.3      +20.2
``d2d_slice``      shift   TT      +385.2      +16.7
``d2d_slice``      shift   FF      +418.9      +10.7
``hackberry_d2d``  func    SS      +32.0       +28.5
``hackberry_d2d``  func    TT      +126.3      +16.9
``hackberry_d2d``  func    FF      +153.3      +9.1
``hackberry_d2d``  shift   SS      +598.4      +28.5
``hackberry_d2d``  shift   TT      +665.2      +16.9
``hackberry_d2d``  shift   FF      +676.6      +9.1
=================  ======  ======  ==========  ==========

The per-group table is ``build/handoff/logs/check/slack_table.txt``. The PHY
view's ``phy_interface.sdc`` reads with the top's netlist, with a worst setup
of +159.4 ps and hold of +323.7 ps at the PHY pins. The mean ``core_clk``
arrival at the top's registers moved from 322.9 / 248.5 / 208.8 ps at
SS/TT/FF in release 1.2 to 310.8 / 234.6 / 193.4 ps, and the integration
notes give the new figures.

``git status`` was empty after both targets.
