hackberry-d2d integration notes
===============================

The port is integrated into the die as one hard block, ``hackberry_d2d``. It
holds four hardened slices (``d2d_slice``, instances ``g_slice[0].u_slice`` to
``g_slice[3].u_slice``) in a row along its south edge, the PHY edge, and above
them the flit layer with its eight retry-buffer SRAMs (``fakeram7_64x256``).
Ports and registers are given in the interface description, and the design in
the specification.

The views for integration are written by ``make handoff`` from the final
databases of both levels into ``build/handoff/``, and ``make handoff-check``
reads each of them back. Figures that depend on the layout, such as the
outline, the pin positions and the scan chain lengths, are read from those
files. Where a figure is quoted below, the layout it was measured on is named.
The views of release 1.3 come from layouts on which the sign-off command
said SIGNOFF PASS at both levels, in a ``make signoff`` from a clean
checkout (runs/2026-12-27-release-1.3-clean.rst).

Outline and pins
----------------

The outline is a rectangle whose size is the ``SIZE`` of
``build/handoff/hackberry_d2d/hackberry_d2d.lef``, which ``make handoff-check``
also prints. It is derived from the slice's outline by
``flow/hackberry_d2d/outline.tcl``:

- The slices stand on a pitch of the slice width plus at least 8 um, rounded up
  to whole 0.144 um steps so that the M3 and M5 tracks of every slice fall on
  the top's tracks.
- The width is three pitches plus one slice width, out to whole 0.432 um
  steps, the common step of the 54 nm sites and the tracks.
- The height is the width divided by 1.8, rounded to whole 0.27 um rows.
- A strip of eight rows (2.16 um) along the south edge holds one buffer for
  each PHY port. Slice k is placed at (k x pitch, 2.196 um), and the flit-layer
  band fills the outline above the slices.

For the final slice of 103.968 x 171.18 um the rule gives 440.208 x 244.620 um
(runs/2026-12-25-top-outline.rst).

Every signal pin lies on the die boundary. The counts below follow from the
ports and do not change with the layout.

=====  ==============================================================  =======  =====
edge   pins                                                            layers   count
=====  ==============================================================  =======  =====
south  ``tx_lane_*``, ``rx_lane_*``, ``tx_clk0..3``, ``rx_clk0..3``    M3, M5   4,744
north  ``fab_*`` in flit bit order, ``core_clk`` in the middle         M3, M5   4,037
west   ``reg_*``, ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n0..3``       M4, M6   85
east   ``scan_in[63:0]``, ``scan_out[63:0]``, ``scan_en``,             M4, M6   130
       ``test_mode``
=====  ==============================================================  =======  =====

Each PHY pin lies on the track of its slice pin, which stands 2.196 um above
it. The PHY pins of slice k lie within that slice's width, TX lanes in the
west half with ``tx_clk<k>`` in their middle and RX lanes in the east half
with ``rx_clk<k>`` in theirs. The exact positions are in the pin map of the PHY view.

Signals use M1 to M7, and M8 and M9 carry power alone. The abstract blocks
every layer from M1 to M9 over the whole outline, so the die routes nothing
across the port.

Power
-----

The port has one supply pair, ``VDD`` and ``VSS``. Its grid runs from M1 and
M2 rails through M5 and M6 straps to M7, M8 and M9, and the slices' M6 supply
pins are joined to the M7 straps above them. The supply pins of the abstract
are the M9 straps, which run north to south over the whole height.

=====  ==========  ==========  ==========  ============================
layer  direction   width (um)  pitch (um)  centres of the straps (um)
=====  ==========  ==========  ==========  ============================
M9     vertical    1.6         10.8        VSS x = 5.0 + 10.8 i,
                                           VDD x = 8.2 + 10.8 i
M8     horizontal  1.6         10.8        VSS y = 3.0 + 10.8 j,
                                           VDD y = 6.2 + 10.8 j
=====  ==========  ==========  ==========  ============================

The die feeds the port from bumps over its whole outline and not along the
thin layers from an edge. The top's supply-drop analysis takes each bump as
about 16 um wide, feeding the two M9 straps of its rail below it at four
points 4 um apart. The bumps of each rail stand on a 43.2 um grid, with VSS
offset by about half a pitch each way, and ``[power]`` of
``signoff/hackberry_d2d.toml`` lists the points. The die's own M8 and M9 must
stop at the outline, or continue onto the port exactly on its straps, because
the abstract blocks both layers elsewhere.

The static drop from the bumps to any cell may be 3% of the supply on each
rail. The two levels share it as below, with ideal supplies at the bump points.
Drop in the package, the bumps and whatever joins the bumps to the port's M9
is not in this budget and must be allowed for by the die.

====================================  ==========  ===============================
part                                  budget      measured on the final layouts
====================================  ==========  ===============================
bump points to the slices' M6 pins    2.5%        1.39% VDD, 1.52% VSS
slice M6 pins to any cell             0.5%        0.322% VDD, 0.292% VSS
====================================  ==========  ===============================

The figures are from the sign-off runs of release 1.3
(runs/2026-12-27-release-1.3-clean.rst, and runs/measurements.rst):
the first row is the top's worst drop, which takes each slice at its pins,
and the second the slice's own. By the
estimate of the specification the port draws about 2.3 W/mm2, some 0.24 W
over the outline.

Clocks
------

The four ``tx_clk<k>`` must have one frequency, from one PHY transmit PLL,
and may have any fixed phase to each other. The four ``rx_clk<k>`` are
alike, forwarded from the far die's one transmit PLL. The common write and
the common read serve the four slices together, so a slice whose clock runs
faster on average empties its TX FIFO or overruns its elastic buffer. In
all else the clocks are asynchronous to each other. The constraints declare
no clock groups, and every crossing is bounded by its own ``set_max_delay``
with a ``set_false_path -hold``, so the die's constraints must leave those
paths as the port's constraints give them.

=============  ===========================  =============  =========  ===========================
clock          source                       period (func)  (shift)    tree
=============  ===========================  =============  =========  ===========================
``core_clk``   the die's core clock         709 ps         4,000 ps   top tree from the middle of
                                                                      the north edge, 650 ps
                                                                      insertion and 120 ps skew
                                                                      at most, slices included
``tx_clk<k>``  PHY transmit clock of        1,000 ps       4,000 ps   one strip buffer, then the
               slice k                                                slice's tree, 380 ps
                                                                      insertion and 60 ps skew at
                                                                      most
``rx_clk<k>``  PHY receive clock of slice   1,000 ps       4,000 ps   as ``tx_clk<k>``, built for
               k, forwarded from the far                              about 250 ps of insertion
               die
=============  ===========================  =============  =========  ===========================

The setup uncertainty is 21 ps on ``core_clk`` and 30 ps on the PHY clocks,
and the hold uncertainty is 8 ps on every clock. Cells and wires are derated
by 5% each way. The SRAMs are derated by 10%, because their timing view is
typical only.

Modes
-----

=========  ===========  =============  ==============================================
mode       ``scan_en``  ``test_mode``  use
=========  ===========  =============  ==============================================
func       0            0              operation; the scan ports carry nothing
shift      1            1              scan shift at 4.0 ns on every clock pin; the
                                       reset synchronizers pass the reset pins through
=========  ===========  =============  ==============================================

Both pins must be held at the values of the mode. Only these two modes are
constrained, and sign-off judges both.

Resets
------

======================  =================  ==================================================
reset                   domain             also clears
======================  =================  ==================================================
``core_rst_n``          ``core_clk``       TX FIFO read side and TX pipeline of every slice,
                                           the ``rx_clk`` domain of every slice, elastic
                                           buffer read side, holding buffers, register port
``tx_rst_n``            all ``tx_clk``     TX FIFO write side
``rx_rst_n<k>``         ``rx_clk<k>``      slice k's elastic buffer read side and holding
                                           buffer
======================  =================  ==================================================

Each reset is asserted asynchronously and released through a reset
synchronizer in every domain it reaches, so the specification sets no order
between them. Any reset makes the link train again.

A reset must be held for at least 9 cycles of the slowest clock it reaches,
which is 9 ns in functional mode and 36 ns in scan shift mode. The count is of
clock edges seen with the reset asserted, so the clocks must run while a reset
is held. The constraints bound each reset pin at 1,000 ps to every register it
reaches, with no hold relation to any clock.

In shift mode ``test_mode`` passes the reset pins straight to their domains,
and they must be held inactive while the chains shift.

Scan chains
-----------

There are 64 chains, each from ``scan_in[n]`` to ``scan_out[n]`` on the east
edge, shifted with ``scan_en`` and ``test_mode`` at 1.

================  =================  ====================================
chains            clock              flip-flops of
================  =================  ====================================
12k to 12k+3      ``core_clk``       slice k
12k+4, 12k+5      ``tx_clk<k>``      slice k
12k+6 to 12k+11   ``rx_clk<k>``      slice k
48 to 63          ``core_clk``       the flit layer
================  =================  ====================================

The length of each chain, and whether its output is inverted, are in
``build/handoff/hackberry_d2d/hackberry_d2d_scan_chains.tsv``, traced from the
final netlist. On the earlier layouts the chains held 1,418 to 1,609
flip-flops, 98,777 in all, and 41 of them deliver the complement of what was
shifted in.

The scan ports have an input delay of 30 to 300 ps and an output delay of 0 to
300 ps. The ``core_clk`` chains count from the mean clock arrival at the
registers, and the lane-clock chains from the clock at the pin. In functional
mode the scan ports are false paths.

SRAMs
-----

The retry buffer is eight ``fakeram7_64x256`` of the kit, whose LEF and
typical Liberty view are all that exists. Every corner is timed with the
typical view and the 10% derate. Each SRAM is assumed to draw 5 mW, 40 mW for
the eight, so every power and supply-drop figure that includes them is an
estimate. The GDS holds the eight SRAM cells without shapes.

Hand-off views
--------------

``build/handoff/d2d_slice/`` and ``build/handoff/hackberry_d2d/`` hold the
following files for each level, with ``SHA256SUMS`` over all of them.

=================================  ==============================================================
file                               contents
=================================  ==============================================================
``<level>.gds``                    layout; the top's holds the slices' layout
``<level>.lef``                    abstract with the supply pins
``<level>_<corner>.lib``           timing model at ``slow`` (SS), ``typical`` (TT) and ``fast``
                                   (FF)
``<level>.v``                      final netlist
``<level>.spef``                   parasitics of the final layout as sign-off extracts them, for
                                   every corner
``<level>_<mode>_<corner>.sdc``    stand-alone constraints, ``func`` or ``shift``, for each
                                   corner
``<level>_scan_chains.tsv``        chain lengths and inversions
=================================  ==============================================================

The slice's LEF and Liberty views are those its views step wrote from its
final layout, and the top was built with them. The top's are written from its
final layout in the same way, one session a corner, in functional mode and
from constraints without ``set_driving_cell``. The model leaves out path
exceptions that have ``-through`` or ``-to``, so it is too tight on
``reg_req`` into its synchronizer and times ``scan_out`` in functional mode.
No timing model of shift mode is written (see Shift mode below).

The SPEF of each level is extracted from its final layout with the kit's
extraction rules and cut resistance, in the same way as sign-off extracts
it, so that the views time the layout as it was signed off. The kit has one
extraction model, so the one SPEF of each level serves all three corners.

Reading the views
~~~~~~~~~~~~~~~~~

A timing session reads, in this order: the Liberty of the kit's cells at one
corner with the slice view of that corner and the SRAM view, the netlist, the
SPEF and the constraints of the mode at the same corner. The constraint files
are plain SDC in ps and fF with every clock propagated, and read without any
script of the project. ``make handoff-check`` reads every corner and mode of
both levels in this way, in OpenSTA, and compares the worst setup and hold
slack of every path group with the sign-off run of the same layout, mode and
corner. It fails on a negative slack and on a difference of more than 2 ps.

The kit's ICG cells give their clock arc the condition ``(ENA) + (!ENA *
SE)``, under which OpenSTA passes no rising edge while ``SE`` is held at 1. In
shift mode every register behind a clock gate then loses its clock. A timer
that behaves so must read the sequential Liberty files without that condition
in shift mode, as ``make handoff-check`` does.

Port budgets
~~~~~~~~~~~~

The budgets of the core-side ports count from the mean clock arrival at the
port's registers, not from the clock pin, so that they stay with the
registers when the clock tree changes. In the constraint files each such
delay names a reference register with ``-reference_pin``: the clock pin whose
arrival at that corner lies nearest the mean of all the registers of its
clock, chosen when the file is written. The timer adds the reference's clock
arrival to the delay, and credits the clock path that a launching or
capturing register shares with it.

======================================================  ====================  ============================================
ports                                                   budget (ps)           counted from
======================================================  ====================  ============================================
``fab_tx_valid``, ``fab_tx_data``, ``fab_rx_ready``     input 0 to 355        mean ``core_clk`` arrival at the registers
``fab_tx_ready``, ``fab_rx_valid``, ``fab_rx_data``     output 0 to 355       mean ``core_clk`` arrival at the registers
``reg_ack``, ``reg_rdata``                              output 0 to 355       mean ``core_clk`` arrival at the registers
``reg_req``                                             at most 709 into its  the pin, without clock latency
                                                        first synchronizer
                                                        stage
``reg_write``, ``reg_addr``, ``reg_wdata``              at most 1,400 to any  the pin, without clock latency
                                                        register
``rx_lane_*`` of slice k                                input 550 to 900      ``rx_clk<k>`` at its pin
``tx_lane_*`` of slice k                                output -30 to 350     ``tx_clk<k>`` at its pin
``scan_in``, ``scan_out`` of the ``core_clk`` chains    input 30 to 300,      mean ``core_clk`` arrival at the registers
                                                        output 0 to 300
``scan_in``, ``scan_out`` of the lane-clock chains      input 30 to 300,      ``tx_clk<k>`` or ``rx_clk<k>`` at its pin
                                                        output 0 to 300
resets                                                  at most 1,000 (1,400  the pin, without clock latency
                                                        in shift mode)
======================================================  ====================  ============================================

The mean clock arrival at the registers, from the clock pin, with the 5%
derates taken midway between early and late, on the layouts of release 1.3
(runs/2026-12-27-handoff-1.3-clean.rst). The fabric side of the die can budget
against the top's ``core_clk`` figures. The slice's are from its own clock
pins and serve its stand-alone constraints.

=====================  ===========  ===========  ===========
clock                  SS (ps)      TT (ps)      FF (ps)
=====================  ===========  ===========  ===========
top ``core_clk``       310.8        234.6        193.4
slice ``core_clk``     182.7        136.8        111.9
slice ``rx_clk``       209.6        158.3        129.5
slice ``tx_clk``       187.6        138.6        111.5
=====================  ===========  ===========  ===========

In each file the reference register's own arrival equals the mean to within
0.01 ps at that corner. An input delay of 355 ps therefore means that the
data reaches the pin at most 355 ps after the ``core_clk`` edge as it
reaches the registers, which at SS is 355 + 310.8 = 665.8 ps after the edge
at the ``core_clk`` pin.

Shift mode
~~~~~~~~~~

The slices' timing views are functional only, so a session with them does not
see the scan paths that cross a slice's edge. Shift mode is timed flat
instead: read the Liberty of the kit's cells and the SRAM view of one corner,
both netlists, link ``hackberry_d2d``, read the top's SPEF and then the
slice's SPEF once for each slice with ``-path g_slice[k].u_slice``, and read
the top's shift-mode constraints of that corner. The slice's shift-mode
constraints add the exceptions of its crossings: read them once inside each
slice (``current_instance g_slice[k].u_slice``) for their ``set_max_delay``
and ``set_false_path`` commands alone, since its clocks, port delays, loads,
derates and case analysis are the top's here. ``make handoff-check`` times
shift mode in this way at every corner, in the timer of the flat run of
``make signoff``, and compares the worst setup and hold of every clock with
that run, within 2 ps.

PHY view
--------

``build/handoff/phy/`` describes the port's side of the PHY edge. It is
generated from the top's final layout and, for the clock trees inside the
slices, from the slice's.

``phy_pins.csv`` has one row for every PHY pin of the top.

===============  ================================================================
column           contents
===============  ================================================================
``pin``          port name
``slice``        0 to 3
``kind``         ``data``, ``dbi``, ``parity`` or ``clock``
``lane``         lane within the slice: 0 to 31 data, 32 to 35 DBI, 36 parity
``bit``          unit interval, 0 sent first
``direction``    ``input`` or ``output``
``clock``        the PHY clock the pin is timed to
``edge``         ``south``
``layer``        pin layer
``x_um, y_um``   centre of the pin shape
``width_um``,    size of the pin shape
``height_um``
===============  ================================================================

``phy_timing.csv`` has a row for each corner, slice and PHY clock. Times are
in ps from the rising edge at the top's clock pin.

===========================  ==============================================================
column                       contents
===========================  ==============================================================
``window_min_ps``,           RX: the receive data changes within this window, launched on
``window_max_ps``            the falling edge and valid 50 to 400 ps after it. TX: the
                             data must hold ``-window_min_ps`` after the edge and be at the
                             pin ``window_max_ps`` before it
``strip_early_ps``,          clock from the top's pin through its strip buffer to the
``strip_late_ps``            slice's clock pin
``register_clock_min_ps``,   clock arrival at the RX capture or TX launch registers, early
``register_clock_max_ps``    and late with the derates, over all of them
``registers``                number of those registers
``setup_slack_ps``,          worst slack at the slice's lane pins
``hold_slack_ps``
``data_min_ps``,             RX: earliest and latest change of the data that the port
``data_max_ps``              still captures. TX: earliest and latest change of the data at
                             the pins
===========================  ==============================================================

The register arrivals add the strip, measured at the top with the slice's
timing view, to the slice's own insertion from its clock pin, measured on the
slice's layout with its parasitics. The setup and hold slacks and the data
times are from the top.

``phy_interface.sdc`` holds the PHY clocks and lane constraints of the top's
functional constraints: the clocks, their uncertainties, the windows above as
``set_input_delay`` and ``set_output_delay``, and the drivers and loads of the
lane pins. It reads alone with the top's netlist.

Far die
-------

The link comes up for certain only where every lane of the far die's four
slices reaches the pins within 3 words of the latest lane, because the skew
of a lane inside its slice and the lag of its slice add up in the deskew
delay (specification, sections "Receive pipeline (rx_clk)" and "Alignment
of the four slices", step 3). From a slice lag of about 4.8 words the
training restarts without end, and in between it may go either way. The far
die's PHY and the channel must also keep its four slices within 251 words of
each other, or within 11 words where the far die sends no training tags, but
only so that a larger lag is not read as a small one, since the tags repeat
every 256 words.

The far die must reset its ``next_seq``, ``ack_base`` and ``expected`` to
0, as the port does. When the restart INITs of both dies cross, the
sequence numbers agree only where each die's reset ``next_seq`` equals the
other's reset ``expected``, and otherwise every far flit arrives out of
order (specification, section "Link protocol").

Open items
----------

- The SRAMs are the kit's ``fakeram7_64x256``, with no layout and a typical
  timing view only (see SRAMs).
- The views of the final layouts were built and read back by
  ``make handoff handoff-check`` (runs/2026-12-27-handoff-1.3-clean.rst). No
  tool of the die's own flow has read them yet.
- The M1 and M2 rails and the V1 vias at the south and north edges reach
  23 nm outside the outline, and the GDS of the final top measures
  440.208 x 244.666 um against the 440.208 x 244.620 um outline.
- The slices' timing views are functional only. A die flow that times the
  port in shift mode with those views does not see the scan paths across a
  slice's edge, and must time shift mode flat (see Shift mode).
- The flat timing of ``make signoff`` runs in the layout tool's timer, which
  read the flat shift-mode ``core_clk`` setup at SS about 25 ps below
  OpenSTA on the layouts of release 1.1 (runs/2026-12-26-handoff-1.2.rst).
  How far the two differ for hold was not measured.
