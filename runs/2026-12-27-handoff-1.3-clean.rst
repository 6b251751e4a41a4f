Hand-off views of release 1.3 from the clean checkout
=====================================================

``make handoff THREADS=8`` was run in the clean checkout of
runs/2026-12-27-release-1.3-clean.rst (commit 456a140) from 09:19 to
09:23 UTC, while the top's sign-off run went on, and ``make handoff-check
THREADS=8`` from 09:24 to 09:40, once both levels' timing reports had been
written. Both read the final layouts of that run (top netlist sha256
e7ba0623195c, slice 13d4b835c78a)::

    scan chains: d2d_slice: 12 chains, 12 traced, 18475 flip-flops, lengths 1418 to 1609
    scan chains: hackberry_d2d: 64 chains, 64 traced, 98787 flip-flops, lengths 1418 to 1609
    hackberry_d2d func slow: reference u_flit_tx.g_column[1].u_column.g_entry[1].value[36]$_DFF_P_/CLK of core_clk for 8266 delays, clock arrival early 288.97 late 332.62 ps, mean of the registers 310.79 ps
    hackberry_d2d func typical: ... mean of the registers 234.56 ps
    hackberry_d2d func fast: ... mean of the registers 193.35 ps
    phy view: 4744 pins, 24 timing rows, receive window 550 to 900 ps, transmit 350 ps before and 30 ps after the edge
    hackberry_d2d: phy_interface.sdc reads with its netlist and parasitics, 8 clocks, worst setup 159.4 ps, hold 323.7 ps
    handoff-check: all 24 passed

Each stand-alone constraint file was compared with the sign-off run of the
same layout, mode and corner in every path group, and shift mode across the
slices' edges with the flat run: 222 rows in all, every one within 2 ps. The
largest difference was 1.5 ps (``hackberry_d2d``, func, SS, setup of
``core_clk``: 32.0 against 30.5 ps). The per-group table
(``build/handoff/logs/check/slack_table.txt``) equals that of the earlier
hand-off (runs/2026-12-27-handoff-1.3.rst) line for line, and so do the worst
slacks of each file given there. Compared line by line, each constraint
file and SPEF differs from that hand-off's in one line only: the SPEF's
``*DATE`` and, in each constraint file, the SPEF checksum that it names.

``git status`` was empty after both targets.
