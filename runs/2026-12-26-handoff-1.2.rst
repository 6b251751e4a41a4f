Hand-off views of release 1.2, with the stand-alone constraints checked against sign-off
========================================================================================

``make handoff handoff-check THREADS=8`` was run in the clean checkout of
commit f0bbf9b right after its ``make signoff`` run
(runs/2026-12-26-release-1.2-signoff.rst: slice SIGNOFF PASS, top SIGNOFF
FAIL on the ``record`` check alone), on the layouts that run had built (top
netlist sha256 e5d1056055b1, slice 26349bcc84b2). It took 924 s, and
``git status`` was empty afterwards::

    scan chains: d2d_slice: 12 chains, 12 traced, 18475 flip-flops, lengths 1418 to 1609
    scan chains: hackberry_d2d: 64 chains, 64 traced, 98787 flip-flops, lengths 1418 to 1609
    d2d_slice func slow: kept 2136 delays against 3 reference pins
    hackberry_d2d func slow: kept 8266 delays against 1 reference pins
    phy view: 4744 pins, 24 timing rows, receive window 550 to 900 ps, transmit 350 ps before and 30 ps after the edge
    handoff-check: all 24 passed

Each stand-alone constraint file, read in OpenSTA with its level's hand-off
netlist and SPEF (the top with the slice's hand-off Liberty), against the
sign-off run of the same layout, mode and corner. The figures are the worst
over all path groups; the check compares every path group, 222 in all, and
the largest difference in any of them was 0.7 ps (``d2d_slice``, func, SS,
hold of ``rx_clk``: 23.3 against 22.6 ps). Shift mode across the slices'
edges was timed flat, in the layout tool's timer, against the flat run of
``make signoff``.

=================  ======  ======  ==================  ==================
level              mode    corner  setup, sign-off     hold, sign-off
                                   (ps)                (ps)
=================  ======  ======  ==================  ==================
``d2d_slice``      func    SS      +37.4, +37.3        +18.3, +18.5
``d2d_slice``      func    TT      +61.4, +60.8        +14.8, +14.8
``d2d_slice``      func    FF      +75.7, +75.8        +8.9, +8.9
``d2d_slice``      shift   SS      +315.9, +315.9      +18.3, +18.5
``d2d_slice``      shift   TT      +388.6, +388.6      +14.8, +14.8
``d2d_slice``      shift   FF      +421.4, +421.4      +8.9, +8.9
``hackberry_d2d``  func    SS      +15.7, +15.7        +19.4, +19.3
``hackberry_d2d``  func    TT      +99.2, +99.7        +14.6, +14.6
``hackberry_d2d``  func    FF      +145.0, +145.0      +8.8, +8.8
``hackberry_d2d``  shift   SS      +581.6, +581.6      +19.4, +19.3
``hackberry_d2d``  shift   TT      +669.6, +669.6      +14.6, +14.6
``hackberry_d2d``  shift   FF      +679.1, +679.1      +8.8, +8.8
flat, both levels  shift   SS      +58.6, +58.6        +19.6, +19.6
flat, both levels  shift   TT      +388.6, +388.6      +14.7, +14.7
flat, both levels  shift   FF      +421.5, +421.5      +8.4, +8.4
=================  ======  ======  ==================  ==================

For the flat rows the second figure is the flat run's. The per-group table
of this run is ``build/handoff/logs/check/slack_table.txt``.

The reference registers and the mean arrival of the top's ``core_clk`` at its
registers, from the constraint sessions (the reference's own arrival, midway
between early and late, equals the mean)::

    hackberry_d2d func slow: reference u_flit_tx.g_column[0].u_column.g_entry[0].value[409]$_DFF_P_/CLK of core_clk, clock arrival early 298.53 late 347.17 ps, mean of the registers 322.85 ps
    hackberry_d2d func typical: reference u_flit_rx.g_column[0].u_column.g_output[1].value[226]$_DFF_P_/CLK of core_clk, clock arrival early 229.86 late 267.17 ps, mean of the registers 248.52 ps
    hackberry_d2d func fast: reference u_flit_rx.g_column[0].u_column.g_entry[3].value[413]$_DFF_P_/CLK of core_clk, clock arrival early 194.28 late 223.27 ps, mean of the registers 208.77 ps

PHY view: ``phy_interface.sdc`` reads with the top's netlist (worst setup
+133.1 ps, hold +312.1 ps at the PHY pins).

Stand-alone constraints against sign-off
-----------------------------------------

Up to release 1.1 the stand-alone constraints turned each port delay that
counts from the mean register arrival into a plain delay from the clock port,
and the hand-off SPEF was the router's own extraction (``6_final.spef``). The
top's functional constraints then read -1.2 ps of setup at SS against
+25.8 ps at sign-off (runs/2026-12-26-handoff-1.1.rst). Three causes were
found on the layouts of release 1.1, in a working build whose netlists
and top database equal those of runs/2026-12-26-release-1.1-signoff.rst:

- The resolved delays. Kept with their ``-reference_pin``, as ``write_sdc``
  writes them, the top's functional constraints at SS gave sign-off's slack
  to 0.05 ps in OpenSTA with sign-off's SPEF.
- The parasitics. The router's extraction differs from sign-off's, which is
  OpenROAD's extractor on the final DEF with the kit's cut resistance. With
  the router's SPEF the same constraints read 20.85 ps of ``core_clk`` setup
  and 23.02 ps of hold, and with OpenROAD's 25.84 and 24.45 ps (sign-off 25.8
  and 24.4). OpenROAD's extraction from the final DEF equals sign-off's SPEF
  of both levels byte for byte after the four header lines, and ``make spef``
  now writes it for flat timing and the hand-off.
- The timer. laypnr's timer reads the same netlist, SPEF and constraints
  differently from OpenSTA, which sign-off uses: the slice's functional
  constraints at SS gave 13.6 ps of ``core_clk`` setup and 291.1 ps in the
  ``path delay`` group in laypnr, against 37.3 and 315.9 ps in OpenSTA and at
  sign-off, and the top's 15.2 against 25.8 ps. ``make handoff-check`` times
  the constraint files in OpenSTA.

In shift mode OpenSTA passed no rising clock edge through the kit's ICG
cells, whose clock arc has the condition ``(ENA) + (!ENA * SE)``, once
``scan_en`` held ``SE`` at 1. The top's reference register at SS in shift mode
is behind a clock gate, so the top's shift constraints read 3,316.8 ps of
``core_clk`` setup against sign-off's 2,936.0 ps, and 11.1 against 8.9 ps of
hold at FF. With run-time copies of the sequential Liberty files that leave
the condition out, every path group came within 2 ps.

The flat shift-mode check first ran in OpenSTA as well, and read 315.9 ps of
``core_clk`` setup at SS against 291.1 ps in the flat run of ``make
flat-timing``, which runs in laypnr. It now runs in laypnr, where the hand-off
gives the flat run's slack exactly.

The check on the hand-off of release 1.1
----------------------------------------

The final ``make handoff-check`` was run on a copy of the hand-off of
runs/2026-12-26-handoff-1.1.rst, with the sign-off reports and the flat run of
that release (``HANDOFF``, ``HANDOFF_SIGNOFF`` and ``HANDOFF_FLAT`` pointed at
them). It failed as it should, on all twelve constraint files and on the flat
check at TT, for which that run has no flat table::

    handoff-check: 11 passed, failed: d2d_slice_func_slow d2d_slice_shift_slow
    d2d_slice_func_typical d2d_slice_shift_typical d2d_slice_func_fast
    d2d_slice_shift_fast hackberry_d2d_func_slow hackberry_d2d_shift_slow
    hackberry_d2d_func_typical hackberry_d2d_shift_typical hackberry_d2d_func_fast
    hackberry_d2d_shift_fast flat_typical

Some of its lines::

    d2d_slice_func_slow.sdc: setup core_clk             1.9 ps, reference      37.3 ps  FAIL: more than 2 ps from the reference
    hackberry_d2d_func_slow.sdc: setup core_clk            -1.1 ps, reference      25.8 ps  FAIL: negative slack
    hackberry_d2d_shift_slow.sdc: setup core_clk          2884.8 ps, reference    2936.0 ps  FAIL: more than 2 ps from the reference
    hackberry_d2d_shift_slow.sdc: hold  tx_clk1            227.9 ps, reference     190.5 ps  FAIL: more than 2 ps from the reference
